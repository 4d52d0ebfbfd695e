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
# The core clock runs as three band trees rather than one tree over the
# whole core. Built over the whole core, the tree hung leaves in S on
# buffers in C2; those nets had to cross a macro row, went round VW's or
# VE's mouth in global routing, and reached 3.5 to 4 times their length
# at placement, so that extracted insertion delay reached 4.9 ns and the
# mouths were saturated (runs/channel_trees.rst). The sinks of clk are
# split by height into three bands, each with a root of its own:
#   N  row B's middle and above: C1, rows A and B, VW and VE beside them
#   M  down to row E: C2, rows C and D, VW and VE beside them
#   S  row E and below: S, the pocket, and VW and VE beside row E
# A trunk of three sg13g2_buf_16 runs down VE from a buffer at its top,
# one at each channel's centre line, and each drives the root of its band.
# Each band's tree then stays within its band, and only the trunk crosses
# the macro rows, in VE, where an upright wire is free to run.
proc macro_box {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*.$wrapper.u_macro" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "macro $wrapper not found"
}
set row_a [macro_box u_lb_t1]
set row_b [macro_box u_lb_c]
set row_c [macro_box u_acc_1e]
set row_d [macro_box u_acc_1o]
set row_e [macro_box u_tb_0]
set ve_x [expr {([[macro_box u_lb_t1] xMax] + [[macro_box u_lb_t2] xMin]) / 2}]
set band_n [expr {([$row_b yMin] + [$row_b yMax]) / 2}]
set band_s [$row_e yMax]
set trunk_y [dict create \
  N [expr {([$row_b yMax] + [$row_a yMin]) / 2}] \
  M [expr {([$row_d yMax] + [$row_c yMin]) / 2}] \
  S [expr {([[$block getCoreArea] yMin] + [$row_e yMin]) / 2}]]

proc band_of {y} {
  if {$y >= $::band_n} {
    return N
  } elseif {$y >= $::band_s} {
    return M
  }
  return S
}

# insert_buffer adds a number to the names that it is given; the band
# trees' buffers and nets keep their names exactly, for the reports.
proc insert_named {cell net loads location name net_name} {
  insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location $location \
    -buffer_name $name -net_name $net_name
  set inst [sta::sta_to_db_inst [lindex [get_cells ${name}*] 0]]
  $inst rename $name
  set output [[$inst findITerm X] getNet]
  $output rename $net_name
  $output setSigType CLOCK
}

# The roots are sg13g2_buf_2, a cell that the tree builder does not use
# itself: it leaves alone any net driven by one of its own buffers. Each
# root becomes a sg13g2_buf_8 once the trees stand.
set clock_net [get_nets clk]
set band_sinks [dict create N {} M {} S {}]
foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
  set y [lindex [[sta::sta_to_db_pin $pin] getAvgXY] 2]
  dict lappend band_sinks [band_of $y] $pin
}
set root_nets {}
foreach band {N M S} {
  set sinks [dict get $band_sinks $band]
  puts "clk band $band: [llength $sinks] sinks"
  insert_named sg13g2_buf_2 $clock_net $sinks \
    [list [ord::dbu_to_microns $ve_x] [ord::dbu_to_microns [dict get $trunk_y $band]]] \
    clk_root_$band clk_band_$band
  lappend root_nets clk_band_$band
}
# The trunk, from S upwards: each trunk buffer drives its band's root and
# the trunk buffer below it.
set below {}
foreach band {S M N} index {3 2 1} {
  set loads [get_pins clk_root_$band/A]
  if {$below ne ""} {
    lappend loads [get_pins $below/A]
  }
  insert_named sg13g2_buf_16 $clock_net $loads \
    [list [ord::dbu_to_microns $ve_x] [ord::dbu_to_microns [dict get $trunk_y $band]]] \
    clk_trunk_T$index clk_trunk_T${index}_net
  set below clk_trunk_T$index
}
insert_named sg13g2_buf_16 $clock_net [get_pins clk_trunk_T1/A] \
  [list [ord::dbu_to_microns $ve_x] [ord::dbu_to_microns [$row_a yMax]]] \
  clk_port_buffer clk_port_net

# Given the roots, the tree builder does not follow the clock gates, so
# each gated clock is named as a net of its own, and vid_clk with them.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_nets [$net getName]
    }
  }
}
puts "gated clock nets: [llength $gated_nets]"

# Liberty's fanout limit of 8 binds clock nets too, so leaves take at most
# eight sinks. Buffers stand 300 um apart on the trunks: at 100 um the tree
# was 18 buffers deep and reached the far flops 3.4 ns after the pin.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis \
  -clk_nets [join [concat $root_nets $gated_nets vid_clk] " "] \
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

