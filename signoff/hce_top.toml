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
from = ["u_tap.start_toggle_q*", "u_tap.bist_mode_q*"]
reason = "BIST start toggle and BIST mode, tck to clk through two-flop synchronisers"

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
hold = { "u_tap.u_scan_en_buf.u_buf/Y" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the top chains are inserted and stitched in the flow; the RTL ties scan_out[7:0] low, and the flow gates each chain end with scan_en"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the flow puts a DLLx1 lockup latch where a top chain passes between clk and aclk registers and at each chain end, which the statement of work, requirement 4, asks for"

# Static drop
# The top's share of the 2.4% bar. Each instance's drop adds to the top's at
# its supply pins, so the bar is split 1.0% here and 1.4% in the partition
# (the statement of work, requirement 7). The share is a goal, since the
# locked limits already set ir_drop_pct to 2.4%, and sign-off refuses a second
# value for a key that an included file sets.
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# Windows that share a memory word but no cell
# The statement of work, requirement 1, gives such a shot four cycles.
[[goal]]
figure = "bench_wordshare_cycles_per_shot"
max = 4.08
