# ----------------------------------------------------------------------------
# flow.mk
# Implementation stages from synthesis to GDS
# ----------------------------------------------------------------------------

FLOW_WORK     := build/flow
FLOW_VARIANT  := base
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/kyneton_rtw/$(FLOW_VARIANT)
FLOW_LOGS     := $(FLOW_WORK)/logs/asap7/kyneton_rtw/$(FLOW_VARIANT)
FLOW_STAMPS   := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_CORES    := 8
ROUTE_CORES   := 12

CI_PLACED_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb
PLACED_ODB    := $(FLOW_RESULTS)/3_place.odb
FINAL_ODB     := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS     := $(FLOW_RESULTS)/6_final.gds

# The platform sets DONT_USE_CELLS after the design's settings, so the list is
# given on the command line. DFFHQx4 has no scan twin. The clock gates that
# the RTL instantiates stay usable, so that repair may size them.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

# ORFS runs alone, without this make's flags and jobs. OpenROAD runs with
# address-space randomization off: with it on, the clock-tree stage left its
# new buffers in another order in the database on each run, and every later
# stage then differed.
ORFS = env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) --no-print-directory \
         -f $(FLOW_HOME)/Makefile \
         OPENROAD_EXE=$(CURDIR)/flow/scripts/openroad_fixed.sh \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         FLOW_VARIANT=$(FLOW_VARIANT) \
         WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
         NUM_CORES=$(FLOW_CORES) \
         DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan global-place place cts global-route route route-repair hold final ci-flow check-floorplan check-floorplan-fault flow-picture

# ============================================================================
# Stage inputs
# ============================================================================

