# Utilization of UTILIZATION_DB, as cell area over the core less the macros
# and as signoff counts it, and the core that would give 52% at 1.6:1

read_db $::env(UTILIZATION_DB)
set block [ord::get_db_block]

proc um2 {area} {
  return [expr {$area / 1e6}]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set free [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set signoff [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Core for 52% at 1.6:1, on the row and site grid
set target [expr {$cell_area / 0.52 + $macro_area}]
set height [expr {ceil(sqrt([um2 $target] / 1.6) / 3.78) * 3.78}]
set width [expr {ceil($height * 1.6 / 0.48) * 0.48}]

puts "database        $::env(UTILIZATION_DB)"
puts [format "cells           %d, %.0f um2" $cells [um2 $cell_area]]
puts [format "macros          %.0f um2" [um2 $macro_area]]
puts [format "core            %.2f x %.2f um, %.0f um2" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] [um2 $core_area]]
puts [format "utilization     %.1f%% of the core less the macros" $free]
puts [format "                %.1f%% of the core, macros counted (signoff)" $signoff]
puts [format "core for 52%%    %.2f x %.2f um (channels of %.2f um between the macro columns)" \
  $width $height [expr {($width - 3 * 784.48) / 2}]]
