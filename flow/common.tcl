# Libraries, corners and parasitics shared by the OpenROAD stages

set design mirbat_scl
set build $::env(BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

set_thread_count 8

proc read_physical_libraries {} {
  global kit macros
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
}

# Slow and fast corners, cells and SRAMs alike
proc read_timing_libraries {} {
  global kit macros
  define_corners slow fast
  read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro $macros {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
  }
}

proc open_stage {stage} {
  global build design
  read_db $build/$stage/$design.odb
  read_timing_libraries
}

proc save_stage {stage} {
  global build design
  file mkdir $build/$stage
  write_db $build/$stage/$design.odb.partial
  file rename -force $build/$stage/$design.odb.partial $build/$stage/$design.odb
}

# Cells that repair and the placer never choose
proc set_flow_dont_use {} {
  set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll*
    sg13g2_dfrbp_2 sg13g2_antennanp
  }
}

# Wire parasitics for estimates before extraction, per layer and per um
proc set_parasitics {} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  set_layer_rc -via Via1 -resistance 2.0E-3
  set_layer_rc -via Via2 -resistance 2.0E-3
  set_layer_rc -via Via3 -resistance 2.0E-3
  set_layer_rc -via Via4 -resistance 2.0E-3
  set_layer_rc -via TopVia1 -resistance 0.4E-3
  set_layer_rc -via TopVia2 -resistance 0.22E-3
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
}

# The constraints of one mode, from SDC_FILE (the Makefile's SDC). A
# pattern that matches nothing, or any complaint of check_setup, stops the
# stage.
proc read_constraints {mode} {
  set ::env(SIGNOFF_MODE) $mode
  utl::teeStringBegin
  read_sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/mirbat_scl.sdc"}]
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -line {^.*(not found|no valid objects).*$} $log]
  if {$unmatched} {
    error "constraints of $mode: $unmatched warnings of patterns that match nothing"
  }

  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  if {[string trim $log] ne ""} {
    error "constraints of $mode: check_setup is not clean"
  }
}

# Ties each group of pins to a new tie cell of its own. Groups hold eight
# pins at most, the fanout limit of the library.
proc tie_groups {master_name port groups prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set index 0
  foreach group $groups {
    set name ${prefix}_$index
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm $port] connect $net
    foreach term $group {
      $term disconnect
      $term connect $net
    }
    incr index
  }
  return $index
}

# Latest rising arrival of a clock at a register's clock pin, slow corner
proc clock_arrival {pin clock} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ slow \S+ (\S+) \^ } [$path tag] -> name] || $name ne $clock} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# The detailed router stops on any guide marked congested (DRT-0352). The
# global routes end with single overflows at the macros' pin edges, where
# the gcell model does not see the room beside the macro, so those guides
# are made again without the mark and the detailed router works them out.
proc clear_congested_guides {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} {
        continue
      }
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] false]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      $copy setIsJumper [$guide isJumper]
      odb::dbGuide_destroy $guide
      incr cleared
    }
  }
  puts "guides marked congested: $cleared"
}

# The macro columns close every layer that runs north-south, so VW and VE
# are the only ways between the channels west, in the middle and east. A
# cell that repair or the tree builder puts on a macro is legalized to the
# nearest free row, often on the far side of the column, and its nets then
# go round it (runs/first_signoff.rst). Such cells go to the edge of VW or
# VE at the same height instead, or just below or above the macro where
# all their nets' other pins lie on that side, whichever is nearest to
# those pins, and detailed placement takes them from there. Returns the
# number of cells moved. Fixed, firm and locked cells stay.
proc move_off_macros {} {
  set block [ord::get_db_block]
  set macros {}
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend columns [list [$box xMin] [$box xMax]]
    }
  }
  set columns [lsort -integer -index 0 -unique $columns]
  set channels {}
  for {set i 1} {$i < [llength $columns]} {incr i} {
    set left [lindex $columns [expr {$i - 1}] 1]
    set right [lindex $columns $i 0]
    if {$right > $left} {
      lappend channels [list $left $right]
    }
  }
  # The pocket between the coefficient stores is for CS_V's port alone: a
  # cell there that serves mainly cells outside it moves out as well.
  set stores {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {\.u_cs_[hv]\.u_macro$} [$inst getName]]} {
      lappend stores [$inst getBBox]
    }
  }
  set pocket {}
  if {[llength $stores] == 2} {
    lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $stores] lower upper
    set pocket [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
  }
  set margin [ord::microns_to_dbu 2.0]
  set local [ord::microns_to_dbu 100.0]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getPlacementStatus] eq "LOCKED"} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set covered 0
    set cover {}
    foreach macro $macros {
      lassign $macro x1 y1 x2 y2
      if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
        set covered 1
        set cover $macro
        break
      }
    }
    if {!$covered && [llength $pocket]} {
      lassign $pocket x1 y1 x2 y2
      if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
        # It stays if it is wired to a macro pin, or if most of its nets'
        # other pins lie in the pocket too, like the captures' clock leaf.
        set inside 0
        set outside 0
        set wired 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial]} {
            continue
          }
          foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
              continue
            }
            if {[[[$other getInst] getMaster] isBlock]} {
              set wired 1
            }
            lassign [$other getAvgXY] found pin_x pin_y
            if {$pin_x > $x1 && $pin_x < $x2 && $pin_y > $y1 && $pin_y < $y2} {
              incr inside
            } else {
              incr outside
            }
          }
        }
        set covered [expr {!$wired && $inside < $outside}]
      }
    }
    if {!$covered} {
      continue
    }
    set others {}
    set pins_y {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [$other getAvgXY] found pin_x pin_y
          lappend others $pin_x
          lappend pins_y $pin_y
        }
      }
      foreach bterm [$net getBTerms] {
        set pin_box [$bterm getBBox]
        lappend others [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        lappend pins_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      }
    }
    # A cell whose nets stay within a small area, such as an SRAM's own
    # clock buffer or hold buffer at its pin edge, is left to the nearest
    # free row.
    if {[llength $others] && [tcl::mathfunc::max {*}$others] - [tcl::mathfunc::min {*}$others] < $local
        && [tcl::mathfunc::max {*}$pins_y] - [tcl::mathfunc::min {*}$pins_y] < $local} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set candidates {}
    foreach channel $channels {
      lassign $channel left right
      lappend candidates [list [expr {min(max($cx - $width / 2, $left + $margin), $right - $margin - $width)}] [$box yMin]]
    }
    # Just below or above the macro, where every other pin lies on that
    # side or in a channel
    if {[llength $cover]} {
      lassign $cover x1 y1 x2 y2
      set below 1
      set above 1
      foreach pin_x $others pin_y $pins_y {
        set open 0
        foreach channel $channels {
          if {$pin_x > [lindex $channel 0] && $pin_x < [lindex $channel 1]} {
            set open 1
          }
        }
        if {!$open && $pin_y > $y1} {
          set below 0
        }
        if {!$open && $pin_y < $y2} {
          set above 0
        }
      }
      set halo [ord::microns_to_dbu 4.0]
      if {$below} {
        lappend candidates [list [$box xMin] [expr {$y1 - $halo - $height}]]
      }
      if {$above} {
        lappend candidates [list [$box xMin] [expr {$y2 + $halo}]]
      }
    }
    set best ""
    foreach candidate $candidates {
      lassign $candidate x y
      set cost [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      foreach pin_x $others pin_y $pins_y {
        set cost [expr {$cost + abs($pin_x - $x - $width / 2) + abs($pin_y - $y - $height / 2)}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y]
      }
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr moved
  }
  return $moved
}
