# SPARE CELLS
# The spare targets of each level, judged on its final DEF against the placed DEF in which the groups
# were placed. The targets read the build as it stands and run no stage, so a level must be built first.
SPARES_LEFS = $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
	fakeram_32x46,--lef $(PLATFORM_DIR)/lef/$(lef).lef)
SPARES_LIBS = $(foreach lib,AO_LVT_TT_nldm_211120.lib.gz INVBUF_LVT_TT_nldm_220122.lib.gz \
	OA_LVT_TT_nldm_211120.lib.gz SEQ_LVT_TT_nldm_220123.lib SIMPLE_LVT_TT_nldm_211120.lib.gz,\
	--liberty $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(lib))
SPARES_CHECK = python3 flow/check_spares.py $(SPARES_LEFS) $(SPARES_LIBS)
SPARES_LOGS = $(BUILD)/spares_check

.PHONY: check-spares check-spares-checks $(LEVELS:%=check-spares-%)

# $(call spares_run,LEVELS,NAME): one run over the levels, with its log and tables under NAME
define spares_run
@mkdir -p $(SPARES_LOGS); \
	$(SPARES_CHECK) $(foreach level,$(1),$(foreach lef,$($(level).EXTRA_LEFS),--lef $(lef))) \
		$(foreach level,$(1),$(foreach patch,$($(level).SPARE_PATCHES),--patch $(level)=$(patch))) \
		--table $(SPARES_LOGS)/$(2).rst --table $(SPARES_LOGS)/$(2).csv \
		$(foreach level,$(1),$(BUILD)/$(level)/6_final.def $(BUILD)/$(level)/3_place.def) \
		> $(SPARES_LOGS)/$(2).log 2>&1; \
	status=$$?; \
	cat $(SPARES_LOGS)/$(2).log; \
	exit $$status
endef

define spares_rules
check-spares-$(1):
	$$(call spares_run,$(1),$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call spares_rules,$(level))))

check-spares:
	$(call spares_run,$(LEVELS),spares)

# The passing case must pass, and each bad one fail with its own message. A case's placed DEF is
# CASE.reference.def where the case has one, else reference.def. Fewer than 1% spares takes some
# two thousand logic cells beside the case's two groups, so that case is the passing one with 2,000
# inverters added when the checks run.
SPARES_SELFTESTS = pass:PASS far:farther_than_20_um missing_kind:lacks moved:moved extra_pin:has_a_connection \
	off_grid:off_the_site_grid overlap:overlaps low_share:under_1% missing:is_missing malformed:cannot_read \
	flop_data:is_in_use:_its_D_is_on flop_output:is_in_use:_its_QN_reaches flop_clock:is_not_clocked \
	flop_scan_enable:is_off_the_scan_enable flop_scan_input:off_the_scan_chains:_its_SI \
	flop_open_output:its_QN_reaches_no_scan_input patched:PASS patched_unnamed:not_on_its_tie_net \
	patched_unused:is_named_by_a_patch_but_unused

check-spares-checks:
	@mkdir -p $(SPARES_LOGS)/selftest; \
	awk '/^COMPONENTS / { $$2 += 2000 } \
		/^END COMPONENTS/ { for (i = 0; i < 2000; i++) \
			printf "    - extra_%d INVx1_ASAP7_75t_L + PLACED ( %d 1350 ) FS ;\n", i, 20520 + 162 * (i % 50) } 1' \
		tests/cases/spares/pass.def > $(SPARES_LOGS)/selftest/low_share.def || exit 1; \
	passed=0; failed=0; \
	for entry in $(SPARES_SELFTESTS); do \
		case=$${entry%%:*}; expected=$$(echo $${entry#*:} | tr _ ' '); log=$(SPARES_LOGS)/selftest/$$case.log; \
		final=tests/cases/spares/$$case.def; reference=tests/cases/spares/reference.def; \
		if [ $$case = low_share ]; then final=$(SPARES_LOGS)/selftest/low_share.def; fi; \
		if [ $$case = patched_unnamed ]; then final=tests/cases/spares/patched.def; fi; \
		if [ $$case = patched_unused ]; then final=tests/cases/spares/pass.def; fi; \
		if [ -f tests/cases/spares/$$case.reference.def ]; then reference=tests/cases/spares/$$case.reference.def; fi; \
		patch=; if [ -f tests/cases/spares/$$case.patch ]; then patch="--patch spares_case=tests/cases/spares/$$case.patch"; fi; \
		$(SPARES_CHECK) $$patch $$final $$reference > $$log 2>&1; status=$$?; \
		if [ "$$expected" = PASS ] && [ $$status -ne 0 ]; then \
			echo "selftest $$case: failed, but must pass"; cat $$log; failed=$$((failed + 1)); \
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
