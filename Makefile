# ------------------------------------------------------------------------------
# Makefile
# Build, test and sign-off entry points of the amo block
# ------------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
CONFIG       := signoff/amo.toml
SIGNOFF_JOBS ?= 8

.PHONY: all bench bench-contexts mutants model early ci signoff own-checks test-checks lock clean

all: bench

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

# Every bench run at the smallest legal NUM_CONTEXTS, on a copy of the sources
bench-contexts:
	python3 scripts/bench_contexts.py --contexts 24 --work build/bench_contexts_24 -j $(SIGNOFF_JOBS)

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/mutants

model:
	model/run.sh

# ------------------------------------------------------------------------------
# Implementation
# ------------------------------------------------------------------------------

-include flow/flow.mk
-include flow/views.mk

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

-include scripts/sim_checks.mk
-include scripts/sta_checks.mk

# Every check runs even when an earlier one fails
own-checks:
	@failed=""; \
	for check in check-floorplan check-scan-shift check-reset-x check-slvt check-rc-correlation \
	             check-stage-margins check-clock-slew; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed in:$$failed"; exit 1; fi; \
	echo "own-checks: passed"

# Each check must fail on its own bad case
test-checks:
	@failed=""; \
	for test in test-check-floorplan test-check-scan-shift test-check-reset-x test-check-slvt \
	            test-check-rc-correlation test-check-stage-margins test-check-clock-slew test-views-check; do \
	  $(MAKE) --no-print-directory $$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "test-checks: failed in:$$failed"; exit 1; fi; \
	echo "test-checks: passed"

# ------------------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------------------

ci:
	.ci/run

# From a clean checkout to the block's GDS, its hand-off views, the sign-off
# command on it and the own checks. Every part after the flow runs even when
# one fails.
signoff:
	$(MAKE) finish
	@failed=""; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/amo || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed in:$$failed"; exit 1; fi; \
	echo "signoff: passed"

clean:
	rm -rf build/*
