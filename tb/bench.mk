# ----------------------------------------------------------------------------
# bench.mk
# Testbench build and runs with Verilator
# ----------------------------------------------------------------------------

BENCH_DIR      := build/bench
BENCH_TOP      := kyneton_rtw_tb
BENCH_PROGRAM  := $(BENCH_DIR)/obj/bench
BENCH_PERIOD   := 1.111

# Packages ahead of the modules that import them
BENCH_RTL      := rtl/krtw_pkg.sv \
                  $(filter-out rtl/krtw_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) \
                  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES  := $(BENCH_RTL) \
                  $(sort $(wildcard models/*.v)) \
                  $(sort $(wildcard tb/cells/*.v)) \
                  $(sort $(wildcard model/*.sv)) \
                  tb/krtw_tb_pkg.sv \
                  tb/krtw_tb_tests_pkg.sv \
                  tb/kyneton_rtw_tb.sv

# Runs as test:seed
BENCH_RUNS     := workload:1 \
                  cold:2 \
                  backpressure:3 \
                  fill_inval:4 \
                  rewrite:5 \
                  faults:6 \
                  core_reset:7 \
                  ring_reset:8 \
                  registers:9 \
                  inval_storm:10 \
                  walk_key:11 \
                  crossing:12

BENCH_FLAGS    := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
                  -O3 -CFLAGS -O1 -j 4

.PHONY: bench bench-build

bench-build: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): $(BENCH_SOURCES) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o bench \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench: $(BENCH_PROGRAM)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  log=$(BENCH_DIR)/run.$$test.$$seed.log; \
	  $(BENCH_PROGRAM) +verilator+seed+1 +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  printf '%-14s seed %-3s %6s s  %s\n' $$test $$seed "$$cpu" "$${verdict:-no verdict}"; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	done; \
	test $$failed -eq 0
