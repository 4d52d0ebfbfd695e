# Removal of delay chains that setup repair builds
#
# With global-route parasitics, repair_timing -setup can string dozens of
# sg13g2_buf_1 (rebuffer*) one after another in a few tens of microns:
# in the run after the sixth sign-off run, 33 of them within 32 x 23 um on
# the path into u_csc.g_channel[1].u_channel.c_cur[13]_reg, 4.5 ns of
# delay, and the path missed setup by 0.90 ns once routed again
# (runs/eighth_signoff.rst). A chain of three or more rebuffer cells, each
# the only load of the one before, that lies within 100 um on both axes
# drives no long wire and is taken out; buffers along a long wire lie
# farther apart and stay.

proc rebuffer_chains {} {
  set block [ord::get_db_block]
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      continue
    }
    set load [[lindex $loads 0] getInst]
    if {[string match rebuffer* [$load getName]] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
      dict set next $inst $load
      dict set has_previous $load 1
    }
  }
  set chains {}
  dict for {inst load} $next {
    if {[dict exists $has_previous $inst]} {
      continue
    }
    set chain [list $inst]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    lappend chains $chain
  }
  return $chains
}

# Removes the short chains and returns the number of buffers removed
proc remove_delay_chains {} {
  set names {}
  foreach chain [rebuffer_chains] {
    if {[llength $chain] < 3} {
      continue
    }
    set xs [lmap inst $chain {lindex [$inst getLocation] 0}]
    set ys [lmap inst $chain {lindex [$inst getLocation] 1}]
    set limit [ord::microns_to_dbu 100.0]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $limit
        || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $limit} {
      continue
    }
    puts "delay chain of [llength $chain] buffers from [[lindex $chain 0] getName] removed"
    lappend names {*}[lmap inst $chain {$inst getName}]
  }
  # remove_buffers with no argument strips every buffer, the clock trees too
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
