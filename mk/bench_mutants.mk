# RTL mutants that the bench must catch

MUTANTS_DIR   := build/bench_mutants
MUTANTS_CASES ?= tests/cases/bench_mutants.txt

.PHONY: bench-mutants bench-mutant-build

# One mutant's bench, built by the loop below from the RTL copy in MUTANT_FOLDER
bench-mutant-build:
	$(call bench_build,$(MUTANT_FOLDER),,$(patsubst rtl/%,$(MUTANT_FOLDER)/rtl/%,$(BENCH_RTL)))

# Change one line of a copy of rtl/ for each case line, build the bench from it and run the named test
# A mutant is caught when its test fails. The test is run first on the unchanged RTL and must pass there, so
# that a misspelt test name, which fails on every RTL, is not taken for a catch.
bench-mutants: $(BENCH_DIR)/main/obj/Vcoucal_tb
	@[ -s $(MUTANTS_CASES) ] || { echo "bench-mutants: case file $(MUTANTS_CASES) is missing or empty"; exit 1; }
	@caught=0; failed=0; run=0; \
	while IFS=$$'\t' read -r file line old new test extra; do \
		case "$$file" in ""|"#"*) continue ;; esac; \
		run=$$((run + 1)); \
		folder=$(MUTANTS_DIR)/$$run; \
		file=$$(sed 's/^[[:space:]]*//; s/[[:space:]]*$$//' <<< "$$file"); \
		line=$$(sed 's/^[[:space:]]*//; s/[[:space:]]*$$//' <<< "$$line"); \
		old=$$(sed 's/^[[:space:]]*//; s/[[:space:]]*$$//' <<< "$$old"); \
		new=$$(sed 's/^[[:space:]]*//; s/[[:space:]]*$$//' <<< "$$new"); \
		test=$$(sed 's/^[[:space:]]*//; s/[[:space:]]*$$//' <<< "$$test"); \
		echo "bench-mutants: $$run $$file:$$line '$$old' to '$$new', test $$test"; \
		if [ -n "$$extra" ] || [ -z "$$test" ] || [[ ! $$line =~ ^[0-9]+$$ ]] || [[ $$file != rtl/* ]] \
			|| [ ! -f "$$file" ] || [ -z "$$old" ] || [ "$$old" = "$$new" ]; then \
			echo "    the line needs five fields split by tabs: a file under rtl/, a line number, the old text, a different new text and a test"; \
			failed=$$((failed + 1)); continue; \
		fi; \
		rm -rf $$folder; \
		mkdir -p $$folder; \
		cp -r rtl $$folder/rtl; \
		if ! MUTANT_LINE=$$line MUTANT_OLD=$$old MUTANT_NEW=$$new awk ' \
			NR == ENVIRON["MUTANT_LINE"] + 0 { \
				at = index($$0, ENVIRON["MUTANT_OLD"]); \
				if (at > 0) { \
					$$0 = substr($$0, 1, at - 1) ENVIRON["MUTANT_NEW"] substr($$0, at + length(ENVIRON["MUTANT_OLD"])); \
					changed = 1; \
				} \
			} \
			{ print } \
			END { exit !changed }' $$file > $$folder/$$file; then \
			echo "    '$$old' is not on line $$line of $$file:"; \
			sed -n "$${line}p" $$file | sed 's/^/    /'; \
			failed=$$((failed + 1)); continue; \
		fi; \
		diff $$file $$folder/$$file | sed 's/^/    /'; \
		$(BENCH_DIR)/main/obj/Vcoucal_tb +test=$$test $(BENCH_RESET) +verilator+seed+$$run +period_ns=$(BENCH_PERIOD) \
			< /dev/null > $$folder/unchanged.log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $$folder/unchanged.log; then \
			echo "    $$test fails on the unchanged RTL (exit $$status, see $$folder/unchanged.log)"; \
			failed=$$((failed + 1)); continue; \
		fi; \
		$(MAKE) --no-print-directory bench-mutant-build MUTANT_FOLDER=$$folder 2>&1 | sed 's/^/    /'; \
		if [ $${PIPESTATUS[0]} -ne 0 ]; then \
			failed=$$((failed + 1)); continue; \
		fi; \
		$$folder/obj/Vcoucal_tb +test=$$test $(BENCH_RESET) +verilator+seed+$$run +period_ns=$(BENCH_PERIOD) \
			< /dev/null > $$folder/$$test.log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$folder/$$test.log && ! grep -q 'BENCH FAIL' $$folder/$$test.log; then \
			echo "    SURVIVED: $$test passes on the mutant, see $$folder/$$test.log"; \
			failed=$$((failed + 1)); \
		else \
			echo "    caught: $$test fails on the mutant (exit $$status)"; \
			grep -m 2 -E 'ERROR|BENCH FAIL' $$folder/$$test.log | sed 's/^/    /'; \
			caught=$$((caught + 1)); \
		fi; \
	done < $(MUTANTS_CASES); \
	[ $$run -gt 0 ] || echo "bench-mutants: no mutant in $(MUTANTS_CASES)"; \
	echo "$$caught caught, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$run -gt 0 ]
