# Logic ECO: the current RTL's netlist changes made on the base layout's
# detailed route (LOGIC_ECO_BASE, the build of the RTL at 9c6c793 by the
# same flow). eco/logic_eco.py finds the registers and pins whose logic
# differs between the base netlist and the current one, and the gates of
# the current netlist behind them; this stage puts those gates and the new
# registers into the database, moves the changed pins onto them, removes
# the base's gates that no longer drive anything, places the new cells
# with every other cell locked, and routes the nets that changed. The
# stages from the ECO on then run on its result as on a detailed route.
source flow/common.tcl

set base_db $::env(LOGIC_ECO_BASE)
set base_netlist $::env(LOGIC_ECO_BASE_NETLIST)
set new_netlist $build/synth/$design.v
set stage logic_eco
set reports $build/$stage
file mkdir $reports

read_db $base_db
read_timing_libraries
set block [ord::get_db_block]
set_parasitics
set_flow_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The edit, from the two netlists and the database's net names
set channel [open $reports/db_nets.txt w]
foreach net [$block getNets] {
  puts $channel [$net getName]
}
close $channel
puts [exec python3 eco/logic_eco.py $base_netlist $new_netlist \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $reports/db_nets.txt $reports/edit.tcl]
source $reports/edit.tcl

# Names as the database keeps them: brackets escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "logic ECO: no instance $name"
  }
  return $inst
}
proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "logic ECO: no master $name"
  }
  return $master
}

remove_fillers
source flow/sram_routing.tcl
sram_route_begin
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst 1
}
sram_masters_as CORE
global_route -start_incremental -grid_origin [route_grid_origin]

# New registers, with the names that synthesis gave them
foreach entry $logic_eco_registers {
  lassign $entry name master
  if {[$block findInst [db_name $name]] ne "NULL"} {
    error "logic ECO: register $name is already in the database"
  }
  odb::dbInst_create $block [find_master $master] [db_name $name]
}

# Nets that the edit creates, and the nets that lose or gain a pin
set new_nets [dict create]
set touched [dict create]
set tie_count 0
set tie_cells {}
proc resolve {reference {for_iterm NULL}} {
  global block new_nets tie_count tie_cells
  lassign $reference kind name pin
  switch $kind {
    pin {
      set iterm [[find_inst $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_logic_[db_name $name]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "logic ECO: no port net $name"
      }
      return [$bterm getNet]
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "logic ECO: no net $name"
      }
      return $net
    }
    new {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block "eco_logic_[db_name [string trim $name _]]"]
      }
      return [dict get $new_nets $name]
    }
    tie {
      # A tie cell of its own for each pin, placed by that pin below
      set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set tie [odb::dbInst_create $block [find_master $master] "eco_logic_tie_$tie_count"]
      set net [odb::dbNet_create $block "eco_logic_tie_${tie_count}_net"]
      [$tie findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
      lappend tie_cells [list $tie $for_iterm]
      incr tie_count
      return $net
    }
  }
  error "logic ECO: reference $reference"
}

# The copied gates
set gate_insts {}
foreach entry $logic_eco_gates {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [find_master $master] "eco_logic[string trim $name _]"]
  if {$inst eq "NULL"} {
    error "logic ECO: gate $name not created"
  }
  lappend gate_insts $inst
  foreach connection $connections {
    lassign $connection pin reference
    set iterm [$inst findITerm $pin]
    set net [resolve $reference $iterm]
    $iterm connect $net
    dict set touched $net 1
  }
}

# The changed and new pins. A pin's old net is kept for the sweep below.
set old_nets {}
set moved 0
foreach entry $logic_eco_sinks {
  lassign $entry sink reference
  lassign $sink kind name pin
  if {$kind ne "pin"} {
    error "logic ECO: a port sink is not handled: $sink"
  }
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
    dict set touched $old 1
    $iterm disconnect
  }
  set net [resolve $reference $iterm]
  $iterm connect $net
  dict set touched $net 1
  incr moved
}
puts "logic ECO: [llength $logic_eco_registers] registers and [llength $gate_insts] gates added, $moved pins connected, $tie_count tie cells"

# The base's gates that drive nothing any more go, back through their
# inputs. Antenna diodes count as no load.
proc is_comb_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_* $master] && ![string match *df* $master]
                && ![string match *lgcp* $master] && ![string match *dl* $master]
                && ![[$inst getMaster] isBlock]}]
}
set removed 0
set gone [dict create]
set work $old_nets
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[dict exists $gone $net] || [llength [$net getBTerms]] || [$net isSpecial]} {
    continue
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  if {$driver ne "NULL" && ![is_comb_cell [$driver getInst]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$iterm eq $driver} {
      foreach input [$inst getITerms] {
        set input_net [$input getNet]
        if {[$input isInputSignal] && $input_net ne "NULL" && ![$input_net isSpecial]} {
          lappend work $input_net
          dict set touched $input_net 1
        }
      }
    }
    puts "logic ECO: removed [$inst getName] ([[$inst getMaster] getName]) on [$net getName]"
    dict unset touched $net
    odb::dbInst_destroy $inst
    incr removed
  }
  dict unset touched $net
  dict set gone $net 1
  odb::dbNet_destroy $net
}
puts "logic ECO: $removed cells removed"

