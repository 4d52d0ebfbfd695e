# Revision B's pins against revision A's: tile pins moved west in order, every other pin unchanged
# REVB_PINS_DB: revision B's database; REVB_PINS_REFERENCE: revision A's

set failures 0
proc item {ok name detail} {
  global failures
  incr failures [expr {!$ok}]
  puts [format "  %-5s %-16s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
}

puts "pin check: $::env(REVB_PINS_DB) against $::env(REVB_PINS_REFERENCE)"
foreach file [list $::env(REVB_PINS_DB) $::env(REVB_PINS_REFERENCE)] {
  if {![file exists $file]} {
    puts "  FAIL  no database $file"
    exit 1
  }
}
read_db $::env(REVB_PINS_DB)
set block [ord::get_db_block]
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(REVB_PINS_REFERENCE)
set reference_block [[$reference getChip] getBlock]

# Every pin shape by pin name: layer and box
proc pin_shapes {block} {
  set shapes [dict create]
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$bterm getName] [lsort $boxes]
  }
  return $shapes
}
set shapes [pin_shapes $block]
set reference_shapes [pin_shapes $reference_block]
set die [$block getDieArea]

# Pins other than the tile stream's
set names [lsort [dict keys $reference_shapes]]
set tile_names [lsearch -all -inline $names tile_t*]
set changed {}
foreach name [lsort -unique [concat $names [dict keys $shapes]]] {
  if {[string match tile_t* $name]} {
    continue
  }
  if {![dict exists $shapes $name] || ![dict exists $reference_shapes $name]
      || [dict get $shapes $name] ne [dict get $reference_shapes $name]} {
    lappend changed $name
  }
}
item [expr {[llength $names] > [llength $tile_names] && ![llength $changed]}] "other pins" \
  "[expr {[llength $names] - [llength $tile_names]}] pins, [llength $changed] changed [lrange $changed 0 4]"

# Tile pins: one shape each, ordered by x in both databases
proc tile_row {shapes names} {
  set row {}
  foreach name $names {
    if {[dict exists $shapes $name] && [llength [dict get $shapes $name]] == 1} {
      lassign [lindex [dict get $shapes $name] 0] layer x1 y1 x2 y2
      lappend row [list [expr {($x1 + $x2) / 2}] $name $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}] $y1]
    }
  }
  return [lsort -integer -index 0 $row]
}
set row [tile_row $shapes $tile_names]
set reference_row [tile_row $reference_shapes $tile_names]
set count [llength $row]
item [expr {$count == 68 && [llength $reference_row] == 68}] "tile pins" "$count in B and [llength $reference_row] in A with one shape each (68 expected)"
if {$count != 68 || [llength $reference_row] != 68} {
  puts "pin check: $failures failed"
  exit 1
}

set order [lmap pin $row {lindex $pin 1}]
set reference_order [lmap pin $reference_row {lindex $pin 1}]
item [expr {$order eq $reference_order}] "tile order" "[lindex $order 0] to [lindex $order end], west to east"

set south [lsort -unique [lmap pin $row {expr {[lindex $pin 5] == [$die yMin]}}]]
item [expr {$south eq "1"}] "tile side" "every tile pin on the south edge"

set layers [lsort -unique [lmap pin $row {lrange $pin 2 4}]]
set reference_layers [lsort -unique [lmap pin $reference_row {lrange $pin 2 4}]]
item [expr {[llength $layers] == 1 && $layers eq $reference_layers}] "tile layer" "B [join $layers {, }], A [join $reference_layers {, }] (layer, width, height)"

set steps {}
set reference_steps {}
for {set i 1} {$i < $count} {incr i} {
  lappend steps [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 0]}]
  lappend reference_steps [expr {[lindex $reference_row $i 0] - [lindex $reference_row [expr {$i - 1}] 0]}]
}
set steps [lsort -unique $steps]
set reference_steps [lsort -unique $reference_steps]
item [expr {[llength $steps] == 1 && $steps eq $reference_steps}] "tile pitch" \
  "B [join [lmap step $steps {ord::dbu_to_microns $step}] {, }] um, A [join [lmap step $reference_steps {ord::dbu_to_microns $step}] {, }] um"

# The west end's reserve: west of every other pin on the south edge
set others_west [$die xMax]
foreach name $names {
  if {[string match tile_t* $name]} {
    continue
  }
  foreach shape [dict get $reference_shapes $name] {
    lassign $shape layer x1 y1 x2 y2
    if {$y1 == [$die yMin]} {
      set others_west [expr {min($others_west, $x1)}]
    }
  }
}
set tile_east [lindex $row end 0]
item [expr {$tile_east < $others_west && [lindex $row 0 0] > [$die xMin]}] "tile reserve" \
  [format "tile pins from %.2f to %.2f um, other south pins from %.2f um" \
    [ord::dbu_to_microns [lindex $row 0 0]] [ord::dbu_to_microns $tile_east] [ord::dbu_to_microns $others_west]]

if {$failures} {
  puts "pin check: $failures failed"
  exit 1
}
puts "pin check: passed"
