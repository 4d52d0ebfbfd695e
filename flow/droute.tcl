# Detailed routing on Metal2 to Metal5, antenna check and fill
source flow/common.tcl

open_stage groute
set block [ord::get_db_block]
set_parasitics
set ::clock_tree_built 1
read_constraints func
# Metal1 serves pin access only: routed beside the band, it shorted to the
# rails of the last row (runs/first_signoff.rst). Nothing goes above Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

clear_congested_guides

set reports $build/droute
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 16 -verbose 1

# The search is stopped after 16 rounds. Rerun on the sixth sign-off
# run's ECO database with no bound (runs/eighth_signoff.rst), the antenna
# stage's routing went from 121 markers after six rounds, where the flow
# stopped up to then, to 54 after fourteen, at under a minute a round,
# and then swung between 54 and 110 to the 27th round; the first rounds
# at full size take 5 to 10 minutes each. Antennas are checked, and the
# diodes that they need are left to the antenna stage, since each repair
# round routes the design in detail again.
check_antennas -report_file $reports/antenna.rpt

# Fill with plain fill cells. Decap cells break M1.b here.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

save_stage droute
