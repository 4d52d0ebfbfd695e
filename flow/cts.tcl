# Clock trees for clk and vid_clk, then setup and hold repair at both corners
source flow/common.tcl

open_stage scan_stitch
set block [ord::get_db_block]
set_parasitics
read_constraints func
set_flow_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Clock gates
# The placer put each clock gate beside the logic of its enable, often far
# from its registers (a g_matrix gate in VW, its registers in S), and the
# gated branch then began with a long wire from a gate of one size. Each
# gate moves amid its registers, so that the tree reaches it there and its
# branch stays short; the enable is a data path with a whole cycle.
set gates_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  # It goes to the register nearest the registers' centre, which lies in
  # a row: the centre itself may lie on a macro.
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
  }
  if {![llength $points]} {
    continue
  }
  set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set nearest [lindex [lsort -real -index 0 [lmap point $points {
    list [expr {hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy)}] {*}$point
  }]] 0]
  $inst setLocation [lindex $nearest 1] [lindex $nearest 2]
  incr gates_moved
}
puts "clock gates moved amid their registers: $gates_moved"
puts "cells moved off the macros: [move_off_macros]"
detailed_placement

# Trees
# Liberty's fanout limit of 8 binds clock nets too, so leaves take at most
# eight sinks. Buffers stand 300 um apart on the trunks: at 100 um the tree
# was 18 buffers deep and reached the far flops 3.4 ns after the pin.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 50 \
  -distance_between_buffers 300 \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets

# The tree builder places its buffers, and moves the clock gates, without
# regard to the macros.
puts "clock buffers and gates moved off the macros: [move_off_macros]"

# A clock gate has only one size, and the tree builder puts the first
# buffer of the gated branch amid the branch's registers, so the gate's
# output drove a long wire (0.71 ns of slew on a g_matrix gate). That
# buffer moves beside the gate.
set gate_roots 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
    continue
  }
  # On the gate's own spot: detailed placement sets them side by side. At
  # the gate's east side, a buffer could reach over a macro's edge.
  [lindex $loads 0] setLocation {*}[$inst getLocation]
  incr gate_roots
}
puts "gated branches whose first buffer moved beside the gate: $gate_roots"

# The clock port drove the wires to both trees' first buffers (0.5 ns at
# the slow corner, with the driver that the constraints give the port).
# A strong buffer beside the pin takes them over.
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set roots [get_pins -of_objects [get_nets clk] -filter "direction == input"]
insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets clk] -load_pins $roots \
  -location [list [ord::dbu_to_microns [$port_box xMin]] [ord::dbu_to_microns [expr {[$port_box yMin] - 12000}]]] \
  -buffer_name clk_port_buffer -net_name clk_port_net
