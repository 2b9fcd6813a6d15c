# ----------------------------------------------------------------------
# picture.tcl
# Pictures of the top layout from its DEF
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set stem [file rootname [file tail $::env(PICTURE_DEF)]]
set out  $::env(PICTURE_DIR)

# Cells and partitions, without the power grid and the pins' names
set view [list \
  [list Nets/Power false] [list Nets/Ground false] \
  [list "Misc/Instances/Pin Names" false]]
save_image -resolution 0.25 {*}[concat {*}[lmap option $view { list -display_option $option }]] $out/$stem.png

# Routing demand from the cells' pins, on the same view
lappend view [list "Heat Maps/Estimated Congestion (RUDY)" true]
save_image -resolution 0.25 {*}[concat {*}[lmap option $view { list -display_option $option }]] $out/${stem}_rudy.png
