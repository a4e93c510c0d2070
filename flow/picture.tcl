# Layout picture from a DEF, for the documents

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros over the signal layers, without the grid above M6
set options {}
foreach layer {M7 M8 M9 V6 V7 V8 Pad} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false}
save_image -width 700 {*}$options $::env(PICTURE_FILE)
