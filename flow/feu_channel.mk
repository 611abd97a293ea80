# ------------------------------------------------------------------------
# feu_channel.mk: channel partition flow, views and CI checks
# ------------------------------------------------------------------------

CHANNEL_BUILD    ?= $(BUILD)/feu_channel
CHANNEL_THREADS  := 8
CHANNEL_CONFIG   ?= flow/feu_channel/config.mk
CHANNEL_ORFS     := $(ROOT)/$(CHANNEL_BUILD)/orfs
CHANNEL_RESULTS  := $(CHANNEL_ORFS)/results/asap7/feu_channel/base
CHANNEL_REPORTS  := $(CHANNEL_ORFS)/reports/asap7/feu_channel/base
CHANNEL_SCRIPTS  := flow/feu_channel
CHANNEL_SETTINGS := $(CHANNEL_SCRIPTS)/settings.tcl flow/common/platform.tcl
CHANNEL_SDC      := constraints/feu_channel_func.sdc constraints/feu_channel_shift.sdc
CHANNEL_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/feu_channel.json"))["files"]))') \
                    $(wildcard rtl/*.vh)

# The platform sets DONT_USE_CELLS itself, so only the command line can
# add to it. DFFHQx4 has no scan twin.
CHANNEL_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: channel channel-synth channel-floorplan channel-power channel-scan channel-global-place \
        channel-place channel-views channel-route-views channel-ci channel-check channel-check-flipped channel-early

channel: channel-place channel-views

# ------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------

channel-synth: $(CHANNEL_BUILD)/synth/feu_channel.v

$(CHANNEL_BUILD)/synth/feu_channel.v: $(CHANNEL_RTL) constraints/feu_channel_func.sdc $(CHANNEL_CONFIG)
	mkdir -p $(@D)
	set -o pipefail; $(MAKE) -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(ROOT)/$(CHANNEL_CONFIG) \
	    WORK_HOME=$(CHANNEL_ORFS) \
	    FLOW_VARIANT=base \
	    NUM_CORES=$(CHANNEL_THREADS) \
	    DONT_USE_CELLS="$(CHANNEL_DONT_USE)" \
	    $(CHANNEL_RESULTS)/1_2_yosys.v 2>&1 | tee $(@D)/synth.log
	cp $(CHANNEL_REPORTS)/synth_stat.txt $(@D)/
	cp $(CHANNEL_RESULTS)/1_2_yosys.v $@

# ------------------------------------------------------------------------
# OpenROAD stages
# ------------------------------------------------------------------------

# Each stage reads the previous stage's database and writes its own. The
# settings files are not prerequisites, since every stage reads them: a
# changed setting is taken up by removing the stages that use it.
define channel_stage
	mkdir -p $(CHANNEL_BUILD)/$(1)
	set -o pipefail; CHANNEL_BUILD=$(CHANNEL_BUILD) $(2) \
	    env time -f '$(1)$(3): %e s, %M kB' openroad -exit -no_init -no_splash -threads $(CHANNEL_THREADS) $(CHANNEL_SCRIPTS)/$(1).tcl \
	    2>&1 | tee $(CHANNEL_BUILD)/$(1)/$(1)$(3).log
endef

channel-floorplan:    $(CHANNEL_BUILD)/floorplan/feu_channel.odb
channel-power:        $(CHANNEL_BUILD)/power/feu_channel.odb
channel-scan:         $(CHANNEL_BUILD)/scan/feu_channel.odb
channel-global-place: $(CHANNEL_BUILD)/global_place/feu_channel.odb
channel-place:        $(CHANNEL_BUILD)/place/feu_channel.odb
channel-cts:          $(CHANNEL_BUILD)/cts/feu_channel.odb
channel-global-route: $(CHANNEL_BUILD)/global_route/feu_channel.odb
channel-detail-route: $(CHANNEL_BUILD)/detail_route/feu_channel.odb
channel-eco:          $(CHANNEL_BUILD)/eco/feu_channel.odb
channel-final:        $(CHANNEL_BUILD)/final/feu_channel.odb $(CHANNEL_BUILD)/final/clock_arrival.rpt

$(CHANNEL_BUILD)/floorplan/feu_channel.odb: $(CHANNEL_BUILD)/synth/feu_channel.v \
                                            $(CHANNEL_SCRIPTS)/floorplan.tcl
	$(call channel_stage,floorplan)

$(CHANNEL_BUILD)/power/feu_channel.odb: $(CHANNEL_BUILD)/floorplan/feu_channel.odb \
                                        $(CHANNEL_SCRIPTS)/power.tcl
	$(call channel_stage,power)

$(CHANNEL_BUILD)/scan/feu_channel.odb: $(CHANNEL_BUILD)/power/feu_channel.odb \
                                       $(CHANNEL_SCRIPTS)/scan.tcl
	$(call channel_stage,scan)

