# The SRAM macros as the global router sees them, the router's gcell grid
# and the guide edit at the R0 pin edges, shared by the global-routing, ECO
# and antenna stages.
#
# The router's gcell is 7.2 um square (15 Metal4 tracks of 0.48 um), and
# its grid starts at gcell_origin_y. The router writes the grid to the
# database without that origin, and the detailed router takes its gcells
# from the database: up to the eighth sign-off run each guide therefore
# spread over two gcell rows of the detailed router's grid, and the guides
# of the R0 macros' pin-edge rows reached 10 to 12 um into the macros
# (runs/ninth_signoff.rst). align_gcell_grid writes the grid that the
# router used.
set gcell_size [ord::microns_to_dbu 7.2]
set gcell_origin_y [ord::microns_to_dbu 2.4]

# The router's -grid_origin, in database units
proc route_grid_origin {} {
  return [list 0 $::gcell_origin_y]
}

proc align_gcell_grid {} {
  global gcell_size gcell_origin_y
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "no gcell grid in the database after global routing"
  }
  set die [$block getDieArea]
  $grid resetGrid
  $grid addGridPatternX 0 [expr {[$die xMax] / $gcell_size + 1}] $gcell_size
  $grid addGridPatternY $gcell_origin_y [expr {([$die yMax] - $gcell_origin_y) / $gcell_size + 1}] $gcell_size
  puts "gcell grid: Y from [ord::dbu_to_microns $gcell_origin_y] um, X from 0, [ord::dbu_to_microns $gcell_size] um"
}

# The gcell row that holds a macro's pins: its lower and upper edges.
proc pin_edge_row {inst} {
  global gcell_size gcell_origin_y
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set edge [$box yMin]
  } else {
    set edge [$box yMax]
  }
  set low [expr {$gcell_origin_y + int(floor(double($edge - $gcell_origin_y) / $gcell_size)) * $gcell_size}]
  return [list $low [expr {$low + $gcell_size}]]
}

# The router closes the layer above every obstruction of a BLOCK master, so
# the SRAMs' Metal4 obstructions shut Metal5 over them, although the macros
# leave it free, and every east-west net went round a macro column. While
# the router runs, the SRAM masters read as CORE, whose obstructions close
# only their own layer, and sram_route_begin adds two kinds of Metal4
# obstruction of our own:
#  - a cover of the macro beyond the gcell row that holds its pins, since
#    the router does not count the supply bars (pins of VDD! and VSS!) that
#    fill the gaps between the macro's obstructions; the cover leaves out
#    that gcell row, since the router would otherwise close every way out
#    of the pins;
#  - in that row, a copy of each supply bar's part inside it, so that the
#    router counts there only the Metal4 tracks that the bars leave. Up to
#    the eighth sign-off run it counted all of them, and the detailed
#    router's Metal4 shorts to the bars lay at the R0 pin edges.
# sram_route_end removes both and gives the masters back their type.
set sram_masters {}
set sram_obstructions {}

proc sram_masters_as {type} {
  foreach master $::sram_masters {
    $master setType $type
  }
}

proc sram_route_begin {} {
  global sram_masters sram_obstructions
  set block [ord::get_db_block]
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  set sram_masters {}
  set sram_obstructions {}
  set bars 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {$master ni $sram_masters} {
      lappend sram_masters $master
    }
    set box [$inst getBBox]
    lassign [pin_edge_row $inst] row_low row_high
    set mirrored [expr {[$inst getOrient] ne "R0"}]
    if {$mirrored} {
      lappend sram_obstructions [odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] $row_low]
      set keep_low $row_low
      set keep_high [$box yMax]
    } else {
      lappend sram_obstructions [odb::dbObstruction_create $block $metal4 [$box xMin] $row_high [$box xMax] [$box yMax]]
      set keep_low [$box yMin]
      set keep_high $row_high
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne $metal4} {
            continue
          }
          set x1 [expr {[$box xMin] + [$shape xMin]}]
          set x2 [expr {[$box xMin] + [$shape xMax]}]
          if {$mirrored} {
            set y1 [expr {[$box yMax] - [$shape yMax]}]
            set y2 [expr {[$box yMax] - [$shape yMin]}]
          } else {
            set y1 [expr {[$box yMin] + [$shape yMin]}]
            set y2 [expr {[$box yMin] + [$shape yMax]}]
          }
          set y1 [expr {max($y1, $keep_low)}]
          set y2 [expr {min($y2, $keep_high)}]
          if {$y2 > $y1} {
            lappend sram_obstructions [odb::dbObstruction_create $block $metal4 $x1 $y1 $x2 $y2]
            incr bars
          }
        }
      }
    }
  }
  puts "SRAM covers: [llength $sram_masters] masters, $bars supply bar parts in the pin-edge rows"
}

