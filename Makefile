include tools/flow.mk
include tools/sim.mk
include flow/tlb_bank.mk flow/tlb_resp.mk flow/tlb_top.mk
include flow/levels.mk flow/targets.mk

LEVELS = tlb_bank tlb_resp tlb_top
BUILD = build
EQUIV_NETLIST = 1_synth.v

.PHONY: all ci-flow ci-flow-checks $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) \
	image-$(level) abstract-$(level) early-$(level) equiv-$(level) scan-$(level) cts-$(level) grt-$(level) \
	route-$(level) eco-$(level) final-$(level) gds-$(level) routed-image-$(level) signoff-$(level))

all: $(foreach level,$(LEVELS),place-$(level))

# STAGES
# A stage runs again only where the content of its inputs, its command or the tools' versions
# changed: the sum of all three is kept beside the stage's output.
# $(call stage,LEVEL,NAME,INPUTS,COMMAND)
define stage
	@mkdir -p $(BUILD)/$(1)
	@sum=$$( { cat $(3); printf '%s\n' '$(4)' '$(TOOL_VERSIONS)'; } | sha256sum | cut -c1-64 ); \
	if [ "$$(cat $(BUILD)/$(1)/$(2).sha256 2>/dev/null)" = "$$sum" ]; then \
		echo "$(1) $(2): up to date"; \
	else \
		rm -f $(BUILD)/$(1)/$(2).sha256; \
		echo "$(1) $(2): running, log in $(BUILD)/$(1)/$(2).log"; \
		start=$$(date +%s); \
		( $(4) ) > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -40 $(BUILD)/$(1)/$(2).log; exit 1; }; \
		echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
		echo $$sum > $(BUILD)/$(1)/$(2).sha256; \
	fi
endef

# LEVEL SETTINGS
# Each level's settings reach the scripts as environment variables.
SETTINGS = RTL_FILES BLACKBOXES DIE_AREA MACRO_SPAN MACRO_HALO PIN_BANDS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	PLACE_DENSITY PLACE_BLOCKAGES SPARE_PITCH SPARE_CLEARANCE HOLD_MARGIN SIGNAL_WIRE_LAYER EXTRA_LEFS EXTRA_LIBS \
	FRONT_END_WIDTH FRONT_END_FENCE STATION_BAND CHANNEL_WIDTH EAST_STRIP
level_env = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(foreach name,$(SETTINGS),$(name)="$($(1).$(name))")

FLOORPLAN_SCRIPTS = flow/common.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pins.py flow/pin_plan.tcl
PLACE_SCRIPTS = flow/common.tcl flow/checks.tcl flow/place.tcl flow/spares.tcl flow/report.tcl
SCAN_SCRIPTS = flow/common.tcl flow/checks.tcl flow/scan_stitch.tcl flow/report.tcl
CTS_SCRIPTS = flow/corners.tcl flow/checks.tcl flow/cts.tcl flow/report.tcl flow/report_corners.tcl
ROUTE_SCRIPTS = flow/corners.tcl flow/checks.tcl flow/report.tcl flow/report_corners.tcl

# A sign-off run's job count is its own, so that the layout stages keep their thread count and
# repeat exactly.
SIGNOFF_JOBS ?= 4

# Partition views come from the final database, or with ABSTRACT_STAGE=place from the placed one.
ABSTRACT_STAGE ?= final
ABSTRACT_DB = $(if $(filter place,$(ABSTRACT_STAGE)),3_place.odb,6_final.odb)

define level_rules
synth-$(1):
	$$(call stage,$(1),synth,$$($(1).RTL_FILES) constraints/$(1).sdc tools/synth.tcl /opt/signoff/sdc.tcl,\
		env $$(call level_env,$(1)) OUT_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1).sdc $$(SYNTH_RUN))

