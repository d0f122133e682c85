# Release 1.0 rebuilt from its own commit, the cluster base with its grid
# fix, and the ECO stages of release 1.1 that start from them. Each of the
# three works in a build folder of its own, so that no stage of one rehashes
# the views of another.

RELEASE_1_0 := d611fd98026104d2b421a4f814efdc5fea2d6170
RELEASE_SRC := build/release_1_0
RELEASE_TILE := $(RELEASE_SRC)/build/conv_tile
RELEASE_CLUSTER := $(RELEASE_SRC)/build/conv_cluster
BASE_CLUSTER := build/base/conv_cluster
ECO_TILE := build/eco/conv_tile
ECO_CLUSTER := build/eco/conv_cluster

.PHONY: release-1.0 check-release-1.0 base-cluster eco-tile eco-tile-views eco-cluster eco

# Release 1.0: the tree of its commit, with its own flow and build folder
$(RELEASE_SRC)/Makefile:
	git cat-file -e $(RELEASE_1_0)^{commit} || { echo "release 1.0 needs the repository's history"; exit 1; }
	rm -rf $(RELEASE_SRC)
	mkdir -p $(RELEASE_SRC)/build
	git archive $(RELEASE_1_0) | tar -x -C $(RELEASE_SRC)

$(RELEASE_TILE)/final/conv_tile.odb $(RELEASE_TILE)/final/conv_tile.def $(RELEASE_TILE)/final/conv_tile.gds \
$(RELEASE_TILE)/views/conv_tile.lef &: $(RELEASE_SRC)/Makefile
	$(MAKE) -C $(RELEASE_SRC) gds-tile views-tile

$(RELEASE_CLUSTER)/final/conv_cluster.def $(RELEASE_CLUSTER)/synth/conv_cluster.v &: $(RELEASE_TILE)/views/conv_tile.lef
	$(MAKE) -C $(RELEASE_SRC) cluster-gds

release-1.0: $(RELEASE_TILE)/final/conv_tile.def $(RELEASE_CLUSTER)/final/conv_cluster.def

# Both released DEFs, byte for byte
check-release-1.0: release-1.0
	cd $(RELEASE_SRC)/build && sha256sum -c $(CURDIR)/runs/release_1_0.sha256

# The cluster base: release 1.0's cluster netlist and tile views, laid out
# again with the grid fix (flow/conv_cluster/pdn.tcl). The tile's own build
# variables point at a folder of no stage, so nothing of the release is
# rebuilt from here.
BASE_TILE_ARGS := TILE_BUILD=build/base/no_tile \
    TILE_LEF=$(RELEASE_TILE)/views/conv_tile.lef TILE_LIB_SS=$(RELEASE_TILE)/views/conv_tile.ss.lib \
    TILE_LIB_FF=$(RELEASE_TILE)/views/conv_tile.ff.lib TILE_LIB_TT=$(RELEASE_TILE)/views/conv_tile.tt.lib \
    TILE_VIEW_NETLIST=$(RELEASE_TILE)/views/conv_tile.v TILE_VIEW_SPEF=$(RELEASE_TILE)/views/conv_tile.spef \
    TILE_GDS=$(RELEASE_TILE)/final/conv_tile.gds

base-cluster: release-1.0
	$(MAKE) cluster-gds CLUSTER_BUILD=$(BASE_CLUSTER) CLUSTER_SYNTH_NETLIST=$(RELEASE_CLUSTER)/synth/conv_cluster.v \
	  $(BASE_TILE_ARGS)

# Tile ECO: the resynthesized netlist, stitched in the released chain order,
# patched into the released routed tile
ECO_TILE_SETUP := flow/conv_tile/setup.tcl flow/lib/eco.tcl flow/lib/spares.tcl tools/layout_eco.tcl $(FLOW_LIB) $(TILE_SDC)

