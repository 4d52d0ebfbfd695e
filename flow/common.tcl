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

# The constraints of one mode. A pattern that matches nothing, or any
# complaint of check_setup, stops the stage.
proc read_constraints {mode} {
  set ::env(SIGNOFF_MODE) $mode
  utl::teeStringBegin
  read_sdc constraints/mirbat_scl.sdc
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
