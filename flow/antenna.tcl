# Antenna diodes on the routed ECO database, then fill
source flow/common.tcl

open_stage eco
source flow/sram_routing.tcl
set block [ord::get_db_block]
set_parasitics
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $build/antenna
file mkdir $reports

# Rounds of diodes and routing, in a session of its own. Run inside the
# ECO session, whose incremental global route was still loaded, one round
# left 25 nets over the ratio and 3,222 router markers; alone it left 6
# and 1,520 (runs/eco_antennas.rst). A second round cleared the eleventh
# sign-off run's last 3 nets but took the router from 23 markers to 46
# (runs/eleventh_signoff.rst), and the eighteenth run's from 10 to 20,
# Metal4 shorts at the R0 pin edges (runs/eighteenth_run.rst). With the
# pin-edge via guide edit before each round's routing, rounds are now
# repeated, up to three, while nets stay over the ratio: in the
# thirty-first run the second round gave 9 diodes to the first round's 7
# nets left and none stayed over, with sign-off's one short unchanged
# (runs/thirty_first_run.rst).
remove_fillers
set round 0
while {$round < 3 && [check_antennas -report_file $reports/antenna_round$round.rpt]} {
  incr round
  repair_antennas sg13g2_antennanp -ratio_margin 20
  check_placement -verbose
  puts "antenna round $round: pin-edge via guides: [pin_edge_via_guides] nets changed"
  clear_congested_guides
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter 16 -verbose 1
}
puts "antenna rounds: $round"
check_antennas -report_file $reports/antenna.rpt

# Fill with plain fill cells. Decap cells break M1.b here.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

save_stage antenna
