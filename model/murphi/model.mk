# Murphi models of the entry protocol and the bank pipeline, checked with rumur

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CC := gcc -std=c11 -O2 -mcx16

# verifier from a model: $(1) model file, $(2) name, $(3) deadlock detection
define model_build
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(3) --output $(MODEL_BUILD)/$(2).c $(1)
	$(MODEL_CC) -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
endef

# The model must finish in time with no error, and every cover must be hit.
define model_pass
	$(call model_build,$(1),$(2),$(3))
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$(2).log; echo "$(2): FAILED"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$(2).log
	@grep -E "states, [0-9]+ rules fired" $(MODEL_BUILD)/$(2).log | sed 's/^[[:space:]]*/$(2): /'
endef

# A copy of a model with one rule changed must fail with the given message:
# $(1) sed script, $(2) model, $(3) name, $(4) deadlock detection, $(5) message
define model_fail
	sed '$(1)' $(MODEL_SOURCE)/$(2).m > $(MODEL_BUILD)/$(3).m
	! cmp -s $(MODEL_SOURCE)/$(2).m $(MODEL_BUILD)/$(3).m
	$(call model_build,$(MODEL_BUILD)/$(3).m,$(3),$(4))
	! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(3) > $(MODEL_BUILD)/$(3).log 2>&1
	grep -q "1 error(s) found" $(MODEL_BUILD)/$(3).log
	grep -q "$(5)" $(MODEL_BUILD)/$(3).log
	@echo "$(3): fails as it must ($(5))"
endef

.PHONY: model model-entry model-bank model-negative

model: model-entry model-bank model-negative

$(MODEL_BUILD):
	mkdir -p $@

model-entry: | $(MODEL_BUILD)
	$(call model_pass,$(MODEL_SOURCE)/rbu_entry.m,rbu_entry,stuck)

model-bank: | $(MODEL_BUILD)
	$(call model_pass,$(MODEL_SOURCE)/rbu_bank.m,rbu_bank,stuttering)

# replay on the free pulse, a hold shorter than the way to the port, no row bypass
model-negative: | $(MODEL_BUILD)
	$(call model_fail,s/^  PARK_WATCHES_RESERVATION: true;/  PARK_WATCHES_RESERVATION: false;/,rbu_entry,rbu_entry_pulse,stuck,deadlock)
	$(call model_fail,s/^  PARK_WATCHES_RESERVATION: true;/  PARK_WATCHES_RESERVATION: false;/,rbu_bank,rbu_bank_pulse,stuttering,deadlock)
	$(call model_fail,s/^  SLOT_HOLD: 8;/  SLOT_HOLD: 1;/,rbu_bank,rbu_bank_short_hold,stuttering,slot still carries its copy)
	$(call model_fail,s/if write_register.valid & write_register.row = row_index then/if false then/,rbu_bank,rbu_bank_no_bypass,stuttering,misses an earlier update)
