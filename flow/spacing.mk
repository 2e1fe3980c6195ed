# ----------------------------------------------------------------------------
# spacing.mk
# Spacing of ECO wires to the clock tree's rule wires
# ----------------------------------------------------------------------------

SPACING_DIR         = build/checks/$(FLOW_VARIANT)/clock_spacing
SPACING_OPENROAD    = openroad -no_init -no_splash -exit -threads 2
SPACING_SCRIPT      = flow/scripts/eco_spacing.tcl

# A variant's final database and the nets that its ECO and hold stages
# rerouted or measured (make check-clock-spacing FLOW_VARIANT=revb; change C1's
# variants read their metal-only stage's report). SPACING_ECO_REPORT may name
# several reports of the stage's script. SPACING_NET_FILE, a file of net
# names one a line, stands in for them.
SPACING_ODB         ?= $(FLOW_RESULTS)/6_final.odb
SPACING_ECO_REPORT  ?= $(addprefix $(FLOW_WORK)/reports/asap7/kyneton_rtw/$(FLOW_VARIANT)/, \
                         $(if $(filter c1 revb_c1,$(FLOW_VARIANT)),5_4_c1.rpt, \
                           $(if $(filter revb,$(FLOW_VARIANT)),5_4_eco.rpt) 5_5_hold.rpt))
SPACING_NET_FILE    ?=

# Layers whose approaches fail the check. The base's router keeps the rule
# only from M3 up, and the ECO stage relaxes M1 and M2 to match.
SPACING_LAYERS      ?= M3 M4 M5 M6 M7

# Any routed database serves the fault, and the trace reads the routed
# database before fill, as the router left it
SPACING_FAULT_INPUT ?= $(FLOW_RESULTS)/6_final.odb
SPACING_FAULT       = $(SPACING_DIR)/fault
SPACING_TRACE_ODB   ?= $(FLOW_RESULTS)/5_2_route.odb

.PHONY: check-clock-spacing check-clock-spacing-fault clock-spacing-trace

# ============================================================================
# Check
# ============================================================================

# The rerouted nets against every wire of a net with a non-default rule.
# A missing report or database, a report without rerouted nets and a net
# that the database lacks all fail.
check-clock-spacing:
	@mkdir -p $(SPACING_DIR)
	@test -s $(SPACING_ODB) || { echo "CLOCK SPACING FAIL: no database $(SPACING_ODB)"; exit 1; }
ifeq ($(SPACING_NET_FILE),)
	@for report in $(SPACING_ECO_REPORT); do \
	  test -s $$report || { echo "CLOCK SPACING FAIL: no ECO report $$report"; exit 1; }; \
	done
	@sed -n 's/^rerouted //p; s/^measured //p' $(SPACING_ECO_REPORT) | sort -u > $(SPACING_DIR)/nets.txt
else
	@cp $(SPACING_NET_FILE) $(SPACING_DIR)/nets.txt
endif
	@test -s $(SPACING_DIR)/nets.txt || { echo "CLOCK SPACING FAIL: no net to check"; exit 1; }
	@SPACING_ODB=$(SPACING_ODB) SPACING_NETS=$(SPACING_DIR)/nets.txt SPACING_REPORT=$(SPACING_DIR)/check.rpt \
	  SPACING_LAYERS="$(SPACING_LAYERS)" SPACING_FAULT_ODB= SPACING_TRACE= \
	  $(SPACING_OPENROAD) $(SPACING_SCRIPT) > $(SPACING_DIR)/check.log 2>&1; \
	status=$$?; \
	sed -n '/^Nets with a non-default rule/,$$p' $(SPACING_DIR)/check.log \
	  | awk '/^below / && ++below > 20 { next } { print }'; \
	grep -q '^Nets with' $(SPACING_DIR)/check.log || tail -5 $(SPACING_DIR)/check.log; \
	grep -q '^CLOCK SPACING PASS' $(SPACING_DIR)/check.log && test $$status -eq 0

