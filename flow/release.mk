# RELEASE
# Every level from a clean build folder to GDS, the partitions first and the top from their views,
# then the sign-off command whole on each level, one at a time, then the project's own checks, their
# selftests on the routed design and the hand-off views. A failed build ends the run; every later
# step runs whatever the earlier ones gave. The last lines, one for each level and check and a
# verdict, are kept in $(BUILD)/release/summary.txt, and the run's wall time and peak memory in
# $(BUILD)/release/resources.txt. Outside CI: it takes hours.
RELEASE = $(BUILD)/release
RELEASE_PARTITIONS = tlb_bank tlb_resp
RELEASE_LEVELS = $(RELEASE_PARTITIONS) tlb_top
RELEASE_CHECKS = flat-timing flow-mode scan-shift-tlb_bank scan-shift-tlb_resp scan-shift-tlb_top xcheck-gate ir-sum \
	check-buses check-final-tlb_bank check-final-tlb_resp check-final-tlb_top flat-timing-checks \
	scan-shift-selftest scan-shift-enable-selftest xcheck-gate-selftest xcheck-gate-bank-selftest check-selftest \
	hold-count hold-count-checks check-spares check-spares-checks eco-patch-checks handoff

.PHONY: signoff release-steps release-summary release-summary-selftest

signoff:
	@rm -rf $(RELEASE); mkdir -p $(RELEASE); touch $(RELEASE)/started
	@python3 flow/release_summary.py watch --out $(RELEASE)/resources.txt -- \
		$(MAKE) --no-print-directory release-steps || true
	@$(MAKE) --no-print-directory release-summary

release-steps:
	@echo "== build"; \
	( $(MAKE) --no-print-directory $(RELEASE_PARTITIONS:%=gds-%) && \
	  $(MAKE) --no-print-directory $(RELEASE_PARTITIONS:%=abstract-%) && \
	  $(MAKE) --no-print-directory gds-tlb_top ) > $(RELEASE)/build.log 2>&1; \
	echo $$? > $(RELEASE)/build.rc; \
	tail -3 $(RELEASE)/build.log; \
	test "$$(cat $(RELEASE)/build.rc)" = 0 || exit 1; \
	for step in $(RELEASE_LEVELS:%=signoff-%) $(RELEASE_CHECKS); do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step GATE_BUILD=$(BUILD) GATE_DIR=$(BUILD)/gate > $(RELEASE)/$$step.log 2>&1; \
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
