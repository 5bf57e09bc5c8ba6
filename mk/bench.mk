# Top-level testbench on RTL

BENCH_DIR    := build/bench
BENCH_RTL    := rtl/coucal_pkg.sv $(filter-out rtl/coucal_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES  := model/coucal_model.sv tb/coucal_tb.sv
BENCH_CELLS  := tb/icg_cell.v
BENCH_TESTS  := workload latency bist reset_core reset_axi reset_tap reset_min tables commit_load random bist_reset \
	tap_update_edge axi_cut
BENCH_PERIOD := 0.8333
BENCH_JOBS   ?= 4
BENCH_MACROS := $(sort $(wildcard tb/memories/*.v))

# Start state of flops and memories, zero or random
# Zero is the default because the sign-off bench and its mutants run the RTL from a zero start, and the RTL's
# own assertions are not meant to hold before the first reset. Random starts are covered by the sign-off
# gate-level runs, whose netlists carry no assertions.
BENCH_START  ?= zero
BENCH_RESET  := $(if $(filter zero,$(BENCH_START)),+verilator+rand+reset+0,+verilator+rand+reset+2)

BENCH_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	--x-assign unique --x-initial unique --build-jobs $(BENCH_JOBS) --verilate-jobs $(BENCH_JOBS) \
	--top-module coucal_tb

.PHONY: bench bench-build bench-depth

# Build into a folder: $(call bench_build,FOLDER,EXTRA_OPTIONS[,RTL_FILES]), RTL_FILES by default BENCH_RTL
define bench_build
	@echo "bench: building $(1)"
	@mkdir -p $(1)
	@$(BENCH_VERILATOR) $(2) -Mdir $(1)/obj $(BENCH_MACROS) $(BENCH_CELLS) $(or $(3),$(BENCH_RTL)) $(BENCH_FILES) \
		> $(1)/build.log 2>&1 || (tail -40 $(1)/build.log; echo "bench: build failed, see $(1)/build.log"; exit 1)
endef

# Run one test and print its figures: $(call bench_run,FOLDER,TEST,SEED)
define bench_run
	start=$$(date +%s.%N); \
	$(1)/obj/Vcoucal_tb +test=$(2) $(BENCH_RESET) +verilator+seed+$(3) +period_ns=$(BENCH_PERIOD) \
		> $(1)/$(2).log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(1)/$(2).log && ! grep -q 'BENCH FAIL' $(1)/$(2).log; then \
		printf "bench: %-12s pass  %6.2f s  %s\n" $(2) $$seconds "$$(grep -h '^FIGURE' $(1)/$(2).log | tr '\n' ' ')"; \
	else \
		printf "bench: %-12s FAIL  %6.2f s  (exit %d, see %s)\n" $(2) $$seconds $$status $(1)/$(2).log; \
		grep -m 5 -E 'ERROR|Error|BENCH FAIL' $(1)/$(2).log | sed 's/^/    /'; \
		false; \
	fi
endef

$(BENCH_DIR)/main/obj/Vcoucal_tb: $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES)
	$(call bench_build,$(BENCH_DIR)/main,)

bench-build: $(BENCH_DIR)/main/obj/Vcoucal_tb

bench: $(BENCH_DIR)/main/obj/Vcoucal_tb
	@failed=0; seed=1; total_start=$$(date +%s.%N); \
	for test in $(BENCH_TESTS); do \
		seed=$$((seed + 1)); \
		( $(call bench_run,$(BENCH_DIR)/main,$$test,$$seed) ) || failed=$$((failed + 1)); \
	done; \
	echo "bench: all runs took $$(echo "$$(date +%s.%N) - $$total_start" | bc) s"; \
	echo "$$(( $(words $(BENCH_TESTS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Sustained workload at the smallest and largest probe queue
bench-depth: $(BENCH_MACROS)
	@failed=0; \
	for depth in 8 14; do \
		folder=$(BENCH_DIR)/depth$$depth; \
		mkdir -p $$folder; \
		echo "bench: building $$folder"; \
		$(BENCH_VERILATOR) +define+COUCAL_PROBE_QUEUE_DEPTH=$$depth -Mdir $$folder/obj $(BENCH_MACROS) \
			$(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) > $$folder/build.log 2>&1 \
			|| { tail -40 $$folder/build.log; failed=$$((failed + 1)); continue; }; \
		( $(call bench_run,$$folder,workload,1) ) || { failed=$$((failed + 1)); continue; }; \
		rate=$$(awk '/^FIGURE lookups_per_cycle/ {print $$3}' $$folder/workload.log); \
		if awk -v rate="$$rate" 'BEGIN {exit !(rate >= 0.5)}'; then \
			echo "bench: depth $$depth sustains $$rate lookups per cycle"; \
		else \
			echo "bench: depth $$depth sustains only $${rate:-no figure} lookups per cycle"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$(( 2 - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
