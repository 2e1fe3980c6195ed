# ----------------------------------------------------------------------------
# model.mk
# Murphi models of the invalidation ordering
# ----------------------------------------------------------------------------

# ============================================================================
# Tools and settings
# ============================================================================

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  ?= -std=c11 -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

MODEL_NAMES   := krtw_messages krtw_pipeline

# The pipeline model has a free-running clock rule, so a deadlock shows up
# only through its liveness property.
MODEL_DEADLOCK_krtw_messages := stuck
MODEL_DEADLOCK_krtw_pipeline := off

MODEL_FAULT_RUNS := \
  $(addprefix model-fault-krtw_messages-,1 2 3 4 5 6) \
  $(addprefix model-fault-krtw_pipeline-,1 2 3 4 5 6 7 8 9)

model_fault_name   = $(firstword $(subst -, ,$*))
model_fault_number = $(lastword $(subst -, ,$*))

# Fault 9 of the pipeline only binds with a single response slot
model_fault_size = $(if $(filter krtw_pipeline-9,$*),-e 's/^  SLOTS         : 2;/  SLOTS         : 1;/')

.PHONY: model model-faults $(MODEL_NAMES:%=model-%) $(MODEL_FAULT_RUNS)

# ============================================================================
# Protocol as specified, must pass
# ============================================================================

model: $(MODEL_NAMES:%=model-%)

$(MODEL_NAMES:%=model-%): model-%: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 80 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	@echo "$*: pass, $$(grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')"

# ============================================================================
# One rule broken per run, each must give a counterexample
# ============================================================================

model-faults: $(MODEL_FAULT_RUNS)

.SECONDEXPANSION:
$(MODEL_FAULT_RUNS): model-fault-%: $(MODEL_DIR)/$$(model_fault_name).m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  FAULT         : 0;/  FAULT         : $(model_fault_number);/' $(model_fault_size) $< > $(MODEL_BUILD)/$*.m
	grep -q '^  FAULT         : $(model_fault_number);' $(MODEL_BUILD)/$*.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$(model_fault_name)) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; test $$? -eq 1
	grep -q 'error(s) found' $(MODEL_BUILD)/$*.log
	@echo "$* fault $(model_fault_number): counterexample, $$(awk '/liveness property/ {print; exit} found && NF {print; exit} /error trace for the error/ {found = 1}' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//')"
