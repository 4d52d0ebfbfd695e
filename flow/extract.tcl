# Parasitics of a routed stage (EXTRACT_STAGE) for both corners
source flow/common.tcl

set stage $::env(EXTRACT_STAGE)
read_db $build/$stage/$design.odb

# The kit's reference rules are nominal, and the corners take them 12%
# up and down, the spread of its other rule sets. Those sets read three
# times the reference's capacitance here. Extraction drops the router's
# patches from the database, so this session never writes it.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
foreach {corner factor} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $rules
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $build/$stage/$design.$corner.spef.partial
  file rename -force $build/$stage/$design.$corner.spef.partial $build/$stage/$design.$corner.spef
}
