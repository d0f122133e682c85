# Targets of the specification that the sign-off command does not measure:
# tile utilization over the L, channels between tiles, SLVT share at each
# level, flat timing across both levels with the skew between notch flops
# and port registers, and the summed IR drop of both levels. Each check reads
# what the layout rules left behind and never rebuilds it, and each has a
# bad case that passes only when the check fails.

TARGETS_BUILD := build/targets

# Both ECO layouts of the release that make signoff judges (RELEASE, set in
# the Makefile) with the reports of its configurations, and the clock-tree
# stage of the cluster base for checks that fall back to it before the
# cluster is routed
TARGETS_TILE ?= build/eco_$(RELEASE)/conv_tile
TARGETS_CLUSTER ?= build/eco_$(RELEASE)/conv_cluster
TARGETS_CLUSTER_BASE ?= build/conv_cluster
TARGETS_TILE_CONFIG ?= conv_tile_eco_$(RELEASE)
TARGETS_CLUSTER_CONFIG ?= conv_cluster_eco_$(RELEASE)

TARGETS_TILE_FINAL ?= $(TARGETS_TILE)/final/conv_tile.odb
TARGETS_TILE_DEF ?= $(TARGETS_TILE)/final/conv_tile.def
TARGETS_TILE_NETLIST ?= $(TARGETS_TILE)/final/conv_tile.v
TARGETS_TILE_SPEF ?= $(TARGETS_TILE)/final/conv_tile.spef
TARGETS_TILE_LEF ?= $(TARGETS_TILE)/views/conv_tile.lef
TARGETS_CLUSTER_DEF ?= $(TARGETS_CLUSTER)/final/conv_cluster.def
TARGETS_CLUSTER_NETLIST ?= $(TARGETS_CLUSTER)/final/conv_cluster.v
TARGETS_CLUSTER_SPEF ?= $(TARGETS_CLUSTER)/final/conv_cluster.spef
TARGETS_CLUSTER_CTS ?= $(TARGETS_CLUSTER_BASE)/cts.odb
TARGETS_CLUSTER_CTS_DEF ?= $(TARGETS_CLUSTER_BASE)/cts.def
TARGETS_TILE_REPORT ?= build/signoff/$(TARGETS_TILE_CONFIG)/report.json
TARGETS_CLUSTER_REPORT ?= build/signoff/$(TARGETS_CLUSTER_CONFIG)/report.json
TARGETS_CASES := tests/cases/targets_bad

# $(call targets_need,FILE): a check without its input fails
targets_need = test -f $(1) || { echo "missing $(1): the check cannot run"; exit 1; }

.PHONY: targets targets-bad target-utilization target-channels target-slvt target-flat-timing target-ir-sum \
        target-utilization-bad target-channels-bad target-slvt-bad target-flat-timing-bad target-ir-sum-bad

# Every check runs, and the target fails when any of them does
TARGET_CHECKS := target-utilization target-channels target-slvt target-flat-timing target-ir-sum

targets:
	@$(MAKE) --no-print-directory -k $(TARGET_CHECKS)

targets-bad:
	@$(MAKE) --no-print-directory -k $(addsuffix -bad,$(TARGET_CHECKS))

target-utilization target-utilization-bad target-flat-timing target-flat-timing-bad: PNR_THREADS := 4

# Tile utilization over the L on the routed tile, judged with every cell
# as the tile floorplan sizes it, and reported again without the spare
# sets (spare_* with their tie cells) that the ECO added
UTIL_SPARES := spare_*

target-utilization:
	@$(call targets_need,$(TARGETS_TILE_FINAL))
	@mkdir -p $(TARGETS_BUILD)
	@$(call pnr_run,scripts/targets/tile_utilization.tcl,$(TARGETS_BUILD)/utilization_without_spares.log,UTIL_DB=$(TARGETS_TILE_FINAL) \
	    UTIL_STAGE=routed-without-spares UTIL_LEAVE_OUT='$(UTIL_SPARES)') \
	  || { tail -20 $(TARGETS_BUILD)/utilization_without_spares.log; exit 1; }
	@grep '^utilization:' $(TARGETS_BUILD)/utilization_without_spares.log
	@$(call pnr_run,scripts/targets/tile_utilization.tcl,$(TARGETS_BUILD)/utilization_routed.log,UTIL_DB=$(TARGETS_TILE_FINAL) UTIL_STAGE=routed UTIL_JUDGE=1); \
	  status=$$?; grep '^utilization:' $(TARGETS_BUILD)/utilization_routed.log; exit $$status