floorplan-$(1): synth-$(1) $$($(1).PARTITIONS:%=abstract-%)
	$$(call stage,$(1),floorplan,$(BUILD)/$(1)/1_synth.v $$(FLOORPLAN_SCRIPTS) flow/$(1).mk flow/pdn_$(1).tcl \
		$$(wildcard flow/macros_$(1).tcl) $$($(1).EXTRA_LEFS),\
		env $$(call level_env,$(1)) python3 flow/pins.py $(1) $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/pins.tcl && \
		env $$(call level_env,$(1)) $$(PNR_RUN) flow/floorplan.tcl)

place-$(1): floorplan-$(1)
	$$(call stage,$(1),place,$(BUILD)/$(1)/2_floorplan.odb $$(PLACE_SCRIPTS) $$(wildcard flow/place_$(1).tcl) \
		constraints/$(1).sdc $$($(1).EXTRA_LIBS),\
		env $$(call level_env,$(1)) $$(if $$($(1).PLACE_ROUTABILITY),PLACE_ROUTABILITY=$$($(1).PLACE_ROUTABILITY) \
		LAYER_ADJUSTMENTS="$$($(1).LAYER_ADJUSTMENTS)") $$(PNR_RUN) flow/place.tcl)

# SCAN, CLOCK TREE AND ROUTING
scan-$(1): place-$(1)
	$$(call stage,$(1),scan,$(BUILD)/$(1)/3_place.odb $$(SCAN_SCRIPTS) constraints/$(1).sdc,\
		env $$(call level_env,$(1)) $$(if $$($(1).SCAN_DOMAINS),SCAN_DOMAINS="$$($(1).SCAN_DOMAINS)") \
		$$(if $$($(1).INPUT_BUFFER_PADDING),INPUT_BUFFER_PADDING=$$($(1).INPUT_BUFFER_PADDING)) \
		$$(if $$($(1).SCAN_ORDER),SCAN_ORDER=$$($(1).SCAN_ORDER)) \
		$$(PNR_RUN) flow/scan_stitch.tcl)

cts-$(1): scan-$(1)
	$$(call stage,$(1),cts,$(BUILD)/$(1)/3_scan.odb $$(CTS_SCRIPTS) constraints/$(1).sdc,\
		env $$(call level_env,$(1)) $$(if $$($(1).HOLD_CELLS),HOLD_CELLS="$$($(1).HOLD_CELLS)") \
		$$(if $$($(1).CLOCK_DELAYS),CLOCK_DELAYS="$$($(1).CLOCK_DELAYS)") \
		$$(if $$($(1).CTS_BUFFERS),CTS_BUFFERS="$$($(1).CTS_BUFFERS)") \
		$$(if $$($(1).SPARE_LEAF_REACH),SPARE_LEAF_REACH=$$($(1).SPARE_LEAF_REACH)) \
		$$(if $$($(1).CTS_TREE_REPAIR),CTS_TREE_REPAIR=$$($(1).CTS_TREE_REPAIR)) \
		$$(if $$($(1).PORT_HOLD_GUARD),PORT_HOLD_GUARD=$$($(1).PORT_HOLD_GUARD)) \
		$$(if $$($(1).CTS_SETUP_HOLD_CELLS),CTS_SETUP_HOLD_CELLS=$$($(1).CTS_SETUP_HOLD_CELLS)) \
		$$(if $$($(1).CTS_HOLD_REPAIR),CTS_HOLD_REPAIR=$$($(1).CTS_HOLD_REPAIR)) $$(PNR_RUN) flow/cts.tcl)

