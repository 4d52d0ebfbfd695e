# Mirbat-SCL revision B: revision A's constraints with B's port budgets

source constraints/mirbat_scl.sdc

if {$mode eq "func"} {
  # AXI4 read data, with the AR channel's ready, from a fabric across the die
  set_input_delay -max 5.2 {*}$core $r_inputs

  # Tile stream, from the south edge's west end
  set_output_delay -max 5.0 {*}$core $tile_outputs
}
