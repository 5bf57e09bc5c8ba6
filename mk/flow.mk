# Physical flow

# Thread counts are pinned per level and for detailed routing, since a stage
# repeats exactly only at the count that it ran at
FLOW_CORES   ?= 4

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# ICG* and SDF* are allowed because the RTL instantiates ICGx1 and scan needs
# SDFH. DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

FLOW_LIB := $(CURDIR)/flow/lib

# ORFS for one level: $(call flow_orfs,LEVEL,VARIANT)
flow_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1) \
	FLOW_VARIANT=$(2) \
	NUM_CORES=$(or $($(1)_CORES),$(FLOW_CORES)) \
	PROJECT_ROOT=$(CURDIR) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	SDC_FILE=$(CURDIR)/build/$(1)/flow.sdc \
	$($(1)_ORFS_ARGS)

# OpenROAD with the level's settings: $(call flow_openroad,LEVEL,VARIANT,SCRIPT)
flow_openroad = $(call flow_orfs,$(1),$(2)) RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=$(basename $(notdir $(3))) run

# Stages are redone when the content of their committed inputs changes. A
# stamp's recipe always runs, but it rewrites the stamp only when the content
# differs, so its date moves only then.
STAMP_DIR := $(CURDIR)/build/stamps

.PHONY: FORCE
FORCE:

$(STAMP_DIR)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $(sort $(STAMP_FILES_$*)) | sed 's| .*/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Targets of one level: $(call flow_level,LEVEL,VARIANT,SOURCES)
define flow_level
$(1)_WORK    := $(CURDIR)/build/$(1)
$(1)_RESULTS := $$($(1)_WORK)/results/asap7/$(1)/$(2)
$(1)_LOGS    := $$($(1)_WORK)/logs/asap7/$(1)/$(2)
$(1)_REPORTS := $$($(1)_WORK)/reports/asap7/$(1)/$(2)
$(1)_VIEWS   := $$($(1)_WORK)/views
$(1)_VIEW_STAGE ?= 3_place
$(1)_VIEW_SDC ?= $(CURDIR)/constraints/$(1)/abstract.sdc
$(1)_CONFIG  := $(CURDIR)/flow/$(1)/config.mk
$(1)_FLOORPLAN_TCL := $$(wildcard $(addprefix $(CURDIR)/flow/$(1)/,setup.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl)) \
	$(FLOW_LIB)/scan_insert.tcl $(FLOW_LIB)/floorplan.tcl
$(1)_PLACE_TCL := $$(wildcard $(CURDIR)/flow/$(1)/place.tcl) $(FLOW_LIB)/scan_stitch.tcl
$(1)_CTS_TCL := $$(wildcard $(CURDIR)/flow/$(1)/clock*.tcl)
$(1)_ORFS    = $$(call flow_orfs,$(1),$(2))

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-gp $(1)-timing $(1)-abstract \
	$(1)-check $(1)-image $(1)-clean $(1)-orfs $(1)-cts $(1)-grt $(1)-route $(1)-final \
	$(1)-final-timing

# Flow SDC with its sourced files inlined, since ORFS reads a copy
$$($(1)_WORK)/flow.sdc: $$($(1)_SDC) $$(wildcard $$(dir $$($(1)_SDC))*.sdc)
	@mkdir -p $$(dir $$@)
	tclsh $(FLOW_LIB)/flatten_sdc.tcl $$< $$@

STAMP_FILES_$(1)-$(2)-synth := $(3) $$($(1)_CONFIG) $$($(1)_WORK)/flow.sdc
STAMP_FILES_$(1)-$(2)-floorplan := $$($(1)_FLOORPLAN_TCL)
STAMP_FILES_$(1)-$(2)-place := $$($(1)_PLACE_TCL)
STAMP_FILES_$(1)-$(2)-cts := $$($(1)_CTS_TCL)

$(STAMP_DIR)/$(1)-$(2)-synth.md5: $$(STAMP_FILES_$(1)-$(2)-synth)

