# Global routing, antenna repair and timing with global-route parasitics
source flow/common.tcl

open_stage cts
set block [ord::get_db_block]
set_parasitics
set ::clock_tree_built 1
read_constraints func
set_flow_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Share of each layer left to detailed routing. Metal2 keeps the most,
# since every cell pin is reached through it, and Metal4 and Metal5 the
# least, since they serve only wires. With a third kept on every layer,
# VW and VE beside row E and the top of S ran out of tracks once the tree
# and the hold buffers were in.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.05

# The SRAM masters read as CORE while the router runs, with Metal4 covers
# of our own and the gcell grid of flow/sram_routing.tcl.
source flow/sram_routing.tcl
sram_route_begin
set gcell $gcell_size
set origin $gcell_origin_y

# An R0 macro's pin edge lies in a gcell row that is mostly over the
# macro (7.08 of 7.2 um for row C, 5.64 for row A), while an MX macro's
# lies mostly over the channel. East-west nets on Metal5 in that row need
# via stacks down to Metal4 there, and over the macro the first 38.8 um of
# Metal4 is half supply bars (2.81 um bars, 2.81 um apart). In the fourth
# sign-off run, 273 of the 377 detailed-routing violations lay within 8 um
# of an R0 pin edge, Metal4 against those bars and Metal5 between signals
# (runs/fourth_signoff.rst). Metal5 in each R0 pin-edge gcell therefore
# keeps only the share that the bars leave its via stacks: all of the
# part over the channel and half of the part over the macro. Closing
# Metal5 over the whole row instead, by an obstruction that both routers
# see, did not help: with the detailed router on the global router's
# gcells it ended at 77 markers against 11, Metal4 wires that now climbed
# through the bars to Metal5 just above the closed row
# (runs/tenth_run.rst). Metal4 is left as it was: the same adjustment
# on Metal4 gave it 127,568,661 tracks in the congestion report instead
# of 306,315, a wrapped count.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} {
    continue
  }
  set box [$inst getBBox]
  set row_low [expr {$origin + int(floor(double([$box yMin] - $origin) / $gcell)) * $gcell}]
  set over_macro [expr {double($row_low + $gcell - [$box yMin]) / $gcell}]
  set adjustment [format %.2f [expr {0.5 * $over_macro}]]
  set region [lmap coordinate [list [$box xMin] [expr {$row_low + 200}] [$box xMax] [expr {$row_low + $gcell - 200}]] {
    ord::dbu_to_microns $coordinate
  }]
  set_global_routing_region_adjustment $region -layer Metal5 -adjustment $adjustment
  puts "pin-edge gcell row of [$inst getName]: [format %.2f [ord::dbu_to_microns $row_low]] um, [format %.0f [expr {100 * $over_macro}]]% over the macro, adjustment $adjustment"
  # Metal3 is closed along a pin-edge row with under 2.4 um (five tracks)
  # of channel below the macro, rows A, C and E: the macro's Metal3
  # obstruction covers the rest. The router keeps its gcells on a grid
  # from 0, whatever -grid_origin says, and writes its guides 2.4 um
  # higher (runs/nineteenth_run.rst): its tile for row A holds 3.96 um of
  # channel below LB_T0, the guide that it writes 1.56 um. It ran nets
  # along that tile on Metal3 (net11062, 396 um beside LB_T0), and the
  # detailed router, out of tracks in the guide's 1.56 um, took them over
  # the macro on Metal5 and shorted their Metal4 to the supply bars
  # (runs/twenty_first_run.rst). The region is given in the router's own
  # tiles and reaches 0.8 um below the tile and 1.0 um above it: on the
  # ninth run's tree, a region of exactly the tile left Metal3's capacity
  # unchanged, and this one took 1,465 tracks off it for row A's three
  # macros, the tile's channel share (runs/twenty_fourth_run.rst).
  if {[$box yMin] - $row_low < [ord::microns_to_dbu 2.4]} {
    set tile_low [expr {$row_low - $origin}]
    set region3 [lmap coordinate [list [$box xMin] [expr {$tile_low - 800}] [$box xMax] [expr {$tile_low + $gcell + 1000}]] {
      ord::dbu_to_microns $coordinate
    }]
    set_global_routing_region_adjustment $region3 -layer Metal3 -adjustment 1.0
    puts "pin-edge gcell row of [$inst getName]: Metal3 closed in the router's tile from [ord::dbu_to_microns $tile_low] um"
  }
}

