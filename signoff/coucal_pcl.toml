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
from = ["u_tap.test_mode", "u_tap.bist_request", "u_tap.tap_reset"]
reason = "static TAP levels, each through its own sync_cell on clk"

# BIST status onto tap_tck
[[crossing]]
scheme = "synchroniser"
from = ["u_bist.busy", "u_bist.done", "u_bist.fail", "u_pipe.bist_fail"]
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

# Bump sources as the grid step of the flow writes them, one point on each M9 strap under a
# 16 um pad, every 50 um for each rail. make top-bumps fails when the floorplan has moved them.
[power]
workload = "test=workload"
mode = "func"
sources.VDD = [["M9", 23.296, 18.685], ["M9", 15.296, 18.685], ["M9", 23.296, 68.685], ["M9", 15.296, 68.685], ["M9", 23.296, 118.685], ["M9", 15.296, 118.685], ["M9", 23.296, 168.685], ["M9", 15.296, 168.685], ["M9", 23.296, 218.685], ["M9", 15.296, 218.685], ["M9", 23.296, 268.685], ["M9", 15.296, 268.685], ["M9", 23.296, 318.685], ["M9", 15.296, 318.685], ["M9", 23.296, 368.685], ["M9", 15.296, 368.685], ["M9", 23.296, 418.685], ["M9", 15.296, 418.685], ["M9", 23.296, 468.685], ["M9", 15.296, 468.685], ["M9", 23.296, 518.685], ["M9", 15.296, 518.685], ["M9", 23.296, 568.685], ["M9", 15.296, 568.685], ["M9", 23.296, 618.685], ["M9", 15.296, 618.685], ["M9", 23.296, 668.685], ["M9", 15.296, 668.685], ["M9", 23.296, 718.685], ["M9", 15.296, 718.685], ["M9", 71.296, 18.685], ["M9", 63.296, 18.685], ["M9", 71.296, 68.685], ["M9", 63.296, 68.685], ["M9", 71.296, 118.685], ["M9", 63.296, 118.685], ["M9", 71.296, 168.685], ["M9", 63.296, 168.685], ["M9", 71.296, 218.685], ["M9", 63.296, 218.685], ["M9", 71.296, 268.685], ["M9", 63.296, 268.685], ["M9", 71.296, 318.685], ["M9", 63.296, 318.685], ["M9", 71.296, 368.685], ["M9", 63.296, 368.685], ["M9", 71.296, 418.685], ["M9", 63.296, 418.685], ["M9", 71.296, 468.685], ["M9", 63.296, 468.685], ["M9", 71.296, 518.685], ["M9", 63.296, 518.685], ["M9", 71.296, 568.685], ["M9", 63.296, 568.685], ["M9", 71.296, 618.685], ["M9", 63.296, 618.685], ["M9", 71.296, 668.685], ["M9", 63.296, 668.685], ["M9", 71.296, 718.685], ["M9", 63.296, 718.685], ["M9", 119.296, 18.685], ["M9", 111.296, 18.685], ["M9", 119.296, 68.685], ["M9", 111.296, 68.685], ["M9", 119.296, 118.685], ["M9", 111.296, 118.685], ["M9", 119.296, 168.685], ["M9", 111.296, 168.685], ["M9", 119.296, 218.685], ["M9", 111.296, 218.685], ["M9", 119.296, 268.685], ["M9", 111.296, 268.685], ["M9", 119.296, 318.685], ["M9", 111.296, 318.685], ["M9", 119.296, 368.685], ["M9", 111.296, 368.685], ["M9", 119.296, 418.685], ["M9", 111.296, 418.685], ["M9", 119.296, 468.685], ["M9", 111.296, 468.685], ["M9", 119.296, 518.685], ["M9", 111.296, 518.685], ["M9", 119.296, 568.685], ["M9", 111.296, 568.685], ["M9", 119.296, 618.685], ["M9", 111.296, 618.685], ["M9", 119.296, 668.685], ["M9", 111.296, 668.685], ["M9", 119.296, 718.685], ["M9", 111.296, 718.685]]
sources.VSS = [["M9", 43.296, 43.685], ["M9", 35.296, 43.685], ["M9", 43.296, 93.685], ["M9", 35.296, 93.685], ["M9", 43.296, 143.685], ["M9", 35.296, 143.685], ["M9", 43.296, 193.685], ["M9", 35.296, 193.685], ["M9", 43.296, 243.685], ["M9", 35.296, 243.685], ["M9", 43.296, 293.685], ["M9", 35.296, 293.685], ["M9", 43.296, 343.685], ["M9", 35.296, 343.685], ["M9", 43.296, 393.685], ["M9", 35.296, 393.685], ["M9", 43.296, 443.685], ["M9", 35.296, 443.685], ["M9", 43.296, 493.685], ["M9", 35.296, 493.685], ["M9", 43.296, 543.685], ["M9", 35.296, 543.685], ["M9", 43.296, 593.685], ["M9", 35.296, 593.685], ["M9", 43.296, 643.685], ["M9", 35.296, 643.685], ["M9", 43.296, 693.685], ["M9", 35.296, 693.685], ["M9", 99.296, 43.685], ["M9", 91.296, 43.685], ["M9", 99.296, 93.685], ["M9", 91.296, 93.685], ["M9", 99.296, 143.685], ["M9", 91.296, 143.685], ["M9", 99.296, 193.685], ["M9", 91.296, 193.685], ["M9", 99.296, 243.685], ["M9", 91.296, 243.685], ["M9", 99.296, 293.685], ["M9", 91.296, 293.685], ["M9", 99.296, 343.685], ["M9", 91.296, 343.685], ["M9", 99.296, 393.685], ["M9", 91.296, 393.685], ["M9", 99.296, 443.685], ["M9", 91.296, 443.685], ["M9", 99.296, 493.685], ["M9", 91.296, 493.685], ["M9", 99.296, 543.685], ["M9", 91.296, 543.685], ["M9", 99.296, 593.685], ["M9", 91.296, 593.685], ["M9", 99.296, 643.685], ["M9", 91.296, 643.685], ["M9", 99.296, 693.685], ["M9", 91.296, 693.685], ["M9", 147.296, 43.685], ["M9", 139.296, 43.685], ["M9", 147.296, 93.685], ["M9", 139.296, 93.685], ["M9", 147.296, 143.685], ["M9", 139.296, 143.685], ["M9", 147.296, 193.685], ["M9", 139.296, 193.685], ["M9", 147.296, 243.685], ["M9", 139.296, 243.685], ["M9", 147.296, 293.685], ["M9", 139.296, 293.685], ["M9", 147.296, 343.685], ["M9", 139.296, 343.685], ["M9", 147.296, 393.685], ["M9", 139.296, 393.685], ["M9", 147.296, 443.685], ["M9", 139.296, 443.685], ["M9", 147.296, 493.685], ["M9", 139.296, 493.685], ["M9", 147.296, 543.685], ["M9", 139.296, 543.685], ["M9", 147.296, 593.685], ["M9", 139.296, 593.685], ["M9", 147.296, 643.685], ["M9", 139.296, 643.685], ["M9", 147.296, 693.685], ["M9", 139.296, 693.685]]
