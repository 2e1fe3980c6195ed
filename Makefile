# ----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of Kyneton-RTW
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
BUILD      := build
SIGNOFF    := signoff run signoff/kyneton_rtw.toml

.PHONY: all ci ci-signoff ci-early signoff clean

all: handoff

include tb/bench.mk
include model/model.mk
include flow/flow.mk
include flow/pdn_scan.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: ci-signoff ci-flow ci-early check-floorplan

ci-signoff:
	$(SIGNOFF) --only lock,design,bench,mutants

ci-early: ci-flow
	$(SIGNOFF) --early $(CI_PLACED_ODB)

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

signoff: handoff scan-flush
	$(SIGNOFF)

clean:
	rm -rf $(BUILD)/*
