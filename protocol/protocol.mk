# ----------------------------------------------------------------------
# protocol.mk    Model checking of the bank protocols
# ----------------------------------------------------------------------

MODEL_DIR     := $(BUILD)/protocol
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CHECK   := MODEL_DIR=$(MODEL_DIR) MODEL_THREADS=$(MODEL_THREADS) \
                 MODEL_TIMEOUT=$(MODEL_TIMEOUT) protocol/check.sh

MESSAGE       := protocol/torp_message.m
COALESCER     := protocol/torp_coalescer.m

# Every run must give its expected result, failures of the fault runs
# included, or make stops.
model:
	@rm -f $(MODEL_DIR)/summary.txt
	@mkdir -p $(MODEL_DIR)

	@# messages
	@$(MODEL_CHECK) message $(MESSAGE) pass
	@$(MODEL_CHECK) message_withhold $(MESSAGE) 'fail:"drain completes" violated' \
	  WITHHOLD_GRANTS_IN_DRAIN=true
	@$(MODEL_CHECK) message_unfair $(MESSAGE) 'fail:entry owed to an earlier refused tile' \
	  FAIR_GRANTS=false

	@# coalescer pipeline
	@$(MODEL_CHECK) coalescer $(COALESCER) pass
	@$(MODEL_CHECK) coalescer_withhold $(COALESCER) 'fail:tile refused for a third rotation' \
	  WITHHOLD_GRANTS_IN_DRAIN=true
	@$(MODEL_CHECK) coalescer_unfair $(COALESCER) 'fail:tile refused for a third rotation' \
	  FAIR_GRANTS=false
	@$(MODEL_CHECK) coalescer_no_bypass $(COALESCER) 'fail:one entry per row' \
	  LOOKUP_PREVIOUS_ENTRY=false
	@$(MODEL_CHECK) coalescer_late_merge $(COALESCER) 'fail:no contribution lost or doubled' \
	  MERGE_IN_WRITE_CYCLE=true

	@# steady grant rate
	@$(MODEL_CHECK) rate_4_hit $(COALESCER) 'period:GGGG--' \
	  RATE_TRACE=40 ROWS=1
	@$(MODEL_CHECK) rate_4_miss $(COALESCER) 'period:GG--' \
	  RATE_TRACE=40 ROWS=8
	@$(MODEL_CHECK) rate_6_hit $(COALESCER) 'period:G' \
	  RATE_TRACE=40 ROWS=1 ENTRIES=6

	@# grant six cycles ahead of the coalescer input register
	@$(MODEL_CHECK) coalescer_advance6 $(COALESCER) pass \
	  GRANT_ADVANCE=6 WAIT_LIMIT=3
	@$(MODEL_CHECK) rate_advance6_4_miss $(COALESCER) 'period:GG--GG----' \
	  RATE_TRACE=60 ROWS=8 GRANT_ADVANCE=6 WAIT_LIMIT=8
	@$(MODEL_CHECK) rate_advance6_5_miss $(COALESCER) 'period:GG--' \
	  RATE_TRACE=48 ROWS=8 GRANT_ADVANCE=6 WAIT_LIMIT=8 ENTRIES=5
	@$(MODEL_CHECK) rate_advance6_8_hit $(COALESCER) 'period:G' \
	  RATE_TRACE=40 ROWS=1 GRANT_ADVANCE=6 ENTRIES=8