$(CHANNEL_BUILD)/global_place/feu_channel.odb: $(CHANNEL_BUILD)/scan/feu_channel.odb $(CHANNEL_SDC) \
                                               $(CHANNEL_SCRIPTS)/port_flops.tcl $(CHANNEL_SCRIPTS)/global_place.tcl
	$(call channel_stage,global_place)

$(CHANNEL_BUILD)/place/feu_channel.odb: $(CHANNEL_BUILD)/global_place/feu_channel.odb $(CHANNEL_SDC) \
                                        $(CHANNEL_SCRIPTS)/port_flops.tcl $(CHANNEL_SCRIPTS)/detail_place.tcl
	$(call channel_stage,detail_place)

$(CHANNEL_BUILD)/cts/feu_channel.odb: $(CHANNEL_BUILD)/place/feu_channel.odb $(CHANNEL_SDC) \
                                      $(CHANNEL_SCRIPTS)/cts.tcl
	$(call channel_stage,cts)

$(CHANNEL_BUILD)/global_route/feu_channel.odb: $(CHANNEL_BUILD)/cts/feu_channel.odb $(CHANNEL_SDC) \
                                               $(CHANNEL_SCRIPTS)/global_route.tcl
	$(call channel_stage,global_route)

$(CHANNEL_BUILD)/detail_route/feu_channel.odb: $(CHANNEL_BUILD)/global_route/feu_channel.odb \
                                               $(CHANNEL_SCRIPTS)/detail_route.tcl
	$(call channel_stage,detail_route)

$(CHANNEL_BUILD)/eco/feu_channel.odb: $(CHANNEL_BUILD)/detail_route/feu_channel.odb $(CHANNEL_SDC) \
                                      $(CHANNEL_SCRIPTS)/eco.tcl
	$(call channel_stage,eco)

$(CHANNEL_BUILD)/final/feu_channel.odb: $(CHANNEL_BUILD)/eco/feu_channel.odb \
                                        $(CHANNEL_SCRIPTS)/final.tcl
	$(call channel_stage,final)

$(CHANNEL_BUILD)/final/feu_channel.gds $(CHANNEL_BUILD)/final/feu_channel.v $(CHANNEL_BUILD)/final/feu_channel.spef: \
    $(CHANNEL_BUILD)/final/feu_channel.odb

$(CHANNEL_BUILD)/final/clock_arrival.rpt: $(CHANNEL_BUILD)/final/feu_channel.odb $(CHANNEL_SDC) \
                                          $(CHANNEL_SCRIPTS)/port_flops.tcl $(CHANNEL_SCRIPTS)/clock_report.tcl
	$(call channel_stage,clock_report)

# ------------------------------------------------------------------------
# Views for the top
# ------------------------------------------------------------------------

# One corner per session, so each model keeps its own clock-to-output
CHANNEL_VIEWS := $(CHANNEL_BUILD)/views/feu_channel.lef \
                 $(foreach corner,ss tt ff,$(CHANNEL_BUILD)/views/feu_channel_$(corner).lib)

channel-views: $(CHANNEL_VIEWS)

CHANNEL_VIEW_STAGE ?= final

$(CHANNEL_BUILD)/views/feu_channel_%.lib: $(CHANNEL_BUILD)/$(CHANNEL_VIEW_STAGE)/feu_channel.odb constraints/feu_channel_func.sdc \
                                          $(CHANNEL_SCRIPTS)/views.tcl
	$(call channel_stage,views,CORNER=$(shell echo $* | tr a-z A-Z) STAGE=$(CHANNEL_VIEW_STAGE),_$*)

$(CHANNEL_BUILD)/views/feu_channel.lef: $(CHANNEL_BUILD)/views/feu_channel_ss.lib

# Views and clock report of the first routed database, one corner a
# session. make signoff builds the top on them while the partition's ECO,
# which routes it again, and its sign-off run go on beside; the top's ECO
# and final stages then time it on the final views.
CHANNEL_ROUTE_VIEWS := $(CHANNEL_BUILD)/route_views
channel-route-views: $(CHANNEL_ROUTE_VIEWS)/feu_channel.lef $(CHANNEL_ROUTE_VIEWS)/feu_channel_ff.lib \
                     $(CHANNEL_ROUTE_VIEWS)/clock_arrival.rpt

$(CHANNEL_ROUTE_VIEWS)/feu_channel_%.lib: $(CHANNEL_BUILD)/detail_route/feu_channel.odb constraints/feu_channel_func.sdc \
                                          $(CHANNEL_SCRIPTS)/views.tcl
	$(call channel_stage,views,CORNER=$(shell echo $* | tr a-z A-Z) STAGE=detail_route VIEW_DIR=$(CHANNEL_ROUTE_VIEWS),_route_$*)

