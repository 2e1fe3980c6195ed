# ----------------------------------------------------------------------------
# eco.mk
# Revision B, an ECO on the routed base
# ----------------------------------------------------------------------------

REVB_VARIANT   := revb
REVB_RESULTS   := $(FLOW_WORK)/results/asap7/kyneton_rtw/$(REVB_VARIANT)
REVB_WORK      := build/eco
REVB_THREADS   := 14

# The base's routed database and its parasitics, whatever variant is being
# built. Another routed database can stand in for a trial (REVB_BASE_ODB=...
# REVB_BASE_SPEF=...). Timing takes a SPEF for each corner, sign-off's own
# extraction where one is given.
REVB_BASE      := $(FLOW_WORK)/results/asap7/kyneton_rtw/base
REVB_BASE_ODB  ?= $(REVB_BASE)/6_final.odb
REVB_BASE_SPEF ?= $(REVB_BASE)/6_final.spef
REVB_SPEF_SLOW ?= $(REVB_BASE_SPEF)
REVB_SPEF_FAST ?= $(REVB_BASE_SPEF)
ECO_STAGE_TCL  ?= flow/scripts/eco_route.tcl

REVB_EDIT      := eco/revb_edit.tcl eco/revb_pins.tcl
REVB_SDC       := eco/func.sdc eco/shift.sdc

.PHONY: revb revb-trial revb-measure revb-criteria revb-criteria-fault check-revb-budgets check-revb-budgets-fault

# ============================================================================
# ECO
# ============================================================================

# The ECO stage runs the edit script on the base's final database in a
# variant of its own, reroutes what changed, and makes the final stage and
# the GDS from it. Its report (5_4_eco.rpt) counts the disturbed instances.
# The trial and the port timing run on the same final base first, so that
# the figures the ECO is judged by are the base's own.
#
# The revision is redone only when the base's final database, its
# parasitics or an input of the stage has changed, so that a restarted make
# signoff takes a finished revision B as it is.
REVB_STAMPS    := $(FLOW_WORK)/stamps/$(REVB_VARIANT)
REVB_INPUTS     = $(REVB_BASE_ODB) $(REVB_BASE_SPEF) $(REVB_EDIT) $(REVB_SDC) eco/trial.tcl eco/measure.tcl \
                  eco/eco.mk flow/eco.mk flow/hold.mk flow/config.mk:Hold_repair flow/scripts/eco_route.tcl \
                  flow/scripts/eco_spacing.tcl flow/scripts/eco_rule_wires.tcl flow/scripts/hold_extract.tcl \
                  flow/scripts/hold_repair.tcl flow/scripts/hold_groups.tcl

$(REVB_STAMPS)/revb.sum: $(FLOW_STAMPS)/final.done FORCE
	$(call checksum,$(REVB_INPUTS))

$(REVB_STAMPS)/revb.done: $(REVB_STAMPS)/revb.sum
	@rm -f $@
	$(MAKE) --no-print-directory revb-trial revb-measure revb-criteria revb-criteria-fault
	$(MAKE) --no-print-directory eco FLOW_VARIANT=$(REVB_VARIANT) FROM=$(FLOW_VARIANT) \
	  ECO_EDIT_TCL=eco/revb_edit.tcl ECO_SDC=$(CURDIR)/eco/func.sdc ECO_THREADS=$(REVB_THREADS)
	@touch $@

revb: $(REVB_STAMPS)/revb.done

