# ------------------------------------------------------------------------
# views.mk: hand-off views of both levels and clock arrival report
# ------------------------------------------------------------------------

VIEWS_DIR     ?= $(BUILD)/views
CHANNEL_BUILD ?= $(BUILD)/feu_channel
TOP_BUILD     ?= $(BUILD)/kolding_feu
VIEW_THREADS  ?= 4

# Run names for the headers and the report, for example P8 and T15H
CHANNEL_RUN   ?=
TOP_RUN       ?=

VIEW_CORNERS  := ss tt ff
VIEW_MODES    := func shift
CHANNEL_HANDOFF := $(VIEWS_DIR)/feu_channel
TOP_HANDOFF     := $(VIEWS_DIR)/kolding_feu
CLOCK_HANDOFF   := $(VIEWS_DIR)/clock

# ASAP7 has one set of extraction rules, so every corner's SPEF is the
# same extraction under the corner's name
CHANNEL_HANDOFF_FILES := $(addprefix $(CHANNEL_HANDOFF)/feu_channel,.gds .def .v .lef \
                             $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
                             $(foreach mode,$(VIEW_MODES),_$(mode).sdc _$(mode).sdc.check))
TOP_HANDOFF_FILES     := $(addprefix $(TOP_HANDOFF)/kolding_feu,.gds .def .v .lef \
                             $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
                             $(foreach mode,$(VIEW_MODES),_$(mode).sdc _$(mode).sdc.check))

.PHONY: views views-channel views-top top-views views-clock views-sdc-check-bad views-accuracy views-accuracy-bad

views: views-channel views-top views-clock views-accuracy

views-channel: $(CHANNEL_HANDOFF_FILES)

views-top: $(TOP_HANDOFF_FILES)

views-clock: $(VIEWS_DIR)/clock_arrival.rpt

# ------------------------------------------------------------------------
# Partition: layout, netlist and parasitics of the routed run
# ------------------------------------------------------------------------

# The Liberty and LEF are the partition's final views, written one corner
# to a session by channel-views, on which the top's ECO and final stages
# time it (make signoff places and routes the top on the first routed
# database's views, whose LEF is the same)
$(addprefix $(CHANNEL_HANDOFF)/feu_channel,.gds .def .v): $(CHANNEL_HANDOFF)/%: $(CHANNEL_BUILD)/final/%
	mkdir -p $(@D)
	cp $< $@

CHANNEL_HANDOFF_VIEWS := $(CHANNEL_HANDOFF)/feu_channel.lef \
                         $(foreach corner,$(VIEW_CORNERS),$(CHANNEL_HANDOFF)/feu_channel_$(corner).lib)

$(CHANNEL_HANDOFF_VIEWS): $(CHANNEL_HANDOFF)/%: $(CHANNEL_BUILD)/views/%
	mkdir -p $(@D)
	cp $< $@

$(CHANNEL_HANDOFF)/feu_channel_ss.spef: $(CHANNEL_BUILD)/final/feu_channel.spef
	mkdir -p $(@D)
	cp $< $@

$(CHANNEL_HANDOFF)/feu_channel_tt.spef $(CHANNEL_HANDOFF)/feu_channel_ff.spef: $(CHANNEL_HANDOFF)/feu_channel_ss.spef
	ln -f $< $@

# ------------------------------------------------------------------------
# Top: layout, netlist, parasitics, abstract and timing model
# ------------------------------------------------------------------------

$(addprefix $(TOP_HANDOFF)/kolding_feu,.gds .def .v): $(TOP_HANDOFF)/%: $(TOP_BUILD)/final/%
	mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/kolding_feu_ss.spef: $(TOP_BUILD)/final/kolding_feu.spef
	mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/kolding_feu_tt.spef $(TOP_HANDOFF)/kolding_feu_ff.spef: $(TOP_HANDOFF)/kolding_feu_ss.spef
	ln -f $< $@

# One corner per session, on the partition views handed off beside it
top-views: $(TOP_HANDOFF)/kolding_feu.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_HANDOFF)/kolding_feu_$(corner).lib)

