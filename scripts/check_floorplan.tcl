# ----------------------------------------------------------------------
# check_floorplan.tcl
# Placed layout and flow settings against the floorplan targets
# ----------------------------------------------------------------------

# Targets by level
set targets {
  chase_dec {
    utilization     48
    free_points     6
    max_layer       M6
    west            {cw_*}
    east            {dec_*}
    south           {clk_core rst_core_n scan_*}
    clock           clk_core
    clock_window    1.0
    macros          4
    pair_orients    {MY R0}
    pair_column     12.0
    min_halo        1.0
    chains          4
    slvt_share      25
  }
}

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::failures
  }
}

set design $::env(DESIGN_NAME)
if {![dict exists $targets $design]} {
  error "no floorplan targets for $design"
}
set target [dict get $targets $design]

# ======================================================================
# Layout
# ======================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
if {![file exists $::env(CHECK_DEF)]} {
  error "no layout at $::env(CHECK_DEF)"
}
read_def $::env(CHECK_DEF)
puts "Layout: $::env(CHECK_DEF)"

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} { return [expr {double($value) / $::dbu}] }

# ======================================================================
# Settings of the flow
# ======================================================================

foreach {name variable expected} [list \
    utilization FLOORPLAN_UTILIZATION [dict get $target utilization] \
    max_layer   MAX_ROUTING_LAYER     [dict get $target max_layer] \
    west        PINS_WEST             [dict get $target west] \
    east        PINS_EAST             [dict get $target east] \
    clock       PINS_CLOCK            [dict get $target clock] \
    column      MACRO_PAIR_COLUMN     [dict get $target pair_column] \
    chains      SCAN_CHAINS           [dict get $target chains]] {
  set value [expr {[info exists ::env($variable)] ? $::env($variable) : "(unset)"}]
  if {[string is double -strict $expected]} {
    set ok [expr {[string is double -strict $value] && $value == $expected}]
  } else {
    set ok [expr {$value eq $expected}]
  }
  verdict "setting $name" $ok "$variable = $value, target $expected"
}

# ======================================================================
# Utilization
# ======================================================================

set cell_area  0.0
set macro_area 0.0
set counts {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
    dict incr counts $vt
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set low  [dict get $target utilization]
set high [expr {100 - [dict get $target free_points]}]
verdict utilization [expr {$used >= $low && $used <= $high}] \
  [format "%.1f%% of a %.2f x %.2f um core (from %d%%, at most %d%%)" $used [um [$core dx]] [um [$core dy]] $low $high]

set site [[lindex [$block getRows] 0] getSite]
set on_grid [expr {([$core xMin] - [$die xMin]) % [$site getWidth] == 0 && [$core dx] % [$site getWidth] == 0 \
                && ([$core yMin] - [$die yMin]) % [$site getHeight] == 0 && [$core dy] % [$site getHeight] == 0}]
verdict "core on grid" $on_grid [format "sites of %.3f um, rows of %.3f um" [um [$site getWidth]] [um [$site getHeight]]]

set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells} {
  set slvt [expr {[dict exists $counts SL] ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
  verdict "SLVT share" [expr {$slvt <= [dict get $target slvt_share]}] \
    [format "%.1f%% of %d cells (at most %d%%)" $slvt $cells [dict get $target slvt_share]]
} else {
  verdict "SLVT share" 0 "no standard cells in the layout"
}

# ======================================================================
# Pins
# ======================================================================

proc edge_of {box die} {
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want {}
  foreach side {west east south} {
    foreach pattern [dict get $target $side] {
      if {[string match $pattern $name]} { set want $side }
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend wrong "$name (no pin)"
    continue
  }
  set box  [lindex [[lindex $bpins 0] getBoxes] 0]
  set have [edge_of $box $die]
  incr checked
  if {$want eq "" || $have ne $want} {
    lappend wrong "$name on $have, not [expr {$want eq {} ? {any edge} : $want}]"
  }
}
verdict "pin sides" [expr {![llength $wrong]}] \
  "$checked pins; [expr {[llength $wrong] ? [join [lrange $wrong 0 9] {, }] : {all on their edges}}]"

set clock [$block findBTerm [dict get $target clock]]
set box   [lindex [[lindex [$clock getBPins] 0] getBoxes] 0]
set off   [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - [um [expr {([$die xMin] + [$die xMax]) / 2}]])}]
verdict "clock pin" [expr {[edge_of $box $die] eq "south" && $off <= [dict get $target clock_window]}] \
  [format "%s %.3f um from the middle of the %s edge" [$clock getName] $off [edge_of $box $die]]

# ======================================================================
# Macros
# ======================================================================

set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
verdict "macro count" [expr {[llength $macros] == [dict get $target macros]}] "[llength $macros] macros"

set orients [lmap inst $macros { $inst getOrient }]
set pattern [lrepeat [expr {[llength $macros] / 2}] {*}[dict get $target pair_orients]]
set gaps {}
set north 1
foreach {west east} $macros {
  lappend gaps [format %.3f [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]]
}
foreach inst $macros {
  if {[$core yMax] - [[$inst getBBox] yMax] >= [$site getHeight]} { set north 0 }
}
set column [dict get $target pair_column]
set gaps_ok [expr {[llength $gaps] > 0}]
foreach gap $gaps {
  if {abs($gap - $column) > [um [$site getWidth]]} { set gaps_ok 0 }
}
verdict "macro pairs" [expr {$orients eq $pattern && $gaps_ok && $north}] \
  "orientations $orients (target $pattern), columns $gaps um (target $column), on the north edge: [expr {$north ? yes : no}]"

# Legal: inside the core, placed and fixed, and clear of each other
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$macro getName] outside the core"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend illegal "[$macro getName] is [$macro getPlacementStatus]"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$box xMax] > [$them xMin] && [$box yMin] < [$them yMax] && [$box yMax] > [$them yMin]} {
      lappend illegal "[$macro getName] overlaps [$other getName]"
    }
  }
}
verdict "macro legality" [expr {![llength $illegal]}] \
  "[expr {[llength $illegal] ? [join $illegal {, }] : {inside the core, fixed, no overlap}}]"

