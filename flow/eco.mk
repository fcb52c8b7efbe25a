# METAL-ONLY CHANGES
# A patch in eco/ wires spares of a routed level into its logic. The variant of the level, in a build
# folder of its own, keeps every cell where it is, and only the nets whose pins changed are routed
# again, on ECO_LAYERS; every other wire stays as released. The targets read the level's final
# database as it stands and run no stage of the level.
ECO_LAYERS = M2-M4
# What the new wires and the old wires of the touched nets lie on, vias to the pins included.
ECO_CHANGED_LAYERS = M1 V1 M2 V2 M3 V3 M4
ECO_SCRIPTS = flow/eco_patch.tcl flow/eco_route.tcl flow/eco_splice.tcl flow/eco_compare.py flow/common.tcl \
	flow/gds.py
ECO_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: eco-patch-checks eco-trial-patch

ECO_FLAT_SIGNOFF ?= $(BUILD)/signoff

# $(call eco_flat,ROOT,LEVEL,LEVEL_DIR,LEVEL_SIGNOFF): flow/flat_timing.tcl on the top, in each mode at
# SS and FF, with ROOT as the build folder
define eco_flat
@root=$(abspath $(1)); \
	test -f $(3)/6_final.v || { echo "$@: $(3)/6_final.v is missing"; exit 1; }; \
	test -d $(4)/parasitics || { echo "$@: $(4) holds no sign-off parasitics"; exit 1; }; \
	rm -rf $$root; mkdir -p $$root/signoff $$root/flat/tlb_top; \
	for level in $(FLAT_LEVELS); do \
		ln -s $(abspath $(BUILD))/$$level $$root/$$level; \
		ln -s $(abspath $(ECO_FLAT_SIGNOFF))/$$level $$root/signoff/$$level; \
	done; \
	rm $$root/$(2) $$root/signoff/$(2); \
	ln -s $(abspath $(3)) $$root/$(2); \
	ln -s $(abspath $(4)) $$root/signoff/$(2); \
	failed=0; \
	for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			log=$$root/flat/tlb_top/$${mode}_$${corner}.log; \
			env $(call level_env,tlb_top) BUILD_DIR=$$root/tlb_top PARTITIONS="$(tlb_top.PARTITIONS)" \
				SIGNOFF_MODE=$$mode CORNER=$$corner $(PNR_RUN) flow/flat_timing.tcl > $$log 2>&1 \
				|| failed=$$((failed + 1)); \
			grep -E '^(flat|fault|Error)' $$log || tail -5 $$log; \
		done; \
	done; \
	echo "$@: $$failed of $(words $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS))) sessions failed, reports in $$root/flat/tlb_top"; \
	test $$failed -eq 0
endef

# $(call eco_patch,LEVEL,VARIANT): eco/LEVEL_VARIANT.patch on LEVEL's final database gives the folder
# $(BUILD)/LEVEL_VARIANT.
define eco_patch
.PHONY: $(2)-$(1)

$(2)-$(1):
	@test -f $(BUILD)/$(1)/6_final.odb || { echo "$(2)-$(1): $(BUILD)/$(1)/6_final.odb is missing"; exit 1; }
	$$(call stage,$(1)_$(2),eco,$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def eco/$(1)_$(2).patch \
		$$(ECO_SCRIPTS),\
		export $$(call level_env,$(1)) ECO_START=$(BUILD)/$(1)/6_final.odb ECO_PATCHES=eco/$(1)_$(2).patch \
			ECO_OUT=$(BUILD)/$(1)_$(2) ECO_LAYERS=$$(or $$($(1)_$(2).ECO_LAYERS),$$(ECO_LAYERS)) && \
		$$(PNR_RUN) flow/eco_patch.tcl && $$(PNR_RUN) flow/eco_route.tcl && $$(PNR_RUN) flow/eco_splice.tcl && \
		python3 flow/eco_compare.py $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)_$(2)/6_final.def \
			--nets $(BUILD)/$(1)_$(2)/eco/nets.txt --tech $$(ECO_TECH_LEF) \
			--layers "$$(or $$($(1)_$(2).ECO_CHANGED_LAYERS),$$(ECO_CHANGED_LAYERS))" \
			--report $(BUILD)/$(1)_$(2)/eco/compare.rpt && \
		python3 flow/gds.py $(BUILD)/$(1)_$(2)/6_final.def $(1) $(BUILD)/$(1)_$(2)/6_final.gds $$(PLATFORM_DIR) \
			$$($(1).EXTRA_LEFS))
	@grep '^eco' $(BUILD)/$(1)_$(2)/eco.log
endef

# $(call eco_variant,LEVEL,VARIANT): the patch, and signoff/LEVEL_VARIANT.toml to judge its folder.
define eco_variant
$(call eco_patch,$(1),$(2))
.PHONY: $(2)-signoff-$(1) $(2)-flat-timing $(2)-flat-timing-reference

