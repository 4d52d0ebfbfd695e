# Setup slack from the AXI4 R inputs at the slow corner, at revision B's 5.2 ns budget
# REVB_R_DB: database; REVB_R_SPEF: slow-corner parasitics; REVB_R_SDC (optional): constraints, B's by default;
# REVB_R_MARGIN (optional): least slack in ns, 0 by default

source eco/revb_common.tcl

set budget 5.2
set margin 0.0
if {[info exists ::env(REVB_R_MARGIN)]} {
  set margin $::env(REVB_R_MARGIN)
}
if {[info exists ::env(REVB_R_SDC)]} {
  set revb_sdc $::env(REVB_R_SDC)
}

puts "R input check: $::env(REVB_R_DB), $::env(REVB_R_SPEF), $revb_sdc"
foreach file [list $::env(REVB_R_DB) $::env(REVB_R_SPEF) $revb_sdc] {
  if {![file exists $file]} {
    puts "  FAIL  no file $file"
    exit 1
  }
}
read_db $::env(REVB_R_DB)
read_timing_libraries
set_parasitics
read_spef -corner slow $::env(REVB_R_SPEF)
set ::clock_tree_built 1
read_revb_constraints func

set failures 0
proc item {ok name detail} {
  global failures
  incr failures [expr {!$ok}]
  puts [format "  %-5s %-16s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
}

# The budget as the timer applies it, read from the worst path's report
set inputs [get_ports {axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid axi_arready}]
utl::redirectStringBegin
report_checks -from $inputs -scenes slow -path_delay max -digits 3
set report [utl::redirectStringEnd]
if {![regexp -line {^\s*(-?[0-9.]+)\s+[-0-9.]+\s+[v^]\s+input external delay} $report -> delay]} {
  puts "  FAIL  no input delay in the report of the worst R input path"
  exit 1
}
item [expr {abs($delay - $budget) < 0.0005}] "budget" [format "input external delay %.3f ns on the worst path (%.1f ns)" $delay $budget]

set paths [find_timing_paths -from $inputs -scenes slow -path_delay max -group_path_count 1 -endpoint_path_count 1]
if {![llength $paths]} {
  puts "  FAIL  no timed path from the R inputs"
  exit 1
}
set path [lindex $paths 0]
set slack [sta::time_sta_ui [$path slack]]
item [expr {$slack >= $margin}] "setup" [format "worst slack %.3f ns (at least %.3f), at %s" $slack $margin [get_full_name [$path pin]]]

if {$failures} {
  puts "R input check: $failures failed"
  exit 1
}
puts "R input check: passed"
