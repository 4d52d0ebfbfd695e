# Revision B: tile pins to the south edge's west end, repeaters along the band
source eco/revb_common.tcl

read_db $build/final/$design.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $build/revb/eco
file mkdir $reports

# Tile pins in revision A's order along the south edge
set tile_pins {}
foreach bterm [$block getBTerms] {
  if {[string match tile_t* [$bterm getName]]} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend tile_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm $box]
  }
}
set tile_pins [lsort -integer -index 0 $tile_pins]
set pin_count [llength $tile_pins]
lassign [lindex $tile_pins 0] first_x first_bterm first_box
set last_x [lindex $tile_pins end 0]
set pitch [expr {[lindex $tile_pins 1 0] - $first_x}]
set pin_layer [[$first_box getTechLayer] getName]
set pin_size [list [ord::dbu_to_microns [$first_box getDX]] [ord::dbu_to_microns [$first_box getDY]]]
set pin_y [ord::dbu_to_microns [expr {([$first_box yMin] + [$first_box yMax]) / 2}]]
if {$pin_count != 68 || $last_x - $first_x != ($pin_count - 1) * $pitch || [$first_box yMin] != [$die yMin]} {
  error "tile pins: $pin_count found, not 68 in one row at one pitch on the south edge"
}

# The group keeps revision A's distance from the corner, now the west one,
# and must end before the first other pin on the south edge.
set start_x [expr {[$die xMin] + [$die xMax] - $last_x}]
set end_x [expr {$start_x + ($pin_count - 1) * $pitch}]
set reserve_end [$die xMax]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] == [$die yMin] && ![string match tile_t* [$bterm getName]]} {
      set reserve_end [expr {min($reserve_end, [$box xMin])}]
    }
  }
}
if {$end_x + $pitch > $reserve_end} {
  error "tile pins: [ord::dbu_to_microns $start_x] to [ord::dbu_to_microns $end_x] um overlap the pins from [ord::dbu_to_microns $reserve_end] um"
}
puts "tile pins: $pin_count on $pin_layer at [ord::dbu_to_microns $pitch] um, from [ord::dbu_to_microns $start_x] um (revision A: [ord::dbu_to_microns $first_x] um)"

# Revision A's band: the hard placement blockage along the core's south edge
set band ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box yMin] == [$core yMin] && [$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
    set band $blockage
  }
}
if {$band eq ""} {
  error "no placement blockage along the core's south edge"
}
set band_top [[$band getBBox] yMax]
set band_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $band_top} {
    lappend band_rows [list [[$row getBBox] yMin] [$row getOrient]]
  }
}
set band_rows [lsort -integer -index 0 $band_rows]
puts "band: [ord::dbu_to_microns [expr {$band_top - [$core yMin]}]] um, [llength $band_rows] rows"

# Lift the band's routing blockages. Revision A's detailed router kept out
# of the band, and the global router must see its tracks free before the
# incremental route starts.
set lifted {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box yMax] <= $band_top} {
    lappend lifted [[$box getTechLayer] getName]
    odb::dbObstruction_destroy $obstruction
  }
}
puts "band routing blockages lifted: [llength $lifted] ([lsort -unique $lifted])"

# Switching nets and constants. A tile output that synthesis tied gets no
# repeater, and its tie cell moves to the new pin.
set switching {}
set ties {}
set ends_x {}
foreach entry $tile_pins {
  set bterm [lindex $entry 1]
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend ends_x $x
    }
  }
  if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    lappend ties [$driver getInst]
    continue
  }
  lappend switching $bterm
  if {$driver ne ""} {
    lassign [$driver getAvgXY] found x y
    lappend ends_x $x
  }
}
puts "tile nets: [llength $switching] switching, [llength $ties] tied"

# Repeater stations along the band, from the new pins (station 0) to the
# cells at the old ones. A stretch of at most 800 um of bus between two
# repeaters, about 240 fF with its neighbours' coupling, keeps the slew
# near 0.4 ns at the slow corner. The outputs' sg13g2_buf_4 then take 0.6
# to 0.8 ns a stretch, which their 5.0 ns budget leaves room for.
# tile_tready keeps its 4.5 ns, and its path goes on through the skid
# register's enable logic beyond the old pin, so its repeaters are
# sg13g2_buf_16, 0.13 ns faster over the chain than sg13g2_buf_8.
set output_master [[ord::get_db] findMaster sg13g2_buf_4]
set input_master [[ord::get_db] findMaster sg13g2_buf_16]
set longest_stretch [ord::microns_to_dbu 800.0]
set west_x [expr {($start_x + $end_x) / 2}]
set east_x [expr {[tcl::mathop::+ {*}$ends_x] / [llength $ends_x]}]
set stretches [expr {int(ceil(double($east_x - $west_x) / $longest_stretch))}]

# Each station holds one slot a tile pin, in pin order, column by column
# over the band's rows. A column is as wide as its widest repeater and two
# free sites, which leave room for pin access.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [llength $band_rows]
set column_x {0}
set slot 0
foreach entry $tile_pins {
  set master [expr {[[lindex $entry 1] getIoType] eq "INPUT" ? $input_master : $output_master}]
  set column [expr {$slot / $rows}]
  if {$column == [llength $column_x] - 1} {
    lappend column_x [expr {[lindex $column_x $column] + [$master getWidth] + 2 * $site}]
  } else {
    lset column_x end [expr {max([lindex $column_x end], [lindex $column_x $column] + [$master getWidth] + 2 * $site)}]
  }
  incr slot
}
set station_width [lindex $column_x end]
set stations {}
for {set station 0} {$station <= $stretches} {incr station} {
  set center [expr {$west_x + $station * ($east_x - $west_x) / $stretches}]
  set left [expr {$center - $station_width / 2}]
  set left [expr {[$core xMin] + ($left - [$core xMin]) / $site * $site}]
  set left [expr {max([$core xMin], min($left, [$core xMax] - $station_width))}]
  lappend stations $left
}
puts "repeater stations: [llength $stations], [format %.1f [ord::dbu_to_microns $station_width]] um wide, at [lmap left $stations {format %.1f [ord::dbu_to_microns [expr {$left + $station_width / 2}]]}] um"