grt-$(1): cts-$(1)
	$$(call stage,$(1),grt,$(BUILD)/$(1)/4_cts.odb $$(ROUTE_SCRIPTS) flow/global_route.tcl $$($(1).GRT_HOOK) \
		constraints/$(1).sdc,\
		env $$(call level_env,$(1)) $$(if $$($(1).LAYER_ADJUSTMENTS),LAYER_ADJUSTMENTS="$$($(1).LAYER_ADJUSTMENTS)") \
		$$(if $$($(1).GRT_HOOK),GRT_HOOK=$$($(1).GRT_HOOK)) $$(if $$($(1).HOLD_CELLS),HOLD_CELLS="$$($(1).HOLD_CELLS)") \
		$$(if $$($(1).OVERFLOW_ALLOWANCE),OVERFLOW_ALLOWANCE=$$($(1).OVERFLOW_ALLOWANCE)) \
		$$(if $$($(1).GRT_HOLD_REPAIR),GRT_HOLD_REPAIR=$$($(1).GRT_HOLD_REPAIR)) \
		$$(if $$($(1).PORT_HOLD_GUARD),PORT_HOLD_GUARD=$$($(1).PORT_HOLD_GUARD)) \
		$$(if $$($(1).SETUP_MARGIN),SETUP_MARGIN=$$($(1).SETUP_MARGIN)) $$(PNR_RUN) flow/global_route.tcl)

route-$(1): grt-$(1)
	$$(call stage,$(1),route,$(BUILD)/$(1)/5_1_grt.odb $$(ROUTE_SCRIPTS) flow/detail_route.tcl $$($(1).ROUTE_HOOK) \
		constraints/$(1).sdc,\
		env $$(call level_env,$(1)) $$(if $$($(1).ROUTE_HOOK),ROUTE_HOOK=$$($(1).ROUTE_HOOK)) \
		$$(PNR_RUN) flow/detail_route.tcl)

# A routed level that misses timing is repaired in one scripted round.
eco-$(1): route-$(1)
	$$(call stage,$(1),eco,$(BUILD)/$(1)/5_2_route.odb $$(ROUTE_SCRIPTS) flow/eco.tcl flow/clock_resize.tcl constraints/$(1).sdc,\
		env $$(call level_env,$(1)) $$(if $$($(1).HOLD_CELLS),HOLD_CELLS="$$($(1).HOLD_CELLS)") \
		$$(if $$($(1).ECO_SETUP_TARGET),ECO_SETUP_TARGET=$$($(1).ECO_SETUP_TARGET)) \
		$$(if $$($(1).ECO_HOLD_REPAIR),ECO_HOLD_REPAIR=$$($(1).ECO_HOLD_REPAIR)) \
		$$(if $$($(1).ECO_HOLD_RECOVERY),ECO_HOLD_RECOVERY=$$($(1).ECO_HOLD_RECOVERY)) \
		$$(if $$($(1).CLOCK_RESIZES),CLOCK_RESIZES="$$($(1).CLOCK_RESIZES)") \
		$$(if $$($(1).PORT_HOLD_GUARD),PORT_HOLD_GUARD=$$($(1).PORT_HOLD_GUARD)) \
		$$(if $$($(1).AREA_PER_PERIOD),AREA_PER_PERIOD=$$($(1).AREA_PER_PERIOD)) $$(PNR_RUN) flow/eco.tcl)

final-$(1): eco-$(1)
	$$(call stage,$(1),final,$(BUILD)/$(1)/5_3_eco.odb $$(ROUTE_SCRIPTS) flow/final.tcl flow/final_report.tcl \
		constraints/$(1).sdc,\
		env $$(call level_env,$(1)) $$(PNR_RUN) flow/final.tcl && \
		for mode in func shift; do env $$(call level_env,$(1)) SIGNOFF_MODE=$$$$mode $$(PNR_RUN) flow/final_report.tcl || exit 1; done)

gds-$(1): final-$(1)
	$$(call stage,$(1),gds,$(BUILD)/$(1)/6_final.def flow/gds.py $$($(1).PARTITIONS:%=$(BUILD)/%/6_final.gds),\
		python3 flow/gds.py $(BUILD)/$(1)/6_final.def $(1) $(BUILD)/$(1)/6_final.gds $$(PLATFORM_DIR) $$($(1).EXTRA_LEFS) \
		$$($(1).PARTITIONS:%=$(BUILD)/%/6_final.gds))

