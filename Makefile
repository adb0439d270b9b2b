# ------------------------------------------------------------------------------
# Makefile
# Build, test and sign-off entry points of the amo block
# ------------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
CONFIG       := signoff/amo.toml
ECO_CONFIG   := signoff/amo_eco.toml
SIGNOFF_JOBS ?= 8

.PHONY: all bench mutants model early ci signoff base-signoff own-checks eco-own-checks test-checks lock clean

all: bench

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

lock:
	signoff lock

bench:
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/mutants

model:
	model/run.sh

# ------------------------------------------------------------------------------
# Implementation
# ------------------------------------------------------------------------------

-include flow/flow.mk
-include flow/views.mk
-include eco/eco.mk

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

-include scripts/sim_checks.mk
-include scripts/sta_checks.mk

# Every check runs even when an earlier one fails
own-checks:
	@failed=""; \
	for check in check-floorplan check-scan-shift check-reset-x check-slvt check-rc-correlation \
	             check-stage-margins; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed in:$$failed"; exit 1; fi; \
	echo "own-checks: passed"

# Each check must fail on its own bad case
test-checks:
	@failed=""; \
	for test in test-check-floorplan test-check-scan-shift test-check-reset-x test-check-slvt \
	            test-check-rc-correlation test-check-stage-margins test-views-check; do \
	  $(MAKE) --no-print-directory $$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "test-checks: failed in:$$failed"; exit 1; fi; \
	echo "test-checks: passed"

# ------------------------------------------------------------------------------
# Continuous integration and sign-off
# ------------------------------------------------------------------------------

ci:
	.ci/run

# From a clean checkout to the ECO block's GDS, its hand-off views, the
# sign-off command on it and the own checks on the base and the ECO block.
# Every part after the flow runs even when one fails.
signoff:
	$(MAKE) eco-finish
	@failed=""; \
	$(MAKE) --no-print-directory eco-views || failed="$$failed eco-views"; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/amo-eco || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory eco-own-checks || failed="$$failed eco-own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: failed in:$$failed"; exit 1; fi; \
	echo "signoff: passed"

# The base block alone, release 1.2, with its views in build/views_base
base-signoff:
	$(MAKE) finish
	@failed=""; \
	$(MAKE) --no-print-directory views VIEWS_DIR=$(CURDIR)/build/views_base || failed="$$failed views"; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/amo || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "base-signoff: failed in:$$failed"; exit 1; fi; \
	echo "base-signoff: passed"

# Checks of the ECO block's own netlist and cell mix. Floorplan, RC
# correlation and stage margins are the base block's, which the ECO keeps.
eco-own-checks:
	@failed=""; \
	for check in check-scan-shift check-reset-x check-slvt; do \
	  $(MAKE) --no-print-directory $$check NETLIST=$(ECO_RESULTS)/6_final.v \
	    SLVT_DESIGN=$(ECO_RESULTS)/6_final.odb CHECKS_DIR=build/checks_eco STA_CHECKS=build/checks_eco \
	    || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-own-checks: failed in:$$failed"; exit 1; fi; \
	echo "eco-own-checks: passed"

clean:
	rm -rf build/*
