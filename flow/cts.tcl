# Clock tree set-up: wire values and SRAM clock pins

# The tree is routed on M4 to M7. The platform's clock estimate (51 ohm/um) is about
# two and a half times M5's resistance, and would size the tree for wires it never gets.
set_wire_rc -clock -layer M5

# SRAM clock pins come off their clock while the tree is built, or the builder gives the
# macros a tree of their own and clocks them far from the registers. post_cts.tcl hangs
# each one on the register tree.
set block [ord::get_db_block]
set source_nets [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} {
      dict set source_nets [[$bterm getNet] getName] [get_name $clock]
    }
  }
}

set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $source_nets [$net getName]]} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] \
        [dict get $source_nets [$net getName]]]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
