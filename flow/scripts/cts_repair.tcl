# ----------------------------------------------------------------------
# cts_repair.tcl
# SRAM clocks, port budgets and repair after the tree
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# A clock net is free when its drivers up to the clock port are buffers
# and inverters of the tree, with no clock gate among them.
proc free_clock_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# ======================================================================
# Root buffer
# ======================================================================

# The tree builder puts its root buffer at the middle of the loads, up to
# 60 um from the clock pin, and the pin then drives that wire itself. The
# root moves next to the pin, on the core's lowest row.
set port  [$block findBTerm $::env(PINS_CLOCK)]
set loads [[$port getNet] getITerms]
set root  [[lindex $loads 0] getInst]
if {[llength $loads] != 1 || ![string match BUF* [[$root getMaster] getName]]} {
  utl::error FLW 953 "Clock: the $::env(PINS_CLOCK) pin drives [llength $loads] pins, not one root buffer"
}
lassign [$port getFirstPinLocation] found pin_x pin_y
$root setLocation [expr {$pin_x - [[$root getMaster] getWidth] / 2}] [[$block getCoreArea] yMin]
detailed_placement
puts "Clock: root [$root getName] next to the $::env(PINS_CLOCK) pin"

# ======================================================================
# SRAM clock pins
# ======================================================================

# Each SRAM gets a clock buffer of its own beside its clock pins, driven
# from a net above the leaf of the nearest flip-flops on a free branch.
# The two clock pins load 25 fF each, as much as some fifty flip-flops,
# and hung on the leaf itself they slowed it and its registers by about
# 150 ps. Fed from two levels above the leaf, the SRAMs are clocked about
# one stage before the registers that feed them, which shortens the hold
# repair at their 312 timed inputs. Their inputs keep over 300 ps of setup
# slack, and their 218 ps clock-to-output covers hold on the read data.
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y [$clock getNet]]
}

set by_macro {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend by_macro $inst_name $pin_name
}

set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set free  {}
set index 0
dict for {inst_name pins} $by_macro {
  set inst  [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
  set best  ""
  set least 1e30
  foreach flop $flops {
    lassign $flop x y net
    set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
    if {$distance >= $least} continue
    set key [$net getName]
    if {![dict exists $free $key]} { dict set free $key [free_clock_net $net] }
    if {![dict get $free $key]} continue
    set least $distance
    set best  [list $x $y $net]
  }
  if {$best eq ""} {
    utl::error FLW 951 "Clock: no free register clock net near $inst_name"
  }
  lassign $best x y leaf

  # MACRO_CLOCK_ABOVE_LEAF levels above the leaf, or as far as the port
  set feed $leaf
  for {set level 0} {$level < $::env(MACRO_CLOCK_ABOVE_LEAF)} {incr level} {
    foreach iterm [$feed getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set feed [[[$iterm getInst] findITerm A] getNet]
        break
      }
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  set net    [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Clock: %s (%s) on %s from %s, leaf %s %.1f um from the pins" $inst_name [join $pins ", "] \
    [$buffer getName] [$feed getName] [$leaf getName] [expr {$least / [$block getDbUnitsPerMicron]}]]
  incr index
}
detailed_placement

if {[info exists ::env(EARLY_CLOCK_REGISTERS)] && $::env(EARLY_CLOCK_REGISTERS) ne ""} {
  source [file join $::env(DESIGN_DIR) .. scripts early_clock.tcl]
}
source [file join $::env(DESIGN_DIR) .. scripts scan_reorder.tcl]

# ======================================================================
# Port budgets and repair
# ======================================================================

# The constraints place the port delays at the mean register arrival,
# which only exists now.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The repair may merge a reset flip-flop's scan multiplexer into the
# logic ahead of it, which leaves the chain with no mux to trace. The
# multiplexers are kept as they are from here on.
set scan_muxes [get_cells -quiet *_scan_mux]
if {![llength $scan_muxes]} {
  utl::error FLW 952 "Repair: no scan multiplexer found to keep"
}
set_dont_touch $scan_muxes
puts "Repair: [llength $scan_muxes] scan multiplexers kept"

# Setup first with buffers, then hold with the delay cells freed
source [file join $::env(DESIGN_DIR) .. scripts delay_cells.tcl]
repair_timing_helper -setup
with_delay_cells { repair_timing_helper -hold }
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1
