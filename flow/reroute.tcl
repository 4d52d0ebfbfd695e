# Nets left in router markers at the R0 pin edges, routed again globally
# with Metal4 and Metal5 closed over the macros' first rows, then in detail
source flow/common.tcl

open_stage antenna
source flow/sram_routing.tcl
set block [ord::get_db_block]
set_parasitics
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $build/reroute
file mkdir $reports

# The signal nets named in a detailed-routing marker report
proc marker_nets {report} {
  set names {}
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach {all sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "marker_nets: no net $name in the database ($report)"
      }
      if {![$net isSpecial] && $net ni $names} {
        lappend names $net
      }
    }
  }
  return $names
}

# In the forty-third run the antenna stage left 370 markers on 27 nets, all
# but a few Metal4 shorts to the supply bars of CS_H and TB_0 within 20 um
# of their pin edge. The global router had run those nets east-west on
# Metal5 over the macros' first gcell rows and stepped between the rows on
# Metal4 over the macro, as overflow where the cover leaves it no track,
# and each round routed them again from the same guides. Here they get new
# guides with Metal4 and Metal5 closed over every R0 macro from its
# pin-edge row to four gcell rows above it, so that they cross in the
# channel below or in the vertical channels. The other nets keep their
# wires.
set rerouted [marker_nets $build/antenna/drc.rpt]
puts "nets in the antenna stage's markers: [llength $rerouted] [lmap net $rerouted {$net getName}]"

remove_fillers
sram_route_begin
set keep_rows 4
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} {
    continue
  }
  set box [$inst getBBox]
  lassign [pin_edge_row $inst] row_low row_high
  set top [expr {$row_low + $keep_rows * $gcell_size}]
  foreach name {Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend keepouts [odb::dbObstruction_create $block $layer [$box xMin] $row_low [$box xMax] $top]
  }
}
puts "keep-outs for the global route: [llength $keepouts]"

sram_masters_as CORE
global_route -start_incremental -grid_origin [route_grid_origin]

# A pin taken off its net and put back makes the net one that the
# incremental route routes again
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -allow_congestion -grid_origin [route_grid_origin]

foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}

# Guides of the rerouted nets still over a keep-out, if the router had to
# overflow there
set inside 0
foreach net $rerouted {
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {$name ni {Metal4 Metal5}} {
      continue
    }
    set box [$guide getBox]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} {
        continue
      }
      set mbox [$inst getBBox]
      lassign [pin_edge_row $inst] row_low row_high
      set top [expr {$row_low + $keep_rows * $gcell_size}]
      if {[$box xMin] < [$mbox xMax] && [$box xMax] > [$mbox xMin] && [$box yMin] < $top && [$box yMax] > [$mbox yMin]} {
        incr inside
      }
    }
  }
}
puts "rerouted nets' Metal4 and Metal5 guides over a keep-out: $inside"

sram_route_end
align_gcell_grid
clear_congested_guides
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 16 -verbose 1

# A longer route can break an antenna rule again
set over [check_antennas -report_file $reports/antenna_before.rpt]
if {$over} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  check_placement -verbose
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter 16 -verbose 1
}
check_antennas -report_file $reports/antenna.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

save_stage reroute
