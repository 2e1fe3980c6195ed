# ----------------------------------------------------------------------------
# config.mk
# OpenROAD-flow-scripts settings of kyneton_rtw
# ----------------------------------------------------------------------------

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HOOK_DIR    := $(PROJECT_DIR)/flow/scripts

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME        = kyneton_rtw
export PLATFORM           = asap7

PACKAGES                  = $(PROJECT_DIR)/rtl/krtw_pkg.sv \
                            $(filter-out %/krtw_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*_pkg.sv)))
export VERILOG_FILES      = $(PACKAGES) \
                            $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang

# ORFS copies SDC_FILE into the results and clears it after placement. The
# clock-tree step sources FUNC_SDC_FILE again with ::clock_tree_built set, so
# that port budgets count from the mean clock arrival.
export SDC_FILE           = $(PROJECT_DIR)/constraints/func.sdc
export FUNC_SDC_FILE      = $(PROJECT_DIR)/constraints/func.sdc

# ============================================================================
# Libraries and corners
# ============================================================================

# The first threshold voltage named gives the flops and the clock buffers
export ASAP7_USE_VT       = LVT RVT SLVT

MACROS                    = fakeram_32x46 fakeregfile_128x64 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS    = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS    = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The register file ships without a layout, so the GDS merge must accept it
export GDS_ALLOW_EMPTY    = fake.*

# Synthesis maps at the slow corner, every later step times slow and fast.
# The SRAMs have one typical view, which serves both corners.
export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Synthesis
# ============================================================================

# Every module keeps its hierarchy, so bank cells keep their names for the floorplan
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock full-adder map gives slow carry chains at this period on ASAP7.
# Yosys's own adders and the ABC delay script serve better.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1111

# ============================================================================
# Floorplan
# ============================================================================

export PRE_FLOORPLAN_TCL   = $(HOOK_DIR)/floorplan.tcl
export IO_CONSTRAINTS      = $(HOOK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)/macros.tcl

export POST_FLOORPLAN_TCL  = $(HOOK_DIR)/scan_swap.tcl
export PDN_TCL             = $(HOOK_DIR)/pdn.tcl

# Spare cells go in once the grid stands, ahead of global placement
export POST_PDN_TCL        = $(HOOK_DIR)/spares.tcl

# ============================================================================
# Placement
# ============================================================================

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOK_DIR)/scan_stitch.tcl
export PLACE_DENSITY                 = 0.60
export POST_DETAIL_PLACE_TCL         = $(HOOK_DIR)/place_repair.tcl

# The stock reports take minutes a stage at this size. Placement writes its
# own timing report (3_place_timing.rpt).
export SKIP_REPORT_METRICS           = 1

# ============================================================================
# Routing layers
# ============================================================================

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL            = $(HOOK_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(HOOK_DIR)/cts_repair.tcl

# Strong buffers throughout. An SLVT tree left the walkers' clock-gate
# enables 24 ps short at the slow corner, and repair did not mend them.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# Leaf buffers of up to 24 registers within 40 um. Clusters of 30 within
# 60 um left a leaf of 30 registers over 31 x 37 um in run 9, whose far pins
# saw 62.5 ps of clock slew at TT after routing (limit 60). Trials from run
# 9's placement gave a slowest clock pin of 64.4 ps (30 within 40 um) and
# 55.5 ps (24 within 40 um) at SS with global-route parasitics, where run 9's
# routed worst read 69.9 ps.
export CTS_CLUSTER_SIZE       = 24
export CTS_CLUSTER_DIAMETER   = 40

# Repair runs in the POST hook, once the SDC has been read again with the tree
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired with margin for extracted parasitics and for flat timing
# at the top
export HOLD_SLACK_MARGIN      = 15

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(HOOK_DIR)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/route_report.tcl

# ============================================================================
# Detailed routing
# ============================================================================

# Each iteration takes about 20 minutes at this size. The nets still in
# violation after the last one are rerouted by the repair stage.
export DETAILED_ROUTE_END_ITERATION = 10
export PRE_FILLCELL_TCL             = $(HOOK_DIR)/route_repair.tcl

# ============================================================================
# Hold repair
# ============================================================================

# After detailed routing, on the extraction, in ps. Port paths keep the margin
# that the top level needs, internal paths one of their own (specification,
# section 14).
export HOLD_PORT_MARGIN     = 15
export HOLD_INTERNAL_MARGIN = 10

# Slew is repaired first on the same extraction, with the margin of the
# global route's repair, in percent of the Liberty limit (specification,
# section 14.1)
export HOLD_SLEW_MARGIN     = 20

# ============================================================================
# Final
# ============================================================================

# The grid's drop is judged at sign-off from the top level's bumps. The stock
# analysis feeds every strap, and stops on M8 and M9, which carry no
# resistance in the platform's data.
export PWR_NETS_VOLTAGES     =
export GND_NETS_VOLTAGES     =

# ============================================================================
# Hand-off
# ============================================================================

# The typical corner serves only the hand-off timing model
export TYP_LIB_FILES         = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
