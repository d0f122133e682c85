# Cluster layout: floorplan, power grid, placement, clock tree, routing, GDS,
# the notch check and the hand-off views. The tile enters as its hand-off
# views, which are hashed into the stamps but never rebuilt from here; all
# inputs can be given on the command line.

CLUSTER_BUILD ?= build/conv_cluster
CLUSTER_SYNTH_NETLIST ?= $(CLUSTER_BUILD)/synth/conv_cluster.v
CLUSTER_SDC ?= constraints/conv_cluster.func.sdc
TILE_LEF ?= $(TILE_VIEWS_DIR)/conv_tile.lef
TILE_LIB_SS ?= $(TILE_VIEWS_DIR)/conv_tile.ss.lib
TILE_LIB_FF ?= $(TILE_VIEWS_DIR)/conv_tile.ff.lib
TILE_LIB_TT ?= $(TILE_VIEWS_DIR)/conv_tile.tt.lib
TILE_VIEW_NETLIST ?= $(TILE_VIEWS_DIR)/conv_tile.v
TILE_VIEW_SPEF ?= $(TILE_VIEWS_DIR)/conv_tile.spef
TILE_GDS ?= $(TILE_BUILD)/final/conv_tile.gds
export CLUSTER_BUILD CLUSTER_SYNTH_NETLIST CLUSTER_SDC TILE_LEF TILE_LIB_SS TILE_LIB_FF TILE_LIB_TT

CLUSTER_FINAL := $(CLUSTER_BUILD)/final
CLUSTER_COMMON := flow/lib/kit.tcl flow/lib/scan.tcl flow/conv_cluster/setup.tcl flow/conv_cluster/tile_outline.tcl \
                  flow/conv_cluster/pocket_cells.tcl flow/conv_cluster/cut_out.tcl $(CLUSTER_SDC_FILES)
CLUSTER_TILE_VIEWS := $(TILE_LEF) $(TILE_LIB_SS) $(TILE_LIB_FF)

.PHONY: cluster-floorplan cluster-pdn cluster-place cluster-cts cluster-grt cluster-route cluster-gds cluster-image \
        check-notch-cases views views-cluster check-views check-views-case

cluster-floorplan: $(CLUSTER_BUILD)/floorplan.odb
cluster-pdn: $(CLUSTER_BUILD)/pdn.odb
cluster-place: $(CLUSTER_BUILD)/place.odb $(CLUSTER_BUILD)/notch_check.log
cluster-cts: $(CLUSTER_BUILD)/cts.odb $(CLUSTER_BUILD)/notch_check_cts.log
cluster-grt: $(CLUSTER_BUILD)/grt.odb
cluster-route: $(CLUSTER_FINAL)/conv_cluster.def $(CLUSTER_BUILD)/notch_check_final.log
cluster-gds: $(CLUSTER_FINAL)/conv_cluster.gds
cluster-image: doc/images/conv_cluster.png

# Each stage reruns when the content of its inputs changes
$(CLUSTER_BUILD)/floorplan.stamp: $(CLUSTER_SYNTH_NETLIST) FORCE
	$(call stamp,$@,$< flow/conv_cluster/floorplan.tcl flow/conv_cluster/scan_chains.tcl $(CLUSTER_COMMON) $(CLUSTER_TILE_VIEWS),)

$(CLUSTER_BUILD)/floorplan.odb: $(CLUSTER_BUILD)/floorplan.stamp
	$(call pnr,flow/conv_cluster/floorplan.tcl,$(CLUSTER_BUILD)/floorplan.log)

# The grid also writes the bump feed points and the tiles' landings
$(CLUSTER_BUILD)/pdn.stamp: $(CLUSTER_BUILD)/floorplan.odb FORCE
	$(call stamp,$@,$< flow/conv_cluster/pdn.tcl $(CLUSTER_COMMON),)

