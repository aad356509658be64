# Herkimer-SM, the whole block at one level.
kind = "block"
kit = "asap7"

# Planned size, corrected at the first synthesis with 16 columns (the fewest
# that drain four shots per cycle), is about 150,000 placed cells; this is
# the ceiling, twice that.
cells = 300000

[limits]
ir_drop_pct = 3
clock_slew_ps = 45

[routing]
top_layer = "M7"

# Supply estimates for the SRAM macros, in mW each.
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 2.0

# Gray-coded stage position: bit skew within one clk_core period.
[timing]
max_delay_ns = 0.9433

# Functional clocks. Setup uncertainty is 3% of each period, hold 8 ps.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.9433
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk_stage"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.24]

# Scan shift from the tester on every clock pin.
[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Shot stream from the abutting decompressor.
[[timing.port]]
name = ["shot_in_*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# Stage position, on clk_stage.
[[timing.port]]
name = ["stage_pos_*"]
modes = ["func"]
input_ns = [0.0, 3.6]

# Column ports, north and south.
[[timing.port]]
name = ["col_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# AHB-Lite, on clk_fab.
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.3]
output_ns = [0.0, 1.2]

# Scan ports in functional mode.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift.
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port, clocks included.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained rate of the workload run.
[[goal]]
figure = "bench_shots_in_per_cycle"
min = 3.96

[[goal]]
figure = "bench_shots_out_per_column_per_cycle"
min = 0.2475

# Stage clock edge to blanking at the column port, worst run.
[[goal]]
figure = "bench_max_stage_to_blank_cycles"
max = 8

# Outline at RTL freeze: 52% starting utilization of the first synthesis,
# 1.2:1, with its margin.
[[goal]]
figure = "die_area_um2"
max = 64800
