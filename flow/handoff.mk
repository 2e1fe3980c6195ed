# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views of each routed revision
# ----------------------------------------------------------------------------

# Each variant's views go to a folder of its own (build/handoff/base,
# build/handoff/revb). Revision B takes its constraints from eco/.
HANDOFF        := build/handoff/$(FLOW_VARIANT)
REVB_HANDOFF   := $(filter revb revb_c1,$(FLOW_VARIANT))
ECO_HANDOFF    := $(filter revb c1 revb_c1,$(FLOW_VARIANT))
HANDOFF_SDC    := $(if $(REVB_HANDOFF),eco,constraints)

# The databases of revision B and of change C1 come from ECO stages (make
# revb, make c1, make revb-c1), which copy another variant's stages. Its stage stamps are neither followed
# nor rewritten here, because a stage remade in that variant would drop the
# ECO. Its views follow the date of its database instead.
HANDOFF_STAGE  := $(if $(ECO_HANDOFF),,$(FLOW_STAMPS)/final.sum)
HANDOFF_FINAL  := $(if $(ECO_HANDOFF),$(FINAL_ODB) $(FINAL_GDS),$(FLOW_STAMPS)/final.done)
HANDOFF_INPUTS  = $(HANDOFF_STAGE) flow/config.mk:Hand-off constraints/func.sdc constraints/shift.sdc \
                  $(if $(REVB_HANDOFF),eco/func.sdc eco/shift.sdc) \
                  flow/scripts/handoff_corner.tcl flow/scripts/handoff_sdc.tcl \
                  flow/scripts/handoff_views.tcl flow/scripts/handoff_pins.tcl \
                  scripts/check_pin_order_lef.tcl

.PHONY: handoff handoff-revb check-handoff-sdc check-handoff-sdc-fault check-pin-order-lef-fault

$(FLOW_STAMPS)/handoff.sum: $(HANDOFF_STAGE) FORCE
	$(call checksum,$(HANDOFF_INPUTS))

# Each corner's parasitics, constraints and timing model come from sessions
# that load that corner alone, since a session with both gives the fast model
# the slow clock-to-output. The first session writes the SPEF. One session
# for each mode then writes the stand-alone SDC with the reference pins that
# at_mean_arrival chooses at that corner (handoff_sdc.tcl), and the last writes the
# timing model from the functional one. make run hides the tool's exit
# status, so the folder is emptied first and every view is tested for. The
# pin table must then describe the same pins as the abstract.
HANDOFF_RUN     = HANDOFF_DIR=$(CURDIR)/$(HANDOFF) $(ORFS) run
PIN_ORDER_CHECK = tclsh scripts/check_pin_order_lef.tcl -lef $(HANDOFF)/kyneton_rtw.lef

$(FLOW_STAMPS)/handoff.done: $(FLOW_STAMPS)/handoff.sum $(HANDOFF_FINAL)
	@test -s $(FINAL_ODB) -a -s $(FINAL_GDS) || \
	  { echo "no routed database in $(FLOW_RESULTS)$(if $(REVB_HANDOFF),: run make revb first)"; exit 1; }
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@for corner in slow typ fast; do \
	  HANDOFF_STEP=parasitics $(HANDOFF_RUN) CORNERS=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_corner.tcl RUN_LOG_NAME_STEM=handoff_spef_$$corner > /dev/null; \
	  test -s $(HANDOFF)/kyneton_rtw_$$corner.spef || exit 1; \
	  for mode in func shift; do \
	    sdc=$(HANDOFF)/kyneton_rtw_$${mode}_$$corner.sdc; \
	    HANDOFF_MODE=$$mode HANDOFF_CONSTRAINTS=$(CURDIR)/$(HANDOFF_SDC)/$$mode.sdc $(HANDOFF_RUN) CORNERS=$$corner \
	      RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$$corner > /dev/null; \
	    test -s $$sdc || exit 1; \
	    ! grep -n '\[at_mean_arrival\|/opt/signoff\|clock_tree_built' $$sdc || exit 1; \
	    grep -h '^reference ' $(FLOW_LOGS)/handoff_sdc_$${mode}_$$corner.log; \
	  done; \
	  HANDOFF_STEP=model $(HANDOFF_RUN) CORNERS=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_corner.tcl RUN_LOG_NAME_STEM=handoff_$$corner > /dev/null; \
	  test -s $(HANDOFF)/kyneton_rtw_$$corner.lib || exit 1; \
	done
	@$(HANDOFF_RUN) CORNERS=slow \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views > /dev/null
	test -s $(HANDOFF)/kyneton_rtw.lef
	test -s $(HANDOFF)/kyneton_rtw.v
	@$(HANDOFF_RUN) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_pins.tcl RUN_LOG_NAME_STEM=handoff_pins > /dev/null
	test -s $(HANDOFF)/kyneton_rtw_pins.csv
	$(PIN_ORDER_CHECK) -pins $(HANDOFF)/kyneton_rtw_pins.csv
	cp $(FINAL_GDS) $(HANDOFF)/kyneton_rtw.gds
	test -s $(HANDOFF)/kyneton_rtw.gds
	@touch $@

handoff: $(FLOW_STAMPS)/handoff.done

handoff-revb:
	$(MAKE) --no-print-directory handoff FLOW_VARIANT=revb

# ============================================================================
# Stand-alone constraints
# ============================================================================

