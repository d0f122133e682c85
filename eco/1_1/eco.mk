# Release 1.1 (69e49e3): the rounding mode (QUANT bit 21) by ECO on release
# 1.0's tile, the tile's SRAM pads cut for M4.W.3, and spare sets at both
# levels. It starts from build/conv_tile and build/conv_cluster.

ECO_1_1 := build/eco_1_1
ECO_1_1_TILE := $(ECO_1_1)/conv_tile
ECO_1_1_CLUSTER := $(ECO_1_1)/conv_cluster
ECO_1_1_CHANGES := eco/1_1/conv_tile.changes

$(eval $(call eco_source_rules,1_1,.,))
$(eval $(call eco_tile_outputs,$(ECO_1_1_TILE)))
$(eval $(call eco_cluster_outputs,$(ECO_1_1_CLUSTER),$(ECO_1_1_TILE),$(ECO_1_1)))

.PHONY: eco-1.1 eco-1.1-tile eco-1.1-tile-views eco-1.1-cluster eco-1.1-cluster-views
ECO_RELEASE_TARGETS += eco-1.1

# Tile: the patched RTL's netlist, stitched in the released chain order,
# patched into release 1.0's routed tile
ECO_TILE_SETUP := flow/conv_tile/setup.tcl flow/lib/eco.tcl flow/lib/spares.tcl tools/layout_eco.tcl $(FLOW_LIB) $(TILE_SDC)

$(ECO_1_1_TILE)/target.stamp: $(ECO_1_1_TILE)/synth/conv_tile.v $(BASE_TILE)/final/conv_tile.odb FORCE
	$(call stamp,$@,$< $(BASE_TILE)/final/conv_tile.odb flow/conv_tile/eco_target.tcl $(ECO_1_1_CHANGES) $(ECO_TILE_SETUP),)

$(ECO_1_1_TILE)/target.v: $(ECO_1_1_TILE)/target.stamp
	$(call pnr,flow/conv_tile/eco_target.tcl,$(ECO_1_1_TILE)/logs/chains.log,ECO_STEP=chains ECO_BASE=$(BASE_TILE) ECO_BUILD=$(ECO_1_1_TILE) ECO_CHANGES=$(ECO_1_1_CHANGES))
	$(call pnr,flow/conv_tile/eco_target.tcl,$(ECO_1_1_TILE)/logs/target.log,ECO_STEP=target ECO_BASE=$(BASE_TILE) ECO_BUILD=$(ECO_1_1_TILE) ECO_CHANGES=$(ECO_1_1_CHANGES))

$(ECO_1_1_TILE)/eco.stamp: $(ECO_1_1_TILE)/target.v FORCE
	$(call stamp,$@,$< flow/conv_tile/eco.tcl flow/conv_tile/eco_pads.tcl,)

$(ECO_1_1_TILE)/eco.odb: $(ECO_1_1_TILE)/eco.stamp
	$(call pnr,flow/conv_tile/eco.tcl,$(ECO_1_1_TILE)/logs/eco.log,ECO_BASE=$(BASE_TILE) TILE_BUILD=$(ECO_1_1_TILE) ECO_CHANGES=$(ECO_1_1_CHANGES))

$(ECO_1_1_TILE)/final.stamp: $(ECO_1_1_TILE)/eco.odb FORCE
	$(call stamp,$@,$< flow/conv_tile/final.tcl $(TILE_SETUP) $(TILE_SDC),)

$(ECO_1_1_TILE)/final/conv_tile.def: $(ECO_1_1_TILE)/final.stamp
	$(call pnr,flow/conv_tile/final.tcl,$(ECO_1_1_TILE)/logs/final.log,FINAL_FROM=eco TILE_BUILD=$(ECO_1_1_TILE))

eco-1.1-tile: $(ECO_1_1_TILE)/final/conv_tile.gds
eco-1.1-tile-views: $(call eco_tile_views,$(ECO_1_1_TILE))

# Cluster: the base with the ECO tile's views, which must keep release
# 1.0's abstract, since the base routes over the tile's M6 as it stands
ECO_1_1_TILE_ARGS := $(call eco_tile_args,$(ECO_1_1_TILE),$(ECO_1_1))

$(ECO_1_1_CLUSTER)/abstract.txt: $(ECO_1_1_TILE)/views/conv_tile.lef $(BASE_TILE)/views/conv_tile.lef scripts/lef_layers.py
	mkdir -p $(@D)
	python3 scripts/lef_layers.py $(BASE_TILE)/views/conv_tile.lef $< > $@.tmp \
	  || { cat $@.tmp; echo "the tile's abstract differs from release 1.0's; the cluster must be laid out again"; exit 1; }
	mv $@.tmp $@
	cat $@