$(TOP_HANDOFF)/kolding_feu_%.lib: $(TOP_BUILD)/final/kolding_feu.odb $(TOP_BUILD)/final/kolding_feu.spef \
                                  constraints/kolding_feu_func.sdc $(TOP_SCRIPTS)/views.tcl $(CHANNEL_HANDOFF)/feu_channel_%.lib
	mkdir -p $(@D)
	set -o pipefail; TOP_BUILD=$(TOP_BUILD) VIEW_DIR=$(@D) CHANNEL_VIEW_DIR=$(CHANNEL_HANDOFF) \
	    CORNER=$(shell echo $* | tr a-z A-Z) THREADS=$(VIEW_THREADS) \
	    env time -f 'views $*: %e s, %M kB' openroad -exit -no_init -no_splash -threads $(VIEW_THREADS) \
	    $(TOP_SCRIPTS)/views.tcl 2>&1 | tee $(@D)/views_$*.log

$(TOP_HANDOFF)/kolding_feu.lef: $(TOP_HANDOFF)/kolding_feu_ss.lib

# ------------------------------------------------------------------------
# Standalone SDC of each mode
# ------------------------------------------------------------------------

# Helper calls are replaced by what they return on the routed run at SS,
# TT and FF. Each file is then read on its level's view netlist with no
# helper loaded.
STANDALONE_SDC := scripts/standalone_sdc.tcl

$(CHANNEL_HANDOFF)/feu_channel_%.sdc: constraints/feu_channel_%.sdc $(CHANNEL_BUILD)/final/feu_channel.odb \
                                      $(CHANNEL_BUILD)/final/feu_channel.spef $(STANDALONE_SDC)
	mkdir -p $(@D)
	set -o pipefail; ACTION=write DESIGN=feu_channel SDC=$< OUTPUT=$@ THREADS=$(VIEW_THREADS) RUN=$(CHANNEL_RUN) \
	    DB=$(CHANNEL_BUILD)/final/feu_channel.odb SPEF=$(CHANNEL_BUILD)/final/feu_channel.spef \
	    env time -f 'sdc $*: %e s, %M kB' openroad -exit -no_init -no_splash -threads $(VIEW_THREADS) \
	    $(STANDALONE_SDC) > $(@D)/sdc_$*.log 2>&1 || { tail -n 5 $(@D)/sdc_$*.log; exit 1; }
	tail -n 1 $(@D)/sdc_$*.log

$(TOP_HANDOFF)/kolding_feu_%.sdc: constraints/kolding_feu_%.sdc $(TOP_BUILD)/final/kolding_feu.odb \
                                  $(TOP_BUILD)/final/kolding_feu.spef $(STANDALONE_SDC) \
                                  $(foreach corner,$(VIEW_CORNERS),$(CHANNEL_HANDOFF)/feu_channel_$(corner).lib)
	mkdir -p $(@D)
	set -o pipefail; ACTION=write DESIGN=kolding_feu SDC=$< OUTPUT=$@ THREADS=$(VIEW_THREADS) RUN=$(TOP_RUN) \
	    DB=$(TOP_BUILD)/final/kolding_feu.odb SPEF=$(TOP_BUILD)/final/kolding_feu.spef CHANNEL_VIEW_DIR=$(CHANNEL_HANDOFF) \
	    env time -f 'sdc $*: %e s, %M kB' openroad -exit -no_init -no_splash -threads $(VIEW_THREADS) \
	    $(STANDALONE_SDC) > $(@D)/sdc_$*.log 2>&1 || { tail -n 5 $(@D)/sdc_$*.log; exit 1; }
	tail -n 1 $(@D)/sdc_$*.log

# The check's log is kept only when the SDC reads cleanly
SDC_CHECK = ACTION=check DESIGN=$(1) SDC=$(2) NETLIST=$(3) CHANNEL_VIEW_DIR=$(CHANNEL_HANDOFF) \
            sta -no_init -no_splash -exit $(STANDALONE_SDC)

$(CHANNEL_HANDOFF)/feu_channel_%.sdc.check: $(CHANNEL_HANDOFF)/feu_channel_%.sdc $(CHANNEL_HANDOFF)/feu_channel.v
	$(call SDC_CHECK,feu_channel,$<,$(CHANNEL_HANDOFF)/feu_channel.v) > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }
	tail -n 1 $@.log
	mv $@.log $@

$(TOP_HANDOFF)/kolding_feu_%.sdc.check: $(TOP_HANDOFF)/kolding_feu_%.sdc $(TOP_HANDOFF)/kolding_feu.v \
                                        $(CHANNEL_HANDOFF)/feu_channel_ss.lib
	$(call SDC_CHECK,kolding_feu,$<,$(TOP_HANDOFF)/kolding_feu.v) > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }
	tail -n 1 $@.log
	mv $@.log $@

