# Scan replacement. It comes before the power grid, because scan_replace
# fails on IHP once the grid is built.
source flow/common.tcl

open_stage floorplan
set block [ord::get_db_block]

scan_replace

# Scan inputs and enables stay tied low until the chains are stitched
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops [list [$inst getName] $inst]
  }
}
set pins {}
foreach flop [lsort -index 0 $flops] {
  set inst [lindex $flop 1]
  lappend pins [$inst findITerm SCE] [$inst findITerm SCD]
}
set groups {}
for {set first 0} {$first < [llength $pins]} {incr first 8} {
  lappend groups [lrange $pins $first [expr {$first + 7}]]
}
set count [tie_groups sg13g2_tielo L_LO $groups scan_tie]
puts "scan flops: [llength $flops], tied by $count cells"

save_stage scan
