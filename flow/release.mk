# RELEASE
# The release's layout from a clean build folder (see LAYOUT below), then the sign-off command whole
# on each level, one at a time, then the project's own checks, their selftests on the routed design
# and the hand-off views. A failed build ends the run; every later step runs whatever the earlier
# ones gave, with no stage of any level run again. The last lines, one for each level and check and
# a verdict, are kept in $(BUILD)/release/summary.txt, and the run's wall time and peak memory in
# $(BUILD)/release/resources.txt. Outside CI: it takes hours.
RELEASE = $(BUILD)/release
RELEASE_PARTITIONS = tlb_bank tlb_resp
RELEASE_LEVELS = $(RELEASE_PARTITIONS) tlb_top
RELEASE_CHECKS = flat-timing flow-mode scan-shift-tlb_bank scan-shift-tlb_resp scan-shift-tlb_top xcheck-gate ir-sum \
	check-buses check-final-tlb_bank check-final-tlb_resp check-final-tlb_top flat-timing-checks \
	scan-shift-selftest scan-shift-enable-selftest xcheck-gate-selftest xcheck-gate-bank-selftest check-selftest \
	hold-count hold-count-checks check-spares check-spares-checks eco-patch-checks handoff
RELEASE_STAGES = synth floorplan place scan cts grt route eco final gds abstract
RELEASE_HOLD = $(foreach level,$(LEVELS),$(RELEASE_STAGES:%=-o %-$(level)))

# LAYOUT
# The release is release 1.3.1's layout with a metal-only patch on the response. Release 1.3.1 is
# built from its own commit, with its own flow, into this build folder. The patch then gives the
# response's final files, and its views are written again from them; the present RTL is synthesized
# for the equivalence checks; the top's GDS is merged again with the patched response. The released
# files stay in LEVEL/released, where the frozen check finds the response's start.
RELEASE_BASE_COMMIT = 90170bc
RELEASE_BASE = $(BUILD)/release_base
RELEASE_PATCH = size_en
RELEASE_PATCHED = 6_final.odb 6_final.def 6_final.v 6_final.gds
RELEASE_VIEWS = tlb_resp.lef tlb_resp_SS.lib tlb_resp_TT.lib tlb_resp_FF.lib

# Once the patched response is in place, the spare check takes the spares that the patch wires as
# in use by it.
tlb_resp.SPARE_PATCHES = $(if $(wildcard $(BUILD)/tlb_resp/released),eco/tlb_resp_$(RELEASE_PATCH).patch)

.PHONY: release-layout

# A folder that holds a patched response already is built again from the base.
release-layout:
	@git cat-file -e $(RELEASE_BASE_COMMIT)^{commit} \
		|| { echo "release-layout: commit $(RELEASE_BASE_COMMIT) is not in this clone"; exit 1; }
	@if [ -d $(BUILD)/tlb_resp/released ]; then rm -rf $(BUILD)/tlb_resp $(BUILD)/tlb_top; fi; \
	rm -rf $(RELEASE_BASE) $(BUILD)/resynth $(BUILD)/tlb_resp_$(RELEASE_PATCH); mkdir -p $(RELEASE_BASE); \
	git archive $(RELEASE_BASE_COMMIT) | tar -x -C $(RELEASE_BASE)
	$(MAKE) -C $(RELEASE_BASE) --no-print-directory BUILD=$(abspath $(BUILD)) $(RELEASE_PARTITIONS:%=gds-%)
	$(MAKE) -C $(RELEASE_BASE) --no-print-directory BUILD=$(abspath $(BUILD)) $(RELEASE_PARTITIONS:%=abstract-%)
	$(MAKE) -C $(RELEASE_BASE) --no-print-directory BUILD=$(abspath $(BUILD)) gds-tlb_top
	$(MAKE) --no-print-directory $(RELEASE_PATCH)-tlb_resp
	$(MAKE) --no-print-directory synth-tlb_resp BUILD=$(BUILD)/resynth
	@mkdir -p $(BUILD)/tlb_resp/released $(BUILD)/tlb_top/released; \
	for file in 1_synth.v $(RELEASE_PATCHED) $(RELEASE_VIEWS); do mv $(BUILD)/tlb_resp/$$file $(BUILD)/tlb_resp/released/; done; \
	for file in $(RELEASE_PATCHED); do cp $(BUILD)/tlb_resp_$(RELEASE_PATCH)/$$file $(BUILD)/tlb_resp/; done; \
	cp $(BUILD)/resynth/tlb_resp/1_synth.v $(BUILD)/tlb_resp/1_synth.v; \
	mv $(BUILD)/tlb_top/6_final.gds $(BUILD)/tlb_top/released/
	$(MAKE) --no-print-directory abstract-tlb_resp -o final-tlb_resp
	python3 flow/gds.py $(BUILD)/tlb_top/6_final.def tlb_top $(BUILD)/tlb_top/6_final.gds $(PLATFORM_DIR) \
		$(tlb_top.EXTRA_LEFS) $(tlb_top.PARTITIONS:%=$(BUILD)/%/6_final.gds)

