# Copy of a stitched netlist with one chain link cut: one flop's scan input tied low
# usage: tclsh scan_cut_link.tcl CHAIN_FILE NETLIST OUT_NETLIST [CHAIN] [POSITION]

lassign $argv chain_file netlist_file out_file chain position
if {$chain eq ""} {
  set chain 2
}
if {$position eq ""} {
  set position 300
}

# Flop at the position
set handle [open $chain_file]
set current -1
set index 0
set victim ""
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> current]} {
    set index 0
  } elseif {$current == $chain && [regexp {^\s+(\S+)} $line -> name]} {
    if {$index == $position} {
      set victim [string map {\\ {}} $name]
    }
    incr index
  }
}
close $handle
if {$victim eq ""} {
  puts "scan_cut_link: chain $chain has no flop $position"
  exit 1
}

# Its SI connection
set handle [open $netlist_file]
set text [read $handle]
close $handle
set start [string first "\\$victim " $text]
if {$start < 0} {
  set start [string first " $victim (" $text]
}
set pin [string first ".SI(" $text $start]
set close [string first ")" $text $pin]
set end [string first ";" $text $start]
if {$start < 0 || $pin < 0 || $pin > $end} {
  puts "scan_cut_link: no SI pin found on $victim"
  exit 1
}
puts "scan_cut_link: chain $chain flop $position ($victim) loses [string range $text $pin $close]"
set text [string replace $text $pin $close ".SI(1'b0)"]

set handle [open $out_file w]
puts -nonewline $handle $text
close $handle
