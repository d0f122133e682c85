# Release 1.2: STATUS.SAT by a metal-only change on release 1.1's routed
# tile, with the spare sets that 1.1 placed, the tile's SRAM pads on the M4
# grid, and release 1.1's cluster with the new tile's views. It starts from
# build/eco_1_1.

ECO_1_2 := build/eco_1_2
ECO_1_2_TILE := $(ECO_1_2)/conv_tile
ECO_1_2_CLUSTER := $(ECO_1_2)/conv_cluster
ECO_1_2_CHANGES := eco/1_2/conv_tile.changes

$(eval $(call eco_source_rules,1_2,$(ECO_SRC_1_1),build/eco_1_1/src/patch.log))
$(eval $(call eco_tile_outputs,$(ECO_1_2_TILE)))
$(eval $(call eco_cluster_outputs,$(ECO_1_2_CLUSTER),$(ECO_1_2_TILE),$(ECO_1_2)))

.PHONY: eco-1.2 eco-1.2-tile eco-1.2-tile-views eco-1.2-cluster eco-1.2-cluster-views check-eco-taps-bad
ECO_RELEASE_TARGETS += eco-1.2

# The change list's connections, held to the patched RTL's netlist: the
# next state of every register that the change adds or feeds, on random
# register values with the products biased to the clamp boundary and the
# address to STATUS. $(call eco_1_2_taps,CONNECTED_NETLIST,CHANGES)
ECO_1_2_METAL := flow/conv_tile/eco_metal.tcl flow/conv_tile/eco_pads.tcl flow/conv_tile/eco_wires.tcl flow/lib/eco.tcl tools/layout_eco.tcl $(TILE_SETUP) $(TILE_SDC)
eco_1_2_taps = python3 scripts/eco_taps.py $(1) $(ECO_1_2_TILE)/synth/conv_tile.v $(shell tclsh flow/lib/kit_list.tcl SS) \
	  --registers 'u_bridge.rdata_held[5]' 'u_bridge.rdata_held[4]' --changes $(2) \
	  --bias u_output.u_out.x_products 156 39 --often u_ring_node.acc_addr 8 1 60 --words 16 --compare

$(ECO_1_2_TILE)/connect.stamp: $(ECO_1_1_TILE)/final/conv_tile.odb FORCE
	$(call stamp,$@,$< $(ECO_1_2_CHANGES) $(ECO_1_2_METAL),)

$(ECO_1_2_TILE)/connect.v: $(ECO_1_2_TILE)/connect.stamp
	$(call pnr,flow/conv_tile/eco_metal.tcl,$(ECO_1_2_TILE)/logs/connect.log,ECO_STEP=connect \
	  ECO_START=$(ECO_1_1_TILE)/final/conv_tile.odb ECO_CHANGES=$(ECO_1_2_CHANGES) TILE_BUILD=$(ECO_1_2_TILE))

$(ECO_1_2_TILE)/taps.txt: $(ECO_1_2_TILE)/connect.v $(ECO_1_2_TILE)/synth/conv_tile.v scripts/eco_taps.py
	$(call eco_1_2_taps,$<,$(ECO_1_2_CHANGES)) > $@.tmp || { cat $@.tmp; echo "the change list does not give the patched RTL's next state"; exit 1; }
	mv $@.tmp $@
	cat $@

# A change list that taps requantizer 1 ahead of its rounding carry must fail
check-eco-taps-bad: $(ECO_1_1_TILE)/final/conv_tile.odb $(ECO_1_2_TILE)/synth/conv_tile.v tests/cases/eco_taps_bad/swap.sed
	mkdir -p $(ECO_1_2)/taps_bad
	sed -f tests/cases/eco_taps_bad/swap.sed $(ECO_1_2_CHANGES) > $(ECO_1_2)/taps_bad/conv_tile.changes
	! cmp -s $(ECO_1_2_CHANGES) $(ECO_1_2)/taps_bad/conv_tile.changes
	$(call pnr,flow/conv_tile/eco_metal.tcl,$(ECO_1_2)/taps_bad/connect.log,ECO_STEP=connect \
	  ECO_START=$(ECO_1_1_TILE)/final/conv_tile.odb ECO_CHANGES=$(ECO_1_2)/taps_bad/conv_tile.changes TILE_BUILD=$(ECO_1_2)/taps_bad)
	if $(call eco_1_2_taps,$(ECO_1_2)/taps_bad/connect.v,$(ECO_1_2)/taps_bad/conv_tile.changes) > $(ECO_1_2)/taps_bad/taps.txt; then \
	  cat $(ECO_1_2)/taps_bad/taps.txt; echo "the tap check passed a wrong change list"; exit 1; fi
	cat $(ECO_1_2)/taps_bad/taps.txt
	@echo "the tap check failed the wrong change list, as it must"

# The stage on 1.1's routed tile, then the final views as the tile flow
# writes them
$(ECO_1_2_TILE)/eco.odb: $(ECO_1_2_TILE)/taps.txt
	$(call pnr,flow/conv_tile/eco_metal.tcl,$(ECO_1_2_TILE)/logs/eco.log, \
	  ECO_START=$(ECO_1_1_TILE)/final/conv_tile.odb ECO_CHANGES=$(ECO_1_2_CHANGES) TILE_BUILD=$(ECO_1_2_TILE))

$(ECO_1_2_TILE)/final.stamp: $(ECO_1_2_TILE)/eco.odb FORCE
	$(call stamp,$@,$< flow/conv_tile/final.tcl $(TILE_SETUP) $(TILE_SDC),)

