# ----------------------------------------------------------------------
# kit_pin_order_moved.tcl
# Partition pins from an order with cw_valid on the east edge
# ----------------------------------------------------------------------

# Run in the partition's flow settings. The order is the level's own
# with cw_valid moved from the west edge to the end of the east edge,
# and the pin script must refuse it before placing any pin.

source [file join $::env(DESIGN_DIR) pin_order.tcl]
set moved {}
foreach {edge group name} $pin_order {
  if {$name eq "cw_valid"} continue
  lappend moved $edge $group $name
}
lappend moved east side cw_valid

set channel [open $::env(CASE_ORDER) w]
puts $channel "set pin_order {"
foreach {edge group name} $moved {
  puts $channel "  $edge $group $name"
}
puts $channel "}"
close $channel
puts "Case: cw_valid moved to the east edge in $::env(CASE_ORDER)"

read_db $::env(CASE_DATABASE)
set ::env(PINS_ORDER_FILE) $::env(CASE_ORDER)
source $::env(FOOTPRINT_TCL)