proc sram_route_end {} {
  global sram_obstructions
  sram_masters_as BLOCK
  foreach obstruction $sram_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set sram_obstructions {}
}

# Guides of one net as a list of {layer via_layer x1 y1 x2 y2 to_term
# jumper}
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

# Via stacks out of the R0 macros, an edit of the global router's guides
# made before detailed routing in the global-routing, ECO and antenna
# stages. Over an SRAM, Metal4 is supply bars and obstructions, so a net
# that climbs from the channel on Metal4 to Metal5 must take its via below
# the macro's edge. The global router counts Metal4 capacity on the edge
# between the pin-edge gcell row and the first row inside the macro, and
# gives such nets a Metal4 guide into that row with their Metal5 guide
# there; the detailed router then jogs through Metal4 over the macro and
# shorts it to a bar (u_fetch.back_buf[1] in runs/twentieth_run.rst; the
# shorts of row C in the ninth sign-off run). For each such net the Metal4
# guides over the macro end at the via row's top, its Metal4 guides wholly
# over the macro move down into the via row, and each of its other guides
# there gets a copy that reaches down over the via row. On the ninth run's
# global route this took detailed routing from 11 markers to 9, row C's
# supply-bar shorts to none, with setup after detailed routing unchanged
# (runs/twenty_first_run.rst). A second call changes nothing. Returns the
# number of nets changed.
#
# A pin-edge row with less channel than thin_um beside the macro counts
# as over it, and the row below takes the vias: at the flow's grid origin
# of 2.4 um, row C's pin-edge row holds 0.12 um of channel, row A's 1.56
# um, row E's 1.74 um. over_rows is the number of gcell rows over the
# macro whose guides count; for a thin row the pin-edge row is the first
# of them. thin_copies gives a thin row's guides along the macro a copy
# over the row below. With 1 um and one row (runs/twenty_second_run.rst)
# two nets kept their via stacks over the macro: u_hscale.delay_word[0][164]
# in row E's pin-edge row, and stg_rdata[23], whose Metal5 guide lay in the
# second row over row C's edge (runs/twenty_fourth_run.rst). The third
# trial of runs/twenty_first_run.rst had these values with copies, and
# left only row A's Metal3 shorts, which the global-routing stage's
# Metal3 closure now takes away.
proc pin_edge_via_guides {{thin_um 2.4} {over_rows 2} {thin_copies 0}} {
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
    # A pin-edge row with under thin_um of channel leaves no room for the
    # via stacks: the row below takes them, and the pin-edge row counts as
    # over the macro.
    set thin [expr {[$box yMin] - $row_low < [ord::microns_to_dbu $thin_um]}]
    if {$thin} {
      set row_high $row_low
      set row_low [expr {$row_low - $gcell_size}]
    }
    lappend rows [list [$box xMin] [$box xMax] $row_low $row_high [expr {$row_high + $over_rows * $gcell_size}] $thin]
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
      if {$thin && $thin_copies} {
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
        # A Metal4 guide wholly over the macro moves down into the via
        # row, where the net's via stack between Metal3 and Metal5 then
        # lies. Dropped outright, it left a net whose Metal4 guides were
        # all via stacks over the macro with none, and the detailed router
        # stopped on its unconnected guides (DRT-0218 on the tie nets of
        # row C's BM pins, runs/twenty_fourth_run.rst).
        if {$over && $layer eq $metal4 && $x1 >= $mx1 && $x2 <= $mx2} {
          set moved [list $layer $via_layer $x1 $low $x2 $edge $to_term $jumper]
          if {$moved ni $guides && $moved ni $next} {
            lappend next $moved
          }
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

# The summed width and height of a list of guides
proc guide_extent {guides} {
  set extent 0
  foreach entry $guides {
    lassign $entry layer via_layer x1 y1 x2 y2
    incr extent [expr {$x2 - $x1 + $y2 - $y1}]
  }
  return $extent
}

# A list of guides extended to every pin of the net, or an empty list
# when a pin lies more than eight gcells from them. A resized cell's pins
# shift by a few um and often into the next gcell; such a pin gets guides
# on Metal1 to Metal3 over the three by three gcells round it. A cell that
# detailed placement moved further (in the thirty-seventh run's ECO,
# resized gates 11 to 34 um from their old pins) gets a bridge as well:
# Metal3 along its gcell row and Metal2 along the column of the nearest
# old guide, with via guides at the corner and up to that guide's layer.
proc guides_to_pins {net guides} {
  set gcell [ord::microns_to_dbu 7.2]
  set reach [expr {8 * $gcell}]
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set tech [ord::get_db_tech]
  set layers {}
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    lappend layers [$tech findLayer $name]
  }
  set patches {}
  foreach point $points {
    lassign $point x y
    set inside 0
    set nearest {}
    set distance -1
    foreach entry $guides {
      lassign $entry layer via_layer x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set inside 1
        break
      }
      set dx [expr {max($x1 - $x, 0, $x - $x2)}]
      set dy [expr {max($y1 - $y, 0, $y - $y2)}]
      if {$distance < 0 || $dx + $dy < $distance} {
        set distance [expr {$dx + $dy}]
        set nearest [list $layer [expr {min(max($x, $x1), $x2)}] [expr {min(max($y, $y1), $y2)}]]
      }
    }
    if {$inside} {
      continue
    }
    if {$distance < 0 || $distance > $reach} {
      return {}
    }
    set gx [expr {$x / $gcell * $gcell}]
    set gy [expr {$::gcell_origin_y + ($y - $::gcell_origin_y) / $gcell * $gcell}]
    foreach {name via to_term} {Metal1 Metal2 1 Metal2 Metal3 0 Metal3 Metal3 0} {
      lappend patches [list [$tech findLayer $name] [$tech findLayer $via] [expr {$gx - $gcell}] [expr {$gy - $gcell}] \
        [expr {$gx + 2 * $gcell}] [expr {$gy + 2 * $gcell}] $to_term 0]
    }
    if {$distance <= $gcell} {
      continue
    }
    # The bridge to the nearest old guide
    lassign $nearest layer qx qy
    set qx [expr {min(max($qx, 0), [[[ord::get_db_block] getDieArea] xMax] - 1)}]
    set hx [expr {$qx / $gcell * $gcell}]
    set hy [expr {$::gcell_origin_y + ($qy - $::gcell_origin_y) / $gcell * $gcell}]
    set metal2 [lindex $layers 1]
    set metal3 [lindex $layers 2]
    lappend patches [list $metal3 $metal3 [expr {min($gx, $hx)}] $gy [expr {max($gx, $hx) + $gcell}] [expr {$gy + $gcell}] 0 0]
    lappend patches [list $metal2 $metal3 $hx $gy [expr {$hx + $gcell}] [expr {$gy + $gcell}] 0 0]
    lappend patches [list $metal2 $metal2 $hx [expr {min($gy, $hy)}] [expr {$hx + $gcell}] [expr {max($gy, $hy) + $gcell}] 0 0]
    set top [lsearch $layers $layer]
    if {$top == 0} {
      lappend patches [list [lindex $layers 0] $metal2 $hx $hy [expr {$hx + $gcell}] [expr {$hy + $gcell}] 0 0]
    }
    for {set level 1} {$level < $top} {incr level} {
      lappend patches [list [lindex $layers $level] [lindex $layers [expr {$level + 1}]] \
        $hx $hy [expr {$hx + $gcell}] [expr {$hy + $gcell}] 0 0]
    }
    if {$top > 1} {
      lappend patches [list $layer $layer $hx $hy [expr {$hx + $gcell}] [expr {$hy + $gcell}] 0 0]
    }
  }
  return [concat $guides $patches]
}
