# Buffers along the routed path of nets over their slew or capacitance
# limit, for the ECO stage.
#
# Global routing sends some nets far round the congested channels: in the
# sixth sign-off run, 148 nets of the routed design were over 500 um longer
# than their pins' half-perimeter, and _00601_ ran 1,890 um between cells
# 571 um apart. repair_design judges such a net on its extracted parasitics
# but plans its buffers on a Steiner tree of the pins, which doesn't see
# the detour, and left u_fetch.line_base[20]_reg/D at 4.43 ns of slew
# (limit 2.507). This step follows the net's own wire instead: it finds the
# path from the driver to the farthest load and puts a buffer every
# route_buffer_step along it, each taking the loads that lie beyond it.

set route_buffer_cell sg13g2_buf_8
set route_buffer_step 500.0

# The net's wire as a graph: nodes are points "x y" in database units,
# edges the wire segments between them; vias join points of one place.
proc wire_graph {net} {
  set graph [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $graph
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {![dict exists $graph $point]} {
        dict set graph $point {}
      }
      if {$previous ne "" && $previous ne $point} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        dict lappend graph $point [list $previous $length]
        dict lappend graph $previous [list $point $length]
      }
      set previous $point
    }
  }
  return $graph
}

# The graph's node nearest to an instance pin
proc pin_node {graph iterm} {
  set box [$iterm getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach point [dict keys $graph] {
    lassign $point x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Shortest path lengths and predecessors from one node (Dijkstra on a
# sorted list, which is enough for wires of a few hundred points)
proc wire_paths {graph source} {
  set distance [dict create $source 0]
  set previous [dict create]
  set done [dict create]
  set queue [list [list 0 $source]]
  while {[llength $queue]} {
    set queue [lsort -integer -index 0 $queue]
    lassign [lindex $queue 0] d node
    set queue [lrange $queue 1 end]
    if {[dict exists $done $node]} {
      continue
    }
    dict set done $node 1
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      set candidate [expr {$d + $length}]
      if {![dict exists $distance $next] || $candidate < [dict get $distance $next]} {
        dict set distance $next $candidate
        dict set previous $next $node
        lappend queue [list $candidate $next]
      }
    }
  }
  return [list $distance $previous]
}

# True if node lies at or beyond cut on the path tree from the driver
proc beyond {previous node cut} {
  while {1} {
    if {$node eq $cut} {
      return 1
    }
    if {![dict exists $previous $node]} {
      return 0
    }
    set node [dict get $previous $node]
  }
}

# Buffers one net along its wire; returns the number of buffers put in
proc buffer_along_route {net} {
  global route_buffer_cell route_buffer_step
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set graph [wire_graph $net]
  if {[dict size $graph] == 0} {
    return 0
  }
  set source [pin_node $graph $driver]
  lassign [wire_paths $graph $source] distance previous
  set loads {}
  set far ""
  set far_distance 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || ![$iterm isInputSignal]} {
      continue
    }
    set node [pin_node $graph $iterm]
    if {![dict exists $distance $node]} {
      return 0
    }
    lappend loads [list $node [$iterm getInst] [[$iterm getMTerm] getName]]
    if {[dict get $distance $node] > $far_distance} {
      set far $node
      set far_distance [dict get $distance $node]
    }
  }
  set step [ord::microns_to_dbu $route_buffer_step]
  set count [expr {int(ceil(double($far_distance) / $step)) - 1}]
  if {$count < 1} {
    return 0
  }
  # The path from the driver to the farthest load, driver first
  set path [list $far]
  while {[dict exists $previous [lindex $path 0]]} {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  # Cut points at equal distances along it, the farthest first
  set cuts {}
  for {set k $count} {$k >= 1} {incr k -1} {
    set target [expr {double($far_distance) * $k / ($count + 1)}]
    foreach node $path {
      if {[dict get $distance $node] >= $target} {
        lappend cuts $node
        break
      }
    }
  }
  set name_base [string map {/ _ . _ [ _ ] _ \\ {}} [$net getName]]
  set inserted 0
  foreach cut $cuts {
    set moved {}
    set kept {}
    foreach load $loads {
      if {[beyond $previous [lindex $load 0] $cut]} {
        lappend moved $load
      } else {
        lappend kept $load
      }
    }
    if {![llength $moved]} {
      continue
    }
    set pins [lmap load $moved {get_pins "[[lindex $load 1] getName]/[lindex $load 2]"}]
    set buffer_name route_buffer_${name_base}_$inserted
    # With one load pin, insert_buffer takes the pin's net itself (and
    # warns if -net is given); it numbers the name that it is given.
    set net_option [expr {[llength $pins] > 1 ? [list -net [get_nets [$net getName]]] : {}}]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $route_buffer_cell {*}$net_option -load_pins $pins \
      -location [list [ord::dbu_to_microns [lindex $cut 0]] [ord::dbu_to_microns [lindex $cut 1]]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net]]
    set loads [concat $kept [list [list $cut $buffer A]]]
    incr inserted
  }
  return $inserted
}

# The nets of every pin over its slew or capacitance limit at the loaded
# corners, read from the violator report
proc violating_nets {report_file} {
  report_check_types -max_slew -max_capacitance -violators > $report_file
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pins]} {
      continue
    }
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      dict set nets $net 1
    }
  }
  return [dict keys $nets]
}

