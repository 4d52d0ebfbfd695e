# Scan chains: seven on clk and one on vid_clk, stitched by location
source flow/common.tcl

open_stage place
set block [ord::get_db_block]
set_parasitics
read_constraints func
set_flow_dont_use

# Scan flops by clock domain. Clock-gated branches of clk count as clk.
set domain [dict create]
foreach clock {clk vid_clk} {
  foreach register [get_cells [all_registers -clock $clock -edge_triggered]] {
    dict set domain [sta::sta_to_db_inst $register] $clock
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $domain $inst]} {
    error "scan flop [$inst getName] is clocked by neither clk nor vid_clk"
  }
  lappend flops $inst
}

# A synchronizer's first stage is stitched straight into its second stage,
# so that its output still feeds one flop only and no chain ends on it.
set follower [dict create]
foreach inst $flops {
  if {![string match *sync_meta* [$inst getName]]} {
    continue
  }
  set loads [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
    expr {[[$iterm getMTerm] getName] eq "D" ? [$iterm getInst] : [continue]}
  }]
  if {[llength $loads] != 1} {
    error "synchronizer stage [$inst getName] drives [llength $loads] flops"
  }
  dict set follower $inst [lindex $loads 0]
}
set followers [dict values $follower]

# Greedy nearest-neighbour order on a grid of buckets. Each unit is a flop,
# or a synchronizer's two stages, which move as one.
set bucket [ord::microns_to_dbu 20.0]

proc location {inst} {
  return [[$inst getBBox] xMin]\ [[$inst getBBox] yMin]
}

proc ring_keys {cx cy ring} {
  if {$ring == 0} {
    return [list "$cx $cy"]
  }
  set keys {}
  for {set i [expr {$cx - $ring}]} {$i <= $cx + $ring} {incr i} {
    lappend keys "$i [expr {$cy - $ring}]" "$i [expr {$cy + $ring}]"
  }
  for {set j [expr {$cy - $ring + 1}]} {$j < $cy + $ring} {incr j} {
    lappend keys "[expr {$cx - $ring}] $j" "[expr {$cx + $ring}] $j"
  }
  return $keys
}

proc nearest_order {units start_x start_y} {
  global bucket
  set grid [dict create]
  foreach unit $units {
    lassign [location $unit] x y
    dict lappend grid "[expr {$x / $bucket}] [expr {$y / $bucket}]" $unit
  }
  set left [llength $units]
  set order {}
  set x $start_x
  set y $start_y
  while {$left > 0} {
    set cx [expr {$x / $bucket}]
    set cy [expr {$y / $bucket}]
    set best ""
    set best_distance 0
    for {set ring 0} {$best eq "" || ($ring - 1) * $bucket <= $best_distance} {incr ring} {
      foreach key [ring_keys $cx $cy $ring] {
        if {![dict exists $grid $key]} {
          continue
        }
        foreach unit [dict get $grid $key] {
          lassign [location $unit] ux uy
          set distance [expr {abs($ux - $x) + abs($uy - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $unit
            set best_distance $distance
            set best_key $key
          }
        }
      }
    }
    set members [dict get $grid $best_key]
    set members [lreplace $members [lsearch -exact $members $best] [lsearch -exact $members $best]]
    if {[llength $members]} {
      dict set grid $best_key $members
    } else {
      dict unset grid $best_key
    }
    lappend order $best
    lassign [location $best] x y
    incr left -1
  }
  return $order
}

# The database keeps the escapes of bus bits in port names
proc port {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  error "no port $name"
}

proc port_location {name} {
  set box [[port $name] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Chains 0 to 6 share the clk flops in equal runs of one tour, and chain 7
# takes the vid_clk flops. Runs are cut between units.
set chains {}
foreach {clock count first_port} {clk 7 {scan_in[0]} vid_clk 1 {scan_in[7]}} {
  set units {}
  set total 0
  foreach inst $flops {
    if {[dict get $domain $inst] ne $clock || $inst in $followers} {
      continue
    }
    lappend units $inst
    incr total [expr {[dict exists $follower $inst] ? 2 : 1}]
  }
  set tour [nearest_order $units {*}[port_location $first_port]]

  set chain {}
  set done 0
  set index 1
  foreach unit $tour {
    lappend chain $unit
    incr done
    if {[dict exists $follower $unit]} {
      set second [dict get $follower $unit]
      if {[dict get $domain $second] ne $clock} {
        error "synchronizer [$unit getName] has its second stage on another clock"
      }
      lappend chain $second
      incr done
    }
    if {$index < $count && $done >= round(double($index) * $total / $count)} {
      lappend chains $chain
      set chain {}
      incr index
    }
  }
  lappend chains $chain
}

# Scan inputs and enables were tied low until now
set ties {}
foreach inst $flops {
  foreach pin {SCD SCE} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
          dict set ties [$driver getInst] $net
        }
      }
      $iterm disconnect
    }
  }
}
dict for {tie net} $ties {
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}
puts "scan ties removed: [dict size $ties]"

