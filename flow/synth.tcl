# Synthesis of mirbat_scl to the slow-corner IHP SG13G2 cells
yosys -import

set design mirbat_scl
set out $::env(SYNTH_DIR)
set hierarchical [expr {[info exists ::env(SYNTH_HIERARCHY)] && $::env(SYNTH_HIERARCHY)}]
file mkdir $out

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

# Pads, clock gates, tristates, latches, delay cells and scan flops are
# never chosen by the mapper. The RTL instantiates sg13g2_slgcp_1 itself,
# and scan flops come in by replacement after the floorplan.
set dont_use {
  sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
  sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_antennanp
}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

# Cells and macros that the RTL instantiates
read_liberty -lib $cell_lib
foreach macro $macros {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

set slang_args [list --top $design -G H_TAPS=$::env(H_TAPS)]
if {$hierarchical} {
  lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Assertions are for simulation and proofs only
yosys proc
chformal -remove

# Generic synthesis. Register outputs are marked before flattening, so that
# each flip-flop keeps the name it has in its own module rather than the
# name of a port that it drives.
synth -top $design -run :coarse
yosys setattr -set register_name 1 {t:$*dff*} {%co:+[Q]} {w:*} %i
if {!$hierarchical} {
  flatten
}
synth -top $design -run coarse:fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast
opt_clean -purge

# Flip-flops are named after the register they hold, so that equivalence
# and the crossing constraints can find them in the netlist.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Technology mapping
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt_clean

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -D $::env(ABC_DELAY_PS) -liberty $cell_lib -constr $constraints {*}$dont_use_args
opt_clean -purge

# Constants and port feedthroughs
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert

# Reports and netlist
proc count {selection} {
  return [lindex [tee -q -s result.string select -count {*}$selection] 0]
}

if {$hierarchical} {
  tee -q -o $out/units.rpt stat -liberty $cell_lib

  # Cells and area of each top-level unit with everything below it
  set report [open $out/units.rpt]
  set sections [lrange [split [string map [list "\n=== " \x01] [read $report]] \x01] 1 end]
  close $report
  array set cells {}
  array set area {}
  foreach section $sections {
    set module [lindex [split $section " "] 0]
    if {$module eq "design" || ![regexp -line {^\s+(\d+)\s+\S+\s+cells$} $section -> count]} {
      continue
    }
    regexp {Chip area for module '[^']+': ([0-9.]+)} $section -> module_area
    set unit top
    regexp {\$mirbat_scl\.(u_[a-z0-9_]+)} $module -> unit
    incr cells($unit) $count
    set area($unit) [expr {[info exists area($unit)] ? $area($unit) + $module_area : $module_area}]
  }
  set summary [open $out/units.txt w]
  puts $summary [format "%-22s %8s %10s" unit cells area_um2]
  foreach unit [lsort [array names cells]] {
    puts $summary [format "%-22s %8d %10.0f" $unit $cells($unit) $area($unit)]
  }
  close $summary
} else {
  tee -q -o $out/cells.rpt stat -liberty $cell_lib
  set report [open $out/cells.rpt]
  regexp {Chip area for module '\\mirbat_scl': ([0-9.]+)} [read $report] -> area
  close $report

  set summary [open $out/summary.txt w]
  puts $summary [format "%-12s %d" cells [count {t:sg13g2_* t:RM_*}]]
  puts $summary [format "%-12s %d" logic [count {t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d}]]
  puts $summary [format "%-12s %d" flip-flops [count {t:sg13g2_*df*}]]
  puts $summary [format "%-12s %d" buffers [count {t:sg13g2_buf_*}]]
  puts $summary [format "%-12s %d" macros [count {t:RM_*}]]
  puts $summary [format "%-12s %.1f" area_um2 $area]
  close $summary
  write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
}