# ============================================================================
# Deliberate fault
# ============================================================================

# A copy of a routed database in which one signal net gets a segment beside
# the longest rule wire, at the layer's own spacing. The same list of nets
# must pass on the database as it was and fail on the copy, on that net
# alone.
check-clock-spacing-fault:
	@rm -rf $(SPACING_FAULT) && mkdir -p $(SPACING_FAULT)
	test -s $(SPACING_FAULT_INPUT)
	SPACING_ODB=$(SPACING_FAULT_INPUT) SPACING_FAULT_ODB=$(SPACING_FAULT)/fault.odb \
	  SPACING_LAYERS="$(SPACING_LAYERS)" SPACING_TRACE= \
	  SPACING_NETS=$(SPACING_FAULT)/nets.txt SPACING_REPORT=$(SPACING_FAULT)/build.rpt \
	  $(SPACING_OPENROAD) $(SPACING_SCRIPT) > $(SPACING_FAULT)/build.log 2>&1
	grep '^Deliberate fault' $(SPACING_FAULT)/build.log
	sed -n 's/^Deliberate fault net //p' $(SPACING_FAULT)/build.log > $(SPACING_FAULT)/victim.txt
	test -s $(SPACING_FAULT)/victim.txt
	SPACING_ODB=$(SPACING_FAULT_INPUT) SPACING_NETS=$(SPACING_FAULT)/nets.txt SPACING_REPORT=$(SPACING_FAULT)/clean.rpt \
	  SPACING_LAYERS="$(SPACING_LAYERS)" SPACING_FAULT_ODB= SPACING_TRACE= \
	  $(SPACING_OPENROAD) $(SPACING_SCRIPT) > $(SPACING_FAULT)/clean.log 2>&1
	grep '^CLOCK SPACING PASS' $(SPACING_FAULT)/clean.log
	! SPACING_ODB=$(SPACING_FAULT)/fault.odb SPACING_NETS=$(SPACING_FAULT)/nets.txt \
	  SPACING_REPORT=$(SPACING_FAULT)/check.rpt SPACING_LAYERS="$(SPACING_LAYERS)" SPACING_FAULT_ODB= SPACING_TRACE= \
	  $(SPACING_OPENROAD) $(SPACING_SCRIPT) > $(SPACING_FAULT)/check.log 2>&1
	grep -E '^(below|CLOCK SPACING)' $(SPACING_FAULT)/check.log
	grep -q '^CLOCK SPACING FAIL' $(SPACING_FAULT)/check.log
	grep '^below ' $(SPACING_FAULT)/check.log | cut -d' ' -f2 | sort -u | cmp -s - $(SPACING_FAULT)/victim.txt

# ============================================================================
# Trace
# ============================================================================

# Every rule wire against all shapes of its layer that the router checks,
# with counts against the rule and against the layer's own spacing
clock-spacing-trace:
	@mkdir -p $(SPACING_DIR)
	@test -s $(SPACING_TRACE_ODB) || { echo "CLOCK SPACING TRACE FAIL: no database $(SPACING_TRACE_ODB)"; exit 1; }
	@SPACING_ODB=$(SPACING_TRACE_ODB) SPACING_TRACE=1 SPACING_REPORT=$(SPACING_DIR)/trace.rpt SPACING_FAULT_ODB= \
	  $(SPACING_OPENROAD) $(SPACING_SCRIPT) > $(SPACING_DIR)/trace.log 2>&1; \
	status=$$?; \
	sed -n '/^Nets with a non-default rule/,$$p' $(SPACING_DIR)/trace.log; \
	grep -q '^Nets with' $(SPACING_DIR)/trace.log || tail -5 $(SPACING_DIR)/trace.log; \
	grep -q '^CLOCK SPACING TRACE:' $(SPACING_DIR)/trace.log && test $$status -eq 0
