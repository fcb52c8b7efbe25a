BENCH_DIR ?= build/bench
BENCH_TOP = tlb_tb
BENCH_RTL = rtl/tlb_pkg.sv rtl/tlb_sync.sv rtl/tlb_reset_sync.sv rtl/tlb_clock_gate.sv rtl/tlb_sram.sv \
            $(filter-out rtl/tlb_pkg.sv rtl/tlb_sync.sv rtl/tlb_reset_sync.sv rtl/tlb_clock_gate.sv \
                         rtl/tlb_sram.sv, $(sort $(wildcard rtl/*.sv)))
BENCH_MODELS = tb/models/fakeram_32x46.v tb/models/ICGx1_ASAP7_75t_L.v
BENCH_FILES = $(BENCH_MODELS) $(BENCH_RTL) tb/tlb_tb_pkg.sv tb/tlb_tb.sv
BENCH_INCLUDES = tb/tlb_scan_enable_check.svh
BENCH_PERIOD = +period_ns=0.889
BENCH_QUIET = +verilator+quiet
SIM_THREADS ?= 4
RTL_SIM = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +incdir+tb

# One plusargs entry per run; spaces inside an entry are written as commas.
BENCH_RUNS = test=vectors test=workload test=passes test=reset_main test=reset_apb test=fills \
             test=races,seed=3 test=sizes test=queue,seed=2 test=parity test=apb \
             test=entries

BENCH_BIN = $(BENCH_DIR)/obj/V$(BENCH_TOP)

# The second bench of the top, a main reset with a miss request held at the port; its runs are those
# of [[extra_bench]] in the sign-off configurations.
RESET_TOP = tlb_reset_tb
RESET_FILES = $(BENCH_MODELS) $(BENCH_RTL) tb/tlb_reset_tb.sv
RESET_RUNS = at=20,hold=3 at=0,hold=3 at=5,hold=16
RESET_BIN = $(BENCH_DIR)/reset_obj/V$(RESET_TOP)

export TMPDIR ?= /tmp

.PHONY: bench bench-build bench-sim vectors xcheck

vectors:
	python3 model/tlb_model.py

$(BENCH_BIN): $(BENCH_FILES) $(BENCH_INCLUDES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j 4 -Itb --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj \
	  -o V$(BENCH_TOP) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; false)

$(RESET_BIN): $(RESET_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j 4 -Itb --top-module $(RESET_TOP) --Mdir $(BENCH_DIR)/reset_obj \
	  -o V$(RESET_TOP) $(RESET_FILES) > $(BENCH_DIR)/reset_build.log 2>&1 || (tail -40 $(BENCH_DIR)/reset_build.log; false)

bench-build: $(BENCH_BIN) $(RESET_BIN)

bench: $(BENCH_BIN) $(RESET_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS) $(addprefix reset:,$(RESET_RUNS)); do \
	  case $$run in reset:*) bin=$(RESET_BIN); run=$${run#reset:}; name=reset_$$run;; \
	                *) bin=$(BENCH_BIN); name=$$run;; esac; \
	  args="+$$(echo $$run | sed 's/,/ +/g') $(BENCH_PERIOD)"; \
	  log=$(BENCH_DIR)/$$(echo $$name | tr '=,' '-_').log; \
	  start=$$(date +%s.%N); \
	  $$bin $$args $(BENCH_QUIET) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-22s %-5s %6.1f s\n' $$name $$result $$(awk "BEGIN { print $$end - $$start }"); \
	done; \
	exit $$failed

bench-sim:
	@mkdir -p $(BENCH_DIR); failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$$(echo $$run | sed -n 's/.*test=\([^,]*\).*/\1/p'); \
	  seed=$$(echo $$run | sed -n 's/.*seed=\([0-9]*\).*/\1/p'); \
	  log=$(BENCH_DIR)/sim-$$(echo $$run | tr '=,' '-_').log; \
	  $(RTL_SIM) $(BENCH_FILES) --top $(BENCH_TOP) +test=$$test --seed $${seed:-1} +seed=$${seed:-1} \
	    $(BENCH_PERIOD) > $$log 2>&1; \
	  rc=$$?; \
	  if [ $$rc = 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-22s %s\n' $$run $$result; \
	done; \
	for run in $(RESET_RUNS); do \
	  log=$(BENCH_DIR)/sim-reset_$$(echo $$run | tr '=,' '-_').log; \
	  $(RTL_SIM) $(RESET_FILES) --top $(RESET_TOP) --seed 1 +$$(echo $$run | sed 's/,/ +/g') \
	    $(BENCH_PERIOD) > $$log 2>&1; \
	  rc=$$?; \
	  if [ $$rc = 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then result=pass; else result=FAIL; failed=1; fi; \
	  printf '%-22s %s\n' reset_$$run $$result; \
	done; \
	exit $$failed

# SCAN ENABLE SELFTEST
# scan_en raised for one cycle of the functional clock (fast), and changed 0.6 ns after a clk edge
# (late): each run must be stopped by the protocol check with its own message.
scan_enable_message.fast = clk rises 0.889 ns after the clk edge that launched scan_en
scan_enable_message.late = scan_en changes 0.600 ns after the last clk edge

.PHONY: scan-enable-selftest

scan-enable-selftest: $(BENCH_BIN)
	@failed=0; \
	for case in fast late; do \
	  log=$(BENCH_DIR)/scan_enable_$$case.log; \
	  $(BENCH_BIN) +test=vectors +scan_en_break=$$case $(BENCH_PERIOD) $(BENCH_QUIET) > $$log 2>&1; \
	  rc=$$?; \
	  if [ $$case = fast ]; then expected='$(scan_enable_message.fast)'; else expected='$(scan_enable_message.late)'; fi; \
	  if [ $$rc != 0 ] && grep -q "SCAN ENABLE PROTOCOL: $$expected" $$log && ! grep -q '^BENCH PASS' $$log; then \
	    echo "scan_en $$case: stopped by the protocol check"; \
	  else \
	    echo "scan_en $$case: not caught (exit $$rc, log $$log)"; failed=1; \
	  fi; \
	done; \
	if [ $$failed = 0 ]; then echo "SCAN ENABLE SELFTEST PASS"; else echo "SCAN ENABLE SELFTEST FAIL"; exit 1; fi

# Four-state check that no control output is unknown after reset, idle and under one wave, on the
# RTL. The selftest cuts the reset of bank 2, which must leave the result unknown.
XCHECK_FILES = $(BENCH_MODELS) $(BENCH_RTL) tb/tlb_xcheck_tb.sv

# xcheck_rtl LOG, PLUSARGS
define xcheck_rtl
	@mkdir -p $(BENCH_DIR)
	@$(RTL_SIM) $(XCHECK_FILES) --top tlb_xcheck_tb --seed 1 $(2) > $(1) 2>&1; \
	echo $$? > $(1).rc; \
	grep -E 'XCHECK|unknown control|ERROR' $(1) | head -20 || true
endef

.PHONY: xcheck xcheck-selftest

xcheck:
	$(call xcheck_rtl,$(BENCH_DIR)/xcheck.log)
	@test "$$(cat $(BENCH_DIR)/xcheck.log.rc)" = 0 && grep -q '^XCHECK PASS' $(BENCH_DIR)/xcheck.log

xcheck-selftest:
	$(call xcheck_rtl,$(BENCH_DIR)/xcheck_selftest.log,+cut_bank_reset)
	@log=$(BENCH_DIR)/xcheck_selftest.log; \
	if [ "$$(cat $$log.rc)" != 0 ] && grep -q '^XCHECK FAIL' $$log && grep -q '^unknown control output rsp_hit' $$log; then \
	  echo "XCHECK SELFTEST PASS: the cut bank reset left rsp_hit unknown"; \
	else \
	  echo "XCHECK SELFTEST FAIL: the cut bank reset was not found"; exit 1; \
	fi

# GATE-LEVEL RUNS
# The routed netlists run on the kit's cell models, read in place. Those models are of the R cells
# only, so tb/gate_cells.py writes a wrapper for every L and SL cell that the netlists use.
# GATE_STAGE picks the netlist of the level under test, GATE_PARTITION_STAGE those of the partitions
# inside the top. GATE_BUILD is the folder that holds the levels' netlists and chain reports, and
# SCAN_RTL the top's RTL that placed the partitions' chains in those netlists.
GATE_DIR ?= build/gate
GATE_BUILD ?= build
GATE_STAGE ?= 6_final.v
GATE_PARTITION_STAGE ?= 6_final.v
SCAN_RTL ?= rtl/tlb_top.sv
CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(addprefix $(CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
              asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
              asap7sc7p5t_SEQ_RVT_TT_220101.v)
GATE_SIM = poppy sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1

gate_netlists.tlb_bank = $(GATE_BUILD)/tlb_bank/$(GATE_STAGE)
gate_netlists.tlb_resp = $(GATE_BUILD)/tlb_resp/$(GATE_STAGE)
gate_netlists.tlb_top = $(GATE_BUILD)/tlb_bank/$(GATE_PARTITION_STAGE) $(GATE_BUILD)/tlb_resp/$(GATE_PARTITION_STAGE) \
                        $(GATE_BUILD)/tlb_top/$(GATE_STAGE)
scan_partitions.tlb_top = \
	--partition tlb_bank,$(GATE_BUILD)/tlb_bank/$(GATE_PARTITION_STAGE),$(GATE_BUILD)/tlb_bank/reports/scan_chains.rpt \
	--partition tlb_resp,$(GATE_BUILD)/tlb_resp/$(GATE_PARTITION_STAGE),$(GATE_BUILD)/tlb_resp/reports/scan_chains.rpt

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

# scan_shift LEVEL, NETLIST, ALL NETLISTS, DIR, PLUSARGS
define scan_shift
	@mkdir -p $(4)
	python3 tb/scan_chains.py chains --level $(1) --netlist $(2) --report $(GATE_BUILD)/$(1)/reports/scan_chains.rpt \
	  $(scan_partitions.$(1)) --rtl $(SCAN_RTL) $(if $(SCAN_ALLOW_MISSING),--allow-missing) -o $(4)/scan_chains.svh
	$(call gate_cells,$(4),$(3))
	$(GATE_SIM) +incdir+$(4) +incdir+tb $(CELL_MODELS) $(BENCH_MODELS) $(4)/cells.v $(3) tb/tlb_scan_tb.sv \
	  --top tlb_scan_tb $(5) > $(4)/sim.log 2>&1; \
	echo $$? > $(4)/sim.rc; \
	grep -E '^(chain|not checked|SCAN)|ERROR' $(4)/sim.log || true
endef

.PHONY: scan-shift-tlb_bank scan-shift-tlb_resp scan-shift-tlb_top scan-shift-selftest

scan-shift-tlb_bank scan-shift-tlb_resp scan-shift-tlb_top: scan-shift-%:
	$(call scan_shift,$*,$(GATE_BUILD)/$*/$(GATE_STAGE),$(gate_netlists.$*),$(GATE_DIR)/scan_$*)
	@test "$$(cat $(GATE_DIR)/scan_$*/sim.rc)" = 0 && grep -q '^SCAN PASS' $(GATE_DIR)/scan_$*/sim.log

# A copy of the bank whose chain 1 skips one flop must fail on that chain alone: one edge short and
# inverted.
SCAN_SELFTEST_DIR = $(GATE_DIR)/scan_selftest
SCAN_SELFTEST_NETLIST = $(SCAN_SELFTEST_DIR)/netlist/tlb_bank.v

scan-shift-selftest:
	@mkdir -p $(SCAN_SELFTEST_DIR)
	python3 tb/scan_chains.py break --level tlb_bank --netlist $(GATE_BUILD)/tlb_bank/$(GATE_STAGE) \
	  --report $(GATE_BUILD)/tlb_bank/reports/scan_chains.rpt --chain 1 --position 600 -o $(SCAN_SELFTEST_NETLIST)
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

# The scan shift bench on the bank with scan_en raised 0.6 ns after a clk edge must be stopped by
# the protocol check.
SCAN_ENABLE_SELFTEST_DIR = $(GATE_DIR)/scan_enable_selftest

.PHONY: scan-shift-enable-selftest

scan-shift-enable-selftest:
	$(call scan_shift,tlb_bank,$(GATE_BUILD)/tlb_bank/$(GATE_STAGE),$(gate_netlists.tlb_bank),$(SCAN_ENABLE_SELFTEST_DIR),+scan_en_late)
	@log=$(SCAN_ENABLE_SELFTEST_DIR)/sim.log; \
	if [ "$$(cat $(SCAN_ENABLE_SELFTEST_DIR)/sim.rc)" != 0 ] && \
	   grep -q 'SCAN ENABLE PROTOCOL: $(scan_enable_message.late)' $$log; then \
	  echo "SCAN ENABLE SELFTEST PASS: the late scan_en was stopped in the shift bench"; \
	else \
	  echo "SCAN ENABLE SELFTEST FAIL: the late scan_en was not caught in the shift bench"; exit 1; \
	fi

# GATE-LEVEL RESET CHECK
# The four-state reset check on the top's netlist with the partitions' netlists. One selftest forces
# the response's reset to X, which must leave its outputs unknown, the other the reset of bank 2,
# which must leave the result of the wave unknown. The bench takes its scan width from the netlist.
XCHECK_GATE_DIR = $(GATE_DIR)/xcheck
gate_scan_chains = $(shell sed -n 's/^ *input *\[\([0-9]*\):0\] *scan_in *;.*/\1/p' $(GATE_BUILD)/tlb_top/$(GATE_STAGE) | head -n 1)

# xcheck_gate DIR, PLUSARGS
define xcheck_gate
	@mkdir -p $(1)
	@test -n "$(gate_scan_chains)" || { echo "no scan_in port found in $(GATE_BUILD)/tlb_top/$(GATE_STAGE)"; exit 1; }
	$(call gate_cells,$(1),$(gate_netlists.tlb_top))
	$(GATE_SIM) +incdir+tb $(CELL_MODELS) $(BENCH_MODELS) $(1)/cells.v $(gate_netlists.tlb_top) tb/tlb_gate_xcheck_tb.sv \
	  --top tlb_gate_xcheck_tb -GSCAN_CHAINS=$$(( $(gate_scan_chains) + 1 )) $(2) > $(1)/sim.log 2>&1; \
	echo $$? > $(1)/sim.rc; \
	grep -E 'XCHECK|unknown control|ERROR' $(1)/sim.log | head -20 || true
endef

.PHONY: xcheck-gate xcheck-gate-selftest xcheck-gate-bank-selftest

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

xcheck-gate-bank-selftest:
	$(call xcheck_gate,$(XCHECK_GATE_DIR)_bank_selftest,+cut_bank_reset)
	@log=$(XCHECK_GATE_DIR)_bank_selftest/sim.log; \
	if [ "$$(cat $(XCHECK_GATE_DIR)_bank_selftest/sim.rc)" != 0 ] && grep -q '^XCHECK FAIL' $$log && \
	   grep -q '^unknown control output rsp_hit' $$log; then \
	  echo "XCHECK SELFTEST PASS: the cut bank reset left rsp_hit unknown"; \
	else \
	  echo "XCHECK SELFTEST FAIL: the cut bank reset was not found"; exit 1; \
	fi
