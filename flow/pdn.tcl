# Power grid: Metal1 rails, Metal5 straps east-west, TopMetal1 straps
# north-south that carry the block's supply pins. TopMetal2 is the top's.
source flow/common.tcl

open_stage scan
set block [ord::get_db_block]
set band_height 18.90

# Supply nets, cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid. Metal1 rails reach TopMetal1 through via stacks.
set top_width 2.20
set top_pitch 50.40
set top_offset 12.60

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid. Their supply pins are upright Metal4 bars: VDD! over the 38.8 um
# at the pin edge, VDDARRAY! over the rest less 45.5 um, VSS! over the whole
# height. Metal5 straps at a pitch of 15.12 um cross every one of them in
# either orientation, since the shortest (VDDARRAY! on the 64x64 stores) is
# 18.9 um high. Pdngen would take Metal5 straps in the core grid for the
# rails' next layer, which they can never connect to, so they belong to the
# macros' grid.
set strap_width 1.60
set strap_pitch 15.12
set strap_offset 4.00
set strap_spacing [expr {7.56 - $strap_width}]

define_pdn_grid -macro -name sram -cells {RM_IHPSG13_1P_*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width -pitch $strap_pitch -offset $strap_offset -spacing $strap_spacing
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Revision B's band: no Metal3 or Metal5 signal wires in revision A. The
# blockages come after the grid, because pdngen drops any via that meets
# one, and the band's rails keep their via stacks for revision B's cells.
# They reach down to the die edge, since the margin below the core is part
# of B's route too.
set core [$block getCoreArea]
set die [$block getDieArea]
set band_top [expr {[$core yMin] + [ord::microns_to_dbu $band_height]}]
foreach layer {Metal3 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$die xMin] [$die yMin] [$die xMax] $band_top
}

# Metal2 and Metal4 cross the band only where the south pins are, so that
# no other net, clock nets above all, runs through it. Each group of pins
# keeps a corridor 20 um wider than itself on either side.
set corridor [ord::microns_to_dbu 20.0]
set pins {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    lappend pins [$box xMin] [$box xMax]
  }
}
set pins [lsort -integer $pins]
set openings {}
set start [lindex $pins 0]
set end [lindex $pins 1]
foreach {x1 x2} [lrange $pins 2 end] {
  if {$x1 - $end > 2 * $corridor} {
    lappend openings [expr {$start - $corridor}] [expr {$end + $corridor}]
    set start $x1
  }
  set end [expr {max($end, $x2)}]
}
lappend openings [expr {$start - $corridor}] [expr {$end + $corridor}]

foreach layer {Metal2 Metal4} {
  set x [$die xMin]
  foreach {open_x1 open_x2} $openings {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      $x [$die yMin] $open_x1 $band_top
    set x $open_x2
  }
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    $x [$die yMin] [$die xMax] $band_top
}
puts "band corridors for the south pins: [llength $openings] edges at [lmap x $openings {ord::dbu_to_microns $x}]"

save_stage pdn
