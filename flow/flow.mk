# Flow rules: synthesis of both levels and the tile's layout stages.
# A stage reruns when the content of its inputs changes: each has a stamp of
# their hashes, rewritten only when a hash differs, and the stage depends on
# the stamp alone.

TILE_BUILD := build/conv_tile
export TILE_BUILD
CLUSTER_SYNTH := build/conv_cluster/synth
TILE_SDC := constraints/conv_tile.func.sdc constraints/conv_tile.shift.sdc
CLUSTER_SDC_FILES := constraints/conv_cluster.func.sdc constraints/conv_cluster.shift.sdc
FLOW_LIB := $(wildcard flow/lib/*.tcl)
TILE_SETUP := flow/conv_tile/setup.tcl $(FLOW_LIB)

# Tile parameters (name value pairs) and the modules synthesized whole:
# each multiply-accumulate unit times better built on its own
TILE_PARAMS ?=
TILE_KEEP ?= mac_lane

# $(call stamp,STAMP,FILES,SETTINGS)
define stamp
	mkdir -p $(dir $(1))
	{ sha256sum $(2); echo '$(3)'; } > $(1).new
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# A stage that fails leaves no output that a later call would take as done
.DELETE_ON_ERROR:

.PHONY: synth-tile synth-cluster floorplan-tile pdn-tile place-tile cts-tile grt-tile route-tile gds-tile views-tile image-tile check-floorplan \
        check-floorplan-case ci-flow FORCE
FORCE:

# Synthesis
$(TILE_BUILD)/synth.stamp: FORCE
	$(call stamp,$@,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk flow/lib/kit.tcl,$(TILE_PARAMS) $(TILE_KEEP))

$(TILE_BUILD)/synth/conv_tile.v: $(TILE_BUILD)/synth.stamp
	$(call synthesize,conv_tile,$(TILE_RTL),constraints/conv_tile.func.sdc,$(TILE_KEEP),$(TILE_PARAMS),$(TILE_BUILD)/synth)
	tclsh scripts/cell_count.tcl $@ conv_tile | tee $(TILE_BUILD)/synth/cells.txt

$(CLUSTER_SYNTH)/../synth.stamp: FORCE
	$(call stamp,$@,$(CLUSTER_RTL) $(CLUSTER_SDC_FILES) tools/synth.tcl tools/tools.mk flow/lib/kit.tcl,)

$(CLUSTER_SYNTH)/conv_cluster.v: $(CLUSTER_SYNTH)/../synth.stamp
	$(call synthesize,conv_cluster,$(CLUSTER_RTL),constraints/conv_cluster.func.sdc,,,$(CLUSTER_SYNTH),conv_tile)
	tclsh scripts/cell_count.tcl $@ conv_cluster | tee $(CLUSTER_SYNTH)/cells.txt

synth-tile: $(TILE_BUILD)/synth/conv_tile.v
synth-cluster: $(CLUSTER_SYNTH)/conv_cluster.v

# Tile layout stages
$(TILE_BUILD)/floorplan.stamp: $(TILE_BUILD)/synth/conv_tile.v FORCE
	$(call stamp,$@,$< flow/conv_tile/floorplan.tcl $(TILE_SETUP) $(TILE_SDC),)

$(TILE_BUILD)/floorplan.odb: $(TILE_BUILD)/floorplan.stamp
	$(call pnr,flow/conv_tile/floorplan.tcl,$(TILE_BUILD)/logs/floorplan.log)

$(TILE_BUILD)/pdn.stamp: $(TILE_BUILD)/floorplan.odb FORCE
	$(call stamp,$@,$< flow/conv_tile/pdn.tcl $(TILE_SETUP) $(TILE_SDC),)

$(TILE_BUILD)/pdn.odb: $(TILE_BUILD)/pdn.stamp
	$(call pnr,flow/conv_tile/pdn.tcl,$(TILE_BUILD)/logs/pdn.log)

$(TILE_BUILD)/place.stamp: $(TILE_BUILD)/pdn.odb FORCE
	$(call stamp,$@,$< flow/conv_tile/place.tcl $(TILE_SETUP) $(TILE_SDC),)

$(TILE_BUILD)/place.odb: $(TILE_BUILD)/place.stamp
	$(call pnr,flow/conv_tile/place.tcl,$(TILE_BUILD)/logs/place.log)

$(TILE_BUILD)/cts.stamp: $(TILE_BUILD)/place.odb FORCE
	$(call stamp,$@,$< flow/conv_tile/cts.tcl $(TILE_SETUP) $(TILE_SDC),)

$(TILE_BUILD)/cts.odb: $(TILE_BUILD)/cts.stamp
	$(call pnr,flow/conv_tile/cts.tcl,$(TILE_BUILD)/logs/cts.log)

$(TILE_BUILD)/grt.stamp: $(TILE_BUILD)/cts.odb FORCE
	$(call stamp,$@,$< flow/conv_tile/grt.tcl $(TILE_SETUP) $(TILE_SDC),)

$(TILE_BUILD)/grt.odb: $(TILE_BUILD)/grt.stamp
	$(call pnr,flow/conv_tile/grt.tcl,$(TILE_BUILD)/logs/grt.log)

$(TILE_BUILD)/route.stamp: $(TILE_BUILD)/grt.odb FORCE
	$(call stamp,$@,$< flow/conv_tile/route.tcl $(TILE_SETUP) $(TILE_SDC),)

$(TILE_BUILD)/route.odb: $(TILE_BUILD)/route.stamp
	$(call pnr,flow/conv_tile/route.tcl,$(TILE_BUILD)/logs/route.log)

$(TILE_BUILD)/final.stamp: $(TILE_BUILD)/route.odb FORCE
	$(call stamp,$@,$< flow/conv_tile/final.tcl $(TILE_SETUP) $(TILE_SDC),)

$(TILE_BUILD)/final/conv_tile.def: $(TILE_BUILD)/final.stamp
	$(call pnr,flow/conv_tile/final.tcl,$(TILE_BUILD)/logs/final.log)

# GDS: the final DEF with the standard cells' layouts merged in by KLayout
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(shell echo 'source flow/lib/kit.tcl; puts [kit_lefs]' | tclsh)
KIT_GDS := $(shell echo 'source flow/lib/kit.tcl; foreach vt $$kit_vts { puts $$kit_dir/gds/asap7sc7p5t_28_$${vt}_220121a.gds }' | tclsh)

$(TILE_BUILD)/gds.stamp: $(TILE_BUILD)/final/conv_tile.def FORCE
	$(call stamp,$@,$< scripts/merge_gds.py flow/lib/kit.tcl,)

$(TILE_BUILD)/final/conv_tile.gds: $(TILE_BUILD)/gds.stamp
	klayout -b -r scripts/merge_gds.py -rd lyt=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(TILE_BUILD)/final/conv_tile.def -rd lefs='$(KIT_LEFS)' -rd cells='$(KIT_GDS)' \
	  -rd empty='fakeram.*' -rd out=$@ > $(TILE_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/gds.log; exit 1; }
	tail -1 $(TILE_BUILD)/logs/gds.log

# Hand-off views: Liberty at each corner in a session of its own, and with
# the slow one the abstract, the netlist and the constraints that the
# Liberty is written from (no port drivers). The cluster reads these.
TILE_VIEWS_DIR := $(TILE_BUILD)/views

$(TILE_BUILD)/views.stamp: $(TILE_BUILD)/final/conv_tile.def FORCE
	$(call stamp,$@,$< flow/conv_tile/views.tcl flow/lib/abstract.tcl flow/conv_tile/mode_sdc.tcl $(TILE_SETUP) $(TILE_SDC),)

$(TILE_VIEWS_DIR)/conv_tile.ss.lib $(TILE_VIEWS_DIR)/conv_tile.lef $(TILE_VIEWS_DIR)/conv_tile.v $(TILE_VIEWS_DIR)/conv_tile.sdc &: $(TILE_BUILD)/views.stamp
	$(call pnr,flow/conv_tile/views.tcl,$(TILE_BUILD)/logs/views_ss.log,VIEW_CORNER=SS)

$(TILE_VIEWS_DIR)/conv_tile.tt.lib: $(TILE_BUILD)/views.stamp
	$(call pnr,flow/conv_tile/views.tcl,$(TILE_BUILD)/logs/views_tt.log,VIEW_CORNER=TT)

$(TILE_VIEWS_DIR)/conv_tile.ff.lib: $(TILE_BUILD)/views.stamp
	$(call pnr,flow/conv_tile/views.tcl,$(TILE_BUILD)/logs/views_ff.log,VIEW_CORNER=FF)

# The kit has one set of extraction rules, so the final stage's one
# extraction serves SS, TT and FF alike
$(TILE_VIEWS_DIR)/conv_tile.spef: $(TILE_BUILD)/views.stamp
	mkdir -p $(@D)
	cp $(TILE_BUILD)/final/conv_tile.spef $@

# Each mode's constraints as signed off, port drivers included
TILE_MODE_SDC := $(TILE_VIEWS_DIR)/conv_tile.func.sdc $(TILE_VIEWS_DIR)/conv_tile.shift.sdc

$(TILE_MODE_SDC): $(TILE_VIEWS_DIR)/conv_tile.%.sdc: $(TILE_BUILD)/views.stamp
	$(call pnr,flow/conv_tile/mode_sdc.tcl,$(TILE_BUILD)/logs/views_$*.log,VIEW_MODE=$*)

TILE_VIEWS := $(addprefix $(TILE_VIEWS_DIR)/conv_tile.,ss.lib tt.lib ff.lib lef v spef sdc func.sdc shift.sdc)

# Layout picture for the documents
doc/images/conv_tile.png: $(TILE_BUILD)/final/conv_tile.def scripts/layout_image.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -no_splash -threads 4 -exit scripts/layout_image.tcl \
	  > $(TILE_BUILD)/logs/image.log 2>&1 || { tail -20 $(TILE_BUILD)/logs/image.log; exit 1; }

floorplan-tile: $(TILE_BUILD)/floorplan.odb
pdn-tile: $(TILE_BUILD)/pdn.odb
place-tile: $(TILE_BUILD)/place.odb
cts-tile: $(TILE_BUILD)/cts.odb
grt-tile: $(TILE_BUILD)/grt.odb
route-tile: $(TILE_BUILD)/final/conv_tile.def
gds-tile: $(TILE_BUILD)/final/conv_tile.gds
views-tile: $(TILE_VIEWS)
image-tile: doc/images/conv_tile.png

# Floorplan and scan targets on the placed tile
check-floorplan: $(TILE_BUILD)/place.odb scripts/check_floorplan.tcl
	$(call pnr,scripts/check_floorplan.tcl,$(TILE_BUILD)/logs/check_floorplan.log,CHECK_DB=$<)

# The check must fail the bad case on exactly the items that it breaks
FLOORPLAN_CASE := tests/cases/floorplan_bad
FLOORPLAN_CASE_DB := $(TILE_BUILD)/tests/floorplan_bad.odb

check-floorplan-case: $(TILE_BUILD)/place.odb scripts/check_floorplan.tcl $(FLOORPLAN_CASE)/generate.tcl
	$(call pnr,$(FLOORPLAN_CASE)/generate.tcl,$(TILE_BUILD)/tests/generate.log,GOOD_DB=$< BAD_DB=$(FLOORPLAN_CASE_DB))
	if $(call pnr_run,scripts/check_floorplan.tcl,$(TILE_BUILD)/tests/check.log,CHECK_DB=$(FLOORPLAN_CASE_DB)); then \
	  echo 'floorplan case: the check passed a bad tile'; exit 1; fi
	sed -n 's/^floorplan check: FAIL \([^:]*\):.*/\1/p' $(TILE_BUILD)/tests/check.log | sort > $(TILE_BUILD)/tests/failed.txt
	sort $(FLOORPLAN_CASE)/expected.txt | diff - $(TILE_BUILD)/tests/failed.txt
	@echo 'floorplan case: 1 passed, 0 failed'

# Continuous integration: the tile through placement, held to the floorplan
ci-flow: place-tile check-floorplan check-floorplan-case
