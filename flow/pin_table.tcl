# Signal pins of a final database in order along each edge
read_db $::env(PIN_TABLE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Edge and position of every signal pin
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin $name is not placed"
  }
  set boxes {}
  foreach pin [$bterm getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "pin $name has [llength $boxes] shapes, not one"
  }
  set box [lindex $boxes 0]
  if {[$box yMin] == [$die yMin]} {
    set edge south
    set along [$box xMin]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along [$box yMin]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along [$box xMin]
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set along [$box yMin]
  } else {
    error "pin $name does not touch the die boundary"
  }
  set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set direction [string tolower [$bterm getIoType]]
  lappend rows [list [lsearch {south east north west} $edge] $along $edge $name $direction [[$box getTechLayer] getName] $x $y]
}
if {![llength $rows]} {
  error "no signal pins in $::env(PIN_TABLE_DB)"
}

# South and north from west to east, east and west from south to north.
# Tcl's lsort is stable, so the second sort keeps the first one's order.
set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

set directory $::env(PIN_TABLE_DIR)
file mkdir $directory
set csv [open $directory/mirbat_scl.pins.csv w]
set table [open $directory/pins.inc w]
puts $csv "edge,order,pin,direction,layer,x_um,y_um"
puts $table ".. Written by flow/pin_table.tcl from $::env(PIN_TABLE_SOURCE). Run make $::env(PIN_TABLE_TARGET) to write it again."
puts $table ""
puts $table ".. csv-table::"
puts $table "   :header: \"edge\", \"order\", \"pin\", \"direction\", \"layer\", \"x (um)\", \"y (um)\""
puts $table ""
set previous ""
foreach row $rows {
  lassign $row rank along edge name direction layer x y
  if {$edge ne $previous} {
    set order 0
    set previous $edge
  }
  incr order
  puts $csv "$edge,$order,$name,$direction,$layer,$x,$y"
  puts $table "   $edge, $order, $name, $direction, $layer, $x, $y"
}
close $csv
close $table
puts "pins: [llength $rows] signal pins written to $directory"
