# HAND-OFF VIEWS
# What the core's integration takes of each level: GDS, abstract, timing views at SS, TT and FF,
# netlist, sign-off's parasitics and an SDC for each mode, in $(BUILD)/handoff/LEVEL. The rules
# depend on the final files alone and never on the stages, so that a build folder from elsewhere
# (BUILD=...) hands off without a stage running again. The partitions' abstracts and timing views are
# the abstract stage's, which the top was built and signed off against; the top's are written here
# the same way. A build folder from elsewhere names the sign-off outputs and the constraints that it
# was signed off with in HANDOFF_SIGNOFF and HANDOFF_CONSTRAINTS.
HANDOFF = $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_TOP = tlb_top
HANDOFF_PARTITIONS = $($(HANDOFF_TOP).PARTITIONS)
HANDOFF_LEVELS = $(HANDOFF_PARTITIONS) $(HANDOFF_TOP)
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift

# Every level whose timing holds an SRAM rests on its typical view.
HANDOFF_ESTIMATES = tlb_bank tlb_top
HANDOFF_ESTIMATE_NOTE = the SRAM (fakeram_32x46) has a typical view only, which stands in at every corner with a 10% derate on its arcs.

TIMER = sta
TIMER_RUN = $(TIMER) -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_RUN = $(VIEWER) -no_init -no_splash -threads $(THREADS) -exit

# The kit's own Liberty warnings and the fill and tap cells, which have no timing view, are the only
# warnings that a session may show.
HANDOFF_WARNINGS = ^(Warning|Error|\[WARNING|\[ERROR)
HANDOFF_KIT_WARNINGS = (Warning 1212:|WARNING STA-1212\]) .*/asap7sc7p5t_|Warning 198: .* module (FILLER|TAPCELL)[A-Za-z0-9_]* not found

# The SDC session loads SS and FF together. The SRAM's one view is read for both, which the timer
# notes as a library that exists already, and OpenROAD then lists the second corner's cells as
# without LEF masters (dont-use, which no command here reads).
HANDOFF_SDC_WARNINGS = $(HANDOFF_KIT_WARNINGS)|WARNING STA-1140\] .*/fakeram_32x46\.lib line 1, library fakeram_32x46 already exists|WARNING ORD-2056\] The following [0-9]+ liberty cell\(s\) do not have LEF masters

handoff_final = $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/6_final.v
handoff_views = $(BUILD)/$(1)/$(1).lef $(HANDOFF_CORNERS:%=$(BUILD)/$(1)/$(1)_%.lib)
handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).v $(1).lef $(HANDOFF_CORNERS:%=$(1)_%.lib) \
	$(HANDOFF_CORNERS:%=$(1)_%.spef) $(HANDOFF_MODES:%=$(1)_%.sdc) $(1)_pins.rpt $(1)_spares.csv)
handoff_estimate = $(if $(filter $(1),$(HANDOFF_ESTIMATES)),echo '/* estimate: $(HANDOFF_ESTIMATE_NOTE) */';)

.PHONY: handoff handoff-views handoff-inputs handoff-check port-slack $(HANDOFF_LEVELS:%=handoff-views-%)

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-check

handoff-views: handoff-inputs $(HANDOFF_LEVELS:%=handoff-views-%)

# INPUTS
handoff-inputs:
	@missing=""; \
	for file in $(foreach level,$(HANDOFF_LEVELS),$(call handoff_final,$(level)) \
		$(HANDOFF_SIGNOFF)/$(level)/report.json $(HANDOFF_CORNERS:%=$(HANDOFF_SIGNOFF)/$(level)/parasitics/%.spef)) \
		$(foreach level,$(HANDOFF_PARTITIONS),$(call handoff_views,$(level))); do \
		test -f $$file || missing="$$missing $$file"; \
	done; \
	if [ -n "$$missing" ]; then \
		for file in $$missing; do echo "handoff: $$file is missing"; done; \
		echo "handoff: build every level to GDS, its abstract and its sign-off first, or name the sign-off folder of a copied build in HANDOFF_SIGNOFF"; \
		exit 1; \
	fi