proc buffer_long_routes {report_file} {
  set buffers 0
  set nets 0
  foreach net [violating_nets $report_file] {
    set count [buffer_along_route $net]
    if {$count} {
      incr nets
      incr buffers $count
    }
  }
  puts "route buffers: $buffers on $nets nets"
  return $buffers
}

# Clock pins with a steep enough edge
#
# Leaf balancing (flow/cts.tcl) puts a buffer beside a leaf's driver where
# the leaf's sinks lie far apart, and that buffer then drives the whole
# wire. In the sixth sign-off run such leaves gave the SRAMs' clock pins
# up to 0.70 ns of slew at the slow corner (their limit is 0.595 ns) and
# six u_config registers 0.34 ns at the slow corner, 223 ps at typical
# (the limit there is 150 ps). Each such pin, or each group of them within
# 100 um, gets a sg13g2_buf_4 beside it. The SRAMs' clock pins were the
# earliest sinks of clk (2.36 to 2.69 ns against a latest register at
# 2.92 ns), so the buffer's delay narrows the skew there.
set clock_sink_slew_macro 0.55
set clock_sink_slew_register 0.25

proc buffer_clock_sinks {} {
  global clock_sink_slew_macro clock_sink_slew_register
  sta::worst_slack_cmd max
  set by_net [dict create]
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew eq ""} {
        continue
      }
      set db_pin [sta::sta_to_db_pin $pin]
      set limit [expr {[[[$db_pin getInst] getMaster] isBlock] ? $clock_sink_slew_macro : $clock_sink_slew_register}]
      if {$slew > $limit} {
        dict lappend by_net [$db_pin getNet] $db_pin
      }
    }
  }
  set buffers 0
  dict for {net pins} $by_net {
    set clusters {}
    foreach db_pin $pins {
      set box [$db_pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set placed 0
      for {set k 0} {$k < [llength $clusters]} {incr k} {
        lassign [lindex $clusters $k] x1 y1 x2 y2 members
        if {max($x2, $x) - min($x1, $x) < [ord::microns_to_dbu 100.0]
            && max($y2, $y) - min($y1, $y) < [ord::microns_to_dbu 100.0]} {
          lset clusters $k [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}] \
            [concat $members [list [list $x $y $db_pin]]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend clusters [list $x $y $x $y [list [list $x $y $db_pin]]]
      }
    }
    foreach cluster $clusters {
      set members [lindex $cluster 4]
      set x [expr {round(double([::tcl::mathop::+ {*}[lmap m $members {lindex $m 0}]]) / [llength $members])}]
      set y [expr {round(double([::tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]]) / [llength $members])}]
      # One name at a time: get_pins finds no escaped name in a list
      set pins [lmap m $members {
        set db_pin [lindex $m 2]
        get_pins [format "%s/%s" [[$db_pin getInst] getName] [[$db_pin getMTerm] getName]]
      }]
      set name clock_sink_buffer_$buffers
      set net_option [expr {[llength $members] > 1 ? [list -net [get_nets [$net getName]]] : {}}]
      insert_buffer -buffer_cell sg13g2_buf_4 {*}$net_option -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
      incr buffers
    }
  }
  # The new nets are clock nets
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clock_sink_buffer_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  puts "clock sink buffers: $buffers on [dict size $by_net] nets"
  return $buffers
}
