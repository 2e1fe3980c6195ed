# ----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of Kyneton-RTW
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
BUILD      := build
# Sign-off runs on a fixed thread count, so that its runs repeat exactly
SIGNOFF    := signoff run signoff/kyneton_rtw.toml -j 8
SIGNOFF_B  := signoff run signoff/kyneton_rtw_revb.toml -j 8

.PHONY: all ci ci-signoff ci-early signoff clean

all: handoff

include tb/bench.mk
include model/model.mk
include flow/flow.mk
include flow/pdn_scan.mk
include scripts/checks.mk
include eco/eco.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: ci-signoff ci-flow ci-early check-floorplan

# Coverage joined at RTL freeze. The sign-off checks and the flow run side
# by side under make -j2.
ci-signoff:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants

ci-early: ci-flow
	$(SIGNOFF) --early $(CI_PLACED_ODB)

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# The base first, then revision B, which the ECO makes from the base's routed
# database. For each, the command first and then the project's own checks,
# so that one miss does not hide the others. A failed ECO stage leaves
# revision B without a database, and its sign-off then fails as well.
signoff: handoff
	status=0; \
	$(SIGNOFF) --record || status=1; \
	$(MAKE) --no-print-directory scan-flush || status=1; \
	$(MAKE) --no-print-directory scan-flush-fault || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory revb || status=1; \
	$(MAKE) --no-print-directory handoff-revb || status=1; \
	$(SIGNOFF_B) --record || status=1; \
	$(MAKE) --no-print-directory scan-flush FLOW_VARIANT=revb || status=1; \
	$(MAKE) --no-print-directory own-checks FLOW_VARIANT=revb || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