# EVERY LEVEL
# The sources must be the files that sign-off read: the level's DEF and GDS, which the parasitics
# were extracted from, its constraints, and the partitions' views, which the top's sign-off took in.
define handoff_level_rules
handoff-views-$(1): $(HANDOFF)/$(1)/README.rst

$(HANDOFF)/$(1)/sources.txt: $(call handoff_final,$(1)) $(HANDOFF_SIGNOFF)/$(1)/report.json \
		$(foreach level,$(if $($(1).PARTITIONS),$($(1).PARTITIONS),$(filter $(1),$(HANDOFF_PARTITIONS))),$(call handoff_views,$(level))) \
		$(if $(filter $(1),$(HANDOFF_PARTITIONS)),$(HANDOFF_SIGNOFF)/$(HANDOFF_TOP)/report.json) $(HANDOFF_CONSTRAINTS)/$(1).sdc \
		flow/handoff_sources.py
	@mkdir -p $$(@D)
	python3 flow/handoff_sources.py check --out $$@ --report $(HANDOFF_SIGNOFF)/$(1)/report.json \
		$(if $(filter $(1),$(HANDOFF_PARTITIONS)),--report $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP)/report.json) \
		constraints/$(1).sdc=$(HANDOFF_CONSTRAINTS)/$(1).sdc \
		$$(foreach file,$$(filter $(BUILD)/%.def $(BUILD)/%.gds $(BUILD)/%.lef $(BUILD)/%.lib,$$^),$$(patsubst $(BUILD)/%,%,$$(file))=$$(file))

$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/6_final.gds | $(HANDOFF)/$(1)/sources.txt
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/6_final.v | $(HANDOFF)/$(1)/sources.txt
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_SIGNOFF)/$(1)/parasitics/%.spef | $(HANDOFF)/$(1)/sources.txt
	cp $$< $$@

# One session a mode, with the tree built and SS and FF loaded, so that each port budget lands on a
# register near the mean clock arrival at both corners (sign-off takes one for each corner).
$(HANDOFF)/$(1)/$(1)_%.sdc: $(BUILD)/$(1)/6_final.def $(HANDOFF_SIGNOFF)/$(1)/parasitics/SS.spef $(HANDOFF_SIGNOFF)/$(1)/parasitics/FF.spef \
		$(HANDOFF_CONSTRAINTS)/$(1).sdc $(foreach level,$($(1).PARTITIONS),$(call handoff_views,$(level))) \
		flow/handoff_sdc.tcl | $(HANDOFF)/$(1)/sources.txt
	@mkdir -p $(HANDOFF)/logs
	env DESIGN=$(1) HANDOFF_DIR=$(HANDOFF)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_MODE=$$* \
		DEF_FILE=$(BUILD)/$(1)/6_final.def SPEF_DIR=$(HANDOFF_SIGNOFF)/$(1)/parasitics \
		HANDOFF_REFERENCES=$(HANDOFF)/logs/$(1)_references.txt \
		SDC_FILE=$(HANDOFF_CONSTRAINTS)/$(1).sdc EXTRA_LEFS="$$($(1).EXTRA_LEFS)" EXTRA_LIBS="$$($(1).EXTRA_LIBS)" \
		$$(OPENROAD_RUN) flow/handoff_sdc.tcl > $(HANDOFF)/logs/$(1)_$$*_sdc.log 2>&1 \
		|| { rm -f $$@; tail -20 $(HANDOFF)/logs/$(1)_$$*_sdc.log; exit 1; }
	@if grep -E '$(HANDOFF_WARNINGS)' $(HANDOFF)/logs/$(1)_$$*_sdc.log | grep -qvE '$(HANDOFF_SDC_WARNINGS)'; then \
		grep -E '$(HANDOFF_WARNINGS)' $(HANDOFF)/logs/$(1)_$$*_sdc.log | grep -vE '$(HANDOFF_SDC_WARNINGS)' | head -5; \
		rm -f $$@; exit 1; \
	fi
	@grep '^handoff sdc' $(HANDOFF)/logs/$(1)_$$*_sdc.log

