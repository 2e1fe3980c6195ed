# ----------------------------------------------------------------------------
# c1.mk
# Change C1 on a patched copy of the sources
# ----------------------------------------------------------------------------

C1_DIR           := build/c1
C1_SRC           := $(C1_DIR)/src
C1_THREADS       := 4

# A bench patch from elsewhere can be tried with C1_BENCH_PATCH=path
C1_BENCH_PATCH   ?= eco/c1/bench.patch
C1_PATCHES        = eco/c1/rtl.patch eco/c1/model.patch $(C1_BENCH_PATCH)
C1_COPIED        := rtl model models tb tests

# Runs as test:seed, after the base's
C1_BENCH_RUNS    := c1_inject:13 \
                    c1_traffic:14 \
                    c1_arming:15 \
                    c1_reset:16 \
                    c1_all:17

.PHONY: c1-sources c1-bench c1-bench-build c1-fourstate ci-c1

# ============================================================================
# Patched sources
# ============================================================================

# The copy is redone only when the checksum of the copied files or of a patch
# changes. A missing patch stops the target, since sha256sum fails on it.
$(C1_DIR)/sources.sum: FORCE
	@mkdir -p $(C1_DIR)
	@sha256sum $(sort $(shell find $(C1_COPIED) -type f)) $(C1_PATCHES) > $@.$$$$ \
	  || { rm -f $@.$$$$; echo "c1-sources: an input is missing"; exit 1; }; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(C1_DIR)/sources.done: $(C1_DIR)/sources.sum
	@rm -f $@
	rm -rf $(C1_SRC)
	mkdir -p $(C1_SRC)
	cp -r $(C1_COPIED) $(C1_SRC)/
	for patch in $(C1_PATCHES); do \
	  patch -d $(C1_SRC) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@touch $@

c1-sources: $(C1_DIR)/sources.done

# ============================================================================
# Testbench
# ============================================================================

C1_BENCH_DIR     := $(C1_DIR)/bench
C1_BENCH_PROGRAM := $(C1_BENCH_DIR)/obj/bench
C1_BENCH_SOURCES := $(addprefix $(C1_SRC)/,$(BENCH_SOURCES))
C1_BENCH_FLAGS   := $(filter-out -j 4,$(BENCH_FLAGS)) -j $(C1_THREADS)

c1-bench-build: $(C1_BENCH_PROGRAM)

$(C1_BENCH_PROGRAM): $(C1_DIR)/sources.done
	mkdir -p $(C1_BENCH_DIR)
	verilator $(C1_BENCH_FLAGS) --top-module $(BENCH_TOP) --Mdir $(C1_BENCH_DIR)/obj -o bench \
	  $(C1_BENCH_SOURCES) > $(C1_BENCH_DIR)/build.log 2>&1 || (tail -40 $(C1_BENCH_DIR)/build.log; exit 1)

c1-bench: $(C1_BENCH_PROGRAM)
	@failed=0; \
	for run in $(BENCH_RUNS) $(C1_BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  log=$(C1_BENCH_DIR)/run.$$test.$$seed.log; \
	  $(C1_BENCH_PROGRAM) +verilator+seed+1 +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  printf '%-14s seed %-3s %6s s  %s\n' $$test $$seed "$$cpu" "$${verdict:-no verdict}"; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; \
	test $$failed -eq 0

# ============================================================================
# Four-state simulation
# ============================================================================

c1-fourstate: FOURSTATE_MORE := $(addprefix $(C1_SRC)/,$(FOURSTATE_MORE))
c1-fourstate: $(C1_DIR)/sources.done
	$(call fourstate_run,$(C1_DIR)/fourstate,$(addprefix $(C1_SRC)/,$(FOURSTATE_RTL)))
	@grep -q '^FOURSTATE PASS' $(C1_DIR)/fourstate/sim.log

# ============================================================================
# Continuous integration
# ============================================================================

# Both C1 configurations have this patched RTL and bench, and revision B
# has the base's, so ci-signoff and ci-c1 cover the RTL of all four.
ci-c1: c1-sources
	signoff run signoff/kyneton_rtw_c1.toml -j $(C1_THREADS) --only lock,design,bench,coverage,mutants
