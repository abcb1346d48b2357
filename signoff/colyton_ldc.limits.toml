kind = "block"
kit = "ihp-sg13g2"

# twice the planned 105,000 cells
cells = 210000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.4516
uncertainty_ns = [0.05, 0.19]

# apb clock
[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.19]

# scan shift
[[timing.clock]]
name = ["clk", "apb_pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# pixel input
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 20.0

# pixel output
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20.0

# apb slave
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# scan ports
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# other ports in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# clock and reset ports
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# pixels per cycle on the displacement-limit map
[[goal]]
figure = "bench_sustained_throughput"
min = 0.8


# outline fixed at RTL freeze: 58% utilization of the final cells at 1.6:1
[[goal]]
figure = "die_area_um2"
max = 6300000
