# Antenna diodes on the routed ECO database, then fill
source flow/common.tcl

open_stage eco
source flow/sram_routing.tcl
set block [ord::get_db_block]
set_parasitics
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $build/antenna
file mkdir $reports

# One round of diodes and routing, in a session of its own. Run inside the
# ECO session, whose incremental global route was still loaded, the same
# round left 25 nets over the ratio and 3,222 router markers; alone it
# left 6 and 1,520 (runs/eco_antennas.rst). A second round cleared the
# eleventh sign-off run's last 3 nets but took the router from 23 markers
# to 46, since its routing takes up the whole design again
# (runs/eleventh_signoff.rst).
remove_fillers
if {[check_antennas -report_file $reports/antenna_routed.rpt]} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  check_placement -verbose
  puts "pin-edge via guides: [pin_edge_via_guides] nets changed"
  clear_congested_guides
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter 16 -verbose 1
}
check_antennas -report_file $reports/antenna.rpt

# Later rounds, at most two: a diode beside each gate pin still over the
# ratio, and only the nets that got one routed again. A second round of
# repair_antennas had routed the whole design again and doubled the
# router's markers (runs/eleventh_signoff.rst). On the eighteenth run's
# database one such round took the last 2 nets to none
# (runs/eighteenth_run.rst).
proc antenna_violations {report} {
  set violations [dict create]
  set file [open $report]
  set net ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match "*(VIOLATED)*" $line] && $pin ne ""} {
      if {![dict exists $violations $net] || $pin ni [dict get $violations $net]} {
        dict lappend violations $net $pin
      }
    }
  }
  close $file
  return $violations
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
for {set round 2} {$round <= 3} {incr round} {
  set violations [antenna_violations $reports/antenna.rpt]
  if {![dict size $violations]} {
    break
  }
  set diodes {}
  set nets {}
  set gates {}
  dict for {net_name pins} $violations {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "antenna report names net $net_name, which the database lacks"
    }
    lappend nets $net
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "antenna report names pin $pin, whose cell the database lacks"
      }
      set diode [odb::dbInst_create $block $diode_master antenna_round${round}_[llength $diodes]]
      lassign [$inst getLocation] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      lappend gates $diode [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      lappend diodes $diode
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $diodes && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # Each diode gets guides on Metal1 to Metal3 over the gcells from it to
  # its gate, one gcell round, so that the router joins them below the
  # layer over the ratio.
  set tech [ord::get_db_tech]
  set gcell [ord::microns_to_dbu 7.2]
  foreach {diode gate} $gates {
    set net [[$diode findITerm A] getNet]
    set guides [guide_list $net]
    set a [[$diode findITerm A] getBBox]
    set b [$gate getBBox]
    set x1 [expr {min([$a xMin], [$b xMin]) / $gcell * $gcell - $gcell}]
    set x2 [expr {max([$a xMax], [$b xMax]) / $gcell * $gcell + 2 * $gcell}]
    set y1 [expr {$gcell_origin_y + (min([$a yMin], [$b yMin]) - $gcell_origin_y) / $gcell * $gcell - $gcell}]
    set y2 [expr {$gcell_origin_y + (max([$a yMax], [$b yMax]) - $gcell_origin_y) / $gcell * $gcell + 2 * $gcell}]
    foreach {name via to_term} {Metal1 Metal2 1 Metal2 Metal3 0 Metal3 Metal3 0} {
      lappend guides [list [$tech findLayer $name] [$tech findLayer $via] $x1 $y1 $x2 $y2 $to_term 0]
    }
    set_guides $net $guides
    puts "diode [$diode getName] on [$net getName] at [$diode getLocation], [ord::dbu_to_microns [expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}]] um from [[$gate getInst] getName]"
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  puts "antenna round $round: [llength $diodes] diodes on [llength $nets] nets"
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter 16 -verbose 1
  check_antennas -report_file $reports/antenna.rpt
}

# Fill with plain fill cells. Decap cells break M1.b here.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

save_stage antenna
