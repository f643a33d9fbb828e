# MURPHI MODELS

MODEL_BUILD ?= build/model
MODEL_TIME_LIMIT ?= 300
MODEL_THREADS ?= 4
RUMUR ?= rumur
MODEL_CC ?= cc

# Constant edits for the narrower runs and the runs that must fail
model_no_guard := -e 's/^\(  REUSE_GUARD : \)true;/\1false;/'
model_no_aging := -e 's/^\(  AGING : \)true;/\1false;/'
model_one_reset := -e 's/^\(  COMPRESSOR_RESETS : \)2;/\11;/'
model_no_reset := -e 's/^\(  COMPRESSOR_RESETS : \)2;/\10;/'
model_two_slot := -e 's/^\(  FLOW2_SLOT : \)0;/\11;/' -e 's/^\(  GENERATIONS : \)4;/\12;/'
model_no_check := -e 's/^\(  ACK_HAS_CHECK : \)true;/\1false;/'
model_check_no_profile := -e 's/^\(  CHECK_HAS_PROFILE : \)true;/\1false;/'
model_lookup_no_profile := -e 's/^\(  LOOKUP_HAS_PROFILE : \)true;/\1false;/'
model_data_only := -e '/^invariant "order"/,/^  end;/d' -e '/^invariant "ownership"/,/^  end;/d'
model_no_bypass := -e 's/^\(  BYPASS : \)true;/\1false;/'
model_two_in_flight := -e 's/^\(  ONE_NON_LOOKUP_IN_FLIGHT : \)true;/\1false;/'

model_data_error := Assertion failed: .*compressed frame restored from another flow
model_protocol_error := (invariant "(order|ownership)" failed|compressed frame restored from another flow)

# Arguments: run name, source model, expected result (pass or an error
# pattern), constant edits. A run with edits must differ from its source.
define model_run
@set -e; \
	source=model/$(2).m; \
	run=$(MODEL_BUILD)/$(1); \
	sed -e "" $(4) $$source > $$run.m; \
	if [ -n "$(strip $(4))" ] && cmp -s $$source $$run.m; then \
	  echo "MODEL $(1): FAIL (edits changed nothing)"; exit 1; \
	fi; \
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $(5) --output $$run.c $$run.m; \
	$(MODEL_CC) -O2 -mcx16 -o $$run $$run.c -lpthread; \
	status=0; timeout $(MODEL_TIME_LIMIT) $$run > $$run.log 2>&1 || status=$$?; \
	states=$$(grep -m1 'states, ' $$run.log | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "MODEL $(1): FAIL (over $(MODEL_TIME_LIMIT) s)"; exit 1; \
	elif [ '$(3)' = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$run.log; then \
	    echo "MODEL $(1): FAIL, see $$run.log"; exit 1; \
	  fi; \
	  echo "MODEL $(1): pass ($$states)"; \
	else \
	  if [ $$status -ne 1 ] || ! grep -Eq '$(3)' $$run.log; then \
	    echo "MODEL $(1): FAIL, expected counterexample not found, see $$run.log"; exit 1; \
	  fi; \
	  echo "MODEL $(1): counterexample as expected ($$(grep -Em1 '$(3)' $$run.log | sed 's/^[[:space:]]*//'))"; \
	fi
endef

.PHONY: model
model:
	@command -v $(RUMUR) > /dev/null || { echo "MODEL: FAIL (rumur not installed, apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# message model
	$(call model_run,message,message,pass,,off)
	$(call model_run,message_two_slot,message,pass,$(model_two_slot),off)
	$(call model_run,message_one_reset,message,pass,$(model_no_guard) $(model_no_aging) $(model_one_reset),off)
	$(call model_run,message_no_guard,message,$(model_protocol_error),$(model_no_guard) $(model_no_aging),off)
	$(call model_run,message_no_guard_data,message,$(model_data_error),$(model_no_guard) $(model_no_aging) $(model_data_only),off)
	$(call model_run,message_wrap,message,$(model_protocol_error),$(model_no_guard) $(model_no_reset),off)
	$(call model_run,message_wrap_data,message,$(model_data_error),$(model_no_guard) $(model_no_reset) $(model_data_only),off)
	$(call model_run,message_no_check,message,$(model_protocol_error),$(model_no_guard) $(model_no_aging) $(model_one_reset) $(model_no_check),off)
	$(call model_run,message_check_no_profile,message,$(model_protocol_error),$(model_no_guard) $(model_no_aging) $(model_one_reset) $(model_check_no_profile),off)
	$(call model_run,message_lookup_no_profile,message,$(model_data_error),$(model_lookup_no_profile) $(model_data_only),off)

# pipeline model
	$(call model_run,pipeline,pipeline,pass,,stuck)
	$(call model_run,pipeline_no_bypass,pipeline,Assertion failed: .*update lost,$(model_no_bypass),stuck)
	$(call model_run,pipeline_two_in_flight,pipeline,Assertion failed: .*lookup waited two cycles,$(model_two_in_flight),stuck)
