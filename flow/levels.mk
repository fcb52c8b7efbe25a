# CHECKS ACROSS LEVELS
# Sign-off times and feeds each level alone, against its partitions' views. These targets read the
# levels' final netlists and sign-off outputs together. Variables are expanded in the recipes, so
# this file may be included before BUILD and level_env are set.
FLAT_LEVELS = tlb_bank tlb_resp tlb_top
FLAT_MODES = func shift
FLAT_CORNERS = SS FF

levels_default_goal := $(.DEFAULT_GOAL)

.PHONY: flat-timing flow-mode flat-timing-checks ir-sum ir-sum-checks hold-count hold-count-checks hold-census clock-whatif band-demand $(FLAT_LEVELS:%=flat-timing-%)

# FLAT TIMING
# One session for each mode and corner, with the partitions' netlists and parasitics under their
# instances. Every session runs to its end, and a line for each says what it found.
define flat_rules
flat-timing-$(1):
	@mkdir -p $$(BUILD)/flat/$(1); \
	failed=0; \
	for mode in $$(FLAT_MODES); do \
		for corner in $$(FLAT_CORNERS); do \
			log=$$(BUILD)/flat/$(1)/$$$${mode}_$$$${corner}.log; \
			env $$(call level_env,$(1)) PARTITIONS="$$($(1).PARTITIONS)" SIGNOFF_MODE=$$$$mode CORNER=$$$$corner \
				$$(PNR_RUN) flow/flat_timing.tcl > $$$$log 2>&1 || failed=$$$$((failed + 1)); \
			grep -E '^(flat|fault|Error)' $$$$log || tail -5 $$$$log; \
		done; \
	done; \
	echo "flat-timing-$(1): $$$$failed of $$(words $$(foreach mode,$$(FLAT_MODES),$$(FLAT_CORNERS))) sessions failed, reports in $$(BUILD)/flat/$(1)"; \
	test $$$$failed -eq 0
endef

$(foreach level,$(FLAT_LEVELS),$(eval $(call flat_rules,$(level))))

flat-timing: flat-timing-tlb_top

# FLOW MODE
# The flow's own mode, in which scan_en is free, on every level's final netlist with sign-off's
# parasitics. Sign-off holds scan_en in both of its modes, so this is the only timing of its own
# transitions on the routed design.
flow-mode:
	@failed=0; \
	for level in $(FLAT_LEVELS); do \
		$(MAKE) --no-print-directory flat-timing-$$level FLAT_MODES=flow || failed=$$((failed + 1)); \
	done; \
	echo "flow-mode: $$failed of $(words $(FLAT_LEVELS)) levels failed"; \
	test $$failed -eq 0

# Each bad input must make the script fail for its own reason: a clock tightened to 700 ps, a
# partition's or the level's parasitics left out, the clocks deleted, which leaves no arrival to
# report, a build folder without the netlist, and in the flow's own mode scan_en held, which leaves it
# no path, and its input budget moved past its multicycle. They run on the bank, which is routed and
# signed off.
FLAT_SELFTESTS = period:setup_slack no_spef:no_parasitics no_clock:has_a_clock_arrival missing:is_missing \
	scan_en_held:no_setup_path_from_the_scan_enable scan_en_late:scan_enable_setup_slack

