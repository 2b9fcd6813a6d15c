# ----------------------------------------------------------------------
# top_port_buffers.tcl
# Buffers on input ports that reach logic
# ----------------------------------------------------------------------

# The input registers stand at their pins, so the ports get no buffers
# from the flow. An input that also reaches gates directly gets one
# buffer by its pin, kept from the repairs, so that the outside driver
# sees one known load.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set buffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports} continue
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![string match BUF* [$master getName]]} { incr logic }
  }
  if {!$logic} continue

  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $dbu) / double($dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $dbu) / double($dbu)}]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
    -buffer_name ${name}_port_buffer -net_name ${name}_buffered -location [list $x $y]]
  set_dont_touch $buffer
  lappend buffered [$bterm getName]
}
puts "Ports: buffers on [llength $buffered] inputs that reach logic: [join $buffered {, }]"