# The same stage stopped where detailed routing would start (eco/trial.tcl),
# on a copy of a routed database: pins placed, cells moved and legalized,
# global routing updated, fill placed, disturbed instances listed.
revb-trial:
	@mkdir -p $(REVB_WORK)/trial
	test -s $(REVB_BASE_ODB) -a -s $(REVB_SPEF_SLOW) -a -s $(REVB_SPEF_FAST)
	ECO_INPUT_ODB=$(abspath $(REVB_BASE_ODB)) ECO_SDC=$(CURDIR)/eco/func.sdc \
	  ECO_SPEF_SLOW=$(abspath $(REVB_SPEF_SLOW)) ECO_SPEF_FAST=$(abspath $(REVB_SPEF_FAST)) \
	  ECO_EDIT_TCL=$(CURDIR)/eco/revb_edit.tcl ECO_THREADS=$(REVB_THREADS) ECO_STAGE_TCL=$(abspath $(ECO_STAGE_TCL)) \
	  ECO_TRIAL_ODB=$(CURDIR)/$(REVB_WORK)/trial/trial.odb ECO_TRIAL_REPORT=$(CURDIR)/$(REVB_WORK)/trial/disturbed.txt \
	  $(ORFS) FLOW_VARIANT=revb_trial NUM_CORES=$(REVB_THREADS) run RUN_SCRIPT=$(CURDIR)/eco/trial.tcl \
	    RUN_LOG_NAME_STEM=revb_trial > $(REVB_WORK)/trial/trial.log 2>&1
	@grep '^revb' $(REVB_WORK)/trial/trial.log
	test -s $(REVB_WORK)/trial/trial.odb

# ============================================================================
# Timing of the port paths
# ============================================================================

# The base's database with its SPEF under the base's and revision B's
# constraints, with the table-port pins moved alone, and the trial's
# database, each at the slow and the fast corner. Nets that a move changed
# are timed with placement estimates.
REVB_MEASURE = MEASURE_ODB=$(abspath $(2)) MEASURE_SDC=$(1) MEASURE_WORK=$(REVB_WORK)/measure $(3) \
               openroad -no_init -no_splash -threads 1 -exit eco/measure.tcl

revb-measure:
	@test -s $(REVB_WORK)/trial/trial.odb || { echo "no trial database: run make revb-trial first"; exit 1; }
	@mkdir -p $(REVB_WORK)/measure
	@rm -f $(REVB_WORK)/measure/*.log
	@grep '^net ' $(REVB_WORK)/trial/disturbed.txt | cut -d' ' -f2- > $(REVB_WORK)/measure/trial_nets.txt
	@for corner in slow fast; do \
	  if [ $$corner = slow ]; then spef=$(abspath $(REVB_SPEF_SLOW)); else spef=$(abspath $(REVB_SPEF_FAST)); fi; \
	  export MEASURE_SPEF=$$spef; \
	  $(call REVB_MEASURE,constraints/func.sdc,$(REVB_BASE_ODB),MEASURE_CORNER=$$corner) \
	    > $(REVB_WORK)/measure/base_func_$$corner.log 2>&1 & \
	  $(call REVB_MEASURE,eco/func.sdc,$(REVB_BASE_ODB),MEASURE_CORNER=$$corner) \
	    > $(REVB_WORK)/measure/revb_func_$$corner.log 2>&1 & \
	  $(call REVB_MEASURE,eco/shift.sdc,$(REVB_BASE_ODB),MEASURE_CORNER=$$corner) \
	    > $(REVB_WORK)/measure/revb_shift_$$corner.log 2>&1 & \
	  $(call REVB_MEASURE,eco/func.sdc,$(REVB_BASE_ODB),MEASURE_CORNER=$$corner MEASURE_EDIT=eco/revb_pins.tcl) \
	    > $(REVB_WORK)/measure/pins_func_$$corner.log 2>&1 & \
	  wait; \
	  for mode in func shift; do \
	    $(call REVB_MEASURE,eco/$$mode.sdc,$(REVB_WORK)/trial/trial.odb,MEASURE_CORNER=$$corner \
	      MEASURE_ESTIMATED=$(REVB_WORK)/measure/trial_nets.txt) > $(REVB_WORK)/measure/trial_$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
	@for log in $(REVB_WORK)/measure/*.log; do \
	  echo "== $$(basename $$log .log)"; sed -n '/^corner/,/^slew/{/^result/!p}' $$log; \
	  grep -q '^slew violations' $$log || { echo "no result in $$log"; exit 1; }; \
	done
	@for run in base_func revb_func pins_func revb_shift trial_func trial_shift; do \
	  echo "== $$run, worst slack in ps"; \
	  cat $(REVB_WORK)/measure/$${run}_slow.log $(REVB_WORK)/measure/$${run}_fast.log | awk -F'|' \
	    '/^result/ { key = $$3; if (!(key in seen)) { seen[key] = 1; order[++count] = key } \
	                 value[key, $$2, "setup"] = $$4; value[key, $$2, "hold"] = $$5 } \
	     END { printf "%-18s %9s %9s %9s\n", "group", "setup SS", "hold SS", "hold FF"; \
	           for (i = 1; i <= count; i++) { key = order[i]; \
	             printf "%-18s %9s %9s %9s\n", key, value[key, "SS", "setup"], value[key, "SS", "hold"], value[key, "FF", "hold"] } }'; \
	done

# ============================================================================
# Acceptance of the trial
# ============================================================================

# The criteria of the specification, section 18.7, on the trial's table-port
# groups in both modes: setup at SS at least +40 ps, hold at SS and at FF at
# least +15 ps. A missing result line fails, and so does a slack that is not
# a number. The ECO stage runs only after this passes.
REVB_CRITERIA_LOGS ?= $(foreach mode,func shift,$(foreach corner,slow fast,$(REVB_WORK)/measure/trial_$(mode)_$(corner).log))

revb-criteria:
	@awk -F'|' \
	  'function check(what, value, bound) { \
	     if (value !~ /^-?[0-9]+(\.[0-9]+)?$$/) { printf "FAIL  %s: no figure (%s)\n", what, value; bad++; return } \
	     if (value + 0 < bound) { printf "FAIL  %s: %+.1f ps, bound %+.1f ps\n", what, value, bound; bad++ } \
	     else printf "PASS  %s: %+.1f ps, bound %+.1f ps\n", what, value, bound } \
	   FNR == 1 { mode = FILENAME; sub(/.*trial_/, "", mode); sub(/_.*/, "", mode) } \
	   /^result\|/ && $$3 ~ /^table (inputs|outputs)$$/ { \
	     seen[$$2, $$3]++; \
	     if ($$2 == "SS") check($$3 " setup at SS, " mode, $$4, 40); \
	     check($$3 " hold at " $$2 ", " mode, $$5, 15) } \
	   END { \
	     for (c = 1; c <= 2; c++) for (g = 1; g <= 2; g++) { \
	       corner = (c == 1) ? "SS" : "FF"; group = (g == 1) ? "table inputs" : "table outputs"; \
	       if (seen[corner, group] != 2) { printf "FAIL  %s at %s: %d of 2 mode results\n", group, corner, seen[corner, group]; bad++ } } \
	     print (bad ? "REVB CRITERIA FAIL" : "REVB CRITERIA PASS"); exit (bad ? 1 : 0) }' \
	  $(REVB_CRITERIA_LOGS)

