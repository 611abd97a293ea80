# ------------------------------------------------------------------------
# kolding_feu.mk: top-level flow from synthesis to GDS
# ------------------------------------------------------------------------

TOP_BUILD    ?= $(BUILD)/kolding_feu
TOP_THREADS  ?= 4
TOP_ROUTE_THREADS ?= 14
# Detailed routing ends after iteration TOP_ROUTE_ITERATIONS. Run T13 left
# 9 violations after iteration 5, which took 6 minutes with 113 open; later
# iterations work only where violations are left.
TOP_ROUTE_ITERATIONS ?= 10
TOP_ORFS     := $(ROOT)/$(TOP_BUILD)/orfs
TOP_RESULTS  := $(TOP_ORFS)/results/asap7/kolding_feu/base
TOP_SCRIPTS  := flow/kolding_feu

CHANNEL_LEF     ?= $(BUILD)/feu_channel/views/feu_channel.lef
CHANNEL_LIB     ?= $(BUILD)/feu_channel/views/feu_channel_ss.lib
CHANNEL_LIB_FF  ?= $(BUILD)/feu_channel/views/feu_channel_ff.lib
CHANNEL_ARRIVAL ?= $(BUILD)/feu_channel/final/clock_arrival.rpt
CHANNEL_GDS     ?= $(BUILD)/feu_channel/final/feu_channel.gds
# The ECO and final stages time the partitions on these views. make
# signoff places and routes the top on the views of the partition's first
# routed database and gives these the final ones; otherwise they are the
# same.
CHANNEL_FINAL_LIB     ?= $(CHANNEL_LIB)
CHANNEL_FINAL_LIB_FF  ?= $(CHANNEL_LIB_FF)
CHANNEL_FINAL_ARRIVAL ?= $(CHANNEL_ARRIVAL)

TOP_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC      := constraints/kolding_feu_func.sdc constraints/kolding_feu_shift.sdc

# The platform sets DONT_USE_CELLS itself, so only the command line can add
# to it. DFFHQx4 has no scan twin and is kept out.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: top top-synth top-floorplan top-pdn top-scan top-place top-timing top-pictures \
        top-cts top-global-route top-route top-eco top-final

top: top-timing

# ------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------

top-synth: $(TOP_BUILD)/synth/kolding_feu.v

$(TOP_BUILD)/synth/kolding_feu.v: $(TOP_RTL) constraints/kolding_feu_func.sdc $(TOP_SCRIPTS)/config.mk \
                                   $(TOP_SCRIPTS)/synth_attributes.tcl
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

# Each stage reads the previous stage's database and writes its own. A
# fifth argument 'final' gives the stage the partition's final views.
define top_run
	mkdir -p $(TOP_BUILD)/$(1)
	set -o pipefail; TOP_BUILD=$(TOP_BUILD) CHANNEL_LEF=$(CHANNEL_LEF) \
	    CHANNEL_LIB=$(if $(5),$(CHANNEL_FINAL_LIB),$(CHANNEL_LIB)) \
	    CHANNEL_LIB_FF=$(if $(5),$(CHANNEL_FINAL_LIB_FF),$(CHANNEL_LIB_FF)) \
	    CHANNEL_ARRIVAL=$(if $(5),$(CHANNEL_FINAL_ARRIVAL),$(CHANNEL_ARRIVAL)) $(3) \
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
# Clock trees, routing and final views
# ------------------------------------------------------------------------

# The partition's port-flop arrivals set the station delay chains once
# the routed partition reports them
TOP_TREE_SCRIPTS := $(TOP_SCRIPTS)/corners.tcl $(TOP_SCRIPTS)/fences.tcl $(TOP_SCRIPTS)/arrivals.tcl
TOP_MODES        := func shift

top-cts:   $(TOP_BUILD)/cts/kolding_feu.odb $(foreach mode,$(TOP_MODES),$(TOP_BUILD)/cts/timing_$(mode).rpt)
top-global-route: $(TOP_BUILD)/route/global_route.odb
top-route: $(TOP_BUILD)/route/kolding_feu.odb
top-eco:   $(TOP_BUILD)/eco/kolding_feu.odb
top-final: $(TOP_BUILD)/final/kolding_feu.gds $(foreach mode,$(TOP_MODES),$(TOP_BUILD)/final/timing_$(mode).rpt)

$(TOP_BUILD)/cts/central.odb: $(TOP_BUILD)/place/kolding_feu.odb $(CHANNEL_LIB_FF) $(TOP_SCRIPTS)/corners.tcl \
                              $(TOP_SCRIPTS)/central_tree.tcl
	$(call top_run,cts,central_tree)

$(TOP_BUILD)/cts/kolding_feu.odb: $(TOP_BUILD)/cts/central.odb $(TOP_TREE_SCRIPTS) $(TOP_SCRIPTS)/cts.tcl \
                                  $(TOP_SDC) $(wildcard $(CHANNEL_ARRIVAL))
	$(call top_run,cts,cts)

# Global routing runs with the GUI off screen, which alone can write the
# congestion map. Detailed routing starts from its database.
$(TOP_BUILD)/route/global_route.odb: $(TOP_BUILD)/cts/kolding_feu.odb $(TOP_TREE_SCRIPTS) $(TOP_SCRIPTS)/global_route.tcl
	mkdir -p $(@D)
	set -o pipefail; TOP_BUILD=$(TOP_BUILD) CHANNEL_LIB=$(CHANNEL_LIB) CHANNEL_LIB_FF=$(CHANNEL_LIB_FF) \
	    CHANNEL_ARRIVAL=$(CHANNEL_ARRIVAL) QT_QPA_PLATFORM=offscreen \
	    env time -f 'global_route: %e s, %M kB' openroad -gui -exit -no_init -no_splash -threads $(TOP_THREADS) \
	    $(TOP_SCRIPTS)/global_route.tcl 2>&1 | tee $(@D)/global_route.log

