# Chain list against the stitched netlist, and the bench's include files
#
#   tclsh scripts/sim/scan_flush_prepare.tcl NETLIST CHAINS OUT_DIR

set chain_count 8
set top mirbat_scl
lassign $argv netlist_file chains_file out_dir

proc fail {message} {
  puts "scan_flush_prepare: $message"
  exit 1
}

proc plain {name} {
  return [string map {\\ "" " " ""} $name]
}

# Statements of the top module
set file [open $netlist_file]
set text [read $file]
close $file
if {![regexp -indices "\\mmodule\\s+$top\\M" $text found]} {
  fail "no module $top in $netlist_file"
}
set body [string range $text [lindex $found 1]+1 end]
set body [string range $body 0 [string first endmodule $body]-1]

set ports {}
set port_bits {}
set nets [dict create]
set cells [dict create]
set pins [dict create]
set drivers [dict create]
foreach statement [lrange [split $body ";"] 1 end] {
  set statement [string trim [regsub -all {\s+} $statement " "]]
  if {[regexp {^(input|output|inout) (?:wire )?(\[(\d+):(\d+)\] )?(.*)$} $statement -> direction range msb lsb names]} {
    foreach name [split $names ,] {
      set name [string trim $name]
      lappend ports [list $direction $name]
      if {$range eq ""} {
        lappend port_bits [plain $name]
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          lappend port_bits "$name\[$bit\]"
        }
      }
    }
  } elseif {[regexp {^assign (\\\S+ |\S+) ?= ?(\\\S+ |\S+)$} $statement -> target source]} {
    dict set drivers [plain $target] [list assign [plain $source]]
  } elseif {[regexp {^(\w+) (\\\S+ |\w+) ?\((.*)\)$} $statement -> cell name connections]} {
    set name [plain $name]
    dict set cells $name $cell
    foreach {-> pin net} [regexp -all -inline {\.(\w+) ?\( ?(\\\S+ |[^() ]*) ?\)} $connections] {
      set net [plain $net]
      dict set nets $net 1
      dict set pins $name $pin $net
      if {$pin in {Q Q_N X Y L_LO L_HI GCLK}} {
        dict set drivers $net [list $name $pin]
      }
    }
  }
}
if {[llength $ports] == 0} {
  fail "module $top has no ports"
}

# Chain list: one line per flop in shift order, chain index then instance
set chains [lrepeat $chain_count {}]
set listed [dict create]
set file [open $chains_file]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {![regexp {^(\d+)\s+(\S+)$} $line -> chain name]} {
    fail "$chains_file:$number: expected a chain index and an instance name"
  }
  if {$chain >= $chain_count} {
    fail "$chains_file:$number: chain $chain, but there are $chain_count chains"
  }
  set name [plain $name]
  if {[dict exists $listed $name]} {
    fail "$chains_file:$number: $name is listed twice"
  }
  if {![dict exists $cells $name]} {
    fail "$chains_file:$number: $name is not an instance of the netlist"
  }
  if {![string match sg13g2_sdf* [dict get $cells $name]]} {
    fail "$chains_file:$number: $name is a [dict get $cells $name], not a scan flop"
  }
  dict set listed $name $chain
  lset chains $chain [concat [lindex $chains $chain] [list $name]]
}
close $file

# Every scan flop is in exactly one chain
set unlisted 0
set plain_flops 0
dict for {name cell} $cells {
  if {[string match sg13g2_sdf* $cell] && ![dict exists $listed $name]} {
    if {$unlisted < 5} {
      puts "scan_flush_prepare: scan flop $name is in no chain"
    }
    incr unlisted
  }
  if {[string match sg13g2_df* $cell]} {
    incr plain_flops
  }
}
if {$unlisted > 0} {
  fail "$unlisted scan flops are in no chain"
}

# The flop or port that drives a net, through buffers, inverters, delay
# cells and lockup latches
proc source_of {net} {
  global drivers cells pins
  for {set step 0} {$step < 100} {incr step} {
    if {![dict exists $drivers $net]} {
      return [list port $net]
    }
    lassign [dict get $drivers $net] name pin
    if {$name eq "assign"} {
      set net $pin
      continue
    }
    set cell [dict get $cells $name]
    if {[string match sg13g2_sdf* $cell] || [string match sg13g2_df* $cell]} {
      return [list flop $name]
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
      set net [dict get $pins $name A]
    } elseif {[regexp {^sg13g2_dl} $cell]} {
      set net [dict get $pins $name D]
    } else {
      return [list $cell $name]
    }
  }
  return [list loop $net]
}

