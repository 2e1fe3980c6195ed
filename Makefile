# ----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of Kyneton-RTW
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
BUILD      := build
# Sign-off runs on a fixed thread count, so that its runs repeat exactly
SIGNOFF    := signoff run signoff/kyneton_rtw.toml -j 8

.PHONY: all ci ci-signoff ci-early check-signoff-flow signoff clean

all: handoff

include tb/bench.mk
include model/model.mk
include flow/flow.mk
include flow/pdn_scan.mk
include scripts/checks.mk
include eco/eco.mk
include eco/c1/c1.mk
include eco/c1/layout.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: ci-signoff ci-flow ci-early check-floorplan ci-c1 check-signoff-flow

# Coverage joined at RTL freeze. The sign-off checks and the flow run side
# by side under make -j2.
ci-signoff:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants

ci-early: ci-flow
	$(SIGNOFF) --early $(CI_PLACED_ODB)

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# Each branch runs its steps in order and goes on after a failed one, so
# that one miss does not hide the others. The revisions' ECO stages (revision
# B, then change C1 on the base and on revision B) run one after another,
# since each router needs most of the machine's memory, and beside the
# base's sign-off and checks. Each configuration's sign-off, scan flush and
# own checks then run in a branch of their own. A step that passed is kept
# with a stamp of the commit and of the final database that it reads, and a make
# signoff restarted at the same commit takes it as done. Each step's wall
# time goes to build/signoff_times.txt.
STEP_TIMES  := $(BUILD)/signoff_times.txt
STEP_STAMPS := $(BUILD)/signoff_steps
RESULTS_OF   = build/flow/results/asap7/kyneton_rtw/$(1)

# $(1): command, $(2): step name, $(3): variant whose final database it reads
define step
	key=$$({ git rev-parse HEAD 2>/dev/null || echo no-commit; \
	         sha256sum $(call RESULTS_OF,$(3))/6_final.odb 2>/dev/null; } | sha256sum | cut -c1-16); \
	  stamp=$(STEP_STAMPS)/$$(echo "$(strip $(2))" | tr ' ' _).$$key; \
	  if [ -e $$stamp ]; then \
	    echo "0 s  done before  $(strip $(2))" >> $(STEP_TIMES); \
	  else \
	    start=$$(date +%s); $(1); result=$$?; \
	    echo "$$(( $$(date +%s) - start )) s  $$([ $$result -eq 0 ] && echo ok || echo failed)  $(strip $(2))" >> $(STEP_TIMES); \
	    [ $$result -eq 0 ] && mkdir -p $(STEP_STAMPS) && touch $$stamp; \
	  fi
endef

# $(1): configuration, $(2): variant. The checks run in a subshell of their
# own, whose exit ends only them. A variant whose build did not finish has
# no final stamp; its checks are then not run, since their targets would
# build the variant's stages again from synthesis, and the branch fails.
define configuration_checks
	( failed=0; \
	  if [ ! -e $(FLOW_WORK)/stamps/$(2)/final.done ]; then \
	    echo "no finished build of variant $(2): its sign-off, scan flush and own checks are not run"; \
	    echo "0 s  not run  checks of $(2)" >> $(STEP_TIMES); \
	    exit 1; \
	  fi; \
	  $(call step,signoff run signoff/$(1).toml -j 8 --record,signoff $(2),$(2)) || failed=1; \
	  $(call step,$(MAKE) --no-print-directory scan-flush FLOW_VARIANT=$(2),scan-flush $(2),$(2)) || failed=1; \
	  $(call step,$(MAKE) --no-print-directory own-checks FLOW_VARIANT=$(2),own-checks $(2),$(2)) || failed=1; \
	  exit $$failed ) > $(BUILD)/signoff_$(2).log 2>&1
endef

# The recipe below with every step replaced by a stand-in: each step runs,
# a failed step fails the target, and a variant whose build failed is not
# checked (tests/signoff_flow/check.sh, about 30 s)
check-signoff-flow:
	tests/signoff_flow/check.sh Makefile $(BUILD)/signoff_flow

signoff: handoff
	@$(ORFS) elapsed > $(BUILD)/stage_times_base.txt 2>&1 || true
	@echo "sign-off steps, from $$(date -u '+%F %T') at $$(git rev-parse --short HEAD 2>/dev/null)" >> $(STEP_TIMES)
	status=0; \
	( failed=0; \
	  $(call configuration_checks,kyneton_rtw,base) || failed=1; \
	  $(call step,$(MAKE) --no-print-directory scan-flush-fault,scan-flush-fault,base) || failed=1; \
	  exit $$failed ) & \
	base_job=$$!; \
	$(call step,$(MAKE) --no-print-directory revb,revb,base) || status=1; \
	$(call step,$(MAKE) --no-print-directory handoff-revb,handoff-revb,revb) || status=1; \
	$(call configuration_checks,kyneton_rtw_revb,revb) & \
	revb_job=$$!; \
	$(call step,$(MAKE) --no-print-directory c1-synth c1,c1,base) || status=1; \
	$(call step,$(MAKE) --no-print-directory handoff-c1,handoff-c1,c1) || status=1; \
	$(call configuration_checks,kyneton_rtw_c1,c1) & \
	c1_job=$$!; \
	$(call step,$(MAKE) --no-print-directory revb-c1,revb-c1,revb) || status=1; \
	$(call step,$(MAKE) --no-print-directory handoff-revb-c1,handoff-revb-c1,revb_c1) || status=1; \
	$(call configuration_checks,kyneton_rtw_revb_c1,revb_c1) || status=1; \
	for job in $$base_job $$revb_job $$c1_job; do wait $$job || status=1; done; \
	for variant in base revb c1 revb_c1; do cat $(BUILD)/signoff_$$variant.log; done; \
	cat $(STEP_TIMES); \
	exit $$status

clean:
	rm -rf $(BUILD)/*