# Timing is left out of the net order: with it, each congestion round took
# a minute instead of a few seconds.
proc route_globally {args} {
  global build
  sram_masters_as CORE
  global_route -grid_origin [route_grid_origin] -congestion_iterations 100 -critical_nets_percentage 0 -verbose \
    -congestion_report_file $build/groute/congestion.rpt {*}$args
}
# The first route may end with a few overflows, which the repair's second
# route clears: it is there only for the parasitics.
route_globally -allow_congestion

# Repair with global-route parasitics. The routes to the pocket and across
# the channels are far longer than the placer's estimates, so long nets
# need buffers and some paths resizing. Detailed placement runs with the
# SRAM masters read as BLOCK, since it fails on a CORE macro. The repaired
# design is routed again from scratch: the incremental route took over 20
# minutes after the hold repair, a full one a few.
# Wire parasitics fitted to the extraction (scripts/analysis/rc_fit.py
# over the ninth sign-off run's 40,141 routed signal nets; the flow's
# estimates read 0.72 of the extracted capacitance and 0.61 of the
# resistance) for this stage's repairs and report. The earlier stages
# keep the flow's estimates, which the tree was built to: with the fitted
# ones from placement on, the tree came 0.4 ns later
# (runs/twenty_third_run.rst). A net that met its limits here on the
# flow's estimates could miss them once extracted: the enable of
# u_config.g_matrix_gate[3] (an o21ai_1 over 1.48 mm of routed wire) was
# left to the ECO, whose buffer's reroute made it 2.04 mm and 6.1 ns of
# slew, the twenty-seventh run's only setup miss at sign-off (-0.241 ns).
foreach {corner factor} {slow 1.0 fast 0.786} {
  foreach {layer resistance capacitance} {
    Metal1 0.487 0.176
    Metal2 0.487 0.176
    Metal3 0.493 0.227
    Metal4 0.490 0.184
    Metal5 0.493 0.220
  } {
    set_layer_rc -corner $corner -layer $layer -resistance [expr {$factor * $resistance * 1e-3}] \
      -capacitance [expr {$factor * $capacitance * 1e-3}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance [expr {$factor * 22.4e-3}]
  }
  set_wire_rc -corner $corner -signal -resistance [expr {$factor * 2.61e-3}] -capacitance [expr {$factor * 0.209e-3}]
  set_wire_rc -corner $corner -clock -resistance [expr {$factor * 2.68e-3}] -capacitance [expr {$factor * 0.207e-3}]
}
estimate_parasitics -global_routing
set mode_pins [get_ports {test_mode scan_en}]
unset_case_analysis $mode_pins
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $mode_pins
repair_timing -setup -setup_margin 0.05 -repair_tns 100
# Setup repair can string dozens of sg13g2_buf_1 (rebuffer*) along one
# path within a few um. The estimates see them as met, and the second
# route then finds the chain's delay: 33 in a row, 4.5 ns, on the path
# into u_csc.g_channel[1].u_channel.c_cur[13]_reg in the twenty-eighth
# run's first global route (-1.12 ns after the second route, against
# +0.09 ns estimated). Chains of three or more within 100 um go, and
# setup is repaired again without buffering (runs/eighth_signoff.rst:
# -0.90 ns to -0.08 ns so). Without such chains nothing changes.
proc rebuffer_chains {} {
  set next [dict create]
  set has_previous [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && ![llength [$net getBTerms]] && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      set following [[lindex $loads 0] getInst]
      dict set next $inst $following
      dict set has_previous $following 1
    }
  }
  set chains {}
  dict for {first following} $next {
    if {[dict exists $has_previous $first]} {
      continue
    }
    set chain [list $first]
    set inst $first
    while {[dict exists $next $inst]} {
      set inst [dict get $next $inst]
      lappend chain $inst
    }
    set xs [lmap inst $chain {lindex [$inst getLocation] 0}]
    set ys [lmap inst $chain {lindex [$inst getLocation] 1}]
    if {[llength $chain] >= 3
        && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= [ord::microns_to_dbu 100.0]
        && [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= [ord::microns_to_dbu 100.0]} {
      lappend chains $chain
    }
  }
  return $chains
}
set chains [rebuffer_chains]
set names [concat {*}[lmap chain $chains {lmap inst $chain {$inst getName}}]]
puts "rebuffer chains removed: [llength $chains], [llength $names] cells"
if {[llength $names]} {
  # remove_buffers with no argument strips every buffer, the tree too
  remove_buffers {*}$names
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering
}
repair_timing -hold -hold_margin 0.05
sram_masters_as BLOCK
puts "cells moved off the macros: [move_off_macros]"
detailed_placement
check_placement -verbose

# Clock nets routed alone. Routed among all the others, a few clock nets
# went far round the crowded channels (in the ninth sign-off run a gated
# u_config clock's root net 1.79 mm further down VW, which cost 0.1 ns of
# skew; in the twenty-sixth run two clock nets, 3.266 ns of insertion).
# Their routes with every signal net held back are kept here, and after
# the full route they replace any clock route that is over 150 um longer
# (the fifteenth run met the clock check so, 2.912 ns and 0.507 ns).
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
    $net setSpecial
    lappend held $net
  }
}
route_globally -allow_congestion
set clock_routes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![llength [$net getGuides]]} {
    continue
  }
  set guides [guide_list $net]
  dict set clock_routes $net [list [guide_extent $guides] $guides]
}
foreach net $held {
  $net clearSpecial
}
puts "clock nets routed alone: [dict size $clock_routes]"

