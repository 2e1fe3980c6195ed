# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views of the routed block
# ----------------------------------------------------------------------------

HANDOFF        := build/handoff
HANDOFF_INPUTS  = $(FLOW_STAMPS)/final.sum flow/config.mk:Hand-off constraints/func.sdc constraints/shift.sdc \
                  flow/scripts/handoff_corner.tcl flow/scripts/handoff_views.tcl

.PHONY: handoff

$(FLOW_STAMPS)/handoff.sum: $(FLOW_STAMPS)/final.sum FORCE
	$(call checksum,$(HANDOFF_INPUTS))

# Each corner's timing model and parasitics come from a session that loads
# that corner alone, since a session with both gives the fast model the slow
# clock-to-output. make run hides the tool's exit status, so every view is
# tested for.
$(FLOW_STAMPS)/handoff.done: $(FLOW_STAMPS)/handoff.sum $(FLOW_STAMPS)/final.done
	@mkdir -p $(HANDOFF)
	@for corner in slow typ fast; do \
	  HANDOFF_DIR=$(CURDIR)/$(HANDOFF) $(ORFS) run CORNERS=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_corner.tcl RUN_LOG_NAME_STEM=handoff_$$corner > /dev/null; \
	  test -s $(HANDOFF)/kyneton_rtw_$$corner.lib || exit 1; \
	  test -s $(HANDOFF)/kyneton_rtw_$$corner.spef || exit 1; \
	done
	@HANDOFF_DIR=$(CURDIR)/$(HANDOFF) $(ORFS) run CORNERS=slow \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views > /dev/null
	test -s $(HANDOFF)/kyneton_rtw.lef
	test -s $(HANDOFF)/kyneton_rtw.v
	cp $(FINAL_GDS) $(HANDOFF)/kyneton_rtw.gds
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/
	@touch $@

handoff: $(FLOW_STAMPS)/handoff.done
