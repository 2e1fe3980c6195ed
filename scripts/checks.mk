# ----------------------------------------------------------------------------
# checks.mk
# Own checks of the targets that sign-off does not measure
# ----------------------------------------------------------------------------

CHECK_DIR       := build/checks/$(or $(FLOW_VARIANT),base)
CHECK_RESULTS   := $(or $(FLOW_RESULTS),build/flow/results/asap7/kyneton_rtw/base)
CHECK_OPENROAD  := openroad -no_init -no_splash -exit -threads 4
CHECK_MAKE      := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CLOCK_TREE_ODB  ?= $(CHECK_RESULTS)/4_cts.odb $(CHECK_RESULTS)/6_final.odb
CLOCK_FAULT_ODB ?= $(CHECK_RESULTS)/4_cts.odb
SLVT_ODB        ?= $(CHECK_RESULTS)/6_final.odb
FINAL_CHECK_ODB ?= $(CHECK_RESULTS)/6_final.odb

# Revision B (make own-checks FLOW_VARIANT=revb) is judged with its own
# constraints and table-port side, and against the base's routed database.
# Its 4_cts.odb is the base's own copy. Change C1 on either revision
# (variants c1 and revb_c1) is judged as its revision, with the four-state
# simulation on the patched RTL.
REVB_CHECK      := $(filter revb revb_c1,$(FLOW_VARIANT))
C1_CHECK        := $(filter c1 revb_c1,$(FLOW_VARIANT))
CHECK_SDC       ?= $(if $(REVB_CHECK),eco/func.sdc,constraints/func.sdc)
TABLE_PORT_SIDE ?= $(if $(REVB_CHECK),east,north)
BASE_CHECK_ODB  ?= $(if $(REVB_CHECK)$(C1_CHECK),build/flow/results/asap7/kyneton_rtw/base/6_final.odb)

