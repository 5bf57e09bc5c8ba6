# Probe bank scan stitching

source $::env(BANK_FLOW_DIR)/setup.tcl
source $::env(PROJECT_ROOT)/flow/lib/scan_stitch.tcl

# Stitch by the rough placement, so the final placement and the pin placer see the chains
scan_stitch $::setup(scan_in) $::setup(scan_out) $::setup(scan_chains) $::setup(sync_first_stage)
