# Cluster layout: floorplan, power grid, placement, clock tree and the notch
# check. The tile enters as its abstract and the timing views of the routed
# tile; all inputs can be given on the command line.

CLUSTER_BUILD ?= build/conv_cluster
CLUSTER_NETLIST ?= $(CLUSTER_BUILD)/synth/conv_cluster.v
CLUSTER_SDC ?= constraints/conv_cluster.func.sdc
TILE_LEF ?= $(TILE_VIEWS_DIR)/conv_tile.lef
TILE_LIB_SS ?= $(TILE_VIEWS_DIR)/conv_tile.ss.lib
TILE_LIB_FF ?= $(TILE_VIEWS_DIR)/conv_tile.ff.lib
export CLUSTER_BUILD CLUSTER_NETLIST CLUSTER_SDC TILE_LEF TILE_LIB_SS TILE_LIB_FF

CLUSTER_COMMON := flow/lib/kit.tcl flow/lib/scan.tcl flow/conv_cluster/setup.tcl flow/conv_cluster/tile_outline.tcl

.PHONY: cluster-floorplan cluster-pdn cluster-place cluster-cts check-notch-cases

cluster-floorplan: $(CLUSTER_BUILD)/floorplan.odb
cluster-pdn: $(CLUSTER_BUILD)/pdn.odb
cluster-place: $(CLUSTER_BUILD)/place.odb $(CLUSTER_BUILD)/notch_check.log
cluster-cts: $(CLUSTER_BUILD)/cts.odb $(CLUSTER_BUILD)/notch_check_cts.log

$(CLUSTER_BUILD)/floorplan.odb: flow/conv_cluster/floorplan.tcl $(CLUSTER_COMMON) $(CLUSTER_NETLIST) $(CLUSTER_SDC) $(TILE_LEF) $(TILE_LIB_SS)
	$(call pnr,flow/conv_cluster/floorplan.tcl,$(CLUSTER_BUILD)/floorplan.log)

# The grid also writes the bump feed points and the tiles' landings
$(CLUSTER_BUILD)/pdn.odb: flow/conv_cluster/pdn.tcl $(CLUSTER_BUILD)/floorplan.odb
	$(call pnr,flow/conv_cluster/pdn.tcl,$(CLUSTER_BUILD)/pdn.log)

$(CLUSTER_BUILD)/pockets.places: flow/conv_cluster/pockets.tcl flow/conv_cluster/cut_out.tcl $(CLUSTER_BUILD)/pdn.odb
	$(call pnr,flow/conv_cluster/pockets.tcl,$(CLUSTER_BUILD)/pockets.log)

$(CLUSTER_BUILD)/place.odb: flow/conv_cluster/place.tcl flow/conv_cluster/pocket_cells.tcl $(CLUSTER_BUILD)/pockets.places
	$(call pnr,flow/conv_cluster/place.tcl,$(CLUSTER_BUILD)/place.log)

$(CLUSTER_BUILD)/cts.odb: flow/conv_cluster/cts.tcl flow/conv_cluster/pocket_cells.tcl flow/conv_cluster/cut_out.tcl $(CLUSTER_BUILD)/place.odb $(TILE_LIB_FF)
	$(call pnr,flow/conv_cluster/cts.tcl,$(CLUSTER_BUILD)/cts.log)

# Top cells against the tiles' L outlines, on the DEF of each stage
NOTCH_CHECK := openroad -no_splash -threads 4 -exit scripts/check_notch_cells.tcl

$(CLUSTER_BUILD)/notch_check.log: scripts/check_notch_cells.tcl flow/conv_cluster/tile_outline.tcl $(CLUSTER_BUILD)/place.odb
	NOTCH_LEFS=$(TILE_LEF) NOTCH_DEF=$(CLUSTER_BUILD)/place.def $(NOTCH_CHECK) > $@.tmp 2>&1 \
	  || { grep 'notch check' $@.tmp; exit 1; }
	mv $@.tmp $@

$(CLUSTER_BUILD)/notch_check_cts.log: scripts/check_notch_cells.tcl flow/conv_cluster/tile_outline.tcl $(CLUSTER_BUILD)/cts.odb
	NOTCH_LEFS=$(TILE_LEF) NOTCH_DEF=$(CLUSTER_BUILD)/cts.def $(NOTCH_CHECK) > $@.tmp 2>&1 \
	  || { grep 'notch check' $@.tmp; exit 1; }
	mv $@.tmp $@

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
