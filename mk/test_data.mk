# Test data for the test group

TEST_DATA_TOP       ?= build/signoff/coucal_pcl/layout/final.v
TEST_DATA_BANK      ?= build/signoff/probe_bank/layout/final.v
TEST_DATA_SCAN_LOG  ?= build/signoff_all/scan_top/scan.log
TEST_DATA_GATES_LOG ?= build/signoff_all/bist-gates.log
TEST_DATA_BENCH_LOG ?= build/signoff/coucal_pcl/bench/run.test=bist.log
TEST_DATA_OUT       ?= doc/test

.PHONY: test-data test-data-case

# Write the scan, TAP and BIST tables from the routed netlists and the sign-off logs
test-data:
	python3 scripts/test_data.py --top $(TEST_DATA_TOP) --bank $(TEST_DATA_BANK) \
		--scan-log $(TEST_DATA_SCAN_LOG) --bench-log '$(TEST_DATA_BENCH_LOG)' \
		--gates-log $(TEST_DATA_GATES_LOG) --out $(TEST_DATA_OUT)

# Feed the generator a truncated bank netlist, which it must refuse
test-data-case:
	@mkdir -p build/test_data
	@echo "test_data: expecting a refusal of tests/cases/test_data_truncated.v"
	@if python3 scripts/test_data.py --top $(TEST_DATA_TOP) --bank tests/cases/test_data_truncated.v \
		--scan-log $(TEST_DATA_SCAN_LOG) --bench-log '$(TEST_DATA_BENCH_LOG)' \
		--gates-log $(TEST_DATA_GATES_LOG) --out build/test_data/case > build/test_data/case.log 2>&1; then \
		cat build/test_data/case.log; echo "test_data: FAIL, the truncated netlist was accepted"; exit 1; \
	fi
	@grep "ERROR" build/test_data/case.log
	@grep -q "test_data_truncated.v: ends in the middle" build/test_data/case.log \
		|| { echo "test_data: FAIL, refused for another reason"; exit 1; }
	@echo "test_data: PASS, the truncated netlist was refused"