target-utilization-bad:
	@$(call targets_need,$(TARGETS_TILE_FINAL))
	@mkdir -p $(TARGETS_BUILD)/bad
	@$(call pnr_run,$(TARGETS_CASES)/utilization.tcl,$(TARGETS_BUILD)/bad/utilization_generate.log,GOOD_DB=$(TARGETS_TILE_FINAL) BAD_DB=$(TARGETS_BUILD)/bad/tall_tile.odb) \
	  || { tail -20 $(TARGETS_BUILD)/bad/utilization_generate.log; exit 1; }
	@if $(call pnr_run,scripts/targets/tile_utilization.tcl,$(TARGETS_BUILD)/bad/utilization.log,UTIL_DB=$(TARGETS_BUILD)/bad/tall_tile.odb UTIL_STAGE=routed UTIL_JUDGE=1); then \
	  grep '^utilization:' $(TARGETS_BUILD)/bad/utilization.log; echo "utilization check passed a tile 20 um too tall"; exit 1; fi
	@grep '^utilization: FAIL routed' $(TARGETS_BUILD)/bad/utilization.log
	@echo "utilization check failed the tall tile, as it must"

# Channels between the tiles of the routed cluster
target-channels:
	@$(call targets_need,$(TARGETS_CLUSTER_DEF))
	@$(call targets_need,$(TARGETS_TILE_LEF))
	@tclsh scripts/targets/channel_widths.tcl $(TARGETS_CLUSTER_DEF) $(TARGETS_TILE_LEF)

target-channels-bad:
	@$(call targets_need,$(TARGETS_CLUSTER_DEF))
	@$(call targets_need,$(TARGETS_TILE_LEF))
	@mkdir -p $(TARGETS_BUILD)/bad
	@tclsh $(TARGETS_CASES)/channels.tcl $(TARGETS_CLUSTER_DEF) $(TARGETS_BUILD)/bad/wide_channels.def
	@if tclsh scripts/targets/channel_widths.tcl $(TARGETS_BUILD)/bad/wide_channels.def $(TARGETS_TILE_LEF) > $(TARGETS_BUILD)/bad/channels.log; then \
	  cat $(TARGETS_BUILD)/bad/channels.log; echo "channel check passed widened channels"; exit 1; fi
	@sed -n 's/^channels: FAIL \(.*channel [^ ]* to [^ ]*\) .*/\1/p' $(TARGETS_BUILD)/bad/channels.log | sort \
	  | diff $(TARGETS_CASES)/channels_expected.txt -
	@echo "channel check failed exactly the five widened channels, as it must"

# SLVT share at each level: the tile's routed netlist, and the top's routed
# netlist or, until it exists, the clock-tree database of the cluster base
target-slvt:
	@$(call targets_need,$(TARGETS_TILE_NETLIST))
	@status=0; \
	tclsh scripts/targets/slvt_share.tcl conv_tile $(TARGETS_TILE_NETLIST) || status=1; \
	if [ -f $(TARGETS_CLUSTER_NETLIST) ]; then \
	  tclsh scripts/targets/slvt_share.tcl conv_cluster $(TARGETS_CLUSTER_NETLIST) || status=1; \
	elif [ -f $(TARGETS_CLUSTER_CTS_DEF) ]; then \
	  echo "slvt: conv_cluster is not routed; the clock-tree database of its base stands in"; \
	  tclsh scripts/targets/slvt_share.tcl conv_cluster $(TARGETS_CLUSTER_CTS_DEF) || status=1; \
	else \
	  echo "missing $(TARGETS_CLUSTER_NETLIST) and $(TARGETS_CLUSTER_CTS_DEF): the check cannot run"; status=1; \
	fi; \
	exit $$status