.PHONY: signoff release-steps release-summary release-summary-selftest

signoff:
	@rm -rf $(RELEASE); mkdir -p $(RELEASE); touch $(RELEASE)/started
	@python3 flow/release_summary.py watch --out $(RELEASE)/resources.txt -- \
		$(MAKE) --no-print-directory release-steps || true
	@$(MAKE) --no-print-directory release-summary

release-steps:
	@echo "== build"; \
	$(MAKE) --no-print-directory release-layout > $(RELEASE)/build.log 2>&1; \
	echo $$? > $(RELEASE)/build.rc; \
	tail -3 $(RELEASE)/build.log; \
	test "$$(cat $(RELEASE)/build.rc)" = 0 || exit 1; \
	for step in $(RELEASE_LEVELS:%=signoff-%) $(RELEASE_CHECKS); do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step $(RELEASE_HOLD) GATE_BUILD=$(BUILD) GATE_DIR=$(BUILD)/gate \
			> $(RELEASE)/$$step.log 2>&1; \
		echo $$? > $(RELEASE)/$$step.rc; \
		tail -3 $(RELEASE)/$$step.log; \
	done

release-summary:
	@python3 flow/release_summary.py summary --release $(RELEASE) --signoff $(BUILD)/signoff --build $(BUILD) \
		--levels $(RELEASE_LEVELS) --steps $(RELEASE_CHECKS) > $(RELEASE)/summary.txt 2>&1; \
	status=$$?; cat $(RELEASE)/summary.txt; exit $$status

# SUMMARY SELFTEST
# The passing case must pass, and each spoilt copy fail on its own line and in the verdict.
RELEASE_CASE = tests/cases/release_pass
RELEASE_SELFTEST = $(BUILD)/release_selftest

release-summary-selftest:
	@rm -rf $(RELEASE_SELFTEST); mkdir -p $(RELEASE_SELFTEST); \
	passed=0; failed=0; \
	for test in pass missing_report failing_report failing_step not_run unread_log stale_report missing_session; do \
		case_dir=$(RELEASE_SELFTEST)/$$test; \
		cp -r $(RELEASE_CASE) $$case_dir; \
		case $$test in \
		pass) expected='^release: PASS' ;; \
		missing_report) rm $$case_dir/signoff/tlb_resp/report.json; \
			expected='^signoff-tlb_resp +FAIL +.*report.json is missing' ;; \
		failing_report) sed -i 's/"verdict": "PASS"/"verdict": "FAIL"/' $$case_dir/signoff/tlb_bank/report.json; \
			expected='^signoff-tlb_bank +FAIL +SIGNOFF FAIL' ;; \
		failing_step) echo 'SCAN FAIL: 1 of 20 chains' > $$case_dir/release/scan-shift-tlb_top.log; \
			echo 2 > $$case_dir/release/scan-shift-tlb_top.rc; \
			expected='^scan-shift-tlb_top +FAIL +exit 2; SCAN FAIL' ;; \
		not_run) rm $$case_dir/release/xcheck-gate.rc; \
			expected='^xcheck-gate +FAIL +not run' ;; \
		unread_log) echo 'done' > $$case_dir/release/ir-sum.log; \
			expected="^ir-sum +FAIL +no 'ir_sum:' verdict" ;; \
		stale_report) touch -d 2000-01-01 $$case_dir/signoff/*/report.json; touch $$case_dir/release/started; \
			expected='^signoff-tlb_top +FAIL +.*older than this release run' ;; \
		missing_session) sed -i '/^flat tlb_resp flow FF:/d' $$case_dir/release/flow-mode.log; \
			expected='^flow-mode +FAIL +no session line for tlb_resp FF' ;; \
		esac; \
		log=$(RELEASE_SELFTEST)/$$test.log; \
		python3 flow/release_summary.py summary --release $$case_dir/release --signoff $$case_dir/signoff \
			--build $$case_dir/build > $$log 2>&1; status=$$?; \
		if [ $$test = pass ] && [ $$status -ne 0 ]; then \
			echo "selftest $$test: failed, but must pass"; tail -3 $$log; failed=$$((failed + 1)); \
		elif [ $$test != pass ] && [ $$status -eq 0 ]; then \
			echo "selftest $$test: passed, but must fail"; failed=$$((failed + 1)); \
		elif grep -qE "$$expected" $$log && { [ $$test = pass ] || grep -q '^release: FAIL' $$log; }; then \
			echo "selftest $$test: exit $$status: $$(grep -m1 -E "$$expected" $$log)"; passed=$$((passed + 1)); \
		else \
			echo "selftest $$test: exit $$status without '$$expected'"; tail -3 $$log; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
