# The guide edit that keeps via stacks out of the R0 macros
# (pin_edge_via_guides in flow/sram_routing.tcl, a step of the global
# routing, ECO and antenna stages) applied alone to a database, as in the
# trials of runs/twenty_first_run.rst. Not a check and not a stage of the
# flow: it reads a database, edits the guides and writes a new database,
# on which flow/droute.tcl can run.
#
#   VIA_GUIDES_DB      database to read (a groute stage)
#   VIA_GUIDES_OUT     database to write
#   VIA_GUIDES_THIN_UM a pin-edge gcell row with less channel beside the
#                      macro than this counts as over the macro (2.4)
#   VIA_GUIDES_ROWS    gcell rows over the macro whose guides count (2)
#   VIA_GUIDES_COPIES  1 to give a thin pin-edge row's guides along the
#                      macro a copy over the row below too (1)
#
# The defaults are the third trial's form; the flow's are the second's.
source flow/common.tcl
read_db $::env(VIA_GUIDES_DB)
source flow/sram_routing.tcl
set thin_um [expr {[info exists ::env(VIA_GUIDES_THIN_UM)] ? $::env(VIA_GUIDES_THIN_UM) : 2.4}]
set over_rows [expr {[info exists ::env(VIA_GUIDES_ROWS)] ? $::env(VIA_GUIDES_ROWS) : 2}]
set thin_copies [expr {[info exists ::env(VIA_GUIDES_COPIES)] ? $::env(VIA_GUIDES_COPIES) : 1}]

set changed [pin_edge_via_guides $thin_um $over_rows $thin_copies]
puts "pin_edge_via_guides: $changed nets changed (thin rows under $thin_um um, $over_rows rows over the macro, copies $thin_copies)"
if {[pin_edge_via_guides $thin_um $over_rows $thin_copies]} {
  error "pin_edge_via_guides: a second call changed the guides again"
}
write_db $::env(VIA_GUIDES_OUT)
