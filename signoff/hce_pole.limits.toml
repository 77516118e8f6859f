# Pole partition hce_pole: the specification's limits.
# Source: the statement of work, requirements 2, 5, 6 and 7.
kind = "block"
kit = "asap7"

# Requirement 2 estimates 25,000 cells per partition. The ceiling is twice
# that estimate, since synthesis settings alone move the count by half.
cells = 50000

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
ir_drop_pct = 0.64

[routing]
# Requirement 6: partitions route on M1 to M6.
top_layer = "M6"

[power]
# Requirement 7: 1.5 mW per SRAM at 1 GHz, so 1.65 mW at the 1.1 GHz
# speed grade.
macro_mw.fakeram7_128x64 = 1.65

# Requirement 5 and 7: clocks, periods and uncertainty, by mode, at the
# 1.1 GHz speed grade (the core clock of requirement 5 raised by 10%).
# Modes: func, shift (scan shift, 100 MHz), capture (launch-on-capture at
# 1.1 GHz), bist (memory BIST at 1.1 GHz). The first entry that matches
# binds.
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# Requirement 6 and 7: 56% utilization gives the outline, fixed at RTL
# freeze: 119.88 um square.
[[goal]]
figure = "die_area_um2"
max = 14372.0

# Power recovery after release 1.3. The partition drew 44.37 mW on the
# bench's workload at the typical corner, 12 mW of it in the eight memories
# at 1.5 mW each. The goal takes 10% off the whole, 14% off the logic and
# clock, with the bench, its cases and the shot rates unchanged.
[[goal]]
figure = "power_mw"
max = 40.0

# The power recovery of release 1.4 kept at the 1.1 GHz speed grade, as
# energy, which does not depend on the clock: the workload's energy at
# release 1.4 was 485.6 nJ (22.94 mW over 21,166.6 ns); at most 5% more.
[[goal]]
figure = "workload_energy_nj"
max = 510.0
