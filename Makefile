# Thurso-RBU build and checks

SIGNOFF_CONFIG := signoff/thurso_rbu.toml
SIGNOFF_THREADS ?= 8

.PHONY: all sim ci ci-function ci-own signoff model clean

all: place

# Function checks of the RTL and bench, by the sign-off tool
sim:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/function

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/ci-function

# Our own checks that need no layout
ci-own:
	scripts/xprop_check.sh
	tests/xprop/lost_reset.sh

# Everything that CI runs on a landing
ci: ci-function ci-own ci-flow

# Whole sign-off run on the final database
signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out build/signoff/full

clean:
	rm -rf build/flow build/signoff build/model build/handoff

-include flow/flow.mk
-include model/murphi/model.mk
-include scripts/check_layout.mk
-include scripts/scan_shift.mk
-include scripts/handoff.mk