# The check on bad inputs, which must fail on each: the committed SDC,
# which sources the helpers, and a standalone SDC with one helper call
# put back
SDC_BAD_DIR := $(VIEWS_DIR)/bad

views-sdc-check-bad: $(CHANNEL_HANDOFF)/feu_channel_func.sdc $(CHANNEL_HANDOFF)/feu_channel.v
	mkdir -p $(SDC_BAD_DIR)
	sed 's/^set outside .*/set outside [at_mean_arrival clk]/' $< > $(SDC_BAD_DIR)/helper_call.sdc
	grep -q 'at_mean_arrival clk\]$$' $(SDC_BAD_DIR)/helper_call.sdc
	status=0; \
	for sdc in constraints/feu_channel_func.sdc $(SDC_BAD_DIR)/helper_call.sdc; do \
	    if $(call SDC_CHECK,feu_channel,$$sdc,$(CHANNEL_HANDOFF)/feu_channel.v) > $(SDC_BAD_DIR)/check.log 2>&1; then \
	        echo "bad input passed: $$sdc"; status=1; \
	    else \
	        sed -n '/^CHECK/,$$p' $(SDC_BAD_DIR)/check.log; \
	    fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------------
# Clock arrival report
# ------------------------------------------------------------------------

# Flat arrivals come from the own check's sessions at SS and FF on the
# routed run of each level. A session that stops leaves no figures.
CLOCK_INPUTS := TOP_NETLIST=$(TOP_BUILD)/final/kolding_feu.v TOP_SPEF=$(TOP_BUILD)/final/kolding_feu.spef \
                CHANNEL_NETLIST=$(CHANNEL_BUILD)/final/feu_channel.v CHANNEL_SPEF=$(CHANNEL_BUILD)/final/feu_channel.spef \
                CHECK_DIR=$(CLOCK_HANDOFF)
FLAT_CLOCK   := $(CLOCK_HANDOFF)/flat_clock

$(VIEWS_DIR)/clock_arrival.rpt: $(TOP_BUILD)/final/kolding_feu.v $(TOP_BUILD)/final/kolding_feu.spef \
                                $(CHANNEL_BUILD)/final/feu_channel.v $(CHANNEL_BUILD)/final/feu_channel.spef \
                                $(CHANNEL_BUILD)/final/clock_arrival.rpt scripts/flat_clock.tcl scripts/flat_timing.tcl \
                                constraints/kolding_feu_func.sdc
	$(MAKE) --no-print-directory -j2 $(CLOCK_INPUTS) session-flat-clock-SS session-flat-clock-FF
	test -s $(FLAT_CLOCK)/SS_func.fig -a -s $(FLAT_CLOCK)/FF_func.fig
	$(MAKE) --no-print-directory $(CLOCK_INPUTS) flat-clock-report
	{ echo "Clock arrival of kolding_feu at the partition and SRAM clock pins"; \
	  echo "Top run:       $(TOP_RUN) $(TOP_BUILD)/final"; \
	  echo "Partition run: $(CHANNEL_RUN) $(CHANNEL_BUILD)/final"; \
	  echo; \
	  cat $(FLAT_CLOCK)/clock_arrival.rpt; \
	  echo; \
	  echo "SRAM clock pins from their partition's clk pin, flat against the partition's own extraction (ps)"; \
	  echo; \
	  printf "%-36s %8s %8s %8s %8s %8s %8s\n" pin "SS flat" "SS own" "SS diff" "FF flat" "FF own" "FF diff"; \
	  awk 'FNR == 1 { file++ } \
	       file <= 2 { arrival[file, $$1] = $$2; if (split($$1, part, "/") == 4) srams[$$1] = 1 } \
	       file == 3 && FNR > 1 { own[1, $$1] = $$2; own[2, $$1] = $$3 } \
	       END { for (pin in srams) { \
	               split(pin, part, "/"); inner = part[2] "/" part[3] "/" part[4]; \
	               if (!((1, inner) in own)) { print "no own arrival for " pin > "/dev/stderr"; exit 1 } \
	               line = sprintf("%-36s", pin); \
	               for (corner = 1; corner <= 2; corner++) { \
	                   flat = arrival[corner, pin] - arrival[corner, part[1] "/clk"]; \
	                   line = line sprintf(" %8.1f %8.1f %+8.1f", flat, own[corner, inner], flat - own[corner, inner]) } \
	               print line } }' \
	      $(FLAT_CLOCK)/SS.pins $(FLAT_CLOCK)/FF.pins $(CHANNEL_BUILD)/final/sram_arrival.rpt | sort -V; \
	  echo; \
	  echo "Partition's own extracted arrival from its clk pin, without driving cell or derates (ps)"; \
	  echo; \
	  cat $(CHANNEL_BUILD)/final/clock_arrival.rpt; \
	} > $@.tmp
	test $$(grep -c '^u_channel_[0-7]/u_bank_[0-3]/u_macro/clk ' $@.tmp) -eq 64
	mv $@.tmp $@
	@echo "clock arrival report: $@"

