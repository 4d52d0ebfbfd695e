# Mirbat-SCL revision A, the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 31000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "vid_clk"
modes = ["func"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.4]

# Clocks, scan shift at 20 MHz
[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "vid_clk"
modes = ["scan_shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# Video in, receiver adjacent
[[timing.port]]
name = ["vid_data*"]
modes = ["func"]
input_ns = [0.0, 5.4]

# AXI4 AR channel, and R handshake back to the fabric
[[timing.port]]
name = ["axi_ar*", "axi_rready"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# AXI4 R channel, memory fabric across the die
[[timing.port]]
name = ["axi_r*"]
modes = ["func"]
input_ns = [0.0, 4.5]

# Tile stream to the compositor
[[timing.port]]
name = ["tile_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.0]

# Status and other functional ports
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: one pixel pair per cycle
[[goal]]
figure = "bench_line_cycles"
max = 1950

# Outline at 52% starting utilization (cells over core less macros), 1.6:1
[[goal]]
figure = "die_area_um2"
max = 4310000