flat-timing-checks:
	@mkdir -p $(BUILD)/flat/selftest/empty; \
	passed=0; failed=0; \
	for entry in $(FLAT_SELFTESTS); do \
		test=$${entry%%:*}; expected=$$(echo $${entry#*:} | tr _ ' '); \
		log=$(BUILD)/flat/selftest/$$test.log; \
		build_dir=$(BUILD)/tlb_bank; selftest=$$test; mode=func; \
		if [ $$test = missing ]; then build_dir=$(BUILD)/flat/selftest/empty; selftest=; fi; \
		case $$test in scan_en_*) mode=flow;; esac; \
		if env $(call level_env,tlb_bank) BUILD_DIR=$$build_dir SIGNOFF_MODE=$$mode CORNER=SS FLAT_SELFTEST=$$selftest \
			$(PNR_RUN) flow/flat_timing.tcl > $$log 2>&1; then \
			echo "selftest $$test: passed, but must fail"; failed=$$((failed + 1)); \
		elif grep -q "$$expected" $$log; then \
			echo "selftest $$test: failed as expected: $$(grep -m1 "$$expected" $$log)"; passed=$$((passed + 1)); \
		else \
			echo "selftest $$test: failed without '$$expected'"; tail -5 $$log; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# IR DROP ACROSS LEVELS
# A partition's drop adds to the top's at each rail, so the worse partition and the top share 3%.
ir-sum:
	python3 flow/ir_sum.py $(BUILD)/signoff

# The passing case must pass, and each bad one fail with its own message.
IR_SELFTESTS = ir_pass:PASS ir_over:over_the_limit ir_malformed:cannot_read ir_missing:is_missing

ir-sum-checks:
	@mkdir -p $(BUILD)/ir_sum; \
	passed=0; failed=0; \
	for entry in $(IR_SELFTESTS); do \
		case=$${entry%%:*}; expected=$$(echo $${entry#*:} | tr _ ' '); \
		python3 flow/ir_sum.py tests/cases/$$case > $(BUILD)/ir_sum/$$case.log 2>&1; status=$$?; \
		if [ $$case = ir_pass ] && [ $$status -ne 0 ]; then \
			echo "selftest $$case: failed, but must pass"; failed=$$((failed + 1)); \
		elif [ $$case != ir_pass ] && [ $$status -eq 0 ]; then \
			echo "selftest $$case: passed, but must fail"; failed=$$((failed + 1)); \
		elif grep -q "$$expected" $(BUILD)/ir_sum/$$case.log; then \
			echo "selftest $$case: exit $$status: $$(grep -m1 "$$expected" $(BUILD)/ir_sum/$$case.log)"; \
			passed=$$((passed + 1)); \
		else \
			echo "selftest $$case: exit $$status without '$$expected'"; tail -5 $(BUILD)/ir_sum/$$case.log; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# HOLD CENSUS
# Each hold buffer of the routed levels, sorted by the path that it repairs, from flat timing in the
# functional mode at SS and FF (flow/hold_census.tcl and flow/hold_census.py).
hold-census:
	@mkdir -p $(BUILD)/flat/tlb_top; \
	for corner in SS FF; do \
		env $(call level_env,tlb_top) PARTITIONS="$(tlb_top.PARTITIONS)" SIGNOFF_MODE=func CORNER=$$corner HOLD_CENSUS=1 \
			$(PNR_RUN) flow/flat_timing.tcl > $(BUILD)/flat/tlb_top/census_$$corner.log 2>&1 \
			|| { tail -5 $(BUILD)/flat/tlb_top/census_$$corner.log; exit 1; }; \
		grep -E '^flat .*census' $(BUILD)/flat/tlb_top/census_$$corner.log; \
	done; \
	python3 flow/hold_census.py $(BUILD) tlb_top --rst $(BUILD)/flat/tlb_top/hold_census.rst

# HOLD BUFFERS
# At most 10% over release 1.1's hold buffers at each level (257, 1,103 and 3,024).
HOLD_BUFFER_LIMITS = tlb_bank:283 tlb_resp:1213 tlb_top:3326

hold-count:
	python3 flow/hold_count.py $(BUILD) $(HOLD_BUFFER_LIMITS)

# The case's bank holds three hold buffers: it passes at 3 and fails at 2, and a missing netlist, one
# without its module and an unreadable limit each fail.
HOLD_COUNT_SELFTESTS = tlb_bank@3:PASS tlb_bank@2:over_the_limit tlb_resp@10:is_missing tlb_top@10:cannot_read \
	tlb_bank@x:cannot_read

hold-count-checks:
	@mkdir -p $(BUILD)/hold_count; \
	passed=0; failed=0; \
	for entry in $(HOLD_COUNT_SELFTESTS); do \
		case=$${entry%%:*}; expected=$$(echo $${entry#*:} | tr _ ' '); log=$(BUILD)/hold_count/$$case.log; \
		python3 flow/hold_count.py tests/cases/hold_count $$(echo $$case | tr @ :) > $$log 2>&1; status=$$?; \
		if [ "$$expected" = PASS ] && [ $$status -ne 0 ]; then \
			echo "selftest $$case: failed, but must pass"; failed=$$((failed + 1)); \
		elif [ "$$expected" != PASS ] && [ $$status -eq 0 ]; then \
			echo "selftest $$case: passed, but must fail"; failed=$$((failed + 1)); \
		elif grep -q "$$expected" $$log; then \
			echo "selftest $$case: exit $$status: $$(grep -m1 "$$expected" $$log)"; passed=$$((passed + 1)); \
		else \
			echo "selftest $$case: exit $$status without '$$expected'"; cat $$log; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Including this file leaves make's default goal as it was.
.DEFAULT_GOAL := $(levels_default_goal)

# CLOCK WHAT-IF
# The top's routed tree as the tree builder left it (before the ECO round), at SS and FF: the
# partitions' clock pins and the top's registers, before and after each of the level's CLOCK_RESIZES.
clock-whatif:
	@mkdir -p $(BUILD)/flat/tlb_top; \
	for corner in SS FF; do \
		env $(call level_env,tlb_top) WHATIF_DB=5_2_route.odb WHATIF_RESIZES="$(tlb_top.CLOCK_RESIZES)" CORNER=$$corner \
			$(PNR_RUN) flow/clock_whatif.tcl > $(BUILD)/flat/tlb_top/clock_whatif_$$corner.log 2>&1 \
			|| { tail -5 $(BUILD)/flat/tlb_top/clock_whatif_$$corner.log; exit 1; }; \
		grep '^clock what-if' $(BUILD)/flat/tlb_top/clock_whatif_$$corner.log; \
	done

# NORTH BAND DEMAND
# The top's tree database routed globally with overflow allowed, and the demand over the north band
# above bank 0's west half counted by bus, kind and layer against each layer's supply
# (flow/band_demand.tcl, flow/band_demand.py). BAND_STAGE names the database and BAND_SPOT the spot
# (x1 y1 x2 y2, um); the report, its table and a map of the band's horizontal use go to
# build/band/tlb_top.
BAND_STAGE ?= 4_cts
BAND_SPOT ?= 81 125.01 108 130.95
band-demand:
	@test -f $(BUILD)/tlb_top/$(BAND_STAGE).odb || { echo "$@: $(BUILD)/tlb_top/$(BAND_STAGE).odb is missing"; exit 1; }; \
	mkdir -p $(BUILD)/band/tlb_top; \
	env $(call level_env,tlb_top) LAYER_ADJUSTMENTS="$(tlb_top.LAYER_ADJUSTMENTS)" \
		BAND_DB=$(BUILD)/tlb_top/$(BAND_STAGE).odb BAND_OUT=$(BUILD)/band/tlb_top \
		$(PNR_RUN) flow/band_demand.tcl > $(BUILD)/band/tlb_top/route.log 2>&1 \
		|| { tail -5 $(BUILD)/band/tlb_top/route.log; exit 1; }; \
	python3 flow/band_demand.py $(BUILD)/band/tlb_top $(foreach lef,$(tlb_top.EXTRA_LEFS),--lef $(lef)) \
		--adjustments "$(tlb_top.LAYER_ADJUSTMENTS)" --spot "$(BAND_SPOT)" --png $(BUILD)/band/tlb_top/band.png \
		--rst $(BUILD)/band/tlb_top/band.rst
