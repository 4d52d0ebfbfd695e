# Settings shared by revision B's stages and checks

# common.tcl asks for eight threads. The count given on the command line is
# kept, so that a trial run can take fewer.
set threads [ord::thread_count]
source flow/common.tcl
set_thread_count $threads

set revb_sdc eco/mirbat_scl.revb.sdc

# Revision B's constraints of one mode, held to the same rules as revision
# A's: a pattern that matches nothing, or any complaint of check_setup,
# stops the session.
proc read_revb_constraints {mode} {
  set ::env(SIGNOFF_MODE) $mode
  utl::teeStringBegin
  read_sdc $::revb_sdc
  set log [utl::teeStringEnd]
  set unmatched [regexp -all -line {^.*(not found|no valid objects).*$} $log]
  if {$unmatched} {
    error "revision B constraints of $mode: $unmatched warnings of patterns that match nothing"
  }

  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  if {[string trim $log] ne ""} {
    error "revision B constraints of $mode: check_setup is not clean"
  }
}
