// Busy flag invariant of the tile's output side, bound into every RTL tile

// One surviving mutant of the cluster drops the psum store's term from the
// output side's busy flag (psum_busy in tile_output). That flag goes only
// into the tile's busy flag (job_busy), ORed there with the engine's, which
// STATUS shows and which refuses a start or a layer write. The mutant cannot
// be told apart at the ports, because the psum store is never busy while the
// engine, the output stage and the result port are all idle, and this module
// checks that at every edge outside core reset.
//
// The store starts work only with a pair-done event, and the brick sequencer
// sends events only while its busy flag is high. That flag falls at the edge
// after the job's last event, because it waits for the last pair end to leave
// the A stage. Up to that event the engine covers the store.
//
// A job ends on pair 7 of its last group on the last pass, and pair 0 of that
// group and pass comes seven events earlier. The sequencer holds two credits
// and gets one back when an event issues its first lane pair, so the event two
// before the last has issued by the time the last pair ends. An event issues
// one lane pair a cycle, four in all, so pair 0 issued at least 20 cycles
// before that. Its first sums reach the output stage five cycles later, and
// from then on the stage is busy. Its x_valid, r_valid and filling flags carry
// it until the group's sealing lane pair arrives, and the half's sealed bit,
// set when the last event issued, holds it until that half has been read out.
// So the output stage is busy from at least 16 cycles before the last pair
// ends until after the sealing lane pair has left the psum store. That lane
// pair is the last one that the store issues, and a last pass writes no bank,
// so the store is idle by then. A new job cannot start before the tile's busy
// flag falls.
module tile_busy_check (
  input wire clk,
  input wire rst_n,
  input wire engine_busy,
  input wire psum_busy,
  input wire stage_busy,
  input wire result_busy
);

  localparam int SHOWN = 3;

  int violations = 0;

  always @(posedge clk)
    if (rst_n === 1'b1 && (psum_busy & ~(engine_busy | stage_busy | result_busy)) !== 1'b0) begin
      violations++;
      if (violations <= SHOWN)
        conv_cluster_tb.fail($sformatf("%m: psum store busy %b with engine %b, output stage %b, result port %b",
                                       psum_busy, engine_busy, stage_busy, result_busy));
    end

  final
    if (violations > 0)
      $display("%m: %0d edges broke the busy invariant, the first %0d shown", violations, SHOWN);

endmodule

bind conv_tile tile_busy_check u_busy_check (
  .clk(core_clk),
  .rst_n(core_rst_n),
  .engine_busy(engine_busy),
  .psum_busy(u_output.psum_busy),
  .stage_busy(u_output.stage_busy),
  .result_busy(u_output.result_busy)
);