$(CHANNEL_ROUTE_VIEWS)/feu_channel.lef: $(CHANNEL_ROUTE_VIEWS)/feu_channel_ss.lib

$(CHANNEL_ROUTE_VIEWS)/clock_arrival.rpt: $(CHANNEL_BUILD)/detail_route/feu_channel.odb $(CHANNEL_SDC) \
                                          $(CHANNEL_SCRIPTS)/port_flops.tcl $(CHANNEL_SCRIPTS)/clock_report.tcl
	$(call channel_stage,clock_report,STAGE=detail_route REPORT_DIR=$(CHANNEL_ROUTE_VIEWS),_route)

# ------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------

# CI: from a clean build through global placement. Fails on an
# unconstrained endpoint, an SDC name that matches nothing, an illegal
# macro, an unconnected supply, or a floorplan or scan target missed.
channel-ci: $(CHANNEL_BUILD)/global_place/feu_channel.odb
	for mode in func shift; do \
	    CHANNEL_BUILD=$(CHANNEL_BUILD) MODE=$$mode STAGE=global_place \
	        openroad -exit -no_init -no_splash $(CHANNEL_SCRIPTS)/ci_checks.tcl \
	        > $(CHANNEL_BUILD)/global_place/ci_$$mode.log 2>&1 \
	    || { tail -n 60 $(CHANNEL_BUILD)/global_place/ci_$$mode.log; exit 1; }; \
	    tail -n 1 $(CHANNEL_BUILD)/global_place/ci_$$mode.log; \
	done
	CHANNEL_BUILD=$(CHANNEL_BUILD) CHECK_DB=$(CHANNEL_BUILD)/global_place/feu_channel.odb CHECK_GLOBAL=1 \
	    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

channel-check: $(CHANNEL_BUILD)/place/feu_channel.odb
	for mode in func shift; do \
	    CHANNEL_BUILD=$(CHANNEL_BUILD) MODE=$$mode STAGE=place \
	        openroad -exit -no_init -no_splash $(CHANNEL_SCRIPTS)/ci_checks.tcl \
	        > $(CHANNEL_BUILD)/place/ci_$$mode.log 2>&1 \
	    || { tail -n 60 $(CHANNEL_BUILD)/place/ci_$$mode.log; exit 1; }; \
	    tail -n 1 $(CHANNEL_BUILD)/place/ci_$$mode.log; \
	done
	CHANNEL_BUILD=$(CHANNEL_BUILD) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# The check on a bad input: one SRAM mirrored back so that its pins face
# the core edge. This target passes only when the check fails on it.
channel-check-flipped: $(CHANNEL_BUILD)/place/feu_channel.odb
	mkdir -p $(CHANNEL_BUILD)/check
	! CHANNEL_BUILD=$(CHANNEL_BUILD) CHECK_FLIP_SRAM=1 \
	    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(CHANNEL_BUILD)/check/flipped.log 2>&1
	grep "FAIL orientation" $(CHANNEL_BUILD)/check/flipped.log

channel-early: $(CHANNEL_BUILD)/global_place/feu_channel.odb
	signoff run signoff/feu_channel.toml --early $(CHANNEL_BUILD)/global_place/feu_channel.odb

# ------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------

channel-pictures: $(CHANNEL_BUILD)/pictures/place.png $(CHANNEL_BUILD)/pictures/route.png

CHANNEL_PICTURE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
channel_comma := ,
channel_empty :=
channel_space := $(channel_empty) $(channel_empty)

$(CHANNEL_BUILD)/pictures/route.png: $(CHANNEL_BUILD)/final/feu_channel.odb flow/common/layout_picture.py
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen klayout -z -rd def=$(CHANNEL_BUILD)/final/feu_channel.def \
	    -rd lefs=$(subst $(channel_space),$(channel_comma),$(strip $(CHANNEL_PICTURE_LEFS))) \
	    -rd layers=OUTLINE,M4,M5 -rd width=1200 -rd png=$@ -r flow/common/layout_picture.py

$(CHANNEL_BUILD)/pictures/place.png: $(CHANNEL_BUILD)/place/feu_channel.odb $(CHANNEL_SCRIPTS)/picture.tcl $(CHANNEL_SCRIPTS)/picture.py
	mkdir -p $(@D)
	DB=$< DUMP=$(@D)/place.txt openroad -exit -no_init -no_splash $(CHANNEL_SCRIPTS)/picture.tcl > $(@D)/picture.log 2>&1
	DUMP=$(@D)/place.txt PNG=$@ QT_QPA_PLATFORM=offscreen klayout -z -r $(CHANNEL_SCRIPTS)/picture.py >> $(@D)/picture.log 2>&1
