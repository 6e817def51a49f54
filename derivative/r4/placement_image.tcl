# Placement picture for the floorplan comparison, cells and SRAMs only.
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set hidden {Instances/Physical/* Nets/Power Nets/Ground Nets/Signal Nets/Clock Layers/M8 Layers/M9 Layers/V8}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