# The hold buffers crowd the top of S under row E, and the second route
# ends with single overflows at the pin edges there (53 in the run that
# first got this far). They are let through to detailed routing, which has
# room beside the macro edges that the gcell model does not see; the stage
# prints the count and stops above 100.
file delete -force $build/groute/congestion.rpt
route_globally -allow_congestion
set overflows 0
if {[file exists $build/groute/congestion.rpt]} {
  set report [open $build/groute/congestion.rpt]
  set overflows [regexp -all {violation type} [read $report]]
  close $report
}
puts "global route overflows: $overflows"
if {$overflows > 100} {
  error "global routing left $overflows overflows"
}

# Antennas, from the global routes, by jumpers to a higher layer only.
# Diodes need detailed placement, which fails while the SRAM masters read
# as CORE, so they are left to the detailed-routing stage.
repair_antennas sg13g2_antennanp -jumper_only -iterations 5 -ratio_margin 20

# Clock routes given back after the antenna jumpers, so that the
# jumpers' rewrite of the guides, if any, cannot undo them
set replaced 0
dict for {net route} $clock_routes {
  lassign $route alone guides
  set full [guide_extent [guide_list $net]]
  if {$full - $alone <= [ord::microns_to_dbu 150.0]} {
    continue
  }
  puts "clock route of [$net getName] kept from the clock-only route: [ord::dbu_to_microns $full] um of guides against [ord::dbu_to_microns $alone]"
  set_guides $net $guides
  incr replaced
}
puts "clock routes replaced: $replaced"

# The timer takes no global routes that end with overflow, and the report
# then rests on placement estimates.
if {[catch {estimate_parasitics -global_routing}]} {
  puts "timing from placement estimates: the global routes have overflow"
  estimate_parasitics -placement
}
report_wns -max > $build/groute/timing.rpt
report_tns -max >> $build/groute/timing.rpt
report_wns -min >> $build/groute/timing.rpt
report_tns -min >> $build/groute/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/groute/timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $build/groute/timing.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $build/groute/timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $build/groute/paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $build/groute/paths.rpt
# Via stacks out of the R0 macros (flow/sram_routing.tcl)
puts "pin-edge via guides: [pin_edge_via_guides] nets changed"
write_guides $build/groute/$design.guide

sram_route_end
align_gcell_grid
global_connect
save_stage groute
