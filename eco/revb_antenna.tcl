# Antenna check of revision B's nets, with diodes at the inputs of those over the ratio
source eco/revb_common.tcl

open_stage revb/eco
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $build/revb/antenna
file mkdir $reports

# Revision B's nets: those that are new, or whose wire differs from
# revision A's final database, since the router also reroutes neighbours
set reference [odb::dbDatabase_create]
odb::read_db $reference $build/final/$design.odb
set reference_block [[$reference getChip] getBlock]

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  return [list [$wire length] [$wire count]]
}

proc violating_nets {report} {
  global block reference_block
  check_antennas -report_file $report
  set channel [open $report]
  set names [regexp -all -inline -line {^Net: (\S+)} [read $channel]]
  close $channel
  set all {}
  set own {}
  foreach {line name} $names {
    lappend all $name
    set reference_net [$reference_block findNet $name]
    if {$reference_net eq "NULL" || [wire_signature [$block findNet $name]] ne [wire_signature $reference_net]} {
      lappend own $name
    }
  }
  puts "antenna: [llength $all] nets over the ratio, [llength $own] of them revision B's [lrange $own 0 5]"
  return $own
}

# Only revision B's nets are repaired. Revision A's own antenna misses are
# left as they are, since a repair round would route their neighbours again.
# A round's route can put another of B's nets over the ratio (on the
# forty-sixth run's A, tile_wire_tdata_48_1 after the first round), so
# rounds repeat, up to three, while any is left.
set own [violating_nets $reports/antenna_routed.rpt]
source flow/sram_routing.tcl
set diodes [dict create]
for {set round 1} {$round <= 3 && [llength $own]} {incr round} {
  sram_route_begin
  sram_masters_as CORE
  global_route -start_incremental -grid_origin [route_grid_origin]

  # A diode beside each input on the net. Fill within 40 um of the input,
  # in its row and two rows up and down, is taken out to make room, since
  # the gaps between the repeaters are narrower than a diode. Fill goes
  # back after.
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set room [ord::microns_to_dbu 40.0]
  set rows_around [expr {2 * [$diode_master getHeight]}]
  set round_diodes [dict create]
  set rooms {}
  foreach name $own {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set diode [odb::dbInst_create $block $diode_master tile_diode_[dict size $diodes]]
      [$diode findITerm A] connect $net
      set box [$load getBBox]
      $diode setOrient [$load getOrient]
      $diode setLocation [$box xMax] [$box yMin]
      $diode setPlacementStatus PLACED
      dict set diodes $diode 1
      dict set round_diodes $diode 1
      lappend rooms [list [expr {[$box xMin] - $room}] [$box yMin] [expr {[$box xMax] + $room}]]
    }
    odb::dbWire_destroy [$net getWire]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    foreach area $rooms {
      lassign $area x1 y x2
      if {abs([$box yMin] - $y) <= $rows_around && [$box xMin] < $x2 && [$box xMax] > $x1} {
        odb::dbInst_destroy $inst
        break
      }
    }
  }

  sram_masters_as BLOCK
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $round_diodes $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "antenna round $round: [dict size $round_diodes] diodes on [llength $own] nets"

  sram_masters_as CORE
  global_route -end_incremental -allow_congestion -grid_origin [route_grid_origin]
  sram_route_end
  align_gcell_grid
  clear_congested_guides
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter 16 -verbose 1

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  set own [violating_nets $reports/antenna.rpt]
}
if {[llength $own]} {
  puts "antenna: [llength $own] of revision B's nets still over the ratio after the last round"
}

save_stage revb/antenna
