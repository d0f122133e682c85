# Equivalence of the tile's placed netlist with its RTL.
# The checker refuses paths through a link and inputs in its working folder,
# so it runs in the real build folder with its inputs one folder below.

EQUIV_THREADS := 8
EQUIV_DIR = $(realpath build)/conv_tile/equiv
EQUIV_LIBS = $(shell tclsh flow/lib/kit_list.tcl SS)

.PHONY: equiv-tile

# $(call equiv_job,DIR): the job file; scan is compared in functional mode
define equiv_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: conv_tile" \
	  "verilog_design2_top: conv_tile" \
	  "liberty_files: [$(shell tclsh flow/lib/kit_list.tcl SS | sed 's/ /, /g')]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [core_clk, ring_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "report_json: report.json" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: 1200" \
	  "log_file: equiv.log" > $(1)/job.yaml
endef

equiv-tile: $(TILE_BUILD)/place.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call pnr,flow/checks/write_netlist.tcl,$(TILE_BUILD)/logs/write_netlist.log,NETLIST_STAGE=place NETLIST_OUT=$(EQUIV_DIR)/in/net_scan.v)
	python3 scripts/netlist_drop_port.py $(EQUIV_DIR)/in/net_scan.v $(EQUIV_DIR)/in/net.v conv_tile scan_out
	$(SYNTH_TOOL) ref --top conv_tile $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --findings $(EQUIV_DIR)/findings.txt \
	  -o $(EQUIV_DIR)/in/ref.v $(TILE_RTL) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp -r $(realpath $(TILE_BUILD))/synth/stages $(EQUIV_DIR)/in/stages
	$(call equiv_job,$(EQUIV_DIR))
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status
