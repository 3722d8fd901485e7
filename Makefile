THREADS ?= 8
# The layout stages run at fixed thread counts, those of the signed-off layouts (the partition's run r06
# at 8, the top's run t08 at 7), because placement and routing repeat a result exactly only at the same
# count. THREADS serves synthesis, the views and the checks.
PARTITION_THREADS := 8
TOP_THREADS := 7
level_threads = $(if $(filter weever_demod,$(1)),$(TOP_THREADS),$(PARTITION_THREADS))
PYTHON ?= python3
BUILD := build
PARTITION := $(BUILD)/sova_partition
TOP := $(BUILD)/weever_demod
KIT := $(BUILD)/kit
STAMP := scripts/stamp.sh
PERIOD_PS := 8510

# Yosys's abc hangs with a long TMPDIR.
export TMPDIR := /tmp
export YOSYS_MAX_THREADS := $(THREADS)

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PARTITION_RTL := $(call design_files,designs/sova_partition.json)
TOP_RTL := $(call design_files,designs/weever_demod.json)

.DELETE_ON_ERROR:
.PHONY: all kit partition partition-final synth floorplan pdn place picture views top top-synth top-floorplan top-pdn \
  top-place top-picture top-final top-views clock-picture handoff signoff checks top-checks withdrawn early mf-trials ci \
  clean eco1-src eco1-synth eco1 eco1-final eco1-views eco1-picture FORCE
all: partition-final views top-final eco1-final lp-final lp-views block

# KIT
kit: $(KIT)/kit.tcl
$(KIT)/kit.sha: FORCE
	@$(STAMP) $@ scripts/make_kit.sh -- "$$(ls $${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/*/*)"
$(KIT)/kit.tcl: $(KIT)/kit.sha
	scripts/make_kit.sh $(KIT)

# BACK END
# Clock tree, global route, detailed route, the ECO and the final database, netlist, parasitics and GDS of one
# level: $(1) is its build folder, $(2) its name, $(3) what its GDS merges beyond the kit, $(4) the aspect
# of its picture, $(5) what its scan chains run through, $(6) its flow settings and $(7) what its detailed
# route and ECO read beyond them.
define back_end
$(1)/cts.sha: $(1)/placed.odb FORCE
	@$$(STAMP) $$@ $(1)/placed.odb flow/setup.tcl flow/repair_setup.tcl flow/cts.tcl flow/sdc/$(2)_func.sdc \
	  $(if $(filter weever_demod,$(2)),flow/clock_branch_weever_demod.tcl flow/clock_balance_weever_demod.tcl) $(6)
$(1)/cts.odb: $(1)/cts.sha
	$(if $(filter weever_demod,$(2)),$$(call OPENROAD,$(2),branch,flow/clock_branch_weever_demod.tcl))
	$$(call OPENROAD,$(2),cts,flow/cts.tcl)

$(1)/grt.sha: $(1)/cts.odb FORCE
	@$$(STAMP) $$@ $(1)/cts.odb flow/setup.tcl flow/global_route.tcl flow/sdc/$(2)_func.sdc $(6)
$(1)/grt.odb: $(1)/grt.sha
	$$(call OPENROAD,$(2),grt,flow/global_route.tcl)

$(1)/routed.sha: $(1)/grt.odb FORCE
	@$$(STAMP) $$@ $(1)/grt.odb flow/setup.tcl flow/detail_route.tcl $(6) $(7)
$(1)/routed.odb: $(1)/routed.sha
	$$(call OPENROAD,$(2),route,flow/detail_route.tcl)

# At the top, each partition input gets an antenna diode on the routed database, and its net is routed
# again.
$(1)/diodes.sha: $(1)/routed.odb FORCE
	@$$(STAMP) $$@ $(1)/routed.odb flow/setup.tcl flow/eco_common.tcl flow/partition_pin_diodes.tcl $(6)
$(1)/diodes.odb: $(1)/diodes.sha
	$$(call OPENROAD,$(2),diodes,flow/partition_pin_diodes.tcl)

# The last timing misses are mended on the routed database, or the top's with its diodes, with extracted
# wires.
$(1)/eco_start = $(if $(filter weever_demod,$(2)),diodes,routed)
$(1)/eco.sha: $(1)/$$($(1)/eco_start).odb FORCE
	@$$(STAMP) $$@ $(1)/$$($(1)/eco_start).odb flow/setup.tcl flow/extract.tcl flow/eco.tcl flow/eco_common.tcl \
	  flow/sdc/$(2)_func.sdc $(6) $(7)
$(1)/eco.odb: $(1)/eco.sha
	ECO_START=$$($(1)/eco_start) $$(call OPENROAD,$(2),extract,flow/extract.tcl)
	ECO_START=$$($(1)/eco_start) $$(call OPENROAD,$(2),eco,flow/eco.tcl)

$(1)/final.sha: $(1)/eco.odb $(5) FORCE
	@$$(STAMP) $$@ $(1)/eco.odb flow/setup.tcl flow/finish.tcl flow/scan_walk.tcl flow/final_parasitics.tcl \
	  flow/sdc/$(2)_func.sdc $(5) $(6)
$(1)/final.odb: $(1)/final.sha
	$$(call OPENROAD,$(2),finish,flow/finish.tcl)
$(1)/final.v $(1)/final.def $(1)/$(2)_scan_chains.txt $(1)/final_slow.spef $(1)/final_typ.spef $(1)/final_fast.spef: $(1)/final.odb
	@test -f $$@