$(ECO_1_2_TILE)/final/conv_tile.def: $(ECO_1_2_TILE)/final.stamp
	$(call pnr,flow/conv_tile/final.tcl,$(ECO_1_2_TILE)/logs/final.log,FINAL_FROM=eco TILE_BUILD=$(ECO_1_2_TILE))

# The netlist that equivalence holds the layout to: the patched RTL's,
# with each new register named as the spare flop that holds it
$(ECO_1_2_TILE)/equiv/conv_tile.v: $(ECO_1_2_TILE)/synth/conv_tile.v $(ECO_1_2_CHANGES) scripts/netlist_register_names.py
	mkdir -p $(@D)
	python3 scripts/netlist_register_names.py $< $@ $(ECO_1_2_CHANGES)

eco-1.2-tile: $(ECO_1_2_TILE)/final/conv_tile.gds $(ECO_1_2_TILE)/equiv/conv_tile.v
eco-1.2-tile-views: $(call eco_tile_views,$(ECO_1_2_TILE))

# Cluster: release 1.1's layout, written out again with the new tile's
# views. The tile's abstract must be 1.1's, since the cluster routes over
# the tile's M6 as it stands, and the DEF must come out as 1.1's.
ECO_1_2_TILE_ARGS := $(call eco_tile_args,$(ECO_1_2_TILE),$(ECO_1_2))

$(ECO_1_2_CLUSTER)/abstract.txt: $(ECO_1_2_TILE)/views/conv_tile.lef $(ECO_1_1_TILE)/views/conv_tile.lef scripts/lef_layers.py
	mkdir -p $(@D)
	python3 scripts/lef_layers.py $(ECO_1_1_TILE)/views/conv_tile.lef $< > $@.tmp \
	  || { cat $@.tmp; echo "the tile's abstract differs from release 1.1's; the cluster must be laid out again"; exit 1; }
	mv $@.tmp $@
	cat $@

$(ECO_1_2_CLUSTER)/final.stamp: $(ECO_1_2_CLUSTER)/abstract.txt $(call eco_tile_views,$(ECO_1_2_TILE)) FORCE
	$(call stamp,$@,$(ECO_1_1_CLUSTER)/final/conv_cluster.odb $(call eco_tile_views,$(ECO_1_2_TILE)) flow/conv_cluster/eco_final.tcl $(CLUSTER_COMMON),)

$(ECO_1_2_CLUSTER)/final/conv_cluster.def: $(ECO_1_2_CLUSTER)/final.stamp
	mkdir -p $(ECO_1_2_CLUSTER)
	cp $(ECO_1_1_CLUSTER)/final/conv_cluster.odb $(ECO_1_2_CLUSTER)/eco.odb
	$(call pnr,flow/conv_cluster/eco_final.tcl,$(ECO_1_2_CLUSTER)/final.log,CLUSTER_BUILD=$(ECO_1_2_CLUSTER) CLUSTER_LATENCY=$(BASE_CLUSTER)/tile_latency.tcl $(ECO_1_2_TILE_ARGS))
	cmp $(ECO_1_1_CLUSTER)/final/conv_cluster.def $@ || { echo "the cluster's layout differs from release 1.1's"; exit 1; }

eco-1.2-cluster: $(ECO_1_2_CLUSTER)/final/conv_cluster.gds $(ECO_1_2_CLUSTER)/notch_check_final.log
eco-1.2-cluster-views: $(call eco_cluster_views,$(ECO_1_2_CLUSTER))

# The release whole: the cluster's stages follow in a second call, once the
# tile's views that they hash are written
eco-1.2: eco-1.2-source eco-1.2-tile eco-1.2-tile-views
	$(MAKE) --no-print-directory eco-1.2-cluster eco-1.2-cluster-views

# Layout pictures of release 1.2 for the documents
.PHONY: eco-1.2-images
eco-1.2-images: $(ECO_1_2_TILE)/final/conv_tile.def $(ECO_1_2_CLUSTER)/final/conv_cluster.def scripts/layout_image.tcl flow/conv_cluster/image.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_1_2_TILE)/final/conv_tile.def IMAGE=doc/images/conv_tile.png \
	  openroad -no_splash -threads 4 -exit scripts/layout_image.tcl > $(ECO_1_2_TILE)/logs/image.log 2>&1 \
	  || { tail -20 $(ECO_1_2_TILE)/logs/image.log; exit 1; }
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_1_2_CLUSTER)/final/conv_cluster.def IMAGE=doc/images/conv_cluster.png TILE_LEF=$(ECO_1_2_TILE)/views/conv_tile.lef \
	  openroad -no_splash -threads 4 -exit flow/conv_cluster/image.tcl > $(ECO_1_2_CLUSTER)/image.log 2>&1 \
	  || { tail -20 $(ECO_1_2_CLUSTER)/image.log; exit 1; }

# The frozen check's exceptions of release 1.2 stand in its configurations:
# no flop is new, and the five spare flops that join a clock are listed
# there. The lists' own case stays on release 1.1's cluster.
FROZEN_CASE_CONFIG := conv_cluster_eco_1_1

# The release's own checks in make signoff: the tap check's bad change list,
# and the SRAM pads on the grid with their bad cases
RELEASE_CHECKS_1_2 := check-eco-taps-bad check-sram-pads check-sram-pads-bad check-abstract-bad