FOURSTATE_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FOURSTATE_MORE  := $(sort $(wildcard models/*.v)) tb/cells/ICGx1_ASAP7_75t_R.v tests/fourstate/fourstate_tb.sv
FOURSTATE_FLAGS := -g2012 -s fourstate_tb

OWN_CHECKS      := check-floorplan-final check-clock-tree check-slvt $(if $(C1_CHECK),c1-fourstate,fourstate) \
                   check-hold check-clock-spacing \
                   check-handoff-sdc check-clock-tree-fault check-slvt-fault fourstate-fault check-hold-fault \
                   check-clock-spacing-fault check-handoff-sdc-fault check-pin-order-lef-fault \
                   $(if $(REVB_CHECK),check-revb-budgets check-revb-budgets-fault check-revb-floorplan-fault) \
                   $(if $(filter revb,$(FLOW_VARIANT)),eco-shapes-fault)

.PHONY: own-checks $(OWN_CHECKS)

# Every check runs, and the target fails if one did
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(CHECK_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# ============================================================================
# Floorplan
# ============================================================================

# The floorplan and scan targets again on the routed database, where the
# layer check also reads the wires. CI runs the same script on the placed
# database, with its deliberate fault (flow.mk).
check-floorplan-final:
	@mkdir -p $(CHECK_DIR)/floorplan
	@PLACED_ODB=$(FINAL_CHECK_ODB) TABLE_PORT_SIDE=$(TABLE_PORT_SIDE) BASE_ODB=$(BASE_CHECK_ODB) \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan/final.log 2>&1; \
	status=$$?; \
	grep -E '^(ok|FAIL) ' $(CHECK_DIR)/floorplan/final.log; \
	grep -q '^FLOORPLAN CHECK PASSED' $(CHECK_DIR)/floorplan/final.log && test $$status -eq 0

# ============================================================================
# Clock tree
# ============================================================================

# Each database at the slow and the fast corner, one corner a session
check-clock-tree:
	@mkdir -p $(CHECK_DIR)/clock_tree
	@failed=0; \
	for odb in $(CLOCK_TREE_ODB); do \
	  for corner in slow fast; do \
	    log=$(CHECK_DIR)/clock_tree/$$(basename $$odb .odb)_$$corner.log; \
	    CLOCK_ODB=$$odb CLOCK_CORNER=$$corner CLOCK_SDC=$(CHECK_SDC) \
	      $(CHECK_OPENROAD) scripts/check_clock_tree.tcl > $$log 2>&1 || failed=1; \
	    sed -n '/^\(database\|no\|unknown\) /,$$p' $$log; \
	    grep -q '^CLOCK TREE \(PASS\|FAIL\)' $$log || { tail -5 $$log; failed=1; }; \
	  done; \
	done; \
	test $$failed -eq 0

# Deliberate fault: bank 0's payload SRAM clocked through ten added buffers
# in a copy of the database. The check must fail at the slow corner, with
# that SRAM's clock pin as the latest.
check-clock-tree-fault:
	@mkdir -p $(CHECK_DIR)/clock_tree_fault
	FAULT_IN=$(CLOCK_FAULT_ODB) FAULT_OUT=$(CHECK_DIR)/clock_tree_fault/fault.odb \
	  $(CHECK_OPENROAD) scripts/check_clock_tree_fault.tcl > $(CHECK_DIR)/clock_tree_fault/build.log 2>&1
	grep '^Deliberate fault' $(CHECK_DIR)/clock_tree_fault/build.log
	! CLOCK_ODB=$(CHECK_DIR)/clock_tree_fault/fault.odb CLOCK_CORNER=slow \
	  $(CHECK_OPENROAD) scripts/check_clock_tree.tcl > $(CHECK_DIR)/clock_tree_fault/check.log 2>&1
	sed -n '/^\(database\|no\|unknown\) /,$$p' $(CHECK_DIR)/clock_tree_fault/check.log
	grep -q '^CLOCK TREE FAIL' $(CHECK_DIR)/clock_tree_fault/check.log
	grep -q '^latency max .* at u_lookup/g_bank.0..u_bank/u_payload/u_sram/clk$$' $(CHECK_DIR)/clock_tree_fault/check.log

# ============================================================================
# Revision B
# ============================================================================

REVB_BUDGET_ODB ?= $(FINAL_CHECK_ODB)

check-revb-budgets:
	tclsh scripts/check_revb_budgets.tcl -database $(REVB_BUDGET_ODB) -base constraints -revb eco \
	  -out $(CHECK_DIR)/revb_budgets

# Deliberate fault: a copy of revision B's constraints with the request
# budget at 545 ps. The check must fail on the request inputs alone.
REVB_BUDGET_FAULT := $(CHECK_DIR)/revb_budgets_fault

check-revb-budgets-fault:
	@rm -rf $(REVB_BUDGET_FAULT) && mkdir -p $(REVB_BUDGET_FAULT)/constraints $(REVB_BUDGET_FAULT)/eco
	cp constraints/func.sdc constraints/shift.sdc $(REVB_BUDGET_FAULT)/constraints/
	cp eco/shift.sdc $(REVB_BUDGET_FAULT)/eco/
	sed 's/-max 555 \$$request_inputs/-max 545 $$request_inputs/' eco/func.sdc > $(REVB_BUDGET_FAULT)/eco/func.sdc
	! cmp -s eco/func.sdc $(REVB_BUDGET_FAULT)/eco/func.sdc
	! tclsh scripts/check_revb_budgets.tcl -database $(REVB_BUDGET_ODB) -base constraints \
	  -revb $(REVB_BUDGET_FAULT)/eco -out $(REVB_BUDGET_FAULT)/out > $(REVB_BUDGET_FAULT)/check.log
	cat $(REVB_BUDGET_FAULT)/check.log
	grep -q '^REVB BUDGETS FAIL' $(REVB_BUDGET_FAULT)/check.log
	test "$$(grep -c '^FAIL  func request' $(REVB_BUDGET_FAULT)/check.log)" -eq 5
	test "$$(grep -c '^FAIL' $(REVB_BUDGET_FAULT)/check.log)" -eq 5

# Deliberate fault: the base's own database judged as revision B, with bank
# 0's payload SRAM turned (flow/scripts/floorplan_fault.tcl). The check must
# fail on the table-port side and on the macro against the base.
REVB_FLOORPLAN_FAULT := $(CHECK_DIR)/revb_floorplan_fault

check-revb-floorplan-fault:
	@mkdir -p $(REVB_FLOORPLAN_FAULT)
	FAULT_IN=$(BASE_CHECK_ODB) FAULT_OUT=$(REVB_FLOORPLAN_FAULT)/fault.odb \
	  $(CHECK_OPENROAD) flow/scripts/floorplan_fault.tcl > $(REVB_FLOORPLAN_FAULT)/build.log 2>&1
	! PLACED_ODB=$(REVB_FLOORPLAN_FAULT)/fault.odb TABLE_PORT_SIDE=east BASE_ODB=$(BASE_CHECK_ODB) \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(REVB_FLOORPLAN_FAULT)/check.log 2>&1
	grep -E '^FAIL ' $(REVB_FLOORPLAN_FAULT)/check.log
	grep -q '^FAIL  pins .*tbl_' $(REVB_FLOORPLAN_FAULT)/check.log
	grep -q '^FAIL  macros as base .*g_bank.0..u_bank' $(REVB_FLOORPLAN_FAULT)/check.log

# ============================================================================
# Threshold voltages
# ============================================================================

check-slvt:
	@mkdir -p $(CHECK_DIR)/slvt
	@SLVT_ODB=$(SLVT_ODB) $(CHECK_OPENROAD) scripts/check_slvt.tcl > $(CHECK_DIR)/slvt/check.log 2>&1; \
	status=$$?; \
	sed -n '/^\(database\|no\|unknown\) /,$$p' $(CHECK_DIR)/slvt/check.log; \
	grep -q '^SLVT SHARE PASS' $(CHECK_DIR)/slvt/check.log && test $$status -eq 0

# Deliberate fault: every lookup-pipeline cell with an SLVT twin swapped to
# it in a copy of the database. The check must fail on the share.
check-slvt-fault:
	@mkdir -p $(CHECK_DIR)/slvt_fault
	FAULT_IN=$(SLVT_ODB) FAULT_OUT=$(CHECK_DIR)/slvt_fault/fault.odb \
	  $(CHECK_OPENROAD) scripts/check_slvt_fault.tcl > $(CHECK_DIR)/slvt_fault/build.log 2>&1
	grep '^Deliberate fault' $(CHECK_DIR)/slvt_fault/build.log
	! SLVT_ODB=$(CHECK_DIR)/slvt_fault/fault.odb \
	  $(CHECK_OPENROAD) scripts/check_slvt.tcl > $(CHECK_DIR)/slvt_fault/check.log 2>&1
	sed -n '/^\(database\|no\|unknown\) /,$$p' $(CHECK_DIR)/slvt_fault/check.log
	grep -q '^SLVT SHARE FAIL' $(CHECK_DIR)/slvt_fault/check.log

# ============================================================================
# Four-state simulation
# ============================================================================

# $(1): work folder, $(2): RTL files
define fourstate_run
	@mkdir -p $(1)
	@iverilog $(FOURSTATE_FLAGS) -o $(1)/sim.vvp $(2) $(FOURSTATE_MORE) > $(1)/compile.log 2>&1 \
	  || { grep -v 'constant selects' $(1)/compile.log | head -20; echo "FOURSTATE FAIL: Icarus cannot compile the design"; false; }
	@vvp -n $(1)/sim.vvp > $(1)/sim.log 2>&1; cat $(1)/sim.log
endef

fourstate:
	$(call fourstate_run,$(CHECK_DIR)/fourstate,$(FOURSTATE_RTL))
	@grep -q '^FOURSTATE PASS' $(CHECK_DIR)/fourstate/sim.log

# Deliberate fault: the response queue's occupancy count loses its reset in a
# copy of the RTL, so resp_valid must turn unknown after reset.
FOURSTATE_FAULT := $(CHECK_DIR)/fourstate_fault

fourstate-fault:
	@rm -rf $(FOURSTATE_FAULT) && mkdir -p $(FOURSTATE_FAULT)/rtl
	@cp $(FOURSTATE_RTL) $(FOURSTATE_FAULT)/rtl/
	sed -i "/^ *stored *<= '0;/d" $(FOURSTATE_FAULT)/rtl/krtw_resp_queue.sv
	! cmp -s rtl/krtw_resp_queue.sv $(FOURSTATE_FAULT)/rtl/krtw_resp_queue.sv
	$(call fourstate_run,$(FOURSTATE_FAULT),$(addprefix $(FOURSTATE_FAULT)/,$(FOURSTATE_RTL)))
	@grep -q '^FOURSTATE FAIL' $(FOURSTATE_FAULT)/sim.log
	@grep -q '^unknown resp_valid' $(FOURSTATE_FAULT)/sim.log

# ============================================================================
# ECO stage
# ============================================================================

# The ECO stage's search for changed clock wires (flow/scripts/eco_rule_wires.tcl),
# whose windows the spacing measurement covers, on a deliberately changed
# clock wire of the base's routed database
ECO_SHAPES_ODB ?= build/flow/results/asap7/kyneton_rtw/base/6_final.odb

.PHONY: eco-shapes-fault
eco-shapes-fault:
	@mkdir -p $(CHECK_DIR)/eco_shapes_fault
	FAULT_ODB=$(ECO_SHAPES_ODB) $(CHECK_OPENROAD) flow/scripts/eco_shapes_fault.tcl \
	  > $(CHECK_DIR)/eco_shapes_fault/check.log 2>&1
	grep -E '^(Deliberate fault|changed:)' $(CHECK_DIR)/eco_shapes_fault/check.log
	grep -q '^ECO SHAPES FAULT CAUGHT' $(CHECK_DIR)/eco_shapes_fault/check.log

# ============================================================================
# Hold margins
# ============================================================================

# Port and internal paths against the hold margins of the specification
# (section 14), in each mode at the slow and the fast corner, one session
# each, on the final database with the final stage's extraction
HOLD_PORT_REQUIRED     := 10
HOLD_INTERNAL_REQUIRED := 6
HOLD_CHECK_ODB  ?= $(FINAL_CHECK_ODB)
HOLD_CHECK_SPEF ?= $(CHECK_RESULTS)/6_final.spef
HOLD_CHECK_DIR  ?= $(CHECK_DIR)/hold
HOLD_SDC_DIR    := $(if $(REVB_CHECK),eco,constraints)
HOLD_SDC_MORE   ?=

# Each mode's SDC with the base's file written in where revision B's
# sources it. In mode shift the case analysis on scan_en is lifted: OpenSTA
# passes no clock edge through a clock gate whose SE input is held at 1, so
# the gated registers would go untimed. With scan_en free, every flop is
# timed on its data and on its scan input, which holds every path of mode
# shift.
.PHONY: check-hold check-hold-fault

check-hold:
	@rm -rf $(HOLD_CHECK_DIR) && mkdir -p $(HOLD_CHECK_DIR)
	@test -s $(HOLD_CHECK_ODB) -a -s $(HOLD_CHECK_SPEF) || { echo "HOLD MARGIN FAIL: no database or parasitics"; exit 1; }
	@for mode in func shift; do \
	  sed -e "/^source .*info script.* constraints $$mode.sdc/{r constraints/$$mode.sdc" -e 'd' -e '}' $(HOLD_SDC_DIR)/$$mode.sdc \
	    | sed -e '/^set_case_analysis 1 \[get_ports scan_en\]$$/d' > $(HOLD_CHECK_DIR)/$$mode.sdc; \
	  ! grep -q 'info script' $(HOLD_CHECK_DIR)/$$mode.sdc || exit 1; \
	  $(if $(HOLD_SDC_MORE),cat $(HOLD_SDC_MORE) >> $(HOLD_CHECK_DIR)/$$mode.sdc || exit 1;) \
	done
	@! grep -q 'set_case_analysis 1 \[get_ports scan_en\]' $(HOLD_CHECK_DIR)/shift.sdc
	@for mode in func shift; do \
	  for corner in slow fast; do \
	    HOLD_PORT_REQUIRED=$(HOLD_PORT_REQUIRED) HOLD_INTERNAL_REQUIRED=$(HOLD_INTERNAL_REQUIRED) \
	    CHECK_MODE=$$mode CHECK_SDC=$(CURDIR)/$(HOLD_CHECK_DIR)/$$mode.sdc CHECK_ODB=$(abspath $(HOLD_CHECK_ODB)) \
	      CHECK_SPEF=$(abspath $(HOLD_CHECK_SPEF)) \
	      $(ORFS) NUM_CORES=2 CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/scripts/check_hold.tcl \
	        RUN_LOG_NAME_STEM=check_hold_$${mode}_$$corner > /dev/null 2>&1 & \
	  done; \
	done; \
	wait
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(FLOW_LOGS)/check_hold_$${mode}_$$corner.log; \
	    cp $$log $(HOLD_CHECK_DIR)/ 2>/dev/null; \
	    sed -n '/^database /,$$p' $$log | grep -v '^database '; \
	    grep -q "^HOLD MARGIN PASS: $$mode $$corner" $$log || failed=1; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "HOLD MARGINS FAIL"; exit 1; fi; \
	echo "HOLD MARGINS PASS"

# Deliberate fault: the same check on the variant's final database with
# the scan inputs' minimum input delay set 20 ps below their budget's 0 ps.
# Every scan input then keeps 20 ps less hold slack than the port margin
# asks of it, and the check must fail on that group. A database before
# the hold stage is no bad input, since a base can leave routing with every
# margin met.
HOLD_FAULT_SDC := tests/cases/hold_fault.sdc

check-hold-fault:
	@mkdir -p $(CHECK_DIR)
	! $(CHECK_MAKE) check-hold HOLD_SDC_MORE=$(HOLD_FAULT_SDC) \
	  HOLD_CHECK_DIR=$(CHECK_DIR)/hold_fault > $(CHECK_DIR)/hold_fault.log 2>&1
	cat $(CHECK_DIR)/hold_fault.log
	grep -q '^HOLD MARGINS FAIL' $(CHECK_DIR)/hold_fault.log
	grep -q '^FAIL  scan inputs' $(CHECK_DIR)/hold_fault.log
