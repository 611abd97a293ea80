# ------------------------------------------------------------------------
# signoff.mk: full sign-off of both levels
# ------------------------------------------------------------------------

SIGNOFF_JOBS  ?= 8
# Each level's record check compares the run's main figures with
# runs/signoff.csv. SIGNOFF_FLAGS=--record writes them there instead, and
# is given only once the figures have been read and are to be kept.
SIGNOFF_FLAGS ?=
# The top's sign-off run has the machine to itself but for two one-thread
# sessions of the own checks beside it
TOP_SIGNOFF_JOBS ?= 12

.PHONY: signoff signoff-channel signoff-top signoff-times

# Every level is built to GDS and judged. The top is placed and routed on
# the views of the partition's first routed database while the partition's
# ECO (which routes it again), final stage, views and sign-off run go on
# beside it; the top's ECO and final stages then time the partitions on
# the final views. The top's sign-off run and the own checks run side by
# side, but for the top's IR check, which reads the current that the
# sign-off run's power item writes and so runs last. A failing run does not
# stop the next one, so one pass shows every miss, and the target fails at
# the end. Each step's start and end are appended to $(SIGNOFF_TIMES);
# each stage's log ends with its own wall time.
SIGNOFF_TIMES := $(BUILD)/signoff_times.log
SIGNOFF_VIEWS := CHANNEL_LEF=$(CHANNEL_BUILD)/route_views/feu_channel.lef \
                 CHANNEL_LIB=$(CHANNEL_BUILD)/route_views/feu_channel_ss.lib \
                 CHANNEL_LIB_FF=$(CHANNEL_BUILD)/route_views/feu_channel_ff.lib \
                 CHANNEL_ARRIVAL=$(CHANNEL_BUILD)/route_views/clock_arrival.rpt \
                 CHANNEL_FINAL_LIB=$(CHANNEL_BUILD)/views/feu_channel_ss.lib \
                 CHANNEL_FINAL_LIB_FF=$(CHANNEL_BUILD)/views/feu_channel_ff.lib \
                 CHANNEL_FINAL_ARRIVAL=$(CHANNEL_BUILD)/final/clock_arrival.rpt
# A dry run (make -n) runs the recipe's shell line too, since it calls make,
# so it writes nothing to the step log
SIGNOFF_DRY  := $(findstring n,$(firstword -$(MAKEFLAGS)))
signoff_step = $(if $(SIGNOFF_DRY),true,echo "$$(date -u '+%F %T') $(1)" >> $(SIGNOFF_TIMES))

signoff:
	mkdir -p $(BUILD)
	$(call signoff_step,start)
	status=0; \
	$(MAKE) --no-print-directory -j2 channel-route-views top-synth && r=done || { r=failed; status=1; }; \
	$(call signoff_step,partition routed and its first views written: $$r); \
	$(MAKE) --no-print-directory -j2 $(SIGNOFF_VIEWS) signoff-channel top-route && r=done || { r=failed; status=1; }; \
	$(call signoff_step,partition signed off and top routed: $$r); \
	$(MAKE) --no-print-directory $(SIGNOFF_VIEWS) top-final && r=done || { r=failed; status=1; }; \
	$(call signoff_step,top ECO and final stage: $$r); \
	$(MAKE) --no-print-directory -j2 $(SIGNOFF_VIEWS) SIGNOFF_JOBS=$(TOP_SIGNOFF_JOBS) signoff-top own-checks \
	    OWN_CHECKS='--without top-ir-drop' && r=done || { r=failed; status=1; }; \
	$(call signoff_step,top signed off and own checks but the top IR drop: $$r); \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS='--only top-ir-drop' && r=done || { r=failed; status=1; }; \
	$(call signoff_step,own check of the top IR drop: $$r); \
	exit $$status

signoff-channel: channel-final channel-views
	signoff run signoff/feu_channel.toml -D build=$(CHANNEL_BUILD) --out $(BUILD)/signoff/feu_channel \
	    -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: top-final
	signoff run signoff/kolding_feu.toml -D build=$(TOP_BUILD) -D channel=$(CHANNEL_BUILD) \
	    -D channel_report=$(BUILD)/signoff/feu_channel/report.json --out $(BUILD)/signoff/kolding_feu \
	    -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Wall time of each stage of the last make signoff run, from its step log
# and the closing line of each stage's log
signoff-times:
	python3 scripts/stage_times.py $(BUILD) $(CHANNEL_BUILD) $(TOP_BUILD)
