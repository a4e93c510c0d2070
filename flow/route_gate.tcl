# Gate before detailed routing

estimate_parasitics -global_routing
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "route gate: setup %.1f ps, hold %.1f ps at the global route" $setup $hold]

# The global route itself stops on overflow. Setup may miss by two percent of the core period, which
# routing and extraction often win back. A larger miss is mended first, because detailed routing of
# a layout that has to change anyway is wasted.
set setup_floor [expr {-0.02 * [get_property [get_clocks clk] period]}]
set hold_floor -5.0
if {$setup < $setup_floor || $hold < $hold_floor} {
  utl::error FLW 930 [format "timing too far from met for detailed routing (setup %.1f, hold %.1f ps)" \
    $setup $hold]
}
