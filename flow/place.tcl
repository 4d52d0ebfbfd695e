# Placement: global, electrical repair, detailed, and a first timing report
source flow/common.tcl

open_stage pdn
set block [ord::get_db_block]
set_parasitics
read_constraints func
set_flow_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The mode pins are constant under case analysis, and buffer_ports and
# repair_design leave constant nets alone. They are freed until repair is
# done, since test_mode and scan_en reach every clock gate and scan flop and
# need their port buffers and buffer trees like any other input.
set mode_pins [get_ports {test_mode scan_en}]
unset_case_analysis $mode_pins

# Every port that switches gets its own buffer
buffer_ports -inputs -outputs

# A 1024-word read leaves about 1.7 ns for wire and skew, so each SRAM's
# capture flip-flops are placed at its pins before anything else: in pin
# order along the nearest free rows, held there and kept at their size
# until legalization, since resizing them in place would make overlaps.
# The tie cells that serve only this macro's pins join them. Left to the
# placer, CS_V's went to S, and their nets had to climb VW into the pocket.
# A tie cell shared by pins of several macros is split into one for each
# macro, since a shared one left one store's pins wired round the column
set macro_ties 0
foreach tie [$block getInsts] {
  set master [$tie getMaster]
  if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  set port [expr {[$master getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
  set net [[$tie findITerm $port] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set by_macro [dict create]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend by_macro [$iterm getInst] $iterm
    }
  }
  set others [expr {[llength [$net getITerms]] - 1 - [llength [concat {*}[dict values $by_macro]]]}]
  if {[dict size $by_macro] + ($others > 0) < 2} {
    continue
  }
  foreach macro [lrange [dict keys $by_macro] [expr {$others > 0 ? 0 : 1}] end] {
    set name [$tie getName]_[incr macro_ties]
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    [$copy findITerm $port] connect $copy_net
    foreach iterm [dict get $by_macro $macro] {
      $iterm disconnect
      $iterm connect $copy_net
    }
  }
}
puts "tie cells added so that each serves one macro: $macro_ties"

set captures {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set bbox [$macro getBBox]
  set flops {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
      foreach load [[$iterm getNet] getITerms] {
        set flop [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [string match "*.rdata*" [$flop getName]]} {
          lappend flops [list [[$iterm getBBox] xMin] $flop]
        }
      }
      continue
    }
    set others [lmap other [[$iterm getNet] getITerms] {expr {[$other getInst] eq $macro ? [continue] : [$other getInst]}}]
    if {[llength $others] == 1 && [[[lindex $others 0] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}
        && [lsearch -exact -index 1 $flops [lindex $others 0]] < 0} {
      lappend flops [list [[$iterm getBBox] xMin] [lindex $others 0]]
    }
  }

  # Rows beside the pin edge, nearest first
  set pins_south [expr {[$macro getOrient] eq "R0"}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [$bbox xMin] || [$box xMin] >= [$bbox xMax]} {
      continue
    }
    set distance [expr {$pins_south ? [$bbox yMin] - [$box yMax] : [$box yMin] - [$bbox yMax]}]
    if {$distance >= 0 && $distance < [ord::microns_to_dbu 30.0]} {
      lappend rows [list $distance $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]

  set site [[lindex $rows 0 1] getSpacing]
  set index 0
  set cursor -1
  foreach entry [lsort -integer -index 0 $flops] {
    lassign $entry pin_x flop
    set width [[$flop getMaster] getWidth]
    while {1} {
      if {$index >= [llength $rows]} {
        error "no room for the capture flip-flops of [$macro getName]"
      }
      set row [lindex $rows $index 1]
      set origin [lindex [$row getOrigin] 0]
      set end [expr {min([[$row getBBox] xMax], [$bbox xMax])}]
      if {$cursor < 0} {
        set cursor [expr {max($origin, [$bbox xMin])}]
      }
      set x [expr {max($cursor, $pin_x - $width / 2)}]
      set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
      if {$x + $width <= $end} {
        break
      }
      incr index
      set cursor -1
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x [lindex [$row getOrigin] 1]
    $flop setPlacementStatus FIRM
    $flop setDoNotTouch 1
    lappend captures $flop
    set cursor [expr {$x + $width}]
  }
}

# The coefficient stores' shared write port, and the read requests that
# share its address pins, drive CS_H's pins in S and CS_V's in the pocket.
# The only place that reaches both without going round one of the stores
# is the pocket's mouth in VW, so those registers are placed there first,
# a cell's width apart in the rows beside the pocket, and held there until
# legalization. Left to the placer, a third of them went to S and a
# third into the pocket. (The placer's own regions diverged here.)
set store_h [lindex [lmap inst [$block getInsts] {expr {[string match *.u_cs_h.u_macro [$inst getName]] ? $inst : [continue]}}] 0]
set store_v [lindex [lmap inst [$block getInsts] {expr {[string match *.u_cs_v.u_macro [$inst getName]] ? $inst : [continue]}}] 0]
set mouth_west [expr {[[$store_h getBBox] xMax] + [ord::microns_to_dbu 2.0]}]
set mouth_east [expr {$mouth_west + [ord::microns_to_dbu 125.0]}]
set mouth_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $mouth_east && [$box xMax] > $mouth_west
      && [$box yMin] >= [[$store_h getBBox] yMin] && [$box yMax] <= [[$store_v getBBox] yMin]} {
    lappend mouth_rows [list [$box yMin] $row]
  }
}
set mouth_rows [lsort -integer -index 0 $mouth_rows]
set port_registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lmap inst [$block getInsts] {
  expr {[regexp {^u_config\.(cs_|csh_req_|csv_req_)} [$inst getName]] ? $inst : [continue]}
}]]
set index 0
set cursor -1
foreach flop $port_registers {
  set width [[$flop getMaster] getWidth]
  while {1} {
    if {$index >= [llength $mouth_rows]} {
      error "no room for the write port's registers at the pocket's mouth"
    }
    set row [lindex $mouth_rows $index 1]
    set site [$row getSpacing]
    set origin [lindex [$row getOrigin] 0]
    set end [expr {min([[$row getBBox] xMax], $mouth_east)}]
    if {$cursor < 0} {
      set cursor [expr {max($origin, $mouth_west)}]
    }
    set x [expr {$origin + (($cursor - $origin + $site - 1) / $site) * $site}]
    if {$x + $width <= $end} {
      break
    }
    incr index
    set cursor -1
  }
  $flop setOrient [$row getOrient]
  $flop setLocation $x [lindex [$row getOrigin] 1]
  $flop setPlacementStatus FIRM
  set cursor [expr {$x + 2 * $width}]
}
puts "write port registers placed at the pocket's mouth: [llength $port_registers] in [expr {$index + 1}] rows"