# Placement: each new cell at the middle of the placed pins that it
# meets, twice over so that new cells that meet only new cells follow;
# a tie cell by its pin. Detailed placement then legalizes them with
# every other cell locked.
set new_insts [concat [lmap entry $logic_eco_registers {find_inst [lindex $entry 0]}] $gate_insts]
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
        || [llength [$net getITerms]] > 12 || [llength [$net getBTerms]]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]
          || [string match eco_logic_tie_* [$other_inst getName]]} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {!$found} {
        lassign [$other_inst getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set centre [expr {[$inst isPlaced] ? {} : [pin_centre $inst]}]
    if {[llength $centre]} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    error "logic ECO: no place found for [$inst getName]"
  }
}

# Each new register's clock: the nearest leaf of the clk tree, traced
# through buffers alone to the clk port, with fewer than eight sinks (the
# library's fanout limit)
proc clk_leaf {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 40} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr seen
  }
  return 0
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} {
    continue
  }
  set sinks [llength [lsearch -all -inline -not [lmap i [$net getITerms] {$i isOutputSignal}] 1]]
  if {$sinks == 0 || $sinks >= 8 || [llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set all_flops 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      set all_flops 0
    }
  }
  if {$all_flops && [clk_leaf $net]} {
    lappend leaves $net
  }
}
puts "logic ECO: [llength $leaves] clk leaves with room"
# A register fed by another new register (a synchronizer's second stage)
# comes after it, and takes its leaf and its place when the leaf has room,
# so that the two stages stay side by side
set registers [lmap entry $logic_eco_registers {find_inst [lindex $entry 0]}]
set ordered {}
while {[llength $ordered] < [llength $registers]} {
  set progress 0
  foreach inst $registers {
    if {$inst in $ordered} {
      continue
    }
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] ni $registers || [$driver getInst] in $ordered} {
      lappend ordered $inst
      set progress 1
    }
  }
  if {!$progress} {
    error "logic ECO: the new registers feed each other in a loop"
  }
}
proc leaf_sinks {net} {
  return [llength [lsearch -all -inline -not [lmap i [$net getITerms] {$i isOutputSignal}] 1]]
}
foreach inst $ordered {
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 1e18
  set best_spot {}
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$driver ne "NULL" && [$driver getInst] in $registers} {
    set leaf [[[$driver getInst] findITerm CLK] getNet]
    if {[leaf_sinks $leaf] < 8} {
      set best $leaf
      lassign [[$driver getInst] getLocation] sx sy
      set best_distance [expr {abs($sx - $x) + abs($sy - $y)}]
      set best_spot [list $sx $sy]
    }
  }
  foreach net [expr {$best eq "NULL" ? $leaves : {}}] {
    set sinks [llength [lsearch -all -inline -not [lmap i [$net getITerms] {$i isOutputSignal}] 1]]
    if {$sinks >= 8} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_spot [list $sx $sy]
      }
    }
  }
  if {$best eq "NULL"} {
    error "logic ECO: no clk leaf for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  dict set touched $best 1
  # The register goes beside that sink, so that the leaf stays short. The
  # ECO stage repairs the data paths that the move lengthens.
  $inst setLocation {*}$best_spot
  puts "logic ECO: [$inst getName] clocked by [$best getName], moved [ord::dbu_to_microns $best_distance] um to its nearest sink"
}

# A tie cell goes beside its pin's cell
foreach entry $tie_cells {
  lassign $entry tie iterm
  lassign [[$iterm getInst] getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
}

# Legalize the new cells alone
sram_masters_as BLOCK
set changed {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# Every net on a new cell, and every net that lost or gained a pin, is
# routed again
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
set rerouted 0
foreach net [dict keys $touched] {
  if {[dict exists $gone $net] || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "logic ECO: [llength $changed] cells placed, $rerouted nets routed again"

sram_masters_as CORE
global_route -end_incremental -allow_congestion -grid_origin [route_grid_origin]
puts "pin-edge via guides: [pin_edge_via_guides] nets changed"
sram_route_end
align_gcell_grid
clear_congested_guides
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 16 -verbose 1

check_antennas -report_file $reports/antenna.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

save_stage $stage