routed-image-$(1): final-$(1)
	$$(call stage,$(1),routed_image,$(BUILD)/$(1)/6_final.def flow/image.tcl,\
		env $$(call level_env,$(1)) IMAGE_DEF=$(BUILD)/$(1)/6_final.def IMAGE_FILE=doc/images/$(1)_routed.png IMAGE_WIRES=1 \
		$$(VIEWER_RUN) flow/image.tcl)

# The whole sign-off of a routed level; its figures go to runs/signoff.csv.
signoff-$(1): gds-$(1)
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/$(1)

image-$(1): place-$(1)
	$$(call stage,$(1),image,$(BUILD)/$(1)/3_place.def flow/image.tcl,\
		env $$(call level_env,$(1)) IMAGE_DEF=$(BUILD)/$(1)/3_place.def IMAGE_FILE=doc/images/$(1)_placed.png \
		$$(VIEWER_RUN) flow/image.tcl)

# The early sign-off check reads the level's EARLY_INPUT: the placed DEF, or the netlist.
early-$(1): $$(if $$(filter %.v,$$($(1).EARLY_INPUT)),synth-$(1),place-$(1))
	@test -f signoff/$(1).toml || { echo "early-$(1): signoff/$(1).toml is missing"; exit 1; }
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/$$($(1).EARLY_INPUT) --out $(BUILD)/early/$(1)

# The top places each partition as a macro: an abstract LEF from its final database and one
# Liberty view per corner, each written in a session of its own. Early views from the placed
# database let the top be placed before the partitions are routed.
abstract-$(1): $(ABSTRACT_STAGE)-$(1)
	$$(call stage,$(1),abstract,$(BUILD)/$(1)/$(ABSTRACT_DB) flow/common.tcl flow/abstract.tcl constraints/$(1).sdc \
		$$(if $$($(1).SUPPLY_PIN_ROWS),flow/abstract_pins.py $$($(1).SUPPLY_PIN_ROWS)),\
		for corner in SS TT FF; do env $$(call level_env,$(1)) ABSTRACT_STAGE=$(ABSTRACT_STAGE) CORNER=$$$$corner \
		$$(if $$($(1).ABSTRACT_BLOAT),ABSTRACT_BLOAT=$$($(1).ABSTRACT_BLOAT)) \
		$$(if $$($(1).ABSTRACT_EDGE),ABSTRACT_EDGE=$$($(1).ABSTRACT_EDGE)) \
		SDC_VIEW=1 $$(PNR_RUN) flow/abstract.tcl || exit 1; done \
		$$(if $$($(1).SUPPLY_PIN_ROWS),&& python3 flow/abstract_pins.py $(BUILD)/$(1)/$(1).lef $$($(1).SUPPLY_PIN_ROWS)))

# The synthesized netlist by default; EQUIV_NETLIST=3_place.v proves the placed one, scan flops
# and all.
equiv-$(1): $$(if $$(filter 1_synth.v,$$(EQUIV_NETLIST)),synth-$(1),place-$(1))
	$$(call stage,$(1),equiv,$(BUILD)/$(1)/$$(EQUIV_NETLIST) $$($(1).RTL_FILES) tools/equiv.sh,\
		env $$(call level_env,$(1)) NETLIST=$(BUILD)/$(1)/$$(EQUIV_NETLIST) tools/equiv.sh)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# CI
# Synthesis, floorplan and placement of the bank with the stage's checks. ci-flow-checks shows each
# check failing on a bad input.
ci-flow: place-tlb_bank

SELFTESTS = sdc_name unconstrained macro_overlap supply