# The clock port that reaches a net through buffers and clock gates
proc clock_of {net} {
  global drivers cells pins
  for {set step 0} {$step < 100} {incr step} {
    if {![dict exists $drivers $net]} {
      return $net
    }
    lassign [dict get $drivers $net] name pin
    if {$name eq "assign"} {
      set net $pin
      continue
    }
    set cell [dict get $cells $name]
    if {[regexp {^sg13g2_(buf|inv)} $cell]} {
      set net [dict get $pins $name A]
    } elseif {[string match sg13g2_*gcp* $cell]} {
      set net [dict get $pins $name CLK]
    } else {
      return "$cell $name"
    }
  }
  return "loop at $net"
}

# Chain order and clocks in the netlist
set scan_in_nets [dict create]
set scan_out_nets [dict create]
foreach bit $port_bits {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $bit -> side index]} {
    dict set scan_${side}_nets $index $bit
  }
}
set order_errors 0
set lengths {}
set clocks {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  lappend lengths [llength $flops]
  if {[llength $flops] == 0} {
    fail "chain $chain has no flop"
  }
  if {![dict exists $scan_in_nets $chain] || ![dict exists $scan_out_nets $chain]} {
    fail "the netlist has no scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set expected [list port [dict get $scan_in_nets $chain]]
  set chain_clock [clock_of [dict get $pins [lindex $flops 0] CLK]]
  lappend clocks $chain_clock
  foreach flop $flops {
    set clock [clock_of [dict get $pins $flop CLK]]
    if {$clock ne $chain_clock} {
      incr order_errors
      if {$order_errors <= 5} {
        puts "scan_flush_prepare: chain $chain: $flop is clocked from $clock, the chain from $chain_clock"
      }
    }
    set found [source_of [dict get $pins $flop SCD]]
    if {$found ne $expected} {
      incr order_errors
      if {$order_errors <= 5} {
        puts "scan_flush_prepare: chain $chain: $flop shifts from $found, not from $expected"
      }
    }
    set expected [list flop $flop]
  }
  set found [source_of [dict get $scan_out_nets $chain]]
  if {$found ne $expected} {
    incr order_errors
    puts "scan_flush_prepare: chain $chain: scan_out\[$chain\] comes from $found, not from $expected"
  }
}
puts "scan flops [dict size $listed], flops without scan $plain_flops"
puts "chain lengths $lengths"
puts "chain clocks $clocks"

# Chain lengths for the bench
set file [open $out_dir/chains.svh w]
puts $file "localparam int CHAINS = $chain_count;"
puts $file "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
close $file

# Verilator refuses an instance named like a net, as the flow's tie cells
# are, so those instances get a suffix in the simulated copy.
set renamed 0
set input [open $netlist_file]
set output [open $out_dir/netlist.v w]
while {[gets $input line] >= 0} {
  if {[regexp {^(\s*\w+\s+)(\\\S+ |\w+)(\s*\(.*)$} $line -> head name tail]
      && [dict exists $cells [plain $name]] && [dict exists $nets [plain $name]]} {
    set line "$head[string trimright $name]_cell $tail"
    incr renamed
  }
  puts $output $line
}
close $input
close $output
if {$renamed > 0} {
  puts "$renamed instances renamed for Verilator"
}

# DUT instance: clocks, resets and scan pins driven, other inputs low,
# other outputs open
set connections {}
foreach port $ports {
  lassign $port direction name
  set bare [plain $name]
  if {$bare in {clk vid_clk rst_n vid_rst_n test_mode scan_en} || [regexp {^scan_(in|out)(\[\d+\])?$} $bare]} {
    set signal $bare
  } elseif {$direction eq "input"} {
    set signal "'0"
  } else {
    set signal ""
  }
  lappend connections "    .$name ($signal)"
}
foreach needed {clk vid_clk rst_n vid_rst_n test_mode scan_en} {
  if {$needed ni $port_bits} {
    fail "module $top has no port $needed"
  }
}
set file [open $out_dir/dut.svh w]
puts $file "$top dut ("
puts $file [join $connections ",\n"]
puts $file "  );"
close $file

# The flush still runs on a chain list whose order or clocks are wrong, so
# that both results are seen.
if {$order_errors > 0} {
  puts "scan_flush_prepare: $order_errors links or clocks differ from the chain list"
  exit 2
}
puts "chain order as listed, one clock a chain"
