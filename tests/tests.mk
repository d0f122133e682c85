# Netlist checks of the tile and the cluster: scan shift, unknown control
# outputs after reset and memory BIST. Each has a bad case that must fail.

include rtl/sources.mk
include tools/sim.mk

VERIFY_BUILD := build/tests

# The release that make signoff judges (RELEASE, set in the Makefile): its
# patched sources, and its tile as the ECO stage left it, with the chain
# file that the stage wrote
TESTS_SOURCE ?= build/eco_$(RELEASE)/src
TILE_NETLIST ?= build/eco_$(RELEASE)/conv_tile/final/conv_tile.v
TILE_CHAINS ?= build/eco_$(RELEASE)/conv_tile/scan_chains.txt

# Cell models
# Functional models from the kit's typical Liberty of all three Vt flavours.
# The clock gates have no function there, so each gate cell takes the
# project's own gate model under its name, and cells without signal pins
# become empty modules.
KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY := $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(KIT_NLDM)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)))
CELL_MODELS := $(VERIFY_BUILD)/cells/cells.v
GATE_CELLS := ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC
PHYSICAL_CELLS := DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10 FILLER FILLERxp5 TAPCELL
SRAM_MODELS := tb/models/fakeram7_256x32.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
GATE_MODEL := tb/models/ICGx1_ASAP7_75t_R.v

$(CELL_MODELS): $(GATE_MODEL)
	@mkdir -p $(@D)
	@yosys -q -p '$(foreach lib,$(CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp' \
	  > $(@D)/liberty.log 2>&1 || { tail $(@D)/liberty.log; exit 1; }
	@for flavour in R L SL; do \
	  for cell in $(GATE_CELLS); do \
	    [ "$${cell}_$$flavour" = ICGx1_R ] && continue; \
	    sed "s/module ICGx1_ASAP7_75t_R/module $${cell}_ASAP7_75t_$$flavour/" $(GATE_MODEL) >> $@.tmp; \
	  done; \
	  for cell in $(PHYSICAL_CELLS); do \
	    printf 'module %s_ASAP7_75t_%s;\nendmodule\n' $$cell $$flavour >> $@.tmp; \
	  done; \
	done
	@mv $@.tmp $@
	@echo "cell models: $$(grep -c '^module' $@) modules"

cell-models: $(CELL_MODELS)

NETLIST_MODELS := $(CELL_MODELS) $(GATE_MODEL) $(SRAM_MODELS)
FAULTY_SRAM_MODELS := tb/models/faulty/fakeram7_256x32.v $(filter-out tb/models/fakeram7_256x32.v,$(SRAM_MODELS))