[[[sta::sta_to_db_inst [lindex [get_cells clk_port_buffer*] 0]] findITerm X] getNet] setSigType CLOCK
puts "clock buffers moved off the macros: [move_off_macros]"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Wide clock nets
# The tree builder drives a gated clock of 16 registers from one buffer
# without clustering, and the timer does not hold clock nets to the
# fanout limit. Such a net's sinks are split, in order along its longer
# side, into groups of eight behind a buffer each.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set sinks [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  if {[llength $sinks] <= 8} {
    continue
  }
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
  set ordered [lsort -integer -index 0 [lmap pin $sinks {list [lindex [[sta::sta_to_db_pin $pin] getAvgXY] $axis] $pin}]]
  set group_size [expr {int(ceil([llength $ordered] / ceil([llength $ordered] / 8.0)))}]
  set index 0
  for {set first 0} {$first < [llength $ordered]} {incr first $group_size} {
    set group [lmap item [lrange $ordered $first [expr {$first + $group_size - 1}]] {lindex $item 1}]
    set x 0
    set y 0
    foreach pin $group {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $group]}]] [ord::dbu_to_microns [expr {$y / [llength $group]}]]]
    set name clock_split_${split}_$index
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $group \
      -location $location -buffer_name $name -net_name ${name}_net
    incr index
  }
  incr split
}
puts "clock nets split by fanout: $split"
foreach net [$block getNets] {
  if {[string match *_split_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
estimate_parasitics -placement

# Leaf balancing
# The tree builder leaves the leaves of one clock spread over 0.55 ns, and
# its gated branches are balanced only coarsely. Each leaf whose earliest
# sink is more than the spread below the clock's latest sink gets a buffer
# in front of its sinks, which delays it by about 0.1 ns, in a few rounds.
proc balance_leaves {clock spread rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    sta::worst_slack_cmd max
    set leaves [dict create]
    set latest 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set time [clock_arrival $pin $clock]
      if {$time ne ""} {
        dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] [list $time [get_full_name $pin]]
        set latest [expr {max($latest, $time)}]
      }
    }

    set delayed 0
    dict for {net sinks} $leaves {
      if {[tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 0}]] >= $latest - $spread} {
        continue
      }
      # The buffer stands amid the sinks, or beside the leaf's driver where
      # the sinks lie far apart: amid those, such as two SRAMs' clock pins,
      # it lengthened the leaf's wire (0.8 ns on TB_0).
      set xs {}
      set ys {}
      foreach sink $sinks {
        set box [[sta::sta_to_db_pin [get_pins [lindex $sink 1]]] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
      if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < [ord::microns_to_dbu 100.0]
          && [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] < [ord::microns_to_dbu 100.0]} {
        set x [expr {[tcl::mathfunc::round [expr {double([::tcl::mathop::+ {*}$xs]) / [llength $xs]}]]}]
        set y [expr {[tcl::mathfunc::round [expr {double([::tcl::mathop::+ {*}$ys]) / [llength $ys]}]]}]
      } elseif {[$net getFirstOutput] ne "NULL"} {
        set box [[[$net getFirstOutput] getInst] getBBox]
        set x [$box xMax]
        set y [$box yMin]
      } else {
        continue
      }
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set name ${clock}_balance_${round}_$delayed
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
        -load_pins [get_pins [lmap sink $sinks {lindex $sink 1}]] \
        -location $location -buffer_name $name -net_name ${name}_net
      incr delayed
    }
    puts [format "leaf balancing of %s, round %d: latest sink %.3f ns, %d leaves delayed" $clock $round $latest $delayed]
    if {!$delayed} {
      break
    }
    estimate_parasitics -placement
  }
}

balance_leaves clk 0.40 5
balance_leaves vid_clk 0.15 2
foreach net [[ord::get_db_block] getNets] {
  if {[string match *_balance_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts "clock buffers moved off the macros: [move_off_macros]"
detailed_placement

# Port budgets follow the tree: the constraints are read again now that
# the registers' mean clock arrival can be measured.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

report_clock_latency -clocks {clk vid_clk} -scenes slow > $build/cts/latency_before_repair.rpt

# Repair
# The mode pins are freed for electrical repair and held again for timing.
set mode_pins [get_ports {test_mode scan_en}]
unset_case_analysis $mode_pins
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $mode_pins
puts "cells moved off the macros: [move_off_macros]"
detailed_placement
estimate_parasitics -placement

# Hold is repaired with a small margin for extraction. Most of it is at
# the SRAM inputs, whose hold time at the fast corner is 0.3 to 0.6 ns.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05

# The coefficient stores share their write port's nets. A hold buffer that
# drives both must stand where both are reached without going round one of
# the stores: at the pocket's mouth in VW, beside the write port's
# registers. Placed in the pocket or in S, each of its nets went round
# CS_H or CS_V.
set store_v [lindex [lmap inst [$block getInsts] {expr {[string match *.u_cs_v.u_macro [$inst getName]] ? $inst : [continue]}}] 0]
set store_h [lindex [lmap inst [$block getInsts] {expr {[string match *.u_cs_h.u_macro [$inst getName]] ? $inst : [continue]}}] 0]
set mouth_x [expr {[[$store_h getBBox] xMax] + [ord::microns_to_dbu 4.0]}]
set mouth_y [[$store_h getBBox] yMax]
set moved 0
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [$inst isFixed]} {
    continue
  }
  set loads [lmap iterm [[$output getNet] getITerms] {$iterm getInst}]
  if {$store_v in $loads && $store_h in $loads} {
    $inst setLocation $mouth_x $mouth_y
    incr moved
  }
}
puts "buffers moved to the pocket's mouth: $moved"
puts "cells moved off the macros: [move_off_macros]"
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage cts

# Timing at both corners with wire estimates
set reports $build/cts
report_wns -max > $reports/timing.rpt
report_tns -max >> $reports/timing.rpt
report_wns -min >> $reports/timing.rpt
report_tns -min >> $reports/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $reports/timing.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $reports/paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $reports/paths.rpt
report_clock_latency -clocks {clk vid_clk} -scenes slow > $reports/latency.rpt
