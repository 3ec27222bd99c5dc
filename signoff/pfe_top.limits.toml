# Tarboro-PFE top: the specification's limits
kind = "block"
kit = "asap7"

# planned size of the top's own logic is 16,000 cells; this is a ceiling at twice that
cells = 32000

# static drop: 3% per rail shared as 1.5% here and 1.5% in each cluster
[limits]
ir_drop_pct = 1.5

# signals on M1 to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power assumed for the drop analysis
[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram_256x128 = 4.0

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

# APB clock, asynchronous to the core
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# AXI4 read master
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.560]

# beam stream
[[timing.port]]
name = "s_axis_beam_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# pose stream
[[timing.port]]
name = "m_axis_pose_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# interrupt
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.5]

# APB3 slave
[[timing.port]]
name = "s_apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads at every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scoring throughput: 2,100 cycles a particle at four marchers, scaled by the marcher count
[[goal]]
figure = "scoring_cycles_per_particle"
value = "bench_particle_cycles * bench_marchers / 4"
max = 2100

# outline at RTL freeze: 601.344 x 205.2 um, four cluster outlines in a row with channels of at most 10 um under the north band
[[goal]]
figure = "die_area_um2"
max = 123500
