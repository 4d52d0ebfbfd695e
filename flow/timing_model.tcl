# Liberty timing model of one revision at one corner (VIEW_CORNER)
source flow/common.tcl

read_db $::env(VIEW_DB)
set views $::env(VIEW_DIR)

# One corner a session. With several corners loaded, write_timing_model
# gives every model the slow corner's clock-to-output delays, and the fast
# model would then hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set cell_libraries {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set sram_libraries {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_libraries $corner].lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $sram_libraries $corner].lib
}
read_spef $views/$design.$corner.spef

# The func constraints as written for the hand-off, so that the model and
# the SDC name the same reference registers. The SDC's driving cell is not
# applied, since the top times its own drivers into the model's pin
# capacitances. write_timing_model would add it to the arcs, and on the
# clock pins to every arc.
rename set_driving_cell ""
proc set_driving_cell {args} {}
utl::teeStringBegin
read_sdc $views/$design.func.sdc
set log [utl::teeStringEnd]
set unmatched [regexp -all -line {^.*(not found|no valid objects).*$} $log]
if {$unmatched} {
  error "$design.func.sdc: $unmatched warnings of patterns that match nothing"
}

write_timing_model -library_name ${design}_$corner $views/$design.$corner.lib
