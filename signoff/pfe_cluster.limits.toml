# Tarboro-PFE cluster partition: the specification's limits
kind = "block"
kit = "asap7"

# planned size is 26,000 cells; this is a ceiling at twice that
cells = 52000

# static drop: 3% per rail shared as 1.5% here and 1.5% in the top
[limits]
ir_drop_pct = 1.5

# signals on M1 to M6; power pins on M6 for the top to join
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power assumed for the drop analysis
[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_64x28 = 0.8

# core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# core clock, scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# scoring throughput: 2,100 cycles a particle at four marchers, scaled by the marcher count
[[goal]]
figure = "scoring_cycles_per_particle"
value = "bench_particle_cycles * bench_marchers / 4"
max = 2100

# outline at RTL freeze: 142.236 x 109.89 um (1.29 : 1), which places the range-noise revision at 54% of its free row area
[[goal]]
figure = "die_area_um2"
max = 15650
