# ------------------------------------------------------------------------
# signoff.mk: full sign-off of both levels
# ------------------------------------------------------------------------

SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?= --record

.PHONY: signoff signoff-channel signoff-top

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