# The func session chooses the reference registers that the shift file takes too.
$(HANDOFF)/$(1)/$(1)_shift.sdc: $(HANDOFF)/$(1)/$(1)_func.sdc

$(HANDOFF)/$(1)/$(1)_pins.rpt: $(BUILD)/$(1)/6_final.odb flow/handoff.tcl | $(HANDOFF)/$(1)/sources.txt
	@mkdir -p $(HANDOFF)/logs
	env $$(call level_env,$(1)) HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_VIEW=pins \
		$$(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/logs/$(1)_pins.log 2>&1 \
		|| { rm -f $$@; tail -20 $(HANDOFF)/logs/$(1)_pins.log; exit 1; }

# The spare cells, as the spare check reads them from the final DEF.
$(HANDOFF)/$(1)/$(1)_spares.csv: $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/3_place.def flow/check_spares.py \
	| $(HANDOFF)/$(1)/sources.txt
	@mkdir -p $(HANDOFF)/logs
	$$(SPARES_CHECK) $$(foreach lef,$$($(1).EXTRA_LEFS),--lef $$(lef)) \
		$$(foreach patch,$$($(1).SPARE_PATCHES),--patch $(1)=$$(patch)) --list $$@ \
		$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/3_place.def > $(HANDOFF)/logs/$(1)_spares.log 2>&1 \
		|| { rm -f $$@; tail -20 $(HANDOFF)/logs/$(1)_spares.log; exit 1; }

$(HANDOFF)/$(1)/README.rst: $(call handoff_files,$(1)) flow/handoff_sources.py
	python3 flow/handoff_sources.py readme --level $(1) --report $(HANDOFF_SIGNOFF)/$(1)/report.json \
		$(if $(filter $(1),$(HANDOFF_ESTIMATES)),--estimate "$(HANDOFF_ESTIMATE_NOTE)") $(HANDOFF)/$(1)
endef

# PARTITIONS
# Their views come from the abstract stage, and must be newer than the final database.
define handoff_partition_rules
$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1).lef | $(HANDOFF)/$(1)/sources.txt
	@test $$< -nt $(BUILD)/$(1)/6_final.odb || { echo "handoff: $$< is older than the final database: make abstract-$(1)"; exit 1; }
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/$(1)_%.lib | $(HANDOFF)/$(1)/sources.txt
	@test $$< -nt $(BUILD)/$(1)/6_final.odb || { echo "handoff: $$< is older than the final database: make abstract-$(1)"; exit 1; }
	{ $(call handoff_estimate,$(1)) cat $$<; } > $$@.part
	mv $$@.part $$@
endef

# TOP
# One corner a session, as for the partitions; the SS session also writes the abstract.
define handoff_top_rules
$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/6_final.odb $(HANDOFF_CONSTRAINTS)/$(1).sdc \
		$(foreach level,$($(1).PARTITIONS),$(call handoff_views,$(level))) flow/handoff.tcl flow/common.tcl \
		| $(HANDOFF)/$(1)/sources.txt
	@mkdir -p $(HANDOFF)/logs
	rm -rf $(HANDOFF)/$(1)/views_$$*
	env $$(call level_env,$(1)) HANDOFF_DIR=$(HANDOFF)/$(1)/views_$$* HANDOFF_VIEW=timing CORNER=$$* \
		ABSTRACT_BLOAT=$$($(1).ABSTRACT_BLOAT) ABSTRACT_EDGE=$$($(1).ABSTRACT_EDGE) \
		SDC_FILE=$(HANDOFF_CONSTRAINTS)/$(1).sdc \
		$$(PNR_RUN) flow/handoff.tcl > $(HANDOFF)/logs/$(1)_$$*_timing.log 2>&1 \
		|| { tail -20 $(HANDOFF)/logs/$(1)_$$*_timing.log; exit 1; }
	{ $(call handoff_estimate,$(1)) cat $(HANDOFF)/$(1)/views_$$*/$(1)_$$*.lib; } > $$@.part
	mv $$@.part $$@
	if [ -f $(HANDOFF)/$(1)/views_$$*/$(1).lef ]; then \
		mv $(HANDOFF)/$(1)/views_$$*/$(1).lef $(HANDOFF)/$(1)/$(1).lef && touch $(HANDOFF)/$(1)/$(1).lef; \
	fi
	rm -rf $(HANDOFF)/$(1)/views_$$*

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/$(1)_SS.lib
	@test -f $$@ || { echo "handoff: the SS session wrote no $$@"; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))))