target-slvt-bad:
	@$(call targets_need,$(TARGETS_TILE_NETLIST))
	@mkdir -p $(TARGETS_BUILD)/bad
	@tclsh $(TARGETS_CASES)/slvt.tcl $(TARGETS_TILE_NETLIST) $(TARGETS_BUILD)/bad/slvt_tile.v
	@if tclsh scripts/targets/slvt_share.tcl conv_tile $(TARGETS_BUILD)/bad/slvt_tile.v; then \
	  echo "SLVT check passed a tile with every RVT cell made SLVT"; exit 1; fi
	@echo "SLVT check failed the tile with every RVT cell made SLVT, as it must"

# Flat timing in both modes. Until the top is routed, the clock-tree
# database of the cluster base with estimated parasitics stands in for its
# netlist and SPEF.
FLAT_DIR := $(TARGETS_BUILD)/flat
flat_settings = FLAT_TILE_NETLIST=$(TARGETS_TILE_NETLIST) FLAT_TILE_SPEF=$(TARGETS_TILE_SPEF)

# $(call flat_top,FOLDER): sets top, spef and parasitics in the shell
define flat_top
	if [ -f $(TARGETS_CLUSTER_NETLIST) ] && [ -f $(TARGETS_CLUSTER_SPEF) ]; then \
	  top=$(TARGETS_CLUSTER_NETLIST); spef=$(TARGETS_CLUSTER_SPEF); parasitics=extracted; \
	else \
	  $(call targets_need,$(TARGETS_CLUSTER_CTS)); \
	  echo "flat timing: the top is not routed; the base's $(TARGETS_CLUSTER_CTS) with estimated parasitics stands in"; \
	  $(call pnr_run,scripts/targets/top_estimate.tcl,$(1)/estimate.log,ESTIMATE_DB=$(TARGETS_CLUSTER_CTS) ESTIMATE_OUT=$(1)/top) \
	    || { tail -20 $(1)/estimate.log; exit 1; }; \
	  top=$(1)/top/conv_cluster.v; spef=$(1)/top/conv_cluster.spef; parasitics=estimated; \
	fi
endef

target-flat-timing:
	@$(call targets_need,$(TARGETS_TILE_NETLIST))
	@$(call targets_need,$(TARGETS_TILE_SPEF))
	@mkdir -p $(FLAT_DIR)
	@$(call flat_top,$(FLAT_DIR)); \
	status=0; \
	for mode in func shift; do \
	  $(call pnr_run,flow/checks/flat_timing.tcl,$(FLAT_DIR)/$$mode.log,$(flat_settings) FLAT_MODE=$$mode \
	    FLAT_SDC=constraints/conv_cluster.$$mode.sdc FLAT_TOP_NETLIST=$$top FLAT_TOP_SPEF=$$spef \
	    FLAT_TOP_PARASITICS=$$parasitics FLAT_OUT=$(FLAT_DIR)/$$mode.txt) || status=1; \
	  grep -E '^(flat: (mode|PASS|FAIL|widest|[SF]{2} u_tile)|FLAT)' $(FLAT_DIR)/$$mode.log \
	    || { tail -20 $(FLAT_DIR)/$$mode.log; status=1; }; \
	done; \
	exit $$status

