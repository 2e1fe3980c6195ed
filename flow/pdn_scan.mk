# ----------------------------------------------------------------------------
# pdn_scan.mk
# Scan flush simulation and bump feed points
# ----------------------------------------------------------------------------

# The placed database by default; SCAN_DESIGN may name the routed netlist
SCAN_DESIGN  ?= $(PLACED_ODB)
SCAN_CHAINS  ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_WORK    := build/scan_flush
FAULT_CHAIN  := 3

POWER_ODB    ?= $(FLOW_RESULTS)/2_floorplan.odb

.PHONY: scan-flush scan-flush-fault power-sources

# ============================================================================
# Scan
# ============================================================================

scan-flush: $(FLOW_STAMPS)/place.done
	tclsh scripts/scan_flush.tcl -design $(SCAN_DESIGN) -chains $(SCAN_CHAINS) -out $(SCAN_WORK)/design

# Deliberate fault: one SI pin tied low in a copy of the netlist. The flush
# must fail on that chain and on no other.
scan-flush-fault: $(FLOW_STAMPS)/place.done
	@mkdir -p $(SCAN_WORK)
	@if tclsh scripts/scan_flush.tcl -design $(SCAN_DESIGN) -chains $(SCAN_CHAINS) \
	    -out $(SCAN_WORK)/fault -fault $(FAULT_CHAIN) > $(SCAN_WORK)/fault.log 2>&1; then \
	  cat $(SCAN_WORK)/fault.log; echo "the flush passed a broken chain"; exit 1; \
	fi
	@cat $(SCAN_WORK)/fault.log
	@grep -q '^Deliberate fault' $(SCAN_WORK)/fault.log
	@grep -q '^FAIL chain  *$(FAULT_CHAIN) ' $(SCAN_WORK)/fault.log
	@test "$$(grep -c '^FAIL chain' $(SCAN_WORK)/fault.log)" -eq 1

# ============================================================================
# Power
# ============================================================================

# Feed points for [power] sources in the sign-off configuration
power-sources: $(FLOW_STAMPS)/floorplan.done
	@openroad -no_init -no_splash -exit -db $(POWER_ODB) scripts/power_sources.tcl