# Tie cells by location
# The floorplan shared each tie cell among eight pins in name order, before
# anything was placed, so that one tie net could span the die (up to 2.8 mm
# on the first full layout). The ties of cell pins are made again for
# groups of at most eight pins that lie close together, and each is placed
# among its pins. Ties of macro pins and ports stay as placed.
set bucket [ord::microns_to_dbu 20.0]
set reach [ord::microns_to_dbu 40.0]
foreach {master_name port prefix} {sg13g2_tiehi L_HI tie_high_local sg13g2_tielo L_LO tie_low_local} {
  set loads {}
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
    if {[llength [lmap iterm $pins {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]]} {
      continue
    }
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [expr {$y / $bucket}] $x $y $iterm]
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }

  set groups {}
  set group {}
  foreach load [lsort -integer -index 0 [lsort -integer -index 1 $loads]] {
    lassign $load band x
    if {[llength $group] && ([llength $group] == 8 || $band != [lindex $group 0 0] || $x - [lindex $group 0 1] > $reach)} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  if {[llength $group]} {
    lappend groups $group
  }

  set master [[ord::get_db] findMaster $master_name]
  set index 0
  foreach group $groups {
    set tie [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_${index}_net]
    [$tie findITerm $port] connect $net
    set x 0
    set y 0
    foreach load $group {
      [lindex $load 3] connect $net
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $tie setPlacementStatus PLACED
    incr index
  }
  puts "$master_name: [llength $loads] cell pins from $removed cells onto $index cells"
}

# Port buffers, placed at their pins and legalized below
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]

proc port_buffer {port} {
  global block buffer_master
  set name [string map {[ _ ] {}} $port]
  set inst [odb::dbInst_create $block $buffer_master ${name}_buffer]
  lassign [port_location $port] x y
  set core [$block getCoreArea]
  set y [expr {$y > [$core yMax] ? [$core yMax] - [$buffer_master getHeight] : [$core yMin]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc input_buffer {port} {
  global block
  set inst [port_buffer $port]
  [$inst findITerm A] connect [[port $port] getNet]
  set net [odb::dbNet_create $block [$inst getName]_out]
  [$inst findITerm X] connect $net
  return $net
}

# The tie cell that held the output low goes, with its net
proc output_buffer {port source} {
  global block
  set bterm [port $port]
  set old [$bterm getNet]
  foreach iterm [$old getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  $bterm disconnect
  odb::dbNet_destroy $old
  set net [odb::dbNet_create $block [$bterm getName]]
  $bterm connect $net
  set inst [port_buffer $port]
  [$inst findITerm X] connect $net
  [$inst findITerm A] connect $source
}

# Scan enable to every scan flop
set enable [input_buffer scan_en]
foreach inst $flops {
  [$inst findITerm SCE] connect $enable
}

# Each chain runs from scan_in[i] through its flops to scan_out[i]
file mkdir $build/scan_stitch
set listing [open $build/scan_stitch/chains.txt w]
set index 0
foreach chain $chains {
  set previous [input_buffer "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$output getNet]
    puts $listing "$index [string map {\\ {}} [$inst getName]]"
  }
  output_buffer "scan_out\[$index\]" $previous
  puts [format "chain %d: %d flops on %s, first %s, last %s" $index [llength $chain] \
    [dict get $domain [lindex $chain 0]] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $listing

# The scan enable tree and the long scan port nets are buffered like any
# other net. The mode pins are freed while repair runs, since repair leaves
# constant nets alone.
set mode_pins [get_ports {test_mode scan_en}]
unset_case_analysis $mode_pins
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $mode_pins

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage scan_stitch

# Timing at the slow corner with wire estimates
set reports $build/scan_stitch
report_wns -max > $reports/timing.rpt
report_tns -max >> $reports/timing.rpt
report_wns -min >> $reports/timing.rpt
report_tns -min >> $reports/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/timing.rpt