# Run 14's trial, before the port buffer of tbl_resp_valid was resized, had
# +33.2 ps of setup at SS on the table inputs. The fault lowers the table
# inputs' setup figure of the trial's SS log to run 14's, below the bound,
# and expects the check to fail on it alone.
REVB_CRITERIA_FAULT := $(REVB_WORK)/criteria_fault

revb-criteria-fault:
	@rm -rf $(REVB_CRITERIA_FAULT) && mkdir -p $(REVB_CRITERIA_FAULT)
	cp $(REVB_CRITERIA_LOGS) $(REVB_CRITERIA_FAULT)/
	sed -i 's/^result|SS|table inputs|[^|]*|/result|SS|table inputs|33.2|/' $(REVB_CRITERIA_FAULT)/trial_func_slow.log
	grep -q '^result|SS|table inputs|33.2|' $(REVB_CRITERIA_FAULT)/trial_func_slow.log
	! $(MAKE) --no-print-directory revb-criteria \
	  REVB_CRITERIA_LOGS="$(addprefix $(REVB_CRITERIA_FAULT)/,$(notdir $(REVB_CRITERIA_LOGS)))" \
	  > $(REVB_CRITERIA_FAULT)/check.log 2>&1
	cat $(REVB_CRITERIA_FAULT)/check.log
	grep -q '^FAIL  table inputs setup at SS, func: +33.2 ps' $(REVB_CRITERIA_FAULT)/check.log
	test "$$(grep -c '^FAIL' $(REVB_CRITERIA_FAULT)/check.log)" -eq 1
