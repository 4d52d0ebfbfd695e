# Timing and electrical repair on the routed database, with extracted parasitics
source flow/common.tcl

open_stage droute
set block [ord::get_db_block]
set_parasitics
set_flow_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach corner {slow fast} {
  read_spef -corner $corner $build/droute/$design.$corner.spef
}
set ::clock_tree_built 1
read_constraints func

set reports $build/eco
file mkdir $reports
proc report_summary {file} {
  report_wns -max > $file
  report_tns -max >> $file
  report_wns -min >> $file
  report_tns -min >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
report_summary $reports/before.rpt

# The router works on the repairs from the start. The SRAM masters read as
# CORE with the covers of flow/sram_routing.tcl while it routes globally,
# as in groute.tcl, and as BLOCK for detailed placement.
remove_fillers
source flow/sram_routing.tcl
sram_route_begin

set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [[$inst getMaster] getName]
}
sram_masters_as CORE
global_route -start_incremental -grid_origin [route_grid_origin]

# Repairs
# The mode pins are freed for electrical repair and held again for timing,
# as in the earlier stages.
set mode_pins [get_ports {test_mode scan_en}]
unset_case_analysis $mode_pins
repair_design -slew_margin 5 -cap_margin 5

# Clock leaves over their slew bars on the extracted wires. Leaf
# balancing puts a sg13g2_buf_4 beside the leaf's driver where the sinks
# lie far apart, and on such leaves it drove six u_config registers at
# 0.342 ns at the slow corner (204 ps at typical, against sign-off's
# 150 ps) and four line buffers' clock pins at up to 0.694 ns (against
# the macros' 0.595 ns) in the thirty-second run. The driver of each leaf
# with a register sink over 0.22 ns or an SRAM clock pin over 0.45 ns at
# the slow corner becomes a sg13g2_buf_8: on the thirty-second run's
# extracted wires that took those sinks to 0.188 ns and 0.413 ns and
# their clocks about 0.2 ns earlier. The leaves are all read before any
# buffer changes. In the thirty-sixth run the rule resized 6 leaf
# buffers; sign-off's clock slew check passed, and our skew check gave
# 0.536 ns against 0.385 ns before (bar 0.6 ns). The resized buffers'
# nets are routed again below like any changed cell's, and the
# incremental route gave one of them (clk_balance_2_3_net13852) guides
# of 1,822 um against 799 um (runs/thirty_sixth_run.rst).
proc clock_sink_over {pin} {
  set slew [get_property $pin slew_max]
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock] || [$inst getMaster] in $::sram_masters} {
    return [expr {$slew > 0.45}]
  }
  return [expr {$slew > 0.22}]
}
set slow_leaves {}
foreach clock_pin [concat [all_registers -clock_pins] [get_pins -quiet *.u_macro/A_CLK]] {
  if {![clock_sink_over $clock_pin]} {
    continue
  }
  set driver [[sta::sta_to_db_net [get_nets -of_objects $clock_pin]] getFirstOutput]
  if {$driver ne "NULL" && [$driver getInst] ni $slow_leaves
      && [[[$driver getInst] getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
    lappend slow_leaves [$driver getInst]
  }
}
foreach buffer $slow_leaves {
  set old_master [[$buffer getMaster] getName]
  replace_cell [get_cells [$buffer getName]] sg13g2_buf_8
  puts "clock ECO: [$buffer getName] from $old_master to sg13g2_buf_8"
}
puts "clock ECO: [llength $slow_leaves] leaf buffers resized"
set_case_analysis 0 $mode_pins
repair_timing -setup -setup_margin 0.02 -skip_pin_swap -skip_gate_cloning
# The hold margin trades hold misses against routing. On the same routed
# layout, 0.10 ns took 820 hold buffers and 2,062 rerouted nets, ended the
# ECO's route at 4,082 violations and left sign-off 11 hold misses of up
# to 0.085 ns; 0.03 ns took 307 buffers and 1,054 nets, ended at 2,166
# violations and left 40 misses of up to 0.222 ns (runs/third_signoff.rst).
# Either way the misses come from late capture clocks and from the routes
# of this stage's own repairs, which the margin can't foresee. 0.03 ns
# left one miss of 5.5 ps at sign-off in the twenty-sixth run; 0.05 ns,
# with the clock nets on their own routes, left none in the twenty-seventh
# and thirtieth runs, with 97 and 62 hold buffers.
repair_timing -hold -hold_margin 0.05

# Only new and resized cells move
sram_masters_as BLOCK
set changed {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst] || [dict get $before $inst] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "cells moved off the macros: [move_off_macros]"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Every net on a new or resized cell is routed again
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $net 1
    }
  }
}
# Each such net's guides from the full route are kept. The incremental
# route sends some of these nets far round (in the fifteenth run's ECO 19
# nets grew by over 150 um), although the route that they had is free
# again once their wires are gone. A net whose new guides are over 150 um
# longer than its old ones gets the old ones back when every pin of it
# lies in or next to an old guide (runs/sixteenth_run.rst).
set old_guides [dict create]
foreach net [dict keys $nets] {
  set guides [guide_list $net]
  if {[llength $guides]} {
    dict set old_guides $net $guides
  }
}

foreach net [dict keys $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $changed] cells added or resized, [dict size $nets] nets routed again"

sram_masters_as CORE
global_route -end_incremental -allow_congestion -grid_origin [route_grid_origin]
set restored 0
set detoured 0
dict for {net guides} $old_guides {
  set old_extent [guide_extent $guides]
  set new_extent [guide_extent [guide_list $net]]
  if {$new_extent - $old_extent <= [ord::microns_to_dbu 150.0]} {
    continue
  }
  incr detoured
  set guides [guides_to_pins $net $guides]
  if {![llength $guides]} {
    puts "ECO route of [$net getName]: [ord::dbu_to_microns $new_extent] um of guides against [ord::dbu_to_microns $old_extent] um, pins far from the old guides"
    continue
  }
  puts "ECO route of [$net getName] kept from the full route: [ord::dbu_to_microns $new_extent] um of guides against [ord::dbu_to_microns $old_extent] um"
  set_guides $net $guides
  incr restored
}
puts "ECO routes over 150 um longer: $detoured, kept from the full route: $restored"
puts "pin-edge via guides: [pin_edge_via_guides] nets changed"
sram_route_end
align_gcell_grid
clear_congested_guides
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 16 -verbose 1

check_antennas -report_file $reports/antenna.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

save_stage eco
