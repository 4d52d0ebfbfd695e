# Buffers that the ECO stage puts in before its repairs, chosen on the
# extracted parasitics of the routed design.
#
# repair_design does not mend a slew or capacitance miss of a routed net
# here: it resizes the driver, or buffers on a Steiner tree that does not
# see the route's detour, after which the net that it changed has no
# parasitics in this session and reads as mended. In the ninth sign-off
# run its report before the repair held 155 slew and 55 capacitance
# misses at the loaded corners, and sign-off still found 54 and 27 at the
# slow corner (runs/ninth_signoff.rst). The misses are therefore chosen
# here first, all of them before any buffer goes in, since each buffer
# takes the parasitics of the net that it changes, and then:
#
#  - each SRAM data or address input over sram_input_slew at the slow
#    corner gets a sg13g2_buf_2 of its own beside it, just past the 4 um
#    halo of the pin edge, so that the long wire ends at a cell input and
#    the buffer drives only the pin's stub. The SRAMs' inputs allow 0.595
#    ns of slew at the slow corner against 2.507 ns for the cells, and 44
#    of the ninth run's 54 slow-corner slew misses were such pins, up to
#    2.37 ns at u_config.u_cs_h.u_macro/A_DIN[42], whose net serves both
#    coefficient stores, one pin below CS_H and one in the pocket above it.
#    The SRAMs' clock pins are the clock tree's;
#  - each other net with a pin over its slew or capacitance limit gets a
#    buffer beside its driver that takes all its loads: a sg13g2_buf_8
#    after a cell, a sg13g2_buf_2 after an SRAM output (their limit is 64
#    fF). The driver then drives only the stub to the buffer, and the
#    buffer the net's route, as xnor2_1 _27946_ drove 356 fF into
#    u_fetch.line_base[21]_reg/D, 4.55 ns of slew, in the ninth run.
#    Clock nets and nets driven by a port are left alone;
#  - each clock pin over clock_sink_slew_macro (SRAMs) or
#    clock_sink_slew_register (registers) at the slow corner, or each group
#    of such pins of one net within 100 um, gets a sg13g2_buf_4 beside it.
#    Leaf balancing (flow/cts.tcl) puts a leaf's buffer beside the leaf's
#    driver where the leaf's sinks lie far apart, and that buffer then
#    drives the whole wire: in the ninth run four SRAM clock pins had 0.65
#    to 0.68 ns of slew at the slow corner (limit 0.595) and six u_config
#    registers 209 ps at typical (limit 150). The SRAMs' clock pins are
#    among clk's earliest sinks, so the buffer's delay narrows the skew
#    there. The eighth run put such buffers in after the repairs had been
#    judged, and with the route buffers of that run the clock nets came
#    back up to 0.67 ns later (runs/eighth_signoff.rst); here the hold
#    repair that follows sees them.
set sram_input_slew 0.45
set sram_input_buffer sg13g2_buf_2
set driver_buffer sg13g2_buf_8
set sram_output_buffer sg13g2_buf_2
set clock_sink_slew_macro 0.55
set clock_sink_slew_register 0.25

# Just past the 4 um halo of an SRAM's pin edge, below an R0 macro and
# above an MX one
proc beside_sram_pin {iterm} {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[$inst getOrient] eq "R0"} {
    set y [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - 5.0}]
  } else {
    set y [expr {[ord::dbu_to_microns [[$inst getBBox] yMax]] + 5.0}]
  }
  return [list $x $y]
}

# The database pin of a name as the timer prints it: the instance's part
# takes its brackets escaped, as the database keeps them, and the pin's
# part (a bus bit of an SRAM, for example) as it is. NULL for a port.
proc db_pin_of {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    if {[$block findBTerm $name] ne "NULL"} {
      return NULL
    }
    error "violator $name is neither an instance pin nor a port"
  }
  set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "violator $name: no instance $inst_name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "violator $name: no pin of that name"
  }
  return $iterm
}

