# Antenna diodes on the routed ECO database, then fill
source flow/common.tcl

open_stage eco
set block [ord::get_db_block]
set_parasitics
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $build/antenna
file mkdir $reports

# Rounds of diodes and routing, in a session of its own. Run inside the
# ECO session, whose incremental global route was still loaded, one round
# left 25 nets over the ratio and 3,222 router markers; alone it left 6
# and 1,520 (runs/eco_antennas.rst). Each round's routing reroutes the
# nets beside the new diodes, and in the ninth sign-off run one round left
# 2 nets over the ratio (the sixth 4), so the rounds go on until none is
# left, at most three of them.
remove_fillers
set round 0
while {[check_antennas -report_file $reports/antenna_routed.rpt] && $round < 3} {
  incr round
  repair_antennas sg13g2_antennanp -ratio_margin 20
  check_placement -verbose
  clear_congested_guides
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter 16 -verbose 1
  puts "antenna round $round done"
}
check_antennas -report_file $reports/antenna.rpt

# Fill with plain fill cells. Decap cells break M1.b here.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

save_stage antenna
