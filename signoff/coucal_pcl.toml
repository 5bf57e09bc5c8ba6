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
# Routed top; a run on another flow variant points it there with -D top_results=FOLDER
top_results = "build/coucal_pcl/results/asap7/coucal_pcl/base"

# ORFS results of the base variant
[files]
synth = "build/coucal_pcl/results/asap7/coucal_pcl/base/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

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
model = ["tb/memories/fakeram7_2048x39.v", "tb/memories/fault_memory.v"]

# Memories inside the banks
[[macro]]
name = "fakeram_256x128"
model = ["tb/memories/fakeram_256x128.v", "tb/memories/fault_memory.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/memories/fakeram_256x64.v", "tb/memories/fault_memory.v"]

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
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; a bank's scan_in takes the top's chain, which the synthesised netlist ties low, and the bank reads it only while scan_en is high, as the bank's own equiv shows"

# Constant bank index in the probe tuple
[[retimed]]
registers = ["u_pipe.bank_probe_tuple"]
reason = "bank k takes only tuples t with t mod 4 = k, so the two low bits of its probe tuple register are constant from the first cycle and synthesis replaces them by ties"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold shift data across each change of clock tree in a chain"

# Bump sources as the grid step of the flow writes them, one point on each M9 strap of the
# bump's rail under a 16 um pad, on one 50 um array whose sites alternate between VDD and VSS.
# make top-bumps fails when the floorplan has moved them.
[power]
workload = "test=workload"
mode = "func"
sources.VDD = [["M9", 30.796, 19.765], ["M9", 25.796, 19.765], ["M9", 20.796, 19.765], ["M9", 30.796, 119.765], ["M9", 25.796, 119.765], ["M9", 20.796, 119.765], ["M9", 30.796, 219.765], ["M9", 25.796, 219.765], ["M9", 20.796, 219.765], ["M9", 30.796, 319.765], ["M9", 25.796, 319.765], ["M9", 20.796, 319.765], ["M9", 30.796, 419.765], ["M9", 25.796, 419.765], ["M9", 20.796, 419.765], ["M9", 30.796, 519.765], ["M9", 25.796, 519.765], ["M9", 20.796, 519.765], ["M9", 30.796, 619.765], ["M9", 25.796, 619.765], ["M9", 20.796, 619.765], ["M9", 30.796, 719.765], ["M9", 25.796, 719.765], ["M9", 20.796, 719.765], ["M9", 80.796, 69.765], ["M9", 75.796, 69.765], ["M9", 70.796, 69.765], ["M9", 80.796, 169.765], ["M9", 75.796, 169.765], ["M9", 70.796, 169.765], ["M9", 80.796, 269.765], ["M9", 75.796, 269.765], ["M9", 70.796, 269.765], ["M9", 80.796, 369.765], ["M9", 75.796, 369.765], ["M9", 70.796, 369.765], ["M9", 80.796, 469.765], ["M9", 75.796, 469.765], ["M9", 70.796, 469.765], ["M9", 80.796, 569.765], ["M9", 75.796, 569.765], ["M9", 70.796, 569.765], ["M9", 80.796, 669.765], ["M9", 75.796, 669.765], ["M9", 70.796, 669.765], ["M9", 130.796, 19.765], ["M9", 125.796, 19.765], ["M9", 120.796, 19.765], ["M9", 130.796, 119.765], ["M9", 125.796, 119.765], ["M9", 120.796, 119.765], ["M9", 130.796, 219.765], ["M9", 125.796, 219.765], ["M9", 120.796, 219.765], ["M9", 130.796, 319.765], ["M9", 125.796, 319.765], ["M9", 120.796, 319.765], ["M9", 130.796, 419.765], ["M9", 125.796, 419.765], ["M9", 120.796, 419.765], ["M9", 130.796, 519.765], ["M9", 125.796, 519.765], ["M9", 120.796, 519.765], ["M9", 130.796, 619.765], ["M9", 125.796, 619.765], ["M9", 120.796, 619.765], ["M9", 130.796, 719.765], ["M9", 125.796, 719.765], ["M9", 120.796, 719.765]]
sources.VSS = [["M9", 33.296, 69.765], ["M9", 28.296, 69.765], ["M9", 23.296, 69.765], ["M9", 18.296, 69.765], ["M9", 33.296, 169.765], ["M9", 28.296, 169.765], ["M9", 23.296, 169.765], ["M9", 18.296, 169.765], ["M9", 33.296, 269.765], ["M9", 28.296, 269.765], ["M9", 23.296, 269.765], ["M9", 18.296, 269.765], ["M9", 33.296, 369.765], ["M9", 28.296, 369.765], ["M9", 23.296, 369.765], ["M9", 18.296, 369.765], ["M9", 33.296, 469.765], ["M9", 28.296, 469.765], ["M9", 23.296, 469.765], ["M9", 18.296, 469.765], ["M9", 33.296, 569.765], ["M9", 28.296, 569.765], ["M9", 23.296, 569.765], ["M9", 18.296, 569.765], ["M9", 33.296, 669.765], ["M9", 28.296, 669.765], ["M9", 23.296, 669.765], ["M9", 18.296, 669.765], ["M9", 83.296, 19.765], ["M9", 78.296, 19.765], ["M9", 73.296, 19.765], ["M9", 68.296, 19.765], ["M9", 83.296, 119.765], ["M9", 78.296, 119.765], ["M9", 73.296, 119.765], ["M9", 68.296, 119.765], ["M9", 83.296, 219.765], ["M9", 78.296, 219.765], ["M9", 73.296, 219.765], ["M9", 68.296, 219.765], ["M9", 83.296, 319.765], ["M9", 78.296, 319.765], ["M9", 73.296, 319.765], ["M9", 68.296, 319.765], ["M9", 83.296, 419.765], ["M9", 78.296, 419.765], ["M9", 73.296, 419.765], ["M9", 68.296, 419.765], ["M9", 83.296, 519.765], ["M9", 78.296, 519.765], ["M9", 73.296, 519.765], ["M9", 68.296, 519.765], ["M9", 83.296, 619.765], ["M9", 78.296, 619.765], ["M9", 73.296, 619.765], ["M9", 68.296, 619.765], ["M9", 83.296, 719.765], ["M9", 78.296, 719.765], ["M9", 73.296, 719.765], ["M9", 68.296, 719.765], ["M9", 133.296, 69.765], ["M9", 128.296, 69.765], ["M9", 123.296, 69.765], ["M9", 118.296, 69.765], ["M9", 133.296, 169.765], ["M9", 128.296, 169.765], ["M9", 123.296, 169.765], ["M9", 118.296, 169.765], ["M9", 133.296, 269.765], ["M9", 128.296, 269.765], ["M9", 123.296, 269.765], ["M9", 118.296, 269.765], ["M9", 133.296, 369.765], ["M9", 128.296, 369.765], ["M9", 123.296, 369.765], ["M9", 118.296, 369.765], ["M9", 133.296, 469.765], ["M9", 128.296, 469.765], ["M9", 123.296, 469.765], ["M9", 118.296, 469.765], ["M9", 133.296, 569.765], ["M9", 128.296, 569.765], ["M9", 123.296, 569.765], ["M9", 118.296, 569.765], ["M9", 133.296, 669.765], ["M9", 128.296, 669.765], ["M9", 123.296, 669.765], ["M9", 118.296, 669.765]]
