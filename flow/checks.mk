# ------------------------------------------------------------------------
# checks.mk: the project's own checks beside the sign-off command
# ------------------------------------------------------------------------

CHECK_DIR       ?= $(BUILD)/checks
BAD_INPUT       ?= 0

CHANNEL_NETLIST ?= $(BUILD)/feu_channel/final/feu_channel.v
CHANNEL_SPEF    ?= $(BUILD)/feu_channel/final/feu_channel.spef
CHANNEL_DB      ?= $(BUILD)/feu_channel/final/feu_channel.odb
TOP_NETLIST     ?= $(BUILD)/kolding_feu/final/kolding_feu.v
TOP_SPEF        ?= $(BUILD)/kolding_feu/final/kolding_feu.spef
TOP_DB          ?= $(BUILD)/kolding_feu/final/kolding_feu.odb

FLAT_INPUTS := TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) \
               CHANNEL_NETLIST=$(CHANNEL_NETLIST) CHANNEL_SPEF=$(CHANNEL_SPEF)
MERGE       := python3 scripts/own_checks.py --merge
STA         := sta -no_init -no_splash -exit -threads 1
OPENROAD    := openroad -exit -no_init -no_splash -threads 1

# Every session runs on one thread, and at most two run at a time
SESSIONS    := $(MAKE) --no-print-directory -j2

.PHONY: own-checks own-checks-bad flat-timing flat-setup flat-hold flat-clock flat-clock-insertion \
        flat-clock-skew flat-clock-report channel-utilization channel-width top-ir-drop top-ir-lumped

# ------------------------------------------------------------------------
# All checks
# ------------------------------------------------------------------------

# A FAIL listed in signoff/pending counts as open. OWN_CHECKS can hold
# --only TARGET or --without TARGET (each repeatable) to run some of them.
OWN_CHECKS ?=
own-checks:
	python3 scripts/own_checks.py $(OWN_CHECKS)

# Each check on a bad input. Flat timing and clock get the top's SPEF
# less one net, the others a database changed in their own session.
own-checks-bad:
	mkdir -p $(BUILD)/checks/bad
	python3 scripts/own_checks.py --drop-net $(TOP_SPEF) $(BUILD)/checks/bad/kolding_feu.spef
	python3 scripts/own_checks.py --bad TOP_SPEF=$(BUILD)/checks/bad/kolding_feu.spef

# ------------------------------------------------------------------------
# Flat timing, one session for each corner and mode
# ------------------------------------------------------------------------

FLAT_SESSIONS := SS_func SS_shift FF_func FF_shift
FLAT_FIGURES  = $(CHECK_DIR)/flat_timing/$(1).fig

session-flat-timing-%:
	mkdir -p $(CHECK_DIR)/flat_timing
	rm -f $(CHECK_DIR)/flat_timing/$*.fig
	$(FLAT_INPUTS) CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) CHECK_DIR=$(CHECK_DIR)/flat_timing \
	    env time -f '$*: %e s, %M kB' $(STA) scripts/flat_timing.tcl > $(CHECK_DIR)/flat_timing/$*.log 2>&1 \
	    || tail -n 3 $(CHECK_DIR)/flat_timing/$*.log

flat-timing:
	$(SESSIONS) $(addprefix session-flat-timing-,$(FLAT_SESSIONS))
	status=0; \
	$(MERGE) flat_setup $(call FLAT_FIGURES,SS_func) $(call FLAT_FIGURES,SS_shift) || status=1; \
	$(MERGE) flat_hold $(foreach session,$(FLAT_SESSIONS),$(call FLAT_FIGURES,$(session))) || status=1; \
	exit $$status

flat-setup:
	$(SESSIONS) session-flat-timing-SS_func session-flat-timing-SS_shift
	$(MERGE) flat_setup $(call FLAT_FIGURES,SS_func) $(call FLAT_FIGURES,SS_shift)

flat-hold:
	$(SESSIONS) $(addprefix session-flat-timing-,$(FLAT_SESSIONS))
	$(MERGE) flat_hold $(foreach session,$(FLAT_SESSIONS),$(call FLAT_FIGURES,$(session)))

# ------------------------------------------------------------------------
# Flat clock arrival, one session for each corner
# ------------------------------------------------------------------------

CLOCK_DIR := $(CHECK_DIR)/flat_clock

session-flat-clock-%:
	mkdir -p $(CLOCK_DIR)
	rm -f $(CLOCK_DIR)/$*_func.fig $(CLOCK_DIR)/$*.pins
	$(FLAT_INPUTS) CORNER=$* CHECK_DIR=$(CLOCK_DIR) \
	    env time -f '$*: %e s, %M kB' $(STA) scripts/flat_clock.tcl > $(CLOCK_DIR)/$*.log 2>&1 \
	    || tail -n 3 $(CLOCK_DIR)/$*.log

