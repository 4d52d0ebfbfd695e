# Metal2 and Metal4 use in the vertical channels VW and VE after global
# routing, from the route guides. Fails on overflow in either channel.
# CHANNEL_DB is the routed database, CHANNEL_GUIDES its guide file.

read_db $::env(CHANNEL_DB)
set block [ord::get_db_block]

# Global routing leaves this share of each layer to detailed routing, as
# flow/groute.tcl sets it
array set adjustment {Metal2 0.30 Metal4 0.10}
set pitch 0.48

proc macro_box {block wrapper} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*.$wrapper.u_macro" [$inst getName]]} {
      set bbox [$inst getBBox]
      return [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  }
  error "no macro $wrapper"
}

# Channel rectangles between the macro columns, C1 and C2 left out
set west [macro_box $block u_acc_0e]
set middle [macro_box $block u_acc_1e]
set east [macro_box $block u_acc_2e]
set spans [list \
  [lindex [macro_box $block u_tb_0] 1] [lindex [macro_box $block u_acc_1o] 3] \
  [lindex $middle 1] [lindex [macro_box $block u_lb_c] 3] \
  [lindex [macro_box $block u_lb_t1] 1] [lindex [macro_box $block u_lb_t1] 3]]
set channels [list \
  VW [lindex $west 2] [lindex $middle 0] \
  VE [lindex $middle 2] [lindex $east 0]]

# Gcell rows of the grid that the router wrote to the database. The
# guides' own widths don't give it: the last column at the die's east
# edge is a narrow one.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "no gcell grid in $::env(CHANNEL_DB)"
}
set grid_y [$grid getGridY]
if {[llength $grid_y] < 3} {
  error "gcell grid of $::env(CHANNEL_DB) has [llength $grid_y] rows"
}
set origin [lindex $grid_y 0]
set gcell [expr {[lindex $grid_y 1] - $origin}]

# Guides: one box per layer and stretch of gcells, per net
set file [open $::env(CHANNEL_GUIDES)]
set net ""
array set used {}
while {[gets $file line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] == 1 && $line ni {( )}} {
    set net $line
    continue
  }
  if {[llength $fields] != 5} {
    continue
  }
  lassign $fields x1 y1 x2 y2 layer
  if {$layer ni {Metal2 Metal4}} {
    continue
  }
  lappend boxes($layer) [list $net $x1 $y1 $x2 $y2]
}
close $file
if {![info exists boxes(Metal2)]} {
  error "no guides read from $::env(CHANNEL_GUIDES)"
}

# Use of a gcell row: the nets with a guide in it on that layer
set failed 0
puts [format "%-8s %-7s %7s %8s %7s %7s %10s %9s" channel layer tracks capacity peak "peak %" "mean %" overflow]
foreach {channel x1 x2} $channels {
  set tracks [expr {int(floor([ord::dbu_to_microns [expr {$x2 - $x1}]] / $pitch))}]
  foreach layer {Metal2 Metal4} {
    set capacity [expr {int(floor($tracks * (1 - $adjustment($layer))))}]
    array unset nets
    foreach box $boxes($layer) {
      lassign $box net bx1 by1 bx2 by2
      if {$bx2 <= $x1 || $bx1 >= $x2} {
        continue
      }
      foreach {bottom top} $spans {
        set low [expr {max($by1, $bottom)}]
        set high [expr {min($by2, $top)}]
        if {$high <= $low} {
          continue
        }
        set first [expr {($low - $origin) / $gcell}]
        set last [expr {($high - 1 - $origin) / $gcell}]
        for {set row $first} {$row <= $last} {incr row} {
          set nets($row,$net) 1
        }
      }
    }
    array unset count
    foreach key [array names nets] {
      incr count([lindex [split $key ,] 0])
    }
    set rows 0
    foreach {bottom top} $spans {
      incr rows [expr {($top - 1 - $origin) / $gcell - ($bottom - $origin) / $gcell + 1}]
    }
    set peak 0
    set total 0
    set overflow 0
    foreach row [array names count] {
      set peak [expr {max($peak, $count($row))}]
      incr total $count($row)
      incr overflow [expr {max(0, $count($row) - $capacity)}]
    }
    if {$overflow} {
      set failed 1
    }
    puts [format "%-8s %-7s %7d %8d %7d %6.1f%% %9.1f%% %9d" $channel $layer $tracks $capacity $peak \
      [expr {100.0 * $peak / $tracks}] [expr {100.0 * $total / $rows / $tracks}] $overflow]
  }
}
puts [format "gcell %.2f um; use is the nets with a guide in a gcell row of the channel, capacity the tracks less %.0f%% (Metal2) and %.0f%% (Metal4)" \
  [ord::dbu_to_microns $gcell] [expr {100 * $adjustment(Metal2)}] [expr {100 * $adjustment(Metal4)}]]
exit $failed
