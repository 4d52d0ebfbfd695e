# Timing and electrical repair on the routed database, with extracted parasitics
source flow/common.tcl

# A round reads a routed stage (ECO_SOURCE) with its extracted parasitics
# and writes ECO_STAGE: the first round reads droute, the second the
# first's database
set source_stage [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "droute"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
open_stage $source_stage
set block [ord::get_db_block]
set_parasitics
set_flow_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach corner {slow fast} {
  read_spef -corner $corner $build/$source_stage/$design.$corner.spef
}
set ::clock_tree_built 1
read_constraints func

set reports $build/$eco_stage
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

# Electrical repair on the extracted wires. repair_design judges its
# buffering on its own estimates, and a net that a repair changes loses
# its extracted wires (EST-0027: it is then timed without any), so in the
# thirty-sixth run's ECO repair_design found 35 slew and 31 capacitance
# violations, resized 21 cells, and sign-off still found 20 and 10: long
# nets with a weak driver (place9188, a sg13g2_buf_1 on 491 fF), SRAM
# inputs fed from across a store, and resized cells that detailed
# placement moved up to 45 um from their nets. Each net over a limit on
# the extracted wires, read before anything changes, is mended here: an
# SRAM input pin gets a buffer of its own at the pin; an SRAM output over
# its load, a buffer at the pin where the pin's setup slack allows; a
# buffer or inverter driver becomes the size 8 of its kind; any other
# driver gets a sg13g2_buf_8 beside it for all its loads, whose net is
# given the old net's guides after the global route below. repair_design
# then sees what is left. The stage runs twice, the second round on the
# first round's extracted wires (runs/fortieth_run.rst).
proc electrical_violators {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set channel [open $report]
  set pins {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line all name] && $name ni $pins} {
      lappend pins $name
    }
  }
  close $channel
  return $pins
}
proc find_iterm {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "electrical ECO: no instance for $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "electrical ECO: no pin for $name"
  }
  return $iterm
}
# The SRAM masters read as CORE while the global route is loaded
proc is_sram {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || $master in $::sram_masters}]
}
# Where a buffer for a pin goes: beside a cell's pin, or just off an
# SRAM's pin edge for a macro pin
proc buffer_spot {iterm} {
  lassign [$iterm getAvgXY] found x y
  set inst [$iterm getInst]
  if {![is_sram $inst]} {
    lassign [$inst getLocation] x y
  } elseif {[$inst getOrient] eq "R0"} {
    set y [expr {[[$inst getBBox] yMin] - [ord::microns_to_dbu 2.0]}]
  } else {
    set y [expr {[[$inst getBBox] yMax] + [ord::microns_to_dbu 2.0]}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
# Clock leaves over their slew bars on the extracted wires. Leaf
# balancing puts a sg13g2_buf_4 beside the leaf's driver where the sinks
# lie far apart, and on such leaves it drove six u_config registers at
# 0.342 ns at the slow corner (204 ps at typical, against sign-off's
# 150 ps) and four line buffers' clock pins at up to 0.694 ns (against
# the macros' 0.595 ns) in the thirty-second run. The driver of each leaf
# with a register sink over 0.22 ns or an SRAM clock pin over 0.45 ns at
# the slow corner becomes a sg13g2_buf_8: on the thirty-second run's
# extracted wires that took those sinks to 0.188 ns and 0.413 ns and
# their clocks about 0.2 ns earlier, within our skew bar
# (runs/thirty_fifth_run.rst). The leaves are read after the nets for
# the buffers below and before anything changes: read the other way round
# (the leaves first), the report of the nets left out the SRAM data pins
# that it names otherwise, and once a cell is replaced here the wires of
# the extraction no longer stand for all nets.
proc clock_sink_over {pin} {
  set slew [get_property $pin slew_max]
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getInst] getMaster] in $::sram_masters} {
    return [expr {$slew > 0.45}]
  }
  return [expr {$slew > 0.22}]
}
set violators [lmap name [electrical_violators $reports/violators.rpt] {
  set iterm [find_iterm $name]
  list $name $iterm [$iterm getNet]
}]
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

