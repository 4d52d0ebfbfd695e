# Parasitics of a routed stage (EXTRACT_STAGE) for both corners
source flow/common.tcl

set stage $::env(EXTRACT_STAGE)
read_db $build/$stage/$design.odb

# Maximum RC for the slow corner and minimum for the fast one. Extraction
# drops the router's patches from the database, so this session never
# writes it.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
define_process_corner -ext_model_index 0 X
foreach {corner bound} {slow max fast min} {
  extract_parasitics -ext_model_file $rules/ihp-sg13g2.$bound.magic.rules
  write_spef $build/$stage/$design.$corner.spef.partial
  file rename -force $build/$stage/$design.$corner.spef.partial $build/$stage/$design.$corner.spef
}
