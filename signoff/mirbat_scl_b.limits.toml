# Mirbat-SCL revision B, the specification's budgets and targets that differ from revision A's

# AXI4 R channel, with the AR channel's ready, from a memory fabric across the die
[[timing.port]]
name = ["axi_r*", "axi_arready"]
modes = ["func"]
input_ns = [0.0, 5.2]

# Tile stream to the compositor, from the south edge's west end
[[timing.port]]
name = ["tile_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]
