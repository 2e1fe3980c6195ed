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

# Revision B's trial and ECO read only the base's finished databases, so
# they run beside the base's sign-off and checks. Each branch runs its steps
# in order and goes on after a failed one, so that one miss does not hide the
# others. A failed ECO stage leaves revision B without a database, and its
# sign-off then fails as well. Each step's wall time goes to
# build/signoff_times.txt.
SIGNOFF_LOG := $(BUILD)/signoff_base.log
STEP_TIMES  := $(BUILD)/signoff_times.txt

define timed
	start=$$(date +%s); $(1); result=$$?; \
	  echo "$$(( $$(date +%s) - start )) s  $$([ $$result -eq 0 ] && echo ok || echo failed)  $(strip $(2))" >> $(STEP_TIMES); \
	  [ $$result -eq 0 ]
endef

signoff: handoff
	@$(ORFS) elapsed > $(BUILD)/stage_times_base.txt 2>&1 || true
	@echo "sign-off steps" > $(STEP_TIMES)
	status=0; \
	{ base=0; \
	  $(call timed,$(SIGNOFF) --record,signoff base) || base=1; \
	  $(call timed,$(MAKE) --no-print-directory scan-flush,scan-flush base) || base=1; \
	  $(call timed,$(MAKE) --no-print-directory scan-flush-fault,scan-flush-fault) || base=1; \
	  $(call timed,$(MAKE) --no-print-directory own-checks,own-checks base) || base=1; \
	  exit $$base; } > $(SIGNOFF_LOG) 2>&1 & \
	base_job=$$!; \
	$(call timed,$(MAKE) --no-print-directory revb,revb) || status=1; \
	$(call timed,$(MAKE) --no-print-directory handoff-revb,handoff-revb) || status=1; \
	$(ORFS) FLOW_VARIANT=revb elapsed > $(BUILD)/stage_times_revb.txt 2>&1 || true; \
	wait $$base_job || status=1; \
	cat $(SIGNOFF_LOG); \
	$(call timed,$(SIGNOFF_B) --record,signoff revb) || status=1; \
	$(call timed,$(MAKE) --no-print-directory scan-flush FLOW_VARIANT=revb,scan-flush revb) || status=1; \
	$(call timed,$(MAKE) --no-print-directory own-checks FLOW_VARIANT=revb,own-checks revb) || status=1; \
	cat $(STEP_TIMES); \
	exit $$status

clean:
	rm -rf $(BUILD)/*