$(CLUSTER_BUILD)/pdn.odb: $(CLUSTER_BUILD)/pdn.stamp
	$(call pnr,flow/conv_cluster/pdn.tcl,$(CLUSTER_BUILD)/pdn.log)

$(CLUSTER_BUILD)/pockets.stamp: $(CLUSTER_BUILD)/pdn.odb FORCE
	$(call stamp,$@,$< flow/conv_cluster/pockets.tcl $(CLUSTER_COMMON),)

$(CLUSTER_BUILD)/pockets.places: $(CLUSTER_BUILD)/pockets.stamp
	$(call pnr,flow/conv_cluster/pockets.tcl,$(CLUSTER_BUILD)/pockets.log)

$(CLUSTER_BUILD)/place.stamp: $(CLUSTER_BUILD)/pockets.places FORCE
	$(call stamp,$@,$< $(CLUSTER_BUILD)/pdn.odb flow/conv_cluster/place.tcl flow/conv_cluster/port_buffers.tcl flow/conv_cluster/scan_enable.tcl flow/conv_cluster/fanout_trees.tcl $(CLUSTER_COMMON),)

$(CLUSTER_BUILD)/place.odb: $(CLUSTER_BUILD)/place.stamp
	$(call pnr,flow/conv_cluster/place.tcl,$(CLUSTER_BUILD)/place.log)

# Latency of the tile's port registers at each corner, from its own netlist
# and parasitics, for the clock chains of the tile pins
$(CLUSTER_BUILD)/tile_latency.stamp: FORCE
	$(call stamp,$@,flow/conv_cluster/tile_latency.tcl flow/lib/kit.tcl $(TILE_VIEW_NETLIST) $(TILE_VIEW_SPEF),)

$(CLUSTER_BUILD)/tile_latency.tcl: $(CLUSTER_BUILD)/tile_latency.stamp
	$(call pnr,flow/conv_cluster/tile_latency.tcl,$(CLUSTER_BUILD)/tile_latency_ss.log,LATENCY_CORNER=SS LATENCY_OUT=$@.ss)
	$(call pnr,flow/conv_cluster/tile_latency.tcl,$(CLUSTER_BUILD)/tile_latency_ff.log,LATENCY_CORNER=FF LATENCY_OUT=$@.ff)
	cat $@.ss $@.ff > $@
	rm $@.ss $@.ff

$(CLUSTER_BUILD)/cts.stamp: $(CLUSTER_BUILD)/place.odb $(CLUSTER_BUILD)/tile_latency.tcl FORCE
	$(call stamp,$@,$(CLUSTER_BUILD)/place.odb $(CLUSTER_BUILD)/tile_latency.tcl flow/conv_cluster/cts.tcl flow/conv_cluster/clock_chains.tcl flow/conv_cluster/scan_chains.tcl tools/layout_estimates.tcl $(CLUSTER_COMMON),)

$(CLUSTER_BUILD)/cts.odb: $(CLUSTER_BUILD)/cts.stamp
	$(call pnr,flow/conv_cluster/cts.tcl,$(CLUSTER_BUILD)/cts.log)

$(CLUSTER_BUILD)/grt.stamp: $(CLUSTER_BUILD)/cts.odb FORCE
	$(call stamp,$@,$< flow/conv_cluster/grt.tcl flow/conv_cluster/clock_chains.tcl tools/layout_estimates.tcl $(CLUSTER_COMMON),$(CLUSTER_GRT_SETUP_PS) $(CLUSTER_GRT_HOLD_PS) $(CLUSTER_GRT_OVERFLOW))

# The global routes are judged before detailed routing; CLUSTER_GRT_SETUP_PS
# and CLUSTER_GRT_HOLD_PS lower the bars for a pass that must reach the GDS
# regardless
CLUSTER_GRT_SETUP_PS ?=
CLUSTER_GRT_OVERFLOW ?=
CLUSTER_GRT_HOLD_PS ?=