# ------------------------------------------------------------------------
# Accuracy of the top's SS model against flat timing
# ------------------------------------------------------------------------

# The SS model in a wrapper netlist and the flat design read the same
# short constraints (scripts/model_accuracy.tcl); the table gives the
# model's difference on sampled ports of each interface group
ACCURACY_DIR := $(VIEWS_DIR)/accuracy
ACCURACY     := sta -no_init -no_splash -exit -threads 1 scripts/model_accuracy.tcl

views-accuracy: $(ACCURACY_DIR)/model_accuracy.rpt

$(ACCURACY_DIR)/wrapper.v: $(TOP_HANDOFF)/kolding_feu.v scripts/model_accuracy.py
	mkdir -p $(@D)
	python3 scripts/model_accuracy.py wrapper $< $@

$(ACCURACY_DIR)/lib.rows: $(ACCURACY_DIR)/wrapper.v $(TOP_HANDOFF)/kolding_feu_ss.lib scripts/model_accuracy.tcl
	SIDE=lib CORNER=SS ROWS=$@ TOP_LIB=$(TOP_HANDOFF)/kolding_feu_ss.lib WRAPPER=$< \
	    $(ACCURACY) > $(@D)/lib.log 2>&1 || { tail -n 5 $(@D)/lib.log; rm -f $@; exit 1; }

$(ACCURACY_DIR)/flat.rows: $(TOP_BUILD)/final/kolding_feu.v $(TOP_BUILD)/final/kolding_feu.spef \
                           $(CHANNEL_BUILD)/final/feu_channel.v $(CHANNEL_BUILD)/final/feu_channel.spef scripts/model_accuracy.tcl
	mkdir -p $(@D)
	SIDE=flat CORNER=SS ROWS=$@ TOP_NETLIST=$(TOP_BUILD)/final/kolding_feu.v TOP_SPEF=$(TOP_BUILD)/final/kolding_feu.spef \
	    CHANNEL_NETLIST=$(CHANNEL_BUILD)/final/feu_channel.v CHANNEL_SPEF=$(CHANNEL_BUILD)/final/feu_channel.spef \
	    $(ACCURACY) > $(@D)/flat.log 2>&1 || { tail -n 5 $(@D)/flat.log; rm -f $@; exit 1; }

$(ACCURACY_DIR)/model_accuracy.rpt: $(ACCURACY_DIR)/lib.rows $(ACCURACY_DIR)/flat.rows scripts/model_accuracy.py
	{ echo "Top SS model ($(TOP_RUN)) against flat timing ($(TOP_RUN) on $(CHANNEL_RUN)), ps"; \
	  echo "Model minus flat: positive is a model later or stricter than flat timing"; echo; } > $@.tmp
	python3 scripts/model_accuracy.py table $(ACCURACY_DIR)/lib.rows $(ACCURACY_DIR)/flat.rows $@.body
	cat $@.body >> $@.tmp && rm $@.body && mv $@.tmp $@

# The table on bad input, which must stop: a lib side that lost a port
views-accuracy-bad: $(ACCURACY_DIR)/lib.rows $(ACCURACY_DIR)/flat.rows
	mkdir -p $(ACCURACY_DIR)/bad
	sed '/ pt_ready /d' $(ACCURACY_DIR)/lib.rows > $(ACCURACY_DIR)/bad/lib.rows
	if python3 scripts/model_accuracy.py table $(ACCURACY_DIR)/bad/lib.rows $(ACCURACY_DIR)/flat.rows \
	       $(ACCURACY_DIR)/bad/table.rpt; then echo "bad input passed"; exit 1; fi