proc slot_place {inst station slot} {
  global stations band_rows rows column_x site
  lassign [lindex $band_rows [expr {$slot % $rows}]] y orient
  set x [expr {[lindex $stations $station] + [lindex $column_x [expr {$slot / $rows}]] + $site}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The band stays blocked for placement except at the stations
set margin [expr {2 * $site}]
set free_x [$core xMin]
foreach left [lsort -integer $stations] {
  if {$left - $margin > $free_x} {
    odb::dbBlockage_create $block $free_x [$core yMin] [expr {$left - $margin}] $band_top
  }
  set free_x [expr {$left + $station_width + $margin}]
}
if {$free_x < [$core xMax]} {
  odb::dbBlockage_create $block $free_x [$core yMin] [$core xMax] $band_top
}
odb::dbBlockage_destroy $band

# Incremental route, with the SRAM masters and covers of the global-routing stage
source flow/sram_routing.tcl
sram_route_begin
sram_masters_as CORE
global_route -start_incremental -grid_origin [route_grid_origin]

# Pins
set index 0
foreach entry $tile_pins {
  set x [expr {$start_x + $index * $pitch}]
  place_pin -pin_name [[lindex $entry 1] getName] -layer $pin_layer \
    -location [list [ord::dbu_to_microns $x] $pin_y] \
    -pin_size $pin_size -force_to_die_boundary -placed_status
  incr index
}

# Tie cells at their pins
set slots [dict create]
foreach entry $tile_pins {
  dict set slots [lindex $entry 1] [dict size $slots]
}
foreach tie $ties {
  slot_place $tie 0 [dict get $slots [[[$tie getFirstOutput] getNet] get1stBTerm]]
}

# Repeater chains. An output's chain runs west from its driver to the pin,
# whose net it keeps, and tile_tready's runs east from the pin to its
# loads. Each new net is named after the repeater that drives it.
set west_to_east {}
for {set station 0} {$station < [llength $stations]} {incr station} {
  lappend west_to_east $station
}
set added {}
set port_nets {}
foreach bterm $switching {
  set slot [dict get $slots $bterm]
  set signal [string map {tile_ "" \[ _ \] ""} [$bterm getName]]
  set net [$bterm getNet]
  lappend port_nets $net
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  if {$output} {
    set order [lreverse $west_to_east]
    set repeater_master $output_master
    set driver [$net getFirstOutput]
    $driver disconnect
    set current [odb::dbNet_create $block tile_wire_$signal]
    $driver connect $current
  } else {
    set order $west_to_east
    set repeater_master $input_master
    set loads [$net getITerms]
    foreach load $loads {
      $load disconnect
    }
    set current $net
  }
  foreach station $order {
    set repeater [odb::dbInst_create $block $repeater_master tile_repeater_${signal}_$station]
    lappend added $repeater
    slot_place $repeater $station $slot
    [$repeater findITerm A] connect $current
    if {$output && $station == 0} {
      set current $net
    } else {
      set current [odb::dbNet_create $block tile_wire_${signal}_$station]
    }
    [$repeater findITerm X] connect $current
  }
  if {!$output} {
    foreach load $loads {
      $load connect $current
    }
    set ready_net $current
  }
}
puts "repeaters: [llength $added] on [llength $switching] nets"

# Revision A's hold repair put a delay cell at tile_tready's pin, in front
# of a port buffer of the smallest size. Behind the chain the input's
# shortest path is long enough without the delay, and the setup budget
# needs the time, so both become sg13g2_buf_2 where they stand. Fill that
# the wider buffer would overlap is taken out, and fill goes back after.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set resized {}
set net $ready_net
while {[llength [$net getITerms]] == 2} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {![string match sg13g2_dlygate* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne "sg13g2_buf_1"} {
    break
  }
  $inst swapMaster $buffer_master
  lappend resized $inst
  set net [[$inst getFirstOutput] getNet]
}
foreach inst $resized {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[[$other getMaster] getType] eq "CORE_SPACER" && [$other_box yMin] == [$box yMin]
        && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
      odb::dbInst_destroy $other
    }
  }
}
puts "buffers behind tile_tready's chain made sg13g2_buf_2: [lmap inst $resized {$inst getName}]"

# Only the repeaters, the tie cells and the resized buffers may move
sram_masters_as BLOCK
set movable [dict create]
foreach inst [concat $added $ties $resized] {
  dict set movable $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net whose pins moved or changed is routed again
set nets [dict create]
foreach net $port_nets {
  dict set nets $net 1
}
foreach inst [concat $ties $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $net 1
    }
  }
}
foreach net [dict keys $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $nets] nets routed again"

sram_masters_as CORE
global_route -end_incremental -allow_congestion -grid_origin [route_grid_origin]
sram_route_end
align_gcell_grid
clear_congested_guides
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 16 -verbose 1

# Fill, which now enters only the stations and the tie cells' old places
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

save_stage revb/eco