# The core clock reaches u_tile3 through four more buffers: the check must
# fail on the skew at FF, where the real layout meets it, and name u_tile3
target-flat-timing-bad:
	@$(call targets_need,$(TARGETS_TILE_NETLIST))
	@$(call targets_need,$(TARGETS_TILE_SPEF))
	@mkdir -p $(TARGETS_BUILD)/bad/flat
	@$(call flat_top,$(TARGETS_BUILD)/bad/flat); \
	tclsh $(TARGETS_CASES)/late_tile_clock.tcl $$top $(TARGETS_BUILD)/bad/flat/late_tile_clock.v; \
	if $(call pnr_run,flow/checks/flat_timing.tcl,$(TARGETS_BUILD)/bad/flat/func.log,$(flat_settings) FLAT_MODE=func \
	    FLAT_SDC=constraints/conv_cluster.func.sdc FLAT_TOP_NETLIST=$(TARGETS_BUILD)/bad/flat/late_tile_clock.v \
	    FLAT_TOP_SPEF=$$spef FLAT_TOP_PARASITICS=$$parasitics FLAT_OUT=$(TARGETS_BUILD)/bad/flat/func.txt); then \
	  echo "flat timing passed a tile clocked late"; exit 1; fi
	@grep -E '^(flat: (FAIL|widest core_clk)|FLAT)' $(TARGETS_BUILD)/bad/flat/func.log
	@grep -q '^flat: FAIL notch_skew_ff' $(TARGETS_BUILD)/bad/flat/func.log \
	  || { echo "flat timing did not fail the skew at FF"; exit 1; }
	@grep -q '^flat: widest core_clk notch_to_tile at FF: .* to u_tile3/' $(TARGETS_BUILD)/bad/flat/func.log \
	  || { echo "flat timing did not name u_tile3"; exit 1; }
	@echo "flat timing failed the late tile clock at FF and named u_tile3, as it must"

# Summed IR drop of both levels from their sign-off reports
target-ir-sum:
	@tclsh scripts/targets/ir_sum.tcl $(TARGETS_TILE_REPORT) $(TARGETS_CLUSTER_REPORT)

# The cluster 0.1 points over its share must fail, and so must a missing
# report
target-ir-sum-bad:
	@mkdir -p $(TARGETS_BUILD)/bad/ir
	@tclsh $(TARGETS_CASES)/ir_reports.tcl $(TARGETS_BUILD)/bad/ir
	@if tclsh scripts/targets/ir_sum.tcl $(TARGETS_BUILD)/bad/ir/conv_tile.json $(TARGETS_BUILD)/bad/ir/conv_cluster.json; then \
	  echo "IR sum passed 3.125%"; exit 1; fi
	@if tclsh scripts/targets/ir_sum.tcl $(TARGETS_BUILD)/bad/ir/conv_tile.json $(TARGETS_BUILD)/bad/ir/missing.json; then \
	  echo "IR sum passed without the cluster's report"; exit 1; fi
	@echo "IR sum failed the drop over 3% and the missing report, as it must"

# IR maps and hot spots of both rails from a sign-off run's voltage tables,
# drawn at each level's share of the drop (0.8% tile, 1.6% cluster), and
# again at 1.25 times the power against the whole 3%. Percentages are of
# the supply that each level's report.json was analysed at (0.63 V at SS).
IR_SIGNOFF_DIR ?= build/signoff
IR_SHARE_conv_tile := 0.8
IR_SHARE_conv_cluster := 1.6
IR_SCALE := 1.25
IR_LIMIT_PCT := 3.0

.PHONY: ir-maps ir-hot-spots
ir-maps:
	@mkdir -p $(TARGETS_BUILD)/ir
	@for level in conv_tile conv_cluster; do for rail in VDD VSS; do \
	  run=$$([ $$level = conv_tile ] && echo $(TARGETS_TILE_CONFIG) || echo $(TARGETS_CLUSTER_CONFIG)); \
	  table=$(IR_SIGNOFF_DIR)/$$run/ir/$$rail.voltage.csv; \
	  report=$(IR_SIGNOFF_DIR)/$$run/report.json; \
	  if [ ! -f $$table ]; then echo "ir-maps: missing $$table"; status=1; continue; fi; \
	  share=$$([ $$level = conv_tile ] && echo $(IR_SHARE_conv_tile) || echo $(IR_SHARE_conv_cluster)); \
	  python3 scripts/ir_map.py $$table $$rail $$report $$share doc/images/ir_$${level}_$$rail.png \
	    $(TARGETS_BUILD)/ir/$${level}_$$rail.txt || status=1; \
	  python3 scripts/ir_map.py $$table $$rail $$report $$share doc/images/ir_$${level}_$${rail}_125.png \
	    $(TARGETS_BUILD)/ir/$${level}_$${rail}_125.txt $(IR_SCALE) $(IR_LIMIT_PCT) || status=1; \
	done; done; exit $${status:-0}

