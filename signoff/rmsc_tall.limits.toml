# Errai-RMSC sign-off limits of the tall-outline derivative: the 1.0625 GHz
# grade's function, SRAMs, ports and edges in a rectangle 1:1.3 tall for a
# die slot of that shape, held to the specification's physical targets and
# to the power of the wide-outline part that it derives from
kind = "block"
kit = "asap7"

# planned size, corrected at the first synthesis to about 22,600 placed cells
# at six directions; the setting is twice that, as a ceiling for the size check
cells = 45000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop is judged with each SRAM drawing 1.2 mW
[power]
macro_mw = { fakeram7_2048x39 = 1.2 }

# clocks by mode
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# pixel input, west edge: defect correction abuts
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# pixel output, east edge: the packer is across the die
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# register ring, south edge
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every other port in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# two instances carry 30 frames per second of 6,120 rows at 1.0625 GHz
[[goal]]
figure = "frame_time_us"
value = "bench_line_cycles * (6120 + bench_vblank_lines) / 1062.5"
max = 33333

# the workload must stream full segment rows, or the frame time above means nothing
[[goal]]
figure = "bench_row_pixels"
min = 4096

# the outline: 1:1.3 tall, 53% starting utilization, no larger than the
# wide outline frozen at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 57600

# the fixed pipeline delay frozen at RTL freeze, in cycles after four line times
[[goal]]
figure = "bench_latency_cycles"
min = 28
max = 28

# the derivative stays within the power of the part that it derives from
# (release 1.3 of the 1.0625 GHz grade: 49.4 mW at TT on the workload)
[[goal]]
figure = "power_mw"
max = 50.0