$(foreach level,$(HANDOFF_PARTITIONS),$(eval $(call handoff_partition_rules,$(level))))
$(eval $(call handoff_top_rules,$(HANDOFF_TOP)))

# CHECKS
# Each view is read where the integration reads it: the abstract in OpenROAD, the timing views in the
# timer alone, and the netlist with its SDC and SPEF in a fresh timer session at SS and FF in each
# mode, which must load without a warning of its own. Every check runs, and a line for each says
# what it found.
handoff-check:
	@mkdir -p $(HANDOFF)/logs; \
	failed=0; count=0; \
	for level in $(HANDOFF_LEVELS); do \
		partitions=""; test $$level = $(HANDOFF_TOP) && partitions="$(HANDOFF_PARTITIONS)"; \
		for check in lef liberty $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,timing:$(mode):$(corner))); do \
			kind=$${check%%:*}; mode=$$(echo $$check | cut -s -d: -f2); corner=$$(echo $$check | cut -s -d: -f3); \
			label=$$(echo "$$kind $$level $$mode $$corner" | tr -s ' ' | sed 's/ $$//'); \
			log=$(HANDOFF)/logs/check_$${level}_$$(echo $$check | tr : _).log; \
			if [ $$kind = lef ]; then run="$(OPENROAD_RUN)"; else run="$(TIMER_RUN)"; fi; \
			count=$$((count + 1)); \
			if env DESIGN=$$level HANDOFF_DIR=$(HANDOFF)/$$level HANDOFF_CHECK=$$kind PLATFORM_DIR=$(PLATFORM_DIR) \
				PARTITIONS="$$partitions" SIGNOFF_MODE=$$mode CORNER=$$corner $$run flow/handoff_check.tcl > $$log 2>&1; then \
				warnings=$$(grep -E '$(HANDOFF_WARNINGS)' $$log | grep -vcE '$(HANDOFF_KIT_WARNINGS)'); \
				line=$$(grep '^handoff ' $$log | tail -1); \
				if [ -z "$$line" ]; then \
					echo "handoff $$label: no result line, FAIL"; failed=$$((failed + 1)); \
				elif [ $$warnings -ne 0 ]; then \
					echo "$$line, $$warnings warnings, FAIL"; \
					grep -E '$(HANDOFF_WARNINGS)' $$log | grep -vE '$(HANDOFF_KIT_WARNINGS)' | head -5; \
					failed=$$((failed + 1)); \
				else \
					echo "$$line, PASS"; \
				fi; \
			else \
				echo "handoff $$label: FAIL"; tail -5 $$log; \
				failed=$$((failed + 1)); \
			fi; \
		done; \
	done; \
	echo "handoff-check: $$failed of $$count checks failed, logs in $(HANDOFF)/logs"; \
	test $$failed -eq 0

# PORT SLACK
# The worst setup at SS and hold at FF of every port bus of the partitions in functional mode, from
# their hand-off netlists, SDCs and parasitics, against the port budgets.
port-slack:
	@mkdir -p $(HANDOFF)/logs; \
	for level in $(HANDOFF_PARTITIONS); do \
		for corner in SS FF; do \
			report=$(HANDOFF)/logs/port_slack_$${level}_$$corner.rpt; \
			env DESIGN=$$level HANDOFF_DIR=$(HANDOFF)/$$level HANDOFF_CHECK=ports PLATFORM_DIR=$(PLATFORM_DIR) \
				SIGNOFF_MODE=func CORNER=$$corner $(TIMER_RUN) flow/handoff_check.tcl > $$report.log 2>&1 \
				|| { tail -5 $$report.log; exit 1; }; \
			sed -n '/^port slack/,$$p' $$report.log > $$report; \
			cat $$report; \
		done; \
	done
