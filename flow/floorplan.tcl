# Floorplan: outline, macros, keep-outs and pins
source flow/common.tcl

read_physical_libraries
read_timing_libraries
read_verilog $build/synth/$design.v
link_design $design
set block [ord::get_db_block]

# Outline, 1.6:1. The core gives the cells after scan replacement 52% of
# the area that the macros leave. The margin between die and core keeps
# the rails and the macro straps off the die edge, where pdngen would make
# pins of them. It is a whole number of sites and rows, since the core's
# corner is snapped to that grid.
set core_width 2613.12
set core_height 1632.96
set margin_x 4.80
set margin_y 3.78
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Macro columns, flush with the west and east edges
set macro_width 784.48
set channel_width [expr {($core_width - 3 * $macro_width) / 2}]
set west_x $margin_x
set middle_x [expr {$margin_x + $macro_width + $channel_width}]
set east_x [expr {$margin_x + $core_width - $macro_width}]

# Macro rows from south to north. Channels S, C2 and C1 are given in rows
# of 3.78 um, counted from the first whole row above the macros below.
set row_height 3.78
set line_height 336.46
set bank_height 191.34
set store_height 64.36
set south_rows 42
set lower_rows 29
set upper_rows 28

proc next_row {y} {
  global row_height margin_y
  return [expr {$margin_y + ceil(($y - $margin_y) / $row_height - 1e-9) * $row_height}]
}

set row_e [expr {$margin_y + $south_rows * $row_height}]
set row_d [expr {$row_e + $bank_height}]
set row_c [expr {[next_row [expr {$row_d + $bank_height}]] + $lower_rows * $row_height}]
set row_b [expr {$row_c + $bank_height}]
set row_a [expr {[next_row [expr {$row_b + $line_height}]] + $upper_rows * $row_height}]
if {$row_a + $line_height > $margin_y + $core_height} {
  error "macro rows need [expr {$row_a + $line_height}] um of height"
}

# The coefficient stores share row E's west slot, CS_V above CS_H, with a
# 60 um channel between them for CS_V's port.
set store_channel 60.0
set store_h $row_e
set store_v [expr {$row_e + $store_height + $store_channel}]

# Placement by instance name. Pins face the channels: R0 puts them on the
# south edge and MX on the north edge.
set placement [list \
  u_lb_t0  $west_x   $row_a   R0 \
  u_lb_t1  $middle_x $row_a   R0 \
  u_lb_t2  $east_x   $row_a   R0 \
  u_lb_p0  $west_x   $row_b   MX \
  u_lb_c   $middle_x $row_b   MX \
  u_lb_p1  $east_x   $row_b   MX \
  u_acc_0e $west_x   $row_c   R0 \
  u_acc_1e $middle_x $row_c   R0 \
  u_acc_2e $east_x   $row_c   R0 \
  u_acc_0o $west_x   $row_d   MX \
  u_acc_1o $middle_x $row_d   MX \
  u_acc_2o $east_x   $row_d   MX \
  u_cs_v   $west_x   $store_v R0 \
  u_cs_h   $west_x   $store_h R0 \
  u_tb_0   $middle_x $row_e   R0 \
  u_tb_1   $east_x   $row_e   R0 \
]

foreach {wrapper x y orientation} $placement {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*.$wrapper.u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $wrapper: [llength $found] instances found"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

# Rows around the macros. The halo on the pin edges leaves the macro's
# pins some room, and the sides need only a small one.
cut_rows -halo_width_x 2.0 -halo_width_y 4.0

# Revision B's band along the south edge: no cells here in revision A.
# Its Metal3 and Metal5 blockages follow the power grid.
set band_height 18.90
odb::dbBlockage_create $block \
  [ord::microns_to_dbu $margin_x] [ord::microns_to_dbu $margin_y] \
  [ord::microns_to_dbu [expr {$margin_x + $core_width}]] [ord::microns_to_dbu [expr {$margin_y + $band_height}]]

# Mouths of the vertical channels, where they open into S, C2 and C1. Soft
# blockages keep the placer from crowding the routes that turn there.
set mouth_depth 15.12
set segments [list \
  $row_e [expr {$row_d + $bank_height}] \
  $row_c [expr {$row_b + $line_height}] \
  $row_a [expr {$row_a + $line_height}] \
]
foreach x [list [expr {$west_x + $macro_width}] [expr {$middle_x + $macro_width}]] {
  foreach {bottom top} $segments {
    foreach {y1 y2} [list $bottom [expr {$bottom + $mouth_depth}] [expr {$top - $mouth_depth}] $top] {
      set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $x] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu [expr {$x + $channel_width}]] [ord::microns_to_dbu $y2]]
      $blockage setSoft
    }
  }
}