# Each mode and corner timed twice on the same database and parasitics: the
# project's SDC in openroad as sign-off reads it, and the stand-alone SDC in
# sta on the hand-off netlist. Every port's worst setup and hold slack must
# agree. The views must exist (make handoff).
HANDOFF_CHECK      := build/checks/$(FLOW_VARIANT)/handoff_sdc
HANDOFF_CHECK_ODB  ?= $(FINAL_ODB)
HANDOFF_CHECK_RUN   = tclsh scripts/check_handoff_sdc.tcl -database $(HANDOFF_CHECK_ODB) \
                        -handoff $(HANDOFF) -constraints $(HANDOFF_SDC)

# Liberty files of each corner as the flow reads them, one corner a line
define handoff_libraries
	@mkdir -p $(1)
	@for corner in slow typ fast; do \
	  name=$$(echo $$corner | tr a-z A-Z)_LIB_FILES; \
	  echo "$$corner $$($(ORFS) print-$$name | sed -n "s/^$$name: //p")"; \
	done > $(1)/libraries.txt
endef

check-handoff-sdc:
	$(call handoff_libraries,$(HANDOFF_CHECK))
	$(HANDOFF_CHECK_RUN) -libraries $(HANDOFF_CHECK)/libraries.txt -out $(HANDOFF_CHECK)

# Deliberate fault: a copy of the functional SDC of the slow corner with the
# table outputs' budget at 545 ps instead of 555. The check must fail on
# every table output and on no other port.
HANDOFF_SDC_FAULT  := $(HANDOFF_CHECK)_fault
TABLE_OUTPUT_PINS  := ^(tbl_req_valid|tbl_req_addr\[[0-9]+\]|tbl_req_id\[[0-9]+\]|tbl_resp_ready),output,
TABLE_OUTPUT_FAILS := ^FAIL  func slow (tbl_req_valid|tbl_req_addr\[[0-9]+\]|tbl_req_id\[[0-9]+\]|tbl_resp_ready): setup

check-handoff-sdc-fault:
	@rm -rf $(HANDOFF_SDC_FAULT) && mkdir -p $(HANDOFF_SDC_FAULT)/sdc
	$(call handoff_libraries,$(HANDOFF_SDC_FAULT))
	sed 's/-max 555 \$$table_outputs/-max 545 $$table_outputs/' $(HANDOFF)/kyneton_rtw_func_slow.sdc \
	  > $(HANDOFF_SDC_FAULT)/sdc/kyneton_rtw_func_slow.sdc
	! cmp -s $(HANDOFF)/kyneton_rtw_func_slow.sdc $(HANDOFF_SDC_FAULT)/sdc/kyneton_rtw_func_slow.sdc
	! $(HANDOFF_CHECK_RUN) -standalone $(HANDOFF_SDC_FAULT)/sdc -modes func -corners slow \
	  -libraries $(HANDOFF_SDC_FAULT)/libraries.txt -out $(HANDOFF_SDC_FAULT)/out > $(HANDOFF_SDC_FAULT)/check.log
	grep -v '^FAIL  func slow tbl_' $(HANDOFF_SDC_FAULT)/check.log
	grep -q '^HANDOFF SDC FAIL' $(HANDOFF_SDC_FAULT)/check.log
	@outputs=$$(grep -cE '$(TABLE_OUTPUT_PINS)' $(HANDOFF)/kyneton_rtw_pins.csv); \
	ports=$$(grep -cE '^FAIL  [^ ]+ [^ ]+ [^ :]+: ' $(HANDOFF_SDC_FAULT)/check.log); \
	table=$$(grep -cE '$(TABLE_OUTPUT_FAILS)' $(HANDOFF_SDC_FAULT)/check.log); \
	echo "$$table of $$outputs table outputs fail, $$ports ports in all"; \
	test $$outputs -gt 0 -a $$table -eq $$outputs -a $$ports -eq $$outputs

# ============================================================================
# Pin order against the abstract
# ============================================================================

# Deliberate fault: a copy of the pin table with the first two pins of its
# first edge swapped in order. The check must fail on those two pins alone.
PIN_ORDER_FAULT := build/checks/$(FLOW_VARIANT)/pin_order_lef_fault

check-pin-order-lef-fault:
	@rm -rf $(PIN_ORDER_FAULT) && mkdir -p $(PIN_ORDER_FAULT)
	awk -F, 'NR == 2 { held = $$0; edge = $$3; next } NR == 3 { if ($$3 != edge) exit 1; print; print held; next } { print }' \
	  $(HANDOFF)/kyneton_rtw_pins.csv > $(PIN_ORDER_FAULT)/kyneton_rtw_pins.csv
	! cmp -s $(HANDOFF)/kyneton_rtw_pins.csv $(PIN_ORDER_FAULT)/kyneton_rtw_pins.csv
	! $(PIN_ORDER_CHECK) -pins $(PIN_ORDER_FAULT)/kyneton_rtw_pins.csv > $(PIN_ORDER_FAULT)/check.log
	cat $(PIN_ORDER_FAULT)/check.log
	grep -q '^PIN ORDER LEF FAIL' $(PIN_ORDER_FAULT)/check.log
	@swapped=$$(sed -n 2,3p $(HANDOFF)/kyneton_rtw_pins.csv | cut -d, -f1 | sort); \
	failed=$$(sed -n 's/^FAIL  \([^:]*\): .*/\1/p' $(PIN_ORDER_FAULT)/check.log | sort -u); \
	lines=$$(grep -c '^FAIL' $(PIN_ORDER_FAULT)/check.log); \
	echo "pins swapped: $$(echo $$swapped), pins failed: $$(echo $$failed), $$lines lines"; \
	test -n "$$swapped" -a "$$failed" = "$$swapped" -a $$lines -eq 2
