# Reference fetch engine, compact derivative: the base's limits (Clocks and modes;
# I/O budgets; Floorplan and power; Function, throughput) at 943 ps, except its
# outline: the derivative's own slot replaces the base's 1.25:1 rectangle at 46%.
# The same RTL, bench, macros, ports and port budgets as the base. Corners are the
# kit's: SS (0.63 V, 100 C) for setup, SS and FF for hold, TT for power and drop;
# 5% OCV.
kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells as placed; the bound is twice that, since
# synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # signals on M1-M7; M8 and M9 carry power
top_supply_layer = "M9"

# Each macro taken as active, for analysis. Sign-off adds these to the power
# that the macro's Liberty view gives at the workload's activity.
[power.macro_mw]
fakeram_256x128 = 6.0
fakeram7_256x32 = 2.0
fakeregfile_32x46 = 1.0

# core_clk: 1.06 GHz in func; scan shift at 100 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets in func, from the mean clock arrival. A link's return signal
# shares its neighbour's budget.
[[timing.port]]
name = ["cmd_*", "core_rst_n"]  # north edge, from the inter-prediction front end
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "row_*"                  # east edge, to the interpolation filter
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["fill_*", "miss_*"]     # west edge, the memory fabric across the die
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.470]

# Scan shift: every port at 30% of the 10 ns period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads of every port, clocks too, in every mode.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and latency on hits, from the bench's workload run.
[[goal]]
figure = "bench_luma16_cycles"          # 16x16 luma, one issue slot a row
max = 23

[[goal]]
figure = "bench_luma16_shared_cycles"   # 16x16 luma, two pieces sharing a bank
max = 46

[[goal]]
figure = "bench_first_row_latency"      # acceptance to first row, idle engine
max = 13

# The derivative's slot: the base's die height (205.2 um) and at most 45,000 um2,
# 14.5% below the base's 52,634 um2 (a starting utilization of about 54%).
[[goal]]
figure = "die_height_um"
min = 205.19
max = 205.21

[[goal]]
figure = "die_area_um2"
max = 45000
