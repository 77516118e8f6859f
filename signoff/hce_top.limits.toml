# Engine top hce_top: the specification's limits.
# Source: the statement of work, requirements 1 to 7.
kind = "block"
kit = "asap7"

# Requirement 2 estimates 14,000 cells at the top. The ceiling is twice
# that estimate, since synthesis settings alone move the count by half.
cells = 28000

[limits]
# Requirement 7: at most 3% static drop per rail at 1.25 times the larger
# of the shot-stream and capture power. Static drop is linear in current,
# so at the workload's own power the bound is 3 / 1.25 = 2.4%. The drops of
# the two levels add at each instance, so the 2.4% is divided between them.
# Random-fill capture is the larger load at both levels. Release 1.4's
# capture drops, 0.54% inside the partition (M5 straps every 1.35 um) and
# 1.48% in the top grid, scale with the clock to 0.59% and 1.63% at the
# 1.1 GHz speed grade. The division follows those drops in proportion, so
# that each level keeps the same relative margin (8%) against a common rise
# in capture power: 0.64% inside the partition, from its supply pins to its
# cells, and 1.76% for the top grid, from the bumps to the partitions'
# supply pins.
ir_drop_pct = 1.76

[routing]
# Requirement 6: the top routes on M1 to M7; M8 and M9 carry power.
top_layer = "M7"
top_supply_layer = "M9"

# Requirement 7 gives 1.5 mW per SRAM at 1 GHz (1.65 mW at 1.1 GHz). The
# memories lie inside the hardened partitions, whose power is their own
# sign-off run's, so the top gives no macro power of its own.

# Requirement 5 and 7: clocks, periods and uncertainty, by mode, at the
# 1.1 GHz speed grade (the core clock of requirement 5 raised by 10%).
# Modes: func, shift (scan shift, 100 MHz), capture (launch-on-capture at
# 1.1 GHz), bist (memory BIST at 1.1 GHz). The first entry that matches
# binds. aclk is clk divided by two (1.818 ns, 550 MHz); in shift it runs
# at the shift rate.
[[timing.clock]]
name = ["aclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["aclk"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["tck"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# Requirement 7: port budgets, in ns as the requirement gives them, in
# the modes that run at the core clock. Drivers and loads are those of the
# neighbouring blocks of the data-path ASIC: a mid-size buffer and 5 fF.
[[timing.port]]
name = ["shot_in_*", "shot_out_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["tms", "tdi", "tdo", "trst_n"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every other port and mode: 40% of the port's clock period in, 50% out.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput (requirements 1 to 3), from the top bench's FIGURE lines.
# Non-overlapping shots: one per 16/lanes cycles, within 2%.
[[goal]]
figure = "sparse_rate_vs_lanes"
value = "bench_sparse_cycles_per_shot * bench_lanes / 16.0"
max = 1.02

# Dense patterns, each shot overlapping the previous one, run at the
# loop's rate: one shot per 24 cycles at most.
[[goal]]
figure = "bench_dense_cycles_per_shot"
max = 24.0

# Requirement 1: a shot whose window shares a memory word but no cell with
# a shot in flight overlaps none, so it also takes 16/lanes cycles.
[[goal]]
figure = "wordshare_rate_vs_lanes"
value = "bench_wordshare_cycles_per_shot * bench_lanes / 16.0"
max = 1.02

# Requirement 4: one instance's memory BIST in under 50,000 cycles.
[[goal]]
figure = "bench_bist_cycles"
max = 49999.0

# Requirement 6: the outline is fixed at RTL freeze: six partitions of
# 119.88 um square in two rows of three, channels at most 10 um, and the
# spine between the rows (379.944 um x 268.920 um).
[[goal]]
figure = "die_area_um2"
max = 102175.0
