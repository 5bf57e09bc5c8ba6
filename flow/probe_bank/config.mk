# Probe bank partition

export DESIGN_NAME     = probe_bank
export DESIGN_NICKNAME = probe_bank
export PLATFORM        = asap7

BANK_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export BANK_FLOW_DIR
export PROJECT_ROOT ?= $(abspath $(BANK_FLOW_DIR)/../..)

# Sources
BANK_RTL_FILES ?= $(addprefix $(PROJECT_ROOT)/rtl/, \
  coucal_pkg.sv probe_bank.sv probe_queue.sv key_hash.sv bucket_match.sv \
  bank_config.sv mbist_engine.sv sram_256x128.sv sram_256x64.sv \
  clock_gate.sv sync_cell.sv)
export VERILOG_FILES   = $(BANK_RTL_FILES)
ifeq ($(origin PROBE_QUEUE_DEPTH),command line)
export VERILOG_DEFINES = -DCOUCAL_PROBE_QUEUE_DEPTH=$(PROBE_QUEUE_DEPTH)
endif
export SDC_FILE       ?= $(PROJECT_ROOT)/constraints/probe_bank/flow.sdc

# Memories
BANK_MACROS = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc

# Floorplan
export PRE_FLOORPLAN_TCL   = $(BANK_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/macros.tcl
export IO_CONSTRAINTS      = $(BANK_FLOW_DIR)/pins.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08

# macros.tcl fixes the memories, so the macro placer only checks them. With
# its stock 10 um halo a rule memory no longer fits the core (MPL-0006).
export MACRO_PLACE_HALO    = 0 0
export PDN_TCL             = $(BANK_FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY                 = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BANK_FLOW_DIR)/place.tcl
export MIN_ROUTING_LAYER             = M2
export MAX_ROUTING_LAYER             = M6
export TNS_END_PERCENT               = 100

# Corners for repair and views
export CORNERS           = slow fast
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree. ORFS clears SDC_FILE before this stage, so the path that the
# repair after the tree reads again goes under a name of its own.
export BANK_SDC_FILE          := $(SDC_FILE)
export PRE_CTS_TCL            = $(BANK_FLOW_DIR)/clock.tcl
export POST_CTS_TCL           = $(BANK_FLOW_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Repair margins in ps. The hold margin covers the 4 to 6 ps by which a
# block's hold reads worse in flat timing at the top than alone, and the 5 ps
# that the routed bank lost against the repair's estimate.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 12

# Slew and capacitance margins of repair_design, in percent
# Without them, two long nets whose wires repair estimated short left 24 input
# pins over the slew limit after routing.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
