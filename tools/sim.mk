BENCH_DIR ?= build/bench
BENCH_TOP = tlb_tb
BENCH_RTL = rtl/tlb_pkg.sv rtl/tlb_sync.sv rtl/tlb_reset_sync.sv rtl/tlb_clock_gate.sv rtl/tlb_sram.sv \
            $(filter-out rtl/tlb_pkg.sv rtl/tlb_sync.sv rtl/tlb_reset_sync.sv rtl/tlb_clock_gate.sv \
                         rtl/tlb_sram.sv, $(sort $(wildcard rtl/*.sv)))
BENCH_MODELS = tb/models/fakeram_32x46.v tb/models/ICGx1_ASAP7_75t_L.v
BENCH_FILES = $(BENCH_MODELS) $(BENCH_RTL) tb/tlb_tb_pkg.sv tb/tlb_tb.sv
BENCH_PERIOD = +period_ns=0.889
BENCH_QUIET = +verilator+quiet

# One plusargs entry per run; spaces inside an entry are written as commas.
BENCH_RUNS = test=vectors test=workload test=passes test=reset_main test=reset_apb test=fills \
             test=races,seed=3 test=sizes test=queue,seed=2 test=parity test=apb \
             test=entries

BENCH_BIN = $(BENCH_DIR)/obj/V$(BENCH_TOP)

export TMPDIR ?= /tmp

.PHONY: bench bench-build bench-sim vectors xcheck

vectors:
	python3 model/tlb_model.py

$(BENCH_BIN): $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj \
	  -o V$(BENCH_TOP) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; false)

bench-build: $(BENCH_BIN)

bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') $(BENCH_PERIOD)"; \
	  log=$(BENCH_DIR)/$$(echo $$run | tr '=,' '-_').log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args $(BENCH_QUIET) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-22s %-5s %6.1f s\n' $$run $$result $$(awk "BEGIN { print $$end - $$start }"); \
	done; \
	exit $$failed

bench-sim:
	@mkdir -p $(BENCH_DIR); failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$$(echo $$run | sed -n 's/.*test=\([^,]*\).*/\1/p'); \
	  seed=$$(echo $$run | sed -n 's/.*seed=\([0-9]*\).*/\1/p'); \
	  log=$(BENCH_DIR)/sim-$$(echo $$run | tr '=,' '-_').log; \
	  poppy sim $(BENCH_FILES) --top $(BENCH_TOP) +test=$$test --seed $${seed:-1} +seed=$${seed:-1} \
	    $(BENCH_PERIOD) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-22s %s\n' $$run $$result; \
	done; \
	exit $$failed

# Four-state check that no control output is unknown after reset, on the RTL.
XCHECK_FILES = $(BENCH_MODELS) $(BENCH_RTL) tb/tlb_xcheck_tb.sv

xcheck:
	@mkdir -p $(BENCH_DIR)
	@poppy sim $(XCHECK_FILES) --top tlb_xcheck_tb --seed 1 > $(BENCH_DIR)/xcheck.log 2>&1; \
	grep -E 'XCHECK|unknown control' $(BENCH_DIR)/xcheck.log | head -20; \
	grep -q '^XCHECK PASS' $(BENCH_DIR)/xcheck.log