$(ECO_TILE)/target.stamp: $(TILE_BUILD)/synth/conv_tile.v $(RELEASE_TILE)/final/conv_tile.odb FORCE
	$(call stamp,$@,$< $(RELEASE_TILE)/final/conv_tile.odb flow/conv_tile/eco_target.tcl flow/conv_tile/eco.changes $(ECO_TILE_SETUP),)

$(ECO_TILE)/target.v: $(ECO_TILE)/target.stamp
	$(call pnr,flow/conv_tile/eco_target.tcl,$(ECO_TILE)/logs/chains.log,ECO_STEP=chains ECO_BASE=$(RELEASE_TILE) ECO_BUILD=$(ECO_TILE))
	$(call pnr,flow/conv_tile/eco_target.tcl,$(ECO_TILE)/logs/target.log,ECO_STEP=target ECO_BASE=$(RELEASE_TILE) ECO_BUILD=$(ECO_TILE))

$(ECO_TILE)/eco.stamp: $(ECO_TILE)/target.v FORCE
	$(call stamp,$@,$< flow/conv_tile/eco.tcl flow/conv_tile/eco_pads.tcl,)

$(ECO_TILE)/eco.odb: $(ECO_TILE)/eco.stamp
	$(call pnr,flow/conv_tile/eco.tcl,$(ECO_TILE)/logs/eco.log,ECO_BASE=$(RELEASE_TILE) TILE_BUILD=$(ECO_TILE))

$(ECO_TILE)/final.stamp: $(ECO_TILE)/eco.odb FORCE
	$(call stamp,$@,$< flow/conv_tile/final.tcl $(TILE_SETUP) $(TILE_SDC),)

$(ECO_TILE)/final/conv_tile.def: $(ECO_TILE)/final.stamp
	$(call pnr,flow/conv_tile/final.tcl,$(ECO_TILE)/logs/final.log,FINAL_FROM=eco TILE_BUILD=$(ECO_TILE))

$(ECO_TILE)/gds.stamp: $(ECO_TILE)/final/conv_tile.def FORCE
	$(call stamp,$@,$< scripts/merge_gds.py flow/lib/kit.tcl,)

$(ECO_TILE)/final/conv_tile.gds: $(ECO_TILE)/gds.stamp
	klayout -b -r scripts/merge_gds.py -rd lyt=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(ECO_TILE)/final/conv_tile.def -rd lefs='$(KIT_LEFS)' -rd cells='$(KIT_GDS)' \
	  -rd empty='fakeram.*' -rd out=$@ > $(ECO_TILE)/logs/gds.log 2>&1 || { tail -20 $(ECO_TILE)/logs/gds.log; exit 1; }
	tail -1 $(ECO_TILE)/logs/gds.log

ECO_TILE_VIEWS_DIR := $(ECO_TILE)/views

$(ECO_TILE)/views.stamp: $(ECO_TILE)/final/conv_tile.def FORCE
	$(call stamp,$@,$< flow/conv_tile/views.tcl flow/lib/abstract.tcl flow/conv_tile/mode_sdc.tcl $(TILE_SETUP) $(TILE_SDC),)

$(ECO_TILE_VIEWS_DIR)/conv_tile.ss.lib $(ECO_TILE_VIEWS_DIR)/conv_tile.lef $(ECO_TILE_VIEWS_DIR)/conv_tile.v \
$(ECO_TILE_VIEWS_DIR)/conv_tile.sdc &: $(ECO_TILE)/views.stamp
	$(call pnr,flow/conv_tile/views.tcl,$(ECO_TILE)/logs/views_ss.log,VIEW_CORNER=SS TILE_BUILD=$(ECO_TILE))

$(ECO_TILE_VIEWS_DIR)/conv_tile.tt.lib: $(ECO_TILE)/views.stamp
	$(call pnr,flow/conv_tile/views.tcl,$(ECO_TILE)/logs/views_tt.log,VIEW_CORNER=TT TILE_BUILD=$(ECO_TILE))

$(ECO_TILE_VIEWS_DIR)/conv_tile.ff.lib: $(ECO_TILE)/views.stamp
	$(call pnr,flow/conv_tile/views.tcl,$(ECO_TILE)/logs/views_ff.log,VIEW_CORNER=FF TILE_BUILD=$(ECO_TILE))