$(2)-signoff-$(1): $(2)-$(1)
	signoff run signoff/$(1)_$(2).toml -j $$(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(1)_$(2)

# Flat timing of the top with the variant in place of the released level, and for reference with the
# released level in the same session: a folder of links stands in for the build folder, with the
# chosen netlist and sign-off parasitics under the level's name. The other levels' sign-off outputs
# come from ECO_FLAT_SIGNOFF, and the released level's from ECO_REFERENCE_SIGNOFF where it is set.
$(2)-flat-timing:
	$$(call eco_flat,$(BUILD)/$(1)_$(2)/flat_root,$(1),$(BUILD)/$(1)_$(2),$(BUILD)/signoff/$(1)_$(2))

$(2)-flat-timing-reference:
	$$(call eco_flat,$(BUILD)/$(1)_$(2)/flat_reference,$(1),$(BUILD)/$(1),$$(or $$(ECO_REFERENCE_SIGNOFF),$$(ECO_FLAT_SIGNOFF)/$(1)))
endef

$(eval $(call eco_variant,tlb_resp,trial))
# SIZE ENABLE COPY
# The fill path's copy of the size enables, which the release puts in the response's place (see the
# release's layout). The enable nets run on M5 and M6 from the west pins to the candidate logic, so
# this patch routes its nets on M2 to M6.
tlb_resp_size_en.ECO_LAYERS = M2-M6
tlb_resp_size_en.ECO_CHANGED_LAYERS = $(ECO_CHANGED_LAYERS) V4 M5 V5 M6
$(eval $(call eco_patch,tlb_resp,size_en))

# TRIAL PATCH
# One gate of each of the response's 32 lanes' result logic, rebuilt from a spare of its master. The
# patch is committed; this writes it again from the response's final database.
eco-trial-patch:
	@test -f $(BUILD)/tlb_resp/6_final.odb || { echo "$@: $(BUILD)/tlb_resp/6_final.odb is missing"; exit 1; }
	@mkdir -p $(BUILD)/tlb_resp_trial
	env $(call level_env,tlb_resp) ECO_PATCH_OUT=eco/tlb_resp_trial.patch ECO_LAYERS=$(ECO_LAYERS) \
		$(PNR_RUN) flow/eco_trial.tcl > $(BUILD)/tlb_resp_trial/eco_trial.log 2>&1 \
		|| { tail -20 $(BUILD)/tlb_resp_trial/eco_trial.log; exit 1; }
	@grep '^eco trial' $(BUILD)/tlb_resp_trial/eco_trial.log

# PATCH CHECKS
# Each patch of tests/cases/eco is checked alone against the response's final database, and only the
# valid ones may pass. already_used follows good, and flop_used follows flop_good, which take the
# spare first.
ECO_CASES = good:valid not_spare:is_not_a_spare used_twice:is_used_twice already_used:is_already_in_use \
	missing_spare:using_it_would_need_a_cell_added other_master:would_need_a_cell_resized \
	missing_instance:connecting_it_would_need_a_cell_added place:would_add,_move,_resize_or_remove_a_cell \
	flop_good:valid flop_used:is_already_in_use:_its_QN_reaches flop_clock:stays_as_built \
	flop_free_output:carries_the_scan_output_of flop_chain:links_the_scan_chain \
	flop_idle:reaches_scan_inputs_only

eco-patch-checks:
	@test -f $(BUILD)/tlb_resp/6_final.odb || { echo "$@: $(BUILD)/tlb_resp/6_final.odb is missing"; exit 1; }
	@mkdir -p $(BUILD)/eco_checks; \
	passed=0; failed=0; \
	for entry in $(ECO_CASES); do \
		case=$${entry%%:*}; expected=$$(echo $${entry#*:} | tr _ ' '); log=$(BUILD)/eco_checks/$$case.log; \
		patches=tests/cases/eco/$$case.patch; \
		case $$case in \
			already_used) patches="tests/cases/eco/good.patch $$patches";; \
			flop_used) patches="tests/cases/eco/flop_good.patch $$patches";; \
		esac; \
		env ECO_START=$(BUILD)/tlb_resp/6_final.odb ECO_PATCHES="$$patches" ECO_CHECK_ONLY=1 ECO_LAYERS=$(ECO_LAYERS) \
			$(PNR_RUN) flow/eco_patch.tcl > $$log 2>&1; status=$$?; \
		if [ "$$expected" = valid ] && [ $$status -ne 0 ]; then \
			echo "selftest $$case: failed, but must pass"; tail -3 $$log; failed=$$((failed + 1)); \
		elif [ "$$expected" != valid ] && [ $$status -eq 0 ]; then \
			echo "selftest $$case: passed, but must fail"; failed=$$((failed + 1)); \
		elif grep -q "^eco: .*$$expected" $$log; then \
			echo "selftest $$case: exit $$status: $$(grep -m1 "^eco: .*$$expected" $$log)"; passed=$$((passed + 1)); \
		else \
			echo "selftest $$case: exit $$status without '$$expected'"; tail -3 $$log; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
