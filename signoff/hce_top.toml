# Engine top hce_top: implementation settings
# The bump feed points (power.sources) come from flow/top/power_sources.toml,
# which flow/scripts/top_bumps.tcl writes from the built grid at the floorplan.
include = ["signoff/hce_top.limits.toml", "flow/top/power_sources.toml"]
design = "design.json"

# aclk is clk divided by two outside the engine, rising edges aligned
related_clocks = [["clk", "aclk"]]

# Layout files, as the flow writes them
[files]
synth = "build/top/synth/hce_top.v"
def = "build/top/hce_top_final.def"
gds = "build/top/hce_top_final.gds"

# Modes, the plan's section 1 item 3
[[mode]]
name = "func"
sdc = ["constraints/hce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hce_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hce_top_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hce_top_bist.sdc"]

# Memories, inside the partitions
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Pole partition, hardened at its own level
# Its abstract (LEF and one timing view per corner) is the one the top is
# placed with; its sign-off run is the partition's whole run.
[[macro]]
name = "hce_pole"
lef = "build/pole/abstract/hce_pole.lef"
gds = "build/pole/hce_pole_final.gds"
lib = { slow = "build/pole/abstract/hce_pole_slow.lib", typical = "build/pole/abstract/hce_pole_typical.lib", fast = "build/pole/abstract/hce_pole_fast.lib" }
report = "build/signoff/hce_pole/report.json"

# Clock crossings
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TAP reset, asynchronous to tck; it clears the TAP registers directly, and the ASIC releases it with tms high, so each TAP register's next state equals its reset state"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_req_q*", "u_tap.bist_mode_q*"]
reason = "BIST start request level and BIST mode, tck to clk through two-flop synchronisers; the clk side starts a run on the request's rising edge"

[[crossing]]
scheme = "static"
from = ["u_tap.testctrl*"]
reason = "test control register (instance select, scan load mask, wrap_hold): written through the TAP before a scan or BIST run and static during it"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.running*", "u_mbist.done*", "u_mbist.fail*"]
reason = "BIST status, clk to tck through one two-flop synchroniser per bit; stable while read"

# Scan
[[inserted]]
# The scan enable buffer's input: holding it low holds scan_en low
hold = { "u_tap.u_scan_en_buf.u_buf/A" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the top chains are inserted and stitched in the flow; the RTL ties scan_out[7:0] low, and the flow gates each chain end with scan_en"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the flow puts a DLLx1 lockup latch where a top chain passes between clk and aclk registers and at each chain end, which the statement of work, requirement 4, asks for"

# AXI4-Lite ports the register map does not use
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (2'b00) or SLVERR (2'b10) only (the specification, section AXI4-Lite registers), so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "address bits [1:0] are ignored, and no register is wider than 16 bits (the specification, section AXI4-Lite registers), so a write's upper half is not stored"