ci-flow-checks: place-tlb_bank
	@passed=0; failed=0; \
	for test in $(SELFTESTS); do \
		if env $(call level_env,tlb_bank) SELFTEST=$$test $(PNR_RUN) flow/selftest.tcl \
			> $(BUILD)/tlb_bank/selftest_$$test.log 2>&1; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); \
		fi; \
		grep "^selftest" $(BUILD)/tlb_bank/selftest_$$test.log || tail -5 $(BUILD)/tlb_bank/selftest_$$test.log; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# TARGET CHECKS
FLOORPLAN_LEFS = --lef "$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef" \
	--lef "$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef" --lef "$(PLATFORM_DIR)/lef/fakeram_32x46.lef"

define check_rules
check-floorplan-$(1): place-$(1)
	python3 flow/check_floorplan.py $(1) $(BUILD)/$(1)/3_place.def $$(FLOORPLAN_LEFS) $$(foreach lef,$$($(1).EXTRA_LEFS),--lef $$(lef))

ci-signoff-$(1):
	signoff run signoff/$(1).toml --only $$(CI_CHECKS) --out $(BUILD)/ci/$(1)
endef

# SUPPLY FEED POINTS
# The top's bumps, and the points where its straps land on the partitions, for the sign-off IR runs.
power-sources: floorplan-tlb_top floorplan-tlb_bank floorplan-tlb_resp
	python3 flow/power_sources.py $(BUILD)/tlb_top/2_floorplan.def $(BUILD)/tlb_bank/2_floorplan.def \
		$(BUILD)/tlb_resp/2_floorplan.def signoff/tlb_top_power.toml signoff/tlb_bank_power.toml \
		signoff/tlb_resp_power.toml

# CONTINUOUS INTEGRATION
# The sign-off checks of the three levels run in the background while the flow steps run; every
# step runs, and the last line counts them. The top is placed against early partition views, since
# routing both partitions would take most of an hour.
CI_CHECKS = lock,design,bench,coverage,mutants

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

ci-equiv: place-tlb_bank
	$(MAKE) --no-print-directory equiv-tlb_bank EQUIV_NETLIST=3_place.v

CI_FLOW_STEPS = ci-flow ci-equiv $(LEVELS:%=early-%) $(LEVELS:%=check-floorplan-%) ir-sum-checks hold-count-checks \
	check-spares-checks

.PHONY: budgets power-sources ci ci-equiv $(LEVELS:%=ci-signoff-%) $(LEVELS:%=check-floorplan-%)

ci:
	@mkdir -p $(BUILD)/ci; \
	for level in $(LEVELS); do \
		( $(MAKE) --no-print-directory ci-signoff-$$level > $(BUILD)/ci/$$level.log 2>&1; \
		  echo $$? > $(BUILD)/ci/$$level.rc ) & \
	done; \
	passed=0; failed=0; missed=""; \
	for step in $(CI_FLOW_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step ABSTRACT_STAGE=place; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); missed="$$missed $$step"; \
		fi; \
	done; \
	wait; \
	for level in $(LEVELS); do \
		echo "== ci-signoff-$$level"; \
		cat $(BUILD)/ci/$$level.log; \
		if [ "$$(cat $(BUILD)/ci/$$level.rc 2>/dev/null)" = 0 ]; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); missed="$$missed ci-signoff-$$level"; \
		fi; \
	done; \
	test -z "$$missed" || echo "failed steps:$$missed"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# PARTITION BUDGETS
# What the placed top leaves each partition at its pins; the specification's Timing budgets come
# from this report.
budgets: place-tlb_top
	env $(call level_env,tlb_top) $(PNR_RUN) flow/budgets.tcl > $(BUILD)/tlb_top/reports/budgets.rpt 2>&1 \
		|| { tail -20 $(BUILD)/tlb_top/reports/budgets.rpt; exit 1; }
	sed -n '/^bus /,$$p' $(BUILD)/tlb_top/reports/budgets.rpt
include flow/handoff.mk
include flow/release.mk
include flow/ir.mk
include flow/spares.mk
include flow/eco.mk