$(TOP_BUILD)/route/kolding_feu.odb: $(TOP_BUILD)/route/global_route.odb $(TOP_SCRIPTS)/route.tcl $(TOP_SCRIPTS)/root_room.tcl
	set -o pipefail; TOP_BUILD=$(TOP_BUILD) CHANNEL_LIB=$(CHANNEL_LIB) CHANNEL_LIB_FF=$(CHANNEL_LIB_FF) \
	    ROUTE_THREADS=$(TOP_ROUTE_THREADS) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
	    env time -f 'route: %e s, %M kB' openroad -exit -no_init -no_splash -threads $(TOP_ROUTE_THREADS) \
	    $(TOP_SCRIPTS)/route.tcl 2>&1 | tee $(@D)/route.log

# The map is written by the global route even when it overflows and the
# stage stops there
$(TOP_BUILD)/pictures/congestion.png: $(TOP_BUILD)/route/congestion.csv $(TOP_SCRIPTS)/congestion_picture.py
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen klayout -z -rd def=$(TOP_BUILD)/cts/kolding_feu.def \
	    -rd lefs=$(subst $(top_space),$(top_comma),$(strip $(TOP_LEFS))) \
	    -rd map=$(TOP_BUILD)/route/congestion.csv -rd png=$@ -r $(TOP_SCRIPTS)/congestion_picture.py

# ECO on the extracted routed top: setup, slew and hold swaps, the clock
# tree balanced again by swaps (clock_balance.tcl), then hold buffers, slew
# repeaters and clock leaf clones, routed among the held wiring
$(TOP_BUILD)/eco/kolding_feu.odb: $(TOP_BUILD)/route/kolding_feu.odb $(TOP_TREE_SCRIPTS) $(TOP_SCRIPTS)/eco.tcl \
                                $(TOP_SCRIPTS)/clock_balance.tcl $(TOP_SDC) \
                                $(CHANNEL_FINAL_LIB) $(CHANNEL_FINAL_LIB_FF) $(wildcard $(CHANNEL_FINAL_ARRIVAL))
	$(call top_run,eco,eco,,,final)

# The final stage reads the ECO's database; TOP_FINAL_FROM=route takes the
# routed database as it is, when the ECO cannot run
TOP_FINAL_FROM ?= eco
$(TOP_BUILD)/final/kolding_feu.odb: $(TOP_BUILD)/$(TOP_FINAL_FROM)/kolding_feu.odb $(TOP_TREE_SCRIPTS) $(TOP_SCRIPTS)/final.tcl
	$(call top_run,final,final,FINAL_FROM=$(TOP_FINAL_FROM),,final)

$(TOP_BUILD)/cts/timing_%.rpt: $(TOP_BUILD)/cts/kolding_feu.odb $(TOP_SCRIPTS)/corner_timing.tcl constraints/kolding_feu_%.sdc
	$(call top_run,cts,corner_timing,TIMING_STAGE=cts TIMING_MODE=$*,_$*)

$(TOP_BUILD)/final/timing_%.rpt: $(TOP_BUILD)/final/kolding_feu.odb $(TOP_SCRIPTS)/corner_timing.tcl constraints/kolding_feu_%.sdc
	$(call top_run,final,corner_timing,TIMING_STAGE=final TIMING_MODE=$*,_$*,final)

# GDS of the top with the partition's GDS merged in. The technology file
# finds its LEFs relative to the DEF's folder, or the vias are lost. The
# SRAM has no layout in the kit and stays an empty cell.
TOP_STREAM := $(FLOW_HOME)/platforms/asap7/gds
$(TOP_BUILD)/final/kolding_feu.gds: $(TOP_BUILD)/final/kolding_feu.odb $(CHANNEL_GDS) $(CHANNEL_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(@D)/klayout.lyt \
	    --lef-files $(TOP_LEFS) --reference-dir $(@D)
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen \
	    klayout -zz -rd design_name=kolding_feu -rd in_def=$(@D)/kolding_feu.def \
	    -rd in_files="$(foreach flavour,L R SL,$(TOP_STREAM)/asap7sc7p5t_28_$(flavour)_220121a.gds) $(CHANNEL_GDS)" \
	    -rd seal_file= -rd layer_map= -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/gds.log

# ------------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------------

TOP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
            $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(ROOT)/$(CHANNEL_LEF)
top_comma := ,
top_empty :=
top_space := $(top_empty) $(top_empty)

top-pictures: $(TOP_BUILD)/pictures/floorplan.png $(TOP_BUILD)/pictures/pdn.png $(TOP_BUILD)/pictures/place.png \
              $(TOP_BUILD)/pictures/final.png

$(TOP_BUILD)/pictures/floorplan.png: LAYERS := OUTLINE,REGIONS,M4.PIN,M5.PIN
$(TOP_BUILD)/pictures/pdn.png:       LAYERS := OUTLINE,M6,M7,M8,M9
$(TOP_BUILD)/pictures/place.png:     LAYERS := OUTLINE,REGIONS
# At this scale the outlines of the standard cells would cover their wires
$(TOP_BUILD)/pictures/final.png:     LAYERS := M4,M5,M6,M7

$(TOP_BUILD)/pictures/%.png: $(TOP_BUILD)/%/kolding_feu.odb flow/common/layout_picture.py
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen klayout -z -rd def=$(TOP_BUILD)/$*/kolding_feu.def \
	    -rd lefs=$(subst $(top_space),$(top_comma),$(strip $(TOP_LEFS))) -rd layers=$(LAYERS) \
	    -rd png=$@ -r flow/common/layout_picture.py
