# Holds the placed design and the flow's settings to the floorplan targets
# Databases: CHECK_SCAN_DB (after scan replacement), CHECK_PLACE_DB (placed),
# CHECK_STITCH_DB (scan chains stitched)

set failures 0
set items 0

proc item {ok name detail} {
  global failures items
  incr items
  if {!$ok} {
    incr failures
  }
  puts [format "  %-5s %-24s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set w [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set h [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [expr {$w > 0 && $h > 0 ? double($w) * $h : 0.0}]
}

proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
  }
  return $area
}

# Utilization after scan replacement: cell area over the core less the macros
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $::env(CHECK_SCAN_DB)
set block [[$scan_db getChip] getBlock]
set core [box [$block getCoreArea]]
set core_area [overlap $core $core]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [overlap [box [$inst getBBox]] $core]}]
  }
}
set utilization [expr {100.0 * [cell_area $block] / ($core_area - $macro_area)}]

puts "floorplan check: $::env(CHECK_PLACE_DB)"
item [expr {$utilization >= 50.0 && $utilization <= 54.0}] utilization \
  [format "%.1f%% of the free core after scan replacement (50 to 54)" $utilization]

read_db $::env(CHECK_PLACE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [box [$block getCoreArea]]
lassign $core core_x1 core_y1 core_x2 core_y2
set die [box [$block getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2

# Macros by the name of their wrapper, with their planned orientation
set planned {
  u_lb_t0 R0 u_lb_t1 R0 u_lb_t2 R0
  u_lb_p0 MX u_lb_c MX u_lb_p1 MX
  u_acc_0e R0 u_acc_1e R0 u_acc_2e R0
  u_acc_0o MX u_acc_1o MX u_acc_2o MX
  u_cs_v R0 u_cs_h R0 u_tb_0 R0 u_tb_1 R0
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
item [expr {[llength $macros] == 16}] "macro count" "[llength $macros] of 16"

set grid [expr {round([$tech getManufacturingGrid])}]
foreach {wrapper orientation} $planned {
  set found [lsearch -all -inline -glob [lmap m $macros {$m getName}] "*.$wrapper.u_macro"]
  if {[llength $found] != 1} {
    item 0 "macro $wrapper" "[llength $found] instances"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  set place($wrapper) [box [$inst getBBox]]
  lassign $place($wrapper) x1 y1 x2 y2
  set legal [expr {$x1 >= $core_x1 && $y1 >= $core_y1 && $x2 <= $core_x2 && $y2 <= $core_y2
    && $x1 % $grid == 0 && $y1 % $grid == 0 && [$inst getPlacementStatus] in {FIRM LOCKED}}]
  item [expr {$legal && [$inst getOrient] eq $orientation}] "macro $wrapper" \
    [format "%s at (%.2f, %.2f), %s" [$inst getOrient] [um $x1] [um $y1] [$inst getPlacementStatus]]
}

set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    if {[overlap [box [[lindex $macros $i] getBBox]] [box [[lindex $macros $j] getBBox]]] > 0} {
      incr overlaps
    }
  }
}
item [expr {$overlaps == 0}] "macro overlaps" "$overlaps pairs"

if {[array size place] != 16} {
  puts "floorplan check: $failures of $items items failed, and the channels could not be found"
  exit 1
}

# Columns flush with the core's west and east edges
set west [lindex $place(u_cs_h) 2]
set middle [lindex $place(u_tb_0) 0]
set middle_east [lindex $place(u_tb_0) 2]
set east [lindex $place(u_tb_1) 0]
item [expr {[lindex $place(u_lb_t0) 0] == $core_x1 && [lindex $place(u_lb_t2) 2] == $core_x2}] "columns flush" \
  [format "west column at %.2f, east column ends at %.2f" [um [lindex $place(u_lb_t0) 0]] [um [lindex $place(u_lb_t2) 2]]]

# Each pin edge faces a channel: 10 um in front of it is free of macros
set depth [ord::microns_to_dbu 10.0]
foreach {wrapper orientation} $planned {
  lassign $place($wrapper) x1 y1 x2 y2
  set front [expr {$orientation eq "R0" ? [list $x1 [expr {$y1 - $depth}] $x2 $y1] : [list $x1 $y2 $x2 [expr {$y2 + $depth}]]}]
  set blocked [expr {[lindex $front 1] < $core_y1 || [lindex $front 3] > $core_y2}]
  foreach other $macros {
    if {[overlap $front [box [$other getBBox]]] > 0} {
      set blocked 1
    }
  }
  if {$blocked} {
    item 0 "pin edge $wrapper" "faces a macro or the core edge"
  }
}

# Revision B's band, and the channels between the macro rows
set band_height [ord::microns_to_dbu 18.90]
set band [list $core_x1 $core_y1 $core_x2 [expr {$core_y1 + $band_height}]]
set channels [dict create \
  S [list [list $core_x1 [lindex $band 3] $core_x2 [lindex $place(u_tb_0) 1]]] \
  C2 [list [list $core_x1 [lindex $place(u_acc_1o) 3] $core_x2 [lindex $place(u_acc_1e) 1]]] \
  C1 [list [list $core_x1 [lindex $place(u_lb_c) 3] $core_x2 [lindex $place(u_lb_t1) 1]]] \
  pocket [list [list $core_x1 [lindex $place(u_cs_h) 3] $west [lindex $place(u_cs_v) 1]]] \
]
foreach {name x1 x2} [list VW $west $middle VE $middle_east $east] {
  dict set channels $name [list \
    [list $x1 [lindex $place(u_tb_0) 1] $x2 [lindex $place(u_acc_1o) 3]] \
    [list $x1 [lindex $place(u_acc_1e) 1] $x2 [lindex $place(u_lb_c) 3]] \
    [list $x1 [lindex $place(u_lb_t1) 1] $x2 [lindex $place(u_lb_t1) 3]]]
}

# Cell density of each channel: cell area over the channel's rectangle
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells [box [$inst getBBox]]
  }
}
dict for {name rectangles} $channels {
  set used 0.0
  set area 0.0
  foreach rectangle $rectangles {
    set area [expr {$area + [overlap $rectangle $rectangle]}]
    foreach cell $cells {
      set used [expr {$used + [overlap $cell $rectangle]}]
    }
  }
  if {$area <= 0} {
    item 0 "density $name" "the channel has no area between its macros"
    continue
  }
  set density [expr {100.0 * $used / $area}]
  item [expr {$density <= 65.0}] "density $name" [format "%.1f%% of %.0f um2 (at most 65)" $density [expr {$area / 1e6}]]
}

# Keep-outs: nothing in the band or in a macro's halo
set in_band 0
set in_halo 0
set halo_x [ord::microns_to_dbu 1.9]
set halo_y [ord::microns_to_dbu 3.9]
set halos [lmap m $macros {
  lassign [box [$m getBBox]] x1 y1 x2 y2
  list [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]
}]
foreach cell $cells {
  if {[overlap $cell $band] > 0} {
    incr in_band
  }
  foreach halo $halos {
    if {[overlap $cell $halo] > 0} {
      incr in_halo
    }
  }
}
item [expr {$in_band == 0}] "band cells" "$in_band cells in revision B's band"
item [expr {$in_halo == 0}] "macro halos" "$in_halo cells within a macro's halo"

set hard 0
set soft 0
foreach blockage [$block getBlockages] {
  set area [box [$blockage getBBox]]
  if {[$blockage isSoft]} {
    incr soft
  } elseif {[overlap $area $band] == [overlap $band $band]} {
    set hard 1
  }
}
item $hard "band blockage" "placement blockage over the whole band"
item [expr {$soft >= 12}] "mouth blockages" "$soft soft blockages at the channel mouths (12 planned)"

foreach layer {Metal3 Metal5} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[[$shape getTechLayer] getName] eq $layer && [overlap [box $shape] $band] == [overlap $band $band]} {
      set covered 1
    }
  }
  item $covered "band $layer" "routing blockage over the whole band"
}