$(CLUSTER_BUILD)/grt.odb: $(CLUSTER_BUILD)/grt.stamp
	$(call pnr,flow/conv_cluster/grt.tcl,$(CLUSTER_BUILD)/grt.log,CLUSTER_GRT_SETUP_PS=$(CLUSTER_GRT_SETUP_PS) CLUSTER_GRT_HOLD_PS=$(CLUSTER_GRT_HOLD_PS) CLUSTER_GRT_OVERFLOW=$(CLUSTER_GRT_OVERFLOW))

$(CLUSTER_BUILD)/route.stamp: $(CLUSTER_BUILD)/grt.odb FORCE
	$(call stamp,$@,$< flow/conv_cluster/route.tcl flow/conv_cluster/clock_chains.tcl tools/layout_estimates.tcl $(CLUSTER_BUILD)/tile_latency.tcl $(CLUSTER_COMMON),)

$(CLUSTER_FINAL)/conv_cluster.def: $(CLUSTER_BUILD)/route.stamp
	$(call pnr,flow/conv_cluster/route.tcl,$(CLUSTER_BUILD)/route.log)

# GDS: the final DEF with the cells' layouts and the tile's own GDS merged
# in by KLayout
$(CLUSTER_BUILD)/gds.stamp: $(CLUSTER_FINAL)/conv_cluster.def FORCE
	$(call stamp,$@,$< flow/conv_cluster/merge_gds.py flow/lib/kit.tcl $(TILE_LEF) $(TILE_GDS),)

$(CLUSTER_FINAL)/conv_cluster.gds: $(CLUSTER_BUILD)/gds.stamp
	klayout -b -r flow/conv_cluster/merge_gds.py -rd lyt=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(CLUSTER_FINAL)/conv_cluster.def -rd lefs='$(KIT_LEFS) $(TILE_LEF)' -rd cells='$(KIT_GDS)' \
	  -rd blocks='$(TILE_GDS)' -rd empty='fakeram.*' -rd out=$@ > $(CLUSTER_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(CLUSTER_BUILD)/gds.log; exit 1; }
	tail -1 $(CLUSTER_BUILD)/gds.log

# Hand-off views of the routed cluster, written as the tile's are: Liberty
# at each corner in a session of its own that loads the tile's view of that
# corner, and with the slow one the abstract and the netlist. The Liberty
# is written from the functional constraints. The GDS stays
# $(CLUSTER_FINAL)/conv_cluster.gds, from the rule above.
CLUSTER_VIEWS_DIR := $(CLUSTER_BUILD)/views
CLUSTER_FUNC_SDC := constraints/conv_cluster.func.sdc

$(CLUSTER_BUILD)/views.stamp: $(CLUSTER_FINAL)/conv_cluster.def FORCE
	$(call stamp,$@,$< flow/conv_cluster/views.tcl flow/lib/abstract.tcl flow/conv_cluster/mode_sdc.tcl $(CLUSTER_COMMON) $(CLUSTER_TILE_VIEWS) $(TILE_LIB_TT),)

$(CLUSTER_VIEWS_DIR)/conv_cluster.ss.lib $(CLUSTER_VIEWS_DIR)/conv_cluster.lef $(CLUSTER_VIEWS_DIR)/conv_cluster.v &: $(CLUSTER_BUILD)/views.stamp
	$(call pnr,flow/conv_cluster/views.tcl,$(CLUSTER_BUILD)/views_ss.log,VIEW_CORNER=SS CLUSTER_SDC=$(CLUSTER_FUNC_SDC))

$(CLUSTER_VIEWS_DIR)/conv_cluster.tt.lib: $(CLUSTER_BUILD)/views.stamp
	$(call pnr,flow/conv_cluster/views.tcl,$(CLUSTER_BUILD)/views_tt.log,VIEW_CORNER=TT CLUSTER_SDC=$(CLUSTER_FUNC_SDC))

$(CLUSTER_VIEWS_DIR)/conv_cluster.ff.lib: $(CLUSTER_BUILD)/views.stamp
	$(call pnr,flow/conv_cluster/views.tcl,$(CLUSTER_BUILD)/views_ff.log,VIEW_CORNER=FF CLUSTER_SDC=$(CLUSTER_FUNC_SDC))