# The pocket between the coefficient stores opens only to the east, into
# VW, so a cell placed deep inside it reaches S or C2 through that mouth
# by a detour of up to 1.6 mm. Global routing overflowed there and across
# both stores. The pocket therefore keeps only its two rows under CS_V, for
# that store's port, and the rows below are blocked.
set pocket_top [expr {$margin_y + floor(($store_v - 4.0 - $margin_y) / $row_height) * $row_height - 2 * $row_height}]
odb::dbBlockage_create $block \
  [ord::microns_to_dbu $west_x] [ord::microns_to_dbu [expr {$store_h + $store_height}]] \
  [ord::microns_to_dbu [expr {$west_x + $macro_width}]] [ord::microns_to_dbu $pocket_top]

# Pins. South, west to east: revision B's reserve, video in, AXI4, tile
# stream. North: clocks, resets, test and status over the middle column.
set pin_pitch 2.40
set pin_size {0.20 1.00}

proc place_pin_row {names edge start} {
  global pin_pitch pin_size die_height
  set y [expr {$edge eq "south" ? 0.0 : $die_height}]
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size $pin_size -force_to_die_boundary -placed_status
    set x [expr {$x + $pin_pitch}]
  }
  return $x
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set video_pins [bus vid_data 20]
set axi_pins [concat \
  [bus axi_arid 4] [bus axi_araddr 32] [bus axi_arlen 8] [bus axi_arsize 3] \
  [bus axi_arburst 2] [bus axi_arcache 4] [bus axi_arprot 3] axi_arvalid axi_arready \
  [bus axi_rid 4] [bus axi_rdata 64] [bus axi_rresp 2] axi_rlast axi_rvalid axi_rready]
set tile_pins [concat [bus tile_tdata 64] tile_tvalid tile_tlast tile_tuser tile_tready]
set north_pins [concat \
  [bus scan_in 8] test_mode scan_en rst_n clk vid_clk vid_rst_n \
  stat_fifo_overflow stat_tile_drop stat_late_fetch stat_axi_error stat_bad_packet \
  [bus scan_out 8]]

# The AXI4 group is centered on VW, which the R data climbs to C1. The
# west end up to the video pins stays free for revision B's tile pins.
set axi_start [expr {$west_x + $macro_width + $channel_width / 2 - [llength $axi_pins] * $pin_pitch / 2}]
set axi_start [expr {round($axi_start / 0.48) * 0.48}]
set video_start [expr {$axi_start - ([llength $video_pins] + 4) * $pin_pitch}]
set tile_start [expr {$margin_x + $core_width - 48.0 - [llength $tile_pins] * $pin_pitch}]
set tile_start [expr {round($tile_start / 0.48) * 0.48}]
set north_start [expr {round(($die_width - [llength $north_pins] * $pin_pitch) / 2 / 0.48) * 0.48}]

place_pin_row $video_pins south $video_start
place_pin_row $axi_pins south $axi_start
place_pin_row $tile_pins south $tile_start
place_pin_row $north_pins north $north_start

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place in the floorplan"
  }
}

# Synthesis buffers go, since placement buffers by distance. Synthesis left
# one cell for each constant, and its loads are shared out again: eight
# neighbouring pins of one macro, or eight flip-flop pins in name order so
# that they belong to one register, to each tie cell. Every port gets its
# own, since its wire runs to the die edge. Repair leaves constant nets
# alone, so these groups must be short by construction.
remove_buffers

foreach {master port prefix} {sg13g2_tiehi L_HI tie_high sg13g2_tielo L_LO tie_low} {
  set loads {}
  set old {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst} {
        continue
      }
      if {[[$load getMaster] isBlock]} {
        set key [format "macro %s %010d" [$load getName] [[$iterm getBBox] xMin]]
        lappend loads [list $key [$load getName] $iterm]
      } else {
        lappend loads [list "pin [$load getName]/[[$iterm getMTerm] getName]" cells $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads [list "port [$bterm getName]" [$bterm getName] $bterm]
    }
    lappend old $inst $net
  }

  set groups {}
  set group {}
  set owner ""
  foreach load [lsort -index 0 $loads] {
    lassign $load key load_owner term
    if {[llength $group] == 8 || ($load_owner ne $owner && [llength $group])} {
      lappend groups $group
      set group {}
    }
    lappend group $term
    set owner $load_owner
  }
  if {[llength $group]} {
    lappend groups $group
  }

  set count [tie_groups $master $port $groups $prefix]
  foreach {inst net} $old {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  puts "$master: [llength $loads] loads on $count cells"
}

save_stage floorplan