# Grid layers and supply pins
set layers {}
set straps_in_band 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
      if {$layer eq "Metal5" && [$shape getWireShapeType] ne "DRCFILL" && [overlap [box $shape] $band] > 0} {
        incr straps_in_band
      }
    }
  }
}
set extra [lmap layer $layers {expr {$layer in {Metal1 Metal5 TopMetal1} ? [continue] : $layer}}]
item [expr {![llength $extra] && "TopMetal1" in $layers && "Metal5" in $layers}] "grid layers" "straps on [lsort $layers]"
item [expr {$straps_in_band == 0}] "band straps" "$straps_in_band Metal5 straps in revision B's band"

foreach net {VDD VSS} {
  set pin_layers {}
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
  item [expr {[llength $pin_layers] && [lsort -unique $pin_layers] eq "TopMetal1"}] "$net pins" \
    "[llength $pin_layers] shapes on [lsort -unique $pin_layers]"
}

# Every SRAM supply pin is reached by a Metal4 to Metal5 via of its net
set vias {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        lappend vias [list $net [box $shape]]
      }
    }
  }
}
set unconnected {}
foreach inst $macros {
  lassign [box [$inst getBBox]] origin_x origin_y top_x top_y
  set orientation [$inst getOrient]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    set found 0
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        # Macros stand in R0 or MX only, and MX mirrors the pin about the
        # macro's horizontal middle.
        if {$orientation eq "R0"} {
          set y1 [expr {$origin_y + [$shape yMin]}]
          set y2 [expr {$origin_y + [$shape yMax]}]
        } else {
          set y1 [expr {$top_y - [$shape yMax]}]
          set y2 [expr {$top_y - [$shape yMin]}]
        }
        set pin_box [list [expr {$origin_x + [$shape xMin]}] $y1 [expr {$origin_x + [$shape xMax]}] $y2]
        foreach via $vias {
          if {[lindex $via 0] eq $net && [overlap [lindex $via 1] $pin_box] > 0} {
            set found 1
            break
          }
        }
        if {$found} {
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {!$found} {
      lappend unconnected "[$inst getName]/[$mterm getName]"
    }
  }
}
item [expr {![llength $unconnected]}] "SRAM supply pins" \
  [expr {[llength $unconnected] ? "unconnected: [join $unconnected {, }]" : "all 48 reach the grid"}]

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
item [expr {$floating == 0}] "cell supply pins" "$floating supply pins on no net"

