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

# GATE-LEVEL RUNS
# The routed netlists run on the kit's cell models, read in place. Those models are of the R cells
# only, so tb/gate_cells.py writes a wrapper for every L and SL cell that the netlists use.
# GATE_STAGE picks the netlist of the level under test, GATE_PARTITION_STAGE those of the partitions
# inside the top.
GATE_DIR ?= build/gate
GATE_STAGE ?= 6_final.v
GATE_PARTITION_STAGE ?= 6_final.v
CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(addprefix $(CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
              asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
              asap7sc7p5t_SEQ_RVT_TT_220101.v)
GATE_SIM = poppy sim -nospecify --threads 4 --seed 1

gate_netlists.tlb_bank = build/tlb_bank/$(GATE_STAGE)
gate_netlists.tlb_resp = build/tlb_resp/$(GATE_STAGE)
gate_netlists.tlb_top = build/tlb_bank/$(GATE_PARTITION_STAGE) build/tlb_resp/$(GATE_PARTITION_STAGE) \
                        build/tlb_top/$(GATE_STAGE)
scan_partitions.tlb_top = \
	--partition tlb_bank,build/tlb_bank/$(GATE_PARTITION_STAGE),build/tlb_bank/reports/scan_chains.rpt \
	--partition tlb_resp,build/tlb_resp/$(GATE_PARTITION_STAGE),build/tlb_resp/reports/scan_chains.rpt

# gate_cells DIR, NETLISTS
define gate_cells
	python3 tb/gate_cells.py --kit $(CELL_MODELS) $(CELL_DIR)/empty.v --models $(BENCH_MODELS) \
	  --netlist $(2) -o $(1)/cells.v
endef

# SCAN SHIFT
# Every chain of a level shifts at once, from its netlist and chain report. The top's own chains
# are checked once its netlist is stitched; SCAN_ALLOW_MISSING=1 runs the partitions' chains in an
# unstitched top and names the chains left out.
SCAN_ALLOW_MISSING ?=

# scan_shift LEVEL, NETLIST, ALL NETLISTS, DIR
define scan_shift
	@mkdir -p $(4)
	python3 tb/scan_chains.py chains --level $(1) --netlist $(2) --report build/$(1)/reports/scan_chains.rpt \
	  $(scan_partitions.$(1)) $(if $(SCAN_ALLOW_MISSING),--allow-missing) -o $(4)/scan_chains.svh
	$(call gate_cells,$(4),$(3))
	$(GATE_SIM) +incdir+$(4) $(CELL_MODELS) $(BENCH_MODELS) $(4)/cells.v $(3) tb/tlb_scan_tb.sv \
	  --top tlb_scan_tb > $(4)/sim.log 2>&1; \
	echo $$? > $(4)/sim.rc; \
	grep -E '^(chain|not checked|SCAN)|ERROR' $(4)/sim.log || true
endef

.PHONY: scan-shift-tlb_bank scan-shift-tlb_resp scan-shift-tlb_top scan-shift-selftest

scan-shift-tlb_bank scan-shift-tlb_resp scan-shift-tlb_top: scan-shift-%:
	$(call scan_shift,$*,build/$*/$(GATE_STAGE),$(gate_netlists.$*),$(GATE_DIR)/scan_$*)
	@test "$$(cat $(GATE_DIR)/scan_$*/sim.rc)" = 0 && grep -q '^SCAN PASS' $(GATE_DIR)/scan_$*/sim.log

# A copy of the bank whose chain 1 skips one flop must fail on that chain alone: one edge short and
# inverted.
SCAN_SELFTEST_DIR = $(GATE_DIR)/scan_selftest
SCAN_SELFTEST_NETLIST = $(SCAN_SELFTEST_DIR)/netlist/tlb_bank.v

scan-shift-selftest:
	@mkdir -p $(SCAN_SELFTEST_DIR)
	python3 tb/scan_chains.py break --level tlb_bank --netlist build/tlb_bank/$(GATE_STAGE) \
	  --report build/tlb_bank/reports/scan_chains.rpt --chain 1 --position 600 -o $(SCAN_SELFTEST_NETLIST)
	$(call scan_shift,tlb_bank,$(SCAN_SELFTEST_NETLIST),$(SCAN_SELFTEST_NETLIST),$(SCAN_SELFTEST_DIR))
	@length=$$(sed -n 's/.*LENGTH \[CHAINS\] = .{[0-9]*, \([0-9]*\)}.*/\1/p' $(SCAN_SELFTEST_DIR)/scan_chains.svh); \
	log=$(SCAN_SELFTEST_DIR)/sim.log; \
	if [ "$$(cat $(SCAN_SELFTEST_DIR)/sim.rc)" != 0 ] && grep -q '^SCAN FAIL: 1 of 2 chains' $$log && \
	   grep -q "^chain  0, tlb_bank chain 0: .* shifts through" $$log && \
	   grep -q "chain 1 (tlb_bank chain 1): shifts out after $$((length - 1)) edges inverted, expected $$length$$" $$log; then \
	  echo "SCAN SELFTEST PASS: the broken link of chain 1 was found"; \
	else \
	  echo "SCAN SELFTEST FAIL: the check did not report chain 1 as one edge short and inverted"; exit 1; \
	fi

# GATE-LEVEL RESET CHECK
# The four-state reset check on the top's netlist with the partitions' netlists. The selftest forces
# the response's reset to X, which must leave its outputs unknown.
XCHECK_GATE_DIR = $(GATE_DIR)/xcheck

# xcheck_gate DIR, PLUSARGS
define xcheck_gate
	@mkdir -p $(1)
	$(call gate_cells,$(1),$(gate_netlists.tlb_top))
	$(GATE_SIM) $(CELL_MODELS) $(BENCH_MODELS) $(1)/cells.v $(gate_netlists.tlb_top) tb/tlb_gate_xcheck_tb.sv \
	  --top tlb_gate_xcheck_tb $(2) > $(1)/sim.log 2>&1; \
	echo $$? > $(1)/sim.rc; \
	grep -E 'XCHECK|unknown control|ERROR' $(1)/sim.log | head -20 || true
endef

.PHONY: xcheck-gate xcheck-gate-selftest

xcheck-gate:
	$(call xcheck_gate,$(XCHECK_GATE_DIR))
	@test "$$(cat $(XCHECK_GATE_DIR)/sim.rc)" = 0 && grep -q '^XCHECK PASS' $(XCHECK_GATE_DIR)/sim.log

xcheck-gate-selftest:
	$(call xcheck_gate,$(XCHECK_GATE_DIR)_selftest,+cut_resp_reset)
	@log=$(XCHECK_GATE_DIR)_selftest/sim.log; \
	if [ "$$(cat $(XCHECK_GATE_DIR)_selftest/sim.rc)" != 0 ] && grep -q '^XCHECK FAIL' $$log && \
	   grep -q '^unknown control output miss_valid' $$log && grep -q '^unknown control output fill_ready' $$log; then \
	  echo "XCHECK SELFTEST PASS: the cut reset left miss_valid and fill_ready unknown"; \
	else \
	  echo "XCHECK SELFTEST FAIL: the cut reset was not found"; exit 1; \
	fi
