# Final database, DEF and netlist, and timing at both corners from extracted parasitics
source flow/common.tcl

open_stage touchup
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

file mkdir $build/final
write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog $build/final/$design.v

# Parasitics from the kit's nominal reference rules, 12% up for the slow
# corner and down for the fast one
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
foreach {corner factor} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $rules
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $build/final/$design.$corner.spef
}

foreach corner {slow fast} {
  read_spef -corner $corner $build/final/$design.$corner.spef
}
set ::clock_tree_built 1
read_constraints func

set reports $build/final
report_wns -max > $reports/timing.rpt
report_tns -max >> $reports/timing.rpt
report_wns -min >> $reports/timing.rpt
report_tns -min >> $reports/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $reports/timing.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $reports/paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $reports/paths.rpt