# Signal layers: pins, and the routing range kept in the database
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend pin_layers [[$shape getTechLayer] getName]
    }
  }
}
set pin_layers [lsort -unique $pin_layers]
item [expr {[llength $pin_layers] && ![llength [lmap l $pin_layers {expr {$l in {Metal2 Metal3 Metal4 Metal5} ? [continue] : $l}}]]}] \
  "pin layers" "signal pins on $pin_layers"
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
item [expr {$top eq "Metal5"}] "routing layers" "signals up to $top"

# Pin sides and order
proc pins {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set bbox [$bterm getBBox]
      lappend found [list [$bterm getName] [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
    }
  }
  return $found
}

set south {vid_data* axi_* tile_*}
set north {clk rst_n vid_clk vid_rst_n test_mode scan_en scan_in* scan_out* stat_*}
foreach {side patterns} [list south $south north $north] {
  set wrong {}
  foreach pattern $patterns {
    foreach pin [pins $block $pattern] {
      set y [lindex $pin 2]
      if {($side eq "south" && $y > $die_y1 + 1000) || ($side eq "north" && $y < $die_y2 - 1000)} {
        lappend wrong [lindex $pin 0]
      }
    }
  }
  item [expr {![llength $wrong]}] "$side pins" [expr {[llength $wrong] ? "off the edge: [lrange $wrong 0 5]" : "all on the $side edge"}]
}

