# Revision B's final database, DEF and netlist, and timing at both corners from extracted parasitics
source eco/revb_common.tcl

open_stage revb/antenna
set block [ord::get_db_block]

# A net that shares an instance's name makes the written netlist illegal
# Verilog, which Yosys refuses.
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  error "[llength $clashes] nets share an instance's name, among them [lrange $clashes 0 4]"
}

set final $build/revb/final
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
write_verilog $final/$design.v

# Parasitics as in revision A's final stage: the kit's nominal reference
# rules, 12% up for the slow corner and down for the fast one
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
foreach {corner factor} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $rules
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $final/$design.$corner.spef
}

foreach corner {slow fast} {
  read_spef -corner $corner $final/$design.$corner.spef
}
set ::clock_tree_built 1
read_revb_constraints func

report_wns -max > $final/timing.rpt
report_tns -max >> $final/timing.rpt
report_wns -min >> $final/timing.rpt
report_tns -min >> $final/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $final/timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $final/timing.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $final/timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $final/paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $final/paths.rpt

# Tile stream: each output register to its new pin, and tile_tready to
# the skid register, setup at the slow corner and hold at the fast one
set tile_outputs [get_ports {tile_tdata* tile_tvalid tile_tlast tile_tuser}]
set tile_ready [get_ports tile_tready]
set tile $build/revb/tile.rpt
report_checks -to $tile_outputs -scenes slow -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end > $tile
report_checks -to $tile_outputs -scenes fast -path_delay min -group_path_count 100 -endpoint_path_count 1 -format end >> $tile
report_checks -from $tile_ready -scenes slow -path_delay max -fields {slew capacitance} -digits 3 >> $tile
report_checks -from $tile_ready -scenes fast -path_delay min -fields {slew capacitance} -digits 3 >> $tile

set paths $build/revb/tile_paths.rpt
report_checks -to $tile_outputs -scenes slow -path_delay max -group_path_count 100 -endpoint_path_count 1 \
  -fields {slew capacitance} -digits 3 > $paths
report_checks -to $tile_outputs -scenes fast -path_delay min -group_path_count 100 -endpoint_path_count 1 \
  -fields {slew capacitance} -digits 3 >> $paths

# AXI4 R inputs at revision B's 5.2 ns
set r_inputs [get_ports {axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid axi_arready}]
report_checks -from $r_inputs -scenes slow -path_delay max -group_path_count 5 -format end >> $tile
report_checks -from $r_inputs -scenes fast -path_delay min -group_path_count 5 -format end >> $tile
