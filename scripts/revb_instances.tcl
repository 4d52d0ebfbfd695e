# Instances that revision B adds, resizes, moves or removes against revision A's database
# REVB_INSTANCES_DB: revision B's database; REVB_INSTANCES_REFERENCE: revision A's;
# REVB_CHANGED_PCT, REVB_MOVED_PCT (optional): the bars, 2 and 3 by default

set changed_pct 2.0
set moved_pct 3.0
if {[info exists ::env(REVB_CHANGED_PCT)]} {
  set changed_pct $::env(REVB_CHANGED_PCT)
}
if {[info exists ::env(REVB_MOVED_PCT)]} {
  set moved_pct $::env(REVB_MOVED_PCT)
}

puts "instance check: $::env(REVB_INSTANCES_DB) against $::env(REVB_INSTANCES_REFERENCE)"
foreach file [list $::env(REVB_INSTANCES_DB) $::env(REVB_INSTANCES_REFERENCE)] {
  if {![file exists $file]} {
    puts "  FAIL  no database $file"
    exit 1
  }
}
read_db $::env(REVB_INSTANCES_DB)
set block [ord::get_db_block]
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(REVB_INSTANCES_REFERENCE)
set reference_block [[$reference getChip] getBlock]

# Fill cells are left out: the ECO removes and adds them freely
proc cells {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    dict set found [$inst getName] [list [$master getName] [list [$box xMin] [$box yMin]] [$inst getOrient]]
  }
  return $found
}
set cells [cells $block]
set reference_cells [cells $reference_block]

set added {}
set resized {}
set moved {}
set removed {}
dict for {name cell} $cells {
  if {![dict exists $reference_cells $name]} {
    lappend added $name
    continue
  }
  lassign $cell master location orient
  lassign [dict get $reference_cells $name] reference_master reference_location reference_orient
  if {$master ne $reference_master} {
    lappend resized $name
  }
  if {$location ne $reference_location || $orient ne $reference_orient} {
    lappend moved $name
  }
}
dict for {name cell} $reference_cells {
  if {![dict exists $cells $name]} {
    lappend removed $name
  }
}

set failures 0
proc item {ok name detail} {
  global failures
  incr failures [expr {!$ok}]
  puts [format "  %-5s %-16s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
}

set total [dict size $reference_cells]
set changed [expr {[llength $added] + [llength $resized]}]
item [expr {$total > 0}] "revision A" "$total instances without fill"
item [expr {$total > 0 && 100.0 * $changed <= $changed_pct * $total}] "added, resized" \
  [format "%d added and %d resized, %.2f%% (at most %.1f%%)" [llength $added] [llength $resized] \
    [expr {100.0 * $changed / max(1, $total)}] $changed_pct]
item [expr {$total > 0 && 100.0 * [llength $moved] <= $moved_pct * $total}] "moved" \
  [format "%d, %.2f%% (at most %.1f%%)" [llength $moved] [expr {100.0 * [llength $moved] / max(1, $total)}] $moved_pct]
# The ECO adds, resizes and moves cells, and takes none away
item [expr {![llength $removed]}] "removed" "[llength $removed] [lrange $removed 0 4]"
foreach {label names} [list resized $resized moved $moved] {
  if {[llength $names]} {
    puts "        $label: [lrange [lsort $names] 0 9]"
  }
}

if {$failures} {
  puts "instance check: $failures failed"
  exit 1
}
puts "instance check: passed"
