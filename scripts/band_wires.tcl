# Revision B's band on the routed database: no cell, no Metal3 or Metal5 wire, no clock net
# BAND_DB: the routed database

set band_height 18.90

read_db $::env(BAND_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set band [list [$die xMin] [$die yMin] [$die xMax] [expr {[$core yMin] + [ord::microns_to_dbu $band_height]}]]
lassign $band band_x1 band_y1 band_x2 band_y2

# Clock nets: every net on a register's clock pin and the tree above it
proc clock_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set nets $net 1
    }
  }
  return $nets
}

proc inside_length {box} {
  global band_x1 band_y1 band_x2 band_y2
  set x1 [expr {max([$box xMin], $band_x1)}]
  set y1 [expr {max([$box yMin], $band_y1)}]
  set x2 [expr {min([$box xMax], $band_x2)}]
  set y2 [expr {min([$box yMax], $band_y2)}]
  if {$x2 <= $x1 || $y2 <= $y1} {
    return -1
  }
  return [expr {max($x2 - $x1, $y2 - $y1)}]
}

set clocks [clock_nets $block]
set length(Metal3) 0
set length(Metal5) 0
set clock_shapes 0
set wires 0
set clock_wires 0
set offenders {}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wires
  set is_clock [dict exists $clocks $net]
  incr clock_wires $is_clock
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      set inside [inside_length $box]
      if {$inside < 0} {
        continue
      }
      set layer [[$shape cget -layer] getName]
      if {$is_clock} {
        incr clock_shapes
        lappend offenders "[$net getName] (clock, $layer)"
      }
      if {[$box isSegment] && $layer in {Metal3 Metal5}} {
        incr length($layer) $inside
        lappend offenders "[$net getName] ($layer)"
      }
    }
  }
}

# Cells, fillers and taps included
set band_cells {}
foreach inst [$block getInsts] {
  if {[inside_length [$inst getBBox]] > 0} {
    lappend band_cells [$inst getName]
  }
}

set failures 0
proc item {ok name detail} {
  global failures
  incr failures [expr {!$ok}]
  puts [format "  %-5s %-16s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
}

puts "band check: $::env(BAND_DB), from the die's south edge to [format %.2f $band_height] um above the core's"
item [expr {$wires > 0 && $clock_wires > 0}] "routed nets" "$wires nets with wires, $clock_wires of them clock nets"
foreach layer {Metal3 Metal5} {
  item [expr {$length($layer) == 0}] "$layer wire" [format "%.2f um in the band" [ord::dbu_to_microns $length($layer)]]
}
item [expr {$clock_shapes == 0}] "clock nets" "$clock_shapes clock wire shapes in the band"
item [expr {![llength $band_cells]}] "cells" "[llength $band_cells] cells in the band [lrange $band_cells 0 4]"
foreach offender [lrange [lsort -unique $offenders] 0 19] {
  puts "        $offender"
}
if {$failures} {
  puts "band check: $failures failed"
  exit 1
}
puts "band check: passed"