# One extraction serves every corner, as at the tile
$(CLUSTER_VIEWS_DIR)/conv_cluster.spef: $(CLUSTER_BUILD)/views.stamp
	mkdir -p $(@D)
	cp $(CLUSTER_FINAL)/conv_cluster.spef $@

# Each mode's constraints as signed off, port drivers included
CLUSTER_MODE_SDC := $(CLUSTER_VIEWS_DIR)/conv_cluster.func.sdc $(CLUSTER_VIEWS_DIR)/conv_cluster.shift.sdc

$(CLUSTER_MODE_SDC): $(CLUSTER_VIEWS_DIR)/conv_cluster.%.sdc: $(CLUSTER_BUILD)/views.stamp
	$(call pnr,flow/conv_cluster/mode_sdc.tcl,$(CLUSTER_BUILD)/views_$*.log,CLUSTER_SDC=constraints/conv_cluster.$*.sdc)

views-cluster: $(addprefix $(CLUSTER_VIEWS_DIR)/conv_cluster.,ss.lib tt.lib ff.lib lef v spef func.sdc shift.sdc)

# Every view of both levels that chip integration takes, GDS included. The
# cluster's follow in a second call, once the tile's views that its stamps
# hash are written.
views: views-tile gds-tile
	$(MAKE) --no-print-directory views-cluster cluster-gds

# Each view present and whole, and held to its level's netlist, on the
# views of the release that make signoff judges (RELEASE, set in the
# Makefile). The bad case is a copy of the tile's views with four of them
# damaged, and the check must fail exactly those four.
CHECK_VIEWS_conv_tile ?= build/eco_$(RELEASE)/conv_tile/views build/eco_$(RELEASE)/conv_tile/final/conv_tile.gds
CHECK_VIEWS_conv_cluster ?= build/eco_$(RELEASE)/conv_cluster/views build/eco_$(RELEASE)/conv_cluster/final/conv_cluster.gds
CHECK_VIEW_LEVELS ?= conv_tile conv_cluster

check-views: scripts/check_views.tcl
	tclsh scripts/check_views.tcl $(foreach level,$(CHECK_VIEW_LEVELS),$(level) $(CHECK_VIEWS_$(level)))

VIEWS_CASE := tests/cases/views_bad
VIEWS_CASE_DIR := $(TILE_BUILD)/tests/views_bad

check-views-case: scripts/check_views.tcl $(VIEWS_CASE)/generate.tcl $(VIEWS_CASE)/expected.txt
	tclsh $(VIEWS_CASE)/generate.tcl $(word 1,$(CHECK_VIEWS_conv_tile)) $(VIEWS_CASE_DIR)
	if tclsh scripts/check_views.tcl conv_tile $(VIEWS_CASE_DIR) $(word 2,$(CHECK_VIEWS_conv_tile)) > $(VIEWS_CASE_DIR)/check.log; then \
	  cat $(VIEWS_CASE_DIR)/check.log; echo 'views case: the check passed damaged views'; exit 1; fi
	grep FAIL $(VIEWS_CASE_DIR)/check.log
	sed -n 's/^views: FAIL \([^:]*\):.*/\1/p' $(VIEWS_CASE_DIR)/check.log | sort -u | diff $(VIEWS_CASE)/expected.txt -
	@echo 'views case: 1 passed, 0 failed'

# Layout picture for the documents
doc/images/conv_cluster.png: $(CLUSTER_FINAL)/conv_cluster.def flow/conv_cluster/image.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -no_splash -threads 4 -exit flow/conv_cluster/image.tcl \
	  > $(CLUSTER_BUILD)/image.log 2>&1 || { tail -20 $(CLUSTER_BUILD)/image.log; exit 1; }

# Top cells against the tiles' L outlines, on the DEF of each stage
NOTCH_CHECK := openroad -no_splash -threads 4 -exit scripts/check_notch_cells.tcl