$(ECO_TILE_VIEWS_DIR)/conv_tile.spef: $(ECO_TILE)/views.stamp
	mkdir -p $(@D)
	cp $(ECO_TILE)/final/conv_tile.spef $@

$(ECO_TILE_VIEWS_DIR)/conv_tile.func.sdc $(ECO_TILE_VIEWS_DIR)/conv_tile.shift.sdc: $(ECO_TILE_VIEWS_DIR)/conv_tile.%.sdc: $(ECO_TILE)/views.stamp
	$(call pnr,flow/conv_tile/mode_sdc.tcl,$(ECO_TILE)/logs/views_$*.log,VIEW_MODE=$* TILE_BUILD=$(ECO_TILE))

ECO_TILE_VIEWS := $(addprefix $(ECO_TILE_VIEWS_DIR)/conv_tile.,ss.lib tt.lib ff.lib lef v spef sdc func.sdc shift.sdc)

eco-tile: $(ECO_TILE)/final/conv_tile.gds
eco-tile-views: $(ECO_TILE_VIEWS)

# Cluster ECO: the base with the tile's ECO views, which must keep release
# 1.0's abstract, since the base routes over the tile's M6 as it stands
ECO_CLUSTER_TILE_ARGS := TILE_BUILD=build/eco/no_tile \
    TILE_LEF=$(ECO_TILE_VIEWS_DIR)/conv_tile.lef TILE_LIB_SS=$(ECO_TILE_VIEWS_DIR)/conv_tile.ss.lib \
    TILE_LIB_FF=$(ECO_TILE_VIEWS_DIR)/conv_tile.ff.lib TILE_LIB_TT=$(ECO_TILE_VIEWS_DIR)/conv_tile.tt.lib \
    TILE_VIEW_NETLIST=$(ECO_TILE_VIEWS_DIR)/conv_tile.v TILE_VIEW_SPEF=$(ECO_TILE_VIEWS_DIR)/conv_tile.spef \
    TILE_GDS=$(ECO_TILE)/final/conv_tile.gds

$(ECO_CLUSTER)/abstract.txt: $(ECO_TILE_VIEWS_DIR)/conv_tile.lef $(RELEASE_TILE)/views/conv_tile.lef scripts/lef_layers.py
	mkdir -p $(@D)
	python3 scripts/lef_layers.py $(RELEASE_TILE)/views/conv_tile.lef $< > $@.tmp \
	  || { cat $@.tmp; echo "the tile's abstract differs from release 1.0's; the cluster must be laid out again"; exit 1; }
	mv $@.tmp $@
	cat $@

# A tile abstract with one M6 shape moved must stop the cluster's ECO
.PHONY: check-abstract-bad
check-abstract-bad: $(ECO_TILE_VIEWS_DIR)/conv_tile.lef scripts/lef_layers.py tests/cases/abstract_bad/move_m6.py
	mkdir -p build/eco/tests
	python3 tests/cases/abstract_bad/move_m6.py $< build/eco/tests/moved_m6.lef
	if python3 scripts/lef_layers.py $< build/eco/tests/moved_m6.lef; then \
	  echo "the abstract check passed a moved M6 shape"; exit 1; fi
	@echo "the abstract check failed the moved M6 shape, as it must"

$(ECO_CLUSTER)/eco.stamp: $(ECO_CLUSTER)/abstract.txt $(ECO_TILE_VIEWS) FORCE
	$(call stamp,$@,$(BASE_CLUSTER)/final/conv_cluster.odb $(ECO_TILE_VIEWS) flow/conv_cluster/eco.tcl flow/lib/eco.tcl flow/lib/spares.tcl tools/layout_eco.tcl $(CLUSTER_COMMON),)

