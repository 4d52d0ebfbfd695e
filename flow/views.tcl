# Hand-off views of one revision's final database, one mode a session
source flow/common.tcl

read_db $::env(VIEW_DB)
read_timing_libraries
set views $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
file mkdir $views

# Constraints of the mode, with the port budgets' reference registers
# chosen on the final layout at both corners, as sign-off reads them.
# The revision's own SDC is read here, so a pattern that matches nothing
# or a complaint of check_setup stops the session as in the flow.
foreach corner {slow fast} {
  read_spef -corner $corner $views/$design.$corner.spef
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
utl::teeStringBegin
read_sdc $::env(VIEW_SDC)
set log [utl::teeStringEnd]
set unmatched [regexp -all -line {^.*(not found|no valid objects).*$} $log]
if {$unmatched} {
  error "constraints of $mode: $unmatched warnings of patterns that match nothing"
}
utl::teeStringBegin
check_setup -verbose
set log [utl::teeStringEnd]
if {[string trim $log] ne ""} {
  error "constraints of $mode: check_setup is not clean"
}

# The abstract, the netlists and the typical parasitics belong to no mode
# and are written in the func session only.
if {$mode eq "func"} {
  # Abstract
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # Netlists
  write_verilog $views/$design.v
  write_verilog -include_pwr_gnd $views/$design.pg.v

  # Typical parasitics from the kit's nominal reference rules. Extraction
  # drops the router's patches from the database in memory, so it comes
  # after the abstract. write_spef only logs a note when there is nothing
  # to write, so the file is checked.
  set spef $views/$design.typical.spef
  file delete $spef
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules/IHP_rcx_patterns.rules
  write_spef $spef
  if {![file exists $spef]} {
    error "no parasitics extracted at the typical corner"
  }
}

# Constraints last, since make takes this file for the whole session
write_sdc -no_timestamp $views/$design.$mode.sdc.partial
file rename -force $views/$design.$mode.sdc.partial $views/$design.$mode.sdc