# Each root becomes a sg13g2_buf_8 and moves amid its loads, after each
# of its loads that is a buffer with a single load of its own has moved
# beside that load: the wire from the trunk is driven by a sg13g2_buf_16,
# the root's by a smaller cell. The tree builder's split between
# registers and macros gives such a buffer. It put S's (clkbuf_regs_2_)
# over TB_0, and moving it off the macro took it to VW's foot, 375 um
# west of the root and 435 um west of the register tree's first buffer:
# in the fourth sign-off run the two stages from the root to that first
# buffer took 0.86 ns after extraction (runs/fourth_signoff.rst).
proc loads_centre {inst} {
  set net [[$inst findITerm X] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set buf_8 [[ord::get_db] findMaster sg13g2_buf_8]
foreach band {N M S} {
  set root [$block findInst clk_root_$band]
  $root swapMaster $buf_8
  foreach iterm [[[$root findITerm X] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load eq $root || ![string match sg13g2_buf_* [[$load getMaster] getName]]} {
      continue
    }
    set next [lmap other [[[$load findITerm X] getNet] getITerms] {expr {[$other getInst] ne $load ? [$other getInst] : [continue]}}]
    if {[llength $next] == 1} {
      puts "clk band $band: [$load getName] moved from [$load getLocation] to [[lindex $next 0] getLocation]"
      $load setLocation {*}[[lindex $next 0] getLocation]
    }
  }
  $root setLocation {*}[loads_centre $root]
  puts "clk band $band: root at [$root getLocation]"
}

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

# Band and gate balancing
# The three bands reach their roots through one, two and three trunk
# buffers, so N's registers see the clock earlier than S's. Given the
# roots, the tree builder also hangs each clock gate on its band's tree for
# macros and does not balance the gated registers against the band's
# other registers: at the tree stage the gates' registers lay from 0.35 ns
# after to 0.24 ns before their band's mean, and in the first try the
# worst setup path at global route ran from the band's register tree to
# registers behind a chroma gate in u_csc (runs/channel_trees.rst). The
# registers of each band, less the gated
# ones, and those of each clock gate form groups. In each round, a band
# whose mean clock arrival lies more than the tolerance below the latest
# band's gets a sg13g2_buf_8 in front of its root, beside it; then, in the
# same way, a gate whose registers' mean lies more than the tolerance
# below their band's gets one in front of the gate.
proc gated_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Mean clock arrival of each group: the band's registers less the gated
# ones, and each gate's registers.
proc clock_gates {} {
  lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$inst findITerm GCLK] getNet] ne "NULL" ? $inst : [continue]}
  }
}

proc group_means {} {
  set group_of [dict create]
  foreach gate [clock_gates] {
    foreach sink [gated_sinks $gate] {
      dict set group_of $sink [$gate getName]
    }
  }
  sta::worst_slack_cmd max
  set sum [dict create]
  set count [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set time [clock_arrival $pin clk]
    if {$time eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $group_of $iterm]} {
      set group [dict get $group_of $iterm]
    } else {
      set group [band_of [lindex [$iterm getAvgXY] 2]]
    }
    dict set sum $group [expr {([dict exists $sum $group] ? [dict get $sum $group] : 0.0) + $time}]
    dict incr count $group
  }
  foreach group [concat N M S [lmap gate [clock_gates] {$gate getName}]] {
    if {![dict exists $count $group]} {
      error "clk group $group: no register with a clock arrival"
    }
  }
  dict map {group total} $sum {expr {$total / [dict get $count $group]}}
}

# A sg13g2_buf_8 in front of a pin, beside the pin's cell
proc delay_pin {pin_name name} {
  set pin [get_pins $pin_name]
  set inst [[sta::sta_to_db_pin $pin] getInst]
  insert_named sg13g2_buf_8 [get_nets -of_objects $pin] $pin \
    [lmap coordinate [$inst getLocation] {ord::dbu_to_microns $coordinate}] $name ${name}_net
}

# First the bands against the latest band, then each gate against its own
# band, since delaying a band delays its gates too.
proc balance_bands {tolerance rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set mean [group_means]
    set latest [tcl::mathfunc::max [dict get $mean N] [dict get $mean M] [dict get $mean S]]
    set delayed {}
    foreach band {N M S} {
      if {[dict get $mean $band] < $latest - $tolerance} {
        delay_pin clk_root_$band/A clk_band_delay_${band}_$round
        lappend delayed $band
      }
    }
    puts [format "band balancing of clk, round %d: mean arrivals N %.3f M %.3f S %.3f ns, delayed: %s" \
      $round [dict get $mean N] [dict get $mean M] [dict get $mean S] [expr {[llength $delayed] ? $delayed : "none"}]]
    if {![llength $delayed]} {
      return
    }
    estimate_parasitics -placement
  }
}

proc balance_gates {tolerance rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set mean [group_means]
    set delayed 0
    set index 0
    foreach gate [clock_gates] {
      set band [band_of [lindex [[$gate findITerm CLK] getAvgXY] 2]]
      set early [expr {[dict get $mean $band] - [dict get $mean [$gate getName]]}]
      if {$round == 1} {
        puts [format "  gate %s: %.3f ns before band %s" [$gate getName] $early $band]
      }
      if {$early > $tolerance} {
        delay_pin "[$gate getName]/CLK" clk_gate_delay_${index}_$round
        incr delayed
      }
      incr index
    }
    puts "gate balancing of clk, round $round: $delayed gates delayed"
    if {!$delayed} {
      return
    }
    estimate_parasitics -placement
  }
}

balance_bands 0.08 16
balance_gates 0.08 16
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
