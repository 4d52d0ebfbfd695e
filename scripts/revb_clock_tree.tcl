# Insertion delay and skew of clk and vid_clk at the slow corner, against revision A's figures
# REVB_CLOCK_DB: database; REVB_CLOCK_SPEF: its slow-corner parasitics; REVB_CLOCK_FIGURES: figures file.
# With REVB_CLOCK_REFERENCE=1 the figures are measured and written to that file (revision A);
# otherwise they are measured and compared with the file (revision B).

source eco/revb_common.tcl

# The trees are frozen, and B's wires stay out of their channels, so the
# figures may differ only by the rounding of extraction.
set tolerance 0.005

set measure_reference [expr {[info exists ::env(REVB_CLOCK_REFERENCE)] && $::env(REVB_CLOCK_REFERENCE)}]
set figures_file $::env(REVB_CLOCK_FIGURES)
puts "clock tree check: $::env(REVB_CLOCK_DB), $::env(REVB_CLOCK_SPEF)"
set inputs [list $::env(REVB_CLOCK_DB) $::env(REVB_CLOCK_SPEF)]
if {!$measure_reference} {
  lappend inputs $figures_file
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "  FAIL  no file $file"
    exit 1
  }
}

read_db $::env(REVB_CLOCK_DB)
read_timing_libraries
set_parasitics
set ::clock_tree_built 1
read_constraints func
read_spef -corner slow $::env(REVB_CLOCK_SPEF)
sta::worst_slack_cmd max

# Latest arrival and skew over every register and macro of each clock
set figures {}
foreach clock {clk vid_clk} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set time [clock_arrival $pin $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    puts [format "  FAIL  %-8s reaches no register" $clock]
    exit 1
  }
  set latest [tcl::mathfunc::max {*}$times]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$times]}]
  dict set figures $clock [list [llength $times] $latest $skew]
}

if {$measure_reference} {
  set channel [open $figures_file w]
  puts $channel $figures
  close $channel
  dict for {clock figure} $figures {
    puts [format "        %-8s %d pins, insertion %.3f ns, skew %.3f ns" $clock {*}$figure]
  }
  puts "clock tree check: reference figures written to $figures_file"
  exit 0
}

set channel [open $figures_file]
set reference [read $channel]
close $channel

set failures 0
proc item {ok name detail} {
  global failures
  incr failures [expr {!$ok}]
  puts [format "  %-5s %-16s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
}
foreach clock {clk vid_clk} {
  if {![dict exists $reference $clock] || [llength [dict get $reference $clock]] != 3} {
    puts "  FAIL  no figures of $clock in $figures_file"
    exit 1
  }
  lassign [dict get $figures $clock] pins latest skew
  lassign [dict get $reference $clock] reference_pins reference_latest reference_skew
  item [expr {$pins == $reference_pins}] "$clock sinks" "$pins clock pins (A $reference_pins)"
  item [expr {abs($latest - $reference_latest) <= $tolerance}] "$clock insertion" \
    [format "%.3f ns (A %.3f, within %.3f)" $latest $reference_latest $tolerance]
  item [expr {abs($skew - $reference_skew) <= $tolerance}] "$clock skew" \
    [format "%.3f ns (A %.3f, within %.3f)" $skew $reference_skew $tolerance]
}

if {$failures} {
  puts "clock tree check: $failures failed"
  exit 1
}
puts "clock tree check: passed"
