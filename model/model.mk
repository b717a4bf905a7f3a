# =============================================================================
# model.mk : protocol model checks (make model)
# =============================================================================

MODEL_SOURCE := model/murphi
MODEL_BUILD  := build/model
RUMUR        ?= rumur
MODEL_CC     ?= cc
MODEL_FLAGS  := --threads 2

MESSAGES := $(MODEL_SOURCE)/deagg_messages.m
RELEASE  := $(MODEL_SOURCE)/deagg_release.m

# Port configuration of the message model: one user on two ports, four slots in two banks
PORTS_EDIT := s/^  USERS          : 2;/  USERS          : 1;/;s/^  PORTS          : 1;/  PORTS          : 2;/;s/^  BANK_SLOTS     : 1;/  BANK_SLOTS     : 2;/;s/^  SLOTS          : 2;/  SLOTS          : 4;/;s/^  LIST_DEPTH     : 6;/  LIST_DEPTH     : 9;/;s/^  CODEWORDS      : 4;/  CODEWORDS      : 6;/

# model_run NAME SOURCE EDIT EXPECT: EXPECT empty means the run must pass,
# otherwise it must fail with that message.
define model_run
	@mkdir -p $(MODEL_BUILD)
	sed -e '$(3)' $(2) > $(MODEL_BUILD)/$(1).m
	$(RUMUR) $(MODEL_FLAGS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@if [ -z "$(4)" ]; then \
	  /usr/bin/time -f "$(1): %e s" $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 \
	    && grep -q "No error found" $(MODEL_BUILD)/$(1).log \
	    || { echo "$(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; }; \
	else \
	  if $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; then \
	    echo "$(1): FAIL, no counterexample"; exit 1; fi; \
	  grep -q "$(4)" $(MODEL_BUILD)/$(1).log \
	    || { echo "$(1): FAIL, other error, see $(MODEL_BUILD)/$(1).log"; exit 1; }; \
	fi
	@grep -E "^\s+[0-9]+ states, " $(MODEL_BUILD)/$(1).log | tail -1 | sed 's/^\s*/$(1): /'
endef

.PHONY: model model-proofs model-counterexamples

model: model-proofs model-counterexamples

model-proofs:
	$(call model_run,messages_users,$(MESSAGES),,)
	$(call model_run,messages_ports,$(MESSAGES),$(PORTS_EDIT),)
	$(call model_run,release,$(RELEASE),,)

# Each rule as the decisions word it, expected to fail with its message
model-counterexamples:
	$(call model_run,literal_reservation,$(MESSAGES),s/LITERAL_RESERVATION : false/LITERAL_RESERVATION : true/,free slots cover the reservations)
	$(call model_run,literal_slide,$(MESSAGES),$(PORTS_EDIT);s/LITERAL_SLIDE       : false/LITERAL_SLIDE       : true/,release overtook the writes of its codeword)
	$(call model_run,literal_binding,$(MESSAGES),s/LITERAL_BINDING     : false/LITERAL_BINDING     : true/,release of an unbound user)
	$(call model_run,literal_context,$(MESSAGES),s/LITERAL_CONTEXT     : false/LITERAL_CONTEXT     : true/,one lane per user)
	$(call model_run,literal_lost,$(MESSAGES),s/LITERAL_LOST        : false/LITERAL_LOST        : true/,release list overflow)
	$(call model_run,literal_tentative,$(MESSAGES),s/LITERAL_TENTATIVE   : false/LITERAL_TENTATIVE   : true/,every slot can be freed)
	$(call model_run,no_hold_buffer,$(RELEASE),s/^  SLOTS        : 4;/  SLOTS        : 5;/;s/NO_HOLD_BUFFER : false/NO_HOLD_BUFFER : true/,lane list holds another codeword)