ir-hot-spots:
	@$(call targets_need,$(TARGETS_CLUSTER_DEF))
	@mkdir -p $(TARGETS_BUILD)/ir
	python3 scripts/ir_hot_spots.py $(IR_SIGNOFF_DIR)/$(TARGETS_TILE_CONFIG) $(IR_SIGNOFF_DIR)/$(TARGETS_CLUSTER_CONFIG) \
	  $(TARGETS_CLUSTER_DEF) $(IR_SCALE) $(TARGETS_BUILD)/ir/hot_spots.txt

# The cluster's drc markers of M4.W.3 against the tiles' SRAMs: sign-off
# reads the SRAMs inside each tile's GDS as empty cells at the cluster, so
# the pads of the tile's SRAM grid stand alone there. A marker off every SRAM
# fails the check; the bad case holds one in pocket 0 beside the spine.
# Without a marker of the rule the check passes only if the cluster's
# report holds no failing item of it either; the second bad case is a
# report whose M4.W.3 item fails with no marker in the file.
DRC_PAD_MARKERS ?= build/signoff/$(TARGETS_CLUSTER_CONFIG)/drc/violations.txt
DRC_PAD_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_256x32.lef fakeram_256x128.lef fakeram_256x64.lef)
.PHONY: check-drc-pads check-drc-pads-bad
check-drc-pads:
	@$(call targets_need,$(DRC_PAD_MARKERS))
	@$(call targets_need,$(TARGETS_CLUSTER_DEF))
	@$(call targets_need,$(TARGETS_TILE_DEF))
	python3 scripts/check_drc_sram_pads.py $(DRC_PAD_MARKERS) M4.W.3 \
	  $(TARGETS_CLUSTER_DEF) $(TARGETS_TILE_DEF) $(DRC_PAD_LEFS) --report $(TARGETS_CLUSTER_REPORT)

check-drc-pads-bad:
	! python3 scripts/check_drc_sram_pads.py tests/cases/drc_pads_bad/violations.txt M4.W.3 \
	  $(TARGETS_CLUSTER_DEF) $(TARGETS_TILE_DEF) $(DRC_PAD_LEFS)
	@echo "the pad check failed the marker beside the spine, as it must"
	! python3 scripts/check_drc_sram_pads.py tests/cases/drc_pads_bad/no_markers.txt M4.W.3 \
	  $(TARGETS_CLUSTER_DEF) $(TARGETS_TILE_DEF) $(DRC_PAD_LEFS) --report tests/cases/drc_pads_bad/report.json
	@echo "the pad check failed a failing M4.W.3 item without markers, as it must"

# The same pads against the M4 rules that the deck leaves out (the width
# table and the track grid) and against the SRAMs' LEF: the V4 enclosure,
# the supply pin under each pad, and the spacing to the signal pins and to
# the other pads. Each bad case must fail on its own rule: a pad 24 nm from
# a signal pin, and release 1.0's pad of 0.096 um.
SRAM_PAD_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
SRAM_PAD_CHECK = python3 scripts/check_sram_pads.py $(1) $(SRAM_PAD_TECH_LEF) $(DRC_PAD_LEFS)
.PHONY: check-sram-pads check-sram-pads-bad
check-sram-pads:
	@$(call targets_need,$(TARGETS_TILE_DEF))
	$(call SRAM_PAD_CHECK,$(TARGETS_TILE_DEF))

check-sram-pads-bad:
	@out=$$($(call SRAM_PAD_CHECK,tests/cases/sram_pads_bad/edge_pad.def)); status=$$?; echo "$$out"; \
	  [ $$status -eq 1 ] && echo "$$out" | grep -q '^CHECK FAIL spacing to signal pins:'
	@echo "the SRAM pad check failed the pad beside a signal pin, as it must"
	@out=$$($(call SRAM_PAD_CHECK,tests/cases/sram_pads_bad/tall_pad.def)); status=$$?; echo "$$out"; \
	  [ $$status -eq 1 ] && echo "$$out" | grep -q '^CHECK FAIL width table:'
	@echo "the SRAM pad check failed the 0.096 um pad, as it must"