# The placer counts halos, blockages and pin area as used, which puts its
# own utilization near 64%, so the target density sits just above that. The
# cells then spread evenly over S, C1, C2, VW, VE and the pocket.
set density 0.65
global_placement -timing_driven -density $density
estimate_parasitics -placement

repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $mode_pins
puts "cells moved off the macros: [move_off_macros]"
foreach flop $port_registers {
  $flop setPlacementStatus PLACED
}

detailed_placement
foreach flop $captures {
  $flop setDoNotTouch 0
  $flop setPlacementStatus PLACED
}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

save_stage place

# Timing at the slow corner with wire estimates
set reports $build/place
report_wns -max > $reports/timing.rpt
report_tns -max >> $reports/timing.rpt
report_wns -min >> $reports/timing.rpt
report_tns -min >> $reports/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 20 -format end >> $reports/timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/paths.rpt

# Read path of each SRAM, from its clock through its data outputs
set sram_report [open $reports/sram.rpt w]
puts $sram_report [format "%-36s %10s  %s" macro "slack_ns" endpoint]
foreach inst [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
  set ends [find_timing_paths -scenes slow -through [get_pins $inst/A_DOUT*] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no read path found through $inst"
  }
  set end [lindex $ends 0]
  puts $sram_report [format "%-36s %10.3f  %s" $inst [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
}
close $sram_report