$(ECO_CLUSTER)/eco.odb: $(ECO_CLUSTER)/eco.stamp
	mkdir -p $(ECO_CLUSTER)
	cp $(BASE_CLUSTER)/final/conv_cluster.odb $(ECO_CLUSTER)/start.odb
	$(call pnr,flow/conv_cluster/eco.tcl,$(ECO_CLUSTER)/eco.log,CLUSTER_BUILD=$(ECO_CLUSTER) CLUSTER_LATENCY=$(BASE_CLUSTER)/tile_latency.tcl $(ECO_CLUSTER_TILE_ARGS))

$(ECO_CLUSTER)/final/conv_cluster.def: $(ECO_CLUSTER)/eco.odb flow/conv_cluster/eco_final.tcl
	$(call pnr,flow/conv_cluster/eco_final.tcl,$(ECO_CLUSTER)/final.log,CLUSTER_BUILD=$(ECO_CLUSTER) CLUSTER_LATENCY=$(BASE_CLUSTER)/tile_latency.tcl $(ECO_CLUSTER_TILE_ARGS))

# The base is a target of its own; this stage only reads it
eco-cluster: $(ECO_CLUSTER)/final/conv_cluster.def

$(ECO_CLUSTER)/final/conv_cluster.gds: $(ECO_CLUSTER)/final/conv_cluster.def $(ECO_TILE)/final/conv_tile.gds
	klayout -b -r flow/conv_cluster/merge_gds.py -rd lyt=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$< -rd lefs='$(KIT_LEFS) $(ECO_TILE_VIEWS_DIR)/conv_tile.lef' -rd cells='$(KIT_GDS)' \
	  -rd blocks='$(ECO_TILE)/final/conv_tile.gds' -rd empty='fakeram.*' -rd out=$@ > $(ECO_CLUSTER)/gds.log 2>&1 \
	  || { tail -20 $(ECO_CLUSTER)/gds.log; exit 1; }
	tail -1 $(ECO_CLUSTER)/gds.log

eco-cluster: $(ECO_CLUSTER)/final/conv_cluster.gds
eco: eco-tile eco-tile-views eco-cluster

# Hand-off views of the ECO cluster, written as the cluster flow writes
# them: one corner a session, each loading the ECO tile's view of that
# corner, the netlist and abstract with the slow one, and each mode's
# constraints as signed off
ECO_CLUSTER_VIEWS := $(ECO_CLUSTER)/views
ECO_CLUSTER_VIEW_ARGS = CLUSTER_BUILD=$(ECO_CLUSTER) $(ECO_CLUSTER_TILE_ARGS)

$(ECO_CLUSTER)/views.stamp: $(ECO_CLUSTER)/final/conv_cluster.def FORCE
	$(call stamp,$@,$< flow/conv_cluster/views.tcl flow/lib/abstract.tcl flow/conv_cluster/mode_sdc.tcl $(CLUSTER_COMMON) $(ECO_TILE_VIEWS),)

$(ECO_CLUSTER_VIEWS)/conv_cluster.ss.lib $(ECO_CLUSTER_VIEWS)/conv_cluster.lef $(ECO_CLUSTER_VIEWS)/conv_cluster.v &: $(ECO_CLUSTER)/views.stamp
	$(call pnr,flow/conv_cluster/views.tcl,$(ECO_CLUSTER)/views_ss.log,VIEW_CORNER=SS CLUSTER_SDC=$(CLUSTER_FUNC_SDC) $(ECO_CLUSTER_VIEW_ARGS))

$(ECO_CLUSTER_VIEWS)/conv_cluster.tt.lib: $(ECO_CLUSTER)/views.stamp
	$(call pnr,flow/conv_cluster/views.tcl,$(ECO_CLUSTER)/views_tt.log,VIEW_CORNER=TT CLUSTER_SDC=$(CLUSTER_FUNC_SDC) $(ECO_CLUSTER_VIEW_ARGS))

$(ECO_CLUSTER_VIEWS)/conv_cluster.ff.lib: $(ECO_CLUSTER)/views.stamp
	$(call pnr,flow/conv_cluster/views.tcl,$(ECO_CLUSTER)/views_ff.log,VIEW_CORNER=FF CLUSTER_SDC=$(CLUSTER_FUNC_SDC) $(ECO_CLUSTER_VIEW_ARGS))