# The cluster ECO around eight copies of the tile netlist. The ECOs add no
# scan flop to the top, so the chains stay those of the cluster base. The
# copy's RTL is listed when a recipe runs, since the copy may not exist
# when make reads this file.
CLUSTER_NETLIST ?= build/eco_$(RELEASE)/conv_cluster/final/conv_cluster.v
CLUSTER_CHAINS ?= build/conv_cluster/scan_chains.txt
tests_rtl = $(sort $(shell ls $(TESTS_SOURCE)/rtl/$(1)/*.v 2> /dev/null))
CLUSTER_TOP_SOURCES = $(call tests_rtl,common) $(call tests_rtl,cluster)
TESTS_CLUSTER_RTL = $(call tests_rtl,common) $(call tests_rtl,tile) $(call tests_rtl,cluster)

# $(call need_file,FILE): a check without its input fails
need_file = test -f $(1) || { echo "missing $(1): the check cannot run"; exit 1; }

# $(call timed,LABEL,COMMANDS): runs COMMANDS and prints their time
timed = start=$$(date +%s); $(2); status=$$?; echo "$(1): $$(( $$(date +%s) - start )) s"

.PHONY: cell-models scan-sim-tile scan-sim-tile-broken scan-sim-cluster scan-sim-cluster-broken xcheck xcheck-rtl xcheck-tile \
        xcheck-cluster xcheck-forced xcheck-cluster-forced bist-netlist bist-netlist-faulty

# Scan shift
# The number of chains, their lengths, inversion counts and clocks come from
# the chain file.
SCAN_BENCH := tests/scan/scan_shift_tb.sv
SCAN_DIR := $(VERIFY_BUILD)/scan
scan_plusargs = +define+SCAN_CHAINS=$$(grep -c '^chain' $(1)) \
	$$(awk '/^chain/ {printf "+length%d=%d +inversions%d=%d +clock%d=%s ", $$2, $$6, $$2, $$8, $$2, $$4}' $(1))

# $(call scan_sim,NETLISTS,TOP,CHAIN_FILE,LOG)
define scan_sim
	$(call timed,$(4),$(call sim_run,$(NETLIST_MODELS) $(1) $(SCAN_BENCH),scan_shift_tb,+define+SCAN_TOP=$(2) +seed=1 $(call scan_plusargs,$(3)),$(4))); \
	grep -E '^(chain|SCAN)' $(4); \
	[ $$status -eq 0 ] && grep -q '^SCAN PASS' $(4)
endef

scan-sim-tile: $(CELL_MODELS)
	@$(call need_file,$(TILE_NETLIST))
	@$(call need_file,$(TILE_CHAINS))
	@mkdir -p $(SCAN_DIR)
	@$(call scan_sim,$(TILE_NETLIST),conv_tile,$(TILE_CHAINS),$(SCAN_DIR)/tile.log)

# Chain 1 one flop short and chain 3 cut open: exactly those two must fail
scan-sim-tile-broken: $(CELL_MODELS) tests/cases/scan_broken/generate.tcl
	@$(call need_file,$(TILE_NETLIST))
	@mkdir -p $(SCAN_DIR)
	@tclsh tests/cases/scan_broken/generate.tcl $(TILE_NETLIST) $(TILE_CHAINS) $(SCAN_DIR)/broken.v
	@if $(call scan_sim,$(SCAN_DIR)/broken.v,conv_tile,$(TILE_CHAINS),$(SCAN_DIR)/broken.log); then \
	  echo "scan check passed a broken netlist"; exit 1; fi; \
	failed=$$(grep '^SCAN FAIL chain' $(SCAN_DIR)/broken.log | awk '{print $$4}' | tr '\n' ' '); \
	if [ "$$failed" != "1 3 " ]; then echo "scan check failed chains $$failed, 1 and 3 expected"; exit 1; fi; \
	echo "scan check failed the broken chains 1 and 3, as it must"

# Each cluster chain as the cluster's chain file gives it: the tile chains
# that it threads, whose lengths come from the tile's chain file, and the
# top's own flops
cluster_chains = awk '/^chain/ && FILENAME == tile { tile_flops[$$2] = $$6; tile_inversions[$$2] = $$8; tile_clock[$$2] = $$4; next } \
	  /^chain/ { flops = $$6; inversions = $$8; count = ($$10 == "-") ? 0 : split($$10, parts, ","); \
	    for (i = 1; i <= count; i++) { split(parts[i], pair, ":"); \
	      if (tile_clock[pair[2]] != $$4) { print "chain " $$2 ": " parts[i] " is not on " $$4 > "/dev/stderr"; bad = 1 } \
	      flops += tile_flops[pair[2]]; inversions += tile_inversions[pair[2]] } \
	    printf "chain %d clock %s flops %d inversions %d\n", $$2, $$4, flops, inversions } \
	  END { exit bad }' tile=$(TILE_CHAINS) $(TILE_CHAINS) $(CLUSTER_CHAINS) > $(1)

scan-sim-cluster: $(CELL_MODELS)
	@$(call need_file,$(CLUSTER_NETLIST))
	@$(call need_file,$(CLUSTER_CHAINS))
	@$(call need_file,$(TILE_NETLIST))
	@$(call need_file,$(TILE_CHAINS))
	@mkdir -p $(SCAN_DIR)
	@$(call cluster_chains,$(SCAN_DIR)/cluster_chains.txt)
	@$(call scan_sim,$(TILE_NETLIST) $(CLUSTER_NETLIST),conv_cluster,$(SCAN_DIR)/cluster_chains.txt,$(SCAN_DIR)/cluster.log)

# Chain 25, the top's flops of pocket 0, one flop short and the ring chain
# 31 cut open behind the tiles: exactly those two must fail
scan-sim-cluster-broken: $(CELL_MODELS) tests/cases/scan_broken/generate.tcl
	@$(call need_file,$(CLUSTER_NETLIST))
	@$(call need_file,$(CLUSTER_CHAINS))
	@$(call need_file,$(TILE_NETLIST))
	@$(call need_file,$(TILE_CHAINS))
	@mkdir -p $(SCAN_DIR)
	@$(call cluster_chains,$(SCAN_DIR)/cluster_chains.txt)
	@tclsh tests/cases/scan_broken/generate.tcl $(CLUSTER_NETLIST) $(CLUSTER_CHAINS) $(SCAN_DIR)/cluster_broken.v 25 31
	@if $(call scan_sim,$(TILE_NETLIST) $(SCAN_DIR)/cluster_broken.v,conv_cluster,$(SCAN_DIR)/cluster_chains.txt,$(SCAN_DIR)/cluster_broken.log); then \
	  echo "scan check passed a broken cluster netlist"; exit 1; fi; \
	failed=$$(grep '^SCAN FAIL chain' $(SCAN_DIR)/cluster_broken.log | awk '{print $$4}' | tr '\n' ' '); \
	if [ "$$failed" != "25 31 " ]; then echo "scan check failed chains $$failed, 25 and 31 expected"; exit 1; fi; \
	echo "scan check failed the broken chains 25 and 31, as it must"

# Unknown control outputs
# The bench's workload run: reset, idle, ring and load traffic, then results.
XCHECK_DIR := $(VERIFY_BUILD)/xcheck
XCHECK_BENCH = $(TESTS_SOURCE)/tb/conv_model.sv $(TESTS_SOURCE)/tb/conv_cluster_tb.sv tests/xcheck/xcheck_monitor.sv
XCHECK_ARGS := --top xcheck_monitor +test=workload +seed=1 +period_ns=0.937

# $(call xcheck_sim,SOURCES,PLUSARGS,LOG)
define xcheck_sim
	$(call timed,$(3),$(call sim_run,$(1) $(XCHECK_BENCH),conv_cluster_tb,$(XCHECK_ARGS) $(2),$(3))); \
	grep -E '^(xcheck|XCHECK|BENCH)' $(3); \
	[ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(3)
endef

xcheck: xcheck-rtl xcheck-tile xcheck-cluster

xcheck-rtl:
	@$(call need_file,$(TESTS_SOURCE)/tb/conv_model.sv)
	@mkdir -p $(XCHECK_DIR)
	@$(call xcheck_sim,$(GATE_MODEL) $(SRAM_MODELS) $(TESTS_CLUSTER_RTL),,$(XCHECK_DIR)/rtl.log)

xcheck-tile: $(CELL_MODELS)
	@$(call need_file,$(TESTS_SOURCE)/tb/conv_model.sv)
	@$(call need_file,$(TILE_NETLIST))
	@mkdir -p $(XCHECK_DIR)
	@$(call xcheck_sim,$(NETLIST_MODELS) $(CLUSTER_TOP_SOURCES) $(TILE_NETLIST),+xcheck_tiles_only,$(XCHECK_DIR)/tile.log)

# The routed cluster netlist around the tile netlist, every output judged
xcheck-cluster: $(CELL_MODELS)
	@$(call need_file,$(TESTS_SOURCE)/tb/conv_model.sv)
	@$(call need_file,$(TILE_NETLIST))
	@$(call need_file,$(CLUSTER_NETLIST))
	@mkdir -p $(XCHECK_DIR)
	@$(call xcheck_sim,$(NETLIST_MODELS) $(TILE_NETLIST) $(CLUSTER_NETLIST),,$(XCHECK_DIR)/cluster.log)

# The tile netlist with ring_out_valid driven unknown: the check must name it
xcheck-forced: $(CELL_MODELS) tests/cases/xcheck_forced/generate.tcl
	@$(call need_file,$(TESTS_SOURCE)/tb/conv_model.sv)
	@$(call need_file,$(TILE_NETLIST))
	@mkdir -p $(XCHECK_DIR)
	@tclsh tests/cases/xcheck_forced/generate.tcl $(TILE_NETLIST) conv_tile ring_out_valid $(XCHECK_DIR)/forced.v
	@if $(call xcheck_sim,$(NETLIST_MODELS) $(CLUSTER_TOP_SOURCES) $(XCHECK_DIR)/forced.v,+xcheck_tiles_only,$(XCHECK_DIR)/forced.log); then \
	  echo "unknown check passed a forced unknown"; exit 1; fi; \
	grep -q '^XCHECK tile ring_out_valid unknown' $(XCHECK_DIR)/forced.log \
	  || { echo "unknown check failed without naming ring_out_valid"; exit 1; }; \
	echo "unknown check named the forced ring_out_valid, as it must"

# The cluster netlist with res_valid driven unknown: the check must name it
xcheck-cluster-forced: $(CELL_MODELS) tests/cases/xcheck_forced/generate.tcl
	@$(call need_file,$(TESTS_SOURCE)/tb/conv_model.sv)
	@$(call need_file,$(TILE_NETLIST))
	@$(call need_file,$(CLUSTER_NETLIST))
	@mkdir -p $(XCHECK_DIR)
	@tclsh tests/cases/xcheck_forced/generate.tcl $(CLUSTER_NETLIST) conv_cluster res_valid $(XCHECK_DIR)/cluster_forced.v
	@if $(call xcheck_sim,$(NETLIST_MODELS) $(TILE_NETLIST) $(XCHECK_DIR)/cluster_forced.v,,$(XCHECK_DIR)/cluster_forced.log); then \
	  echo "unknown check passed a forced unknown"; exit 1; fi; \
	grep -q '^XCHECK res_valid unknown' $(XCHECK_DIR)/cluster_forced.log \
	  || { echo "unknown check failed without naming res_valid"; exit 1; }; \
	echo "unknown check named the forced res_valid, as it must"

# Memory BIST over the ring
BIST_DIR := $(VERIFY_BUILD)/bist
BIST_BENCH := tests/bist_netlist/bist_netlist_tb.sv
BIST_CLUSTER = $(if $(wildcard $(CLUSTER_NETLIST)),$(CLUSTER_NETLIST),$(CLUSTER_TOP_SOURCES))

# $(call bist_sim,MODELS,LOG)
define bist_sim
	$(call timed,$(2),$(call sim_run,$(1) $(BIST_CLUSTER) $(TILE_NETLIST) $(BIST_BENCH),bist_netlist_tb,,$(2))); \
	grep -E '^(tile|BIST|[0-9]+ of)' $(2) | grep -v '^BIST FAIL tile'; \
	echo "cluster: $(if $(wildcard $(CLUSTER_NETLIST)),$(CLUSTER_NETLIST),RTL with the tile netlist)"; \
	[ $$status -eq 0 ] && grep -q '^BIST PASS' $(2)
endef

bist-netlist: $(CELL_MODELS)
	@$(call need_file,$(TILE_NETLIST))
	@mkdir -p $(BIST_DIR)
	@$(call bist_sim,$(NETLIST_MODELS),$(BIST_DIR)/run.log)

# One stuck bit in every activation bank: exactly the 64 activation banks
# must be named
bist-netlist-faulty: $(CELL_MODELS) tests/bist_netlist/faulty_expected.txt
	@$(call need_file,$(TILE_NETLIST))
	@mkdir -p $(BIST_DIR)
	@if $(call bist_sim,$(CELL_MODELS) $(GATE_MODEL) $(FAULTY_SRAM_MODELS),$(BIST_DIR)/faulty.log); then \
	  echo "BIST check passed a faulty SRAM model"; exit 1; fi; \
	grep '^BIST FAIL tile' $(BIST_DIR)/faulty.log | sort > $(BIST_DIR)/faulty_seen.txt; \
	sort tests/bist_netlist/faulty_expected.txt | diff - $(BIST_DIR)/faulty_seen.txt \
	  || { echo "BIST check named other SRAMs than the 64 activation banks"; exit 1; }; \
	echo "BIST check named all $$(wc -l < $(BIST_DIR)/faulty_seen.txt) faulty activation banks, as it must"