define notch_check
	NOTCH_LEFS=$(TILE_LEF) NOTCH_DEF=$(1) $(NOTCH_CHECK) > $@.tmp 2>&1 \
	  || { grep 'notch check' $@.tmp; exit 1; }
	mv $@.tmp $@
endef

$(CLUSTER_BUILD)/notch_check.log: scripts/check_notch_cells.tcl flow/conv_cluster/tile_outline.tcl $(CLUSTER_BUILD)/place.odb
	$(call notch_check,$(CLUSTER_BUILD)/place.def)

$(CLUSTER_BUILD)/notch_check_cts.log: scripts/check_notch_cells.tcl flow/conv_cluster/tile_outline.tcl $(CLUSTER_BUILD)/cts.odb
	$(call notch_check,$(CLUSTER_BUILD)/cts.def)

$(CLUSTER_BUILD)/notch_check_final.log: scripts/check_notch_cells.tcl flow/conv_cluster/tile_outline.tcl $(CLUSTER_FINAL)/conv_cluster.def
	$(call notch_check,$(CLUSTER_FINAL)/conv_cluster.def)

# The check passes a pocket placed outside the L and fails one with three
# cells over it, one of them only where the mirrored block has its body
NOTCH_CASE := tests/cases/notch_overlap
NOTCH_CASE_LOG := $(CLUSTER_BUILD)/tests/notch_overlap

check-notch-cases: scripts/check_notch_cells.tcl flow/conv_cluster/tile_outline.tcl $(NOTCH_CASE)/notch_block.lef $(NOTCH_CASE)/good.def $(NOTCH_CASE)/bad.def
	mkdir -p $(NOTCH_CASE_LOG)
	NOTCH_LEFS=$(NOTCH_CASE)/notch_block.lef NOTCH_DEF=$(NOTCH_CASE)/good.def $(NOTCH_CHECK) > $(NOTCH_CASE_LOG)/good.log 2>&1 \
	  || { grep 'notch check' $(NOTCH_CASE_LOG)/good.log; echo 'notch case good: the check failed a legal placement'; exit 1; }
	if NOTCH_LEFS=$(NOTCH_CASE)/notch_block.lef NOTCH_DEF=$(NOTCH_CASE)/bad.def $(NOTCH_CHECK) > $(NOTCH_CASE_LOG)/bad.log 2>&1; then \
	  echo 'notch case bad: the check passed cells over the L'; exit 1; fi
	grep 'notch check' $(NOTCH_CASE_LOG)/bad.log
	test $$(grep -c 'overlaps u_' $(NOTCH_CASE_LOG)/bad.log) -eq 3
	@echo 'notch cases: 2 passed, 0 failed'

# The tile's IR sources: the cluster's strap landings that meet the tile's
# own M6 supply wires. The file is committed, since the tile's sign-off
# reads it without building the cluster.
.PHONY: tile-landings
tile-landings: $(CLUSTER_BUILD)/pdn.odb $(TILE_BUILD)/final/conv_tile.def
	LANDINGS_IN=$(CLUSTER_BUILD)/conv_tile_power_sources.toml LANDINGS_OUT=signoff/conv_tile.power.toml \
	  $(call pnr_run,flow/checks/tile_landings.tcl,$(TILE_BUILD)/logs/landings.log)
	grep landings $(TILE_BUILD)/logs/landings.log

# The cluster's IR sources, the bump feed points that the grid stage writes.
# The file is committed, since the sign-off configuration includes it.
.PHONY: cluster-sources
cluster-sources: $(CLUSTER_BUILD)/pdn.odb
	{ echo '# Generated by make cluster-sources from the grid stage (flow/conv_cluster/pdn.tcl).'; \
	  cat $(CLUSTER_BUILD)/power_sources.toml; } > signoff/conv_cluster.power.toml
	grep -c '"M9"' signoff/conv_cluster.power.toml