$(ECO_CLUSTER_VIEWS)/conv_cluster.spef: $(ECO_CLUSTER)/views.stamp
	mkdir -p $(@D)
	cp $(ECO_CLUSTER)/final/conv_cluster.spef $@

$(ECO_CLUSTER_VIEWS)/conv_cluster.func.sdc $(ECO_CLUSTER_VIEWS)/conv_cluster.shift.sdc: $(ECO_CLUSTER_VIEWS)/conv_cluster.%.sdc: $(ECO_CLUSTER)/views.stamp
	$(call pnr,flow/conv_cluster/mode_sdc.tcl,$(ECO_CLUSTER)/views_$*.log,CLUSTER_SDC=constraints/conv_cluster.$*.sdc $(ECO_CLUSTER_VIEW_ARGS))

.PHONY: eco-cluster-views
eco-cluster-views: $(addprefix $(ECO_CLUSTER_VIEWS)/conv_cluster.,ss.lib tt.lib ff.lib lef v spef func.sdc shift.sdc) \
    $(ECO_CLUSTER)/final/conv_cluster.gds

# The [frozen] exceptions that each ECO stage leaves: the flops and clock
# gates of its final layout that the start layout of the sign-off
# configuration lacks, with the spare sets' flops as spare_*. The check
# counts no removed fill, so the fill that made room needs no entry. At the
# tile the new flops must be those of flow/conv_tile/eco.changes.
# frozen-lists writes the lists into signoff/ for commit, and
# check-frozen-lists holds the committed files to the layouts.
FROZEN_BUILD := build/frozen
FROZEN_START_conv_tile := $(RELEASE_TILE)/final/conv_tile.def
FROZEN_START_conv_cluster := $(BASE_CLUSTER)/final/conv_cluster.def
FROZEN_FINAL_conv_tile := $(ECO_TILE)/final/conv_tile.def
FROZEN_FINAL_conv_cluster := $(ECO_CLUSTER)/final/conv_cluster.def
FROZEN_CHANGES_conv_tile := flow/conv_tile/eco.changes
FROZEN_CHANGES_conv_cluster :=
FROZEN_REASON_conv_tile := QUANT bit 21 (round_even) is the one new register of release 1.1, hung on the QUANT clock gate's leaf, which drives no port register; the spare sets' flops (spare_N_3) are new flops with their clock tied low, on no clock tree
FROZEN_REASON_conv_cluster := the spare sets' flops (spare_N_3) are new flops with their clock tied low, on no clock tree; the cluster's ECO adds spare cells alone

# $(call frozen_list,LEVEL,START,OUT)
frozen_list = for file in $(2) $(FROZEN_FINAL_$(1)); do \
	  test -f $$file || { echo "missing $$file: the list of $(1) cannot be made"; exit 1; }; done && \
	mkdir -p $(dir $(3)) && \
	tclsh scripts/frozen_list.tcl $(3) flow/$(1)/eco.tcl "$(FROZEN_REASON_$(1))" $(2) $(FROZEN_FINAL_$(1)) $(FROZEN_CHANGES_$(1))

# $(call frozen_check,LEVEL,START,OUT,COMMITTED): fails if COMMITTED differs
frozen_check = $(call frozen_list,$(1),$(2),$(3)) && \
	{ diff -u $(4) $(3) > $(3).diff \
	  || { cat $(3).diff; echo "frozen lists: FAIL $(4) differs from the ECO layout's; make frozen-lists and commit"; exit 1; }; } && \
	echo "frozen lists: PASS $(4)"

.PHONY: frozen-lists check-frozen-lists check-frozen-lists-case
frozen-lists:
	@$(call frozen_list,conv_tile,$(FROZEN_START_conv_tile),signoff/conv_tile.frozen.toml)
	@$(call frozen_list,conv_cluster,$(FROZEN_START_conv_cluster),signoff/conv_cluster.frozen.toml)

