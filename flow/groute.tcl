# Global routing of the placed design, for the channel report
source flow/common.tcl

open_stage place
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# A third of each layer is left to detailed routing and pin access
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# The clock net is left out, since the tree is built later. Note that this
# router also closes Metal5 over the SRAMs, the layer above their Metal4
# obstructions, so its overflow over the macros is pessimistic.
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -skip_large_fanout_nets 1000 \
  -guide_file $build/groute/$design.guide \
  -congestion_report_file $build/groute/congestion.rpt

save_stage groute