# Halos: each macro keeps one, and no cell stands in it
set min_halo [expr {round([dict get $target min_halo] * $dbu)}]
set intruders {}
set thin {}
foreach macro $macros {
  set halo [$macro getHalo]
  if {$halo eq "NULL" || $halo eq ""} {
    lappend thin "[$macro getName] (none)"
    set keep [$macro getBBox]
    set x0 [$keep xMin]; set y0 [$keep yMin]; set x1 [$keep xMax]; set y1 [$keep yMax]
  } else {
    if {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $min_halo} {
      lappend thin [$macro getName]
    }
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders [$inst getName]
    }
  }
}
verdict "macro halos" [expr {![llength $thin] && ![llength $intruders]}] \
  "halos under [dict get $target min_halo] um: [expr {[llength $thin] ? [join $thin {, }] : {none}}]; cells inside: [llength $intruders] [lrange $intruders 0 4]"

# ======================================================================
# Routing layers
# ======================================================================

set max_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_level} {
        lappend above "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $max_level} {
        lappend above "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
verdict "routing layers" [expr {![llength $above]}] \
  "pins and supply wires up to [dict get $target max_layer]: [expr {[llength $above] ? [join [lsort -unique $above] {, }] : {none above}}]"

# ======================================================================
# Scan
# ======================================================================

# Every flip-flop is a scan cell, or a reset flip-flop behind a scan
# multiplexer, and each sits on exactly one chain.
set plain {}
set scan_inputs {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_inputs [$inst getName] [$inst findITerm SI]
  } elseif {[string match DFFASRHQN* $master]} {
    set mux [$block findInst "[$inst getName]_scan_mux"]
    if {$mux eq "NULL" || $mux eq ""} {
      lappend plain [$inst getName]
    } else {
      dict set scan_inputs [$inst getName] [$mux findITerm A2]
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}
verdict "scan cells" [expr {![llength $plain] && [dict size $scan_inputs]}] \
  "[dict size $scan_inputs] scan flip-flops, [llength $plain] others [lrange $plain 0 4]"

# Loads of a net, seen through buffers
proc loads_through {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[loads_through $out] }
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm] }
  }
  return $found
}

set owner {}
dict for {flop pin} $scan_inputs {
  dict set owner [[$pin getInst] getName]/[[$pin getMTerm] getName] $flop
}
set on_chain {}
set lengths {}
set broken {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || $port eq ""} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set net [$port getNet]
  set length 0
  while 1 {
    set next {}
    set end {}
    foreach entry [loads_through $net] {
      lassign $entry kind load
      if {$kind eq "port"} {
        set end [$load getName]
      } else {
        set key [[$load getInst] getName]/[[$load getMTerm] getName]
        if {[dict exists $owner $key]} { lappend next [dict get $owner $key] }
      }
    }
    if {[llength $next] == 1 && ![dict exists $on_chain [lindex $next 0]]} {
      set flop [lindex $next 0]
      dict set on_chain $flop $chain
      incr length
      set net [[[$block findInst $flop] findITerm QN] getNet]
      continue
    }
    if {$end ne "scan_out\[$chain\]" || [llength $next]} {
      lappend broken "chain $chain stops after $length at [expr {$end eq {} ? {no port} : $end}]"
    }
    break
  }
  lappend lengths $length
}
set missing [expr {[dict size $scan_inputs] - [dict size $on_chain]}]
verdict "scan chains" [expr {![llength $broken] && $missing == 0}] \
  "lengths $lengths, [dict size $on_chain] of [dict size $scan_inputs] flip-flops on chains; [expr {[llength $broken] ? [join $broken {; }] : {each ends at its scan_out}}]"

# ======================================================================

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
