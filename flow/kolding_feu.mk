# ------------------------------------------------------------------------
# kolding_feu.mk: top-level synthesis, floorplan and placement
# ------------------------------------------------------------------------

TOP_BUILD    ?= $(BUILD)/kolding_feu
TOP_THREADS  ?= 4
TOP_ORFS     := $(ROOT)/$(TOP_BUILD)/orfs
TOP_RESULTS  := $(TOP_ORFS)/results/asap7/kolding_feu/base
TOP_SCRIPTS  := flow/kolding_feu

CHANNEL_LEF  ?= $(BUILD)/feu_channel/views/feu_channel.lef
CHANNEL_LIB  ?= $(BUILD)/feu_channel/views/feu_channel_ss.lib

TOP_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC      := constraints/kolding_feu_func.sdc constraints/kolding_feu_shift.sdc

# The platform sets DONT_USE_CELLS itself, so only the command line can add
# to it. DFFHQx4 has no scan twin and is kept out.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: top top-synth top-floorplan top-pdn top-scan top-place top-timing top-pictures

top: top-timing

# ------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------

top-synth: $(TOP_BUILD)/synth/kolding_feu.v

$(TOP_BUILD)/synth/kolding_feu.v: $(TOP_RTL) constraints/kolding_feu_func.sdc $(TOP_SCRIPTS)/config.mk
	mkdir -p $(@D)
	set -o pipefail; $(MAKE) -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(ROOT)/$(TOP_SCRIPTS)/config.mk \
	    PROJECT_ROOT=$(ROOT) \
	    WORK_HOME=$(TOP_ORFS) \
	    NUM_CORES=$(TOP_THREADS) \
	    DONT_USE_CELLS="$(TOP_DONT_USE)" \
	    $(TOP_RESULTS)/1_2_yosys.v 2>&1 | tee $(@D)/synth.log
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS)/reports/asap7/kolding_feu/base/synth_stat.txt $(@D)/

# ------------------------------------------------------------------------
# OpenROAD stages
# ------------------------------------------------------------------------

# Each stage reads the previous stage's database and writes its own
define top_run
	mkdir -p $(TOP_BUILD)/$(1)
	set -o pipefail; TOP_BUILD=$(TOP_BUILD) CHANNEL_LEF=$(CHANNEL_LEF) CHANNEL_LIB=$(CHANNEL_LIB) $(3) \
	    env time -f '$(2): %e s, %M kB' openroad -exit -no_init -no_splash -threads $(TOP_THREADS) $(TOP_SCRIPTS)/$(2).tcl \
	    2>&1 | tee $(TOP_BUILD)/$(1)/$(2)$(4).log
endef

top-floorplan: $(TOP_BUILD)/floorplan/kolding_feu.odb
top-pdn:       $(TOP_BUILD)/pdn/kolding_feu.odb
top-scan:      $(TOP_BUILD)/scan/kolding_feu.odb
top-place:     $(TOP_BUILD)/place/kolding_feu.odb

$(TOP_BUILD)/floorplan/kolding_feu.odb: $(TOP_BUILD)/synth/kolding_feu.v $(CHANNEL_LEF) $(CHANNEL_LIB) \
                                        $(TOP_SCRIPTS)/setup.tcl $(TOP_SCRIPTS)/floorplan.tcl
	$(call top_run,floorplan,floorplan)

$(TOP_BUILD)/pdn/kolding_feu.odb: $(TOP_BUILD)/floorplan/kolding_feu.odb $(TOP_SCRIPTS)/pdn.tcl
	$(call top_run,pdn,pdn)

$(TOP_BUILD)/scan/kolding_feu.odb: $(TOP_BUILD)/pdn/kolding_feu.odb $(TOP_SCRIPTS)/scan.tcl
	$(call top_run,scan,scan)

$(TOP_BUILD)/place/kolding_feu.odb: $(TOP_BUILD)/scan/kolding_feu.odb $(TOP_SCRIPTS)/place.tcl $(TOP_SDC)
	$(call top_run,place,place)

# ------------------------------------------------------------------------
# Timing of the placed top, both modes
# ------------------------------------------------------------------------

top-timing: $(TOP_BUILD)/place/timing_func.rpt $(TOP_BUILD)/place/timing_shift.rpt

$(TOP_BUILD)/place/timing_%.rpt: $(TOP_BUILD)/place/kolding_feu.odb $(TOP_SCRIPTS)/timing.tcl constraints/kolding_feu_%.sdc
	$(call top_run,place,timing,TIMING_STAGE=place TIMING_MODE=$*,_$*)

# ------------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------------

TOP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
            $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(ROOT)/$(CHANNEL_LEF)
top_comma := ,
top_empty :=
top_space := $(top_empty) $(top_empty)

top-pictures: $(TOP_BUILD)/pictures/floorplan.png $(TOP_BUILD)/pictures/pdn.png $(TOP_BUILD)/pictures/place.png

$(TOP_BUILD)/pictures/floorplan.png: LAYERS := OUTLINE,REGIONS,M4.PIN,M5.PIN
$(TOP_BUILD)/pictures/pdn.png:       LAYERS := OUTLINE,M6,M7,M8,M9
$(TOP_BUILD)/pictures/place.png:     LAYERS := OUTLINE,REGIONS

$(TOP_BUILD)/pictures/%.png: $(TOP_BUILD)/%/kolding_feu.odb flow/common/layout_picture.py
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen klayout -z -rd def=$(TOP_BUILD)/$*/kolding_feu.def \
	    -rd lefs=$(subst $(top_space),$(top_comma),$(strip $(TOP_LEFS))) -rd layers=$(LAYERS) \
	    -rd png=$@ -r flow/common/layout_picture.py
