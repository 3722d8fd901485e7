THREADS ?= 8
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
.PHONY: all kit partition synth floorplan pdn place picture views top top-synth top-floorplan top-pdn top-place \
  top-picture checks top-checks early mf-trials ci clean FORCE
all: partition views top

# KIT
kit: $(KIT)/kit.tcl
$(KIT)/kit.sha: FORCE
	@$(STAMP) $@ scripts/make_kit.sh -- "$$(ls $${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/*/*)"
$(KIT)/kit.tcl: $(KIT)/kit.sha
	scripts/make_kit.sh $(KIT)

# PARTITION
partition: place picture
synth: $(PARTITION)/synth.v
floorplan: $(PARTITION)/floorplan.odb
pdn: $(PARTITION)/pdn.odb
place: $(PARTITION)/placed.odb
picture: $(PARTITION)/placed.png

$(PARTITION)/synth.sha: $(KIT)/kit.tcl FORCE
	@$(STAMP) $@ $(PARTITION_RTL) designs/sova_partition.json flow/synth.tcl flow/abc.script $(KIT)/kit.tcl -- $(PERIOD_PS)
$(PARTITION)/synth.v: $(PARTITION)/synth.sha
	DESIGN=sova_partition OUT=$(@D) DESIGN_JSON=designs/sova_partition.json PERIOD_PS=$(PERIOD_PS) \
	  yosys -q -l $(@D)/synth.log -c flow/synth.tcl >/dev/null || { tail -30 $(@D)/synth.log; exit 1; }
	scripts/check_withdrawn.sh $@
	$(PYTHON) scripts/check_dly.py $@
	@cat $(@D)/synth_cells.txt

# Each stage keeps its own log; a failing one prints its tail.
OPENROAD = DESIGN=$(1) OUT=$(@D) THREADS=$(THREADS) openroad -no_init -no_splash -exit $(3) >$(@D)/$(2).log 2>&1 \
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
	@$(STAMP) $@ $(PARTITION)/pdn.odb flow/setup.tcl flow/place.tcl flow/scan_chains.tcl flow/sdc/sova_partition_func.sdc
$(PARTITION)/placed.odb: $(PARTITION)/placed.sha
	$(call OPENROAD,sova_partition,place,flow/place.tcl)

$(PARTITION)/placed.png: $(PARTITION)/placed.odb flow/picture.py
	klayout -zz -rd def_file=$(PARTITION)/placed.def -rd png_file=$@ -rd width=1600 -rd aspect=0.47 \
	  -rd layer_props=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -r flow/picture.py

# PARTITION VIEWS
# Each corner's timing model is written in a session of its own. The abstract comes from the slow one.
VIEW_CORNERS := slow typ fast
PARTITION_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(PARTITION)/sova_partition_$(corner).lib) $(PARTITION)/sova_partition.lef
views: $(PARTITION_VIEWS)

$(PARTITION)/views.sha: $(PARTITION)/placed.odb FORCE
	@$(STAMP) $@ $(PARTITION)/placed.odb flow/views_sova_partition.tcl flow/sdc/sova_partition_views.sdc
$(PARTITION)/sova_partition_%.lib: $(PARTITION)/views.sha
	CORNER=$* $(call OPENROAD,sova_partition,views_$*,flow/views_sova_partition.tcl)
$(PARTITION)/sova_partition.lef: $(PARTITION)/sova_partition_slow.lib
	@test -f $@

# TOP
top: top-place top-picture
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/placed.odb
top-picture: $(TOP)/placed.png

$(TOP)/synth.sha: $(KIT)/kit.tcl FORCE
	@$(STAMP) $@ $(TOP_RTL) designs/weever_demod.json flow/synth.tcl flow/abc.script $(KIT)/kit.tcl -- $(PERIOD_PS)
$(TOP)/synth.v: $(TOP)/synth.sha
	DESIGN=weever_demod OUT=$(@D) DESIGN_JSON=designs/weever_demod.json PERIOD_PS=$(PERIOD_PS) HARD_BLOCKS=sova_partition \
	  yosys -q -l $(@D)/synth.log -c flow/synth.tcl >/dev/null || { tail -30 $(@D)/synth.log; exit 1; }
	scripts/check_withdrawn.sh $@
	$(PYTHON) scripts/check_dly.py $@
	@cat $(@D)/synth_cells.txt

$(TOP)/floorplan.sha: $(TOP)/synth.v $(PARTITION_VIEWS) FORCE
	@$(STAMP) $@ $(TOP)/synth.v $(PARTITION_VIEWS) flow/setup.tcl flow/floorplan_weever_demod.tcl \
	  flow/sdc/weever_demod_func.sdc $(KIT)/kit.tcl
$(TOP)/floorplan.odb: $(TOP)/floorplan.sha
	$(call OPENROAD,weever_demod,floorplan,flow/floorplan_weever_demod.tcl)

$(TOP)/pdn.sha: $(TOP)/floorplan.odb FORCE
	@$(STAMP) $@ $(TOP)/floorplan.odb flow/setup.tcl flow/pdn_weever_demod.tcl
$(TOP)/pdn.odb: $(TOP)/pdn.sha
	$(call OPENROAD,weever_demod,pdn,flow/pdn_weever_demod.tcl)

$(TOP)/placed.sha: $(TOP)/pdn.odb FORCE
	@$(STAMP) $@ $(TOP)/pdn.odb flow/setup.tcl flow/place_weever_demod.tcl flow/sdc/weever_demod_func.sdc
$(TOP)/placed.odb: $(TOP)/placed.sha
	$(call OPENROAD,weever_demod,place,flow/place_weever_demod.tcl)

$(TOP)/placed.png: $(TOP)/placed.odb flow/picture.py
	klayout -zz -rd def_file=$(TOP)/placed.def -rd png_file=$@ -rd width=1600 -rd aspect=0.5 \
	  -rd extra_lef=$(PARTITION)/sova_partition.lef \
	  -rd layer_props=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -r flow/picture.py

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