$$($(1)_RESULTS)/1_synth.odb: $(STAMP_DIR)/$(1)-$(2)-synth.md5
	@echo "flow: $(1) synthesis ($(2))"
	@mkdir -p $$($(1)_RESULTS)
	$$($(1)_ORFS) clean_synth
	$$($(1)_ORFS) synth
	@grep -E " cells$$$$|Chip area" $$($(1)_REPORTS)/synth_stat.txt | tail -2

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $(STAMP_DIR)/$(1)-$(2)-floorplan.md5
	@echo "flow: $(1) floorplan, scan, macros, pins and power grid"
	$$($(1)_ORFS) do-floorplan

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/2_floorplan.odb $(STAMP_DIR)/$(1)-$(2)-place.md5
	@echo "flow: $(1) global placement and scan stitching"
	$$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_3_place_gp.odb
	@echo "flow: $(1) repair and detailed placement"
	$$($(1)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $(STAMP_DIR)/$(1)-$(2)-cts.md5
	@echo "flow: $(1) clock tree and timing repair"
	$$($(1)_ORFS) do-cts

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb
	@echo "flow: $(1) global route and repair"
	$$($(1)_ORFS) do-5_1_grt
	@grep -h "Total" $$($(1)_LOGS)/5_1_grt.log | tail -3

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb
	@echo "flow: $(1) detailed route, antennas and fill cells"
	$$($(1)_ORFS) NUM_CORES=$$(or $$($(1)_ROUTE_CORES),$$($(1)_CORES),$(FLOW_CORES)) \
		do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# A level with a routed ECO starts the final report from the ECO's result
$(1)_FINAL_INPUT ?= 5_route.odb
$(1)_FINAL_STEPS ?= do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/$$($(1)_FINAL_INPUT)
	@echo "flow: $(1) final report and parasitics"
	$$($(1)_ORFS) $$($(1)_FINAL_STEPS)

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb
	@echo "flow: $(1) GDS"
	$$($(1)_ORFS) do-gds

$(1)-synth: $$($(1)_RESULTS)/1_synth.odb
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-gp: $$($(1)_RESULTS)/3_3_place_gp.odb
$(1)-place: $$($(1)_RESULTS)/3_place.odb
$(1)-cts: $$($(1)_RESULTS)/4_cts.odb
$(1)-grt: $$($(1)_RESULTS)/5_1_grt.odb
$(1)-route: $$($(1)_RESULTS)/5_route.odb
$(1)-final: $$($(1)_RESULTS)/6_final.gds

# Slow-corner setup at placement
$(1)-timing: $$($(1)_RESULTS)/3_place.odb
	@echo "flow: $(1) placed timing"
	FLOW_ODB=$$($(1)_RESULTS)/3_place.odb FLOW_REPORT=$$($(1)_REPORTS)/place_timing.rpt \
		$$(call flow_openroad,$(1),$(2),$(FLOW_LIB)/report_timing.tcl)

# Routed timing, one session a corner
$(1)-final-timing: $$($(1)_RESULTS)/6_final.odb
	for corner in slow typical fast; do \
		FLOW_ODB=$$< FLOW_SDC=$$($(1)_WORK)/flow.sdc FLOW_SPEF=$$($(1)_RESULTS)/6_final.spef \
		FLOW_REPORT=$$($(1)_REPORTS)/final_timing_$$$$corner.rpt \
		$$(call flow_openroad,$(1),$(2),$(FLOW_LIB)/report_routed.tcl) CORNERS=$$$$corner \
		RUN_LOG_NAME_STEM=report_routed_$$$$corner || exit 1; \
	done

# LEF and Liberty for the level above, one session a corner, since with several
# corners loaded every view gets the slow clock-to-output
$(1)_VIEW_FILES := $$(addprefix $$($(1)_VIEWS)/$(1),.lef _slow.lib _typical.lib _fast.lib)
$(1)-abstract: $$($(1)_VIEW_FILES)
$$($(1)_VIEW_FILES) &: $$($(1)_RESULTS)/$$($(1)_VIEW_STAGE).odb $$($(1)_VIEW_SDC) $(FLOW_LIB)/abstract.tcl
	@echo "flow: $(1) abstract views of $$($(1)_VIEW_STAGE) into $$($(1)_VIEWS)"
	@mkdir -p $$($(1)_VIEWS)
	for corner in slow typical fast; do \
		FLOW_ODB=$$($(1)_RESULTS)/$$($(1)_VIEW_STAGE).odb FLOW_VIEWS=$$($(1)_VIEWS) \
		FLOW_VIEW_SDC=$$($(1)_VIEW_SDC) FLOW_VIEW_CORNER=$$$$corner \
		FLOW_SPEF=$$($(1)_RESULTS)/$$($(1)_VIEW_STAGE).spef \
		$$(call flow_openroad,$(1),$(2),$(FLOW_LIB)/abstract.tcl) CORNERS=$$$$corner \
		RUN_LOG_NAME_STEM=abstract_$$$$corner || exit 1; \
	done
	@ls -l $$($(1)_VIEWS)

# Floorplan and scan targets on the placed level
$(1)-check: $$($(1)_RESULTS)/3_place.odb
	@echo "flow: $(1) floorplan and scan check"
	FLOW_ODB=$$($(1)_RESULTS)/3_place.odb FLOW_FLOORPLAN_ODB=$$($(1)_RESULTS)/2_floorplan.odb \
		FLOW_SETUP=$(CURDIR)/flow/$(1)/setup.tcl \
		$$(call flow_openroad,$(1),$(2),$(CURDIR)/scripts/check_floorplan.tcl)

# Picture of the placed level
$(1)-image: $$($(1)_RESULTS)/3_place.odb
	FLOW_ODB=$$($(1)_RESULTS)/3_place.odb FLOW_IMAGE=$$($(1)_WORK)/$(1)_place.png QT_QPA_PLATFORM=offscreen \
		$$(call flow_openroad,$(1),$(2),$(FLOW_LIB)/image.tcl)

# Any ORFS target, as in make $(1)-orfs FLOW_TARGET=gui_place
$(1)-orfs:
	$$($(1)_ORFS) $$(FLOW_TARGET)

$(1)-clean:
	rm -rf $$($(1)_WORK)/results/asap7/$(1)/$(2) $$($(1)_WORK)/logs/asap7/$(1)/$(2) \
		$$($(1)_WORK)/objects/asap7/$(1)/$(2) $$($(1)_WORK)/reports/asap7/$(1)/$(2)
endef

# Probe bank. The queue depth follows the RTL package unless PROBE_QUEUE_DEPTH
# is given, and then it is built in a variant folder of its own.
ifeq ($(origin PROBE_QUEUE_DEPTH),command line)
probe_bank_VARIANT := depth$(PROBE_QUEUE_DEPTH)
probe_bank_ORFS_ARGS = PROBE_QUEUE_DEPTH=$(PROBE_QUEUE_DEPTH)
else
probe_bank_VARIANT := base
endif
probe_bank_SDC ?= $(CURDIR)/constraints/probe_bank/flow.sdc
probe_bank_CORES ?= 8
probe_bank_VIEW_STAGE ?= 6_final
probe_bank_SOURCES := $(wildcard $(CURDIR)/rtl/coucal_pkg.sv $(CURDIR)/rtl/probe_bank.sv \
	$(CURDIR)/rtl/probe_queue.sv $(CURDIR)/rtl/key_hash.sv $(CURDIR)/rtl/bucket_match.sv \
	$(CURDIR)/rtl/bank_config.sv $(CURDIR)/rtl/mbist_engine.sv $(CURDIR)/rtl/sram_256x*.sv \
	$(CURDIR)/rtl/clock_gate.sv $(CURDIR)/rtl/sync_cell.sv)

$(eval $(call flow_level,probe_bank,$(probe_bank_VARIANT),$(probe_bank_SOURCES)))

.PHONY: bank-synth bank-floorplan bank-place bank-timing bank-abstract bank-check bank-image ci-flow \
	bank-cts bank-route bank-final bank-signoff

bank-synth: probe_bank-synth
bank-floorplan: probe_bank-floorplan
bank-place: probe_bank-place
bank-timing: probe_bank-timing
bank-abstract: probe_bank-abstract
bank-check: probe_bank-check
bank-image: probe_bank-image
bank-cts: probe_bank-cts
bank-route: probe_bank-route
bank-final: probe_bank-final

# The same check with the SLVT share of the routed bank as well
.PHONY: bank-check-routed
bank-check-routed: $(probe_bank_RESULTS)/3_place.odb $(probe_bank_RESULTS)/6_final.odb
	@echo "flow: probe_bank floorplan and scan check, SLVT share placed and routed"
	FLOW_ODB=$(probe_bank_RESULTS)/3_place.odb FLOW_FLOORPLAN_ODB=$(probe_bank_RESULTS)/2_floorplan.odb \
		FLOW_ROUTED_ODB=$(probe_bank_RESULTS)/6_final.odb FLOW_SETUP=$(CURDIR)/flow/probe_bank/setup.tcl \
		$(call flow_openroad,probe_bank,base,$(CURDIR)/scripts/check_floorplan.tcl)

# Whole sign-off of the routed bank, which the top's levels check reads
BANK_SIGNOFF_CORES ?= 4
bank-signoff: probe_bank-final
	@echo "flow: probe_bank sign-off into build/signoff/probe_bank"
	signoff run signoff/probe_bank.toml -j $(BANK_SIGNOFF_CORES) --out build/signoff/probe_bank

# CI: synthesis through global placement, then the flow's own checks
ci-flow: probe_bank-gp
	@echo "flow: probe_bank CI checks"
	FLOW_ODB=$(probe_bank_RESULTS)/3_3_place_gp.odb \
		$(call flow_openroad,probe_bank,$(probe_bank_VARIANT),$(FLOW_LIB)/ci_checks.tcl)
