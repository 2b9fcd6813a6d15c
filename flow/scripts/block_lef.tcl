# ----------------------------------------------------------------------
# block_lef.tcl
# LEF abstract of the routed partition
# ----------------------------------------------------------------------

read_db $::env(BLOCK_DATABASE)

# Every layer that the partition routes on is closed over its outline,
# so the level above crosses it on M7 alone.
set lef_file $::env(BLOCK_VIEW_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef_file

# ======================================================================
# Supply pins in pieces
# ======================================================================

# A supply strap takes its current from the straps of the layer below,
# which cross it at their own pitch. The level above lumps a block's
# current at the middle of each pin shape, so each strap is written as
# one shape for each crossing strap of its net, cut halfway between
# them. The metal is the same.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc crossings {block net_name layer along_x} {
  set found {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {$along_x} {
        lappend found [expr {([$box xMin] + [$box xMax]) / 2}]
      } else {
        lappend found [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $found]
}

set file [open $lef_file]
set lines [split [read $file] \n]
close $file

set pin ""
set layer_name ""
set pieces 0
set output {}
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin [expr {[$block findNet $name] ne "" && [[$block findNet $name] getSigType] in {POWER GROUND} ? $name : ""}]
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
  } elseif {$pin ne "" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
    set layer [$tech findLayer $layer_name]
    set below [$tech findRoutingLayer [expr {[$layer getRoutingLevel] - 1}]]
    set along_x [expr {$x1 - $x0 > $y1 - $y0}]
    set low  [expr {round(($along_x ? $x0 : $y0) * $dbu)}]
    set high [expr {round(($along_x ? $x1 : $y1) * $dbu)}]
    set centres [lmap centre [crossings $block $pin $below $along_x] {
      expr {$centre > $low && $centre < $high ? $centre : [continue]}
    }]
    if {[llength $centres] < 2} {
      lappend output $line
      continue
    }
    set cuts [list $low]
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
      lappend cuts [expr {($left + $right) / 2}]
    }
    lappend cuts $high
    foreach start [lrange $cuts 0 end-1] end [lrange $cuts 1 end] {
      set from [expr {double($start) / $dbu}]
      set to   [expr {double($end) / $dbu}]
      if {$along_x} {
        lappend output [format "%sRECT  %.3f %s %.3f %s ;" $indent $from $y0 $to $y1]
      } else {
        lappend output [format "%sRECT  %s %.3f %s %.3f ;" $indent $x0 $from $x1 $to]
      }
      incr pieces
    }
    continue
  }
  lappend output $line
}

set file [open $lef_file w]
puts -nonewline $file [join $output \n]
close $file
puts "Views: [file tail $lef_file], supply pins in $pieces shapes"