$(1)/gds.sha: $(1)/final.def $(3) FORCE
	@$$(STAMP) $$@ $(1)/final.def flow/gds.py $(3)
$(1)/final.gds: $(1)/gds.sha
	klayout -zz -rd design=$(2) -rd def_file=$(1)/final.def -rd gds_file=$$@ \
	  -rd extra_lef="$(filter %.lef,$(3))" -rd extra_gds="$(filter %.gds,$(3))" -r flow/gds.py >$(1)/gds.log 2>&1 \
	  || { tail -20 $(1)/gds.log; exit 1; }

$(1)/routed.png: $(1)/final.def flow/picture.py $(filter %.lef,$(3))
	klayout -zz -rd def_file=$(1)/final.def -rd png_file=$$@ -rd width=1600 -rd aspect=$(4) -rd wires=1 \
	  -rd extra_lef="$(filter %.lef,$(3))" \
	  -rd layer_props=$$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -r flow/picture.py
endef

# PARTITION
partition: place picture
synth: $(PARTITION)/synth.v
floorplan: $(PARTITION)/floorplan.odb
pdn: $(PARTITION)/pdn.odb
place: $(PARTITION)/placed.odb
picture: $(PARTITION)/placed.png
partition-final: $(PARTITION)/final.gds $(PARTITION)/routed.png

$(PARTITION)/synth.sha: $(KIT)/kit.tcl FORCE
	@$(STAMP) $@ $(PARTITION_RTL) flow/synth.tcl flow/abc.script $(KIT)/kit.tcl -- $(PERIOD_PS) $(PARTITION_RTL)
$(PARTITION)/synth.v: $(PARTITION)/synth.sha
	DESIGN=sova_partition OUT=$(@D) DESIGN_JSON=designs/sova_partition.json PERIOD_PS=$(PERIOD_PS) \
	  yosys -q -l $(@D)/synth.log -c flow/synth.tcl >/dev/null || { tail -30 $(@D)/synth.log; exit 1; }
	scripts/check_withdrawn.sh $@
	$(PYTHON) scripts/check_dly.py $@
	@cat $(@D)/synth_cells.txt

# Each stage keeps its own log; a failing one prints its tail. Synthesis follows the design's file list
# and the files' content, not the rest of its design file, which also holds the bench.
OPENROAD = DESIGN=$(1) OUT=$(@D) THREADS=$(call level_threads,$(1)) openroad -no_init -no_splash -exit $(3) >$(@D)/$(2).log 2>&1 \
  || { tail -30 $(@D)/$(2).log; exit 1; }

$(PARTITION)/floorplan.sha: $(PARTITION)/synth.v FORCE
	@$(STAMP) $@ $(PARTITION)/synth.v flow/setup.tcl flow/floorplan_sova_partition.tcl flow/sdc/sova_partition_func.sdc $(KIT)/kit.tcl
$(PARTITION)/floorplan.odb: $(PARTITION)/floorplan.sha
	$(call OPENROAD,sova_partition,floorplan,flow/floorplan_sova_partition.tcl)

$(PARTITION)/pdn.sha: $(PARTITION)/floorplan.odb FORCE
	@$(STAMP) $@ $(PARTITION)/floorplan.odb flow/setup.tcl flow/pdn_sova_partition.tcl
$(PARTITION)/pdn.odb: $(PARTITION)/pdn.sha
	$(call OPENROAD,sova_partition,pdn,flow/pdn_sova_partition.tcl)

$(PARTITION)/placed.sha: $(PARTITION)/pdn.odb FORCE
	@$(STAMP) $@ $(PARTITION)/pdn.odb flow/setup.tcl flow/place.tcl flow/spares.tcl flow/scan_chains.tcl flow/sdc/sova_partition_func.sdc
$(PARTITION)/placed.odb: $(PARTITION)/placed.sha
	$(call OPENROAD,sova_partition,place,flow/place.tcl)

$(PARTITION)/placed.png: $(PARTITION)/placed.odb flow/picture.py
	klayout -zz -rd def_file=$(PARTITION)/placed.def -rd png_file=$@ -rd width=1600 -rd aspect=0.47 \
	  -rd layer_props=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -r flow/picture.py

$(eval $(call back_end,$(PARTITION),sova_partition,,0.47))

# PARTITION VIEWS
# Each corner's timing model is written in a session of its own, and the abstract comes from the slow
# one. The top is built on the routed partition's views; VIEW_SOURCE=placed gives a quick look at the top
# before the partition is routed.
VIEW_SOURCE ?= final
VIEW_CORNERS := slow typ fast
VIEWS := $(PARTITION)/views_$(VIEW_SOURCE)
export PARTITION_VIEWS := $(VIEWS)
PARTITION_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sova_partition_$(corner).lib) $(VIEWS)/sova_partition.lef
views: $(PARTITION_VIEW_FILES)

$(VIEWS)/views.sha: $(PARTITION)/$(VIEW_SOURCE).odb FORCE
	@$(STAMP) $@ $(PARTITION)/$(VIEW_SOURCE).odb flow/views_sova_partition.tcl flow/sdc/sova_partition_views.sdc \
	  scripts/lef_antenna.py $(if $(filter final,$(VIEW_SOURCE)),$(foreach corner,$(VIEW_CORNERS),$(PARTITION)/final_$(corner).spef))
