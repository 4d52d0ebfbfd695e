# Electrical touch-up on the antenna stage's routed database, with its
# extracted parasitics
#
# The ECO stage's second round mends the slew and capacitance violators
# of the first round's extraction, but its own routes and the antenna
# stage's route nets again, and their neighbours' coupling changes. On the
# forty-sixth run's antenna database two nets that no round had touched
# were over their limits (u_deinterlace.curve_load, 2.53 ns against
# 2.51 ns, and stg_rdata[13], 0.31 pF against 0.30 pF), as sign-off found
# them too (runs/forty_sixth_run.rst). This stage reads the violators of
# the antenna stage's extraction and mends each net once by the ECO
# stage's rules: an SRAM input pin gets a sg13g2_buf_4 of its own at the
# pin, a buffer or inverter driver becomes size 8, and any other driver
# but an SRAM gets a sg13g2_buf_8 beside it for all its loads, whose net
# keeps the old net's guides. Nothing else is repaired, only the new and
# resized cells move, and only their nets are routed again. With no
# violator the database passes through unchanged.
source flow/common.tcl

open_stage antenna
set block [ord::get_db_block]
set_parasitics
set_flow_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach corner {slow fast} {
  read_spef -corner $corner $build/antenna/$design.$corner.spef
}
set ::clock_tree_built 1
read_constraints func

set reports $build/touchup
file mkdir $reports
report_check_types -max_slew -max_capacitance -violators > $reports/before.rpt

proc electrical_violators {report} {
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
set violators [electrical_violators $reports/before.rpt]
puts "touch-up: [llength $violators] pins over a slew or capacitance limit: $violators"
if {![llength $violators]} {
  save_stage touchup
  exit
}

remove_fillers
source flow/sram_routing.tcl
sram_route_begin
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [[$inst getMaster] getName]
}
sram_masters_as CORE
global_route -start_incremental -grid_origin [route_grid_origin]

proc is_sram {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || $master in $::sram_masters}]
}

set mended {}
set inherited_guides [dict create]
set count 0
foreach name $violators {
  set sta_pin [get_pins $name]
  set sta_net [get_nets -of_objects $sta_pin]
  set net [sta::sta_to_db_net $sta_net]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || $net in $mended} {
    continue
  }
  lappend mended $net
  set iterm [sta::sta_to_db_pin $sta_pin]
  set driver [get_pins -of_objects $sta_net -filter "direction == output"]
  set loads [get_pins -of_objects $sta_net -filter "direction == input"]
  if {[llength $driver] != 1 || ![llength $loads] || [llength [$net getBTerms]]} {
    error "touch-up: $name: net [$net getName] has no single driver, no load or a port"
  }
  set driver_inst [[sta::sta_to_db_pin $driver] getInst]
  set master [[$driver_inst getMaster] getName]
  if {[$iterm isInputSignal] && [is_sram [$iterm getInst]]} {
    set buffer touchup_pin_$count
    lassign [$iterm getAvgXY] found x y
    set y [expr {[[$iterm getInst] getOrient] eq "R0" ? [[[$iterm getInst] getBBox] yMin] - [ord::microns_to_dbu 2.0]
                                                      : [[[$iterm getInst] getBBox] yMax] + [ord::microns_to_dbu 2.0]}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $sta_net -load_pins $sta_pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer -net_name ${buffer}_net
    puts "touch-up: $name on [$net getName]: $buffer at the SRAM pin"
  } elseif {[is_sram $driver_inst]} {
    error "touch-up: $name: an SRAM output over its limit is not mended here"
  } elseif {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master all kind size]} {
    if {$size >= 8} {
      error "touch-up: $name: driver [$driver_inst getName] is already $master"
    }
    replace_cell [get_cells -of_objects $driver] sg13g2_${kind}_8
    puts "touch-up: $name on [$net getName]: [$driver_inst getName] from $master to sg13g2_${kind}_8"
  } else {
    set guides [guide_list $net]
    set buffer touchup_drive_$count
    lassign [$driver_inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net $sta_net -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer -net_name ${buffer}_net
    set load_net [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]]
    dict set inherited_guides $load_net $guides
    puts "touch-up: $name on [$net getName]: $buffer beside the driver $master, its loads on [$load_net getName]"
  }
  incr count
}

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

set nets [dict create]
foreach inst $changed {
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
puts "touch-up: [llength $changed] cells added or resized, [dict size $nets] nets routed again"

sram_masters_as CORE
global_route -end_incremental -allow_congestion -grid_origin [route_grid_origin]
# A buffer's load net keeps the old net's guides where its new ones run
# over 150 um longer and every pin lies near the old ones, as in the ECO
dict for {net guides} $inherited_guides {
  set old_extent [guide_extent $guides]
  set new_extent [guide_extent [guide_list $net]]
  if {$new_extent - $old_extent > [ord::microns_to_dbu 150.0]} {
    set kept [guides_to_pins $net $guides]
    if {[llength $kept]} {
      set_guides $net $kept
      puts "touch-up route of [$net getName] kept from the full route"
    }
  }
}
puts "pin-edge via guides: [pin_edge_via_guides] nets changed"
sram_route_end
align_gcell_grid
clear_congested_guides
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 16 -verbose 1

# The routes of the touched nets are checked for antennas, and a net over
# the ratio gets diodes and its route again, once
if {[check_antennas -report_file $reports/antenna_routed.rpt]} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  check_placement -verbose
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter 16 -verbose 1
}
check_antennas -report_file $reports/antenna.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

save_stage touchup
