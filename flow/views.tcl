# Hand-off views of the final database
source flow/common.tcl

open_stage final
set views $build/views
file mkdir $views

# Abstract
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Netlists
write_verilog $views/$design.v
write_verilog -include_pwr_gnd $views/$design.pg.v

# Functional constraints with the port budgets' reference registers
# chosen on the final layout, as sign-off reads them
foreach corner {slow fast} {
  read_spef -corner $corner $build/final/$design.$corner.spef
}
set ::clock_tree_built 1
read_constraints func
write_sdc -no_timestamp $views/$design.sdc

# Typical parasitics from the kit's nominal reference rules. write_spef
# only logs a note when there is nothing to write, so the file is checked.
set spef $views/$design.typical.spef
file delete $spef
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules/IHP_rcx_patterns.rules
write_spef $spef
if {![file exists $spef]} {
  error "no parasitics extracted at the typical corner"
}
