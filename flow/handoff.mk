# ----------------------------------------------------------------------------
# handoff.mk
# Hand-off views of each routed revision
# ----------------------------------------------------------------------------

# Each variant's views go to a folder of its own (build/handoff/base,
# build/handoff/revb). Revision B takes its constraints from eco/.
HANDOFF        := build/handoff/$(FLOW_VARIANT)
REVB_HANDOFF   := $(filter revb,$(FLOW_VARIANT))
HANDOFF_SDC    := $(if $(REVB_HANDOFF),eco,constraints)

# Revision B's database comes from the ECO stage (make revb), which copies
# the base's stages into its variant. Its stage stamps are neither followed
# nor rewritten here, because a stage remade in that variant would drop the
# ECO. Its views follow the date of its database instead.
HANDOFF_STAGE  := $(if $(REVB_HANDOFF),,$(FLOW_STAMPS)/final.sum)
HANDOFF_FINAL  := $(if $(REVB_HANDOFF),$(FINAL_ODB) $(FINAL_GDS),$(FLOW_STAMPS)/final.done)
HANDOFF_INPUTS  = $(HANDOFF_STAGE) flow/config.mk:Hand-off constraints/func.sdc constraints/shift.sdc \
                  $(if $(REVB_HANDOFF),eco/func.sdc eco/shift.sdc) \
                  flow/scripts/handoff_corner.tcl flow/scripts/handoff_views.tcl flow/scripts/handoff_pins.tcl

.PHONY: handoff handoff-revb

$(FLOW_STAMPS)/handoff.sum: $(HANDOFF_STAGE) FORCE
	$(call checksum,$(HANDOFF_INPUTS))

# Revision B's SDC files source the base's by a path relative to eco/. The
# hand-off copy has the base's file written in place of that line, so that
# it stands alone, and the timing models are made from that copy.
#
# Each corner's timing model and parasitics come from a session that loads
# that corner alone, since a session with both gives the fast model the slow
# clock-to-output. make run hides the tool's exit status, so the folder is
# emptied first and every view is tested for.
$(FLOW_STAMPS)/handoff.done: $(FLOW_STAMPS)/handoff.sum $(HANDOFF_FINAL)
	@test -s $(FINAL_ODB) -a -s $(FINAL_GDS) || \
	  { echo "no routed database in $(FLOW_RESULTS)$(if $(REVB_HANDOFF),: run make revb first)"; exit 1; }
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@for mode in func shift; do \
	  sed -e "/^source .*info script.* constraints $$mode.sdc/{r constraints/$$mode.sdc" -e 'd' -e '}' \
	    $(HANDOFF_SDC)/$$mode.sdc > $(HANDOFF)/$$mode.sdc; \
	  test -s $(HANDOFF)/$$mode.sdc || exit 1; \
	  ! grep -n 'info script' $(HANDOFF)/$$mode.sdc || exit 1; \
	done
	@for corner in slow typ fast; do \
	  HANDOFF_DIR=$(CURDIR)/$(HANDOFF) $(ORFS) run CORNERS=$$corner FUNC_SDC_FILE=$(CURDIR)/$(HANDOFF)/func.sdc \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_corner.tcl RUN_LOG_NAME_STEM=handoff_$$corner > /dev/null; \
	  test -s $(HANDOFF)/kyneton_rtw_$$corner.lib || exit 1; \
	  test -s $(HANDOFF)/kyneton_rtw_$$corner.spef || exit 1; \
	done
	@HANDOFF_DIR=$(CURDIR)/$(HANDOFF) $(ORFS) run CORNERS=slow \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views > /dev/null
	test -s $(HANDOFF)/kyneton_rtw.lef
	test -s $(HANDOFF)/kyneton_rtw.v
	@HANDOFF_DIR=$(CURDIR)/$(HANDOFF) $(ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_pins.tcl RUN_LOG_NAME_STEM=handoff_pins > /dev/null
	test -s $(HANDOFF)/kyneton_rtw_pins.csv
	cp $(FINAL_GDS) $(HANDOFF)/kyneton_rtw.gds
	test -s $(HANDOFF)/kyneton_rtw.gds
	@touch $@

handoff: $(FLOW_STAMPS)/handoff.done

handoff-revb:
	$(MAKE) --no-print-directory handoff FLOW_VARIANT=revb
