# Power grid: kit rails, M5 and M6 straps, M7 stubs, M8 and M9 mesh
#
# Supplies are fed over the block pins, which are the M9 straps (VDD and VSS alternate every 5.4 um,
# 1.6 um wide, over the whole core height). The IR analysis takes its sources there.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 straps lie between the M6 pairs. Each M5 strap rises to them through a stack whose M6 and M7
# pieces are short stubs, so M7 stays free for signals.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.749
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the via arrays above M6 within the kit's cut spacing. Seven rows at most keep the
# stack's M6 piece, which stands across M6's direction, under 0.64 um (M6.W.2), and give V6 and V7
# the same rows, so that M7 encloses every V7 at both ends (V7.M7.EN.1).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids: supply pins on M4, joined by M5 straps to the core grid's M6 and M8
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
# The halo keeps the core grid 2 um off the pin edges only. Stacked macros stand 0.5 um apart, and
# a halo above and below them left their outermost supply stripes without vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
  -halo {2.0 0.0 2.0 0.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

