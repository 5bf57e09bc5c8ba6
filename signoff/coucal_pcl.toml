# Coucal-PCL top level sign-off

include = "signoff/coucal_pcl.limits.toml"
design = "design.json"

# Flat timing, extraction and simulation of the whole strip take several times a bank's
patience = 3

# The AXI clock is divided from clk outside the block with rising edges aligned
related_clocks = [["clk", "s_axi_aclk"]]

# Views of the hardened bank; an early run can point them at another build with -D bank_views=FOLDER
[vars]
bank_views = "build/probe_bank/views"

# ORFS results of the base variant
[files]
synth = "build/coucal_pcl/results/asap7/coucal_pcl/base/1_2_yosys.v"
odb = "build/coucal_pcl/results/asap7/coucal_pcl/base/6_final.odb"
gds = "build/coucal_pcl/results/asap7/coucal_pcl/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/coucal_pcl/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coucal_pcl/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/coucal_pcl/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/coucal_pcl/bist.sdc"]

# Trie memories
[[macro]]
name = "fakeram7_2048x39"

# Memories inside the banks
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Hardened probe bank, views written from constraints/probe_bank/abstract.sdc one corner a session
[[macro]]
name = "probe_bank"
lef = "$bank_views/probe_bank.lef"
gds = "build/probe_bank/results/asap7/probe_bank/base/6_final.gds"
lib = { slow = "$bank_views/probe_bank_slow.lib", typical = "$bank_views/probe_bank_typical.lib", fast = "$bank_views/probe_bank_fast.lib" }
report = "build/signoff/probe_bank/report.json"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is asynchronous at the pin and reaches only the two-stage synchroniser of reset_control on clk"

# AXI reset
[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
reason = "s_axi_aresetn is asynchronous at the pin and reaches only the two-stage synchroniser of reset_control on s_axi_aclk"

# TAP reset
[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "tap_trst_n clears the TAP registers directly as IEEE 1149.1 asks, and is released while tap_tms is high so that the TAP stays in Test-Logic-Reset"

# TAP levels onto clk
[[crossing]]
scheme = "synchroniser"
from = ["tap_test_mode", "tap_bist_request", "tap_reset"]
reason = "static TAP levels, each through its own sync_cell on clk"

# BIST status onto tap_tck
[[crossing]]
scheme = "synchroniser"
from = ["bist_busy", "bist_done", "bist_fail", "bank_bist_fail_all"]
reason = "BIST levels, each bit through its own sync_cell on tap_tck; the TAP reads the fail bits only once done has been seen for a whole TCK period"

# Scan is stitched after synthesis, with a DLLx1 lockup latch at the end of every chain
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold shift data across each change of clock tree in a chain"

# Bump sources come from the grid step of the flow (build/coucal_pcl/bumps.txt), which places a
# bump of each rail every 50 um over the strip on M9. Copy its two lines here once the grid is final.
[power]
workload = "test=workload"
mode = "func"
