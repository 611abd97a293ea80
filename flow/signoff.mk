# ------------------------------------------------------------------------
# signoff.mk: full sign-off of both levels and the hand-off views
# ------------------------------------------------------------------------

VIEWS_DIR := $(BUILD)/views

SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?= --record

.PHONY: signoff signoff-channel signoff-top views views-channel views-top

# Every level is built to GDS and judged. The partition's sign-off runs
# beside the top's flow, which needs only the partition's views. A failing
# run does not stop the next one, so one pass shows every miss, and the
# target fails at the end.
signoff:
	$(MAKE) --no-print-directory channel-final channel-views
	status=0; \
	$(MAKE) --no-print-directory -j2 signoff-channel top-final || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory own-checks  || status=1; \
	exit $$status

signoff-channel: channel-final channel-views
	signoff run signoff/feu_channel.toml -D build=$(CHANNEL_BUILD) --out $(BUILD)/signoff/feu_channel \
	    -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: top-final
	signoff run signoff/kolding_feu.toml -D build=$(TOP_BUILD) -D channel=$(CHANNEL_BUILD) \
	    -D channel_report=$(BUILD)/signoff/feu_channel/report.json --out $(BUILD)/signoff/kolding_feu \
	    -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------

views: views-channel views-top

views-channel: channel-final channel-views
	mkdir -p $(VIEWS_DIR)/feu_channel
	cp $(CHANNEL_BUILD)/final/feu_channel.gds $(CHANNEL_BUILD)/final/feu_channel.v \
	   $(CHANNEL_BUILD)/final/feu_channel.spef $(CHANNEL_BUILD)/final/feu_channel.def \
	   $(CHANNEL_VIEWS) constraints/feu_channel_func.sdc constraints/feu_channel_shift.sdc \
	   $(VIEWS_DIR)/feu_channel/

views-top: top-final top-views
	mkdir -p $(VIEWS_DIR)/kolding_feu
	cp $(TOP_BUILD)/final/kolding_feu.gds $(TOP_BUILD)/final/kolding_feu.v \
	   $(TOP_BUILD)/final/kolding_feu.spef $(TOP_BUILD)/final/kolding_feu.def \
	   $(TOP_VIEWS) constraints/kolding_feu_func.sdc constraints/kolding_feu_shift.sdc \
	   $(VIEWS_DIR)/kolding_feu/

# One corner per session, as for the partition
TOP_VIEWS := $(TOP_BUILD)/views/kolding_feu.lef \
             $(foreach corner,ss tt ff,$(TOP_BUILD)/views/kolding_feu_$(corner).lib)

.PHONY: top-views
top-views: $(TOP_VIEWS)

$(TOP_BUILD)/views/kolding_feu_%.lib: $(TOP_BUILD)/final/kolding_feu.odb constraints/kolding_feu_func.sdc \
                                      $(TOP_SCRIPTS)/views.tcl $(CHANNEL_VIEWS)
	mkdir -p $(@D)
	set -o pipefail; TOP_BUILD=$(TOP_BUILD) CHANNEL_VIEW_DIR=$(CHANNEL_BUILD)/views CORNER=$(shell echo $* | tr a-z A-Z) \
	    openroad -exit -no_init -no_splash -threads 4 $(TOP_SCRIPTS)/views.tcl 2>&1 | tee $(@D)/views_$*.log

$(TOP_BUILD)/views/kolding_feu.lef: $(TOP_BUILD)/views/kolding_feu_ss.lib
