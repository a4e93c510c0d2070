# Chain lengths and inversions for the scan shift testbench, checked against the netlist
# usage: tclsh chain_args.tcl CHAIN_FILE NETLIST ARGS_FILE

lassign $argv chain_file netlist_file args_file

proc fail {message} {
  puts "chain_args: $message"
  exit 1
}

foreach path [list $chain_file $netlist_file] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Instance masters by unescaped name
set handle [open $netlist_file]
set text [read $handle]
close $handle
set masters [dict create]
foreach {match master name} [regexp -all -line -inline {^\s*(\w+)\s+\\?(\S+)\s+\(} $text] {
  dict set masters $name $master
}
unset text

# Chain file
set handle [open $chain_file]
set chain -1
set lengths [dict create]
set stages [dict create]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {[regexp {^chain (\d+) clock (\w+) length (\d+) } $line -> chain clock length]} {
    if {$clock ne ($chain < 7 ? "clk" : "hclk")} {
      fail "chain $chain runs on $clock"
    }
    dict set lengths $chain $length
    dict set stages $chain {}
  } elseif {$chain >= 0 && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    dict lappend stages $chain [string map {\\ {}} $name]
  } elseif {[string trim $line] ne ""} {
    fail "line $number not understood: $line"
  }
}
close $handle

if {[lsort -integer [dict keys $lengths]] ne {0 1 2 3 4 5 6 7}} {
  fail "chains [dict keys $lengths] found, 0 to 7 expected"
}

# Every stage is an SDFH flop, whose only output QN inverts
set args {}
dict for {chain length} $lengths {
  set names [dict get $stages $chain]
  if {[llength $names] != $length || $length == 0} {
    fail "chain $chain lists [llength $names] flops, header says $length"
  }
  foreach name $names {
    if {![dict exists $masters $name]} {
      fail "chain $chain: $name is not in the netlist"
    }
    if {![string match SDFH* [dict get $masters $name]]} {
      fail "chain $chain: $name is a [dict get $masters $name], not a scan flop"
    }
  }
  lappend args "+length$chain=$length" "+invert$chain=[expr {$length % 2}]"
  puts "chain_args: chain $chain, $length flops"
}

set handle [open $args_file w]
puts $handle [join $args \n]
close $handle
