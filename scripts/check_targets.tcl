# ----------------------------------------------------------------------
# check_targets.tcl
# Layout and clock targets that sign-off does not measure
# ----------------------------------------------------------------------

# Targets by level
set targets {
  chase_dec {
    start_utilization 48
    start_tolerance   1.0
    free_points       6
    slvt_share        25
    max_layer         M6
    west              {cw_*}
    east              {dec_*}
    south             {clk_core rst_core_n scan_*}
    clock             clk_core
    clock_window      1.0
    macro             fakeregfile_64x64
    macro_count       4
    orientations      {MY R0}
    held_ports        {scan_en}
  }
  sdfec {
    channel           12.0
    slvt_share        25
    max_layer         M7
    west              {in_*}
    east              {out_*}
    south             {clk_* rst_* pm_* scan_*}
    clock             clk_core
    macro             chase_dec
    macro_count       8
    orientations      {R0}
    held_ports        {scan_en}
  }
}
set skew_target 30.0
set skew_rule   50.0
set banned      {XOR2xp5 XNOR2xp5 MAJIxp5}

set failures 0
proc verdict {ok name value limit} {
  puts [format "%-4s  %-22s %-58s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $value $limit]
  if {!$ok} { incr ::failures }
}

proc finish {} {
  if {$::failures} {
    puts "Targets: $::failures failed"
    exit 1
  }
  puts "Targets: all passed"
  exit 0
}

set level $::env(TARGETS_LEVEL)
set stage $::env(TARGETS_STAGE)
set items $::env(TARGETS_ITEMS)
if {![dict exists $targets $level]} {
  verdict 0 targets "no targets for $level" -
  finish
}
set target [dict get $targets $level]

# Stages in the order the flow saves them
set stages {floorplan placed cts groute routed final}
set reached [lsearch $stages $stage]
if {$reached < 0} {
  verdict 0 stage "unknown stage $stage" "one of $stages"
  finish
}
proc built {first} {
  expr {$::reached >= [lsearch $::stages $first]}
}

# ======================================================================
# Layout
# ======================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set def $::env(TARGETS_DEF)
if {![file exists $def]} {
  foreach item $items {
    verdict 0 [string map [list utilization utilization_$stage slvt slvt_share pins pin_sides macros macro_orientation \
                 layers routing_layers cells banned_cells skew port_skew_$::env(TARGETS_CORNER)] $item] \
      "not built, no $stage layout of $level" [file tail $def]
  }
  finish
}
read_def $def
puts "Layout: $def"

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} { expr {double($value) / $::dbu} }

set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]

