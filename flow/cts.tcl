# Clock trees for clk and vid_clk, then setup and hold repair at both corners
source flow/common.tcl

open_stage scan_stitch
set block [ord::get_db_block]
set_parasitics
read_constraints func
set_flow_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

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
  -distance_between_buffers 300 \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets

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
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $group \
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
      set x 0
      set y 0
      foreach sink $sinks {
        set box [[sta::sta_to_db_pin [get_pins [lindex $sink 1]]] getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
      }
      set location [list [ord::dbu_to_microns [expr {$x / [llength $sinks]}]] [ord::dbu_to_microns [expr {$y / [llength $sinks]}]]]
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

balance_leaves clk 0.40 3
balance_leaves vid_clk 0.15 2
foreach net [[ord::get_db_block] getNets] {
  if {[string match *_balance_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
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
detailed_placement
estimate_parasitics -placement

# Hold is repaired with a small margin for extraction. Most of it is at
# the SRAM inputs, whose hold time at the fast corner is 0.3 to 0.6 ns.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05

# The coefficient stores share their write port's nets. A hold buffer that
# drives both was placed in the pocket under CS_V, so that each of its nets
# crossed the pocket's mouth twice and global routing overflowed there. It
# moves beside CS_H on the S side, and only its branch to CS_V climbs VW.
set store_v [lindex [lmap inst [$block getInsts] {expr {[string match *.u_cs_v.u_macro [$inst getName]] ? $inst : [continue]}}] 0]
set store_h [lindex [lmap inst [$block getInsts] {expr {[string match *.u_cs_h.u_macro [$inst getName]] ? $inst : [continue]}}] 0]
set below_store_h [expr {[[$store_h getBBox] yMin] - [ord::microns_to_dbu 8.0]}]
set moved 0
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [$inst isFixed]} {
    continue
  }
  set loads [lmap iterm [[$output getNet] getITerms] {$iterm getInst}]
  if {$store_v in $loads && $store_h in $loads} {
    $inst setLocation [[$inst getBBox] xMin] $below_store_h
    incr moved
  }
}
puts "buffers moved beside CS_H: $moved"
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
