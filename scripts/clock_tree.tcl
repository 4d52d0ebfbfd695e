# Insertion delay and skew of clk and vid_clk at the slow corner
# CLOCK_TREE_DB: database with its clock trees; CLOCK_TREE_SPEF (optional): slow-corner parasitics

source flow/common.tcl

set limit_insertion 3.0
set limit_skew 0.6

read_db $::env(CLOCK_TREE_DB)
read_timing_libraries
set_parasitics
set ::clock_tree_built 1
read_constraints func
if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
  read_spef -corner slow $::env(CLOCK_TREE_SPEF)
  set parasitics "extracted, $::env(CLOCK_TREE_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
sta::worst_slack_cmd max

set failures 0
puts "clock tree check: $::env(CLOCK_TREE_DB), $parasitics"
foreach clock {clk vid_clk} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set time [clock_arrival $pin $clock]
    if {$time eq ""} {
      continue
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend macros [list $time [get_full_name $pin]]
    } else {
      lappend flops [list $time [get_full_name $pin]]
    }
  }
  set all [lsort -real -index 0 [concat $flops $macros]]
  if {![llength $all]} {
    puts [format "  FAIL  %-8s reaches no register" $clock]
    incr failures
    continue
  }
  lassign [lindex $all 0] earliest first
  lassign [lindex $all end] latest last
  set skew [expr {$latest - $earliest}]
  set mean [expr {[tcl::mathop::+ {*}[lmap item $flops {lindex $item 0}]] / max(1, [llength $flops])}]

  set ok [expr {$latest <= $limit_insertion}]
  incr failures [expr {!$ok}]
  puts [format "  %-5s %-8s insertion %.3f ns (at most %.1f), latest %s" [expr {$ok ? "ok" : "FAIL"}] $clock $latest $limit_insertion $last]
  set ok [expr {$skew <= $limit_skew}]
  incr failures [expr {!$ok}]
  puts [format "  %-5s %-8s skew %.3f ns (at most %.1f) over %d flops and %d macros, earliest %.3f ns at %s" \
    [expr {$ok ? "ok" : "FAIL"}] $clock $skew $limit_skew [llength $flops] [llength $macros] $earliest $first]
  puts [format "        %-8s flops' mean arrival %.3f ns" $clock $mean]
  foreach item [lsort -index 1 $macros] {
    puts [format "        %-8s %.3f ns at %s" $clock {*}$item]
  }
}

if {$failures} {
  puts "clock tree check: $failures failed"
  exit 1
}
puts "clock tree check: passed"