# South order, west to east: reserve for revision B, video, AXI4, tile
set groups {}
foreach group {vid_data* axi_* tile_*} {
  set xs [lmap pin [pins $block $group] {lindex $pin 1}]
  lappend groups [list $group [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set ordered 1
for {set i 1} {$i < [llength $groups]} {incr i} {
  if {[lindex $groups $i 1] <= [lindex $groups [expr {$i - 1}] 2]} {
    set ordered 0
  }
}
item $ordered "south order" [join [lmap g $groups {format "%s %.0f-%.0f" {*}[lreplace $g 1 2 [um [lindex $g 1]] [um [lindex $g 2]]]}] ", "]
set reserve [um [expr {[lindex $groups 0 1] - $die_x1}]]
item [expr {$reserve >= 68 * 2.4}] "revision B reserve" [format "%.0f um free of pins at the west end (68 pins need 163)" $reserve]

set unordered {}
foreach bus {vid_data axi_araddr axi_rdata tile_tdata} {
  set last -1
  foreach pin [lsort -dictionary -index 0 [pins $block "$bus\\\[*"]] {
    if {[lindex $pin 1] <= $last} {
      lappend unordered $bus
      break
    }
    set last [lindex $pin 1]
  }
}
item [expr {![llength $unordered]}] "bus order" [expr {[llength $unordered] ? "bits out of order: $unordered" : "bit 0 at the west end of each bus"}]

set sides 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bbox [$bterm getBBox]
  if {[$bbox xMin] <= $die_x1 || [$bbox xMax] >= $die_x2} {
    incr sides
  }
}
item [expr {$sides == 0}] "west and east" "$sides pins on the west or east edge"

# Scan chains, traced from each scan_in port through buffers and flops to
# its scan_out port. Test time follows the longest chain, so the seven clk
# chains must lie within 10% of each other; the eighth holds all of
# vid_clk's flops, whatever their number.
set stitch_db [odb::dbDatabase_create]
odb::read_db $stitch_db $::env(CHECK_STITCH_DB)
set block [[$stitch_db getChip] getBlock]

# The next flop on a chain: the SCD load of a net, or of a net behind
# buffers that repair put on it. Returns the flop, "end" at the scan_out
# port, or "" where the chain breaks.
proc next_on_chain {net end depth} {
  if {[$end getNet] eq $net} {
    return end
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  if {$depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set found [next_on_chain [$other getNet] $end [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc chain_length {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set end [$block findBTerm "scan_out\[$index\]"]
  set flops 0
  while {1} {
    set next [next_on_chain $net $end 0]
    if {$next eq "end"} {
      return $flops
    }
    if {$next eq "" || [incr flops] > 100000} {
      error "chain $index breaks after $flops flops at net [$net getName]"
    }
    set net [[$next findITerm Q] getNet]
  }
}

set clk_chains {}
for {set index 0} {$index < 7} {incr index} {
  lappend clk_chains [chain_length $block $index]
}
set video_chain [chain_length $block 7]
set video_flops 0
set nets [list [[$block findBTerm vid_clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
      incr video_flops
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getMTerm] getName] ne "Q"} {
        lappend nets [$other getNet]
      }
    }
  }
}
set longest [tcl::mathfunc::max {*}$clk_chains]
set shortest [tcl::mathfunc::min {*}$clk_chains]
item [expr {$shortest >= 0.9 * $longest}] "clk scan chains" "seven chains of $shortest to $longest flops (within 10%)"
item [expr {$video_chain == $video_flops && $video_chain > 0}] "vid_clk scan chain" \
  "chain 7 holds $video_chain flops, of the $video_flops scan flops on vid_clk"

puts "floorplan check: $failures of $items items failed"
exit [expr {$failures ? 1 : 0}]
