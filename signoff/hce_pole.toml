# Pole partition hce_pole: implementation settings
include = "signoff/hce_pole.limits.toml"
design = "designs/hce_pole.json"

# Layout files, as the flow writes them
[files]
synth = "build/pole/synth/hce_pole.v"
def = "build/pole/hce_pole_final.def"
gds = "build/pole/hce_pole_final.gds"

# Modes, the plan's section 1 item 3
[[mode]]
name = "func"
sdc = ["constraints/hce_pole_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hce_pole_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hce_pole_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hce_pole_bist.sdc"]

# Port budgets
# Every functional port has a one-flop wrapper cell. Of the core clock period,
# the partition keeps 40% on inputs and 35% on outputs, and leaves the rest to
# the top for the spine wire, the broadcast to six instances and the six-input
# heat sum.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Memories
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted and stitched in the flow; the RTL ties scan_out low, and the flow gates each chain end with scan_en"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the flow ends each scan chain with a DLLx1 lockup latch before scan_out, which the statement of work, requirement 4, asks for"

# Dose strobe
[[allow]]
what = "unread_input"
names = ["dose_valid"]
reason = "the partition takes the dose at edge 18 by its own pipeline count, and an assertion alone compares dose_valid with that count (the specification, section Partition ports), so synthesis removes its wrapper flop"