# Partition and SRAM clock pins at both corners, for the hand-off
flat-clock-report:
	{ echo "Clock arrival at the partition and SRAM clock pins, flat, propagated, without derates (ps)"; \
	  echo "Partition pins are set against the mean of the eight, SRAM pins against their partition's flop mean."; \
	  echo; \
	  join <(sort $(CLOCK_DIR)/SS.pins) <(sort $(CLOCK_DIR)/FF.pins) \
	      | awk 'BEGIN { printf "%-36s %9s %9s %9s %9s\n", "pin", "SS", "offset", "FF", "offset" } \
	             { printf "%-36s %9s %9s %9s %9s\n", $$1, $$2, $$3, $$4, $$5 }'; \
	  for corner in SS FF; do sed -n '/^Clock arrival at/,$$p' $(CLOCK_DIR)/$${corner}_func.rpt; done; \
	} > $(CLOCK_DIR)/clock_arrival.rpt
	@echo "clock arrival report: $(CLOCK_DIR)/clock_arrival.rpt"

flat-clock:
	$(SESSIONS) session-flat-clock-SS session-flat-clock-FF
	-$(MAKE) --no-print-directory flat-clock-report
	status=0; \
	$(MERGE) flat_clock_insertion $(CLOCK_DIR)/SS_func.fig $(CLOCK_DIR)/FF_func.fig || status=1; \
	$(MERGE) flat_clock_skew $(CLOCK_DIR)/SS_func.fig $(CLOCK_DIR)/FF_func.fig || status=1; \
	exit $$status

flat-clock-insertion flat-clock-skew:
	$(SESSIONS) session-flat-clock-SS session-flat-clock-FF
	$(MERGE) $(subst -,_,$@) $(CLOCK_DIR)/SS_func.fig $(CLOCK_DIR)/FF_func.fig

# ------------------------------------------------------------------------
# Utilization, channel widths, hold buffers and threshold mix
# ------------------------------------------------------------------------

channel-utilization channel-width:
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/$(subst -,_,$@).fig
	CHECK=$(subst -,_,$@) CHECK_DIR=$(CHECK_DIR) BAD_INPUT=$(BAD_INPUT) \
	    DB=$(if $(filter channel-width,$@),$(TOP_DB),$(CHANNEL_DB)) \
	    $(OPENROAD) scripts/check_utilization.tcl > $(CHECK_DIR)/$(subst -,_,$@).log 2>&1 \
	    || tail -n 3 $(CHECK_DIR)/$(subst -,_,$@).log
	$(MERGE) $(subst -,_,$@) $(CHECK_DIR)/$(subst -,_,$@).fig

session-hold-vt-%:
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/hold_vt_$*.fig
	LEVEL=$* CHECK_DIR=$(CHECK_DIR) BAD_INPUT=$(BAD_INPUT) DB=$(if $(filter top,$*),$(TOP_DB),$(CHANNEL_DB)) \
	    $(OPENROAD) scripts/hold_vt.tcl > $(CHECK_DIR)/hold_vt_$*.log 2>&1 \
	    || tail -n 3 $(CHECK_DIR)/hold_vt_$*.log

hold-vt-%: session-hold-vt-%
	status=0; \
	$(MERGE) hold_buffer_area_$* $(CHECK_DIR)/hold_vt_$*.fig || status=1; \
	$(MERGE) vt_mix_$* $(CHECK_DIR)/hold_vt_$*.fig || status=1; \
	exit $$status

hold-buffer-area-%: session-hold-vt-%
	$(MERGE) hold_buffer_area_$* $(CHECK_DIR)/hold_vt_$*.fig

vt-mix-%: session-hold-vt-%
	$(MERGE) vt_mix_$* $(CHECK_DIR)/hold_vt_$*.fig

# ------------------------------------------------------------------------
# Static IR drop at the top, one session for each net and model
# ------------------------------------------------------------------------

TOP_POWER     ?= $(BUILD)/signoff/kolding_feu/power/instances.tsv
CHANNEL_POWER ?= $(BUILD)/signoff/feu_channel/report.json
IR_DIR        := $(CHECK_DIR)/top_ir
IR_FIGURES     = $(IR_DIR)/VDD_$(1).fig $(IR_DIR)/VSS_$(1).fig

session-top-ir-%:
	mkdir -p $(IR_DIR)
	rm -f $(IR_DIR)/$*.fig
	NET=$(word 1,$(subst _, ,$*)) MODEL=$(word 2,$(subst _, ,$*)) CHECK_DIR=$(IR_DIR) BAD_INPUT=$(BAD_INPUT) \
	    DB=$(TOP_DB) TOP_POWER=$(TOP_POWER) CHANNEL_POWER=$(CHANNEL_POWER) \
	    env time -f '$*: %e s, %M kB' $(OPENROAD) scripts/top_ir.tcl > $(IR_DIR)/$*.log 2>&1 \
	    || tail -n 3 $(IR_DIR)/$*.log

top-ir-drop:
	$(SESSIONS) session-top-ir-VDD_spread session-top-ir-VSS_spread
	$(MERGE) top_ir_drop $(call IR_FIGURES,spread)

# The sign-off command's model, each partition's current at the middle of
# its straps, for comparison with its ir item
top-ir-lumped:
	$(SESSIONS) session-top-ir-VDD_lumped session-top-ir-VSS_lumped
	cat $(call IR_FIGURES,lumped)
