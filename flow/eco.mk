# ECO releases on the frozen design. The tree's own flow builds release
# 1.0's tile in build/conv_tile and the cluster base in build/conv_cluster.
# Each release N_M keeps its RTL and bench patch, change lists and make
# rules in eco/N_M/, and works in build/eco_N_M/ alone, starting from the
# folders of the release before it. No ECO stage writes into a folder that
# another level's stamps hash, so no view of the frozen design changes
# under them (review R17).

BASE_TILE := build/conv_tile
BASE_CLUSTER := build/conv_cluster

# Release targets that make releases builds, in order; each eco/N_M/eco.mk
# adds its own
ECO_RELEASE_TARGETS :=

.PHONY: releases check-releases

# The frozen design and every release, each level in a call of its own, so
# that no stamp hashes views that are still to be written
releases:
	$(MAKE) --no-print-directory gds-tile views-tile
	$(MAKE) --no-print-directory cluster-gds
	$(MAKE) --no-print-directory $(ECO_RELEASE_TARGETS)

# Final DEFs of release 1.0's tile, the base and every release, byte for byte
check-releases: releases
	sha256sum -c runs/releases.sha256

# Patched sources
# build/eco_N_M/src is a copy of rtl, tb, designs, doc and every other
# folder that the patch touches, taken from FROM (the tree, or the copy of
# the release before), with eco/N_M/change.patch applied. A hunk that needs
# fuzz to apply fails the copy.
ECO_SOURCE_DIRS := rtl tb designs doc
eco_patch_dirs = $(sort $(ECO_SOURCE_DIRS) $(foreach file,$(shell sed -n 's|^+++ b/||p' $(1)),$(firstword $(subst /, ,$(file)))))

