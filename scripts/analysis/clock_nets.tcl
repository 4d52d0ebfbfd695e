# Clock net lengths and macro-row crossings, for run records.
# Not a check: it reports and never fails on a figure.
#
#   CLOCK_NETS_DB     database to read (a groute, droute or final stage)
#   CLOCK_NETS_GUIDE  guide file of that database's global route; the
#                     routed length is the guides' length (the wires'
#                     length cannot be read in this OpenROAD's Tcl, and
#                     the script stops without the file)
#
# For every clock net with a driver it prints the pins' half perimeter
# (HPWL), the routed or guide length, and whether its pins lie on both
# sides of a macro row, so that the net must reach round a macro. The
# guide length of a net is the sum of each guide's longer side, so a
# guide of one gcell counts as one gcell.
source flow/common.tcl
read_db $::env(CLOCK_NETS_DB)
set block [ord::get_db_block]

# Macro rows as y ranges, from the SRAMs' boxes
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set range [list [$box yMin] [$box yMax]]
    if {$range ni $rows} {
      lappend rows $range
    }
  }
}

set guide_length [dict create]
if {[info exists ::env(CLOCK_NETS_GUIDE)] && $::env(CLOCK_NETS_GUIDE) ne ""} {
  set file [open $::env(CLOCK_NETS_GUIDE)]
  set net ""
  while {[gets $file line] >= 0} {
    set fields [split [string trim $line]]
    if {$line eq "("} {
      continue
    } elseif {$line eq ")"} {
      set net ""
    } elseif {$net eq "" } {
      set net [string trim $line]
      dict set guide_length $net 0
    } elseif {[llength $fields] == 5} {
      lassign $fields x0 y0 x1 y1
      dict incr guide_length $net [expr {max($x1 - $x0, $y1 - $y0)}]
    } else {
      error "guide file: unparsed line: $line"
    }
  }
  close $file
  if {![dict size $guide_length]} {
    error "guide file: no nets read"
  }
}

set results {}
set total_hpwl 0
set total_length 0
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set box [$net getTermBBox]
  set hpwl [expr {[$box dx] + [$box dy]}]
  if {[dict size $guide_length]} {
    if {![dict exists $guide_length [$net getName]]} {
      error "clock net [$net getName] has no guide"
    }
    set length [dict get $guide_length [$net getName]]
  } else {
    # This OpenROAD's Tcl returns dbWire getLength as a pointer that Tcl
    # cannot read ("expected integer but got ..._p_uint64_t"), so the
    # routed length needs the guide file.
    error "clock_nets.tcl: give CLOCK_NETS_GUIDE; the wires' length cannot be read in Tcl"
  }
  set crosses 0
  foreach range $rows {
    if {[$box yMin] < [lindex $range 0] && [$box yMax] > [lindex $range 1]} {
      set crosses 1
    }
  }
  incr crossing $crosses
  incr total_hpwl $hpwl
  incr total_length $length
  lappend results [list [$net getName] $hpwl $length $crosses]
}
if {![llength $results]} {
  error "no clock nets found"
}

set um [expr {double([$block getDbUnitsPerMicron])}]
puts [format "clock nets: %d, crossing a macro row: %d" [llength $results] $crossing]
puts [format "clock nets' HPWL %.0f um, routed or guide length %.0f um" [expr {$total_hpwl / $um}] [expr {$total_length / $um}]]
puts "longest clock nets (um): net, HPWL, length, crosses a macro row"
foreach result [lrange [lsort -integer -decreasing -index 2 $results] 0 14] {
  lassign $result name hpwl length crosses
  puts [format "  %-48s %8.1f %8.1f %s" $name [expr {$hpwl / $um}] [expr {$length / $um}] [expr {$crosses ? "yes" : "no"}]]
}