# ORFS judges its stages by file dates. Each stage here is redone only when
# the checksum of its inputs, and of the stage before it, has changed, so a
# fresh checkout of the same content rebuilds nothing.
SYNTH_INPUTS        = $(sort $(wildcard rtl/*.sv)) flow/config.mk constraints/func.sdc \
                      flow/scripts/openroad_fixed.sh
FLOORPLAN_INPUTS    = $(FLOW_STAMPS)/synth.sum flow/scripts/floorplan.tcl flow/scripts/pins.tcl \
                      flow/scripts/macros.tcl flow/scripts/scan_swap.tcl flow/scripts/pdn.tcl \
                      flow/scripts/spares.tcl
GLOBAL_PLACE_INPUTS = $(FLOW_STAMPS)/floorplan.sum flow/scripts/scan_stitch.tcl flow/scripts/scan_procs.tcl
PLACE_INPUTS        = $(FLOW_STAMPS)/global_place.sum flow/scripts/place_repair.tcl
CTS_INPUTS          = $(FLOW_STAMPS)/place.sum flow/config.mk:Clock_tree constraints/func.sdc \
                      flow/scripts/cts_prepare.tcl flow/scripts/cts_repair.tcl \
                      flow/scripts/scan_reorder.tcl flow/scripts/scan_procs.tcl
GLOBAL_ROUTE_INPUTS = $(FLOW_STAMPS)/cts.sum flow/config.mk:Routing flow/scripts/route_prepare.tcl \
                      flow/scripts/route_report.tcl
ROUTE_INPUTS        = $(FLOW_STAMPS)/global_route.sum flow/config.mk:Routing flow/config.mk:Detailed_routing
REPAIR_INPUTS       = $(FLOW_STAMPS)/route.sum flow/scripts/route_repair.tcl
HOLD_INPUTS         = $(FLOW_STAMPS)/repair.sum flow/config.mk:Hold_repair constraints/func.sdc \
                      flow/scripts/hold_extract.tcl flow/scripts/hold_repair.tcl flow/scripts/hold_groups.tcl \
                      flow/scripts/eco_route.tcl flow/scripts/eco_spacing.tcl \
                      flow/scripts/eco_rule_wires.tcl flow/hold.mk
FINAL_INPUTS        = $(FLOW_STAMPS)/hold.sum flow/config.mk:Final

# The settings from the clock tree on are left out of the synthesis checksum
# (flow/config.mk), and each later stage counts its own section of them
# (flow/config.mk:Title), so that a change redoes only the stages that read it.
LATE_CONFIG = /^. Clock tree$$/

# Rewritten only when the content differs
define checksum
	@mkdir -p $(@D)
	@{ for file in $(1); do \
	     case $$file in \
	       flow/config.mk)      sed '$(LATE_CONFIG),$$d' $$file | head -n -2 ;; \
	       flow/config.mk:*)    awk -v title="$$(echo $${file#*:} | tr _ ' ')" \
	                              '/^# [A-Z]/ && last ~ /^# =+$$/ { on = ($$0 == "# " title) } on; { last = $$0 }' flow/config.mk ;; \
	       *)                   cat $$file ;; \
	     esac | sha256sum | sed "s|-\$$|$${file#$(FLOW_STAMPS)/}|"; \
	   done; \
	   echo "dont_use $(FLOW_DONT_USE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_STAMPS)/synth.sum: FORCE
	$(call checksum,$(SYNTH_INPUTS))
$(FLOW_STAMPS)/floorplan.sum: $(FLOW_STAMPS)/synth.sum FORCE
	$(call checksum,$(FLOORPLAN_INPUTS))
$(FLOW_STAMPS)/global_place.sum: $(FLOW_STAMPS)/floorplan.sum FORCE
	$(call checksum,$(GLOBAL_PLACE_INPUTS))
$(FLOW_STAMPS)/place.sum: $(FLOW_STAMPS)/global_place.sum FORCE
	$(call checksum,$(PLACE_INPUTS))
$(FLOW_STAMPS)/cts.sum: $(FLOW_STAMPS)/place.sum FORCE
	$(call checksum,$(CTS_INPUTS))
$(FLOW_STAMPS)/global_route.sum: $(FLOW_STAMPS)/cts.sum FORCE
	$(call checksum,$(GLOBAL_ROUTE_INPUTS))
$(FLOW_STAMPS)/route.sum: $(FLOW_STAMPS)/global_route.sum FORCE
	$(call checksum,$(ROUTE_INPUTS))
$(FLOW_STAMPS)/repair.sum: $(FLOW_STAMPS)/route.sum FORCE
	$(call checksum,$(REPAIR_INPUTS))
$(FLOW_STAMPS)/hold.sum: $(FLOW_STAMPS)/repair.sum FORCE
	$(call checksum,$(HOLD_INPUTS))
$(FLOW_STAMPS)/final.sum: $(FLOW_STAMPS)/hold.sum FORCE
	$(call checksum,$(FINAL_INPUTS))

.PHONY: FORCE
FORCE:

# A missing result forces its stage again
$(FLOW_RESULTS)/%.odb: ;
$(FLOW_RESULTS)/%.gds: ;

# ============================================================================
# Variants
# ============================================================================

# A variant starts from copies of another variant's stages up to and
# including STAGE (make variant FLOW_VARIANT=new FROM=base STAGE=place), so
# that a change to a later stage is judged without running the earlier ones
# again. Stamps and results are kept apart for each variant.
STAGE_FILES = synth:1_ floorplan:2_ global_place:3_1_,3_2_,3_3_ place:3_4_,3_5_,3_place \
              cts:4_ global_route:5_1_ route:5_2_ repair:5_3_ hold:5_5_,5_route final:6_

.PHONY: variant
variant:
	@test -n "$(FROM)" -a -n "$(STAGE)" || { echo "FROM and STAGE are required"; exit 1; }
	@mkdir -p $(FLOW_STAMPS) $(FLOW_RESULTS)
	@for entry in $(STAGE_FILES); do \
	  stage=$${entry%%:*}; \
	  for prefix in $$(echo $${entry#*:} | tr , ' '); do \
	    cp -p $(FLOW_WORK)/results/asap7/kyneton_rtw/$(FROM)/$$prefix* $(FLOW_RESULTS)/; \
	  done; \
	  cp -p $(FLOW_WORK)/stamps/$(FROM)/$$stage.sum $(FLOW_WORK)/stamps/$(FROM)/$$stage.done $(FLOW_STAMPS)/; \
	  test $$stage = $(STAGE) && break; \
	done; \
	cp -p $(FLOW_WORK)/results/asap7/kyneton_rtw/$(FROM)/{clock_period.txt,mem.json,scan_chains.txt} $(FLOW_RESULTS)/

# ============================================================================
# Stages
# ============================================================================

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.sum $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@touch $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.sum $(FLOW_STAMPS)/synth.done $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-floorplan
	@touch $@

$(FLOW_STAMPS)/global_place.done: $(FLOW_STAMPS)/global_place.sum $(FLOW_STAMPS)/floorplan.done $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@touch $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.sum $(FLOW_STAMPS)/global_place.done $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@touch $@

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.sum $(FLOW_STAMPS)/place.done $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-cts
	@touch $@

# Global routing stops on overflow. Its timing report
# (5_1_grt_timing.rpt) decides whether detailed routing is worth starting.
$(FLOW_STAMPS)/global_route.done: $(FLOW_STAMPS)/global_route.sum $(FLOW_STAMPS)/cts.done $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_1_grt
	@touch $@

# Detailed routing runs alone on the machine, on more threads than the other
# stages. It stops after a fixed number of iterations, and the repair stage
# reroutes the nets that are still in violation (route_repair.tcl) before
# the fill cells go in.
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.sum $(FLOW_STAMPS)/global_route.done $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	@touch $@

$(FLOW_STAMPS)/repair.done: $(FLOW_STAMPS)/repair.sum $(FLOW_STAMPS)/route.done $(FLOW_RESULTS)/5_3_fillcell.odb
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_3_fillcell do-5_route.sdc
	@touch $@

# Hold is repaired once more on the routed and filled database, with its
# extraction, and the changed nets are routed by the ECO stage's script
# (hold.mk). Its output is the database that the final stage reads.
$(FLOW_STAMPS)/hold.done: $(FLOW_STAMPS)/hold.sum $(FLOW_STAMPS)/repair.done $(FLOW_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory hold-stage HOLD_THREADS=$(ROUTE_CORES) HOLD_SDC_SOURCE=constraints/func.sdc
	@touch $@

$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.sum $(FLOW_STAMPS)/hold.done $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds
	$(ORFS) do-finish do-gds
	@touch $@

synth:        $(FLOW_STAMPS)/synth.done
floorplan:    $(FLOW_STAMPS)/floorplan.done
global-place: $(FLOW_STAMPS)/global_place.done
place:        $(FLOW_STAMPS)/place.done
cts:          $(FLOW_STAMPS)/cts.done
global-route: $(FLOW_STAMPS)/global_route.done
route:        $(FLOW_STAMPS)/route.done
route-repair: $(FLOW_STAMPS)/repair.done
hold:         $(FLOW_STAMPS)/hold.done
final:        $(FLOW_STAMPS)/final.done

# ============================================================================
# Checks
# ============================================================================

# Through global placement, failing on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply. make run
# hides the tool's exit status, so the verdict line is required.
ci-flow: $(FLOW_STAMPS)/global_place.done
	@for mode in func shift; do \
	  CHECK_MODE=$$mode CHECK_SDC=$(CURDIR)/constraints/$$mode.sdc CHECK_ODB=$(CURDIR)/$(CI_PLACED_ODB) \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_$$mode > /dev/null; \
	  grep -E '^(ok|FAIL) ' $(FLOW_LOGS)/check_flow_$$mode.log; \
	  grep -q "^FLOW CHECK PASSED: $$mode" $(FLOW_LOGS)/check_flow_$$mode.log || exit 1; \
	done

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_STAMPS)/global_place.done
	PLACED_ODB=$(CI_PLACED_ODB) openroad -no_init -no_splash -exit \
	  -log $(FLOW_LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# Deliberate fault: a copy of the placed design with bank 0's payload SRAM
# turned to face east and resp_valid moved to the west edge. The floorplan
# check must run to its verdict and fail on that SRAM's orientation and
# channel and on the pin side, and on nothing else.
FAULT_DIR := $(FLOW_WORK)/fault
check-floorplan-fault: $(FLOW_STAMPS)/global_place.done
	@mkdir -p $(FAULT_DIR)
	FAULT_IN=$(CI_PLACED_ODB) FAULT_OUT=$(FAULT_DIR)/placed_fault.odb \
	  openroad -no_init -no_splash -exit flow/scripts/floorplan_fault.tcl > $(FAULT_DIR)/fault.log
	! PLACED_ODB=$(FAULT_DIR)/placed_fault.odb openroad -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl > $(FAULT_DIR)/check.log
	grep -E '^FAIL ' $(FAULT_DIR)/check.log
	grep -q '^FLOORPLAN CHECK FAILED' $(FAULT_DIR)/check.log
	grep -q '^FAIL  orientation .*g_bank.0..u_bank' $(FAULT_DIR)/check.log
	grep -q '^FAIL  pins .*resp_valid' $(FAULT_DIR)/check.log
	grep -q '^FAIL  channel .*g_bank.0..u_bank' $(FAULT_DIR)/check.log
	test "$$(grep -c '^FAIL ' $(FAULT_DIR)/check.log)" -eq 3

# ============================================================================
# Picture
# ============================================================================

# The committed pictures (runs/layout.png, and runs/layout_revb.png from
# make flow-picture FLOW_VARIANT=revb) are this one, cut to 16 colours by
# pngquant to keep them small
PICTURE_OUT = runs/$(if $(filter base,$(FLOW_VARIANT)),layout,layout_$(FLOW_VARIANT)).png

flow-picture: $(FLOW_STAMPS)/final.done
	PICTURE_ODB=$(FINAL_ODB) PICTURE_PNG=$(FLOW_WORK)/layout_$(FLOW_VARIANT).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/scripts/picture.tcl
	pngquant 16 --speed 1 --force --output $(PICTURE_OUT) $(FLOW_WORK)/layout_$(FLOW_VARIANT).png

include flow/hold.mk
include flow/spacing.mk
include flow/handoff.mk
include flow/eco.mk
