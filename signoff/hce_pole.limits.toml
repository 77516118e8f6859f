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
# Random-fill capture is the larger load at both levels, and with the
# partition's M5 straps every 2.7 um and the top's M7 to M9 mesh at its
# widest, capture gives 0.70% inside the partition and 1.45% in the top grid
# from the bumps, whose 50 um pitch the statement of work fixes. The division
# follows those drops with about 0.12% of margin at each level: 0.82% inside
# the partition, from its supply pins to its cells, and 1.58% for the top.
ir_drop_pct = 0.82

[routing]
# Requirement 6: partitions route on M1 to M6.
top_layer = "M6"

[power]
# Requirement 7: 1.5 mW per SRAM at 1 GHz.
macro_mw.fakeram7_128x64 = 1.5

# Requirement 5 and 7: clocks, periods and uncertainty, by mode.
# Modes: func, shift (scan shift, 100 MHz), capture (launch-on-capture at
# 1 GHz), bist (memory BIST at 1 GHz). The first entry that matches binds.
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
period_ns = 1.0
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
