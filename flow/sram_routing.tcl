# The SRAM macros as the global router sees them, and the router's gcell
# grid, shared by the global-routing and ECO stages.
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
