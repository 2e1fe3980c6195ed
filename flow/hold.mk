# ----------------------------------------------------------------------------
# hold.mk
# Hold repair on the routed database
# ----------------------------------------------------------------------------

# The stage reads the variant's routed and filled database (5_3_fillcell.odb),
# extracts it, repairs hold against the repair SDC (hold_repair.tcl) and
# routes what changed with the ECO stage's script. It writes 5_route.odb,
# which the final stage reads. The base runs it from its stamps (flow.mk),
# revision B after its ECO (eco.mk).

HOLD_WORK        = $(FLOW_WORK)/objects/asap7/kyneton_rtw/$(FLOW_VARIANT)/hold
HOLD_REPORTS     = $(FLOW_WORK)/reports/asap7/kyneton_rtw/$(FLOW_VARIANT)
HOLD_THREADS    ?= $(ROUTE_CORES)
HOLD_SDC_SOURCE ?= constraints/func.sdc

# The margins stand in the flow's settings, which ORFS reads
HOLD_MARGIN      = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)
HOLD_PORT_EXTRA  = $(shell echo $$(( $(call HOLD_MARGIN,HOLD_PORT_MARGIN) - $(call HOLD_MARGIN,HOLD_INTERNAL_MARGIN) )))

.PHONY: hold-stage

# The repair SDC is the functional one, with the base's file written in
# where revision B's sources it. scan_en is left free, so that the scan
# paths of mode shift are repaired as well, and its paths are false for
# setup, which mode shift times at 10 ns. The reset pins keep their hold
# check, which mode shift times from them. Every port's minimum delay is
# lowered by the difference of the port and internal margins.
hold-stage:
	rm -f $(FLOW_RESULTS)/5_route.odb
	@mkdir -p $(HOLD_WORK) $(HOLD_REPORTS)
	@date +%s > $(HOLD_WORK)/start
	@test -n "$(HOLD_PORT_EXTRA)" -a "$(HOLD_PORT_EXTRA)" -ge 0
	sed -e "/^source .*info script.* constraints func.sdc/{r constraints/func.sdc" -e 'd' -e '}' $(HOLD_SDC_SOURCE) \
	  | sed -e '/^set_case_analysis 0 \[get_ports scan_en\]$$/d' \
	        -e '/^set_false_path -hold -from \[get_ports {rst_n ring_rst_n}\]$$/d' \
	        -e '/^set_\(input\|output\)_delay /s/ -min 0 / -min -$(HOLD_PORT_EXTRA) /' \
	        -e 's/^\(set_input_delay {\*}\$$[a-z]*_clock\) 0 \(\[get_ports [a-z_]*rst_n\]\)$$/\1 -max 0 \2\n\1 -min -$(HOLD_PORT_EXTRA) \2/' \
	  > $(HOLD_WORK)/repair.sdc
	! grep -n 'info script\|get_ports scan_en\]$$\| -min 0 \|^set_false_path -hold -from .get_ports {rst_n' $(HOLD_WORK)/repair.sdc
	test "$$(grep -c -- ' -min -$(HOLD_PORT_EXTRA) ' $(HOLD_WORK)/repair.sdc)" -eq 15
	test "$$(grep -c -- ' -min -$(HOLD_PORT_EXTRA) .get_ports [a-z_]*rst_n' $(HOLD_WORK)/repair.sdc)" -eq 2
	echo 'set_false_path -setup -from [get_ports scan_en]' >> $(HOLD_WORK)/repair.sdc
	HOLD_INPUT_ODB=$(CURDIR)/$(FLOW_RESULTS)/5_3_fillcell.odb HOLD_SPEF=$(CURDIR)/$(HOLD_WORK)/5_3_fillcell.spef \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/hold_extract.tcl RUN_LOG_NAME_STEM=5_5_hold_extract > /dev/null
	test -s $(HOLD_WORK)/5_3_fillcell.spef
	rm -f $(HOLD_REPORTS)/5_5_hold_summary.txt
	ECO_INPUT_ODB=$(CURDIR)/$(FLOW_RESULTS)/5_3_fillcell.odb ECO_SDC=$(CURDIR)/$(HOLD_WORK)/repair.sdc \
	  ECO_SPEF=$(CURDIR)/$(HOLD_WORK)/5_3_fillcell.spef ECO_EDIT_TCL=$(CURDIR)/flow/scripts/hold_repair.tcl \
	  ECO_THREADS=$(HOLD_THREADS) ECO_OUTPUT_ODB=$(CURDIR)/$(FLOW_RESULTS)/5_route.odb \
	  ECO_REPORT=$(CURDIR)/$(HOLD_REPORTS)/5_5_hold.rpt HOLD_SUMMARY=$(CURDIR)/$(HOLD_REPORTS)/5_5_hold_summary.txt \
	  $(ORFS) NUM_CORES=$(HOLD_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_5_hold > /dev/null
	test -s $(FLOW_RESULTS)/5_route.odb
	@sed -n '1,/^$$/p' $(HOLD_REPORTS)/5_5_hold.rpt
	@sed -n '/^== added/q;p' $(HOLD_REPORTS)/5_5_hold_summary.txt
	@echo "5_5_hold $$(( $$(date +%s) - $$(cat $(HOLD_WORK)/start) )) s" | tee $(HOLD_REPORTS)/5_5_hold_time.txt
