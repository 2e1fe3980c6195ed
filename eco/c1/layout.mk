# ----------------------------------------------------------------------------
# layout.mk
# Change C1 by metal-only ECO on both revisions
# ----------------------------------------------------------------------------

# make c1 changes the routed base (variant c1), make revb-c1 revision B
# (variant revb_c1). Each runs eco/c1/c1_edit.tcl on its revision's final
# database in the ECO stage's metal-only mode, then the final stage and the
# GDS. The patched RTL is synthesized apart (variant c1_synth), for the
# equivalence check of both.

C1_EDIT_TCL    := eco/c1/c1_edit.tcl
C1_ECO_THREADS := 8
C1_LAYOUT_INPUTS = $(C1_EDIT_TCL) eco/c1/layout.mk eco/c1/c1_timing.tcl flow/scripts/eco_route.tcl \
                   flow/scripts/eco_spacing.tcl flow/scripts/eco_rule_wires.tcl

.PHONY: c1 revb-c1 c1-synth c1-variant

c1:
	$(MAKE) --no-print-directory c1-variant FLOW_VARIANT=c1 FROM=base C1_SDC=constraints/func.sdc

revb-c1:
	$(MAKE) --no-print-directory c1-variant FLOW_VARIANT=revb_c1 FROM=revb C1_SDC=eco/func.sdc

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

