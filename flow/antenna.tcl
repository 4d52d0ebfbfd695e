# Antenna diodes, and the nets of the last route's markers routed again, on the
# routed ECO database, then fill
source flow/common.tcl

open_stage eco
source flow/sram_routing.tcl
set block [ord::get_db_block]
set_parasitics
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $build/antenna
file mkdir $reports

# Rounds of diodes and routing, in a session of its own. Run inside the
# ECO session, whose incremental global route was still loaded, one round
# left 25 nets over the ratio and 3,222 router markers; alone it left 6
# and 1,520 (runs/eco_antennas.rst). A second round cleared the eleventh
# sign-off run's last 3 nets but took the router from 23 markers to 46
# (runs/eleventh_signoff.rst), and the eighteenth run's from 10 to 20,
# Metal4 shorts at the R0 pin edges (runs/eighteenth_run.rst). With the
# pin-edge via guide edit before each round's routing, rounds are now
# repeated, up to three, while nets stay over the ratio: in the
# thirty-first run the second round gave 9 diodes to the first round's 7
# nets left and none stayed over, with sign-off's one short unchanged
# (runs/thirty_first_run.rst).
#
# The same rounds route again, from their guides, the nets that the last
# detailed route left in a marker: the router's last rounds keep a short
# that it made while it searched, although the net has a clean path along
# its guides once its own wire is gone. In the thirty-first run that was
# u_fetch.line_base[25], kept from the detailed-routing stage through the
# ECO and both antenna rounds, on Metal4 across CS_H's VSS bar; routed
# again alone from its guides, it took none (runs/thirty_second_run.rst).
# A round runs while nets are over the ratio or the last route (the ECO's,
# then the round's own) left markers on signal nets.
#
# The signal nets named in a detailed-routing marker report
proc marker_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach {all sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      # The report escapes brackets in names; the database may not.
      set name [string range $source 4 end]
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "marker_nets: no net [string range $source 4 end] in the database ($report)"
      }
      if {![$net isSpecial] && $net ni $names} {
        lappend names $net
      }
    }
  }
  return $names
}

remove_fillers
set round 0
set markers $build/eco/drc.rpt
while {$round < 3} {
  set over [check_antennas -report_file $reports/antenna_round$round.rpt]
  set rerouted [marker_nets $markers]
  if {!$over && ![llength $rerouted]} {
    break
  }
  incr round
  if {$over} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    check_placement -verbose
  }
  foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "antenna round $round: nets in the last route's markers routed again: [llength $rerouted] [lmap net $rerouted {$net getName}]"
  puts "antenna round $round: pin-edge via guides: [pin_edge_via_guides] nets changed"
  clear_congested_guides
  set markers $reports/drc.rpt
  detailed_route -output_drc $markers -droute_end_iter 16 -verbose 1
}
puts "antenna rounds: $round"
check_antennas -report_file $reports/antenna.rpt

# Fill with plain fill cells. Decap cells break M1.b here.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

save_stage antenna
