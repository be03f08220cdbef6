# MPE block: RTL checks, flow and sign-off

SIGNOFF ?= signoff
CONFIG := signoff/mpe.toml
BUILD := build
JOBS ?= 8

.PHONY: all check bench mutants coverage ci clean

all: bench

# FUNCTION

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(JOBS) --out $(BUILD)/signoff-mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(BUILD)/signoff-coverage

# FLOW

include flow/flow.mk

# CI
# The landing check: function checks, then the flow through placement and the
# checks of the placed database.

check:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(BUILD)/signoff-check
	$(MAKE) place
	$(SIGNOFF) run $(CONFIG) --early $(PLACE_ODB) --out $(BUILD)/signoff-early
	$(MAKE) check-floorplan

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/signoff-* $(BUILD)/flow