# masters: the SRAM masters, which may read as CORE while this runs.
# report_file: where the violators' report is kept. kinds: which of the
# three kinds of buffer go in, of sram, driver and clock.
proc eco_buffers {masters report_file kinds} {
  global sram_input_slew sram_input_buffer driver_buffer sram_output_buffer
  sta::worst_slack_cmd max

  # SRAM inputs over sram_input_slew
  set sram_targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_name [[$iterm getMTerm] getName]
      if {[string match *CLK* $pin_name]} {
        continue
      }
      set pin [get_pins [format "%s/%s" [$inst getName] $pin_name]]
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $sram_input_slew} {
        continue
      }
      lappend sram_targets [list $pin [beside_sram_pin $iterm]]
    }
  }

  # Nets with a pin over its slew or capacitance limit, other than the
  # SRAM inputs above
  report_check_types -max_slew -max_capacitance -violators > $report_file
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set db_pin [db_pin_of $name]
    if {$db_pin eq "NULL"} {
      # A port takes no buffer here
      continue
    }
    if {[$db_pin isInputSignal] && [[$db_pin getInst] getMaster] in $masters} {
      continue
    }
    set net [$db_pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set nets $net 1
  }
  set driver_targets {}
  foreach net [dict keys $nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && [$iterm isInputSignal]} {
        lappend loads [get_pins [format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]]]
      }
    }
    if {![llength $loads] || [llength [$net getBTerms]]} {
      continue
    }
    if {[[$driver getInst] getMaster] in $masters} {
      lappend driver_targets [list [$net getName] $loads $sram_output_buffer [beside_sram_pin $driver]]
    } else {
      set box [[$driver getInst] getBBox]
      lappend driver_targets [list [$net getName] $loads $driver_buffer \
        [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]]
    }
  }

  # Clock pins over their slew bound, in groups within 100 um on each net
  set by_net [dict create]
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew eq ""} {
        continue
      }
      set db_pin [sta::sta_to_db_pin $pin]
      set bound [expr {[[$db_pin getInst] getMaster] in $masters ? $::clock_sink_slew_macro : $::clock_sink_slew_register}]
      if {$slew > $bound} {
        dict lappend by_net [$db_pin getNet] $db_pin
      }
    }
  }
  set clock_targets {}
  dict for {net db_pins} $by_net {
    set clusters {}
    foreach db_pin $db_pins {
      set box [$db_pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set placed 0
      for {set k 0} {$k < [llength $clusters]} {incr k} {
        lassign [lindex $clusters $k] x1 y1 x2 y2 members
        if {max($x2, $x) - min($x1, $x) < [ord::microns_to_dbu 100.0]
            && max($y2, $y) - min($y1, $y) < [ord::microns_to_dbu 100.0]} {
          lset clusters $k [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}] \
            [concat $members [list $db_pin]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend clusters [list $x $y $x $y [list $db_pin]]
      }
    }
    foreach cluster $clusters {
      set members [lindex $cluster 4]
      if {[llength $members] == 1 && [[[lindex $members 0] getInst] getMaster] in $masters} {
        set location [beside_sram_pin [lindex $members 0]]
      } else {
        set location [list [ord::dbu_to_microns [expr {([lindex $cluster 0] + [lindex $cluster 2]) / 2}]] \
          [ord::dbu_to_microns [expr {([lindex $cluster 1] + [lindex $cluster 3]) / 2}]]]
      }
      set pins [lmap db_pin $members {
        get_pins [format "%s/%s" [[$db_pin getInst] getName] [[$db_pin getMTerm] getName]]
      }]
      lappend clock_targets [list [$net getName] $pins $location]
    }
  }

  if {"sram" ni $kinds} {
    set sram_targets {}
  }
  if {"driver" ni $kinds} {
    set driver_targets {}
  }
  if {"clock" ni $kinds} {
    set clock_targets {}
  }

  # The driver buffers first: the SRAM input buffers then take their pins
  # from the new nets.
  set count 0
  foreach target $driver_targets {
    lassign $target net_name loads cell location
    set name eco_driver_buffer_$count
    set net_option [expr {[llength $loads] > 1 ? [list -net [get_nets $net_name]] : {}}]
    insert_buffer -buffer_cell $cell {*}$net_option -load_pins $loads -location $location \
      -buffer_name $name -net_name ${name}_net
    incr count
  }
  set drivers $count
  set count 0
  foreach target $sram_targets {
    lassign $target pin location
    set name sram_input_buffer_$count
    insert_buffer -buffer_cell $sram_input_buffer -load_pins $pin -location $location \
      -buffer_name $name -net_name ${name}_net
    incr count
  }
  set inputs $count
  set count 0
  foreach target $clock_targets {
    lassign $target net_name pins location
    set name clock_sink_buffer_$count
    set net_option [expr {[llength $pins] > 1 ? [list -net [get_nets $net_name]] : {}}]
    insert_buffer -buffer_cell sg13g2_buf_4 {*}$net_option -load_pins $pins -location $location \
      -buffer_name $name -net_name ${name}_net
    incr count
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clock_sink_buffer_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  puts "ECO buffers: $drivers beside drivers, $inputs at SRAM inputs, $count at clock pins"
  return [expr {$drivers + $inputs + $count}]
}
