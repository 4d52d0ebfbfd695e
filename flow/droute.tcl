# Detailed routing on Metal1 to Metal5, antenna repair and fill
source flow/common.tcl

open_stage groute
set block [ord::get_db_block]
set_parasitics
set ::clock_tree_built 1
read_constraints func
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set reports $build/droute
set route_args [list -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $reports/drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antennas that the routed layout still breaks get a diode and a new route
# of their nets, three rounds at most.
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/antenna_$round.rpt]} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  check_placement -verbose
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/antenna.rpt

# Fill with plain fill cells. Decap cells break M1.b here.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

save_stage droute