set pin_buffers 0
set driver_buffers 0
set resized_drivers 0
set mended_nets {}
set inherited_guides [dict create]
# The net of a buffer put in at a driver for all its loads keeps the old
# net's guides, found from one of its loads
proc inherit_guides {load guides} {
  set net [sta::sta_to_db_net [get_nets -of_objects $load]]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"
      || ![string match eco_* [[[$net getFirstOutput] getInst] getName]]} {
    error "electrical ECO: no buffer's net at [get_full_name $load]"
  }
  dict set ::inherited_guides $net $guides
}
# A buffer beside a net's driver for all its loads, whose net keeps the
# old net's guides
proc buffer_all_loads {net driver loads cell buffer} {
  set guides [guide_list $net]
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
    -load_pins $loads -location [buffer_spot $driver] \
    -buffer_name $buffer -net_name ${buffer}_net
  inherit_guides [lindex $loads 0] $guides
  return $buffer
}
# Each SRAM input pin over its limit gets a buffer of its own
foreach entry $violators {
  lassign $entry name iterm net
  if {![$iterm isInputSignal] || ![is_sram [$iterm getInst]] || $net eq "NULL" || [$net isSpecial]
      || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set buffer eco_pin_$pin_buffers
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
    -load_pins [get_pins $name] -location [buffer_spot $iterm] \
    -buffer_name $buffer -net_name ${buffer}_net
  incr pin_buffers
  puts "electrical ECO: $name on [$net getName]: $buffer at the pin"
}
# Then each other net over a limit, once, at its driver
foreach entry $violators {
  lassign $entry name iterm net
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || $net in $mended_nets} {
    continue
  }
  if {[$iterm isInputSignal] && [is_sram [$iterm getInst]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lappend mended_nets $net
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  # The driver and loads as the timer names them: the database's names
  # escape the brackets of bus registers, which get_pins then fails to
  # find
  set sta_net [get_nets -of_objects [get_pins $name]]
  set driver_name [get_full_name [get_pins -of_objects $sta_net -filter "direction == output"]]
  set loads [get_pins -of_objects $sta_net -filter "direction == input"]
  if {[llength $driver_name] != 1} {
    error "electrical ECO: $name: driver '$driver_name'"
  }
  set port_net [llength [$net getBTerms]]
  if {!$port_net && ![llength $loads]} {
    error "electrical ECO: $name: no loads on the net of $driver_name"
  }
  if {[is_sram $inst]} {
    set slack [get_property [get_pins $driver_name] slack_max]
    if {$slack < 0.5 || $port_net} {
      puts "electrical ECO: $name on [$net getName]: SRAM output left, setup slack $slack ns"
      continue
    }
    set buffer [buffer_all_loads $net $driver $loads sg13g2_buf_4 eco_out_$driver_buffers]
    incr driver_buffers
    puts "electrical ECO: $name on [$net getName]: $buffer at the SRAM output"
  } elseif {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master all kind size]} {
    if {$size >= 8} {
      puts "electrical ECO: $name on [$net getName]: driver $master left"
      continue
    }
    replace_cell [get_cells -of_objects [get_pins $driver_name]] sg13g2_${kind}_8
    incr resized_drivers
    puts "electrical ECO: $name on [$net getName]: [$inst getName] from $master to sg13g2_${kind}_8"
  } else {
    if {$port_net} {
      puts "electrical ECO: $name on [$net getName]: port net left"
      continue
    }
    set buffer [buffer_all_loads $net $driver $loads sg13g2_buf_8 eco_drive_$driver_buffers]
    incr driver_buffers
    puts "electrical ECO: $name on [$net getName]: $buffer at the driver $master"
  }
}
puts "electrical ECO: $pin_buffers buffers at SRAM pins, $driver_buffers at drivers, $resized_drivers drivers resized"
foreach buffer $slow_leaves {
  set old_master [[$buffer getMaster] getName]
  replace_cell [get_cells [$buffer getName]] sg13g2_buf_8
  puts "clock ECO: [$buffer getName] from $old_master to sg13g2_buf_8"
}
puts "clock ECO: [llength $slow_leaves] leaf buffers resized"
repair_design -slew_margin 5 -cap_margin 5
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

# A driver's new buffer takes over the loads, and its net the old net's
# guides
dict for {net guides} $inherited_guides {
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

save_stage $eco_stage