$(VIEWS)/sova_partition_%.lib: $(VIEWS)/views.sha
	CORNER=$* VIEW_SOURCE=$(VIEW_SOURCE) DESIGN=sova_partition OUT=$(PARTITION) THREADS=$(THREADS) \
	  openroad -no_init -no_splash -exit flow/views_sova_partition.tcl >$(VIEWS)/views_$*.log 2>&1 \
	  || { tail -30 $(VIEWS)/views_$*.log; exit 1; }
# The abstract gets the antenna figures of the cells that its pins meet, from the kit's and the macros' LEF.
$(VIEWS)/sova_partition.lef: $(VIEWS)/sova_partition_slow.lib
	kit=$${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref; \
	$(PYTHON) scripts/lef_antenna.py --abstract $(VIEWS)/sova_partition_raw.lef --def $(PARTITION)/$(VIEW_SOURCE).def \
	  --lef $$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $$(for lef in $$kit/sg13g2_sram/lef/*.lef; do echo --lef $$lef; done) \
	  --output $@

# RELEASE 1.4: LOW-POWER PARTITION
# The partition's RTL and scripts with the flow settings that its own design file names, built to a
# folder of its own. The cell keeps the name sova_partition, and its pin cells are release 1.3's, taken
# from the partition's final database.
LP := $(BUILD)/sova_partition_lp
LP_JSON := designs/sova_partition_lp.json
LP_SETTINGS := $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["flow"]["config"])' $(LP_JSON))
LP_VIEWS := $(LP)/views_final
LP_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(LP_VIEWS)/sova_partition_$(corner).lib) $(LP_VIEWS)/sova_partition.lef
$(LP)/%: export FLOW_SETTINGS := $(LP_SETTINGS)
.PHONY: lp-synth lp-place lp-cts lp-grt lp-final lp-views lp-picture
lp-synth: $(LP)/synth.v
lp-place: $(LP)/placed.odb
lp-cts: $(LP)/cts.odb
lp-grt: $(LP)/grt.odb
lp-final: $(LP)/final.gds $(LP)/routed.png
lp-views: $(LP_VIEW_FILES)
lp-picture: $(LP)/gates.png
$(LP)/gates.png: $(LP)/final.def scripts/gate_picture.py
	klayout -zz -rd def_file=$(LP)/final.def -rd png_file=$@ -rd width=1600 -rd aspect=0.47 \
	  -rd layer_props=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -r scripts/gate_picture.py

$(LP)/pin_cells.sha: $(PARTITION)/final.odb FORCE
	@$(STAMP) $@ $(PARTITION)/final.def $(PARTITION)/final_slow.spef scripts/pin_cells.tcl flow/sdc/sova_partition_func.sdc
$(LP)/pin_cells.txt: $(LP)/pin_cells.sha
	START_DB=$(PARTITION)/final.odb START_DEF=$(PARTITION)/final.def SPEF=$(PARTITION)/final_slow.spef TABLE=$@ \
	  GUIDES=$(@D)/pin_guides.txt SLACKS=$(@D)/port_slacks.txt WIRES=$(@D)/pin_wires.txt \
	  openroad -no_init -no_splash -exit scripts/pin_cells.tcl \
	  >$(@D)/pin_cells.log 2>&1 || { tail -30 $(@D)/pin_cells.log; exit 1; }

$(LP)/synth.sha: $(KIT)/kit.tcl FORCE
	@$(STAMP) $@ $(PARTITION_RTL) flow/synth.tcl flow/abc.script $(KIT)/kit.tcl $(LP_SETTINGS) -- $(PERIOD_PS) $(PARTITION_RTL)
$(LP)/synth.v: $(LP)/synth.sha
	DESIGN=sova_partition OUT=$(@D) DESIGN_JSON=$(LP_JSON) PERIOD_PS=$(PERIOD_PS) \
	  yosys -q -l $(@D)/synth.log -c flow/synth.tcl >/dev/null || { tail -30 $(@D)/synth.log; exit 1; }
	scripts/check_withdrawn.sh $@
	$(PYTHON) scripts/check_dly.py $@
	@cat $(@D)/synth_cells.txt

$(LP)/floorplan.sha: $(LP)/synth.v FORCE
	@$(STAMP) $@ $(LP)/synth.v flow/setup.tcl flow/floorplan_sova_partition.tcl flow/sdc/sova_partition_func.sdc \
	  $(KIT)/kit.tcl $(LP_SETTINGS)
$(LP)/floorplan.odb: $(LP)/floorplan.sha
	$(call OPENROAD,sova_partition,floorplan,flow/floorplan_sova_partition.tcl)

$(LP)/pdn.sha: $(LP)/floorplan.odb FORCE
	@$(STAMP) $@ $(LP)/floorplan.odb flow/setup.tcl flow/pdn_sova_partition.tcl $(LP_SETTINGS)
$(LP)/pdn.odb: $(LP)/pdn.sha
	$(call OPENROAD,sova_partition,pdn,flow/pdn_sova_partition.tcl)

$(LP)/placed.sha: $(LP)/pdn.odb $(LP)/pin_cells.txt FORCE
	@$(STAMP) $@ $(LP)/pdn.odb flow/setup.tcl flow/place.tcl flow/spares.tcl flow/scan_chains.tcl \
	  flow/sdc/sova_partition_func.sdc $(LP_SETTINGS) $(LP)/pin_cells.txt
$(LP)/placed.odb: $(LP)/placed.sha
	$(call OPENROAD,sova_partition,place,flow/place.tcl)

$(LP)/pin_guides.txt $(LP)/port_slacks.txt $(LP)/pin_wires.txt: $(LP)/pin_cells.txt
	@test -f $@
$(eval $(call back_end,$(LP),sova_partition,,0.47,,$(LP_SETTINGS) $(LP)/pin_guides.txt $(LP)/port_slacks.txt $(LP)/pin_wires.txt,flow/pin_wires.tcl))

$(LP_VIEWS)/views.sha: $(LP)/final.odb FORCE
	@$(STAMP) $@ $(LP)/final.odb flow/views_sova_partition.tcl flow/sdc/sova_partition_views.sdc \
	  scripts/lef_antenna.py $(foreach corner,$(VIEW_CORNERS),$(LP)/final_$(corner).spef)
$(LP_VIEWS)/sova_partition_%.lib: $(LP_VIEWS)/views.sha
	CORNER=$* VIEW_SOURCE=final DESIGN=sova_partition OUT=$(LP) THREADS=$(THREADS) \
	  openroad -no_init -no_splash -exit flow/views_sova_partition.tcl >$(LP_VIEWS)/views_$*.log 2>&1 \
	  || { tail -30 $(LP_VIEWS)/views_$*.log; exit 1; }
$(LP_VIEWS)/sova_partition.lef: $(LP_VIEWS)/sova_partition_slow.lib
	kit=$${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref; \
	$(PYTHON) scripts/lef_antenna.py --abstract $(LP_VIEWS)/sova_partition_raw.lef --def $(LP)/final.def \
	  --lef $$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $$(for lef in $$kit/sg13g2_sram/lef/*.lef; do echo --lef $$lef; done) \
	  --output $@

# TOP
top: top-place top-picture
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/placed.odb
top-picture: $(TOP)/placed.png
top-final: $(TOP)/final.gds $(TOP)/routed.png

$(TOP)/synth.sha: $(KIT)/kit.tcl FORCE
	@$(STAMP) $@ $(TOP_RTL) flow/synth.tcl flow/abc.script $(KIT)/kit.tcl -- $(PERIOD_PS) $(TOP_RTL)
$(TOP)/synth.v: $(TOP)/synth.sha
	DESIGN=weever_demod OUT=$(@D) DESIGN_JSON=designs/weever_demod.json PERIOD_PS=$(PERIOD_PS) HARD_BLOCKS=sova_partition \
	  yosys -q -l $(@D)/synth.log -c flow/synth.tcl >/dev/null || { tail -30 $(@D)/synth.log; exit 1; }
	scripts/check_withdrawn.sh $@
	$(PYTHON) scripts/check_dly.py $@
	@cat $(@D)/synth_cells.txt

$(TOP)/floorplan.sha: $(TOP)/synth.v $(PARTITION_VIEW_FILES) FORCE
	@$(STAMP) $@ $(TOP)/synth.v $(PARTITION_VIEW_FILES) flow/setup.tcl flow/floorplan_weever_demod.tcl \
	  flow/sdc/weever_demod_func.sdc $(KIT)/kit.tcl
$(TOP)/floorplan.odb: $(TOP)/floorplan.sha
	$(call OPENROAD,weever_demod,floorplan,flow/floorplan_weever_demod.tcl)

$(TOP)/pdn.sha: $(TOP)/floorplan.odb FORCE
	@$(STAMP) $@ $(TOP)/floorplan.odb flow/setup.tcl flow/pdn_weever_demod.tcl
$(TOP)/pdn.odb: $(TOP)/pdn.sha
	$(call OPENROAD,weever_demod,pdn,flow/pdn_weever_demod.tcl)

$(TOP)/placed.sha: $(TOP)/pdn.odb FORCE
	@$(STAMP) $@ $(TOP)/pdn.odb flow/setup.tcl flow/place_weever_demod.tcl flow/spares.tcl flow/scan_chains_weever_demod.tcl \
	  flow/sdc/weever_demod_func.sdc
$(TOP)/placed.odb: $(TOP)/placed.sha
	$(call OPENROAD,weever_demod,place,flow/place_weever_demod.tcl)

$(TOP)/placed.png: $(TOP)/placed.odb flow/picture.py
	klayout -zz -rd def_file=$(TOP)/placed.def -rd png_file=$@ -rd width=1600 -rd aspect=0.5 \
	  -rd extra_lef=$(VIEWS)/sova_partition.lef \
	  -rd layer_props=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -r flow/picture.py

$(eval $(call back_end,$(TOP),weever_demod,$(VIEWS)/sova_partition.lef $(PARTITION)/final.gds,0.5,$(PARTITION)/sova_partition_scan_chains.txt))

# RELEASE 1.3: METAL-ONLY ECO
# The frozen top stays release 1.2's. eco/apply.sh writes the patched RTL, bench, model and cases to a
# copy, which is synthesized with the frozen script. eco/spare_map.py maps the changed registers' cones
# onto the frozen top's spare cells, eco/metal_eco.py rewires and routes them in metal on release 1.2's
# final database, and the flow's finish stage writes the changed top's database, netlist, parasitics
# and chain lengths.
ECO1 := $(BUILD)/weever_demod_eco1
ECO1_SRC := $(ECO1)/src
ECO1_INPUTS := $(TOP_RTL) tb/weever_demod_tb.sv $(wildcard model/*.py) $(wildcard tests/cases/*) \
  designs/weever_demod.json eco/apply.sh eco/release13.patch
eco1-src: $(ECO1_SRC)/applied
eco1-synth: $(ECO1)/synth.v
eco1: $(ECO1)/eco.odb
eco1-final: $(ECO1)/final.gds

$(ECO1)/src.sha: FORCE
	@$(STAMP) $@ $(ECO1_INPUTS) $(shell find tb/reset_x tb/scan tb/unit -type f 2>/dev/null | sort)
$(ECO1_SRC)/applied: $(ECO1)/src.sha
	eco/apply.sh $(ECO1_SRC)
	@touch $@

$(ECO1)/synth.sha: $(ECO1_SRC)/applied $(KIT)/kit.tcl FORCE
	@$(STAMP) $@ $(ECO1)/src.sha flow/synth.tcl flow/abc.script $(KIT)/kit.tcl -- $(PERIOD_PS)
$(ECO1)/synth.v: $(ECO1)/synth.sha
	DESIGN=weever_demod OUT=$(@D) DESIGN_JSON=$(ECO1_SRC)/designs/weever_demod_eco1.json PERIOD_PS=$(PERIOD_PS) \
	  HARD_BLOCKS=sova_partition yosys -q -l $(@D)/synth.log -c flow/synth.tcl >/dev/null \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	scripts/check_withdrawn.sh $@
	$(PYTHON) scripts/check_dly.py $@

$(ECO1)/plan.sha: $(ECO1)/synth.v $(TOP)/final.odb FORCE
	@$(STAMP) $@ $(ECO1)/synth.v $(TOP)/final.v $(TOP)/final.def eco/spare_map.py eco/netlist.py
$(ECO1)/plan.json: $(ECO1)/plan.sha
	$(PYTHON) eco/spare_map.py --netlist $(TOP)/final.v --def $(TOP)/final.def --synth $(ECO1)/synth.v \
	  --liberty $${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --plan $@ --log $(@D)/spare_map.log >/dev/null

$(ECO1)/eco.sha: $(ECO1)/plan.json FORCE
	@$(STAMP) $@ $(ECO1)/plan.json $(TOP)/final.odb $(TOP)/final.def eco/metal_eco.py
# An attempt that finds held nets in the router's way lists them for release and ends with 3.
$(ECO1)/eco.odb: $(ECO1)/eco.sha
	rm -f $(@D)/release.txt
	for attempt in 1 2 3 4 5 6; do \
	  START_DB=$(TOP)/final.odb START_DEF=$(TOP)/final.def PLAN=$(ECO1)/plan.json OUT=$(@D) THREADS=$(TOP_THREADS) \
	    openroad -python -no_splash -exit eco/metal_eco.py >$(@D)/metal_eco_$$attempt.out 2>&1; status=$$?; \
	  [ $$status -eq 3 ] || break; \
	done; \
	[ $$status -eq 0 ] || { tail -30 $(@D)/metal_eco_$$attempt.out; exit 1; }

$(ECO1)/final.sha: $(ECO1)/eco.odb $(PARTITION)/sova_partition_scan_chains.txt FORCE
	@$(STAMP) $@ $(ECO1)/eco.odb flow/setup.tcl flow/finish.tcl flow/scan_walk.tcl flow/final_parasitics.tcl \
	  flow/sdc/weever_demod_func.sdc \
	  $(PARTITION)/sova_partition_scan_chains.txt
$(ECO1)/final.odb: $(ECO1)/final.sha
	DESIGN=weever_demod OUT=$(@D) THREADS=$(TOP_THREADS) openroad -no_init -no_splash -exit flow/finish.tcl \
	  >$(@D)/finish.log 2>&1 || { tail -30 $(@D)/finish.log; exit 1; }
$(ECO1)/final.v $(ECO1)/final.def $(ECO1)/weever_demod_scan_chains.txt $(ECO1)/final_slow.spef $(ECO1)/final_typ.spef \
  $(ECO1)/final_fast.spef: $(ECO1)/final.odb
	@test -f $@

$(ECO1)/gds.sha: $(ECO1)/final.def $(VIEWS)/sova_partition.lef $(PARTITION)/final.gds FORCE
	@$(STAMP) $@ $(ECO1)/final.def flow/gds.py $(VIEWS)/sova_partition.lef $(PARTITION)/final.gds
$(ECO1)/final.gds: $(ECO1)/gds.sha
	klayout -zz -rd design=weever_demod -rd def_file=$(ECO1)/final.def -rd gds_file=$@ \
	  -rd extra_lef="$(VIEWS)/sova_partition.lef" -rd extra_gds="$(PARTITION)/final.gds" -r flow/gds.py \
	  >$(ECO1)/gds.log 2>&1 || { tail -20 $(ECO1)/gds.log; exit 1; }

# The changed region: the spare cells used and the nets routed, over the rest of the routing.
$(ECO1)/region.png: $(ECO1)/final.def $(ECO1)/plan.json eco/picture.py
	klayout -zz -rd def_file=$(ECO1)/final.def -rd png_file=$@ -rd width=1600 -rd aspect=0.5 \
	  -rd extra_lef=$(VIEWS)/sova_partition.lef -rd plan_file=$(ECO1)/plan.json -rd log_file=$(ECO1)/metal_eco.log \
	  -r eco/picture.py >$(ECO1)/picture.log 2>&1 || { tail -20 $(ECO1)/picture.log; exit 1; }
eco1-picture: $(ECO1)/region.png

# TOP VIEWS
# $(1) is the top's build folder: release 1.2's frozen top, the changed top of release 1.3 or release 1.4's
# block, whose views are written the same way from its own database and parasitics, and $(2) the
# partition's views where they are not release 1.3's.
define top_views
$(1)/views_final/views.sha: $(1)/final.odb $(or $(2),$(VIEWS))/sova_partition.lef FORCE
	@$$(STAMP) $$@ $(1)/final.odb flow/views_weever_demod.tcl flow/sdc/weever_demod_views.sdc \
	  scripts/lef_antenna.py $(or $(2),$(VIEWS))/sova_partition.lef \
	  $(foreach corner,$(VIEW_CORNERS),$(1)/final_$(corner).spef $(or $(2),$(VIEWS))/sova_partition_$(corner).lib)
$(1)/views_final/weever_demod_%.lib: $(1)/views_final/views.sha
	CORNER=$$* DESIGN=weever_demod OUT=$(1) THREADS=$$(THREADS) PARTITION_VIEWS=$(or $(2),$(VIEWS)) \
	  openroad -no_init -no_splash -exit flow/views_weever_demod.tcl >$(1)/views_final/views_$$*.log 2>&1 \
	  || { tail -30 $(1)/views_final/views_$$*.log; exit 1; }
# At the top the partitions' pins count by the partition's own abstract. apb_penable meets nothing inside,
# so it alone has no figure.
$(1)/views_final/weever_demod.lef: $(1)/views_final/weever_demod_slow.lib $(or $(2),$(VIEWS))/sova_partition.lef
	kit=$$$${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref; \
	$$(PYTHON) scripts/lef_antenna.py --abstract $(1)/views_final/weever_demod_raw.lef --def $(1)/final.def \
	  --lef $$$$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $$$$(for lef in $$$$kit/sg13g2_sram/lef/*.lef; do echo --lef $$$$lef; done) \
	  --lef $(or $(2),$(VIEWS))/sova_partition.lef --unconnected apb_penable --output $$@
endef

top_view_files = $(foreach corner,$(VIEW_CORNERS),$(1)/views_final/weever_demod_$(corner).lib) $(1)/views_final/weever_demod.lef
TOP_VIEWS := $(call top_view_files,$(TOP))
top-views: $(TOP_VIEWS)
$(eval $(call top_views,$(TOP)))

# RELEASE 1.3 VIEWS
ECO1_VIEWS := $(call top_view_files,$(ECO1))
eco1-views: $(ECO1_VIEWS)
$(eval $(call top_views,$(ECO1)))

# RELEASE 1.4: THE BLOCK
# Release 1.3's changed top read again over the low-power partition's abstract into a database of its
# own, with its chain lengths and parasitics, and streamed with the low-power partition's GDS.
BLOCK := $(BUILD)/weever_demod_lp
# The block's sign-off reads the partition's three timing views, so make block brings them up to date too.
.PHONY: block block-views
block: $(BLOCK)/final.gds $(LP_VIEW_FILES)
$(BLOCK)/final.sha: $(ECO1)/final.odb $(LP_VIEWS)/sova_partition.lef $(LP)/final.odb FORCE
	@$(STAMP) $@ $(ECO1)/final.def flow/block_lp.tcl flow/scan_walk.tcl flow/final_parasitics.tcl \
	  $(LP_VIEWS)/sova_partition.lef \
	  $(LP)/sova_partition_scan_chains.txt
$(BLOCK)/final.odb: $(BLOCK)/final.sha
	OUT=$(@D) START=$(ECO1) PARTITION_LEF=$(LP_VIEWS)/sova_partition.lef \
	  PARTITION_CHAINS=$(LP)/sova_partition_scan_chains.txt THREADS=$(TOP_THREADS) \
	  openroad -no_init -no_splash -exit flow/block_lp.tcl >$(@D)/block.log 2>&1 || { tail -30 $(@D)/block.log; exit 1; }
$(BLOCK)/final.v $(BLOCK)/final.def $(BLOCK)/weever_demod_scan_chains.txt $(BLOCK)/final_slow.spef \
  $(BLOCK)/final_typ.spef $(BLOCK)/final_fast.spef: $(BLOCK)/final.odb
	@test -f $@

$(BLOCK)/gds.sha: $(BLOCK)/final.def $(LP_VIEWS)/sova_partition.lef $(LP)/final.gds FORCE
	@$(STAMP) $@ $(BLOCK)/final.def flow/gds.py $(LP_VIEWS)/sova_partition.lef $(LP)/final.gds
$(BLOCK)/final.gds: $(BLOCK)/gds.sha
	klayout -zz -rd design=weever_demod -rd def_file=$(BLOCK)/final.def -rd gds_file=$@ \
	  -rd extra_lef="$(LP_VIEWS)/sova_partition.lef" -rd extra_gds="$(LP)/final.gds" -r flow/gds.py \
	  >$(BLOCK)/gds.log 2>&1 || { tail -20 $(BLOCK)/gds.log; exit 1; }

BLOCK_VIEWS := $(call top_view_files,$(BLOCK))
block-views: $(BLOCK_VIEWS)
$(eval $(call top_views,$(BLOCK),$(LP_VIEWS)))

# PIN VIEWS AND CLOCK GATES
# The low-power partition's pins against release 1.3's views, by capacitance, arcs and antenna figures, and
# its abstract against release 1.3's outside the antenna figures. gate-duty gives the clock-gating
# candidates and their enables' duty on the workload.
.PHONY: lp-pins gate-duty
lp-pins: $(LP_VIEW_FILES) $(PARTITION_VIEW_FILES)
	$(PYTHON) scripts/compare_pins.py --old $(VIEWS) --new $(LP_VIEWS) --cell sova_partition --out $(LP)/pins.rst --lef-diff
gate-duty: $(KIT)/kit.tcl
	scripts/gate_duty.sh $(BUILD)/gate_duty

# RAM CLOCKS
# Every RAM clock pin of the low-power partition reaches clk through buffers alone; the check is also
# run on a copy with one RAM moved under a clock gate, where it must fail.
.PHONY: ram-clocks
ram-clocks: $(LP)/final.v
	$(PYTHON) scripts/check_ram_clock.py $(LP)/final.v
	@! $(PYTHON) scripts/check_ram_clock.py --join-under-gate $(LP)/final.v >$(LP)/ram_clock_fault.log 2>&1 \
	  || { cat $(LP)/ram_clock_fault.log; echo "check_ram_clock passed a RAM under a clock gate"; exit 1; }
	@grep "does not reach clk through buffers alone: clock gate" $(LP)/ram_clock_fault.log

# ANTENNAS ON THE GDS
# Sign-off's antenna check sees the partitions and RAMs through their abstracts only, so the kit's deck,
# made stricter, judges the final GDS of release 1.2's top, the changed top and the block, the partitions'
# and RAMs' own metal and gates included (scripts/check_antenna_gds.py). antenna-cases runs it on three
# small layouts that scripts/antenna_cases.py writes: a gate on a long wire without a diode and one whose
# diode only Metal3 joins must fail, and one with a diode on Metal1 must pass.
ANTENNA := $(BUILD)/antenna
.PHONY: antenna-gds antenna-top antenna-eco1 antenna-block antenna-cases
antenna-gds: antenna-top antenna-eco1 antenna-block
antenna_check = @mkdir -p $(ANTENNA); \
  $(PYTHON) scripts/check_antenna_gds.py --gds $(1)/final.gds --top weever_demod --out $(ANTENNA)/$(2) \
    --threads $(THREADS) >$(ANTENNA)/$(2).txt; status=$$?; tail -30 $(ANTENNA)/$(2).txt; exit $$status
antenna-top: $(TOP)/final.gds
	$(call antenna_check,$(TOP),weever_demod)
antenna-eco1: $(ECO1)/final.gds
	$(call antenna_check,$(ECO1),weever_demod_eco1)
antenna-block: $(BLOCK)/final.gds
	$(call antenna_check,$(BLOCK),weever_demod_lp)
antenna-cases:
	$(PYTHON) scripts/antenna_cases.py $(ANTENNA)/cases
	@for case in bare high; do \
	  ! $(PYTHON) scripts/check_antenna_gds.py --gds $(ANTENNA)/cases/$$case.gds --top $$case \
	    --out $(ANTENNA)/cases/$$case --threads 2 >$(ANTENNA)/cases/$$case.txt \
	    || { cat $(ANTENNA)/cases/$$case.txt; echo "the antenna check passed the case $$case"; exit 1; }; \
	  grep -q "^FAIL: Ant.b_Metal2 $$case at" $(ANTENNA)/cases/$$case.txt \
	    || { cat $(ANTENNA)/cases/$$case.txt; echo "the antenna check failed the case $$case without its Metal2 marker"; exit 1; }; \
	done
	$(PYTHON) scripts/check_antenna_gds.py --gds $(ANTENNA)/cases/diode.gds --top diode --out $(ANTENNA)/cases/diode --threads 2

# HAND-OFF
# GDS, abstract, Liberty and parasitics for each corner, the netlist with and without supplies, and a
# stand-alone SDC for each mode and corner, by level, with a manifest of sizes and hashes. The check then
# reads every view back in fresh sessions and compares its slacks with sign-off's.
# The parasitics are those of the sign-off runs, which fit only the layouts that they read. So the rule
# takes the layouts and views as they stand and rebuilds nothing, and the script stops where the layout
# differs from sign-off's.
# The hand-off is release 1.4's, the low-power partition and the block. handoff-1.3 writes release 1.3's,
# with release 1.3's partition and the changed top, and handoff-1.2 release 1.2's, with the frozen top,
# each to a folder of its own.
HANDOFF := $(BUILD)/handoff
SIGNOFF := $(BUILD)/signoff
ECO1_SIGNOFF := $(SIGNOFF)/weever_demod_eco1
LP_SIGNOFF := $(SIGNOFF)/sova_partition_lp
BLOCK_SIGNOFF := $(SIGNOFF)/weever_demod_lp
.PHONY: handoff-1.3 handoff-1.2

# $(1) is the hand-off folder, $(2) the top's build folder, $(3) its sign-off folder, and $(4), $(5) and $(6)
# the partition's build, views and sign-off folders.
handoff_views = HANDOFF=$(1) PARTITION=$(4) PARTITION_VIEWS=$(5) \
  PARTITION_SIGNOFF=$(6) TOP=$(2) TOP_VIEWS=$(2)/views_final TOP_SIGNOFF=$(3) scripts/handoff.sh
handoff_read_back = HANDOFF=$(1) PARTITION_SIGNOFF=$(6) TOP_SIGNOFF=$(3) scripts/handoff_check.sh

handoff: $(LP_SIGNOFF)/report.json $(BLOCK_SIGNOFF)/report.json
	$(call handoff_views,$(HANDOFF),$(BLOCK),$(BLOCK_SIGNOFF),$(LP),$(LP_VIEWS),$(LP_SIGNOFF))
	$(call handoff_read_back,$(HANDOFF),$(BLOCK),$(BLOCK_SIGNOFF),$(LP),$(LP_VIEWS),$(LP_SIGNOFF))

handoff-1.3: $(SIGNOFF)/sova_partition/report.json $(ECO1_SIGNOFF)/report.json
	$(call handoff_views,$(BUILD)/handoff_1.3,$(ECO1),$(ECO1_SIGNOFF),$(PARTITION),$(VIEWS),$(SIGNOFF)/sova_partition)
	$(call handoff_read_back,$(BUILD)/handoff_1.3,$(ECO1),$(ECO1_SIGNOFF),$(PARTITION),$(VIEWS),$(SIGNOFF)/sova_partition)

handoff-1.2: $(SIGNOFF)/sova_partition/report.json $(SIGNOFF)/weever_demod/report.json
	$(call handoff_views,$(BUILD)/handoff_1.2,$(TOP),$(SIGNOFF)/weever_demod,$(PARTITION),$(VIEWS),$(SIGNOFF)/sova_partition)
	$(call handoff_read_back,$(BUILD)/handoff_1.2,$(TOP),$(SIGNOFF)/weever_demod,$(PARTITION),$(VIEWS),$(SIGNOFF)/sova_partition)

# SIGN-OFF
# Hours long, so outside CI: every level and the changed top rebuilt to GDS, the sign-off command and the
# own checks.
signoff:
	THREADS=$(THREADS) scripts/signoff.sh

# MATCHED-FILTER TRIALS
# The package takes WEEVER_MF_TAPS from the command line, so each trial synthesises the committed RTL.
MF_TRIALS := 6 8 10
mf-trials: $(KIT)/kit.tcl
	@for taps in $(MF_TRIALS); do \
	  mkdir -p $(PARTITION)/mf$$taps; \
	  DESIGN=sova_partition OUT=$(PARTITION)/mf$$taps DESIGN_JSON=designs/sova_partition.json PERIOD_PS=$(PERIOD_PS) \
	    MF_TAPS=$$taps yosys -q -l $(PARTITION)/mf$$taps/synth.log -c flow/synth.tcl || exit 1; \
	  echo "MF_TAPS $$taps: $$(tr '\n' ' ' <$(PARTITION)/mf$$taps/synth_cells.txt)"; \
	done

# CHECKS
checks: $(PARTITION)/placed.odb $(TOP)/synth.v
	scripts/check_withdrawn.sh $(PARTITION)/synth.v $(TOP)/synth.v
	$(PYTHON) scripts/check_dly.py $(PARTITION)/synth.v $(TOP)/synth.v
	DESIGN=sova_partition OUT=$(PARTITION) THREADS=$(THREADS) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Every netlist of both levels, of the changed top and of release 1.4's partition and block as they
# stand, so no stage is rebuilt and a missing one fails. The hand-off is release 1.4's.
.PHONY: dly-pins
FINAL_NETLISTS := $(PARTITION)/final.v $(TOP)/final.v $(ECO1)/final.v $(LP)/final.v $(BLOCK)/final.v \
  $(HANDOFF)/sova_partition/sova_partition.v $(HANDOFF)/weever_demod/weever_demod.v
withdrawn:
	scripts/check_withdrawn.sh $(PARTITION)/synth.v $(TOP)/synth.v $(ECO1)/synth.v $(LP)/synth.v $(PARTITION)/placed.def \
	  $(TOP)/placed.def $(LP)/placed.def $(FINAL_NETLISTS)

dly-pins:
	$(PYTHON) scripts/check_dly.py $(FINAL_NETLISTS)

# The top's floorplan is checked on the placed database, or on the grid's where placement is not reached.
TOP_CHECK_DB ?= placed
top-checks: $(TOP)/$(TOP_CHECK_DB).odb
	DESIGN=weever_demod OUT=$(TOP) CHECK_DB=$(TOP_CHECK_DB) THREADS=$(THREADS) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

early: $(PARTITION)/placed.odb $(TOP)/placed.odb
	signoff run signoff/sova_partition.toml --early $(PARTITION)/placed.odb
	signoff run signoff/weever_demod.toml --early $(TOP)/placed.odb

ci:
	scripts/ci.sh

clean:
	rm -rf $(PARTITION) $(TOP) $(KIT)

# The top's clock tree over its floorplan: main tree blue, front-end branch red, balancing chains black.
$(TOP)/clock_tree.png: $(TOP)/final.odb scripts/clock_picture.tcl scripts/clock_picture.py
	DESIGN=weever_demod OUT=$(TOP) PROBE_DB=$(TOP)/final.odb openroad -no_init -no_splash -exit scripts/clock_picture.tcl \
	  >$(TOP)/clock_picture.log 2>&1 || { tail -30 $(TOP)/clock_picture.log; exit 1; }
	$(PYTHON) scripts/clock_picture.py $(TOP) $@
clock-picture: $(TOP)/clock_tree.png
