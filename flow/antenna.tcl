# Antenna diodes on the routed ECO database, then fill
source flow/common.tcl

open_stage eco
source flow/sram_routing.tcl
set block [ord::get_db_block]
set_parasitics
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $build/antenna
file mkdir $reports

# One round of diodes and routing, in a session of its own. Run inside the
# ECO session, whose incremental global route was still loaded, the same
# round left 25 nets over the ratio and 3,222 router markers; alone it
# left 6 and 1,520 (runs/eco_antennas.rst). A second round cleared the
# eleventh sign-off run's last 3 nets but took the router from 23 markers
# to 46, since its routing takes up the whole design again
# (runs/eleventh_signoff.rst).
remove_fillers
if {[check_antennas -report_file $reports/antenna_routed.rpt]} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  check_placement -verbose
  puts "pin-edge via guides: [pin_edge_via_guides] nets changed"
  clear_congested_guides
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter 16 -verbose 1
}
check_antennas -report_file $reports/antenna.rpt

# Fill with plain fill cells. Decap cells break M1.b here.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

save_stage antenna
