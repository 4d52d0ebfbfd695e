# Guide edit that keeps via stacks out of the R0 macros, applied to a
# global-routing database for a trial (runs/twenty_first_run.rst). Not a
# check and not a stage of the flow: it reads a database, edits the guides
# and writes a new database, on which flow/droute.tcl can run.
#
#   VIA_GUIDES_DB      database to read (a groute stage)
#   VIA_GUIDES_OUT     database to write
#   VIA_GUIDES_THIN_UM a pin-edge gcell row with less channel beside the
#                      macro than this counts as over the macro (2.4)
#   VIA_GUIDES_COPIES  1 to give a thin pin-edge row's guides along the
#                      macro a copy over the row below too (1)
#
# Over an SRAM, Metal4 is supply bars and obstructions, so a net that
# climbs from the channel on Metal4 to Metal5 must take its via below the
# macro's edge. The global router counts Metal4 capacity on the edge
# between the pin-edge gcell row and the first row inside the macro, and
# gives such nets a Metal4 guide into that row with their Metal5 guide
# there; the detailed router then jogs through Metal4 over the macro and
# shorts it to a bar (u_fetch.back_buf[1] in runs/twentieth_run.rst). For
# each such net the Metal4 guides over the macro end at the via row's top,
# its Metal4 guides wholly in the two rows over the macro go, and each of
# its other guides there gets a copy that reaches down over the via row.
# A second call changes nothing.
source flow/common.tcl
read_db $::env(VIA_GUIDES_DB)
source flow/sram_routing.tcl
set thin_um [expr {[info exists ::env(VIA_GUIDES_THIN_UM)] ? $::env(VIA_GUIDES_THIN_UM) : 2.4}]
set thin_copies [expr {[info exists ::env(VIA_GUIDES_COPIES)] ? $::env(VIA_GUIDES_COPIES) : 1}]

proc guide_list {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isConnectedToTerm] [$guide isJumper]]
  }
  return $guides
}

# A list of guides written as the net's guides, in place of its own
proc set_guides {net guides} {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach entry $guides {
    lassign $entry layer via_layer x1 y1 x2 y2 to_term jumper
    set box [odb::Rect]
    $box init $x1 $y1 $x2 $y2
    set guide [odb::dbGuide_create $net $layer $via_layer $box false]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
}

proc pin_edge_via_guides {} {
  global gcell_size
  set block [ord::get_db_block]
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set rows {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {!([$master isBlock] || $master in $::sram_masters) || [$inst getOrient] ne "R0"} {
      continue
    }
    set box [$inst getBBox]
    lassign [pin_edge_row $inst] row_low row_high
    # A pin-edge row with under VIA_GUIDES_THIN_UM of channel leaves no
    # room for the via stacks: the row below takes them, and the pin-edge
    # row counts as over the macro.
    set thin [expr {[$box yMin] - $row_low < [ord::microns_to_dbu $::thin_um]}]
    if {$thin} {
      set row_high $row_low
      set row_low [expr {$row_low - $gcell_size}]
    }
    # Guides up to two rows over the macro count
    lappend rows [list [$box xMin] [$box xMax] $row_low $row_high [expr {$row_high + 2 * $gcell_size}] $thin]
  }
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set guides [guide_list $net]
    set edit 0
    foreach row $rows {
      lassign $row mx1 mx2 low edge top thin
      # A thin pin-edge row's guides along the macro get a copy over the
      # row below as well: such a row has room for only a few tracks
      # beside the macro, and the detailed router climbed over the macro
      # from there (net11062 on Metal3 along LB_T0 in the ninth run).
      if {$thin && $::thin_copies} {
        set next {}
        foreach entry $guides {
          lappend next $entry
          lassign $entry layer via_layer x1 y1 x2 y2 to_term jumper
          if {$layer ne $metal4 && $y1 >= $edge && $y2 <= $edge + $gcell_size && $x1 < $mx2 && $x2 > $mx1} {
            set copy [list $layer $via_layer $x1 $low $x2 $y2 $to_term $jumper]
            if {$copy ni $guides && $copy ni $next} {
              lappend next $copy
              set edit 1
            }
          }
        }
        set guides $next
      }
      # Metal4 guides over the macro that climb from the via row past its
      # top, where a Metal5 guide of the net lies over them
      set climbing {}
      foreach entry $guides {
        lassign $entry layer via_layer x1 y1 x2 y2
        if {$layer ne $metal4 || $x1 < $mx1 || $x2 > $mx2 || $y1 >= $edge || $y2 <= $edge} {
          continue
        }
        foreach other $guides {
          lassign $other layer5 via5 ox1 oy1 ox2 oy2
          if {$layer5 eq $metal5 && $oy1 >= $edge && $oy2 <= $top && $oy1 < $y2 && $ox1 < $x2 && $ox2 > $x1} {
            lappend climbing $entry
            break
          }
        }
      }
      if {![llength $climbing]} {
        continue
      }
      set edit 1
      set next {}
      foreach entry $guides {
        lassign $entry layer via_layer x1 y1 x2 y2 to_term jumper
        if {$entry in $climbing} {
          lappend next [list $layer $via_layer $x1 $y1 $x2 $edge $to_term $jumper]
          continue
        }
        set over [expr {$y1 >= $edge && $y2 <= $top && $x1 < $mx2 && $x2 > $mx1}]
        if {$over && $layer eq $metal4 && $x1 >= $mx1 && $x2 <= $mx2} {
          continue
        }
        lappend next $entry
        set copy [list $layer $via_layer $x1 $low $x2 $y2 $to_term $jumper]
        if {$over && $copy ni $guides && $copy ni $next} {
          lappend next $copy
        }
      }
      set guides $next
    }
    if {$edit} {
      set_guides $net $guides
      incr changed
    }
  }
  return $changed
}

set changed [pin_edge_via_guides]
puts "pin_edge_via_guides: $changed nets changed (thin rows under $thin_um um, copies $thin_copies)"
if {[pin_edge_via_guides]} {
  error "pin_edge_via_guides: a second call changed the guides again"
}
write_db $::env(VIA_GUIDES_OUT)
