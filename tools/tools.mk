# How each tool of the flow is invoked. Flow rules (flow/flow.mk) call the
# canned recipes below and never name a tool themselves.

SYNTH_THREADS := 8
PNR_THREADS := 8

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# $(call synthesize,TOP,RTL,SDC,KEEP,PARAMS,OUTDIR,BLACKBOXES)
# The kit's views and barred cells come from flow/lib/kit.tcl. The netlist is
# OUTDIR/TOP.v, the log OUTDIR/synth.log; hardened blocks stay black boxes.
define synthesize
	mkdir -p $(6)
	SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_KEEP='$(4)' \
	SYNTH_PARAMS='$(5)' SYNTH_OUT='$(6)' SYNTH_BLACKBOX='$(7)' SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH_TOOL) --run-record $(6)/run_record.json tools/synth.tcl > $(6)/synth.log 2>&1 \
	  || { tail -30 $(6)/synth.log; exit 1; }
endef

# $(call pnr,SCRIPT,LOG,SETTINGS)
# A layout stage runs as one session of the placer and router, with SETTINGS
# (NAME=value words) in its environment; the script pins its thread count.
# pnr_run is the bare command, for use in a condition.
pnr_run = $(3) PNR_THREADS=$(PNR_THREADS) $(PNR_TOOL) -no_splash -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1

define pnr
	mkdir -p $(dir $(2))
	$(call pnr_run,$(1),$(2),$(3)) || { tail -30 $(2); exit 1; }
endef

# The design tools that the checks call, all installed with the machine
.PHONY: tools-present
tools-present:
	@for tool in signoff $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) $(SIM_TOOL) verilator openroad; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