C1_SYNTH_STAMPS := $(FLOW_WORK)/stamps/c1_synth
C1_SYNTH_FILES   = $(C1_SRC)/rtl/krtw_pkg.sv \
                   $(filter-out %/krtw_pkg.sv,$(sort $(wildcard $(C1_SRC)/rtl/*_pkg.sv))) \
                   $(filter-out %_pkg.sv,$(sort $(wildcard $(C1_SRC)/rtl/*.sv)))

$(C1_SYNTH_STAMPS)/synth.sum: $(C1_DIR)/sources.done FORCE
	@mkdir -p $(C1_SYNTH_STAMPS)
	@sha256sum $(C1_SYNTH_FILES) flow/config.mk constraints/func.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(C1_SYNTH_STAMPS)/synth.done: $(C1_SYNTH_STAMPS)/synth.sum
	$(ORFS) FLOW_VARIANT=c1_synth VERILOG_FILES="$(abspath $(C1_SYNTH_FILES))" \
	  do-yosys-canonicalize do-yosys
	test -s $(FLOW_WORK)/results/asap7/kyneton_rtw/c1_synth/1_2_yosys.v
	@touch $@

c1-synth: $(C1_SYNTH_STAMPS)/synth.done

# ============================================================================
# Metal-only ECO
# ============================================================================

# The variant is redone when its revision's final database or a script of
# the stage changes. It takes copies of the revision's stages through the
# hold stage and of its final SDC and parasitics, and the ECO's output
# stands in for 5_route.odb. Its earlier stamps are copies and are never
# followed, so that no stage of the revision runs again over the change:
# the hold and final stamps are renewed after the ECO has written
# 5_route.odb, and a later target of the variant (scan-flush) then finds
# every stage up to date rather than running the hold stage over it.
C1_FROM_RESULTS = $(FLOW_WORK)/results/asap7/kyneton_rtw/$(FROM)
C1_REPORTS      = $(FLOW_WORK)/reports/asap7/kyneton_rtw/$(FLOW_VARIANT)

$(FLOW_STAMPS)/c1.sum: FORCE
	@test -n "$(FROM)" -a -n "$(C1_SDC)" || { echo "FROM and C1_SDC are required"; exit 1; }
	@test -s $(C1_FROM_RESULTS)/6_final.odb || { echo "no final database of $(FROM)"; exit 1; }
	@mkdir -p $(FLOW_STAMPS)
	@sha256sum $(C1_FROM_RESULTS)/6_final.odb $(C1_FROM_RESULTS)/6_final.spef $(C1_SDC) \
	  $(C1_LAYOUT_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_STAMPS)/c1.done: $(FLOW_STAMPS)/c1.sum
	@rm -f $@
	$(MAKE) --no-print-directory variant FROM=$(FROM) STAGE=hold
	rm -f $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/6_* $(FLOW_STAMPS)/final.done
	@mkdir -p $(C1_REPORTS)
	ECO_METAL_ONLY=1 ECO_INPUT_ODB=$(CURDIR)/$(C1_FROM_RESULTS)/6_final.odb ECO_SDC=$(CURDIR)/$(C1_SDC) \
	  ECO_SPEF=$(CURDIR)/$(C1_FROM_RESULTS)/6_final.spef ECO_EDIT_TCL=$(CURDIR)/$(C1_EDIT_TCL) \
	  ECO_THREADS=$(C1_ECO_THREADS) ECO_OUTPUT_ODB=$(CURDIR)/$(FLOW_RESULTS)/5_route.odb \
	  ECO_REPORT=$(CURDIR)/$(C1_REPORTS)/5_4_c1.rpt \
	  $(ORFS) NUM_CORES=$(C1_ECO_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_4_c1 > /dev/null
	test -s $(FLOW_RESULTS)/5_route.odb
	cp -p $(C1_FROM_RESULTS)/6_final.sdc $(FLOW_RESULTS)/5_route.sdc
	$(MAKE) --no-print-directory $(FLOW_STAMPS)/final.sum
	@touch $(FLOW_STAMPS)/hold.done
	$(ORFS) do-finish do-gds
	test -s $(FINAL_ODB) -a -s $(FINAL_GDS)
	@touch $(FLOW_STAMPS)/final.done
	@for stage in repair hold final; do \
	  test ! $(FLOW_STAMPS)/$$stage.sum -nt $(FLOW_STAMPS)/$$stage.done || \
	    { echo "stamp $$stage of $(FLOW_VARIANT) is out of date after the ECO"; exit 1; }; \
	done
	@sed -n '1,/^$$/p' $(C1_REPORTS)/5_4_c1.rpt
	@cat $(C1_REPORTS)/5_4_c1_spares.rpt
	@touch $@

# Setup and hold of the changed paths, before and after, at each corner
$(C1_REPORTS)/c1_timing.rpt: $(FLOW_STAMPS)/c1.done
	@for corner in slow fast; do \
	  for side in before after; do \
	    if [ $$side = before ]; then dir=$(C1_FROM_RESULTS); else dir=$(FLOW_RESULTS); fi; \
	    TIMING_ODB=$$dir/6_final.odb TIMING_SPEF=$$dir/6_final.spef TIMING_SDC=$(C1_SDC) \
	      TIMING_CORNER=$$corner TIMING_SIDE=$$side TIMING_ECO_REPORT=$(C1_REPORTS)/5_4_c1.rpt \
	      $(ORFS) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/eco/c1/c1_timing.tcl \
	        RUN_LOG_NAME_STEM=c1_timing_$${side}_$$corner > /dev/null || exit 1; \
	    log=$(FLOW_LOGS)/c1_timing_$${side}_$$corner.log; \
	    grep -q '^path ' $$log || { echo "no path line in $$log" >&2; exit 1; }; \
	    grep '^path ' $$log | sed "s/^/$$side $$corner /"; \
	    if [ $$corner = slow ]; then \
	      grep -q '^wire ' $$log || { echo "no wire line in $$log" >&2; exit 1; }; \
	      grep '^wire ' $$log | sed "s/^/$$side /"; \
	    fi; \
	  done; \
	done > $@.new
	mv $@.new $@
	cat $@

c1-variant: $(FLOW_STAMPS)/c1.done $(C1_REPORTS)/c1_timing.rpt

# ============================================================================
# Hand-off
# ============================================================================

# A change in metal keeps the block's abstract and pins, so each changed
# revision's LEF abstract and pin-order table must equal its revision's
.PHONY: handoff-c1 handoff-revb-c1 check-c1-handoff

handoff-c1:
	$(MAKE) --no-print-directory handoff FLOW_VARIANT=c1
	$(MAKE) --no-print-directory check-c1-handoff FLOW_VARIANT=c1 FROM=base

handoff-revb-c1:
	$(MAKE) --no-print-directory handoff FLOW_VARIANT=revb_c1
	$(MAKE) --no-print-directory check-c1-handoff FLOW_VARIANT=revb_c1 FROM=revb

check-c1-handoff:
	@for view in kyneton_rtw.lef kyneton_rtw_pins.csv; do \
	  cmp build/handoff/$(FROM)/$$view build/handoff/$(FLOW_VARIANT)/$$view || exit 1; \
	  echo "$(FLOW_VARIANT) $$view equals $(FROM)'s"; \
	done
