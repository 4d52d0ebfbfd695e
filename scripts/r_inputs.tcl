# Setup slack from the AXI4 R inputs and axi_arready at the slow corner, against revision B's budget
# R_INPUTS_DB: database; R_INPUTS_SPEF (optional): slow-corner parasitics

source flow/common.tcl

# Revision B gives these inputs 5.2 ns instead of 4.5 ns, so revision A
# must leave at least the difference on every path from them. axi_arready
# takes the R inputs' budget, as in the constraints.
set margin 0.7

read_db $::env(R_INPUTS_DB)
read_timing_libraries
set_parasitics
if {[info exists ::env(R_INPUTS_SPEF)] && $::env(R_INPUTS_SPEF) ne ""} {
  read_spef -corner slow $::env(R_INPUTS_SPEF)
  set parasitics "extracted, $::env(R_INPUTS_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
set ::clock_tree_built 1
read_constraints func

set inputs [get_ports {axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid axi_arready}]
set paths [find_timing_paths -from $inputs -scenes slow -path_delay max -group_path_count 1 -endpoint_path_count 1]
puts "R input check: $::env(R_INPUTS_DB), $parasitics"
if {![llength $paths]} {
  puts "  FAIL  no timed path from the R inputs or axi_arready"
  exit 1
}
set path [lindex $paths 0]
set slack [sta::time_sta_ui [$path slack]]
set ok [expr {$slack >= $margin}]
puts [format "  %-5s worst slack %.3f ns at the 4.5 ns budget (at least %.1f), at %s" \
  [expr {$ok ? "ok" : "FAIL"}] $slack $margin [get_full_name [$path pin]]]
if {!$ok} {
  exit 1
}
