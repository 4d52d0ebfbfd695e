# Buffers at the SRAMs' data and address inputs, for the ECO stage
#
# The SRAMs' inputs allow 0.595 ns of slew at the slow corner (0.476 ns at
# typical, 0.38 ns at fast), against 2.507 ns for the cells. A net that
# reaches an SRAM pin after a long route round a macro row misses that
# limit however strong its driver: in the ninth sign-off run 44 of the 54
# slow-corner slew misses were SRAM data and address inputs (and 4 SRAM
# clock pins, which the clock tree serves), up to 2.37 ns at
# u_config.u_cs_h.u_macro/A_DIN[42], whose net serves both coefficient
# stores, one pin below CS_H and one in the pocket above it. repair_design
# does not mend them: it resizes the driver, after which the net has no
# parasitics in this session and reads as mended. Each SRAM input pin over
# sram_input_slew at the slow corner (extracted parasitics) therefore gets
# a sg13g2_buf_2 of its own beside it, so that the long wire ends at a
# cell input and the buffer drives only the pin's short stub.
set sram_input_slew 0.45
set sram_input_buffer sg13g2_buf_2

# masters: the SRAM masters, which may read as CORE while this runs
proc buffer_sram_inputs {masters} {
  global sram_input_slew sram_input_buffer
  sta::worst_slack_cmd max
  # The pins are found first and buffered after, since each buffer changes
  # the net, and so the slew, of the pins that share it.
  set targets {}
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
      # Beside the pin, just past the halo of 4 um on the pin edge
      set box [$iterm getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {[$inst getOrient] eq "R0"} {
        set y [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] - 5.0}]
      } else {
        set y [expr {[ord::dbu_to_microns [[$inst getBBox] yMax]] + 5.0}]
      }
      lappend targets [list $pin $x $y]
    }
  }
  set buffers 0
  foreach target $targets {
    lassign $target pin x y
    set name sram_input_buffer_$buffers
    insert_buffer -buffer_cell $sram_input_buffer -load_pins $pin -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    incr buffers
  }
  puts "SRAM input buffers: $buffers"
  return $buffers
}