check-frozen-lists:
	@status=0; \
	( $(call frozen_check,conv_tile,$(FROZEN_START_conv_tile),$(FROZEN_BUILD)/conv_tile.frozen.toml,signoff/conv_tile.frozen.toml) ) || status=1; \
	( $(call frozen_check,conv_cluster,$(FROZEN_START_conv_cluster),$(FROZEN_BUILD)/conv_cluster.frozen.toml,signoff/conv_cluster.frozen.toml) ) || status=1; \
	exit $$status

# The cluster base less its first flop, which the ECO layout then seems to
# add: against the list of the true base, the check must fail and name it
FROZEN_CASE := $(FROZEN_BUILD)/case
check-frozen-lists-case:
	@test -f $(FROZEN_START_conv_cluster) || { echo "missing $(FROZEN_START_conv_cluster): the case cannot run"; exit 1; }
	@mkdir -p $(FROZEN_CASE)
	@$(call frozen_list,conv_cluster,$(FROZEN_START_conv_cluster),$(FROZEN_CASE)/committed.toml)
	@awk '/^COMPONENTS/ { inside = 1 } inside && !dropped && /^ *- [^ ]+ (DFF|SDF)/ { dropped = 1; print $$2 > "$(FROZEN_CASE)/dropped.txt"; next } { print }' \
	  $(FROZEN_START_conv_cluster) > $(FROZEN_CASE)/start.def
	@dropped=$$(sed 's/\\\(.\)/\1/g' $(FROZEN_CASE)/dropped.txt); \
	if ( $(call frozen_check,conv_cluster,$(FROZEN_CASE)/start.def,$(FROZEN_CASE)/conv_cluster.frozen.toml,$(FROZEN_CASE)/committed.toml) ) \
	  > $(FROZEN_CASE)/check.log 2>&1; then \
	  cat $(FROZEN_CASE)/check.log; echo "frozen case: the check passed a layout that adds $$dropped"; exit 1; fi; \
	cat $(FROZEN_CASE)/check.log; \
	grep -qF -- "+except = [\"$$dropped\", " $(FROZEN_CASE)/conv_cluster.frozen.toml.diff \
	  || { echo "frozen case: the check failed without naming $$dropped"; exit 1; }; \
	echo "frozen case: the check failed the layout that adds $$dropped, as it must"

# Layout pictures of release 1.1 for the documents
.PHONY: eco-images
eco-images: $(ECO_TILE)/final/conv_tile.def $(ECO_CLUSTER)/final/conv_cluster.def scripts/layout_image.tcl flow/conv_cluster/image.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_TILE)/final/conv_tile.def IMAGE=doc/images/conv_tile.png \
	  openroad -no_splash -threads 4 -exit scripts/layout_image.tcl > $(ECO_TILE)/logs/image.log 2>&1 \
	  || { tail -20 $(ECO_TILE)/logs/image.log; exit 1; }
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_CLUSTER)/final/conv_cluster.def IMAGE=doc/images/conv_cluster.png \
	  openroad -no_splash -threads 4 -exit flow/conv_cluster/image.tcl > $(ECO_CLUSTER)/image.log 2>&1 \
	  || { tail -20 $(ECO_CLUSTER)/image.log; exit 1; }

# Top cells, the spare sets among them, against the tiles' L outlines
$(ECO_CLUSTER)/notch_check_final.log: scripts/check_notch_cells.tcl flow/conv_cluster/tile_outline.tcl $(ECO_CLUSTER)/final/conv_cluster.def
	NOTCH_LEFS=$(ECO_TILE_VIEWS_DIR)/conv_tile.lef NOTCH_DEF=$(ECO_CLUSTER)/final/conv_cluster.def $(NOTCH_CHECK) > $@.tmp 2>&1 \
	  || { grep 'notch check' $@.tmp; exit 1; }
	mv $@.tmp $@

eco-cluster: $(ECO_CLUSTER)/notch_check_final.log