foreach item $items {
  switch $item {

    utilization {
      set area 0.0
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
      set used [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
      set value [format "%.1f%% of a %.2f x %.2f um core" $used [um [$core dx]] [um [$core dy]]]

      # The floorplan gives the starting utilization
      if {$stage eq "floorplan"} {
        set goal [dict get $target start_utilization]
        set slack [dict get $target start_tolerance]
        verdict [expr {abs($used - $goal) <= $slack}] utilization_start $value [format "%d%% within %.1f" $goal $slack]
      } else {
        set most [expr {100 - [dict get $target free_points]}]
        verdict [expr {$used <= $most}] utilization_$stage $value "at most $most%"
      }
    }

    channels {
      # Partitions are grouped into columns by x and rows by y
      set columns [lsort -integer -unique [lmap inst $macros { [$inst getBBox] xMin }]]
      set rows    [lsort -integer -unique [lmap inst $macros { [$inst getBBox] yMin }]]
      if {[llength $macros] < 2} {
        verdict 0 channels "[llength $macros] partitions placed" "at most [dict get $target channel] um"
        continue
      }
      set at {}
      foreach inst $macros {
        set box [$inst getBBox]
        dict set at [lsearch $columns [$box xMin]],[lsearch $rows [$box yMin]] $box
      }
      set widths {}
      for {set column 0} {$column < [llength $columns]} {incr column} {
        for {set row 0} {$row < [llength $rows]} {incr row} {
          if {![dict exists $at $column,$row]} continue
          set box [dict get $at $column,$row]
          if {[dict exists $at [expr {$column + 1}],$row]} {
            lappend widths [um [expr {[[dict get $at [expr {$column + 1}],$row] xMin] - [$box xMax]}]]
          }
          if {[dict exists $at $column,[expr {$row + 1}]]} {
            lappend widths [um [expr {[[dict get $at $column,[expr {$row + 1}]] yMin] - [$box yMax]}]]
          }
        }
      }
      set limit [dict get $target channel]
      set widest [tcl::mathfunc::max {*}$widths]
      set narrowest [tcl::mathfunc::min {*}$widths]
      verdict [expr {[llength $widths] && $widest <= $limit + 1e-6 && $narrowest >= 0}] channels \
        [format "%d between %d x %d partitions, %.3f to %.3f um" [llength $widths] [llength $columns] [llength $rows] $narrowest $widest] \
        "at most $limit um"
    }

    slvt {
      set counts {}
      foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
          dict incr counts $vt
        } else {
          dict incr counts other
        }
      }
      set cells [tcl::mathop::+ 0 {*}[dict values $counts]]
      set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
      verdict [expr {$cells > 0 && 100.0 * $slvt <= [dict get $target slvt_share] * $cells}] slvt_share \
        [format "%.1f%% (%d of %d cells)" [expr {$cells ? 100.0 * $slvt / $cells : 0}] $slvt $cells] \
        "at most [dict get $target slvt_share]%"
    }

    pins {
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
          lappend wrong "$name unplaced"
          continue
        }
        set box [lindex [[lindex $bpins 0] getBoxes] 0]
        if {[$box xMin] == [$die xMin]} {
          set have west
        } elseif {[$box xMax] == [$die xMax]} {
          set have east
        } elseif {[$box yMin] == [$die yMin]} {
          set have south
        } elseif {[$box yMax] == [$die yMax]} {
          set have north
        } else {
          set have inside
        }
        incr checked
        if {$want eq "" || $have ne $want} {
          lappend wrong "$name $have"
        }
      }

      # Clock pin: the partition's at the middle of its south edge, the
      # top's under its vertical channel
      set clock [$block findBTerm [dict get $target clock]]
      if {$clock eq "NULL"} {
        lappend wrong "[dict get $target clock] missing"
      } else {
        set box [[lindex [$clock getBPins] 0] getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {[dict exists $target clock_window]} {
          set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
          if {abs($x - $middle) > [dict get $target clock_window]} {
            lappend wrong [format "%s %.3f um from the middle" [$clock getName] [expr {$x - $middle}]]
          }
        } else {
          set lefts [lsort -integer -unique [lmap inst $macros { [$inst getBBox] xMin }]]
          set west [tcl::mathfunc::max 0 {*}[lmap inst $macros {
            expr {[[$inst getBBox] xMin] == [lindex $lefts 0] ? [[$inst getBBox] xMax] : [continue]}
          }]]
          set east [lindex $lefts end]
          if {[llength $lefts] < 2 || $x < [um $west] || $x > [um $east]} {
            lappend wrong [format "%s at x %.3f um, outside the vertical channel" [$clock getName] $x]
          }
        }
      }
      verdict [expr {$checked > 0 && ![llength $wrong]}] pin_sides \
        "$checked pins, [expr {[llength $wrong] ? "wrong: [join [lrange $wrong 0 4] {, }]" : {all on their edges}}]" \
        "[join [dict get $target west] { }] west, [join [dict get $target east] { }] east, [join [dict get $target south] { }] south"
    }

    macros {
      set master [dict get $target macro]
      set placed [lmap inst $macros { expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]} }]
      set placed [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $placed]
      set pattern [dict get $target orientations]
      set expected [lrepeat [expr {[llength $placed] / [llength $pattern]}] {*}$pattern]
      set have [lmap inst $placed { $inst getOrient }]
      verdict [expr {[llength $placed] == [dict get $target macro_count] && $have eq $expected}] macro_orientation \
        "[llength $placed] $master, west to east [join $have { }]" "[dict get $target macro_count] as [join $pattern {, }]"
    }

    layers {
      if {![built routed]} {
        verdict 0 routing_layers "not built, $stage layout has no routing" "up to [dict get $target max_layer]"
        continue
      }

      # Highest layer of each signal net's wiring, vias included
      set limit [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
      set decoder [odb::dbWireDecoder]
      set above {}
      set routed 0
      set top_level 0
      foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr routed
        set highest 0
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
          if {$op == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
          } elseif {$op == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
          } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [$decoder getLayer]
          } else {
            continue
          }
          set highest [expr {max($highest, [$layer getRoutingLevel])}]
        }
        set top_level [expr {max($top_level, $highest)}]
        if {$highest > $limit} { lappend above [$net getName] }
      }
      set top_name [expr {$top_level ? [[$tech findRoutingLayer $top_level] getName] : "none"}]
      verdict [expr {$routed > 0 && ![llength $above]}] routing_layers \
        "$routed routed signal nets, highest $top_name[expr {[llength $above] ? ", above: [join [lrange $above 0 2] {, }]" : {}}]" \
        "up to [dict get $target max_layer]"
    }

    cells {
      set netlist $::env(TARGETS_NETLIST)
      if {![file exists $netlist]} {
        verdict 0 banned_cells "not built, no [file tail $netlist]" "above 0"
        continue
      }
      set file [open $netlist]
      set text [read $file]
      close $file
      set found {}
      foreach cell $banned {
        dict set found $cell [regexp -all -line "^\\s*${cell}_ASAP7_75t_(L|R|SL)\\s" $text]
      }
      set total [tcl::mathop::+ {*}[dict values $found]]
      verdict [expr {$total > 0}] banned_cells \
        "$total in [file tail $netlist] ([join [lmap {cell count} $found {string cat $cell " " $count}] {, }])" "above 0"
    }

    skew {
      set corner $::env(TARGETS_CORNER)
      set name port_skew_$corner
      if {![built cts]} {
        verdict 0 $name "not built, $stage layout has no clock tree" "$skew_target ps, rule $skew_rule ps"
        continue
      }
      switch $corner {
        slow    { set libraries $::env(SLOW_LIB_FILES) }
        fast    { set libraries $::env(FAST_LIB_FILES) }
        typical {
          set libraries [expr {[info exists ::env(TYPICAL_LIB_FILES)] ? $::env(TYPICAL_LIB_FILES)
                               : [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]}]
        }
        default {
          verdict 0 $name "unknown corner" "slow, typical or fast"
          continue
        }
      }
      foreach lib $libraries {
        read_liberty $lib
      }
      if {[info exists ::env(GRADE_CONSTRAINTS)]} {
        source $::env(GRADE_CONSTRAINTS)
      }
      read_sdc $::env(TARGETS_SDC)
      set_propagated_clock [all_clocks]

      # Final parasitics where they exist, extraction of a routed
      # layout, else the placement estimate
      if {$::env(TARGETS_SPEF) ne "" && [file exists $::env(TARGETS_SPEF)]} {
        read_spef $::env(TARGETS_SPEF)
        set wires "parasitics from [file tail $::env(TARGETS_SPEF)]"
      } elseif {[built routed]} {
        # Extraction with the cut layers' resistance (via_resistance.tcl)
        source [file join $::env(DESIGN_DIR) .. scripts via_resistance.tcl]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        set wires "parasitics extracted from the routed layout"
      } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
        set wires "parasitics estimated from placement"
      }
      puts "Skew: $corner corner, $wires"

      # Registers of clk_core, without macros and clock gates, each at
      # the middle of its early and late arrival
      set clock [dict get $target clock]
      set arrival {}
      set unclocked {}
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
          lappend unclocked [get_full_name $cell]
          continue
        }
        dict set arrival [get_full_name $cell] [expr {($early + $late) / 2.0}]
      }
      if {![dict size $arrival] || [llength $unclocked]} {
        verdict 0 $name "[llength $unclocked] $clock registers without an arrival [join [lrange $unclocked 0 2] {, }]" \
          "$skew_target ps, rule $skew_rule ps"
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]

      # Registers on port paths, outside clocks and held ports
      set skipped [dict get $target held_ports]
      foreach each [all_clocks] {
        lappend skipped {*}[lmap port [get_property $each sources] { get_full_name $port }]
      }
      set inputs  [lmap port [all_inputs]  { expr {[get_full_name $port] in $skipped ? [continue] : $port} }]
      set outputs [lmap port [all_outputs] { expr {[get_full_name $port] in $skipped ? [continue] : $port} }]
      set ported {}
      foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
        if {[get_property $pin is_port]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $arrival $cell]} { dict set ported $cell 1 }
      }
      if {![dict size $ported]} {
        verdict 0 $name "no port register found" "$skew_target ps, rule $skew_rule ps"
        continue
      }
      set worst 0.0
      set worst_cell {}
      foreach cell [dict keys $ported] {
        set off [expr {[dict get $arrival $cell] - $mean}]
        if {abs($off) > abs($worst)} {
          set worst $off
          set worst_cell $cell
        }
      }
      set value [format "%+.1f ps at %s, insertion %.1f ps over %d registers, %d at ports" \
                   $worst $worst_cell $mean [dict size $arrival] [dict size $ported]]
      verdict [expr {abs($worst) <= $skew_target}] $name $value "$skew_target ps, tree target"
      verdict [expr {abs($worst) <= $skew_rule}] ${name}_rule $value "$skew_rule ps, sign-off rule"
    }

    default {
      verdict 0 $item "unknown item" -
    }
  }
}

finish