$(ECO_1_1_CLUSTER)/eco.stamp: $(ECO_1_1_CLUSTER)/abstract.txt $(call eco_tile_views,$(ECO_1_1_TILE)) FORCE
	$(call stamp,$@,$(BASE_CLUSTER)/final/conv_cluster.odb $(call eco_tile_views,$(ECO_1_1_TILE)) flow/conv_cluster/eco.tcl flow/lib/eco.tcl flow/lib/spares.tcl tools/layout_eco.tcl $(CLUSTER_COMMON),)

$(ECO_1_1_CLUSTER)/eco.odb: $(ECO_1_1_CLUSTER)/eco.stamp
	mkdir -p $(ECO_1_1_CLUSTER)
	cp $(BASE_CLUSTER)/final/conv_cluster.odb $(ECO_1_1_CLUSTER)/start.odb
	$(call pnr,flow/conv_cluster/eco.tcl,$(ECO_1_1_CLUSTER)/eco.log,CLUSTER_BUILD=$(ECO_1_1_CLUSTER) CLUSTER_LATENCY=$(BASE_CLUSTER)/tile_latency.tcl $(ECO_1_1_TILE_ARGS))

$(ECO_1_1_CLUSTER)/final/conv_cluster.def: $(ECO_1_1_CLUSTER)/eco.odb flow/conv_cluster/eco_final.tcl
	$(call pnr,flow/conv_cluster/eco_final.tcl,$(ECO_1_1_CLUSTER)/final.log,CLUSTER_BUILD=$(ECO_1_1_CLUSTER) CLUSTER_LATENCY=$(BASE_CLUSTER)/tile_latency.tcl $(ECO_1_1_TILE_ARGS))

eco-1.1-cluster: $(ECO_1_1_CLUSTER)/final/conv_cluster.gds $(ECO_1_1_CLUSTER)/notch_check_final.log
eco-1.1-cluster-views: $(call eco_cluster_views,$(ECO_1_1_CLUSTER))

# The release whole: the cluster's stages follow in a second call, once the
# tile's views that they hash are written
eco-1.1: eco-1.1-source eco-1.1-tile eco-1.1-tile-views
	$(MAKE) --no-print-directory eco-1.1-cluster eco-1.1-cluster-views

# Frozen lists of both configurations
FROZEN_CONFIGS += conv_tile_eco_1_1 conv_cluster_eco_1_1
FROZEN_START_conv_tile_eco_1_1 := $(BASE_TILE)/final/conv_tile.def
FROZEN_FINAL_conv_tile_eco_1_1 := $(ECO_1_1_TILE)/final/conv_tile.def
FROZEN_STAGE_conv_tile_eco_1_1 := flow/conv_tile/eco.tcl
FROZEN_CHANGES_conv_tile_eco_1_1 := $(ECO_1_1_CHANGES)
FROZEN_REASON_conv_tile_eco_1_1 := QUANT bit 21 (round_even) is the one new register of release 1.1, hung on the QUANT clock gate's leaf, which drives no port register; the spare sets' flops (spare_N_3) are new flops with their clock tied low, on no clock tree
FROZEN_START_conv_cluster_eco_1_1 := $(BASE_CLUSTER)/final/conv_cluster.def
FROZEN_FINAL_conv_cluster_eco_1_1 := $(ECO_1_1_CLUSTER)/final/conv_cluster.def
FROZEN_STAGE_conv_cluster_eco_1_1 := flow/conv_cluster/eco.tcl
FROZEN_CHANGES_conv_cluster_eco_1_1 :=
FROZEN_REASON_conv_cluster_eco_1_1 := the spare sets' flops (spare_N_3) are new flops with their clock tied low, on no clock tree; the cluster's ECO adds spare cells alone

# Layout pictures of release 1.1 for the documents
.PHONY: eco-1.1-images
eco-1.1-images: $(ECO_1_1_TILE)/final/conv_tile.def $(ECO_1_1_CLUSTER)/final/conv_cluster.def scripts/layout_image.tcl flow/conv_cluster/image.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_1_1_TILE)/final/conv_tile.def IMAGE=doc/images/conv_tile.png \
	  openroad -no_splash -threads 4 -exit scripts/layout_image.tcl > $(ECO_1_1_TILE)/logs/image.log 2>&1 \
	  || { tail -20 $(ECO_1_1_TILE)/logs/image.log; exit 1; }
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_1_1_CLUSTER)/final/conv_cluster.def IMAGE=doc/images/conv_cluster.png TILE_LEF=$(ECO_1_1_TILE)/views/conv_tile.lef \
	  openroad -no_splash -threads 4 -exit flow/conv_cluster/image.tcl > $(ECO_1_1_CLUSTER)/image.log 2>&1 \
	  || { tail -20 $(ECO_1_1_CLUSTER)/image.log; exit 1; }

# The release's own checks in make signoff
RELEASE_CHECKS_1_1 := check-abstract-bad
