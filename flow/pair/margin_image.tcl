# A window of the pair's layout with its supply straps shown, such as the north margin at the
# seam, where the clock port buffer meets the rails. IMAGE_AREA gives x0 y0 x1 y1 in um.
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Fill would hide the cells, and M9 the stacks under its straps, which show where the rails
# reach it; the signal wires stay.
set options {}
foreach control {Instances/Physical/* Layers/M9 Layers/V8} {
  lappend options -display_option [list $control false]
}
save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
