# ----------------------------------------------------------------------------
# eco.mk
# Scripted ECO on a routed variant
# ----------------------------------------------------------------------------

# make eco FLOW_VARIANT=new FROM=base ECO_EDIT_TCL=script.tcl copies FROM's
# stages up to the routing repair into the new variant, runs the edit script
# on FROM's final database and routes what it changed (eco_route.tcl). The
# result replaces the variant's 5_3_fillcell.odb, the hold stage (hold.mk)
# repairs it into 5_route.odb, and the final stage and the GDS follow.

ECO_FROM_RESULTS = $(FLOW_WORK)/results/asap7/kyneton_rtw/$(FROM)
ECO_REPORTS      = $(FLOW_WORK)/reports/asap7/kyneton_rtw/$(FLOW_VARIANT)
ECO_THREADS     ?= 6
ECO_SDC         ?= $(CURDIR)/constraints/func.sdc
ECO_INPUT_ODB   ?= $(CURDIR)/$(ECO_FROM_RESULTS)/6_final.odb
ECO_SPEF        ?= $(CURDIR)/$(ECO_FROM_RESULTS)/6_final.spef

.PHONY: eco

eco: FLOW_CORES = $(ECO_THREADS)

# The old databases are removed first, so that a failed stage leaves none
# behind. The stage checksums are written first and the repair and hold
# stamps renewed after them, once the hold stage has written 5_route.odb, or
# a later make final, scan-flush or picture would run those stages over it.
# Each of those stamps is then tested against its checksum.
eco:
	@test -n "$(FROM)" -a -n "$(ECO_EDIT_TCL)" || { echo "FROM and ECO_EDIT_TCL are required"; exit 1; }
	@test "$(FROM)" != "$(FLOW_VARIANT)" || { echo "FLOW_VARIANT must name a new variant"; exit 1; }
	$(MAKE) --no-print-directory variant FROM=$(FROM) STAGE=repair
	rm -f $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/final.done
	ECO_INPUT_ODB=$(ECO_INPUT_ODB) ECO_SDC=$(ECO_SDC) ECO_SPEF=$(ECO_SPEF) \
	  ECO_EDIT_TCL=$(abspath $(ECO_EDIT_TCL)) ECO_THREADS=$(ECO_THREADS) \
	  ECO_OUTPUT_ODB=$(CURDIR)/$(FLOW_RESULTS)/5_3_fillcell.odb ECO_REPORT=$(CURDIR)/$(ECO_REPORTS)/5_4_eco.rpt \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	test -s $(FLOW_RESULTS)/5_3_fillcell.odb
	$(MAKE) --no-print-directory hold-stage HOLD_THREADS=$(ECO_THREADS) HOLD_SDC_SOURCE=$(ECO_SDC)
	cp -p $(ECO_FROM_RESULTS)/6_final.sdc $(FLOW_RESULTS)/5_route.sdc
	$(MAKE) --no-print-directory $(FLOW_STAMPS)/final.sum
	@touch $(FLOW_STAMPS)/repair.done $(FLOW_STAMPS)/hold.done
	$(ORFS) do-finish do-gds
	test -s $(FINAL_GDS)
	@touch $(FLOW_STAMPS)/final.done
	@for stage in repair hold final; do \
	  test ! $(FLOW_STAMPS)/$$stage.sum -nt $(FLOW_STAMPS)/$$stage.done || \
	    { echo "stamp $$stage of $(FLOW_VARIANT) is out of date after the ECO"; exit 1; }; \
	done
	@cat $(ECO_REPORTS)/5_4_eco.rpt | sed -n '1,/^$$/p'