# The copy's RTL in the order of rtl/sources.mk. It is listed when a recipe
# runs, because the copy does not exist when make reads this file.
eco_rtl = $(sort $(shell ls $(1)/rtl/common/*.v 2> /dev/null)) $(sort $(shell ls $(1)/rtl/$(2)/*.v 2> /dev/null))

# $(call eco_source_rules,RELEASE,FROM,FROM_DONE)
define eco_source_rules
ECO_SRC_$(1) := build/eco_$(1)/src

build/eco_$(1)/src.stamp: $(3) FORCE
	$$(call stamp,$$@,$$(shell find $$(wildcard $$(addprefix $(2)/,$$(call eco_patch_dirs,eco/$(1)/change.patch))) -type f | LC_ALL=C sort) eco/$(1)/change.patch,)

build/eco_$(1)/src/patch.log: build/eco_$(1)/src.stamp
	rm -rf build/eco_$(1)/src
	mkdir -p build/eco_$(1)/src
	for dir in $$(call eco_patch_dirs,eco/$(1)/change.patch); do \
	  if [ -d $(2)/$$$$dir ]; then cp -r $(2)/$$$$dir build/eco_$(1)/src/; \
	  elif [ -d $$$$dir ]; then cp -r $$$$dir build/eco_$(1)/src/; fi; \
	done
	patch -p1 -F 0 -N -d build/eco_$(1)/src < eco/$(1)/change.patch > $$@.tmp || { cat $$@.tmp; exit 1; }
	mv $$@.tmp $$@

# Design files of the release's configurations: the copy's, with every
# source path pointed into the copy
build/eco_$(1)/designs/%.json: build/eco_$(1)/src/patch.log
	mkdir -p $$(@D)
	sed -E 's#"(rtl|tb|doc)/#"build/eco_$(1)/src/\1/#' build/eco_$(1)/src/designs/$$*.json > $$@

.PHONY: eco-$(subst _,.,$(1))-source
eco-$(subst _,.,$(1))-source: build/eco_$(1)/designs/conv_tile.json build/eco_$(1)/designs/conv_cluster.json

# The tile netlist of the patched RTL
build/eco_$(1)/conv_tile/synth.stamp: build/eco_$(1)/src/patch.log FORCE
	$$(call stamp,$$@,$$(call eco_rtl,build/eco_$(1)/src,tile) $(TILE_SDC) tools/synth.tcl tools/tools.mk flow/lib/kit.tcl,$(TILE_PARAMS) $(TILE_KEEP))

build/eco_$(1)/conv_tile/synth/conv_tile.v: build/eco_$(1)/conv_tile/synth.stamp
	$$(call synthesize,conv_tile,$$(call eco_rtl,build/eco_$(1)/src,tile),constraints/conv_tile.func.sdc,$(TILE_KEEP),$(TILE_PARAMS),build/eco_$(1)/conv_tile/synth)
	tclsh scripts/cell_count.tcl $$@ conv_tile | tee build/eco_$(1)/conv_tile/synth/cells.txt
endef

# GDS and hand-off views of an ECO tile, written as the tile flow writes
# them. $(call eco_tile_outputs,FOLDER)
define eco_tile_outputs
$(1)/gds.stamp: $(1)/final/conv_tile.def FORCE
	$$(call stamp,$$@,$$< scripts/merge_gds.py flow/lib/kit.tcl,)

$(1)/final/conv_tile.gds: $(1)/gds.stamp
	klayout -b -r scripts/merge_gds.py -rd lyt=$$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(1)/final/conv_tile.def -rd lefs='$$(KIT_LEFS)' -rd cells='$$(KIT_GDS)' \
	  -rd empty='fakeram.*' -rd out=$$@ > $(1)/logs/gds.log 2>&1 || { tail -20 $(1)/logs/gds.log; exit 1; }
	tail -1 $(1)/logs/gds.log

$(1)/views.stamp: $(1)/final/conv_tile.def FORCE
	$$(call stamp,$$@,$$< flow/conv_tile/views.tcl flow/lib/abstract.tcl flow/conv_tile/mode_sdc.tcl $(TILE_SETUP) $(TILE_SDC),)

$(1)/views/conv_tile.ss.lib $(1)/views/conv_tile.lef $(1)/views/conv_tile.v $(1)/views/conv_tile.sdc &: $(1)/views.stamp
	$$(call pnr,flow/conv_tile/views.tcl,$(1)/logs/views_ss.log,VIEW_CORNER=SS TILE_BUILD=$(1))

$(1)/views/conv_tile.tt.lib: $(1)/views.stamp
	$$(call pnr,flow/conv_tile/views.tcl,$(1)/logs/views_tt.log,VIEW_CORNER=TT TILE_BUILD=$(1))

$(1)/views/conv_tile.ff.lib: $(1)/views.stamp
	$$(call pnr,flow/conv_tile/views.tcl,$(1)/logs/views_ff.log,VIEW_CORNER=FF TILE_BUILD=$(1))

$(1)/views/conv_tile.spef: $(1)/views.stamp
	mkdir -p $$(@D)
	cp $(1)/final/conv_tile.spef $$@

$(1)/views/conv_tile.func.sdc $(1)/views/conv_tile.shift.sdc: $(1)/views/conv_tile.%.sdc: $(1)/views.stamp
	$$(call pnr,flow/conv_tile/mode_sdc.tcl,$(1)/logs/views_$$*.log,VIEW_MODE=$$* TILE_BUILD=$(1))
endef

eco_tile_views = $(addprefix $(1)/views/conv_tile.,ss.lib tt.lib ff.lib lef v spef sdc func.sdc shift.sdc)

# The tile's build variables of a cluster ECO: the ECO tile's views, and a
# tile folder that no stage writes. $(call eco_tile_args,TILE_FOLDER,RELEASE_FOLDER)
eco_tile_args = TILE_BUILD=$(2)/no_tile \
    TILE_LEF=$(1)/views/conv_tile.lef TILE_LIB_SS=$(1)/views/conv_tile.ss.lib \
    TILE_LIB_FF=$(1)/views/conv_tile.ff.lib TILE_LIB_TT=$(1)/views/conv_tile.tt.lib \
    TILE_VIEW_NETLIST=$(1)/views/conv_tile.v TILE_VIEW_SPEF=$(1)/views/conv_tile.spef \
    TILE_GDS=$(1)/final/conv_tile.gds

# GDS, hand-off views and notch check of an ECO cluster, written as the
# cluster flow writes them: one corner a session, each loading the ECO
# tile's view of that corner, and each mode's constraints as signed off.
# $(call eco_cluster_outputs,FOLDER,TILE_FOLDER,RELEASE_FOLDER)
define eco_cluster_outputs
$(1)/final/conv_cluster.gds: $(1)/final/conv_cluster.def $(2)/final/conv_tile.gds
	klayout -b -r flow/conv_cluster/merge_gds.py -rd lyt=$$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$$< -rd lefs='$$(KIT_LEFS) $(2)/views/conv_tile.lef' -rd cells='$$(KIT_GDS)' \
	  -rd blocks='$(2)/final/conv_tile.gds' -rd empty='fakeram.*' -rd out=$$@ > $(1)/gds.log 2>&1 \
	  || { tail -20 $(1)/gds.log; exit 1; }
	tail -1 $(1)/gds.log

$(1)/views.stamp: $(1)/final/conv_cluster.def FORCE
	$$(call stamp,$$@,$$< flow/conv_cluster/views.tcl flow/lib/abstract.tcl flow/conv_cluster/mode_sdc.tcl $(CLUSTER_COMMON) $(call eco_tile_views,$(2)),)

$(1)/views/conv_cluster.ss.lib $(1)/views/conv_cluster.lef $(1)/views/conv_cluster.v &: $(1)/views.stamp
	$$(call pnr,flow/conv_cluster/views.tcl,$(1)/views_ss.log,VIEW_CORNER=SS CLUSTER_SDC=$(CLUSTER_FUNC_SDC) CLUSTER_BUILD=$(1) $(call eco_tile_args,$(2),$(3)))

$(1)/views/conv_cluster.tt.lib: $(1)/views.stamp
	$$(call pnr,flow/conv_cluster/views.tcl,$(1)/views_tt.log,VIEW_CORNER=TT CLUSTER_SDC=$(CLUSTER_FUNC_SDC) CLUSTER_BUILD=$(1) $(call eco_tile_args,$(2),$(3)))

$(1)/views/conv_cluster.ff.lib: $(1)/views.stamp
	$$(call pnr,flow/conv_cluster/views.tcl,$(1)/views_ff.log,VIEW_CORNER=FF CLUSTER_SDC=$(CLUSTER_FUNC_SDC) CLUSTER_BUILD=$(1) $(call eco_tile_args,$(2),$(3)))

$(1)/views/conv_cluster.spef: $(1)/views.stamp
	mkdir -p $$(@D)
	cp $(1)/final/conv_cluster.spef $$@

$(1)/views/conv_cluster.func.sdc $(1)/views/conv_cluster.shift.sdc: $(1)/views/conv_cluster.%.sdc: $(1)/views.stamp
	$$(call pnr,flow/conv_cluster/mode_sdc.tcl,$(1)/views_$$*.log,CLUSTER_SDC=constraints/conv_cluster.$$*.sdc CLUSTER_BUILD=$(1) $(call eco_tile_args,$(2),$(3)))

# Top cells, the spare sets among them, against the tiles' L outlines
$(1)/notch_check_final.log: scripts/check_notch_cells.tcl flow/conv_cluster/tile_outline.tcl $(1)/final/conv_cluster.def
	NOTCH_LEFS=$(2)/views/conv_tile.lef NOTCH_DEF=$(1)/final/conv_cluster.def $$(NOTCH_CHECK) > $$@.tmp 2>&1 \
	  || { grep 'notch check' $$@.tmp; exit 1; }
	mv $$@.tmp $$@
endef

eco_cluster_views = $(addprefix $(1)/views/conv_cluster.,ss.lib tt.lib ff.lib lef v spef func.sdc shift.sdc)

# The [frozen] exceptions that each ECO configuration needs: the flops and
# clock gates of its final layout that its start lacks, with the spare
# sets' flops as spare_*. The check counts no removed fill, so the fill
# that made room needs no entry. Where the release gives a change list, the
# new flops must be those of its scan lines. Each release names its
# configurations in FROZEN_CONFIGS with FROZEN_LEVEL_, FROZEN_START_,
# FROZEN_FINAL_, FROZEN_STAGE_, FROZEN_CHANGES_ and FROZEN_REASON_ of each.
# frozen-lists writes signoff/NAME.frozen.toml for commit, and
# check-frozen-lists holds the committed files to the layouts.
FROZEN_BUILD := build/frozen
FROZEN_CONFIGS :=

# $(call frozen_list,CONFIG,START,OUT)
frozen_list = for file in $(2) $(FROZEN_FINAL_$(1)); do \
	  test -f $$file || { echo "missing $$file: the list of $(1) cannot be made"; exit 1; }; done && \
	mkdir -p $(dir $(3)) && \
	tclsh scripts/frozen_list.tcl $(3) $(FROZEN_STAGE_$(1)) "$(FROZEN_REASON_$(1))" $(2) $(FROZEN_FINAL_$(1)) $(FROZEN_CHANGES_$(1))

# $(call frozen_check,CONFIG,START,OUT,COMMITTED): fails if COMMITTED differs
frozen_check = $(call frozen_list,$(1),$(2),$(3)) && \
	{ diff -u $(4) $(3) > $(3).diff \
	  || { cat $(3).diff; echo "frozen lists: FAIL $(4) differs from the ECO layout's; make frozen-lists and commit"; exit 1; }; } && \
	echo "frozen lists: PASS $(4)"

.PHONY: frozen-lists check-frozen-lists check-frozen-lists-case
frozen-lists:
	@$(foreach config,$(FROZEN_CONFIGS),$(call frozen_list,$(config),$(FROZEN_START_$(config)),signoff/$(config).frozen.toml) && ) true

check-frozen-lists:
	@test -n "$(FROZEN_CONFIGS)" || { echo "frozen lists: no configuration to check"; exit 1; }
	@status=0; \
	$(foreach config,$(FROZEN_CONFIGS),( $(call frozen_check,$(config),$(FROZEN_START_$(config)),$(FROZEN_BUILD)/$(config).frozen.toml,signoff/$(config).frozen.toml) ) || status=1;) \
	exit $$status

# The cluster start less its first flop, which the ECO layout then seems
# to add: against the list of the true start, the check must fail and name
# it. FROZEN_CASE_CONFIG is a cluster configuration of FROZEN_CONFIGS.
FROZEN_CASE := $(FROZEN_BUILD)/case
FROZEN_CASE_CONFIG ?= conv_cluster_eco_$(RELEASE)
FROZEN_CASE_START = $(FROZEN_START_$(FROZEN_CASE_CONFIG))
check-frozen-lists-case:
	@test -f $(FROZEN_CASE_START) || { echo "missing $(FROZEN_CASE_START): the case cannot run"; exit 1; }
	@mkdir -p $(FROZEN_CASE)
	@$(call frozen_list,$(FROZEN_CASE_CONFIG),$(FROZEN_CASE_START),$(FROZEN_CASE)/committed.toml)
	@awk '/^COMPONENTS/ { inside = 1 } inside && !dropped && /^ *- [^ ]+ (DFF|SDF)/ { dropped = 1; print $$2 > "$(FROZEN_CASE)/dropped.txt"; next } { print }' \
	  $(FROZEN_CASE_START) > $(FROZEN_CASE)/start.def
	@dropped=$$(sed 's/\\\(.\)/\1/g' $(FROZEN_CASE)/dropped.txt); \
	if ( $(call frozen_check,$(FROZEN_CASE_CONFIG),$(FROZEN_CASE)/start.def,$(FROZEN_CASE)/case.frozen.toml,$(FROZEN_CASE)/committed.toml) ) \
	  > $(FROZEN_CASE)/check.log 2>&1; then \
	  cat $(FROZEN_CASE)/check.log; echo "frozen case: the check passed a layout that adds $$dropped"; exit 1; fi; \
	cat $(FROZEN_CASE)/check.log; \
	grep -qF -- "+except = [\"$$dropped\", " $(FROZEN_CASE)/case.frozen.toml.diff \
	  || { echo "frozen case: the check failed without naming $$dropped"; exit 1; }; \
	echo "frozen case: the check failed the layout that adds $$dropped, as it must"

# The tile abstract of a release must equal the base's, since the cluster
# keeps its routes over the tile's M6. A copy with one M6 shape moved must
# fail the comparison. ABSTRACT_CASE_LEF is a release tile's abstract.
ABSTRACT_CASE_LEF ?= build/eco_$(RELEASE)/conv_tile/views/conv_tile.lef

.PHONY: check-abstract-bad
check-abstract-bad: scripts/lef_layers.py tests/cases/abstract_bad/move_m6.py
	@test -f $(ABSTRACT_CASE_LEF) || { echo "missing $(ABSTRACT_CASE_LEF): the case cannot run"; exit 1; }
	mkdir -p build/tests/abstract_bad
	python3 tests/cases/abstract_bad/move_m6.py $(ABSTRACT_CASE_LEF) build/tests/abstract_bad/moved_m6.lef
	if python3 scripts/lef_layers.py $(ABSTRACT_CASE_LEF) build/tests/abstract_bad/moved_m6.lef; then \
	  echo "the abstract check passed a moved M6 shape"; exit 1; fi
	@echo "the abstract check failed the moved M6 shape, as it must"

# Checks of the release's own stages that make signoff runs; each
# eco/N_M/eco.mk names its own in RELEASE_CHECKS_N_M, and a release without
# any fails here
.PHONY: release-checks
release-checks:
	@test -n "$(RELEASE_CHECKS_$(RELEASE))" || { echo "release $(RELEASE) names no checks of its own"; exit 1; }
	$(MAKE) --no-print-directory -k $(RELEASE_CHECKS_$(RELEASE))
