# ----------------------------------------------------------------------
# scan_sim.tcl
# Scan chains traced from the netlist for shift simulation
# ----------------------------------------------------------------------

set failures 0
proc verdict {ok name value {limit -}} {
  puts [format "%-4s  %-26s %-48s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $value $limit]
  if {!$ok} { incr ::failures }
}

set design $::env(SCAN_DESIGN)
set out    $::env(SCAN_DIR)
file mkdir $out
foreach stale [glob -nocomplain $out/scan_*.svh $out/scan_stream.mem $out/files.f] {
  file delete $stale
}

# ======================================================================
# Netlist
# ======================================================================

suppress_message ORD 2011
foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
foreach netlist $::env(SCAN_NETLISTS) {
  if {![file exists $netlist]} {
    verdict 0 netlist "not built, no $netlist"
    exit 1
  }
  read_verilog $netlist
  puts "Netlist: $netlist"
}
link_design $design

set block [ord::get_db_block]

# ======================================================================
# Scan flip-flops
# ======================================================================

# The scan input of a flip-flop is SI on an SDFH, or A2 of the
# multiplexer that the scan step put ahead of a reset flip-flop.
set scan_input {}
set owner {}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDFH* $master]} {
    set pin [$inst findITerm SI]
  } elseif {[string match DFFASRHQN* $master]} {
    set mux [$block findInst ${name}_scan_mux]
    if {$mux eq "NULL" || $mux eq ""} {
      lappend others $name
      continue
    }
    set pin [$mux findITerm A2]
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    lappend others $name
    continue
  } else {
    continue
  }
  dict set scan_input $name $pin
  dict set owner [[$pin getInst] getName]/[[$pin getMTerm] getName] $name
}
verdict [expr {![llength $others]}] scan_cells \
  "[dict size $scan_input] scan flip-flops, [llength $others] others [join [lrange $others 0 2] {, }]" "no other flip-flop"

# Loads of a net through buffers and inverters, each with the number of
# inversions on the way
proc loads_through {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master] || [regexp {^INV} $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[loads_through $next [expr {$inversions + [string match INV* $master]}]]
      }
    } else {
      lappend found [list pin $iterm $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm $inversions]
    }
  }
  return $found
}

# The driver of a scan output, through buffers and inverters
proc tied_off {net} {
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} { return 1 }
    if {![regexp {^(BUF|HB|INV)} $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
}

# ======================================================================
# Chains
# ======================================================================

# A chain runs from scan_in[k] to scan_out[k]. The value that a
# flip-flop holds is its scan input inverted as many times as there are
# flip-flops and inverters before it, since every scan cell drives the
# chain from QN.
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {!$chains} {
  verdict 0 chains "no scan_in port"
  exit 1
}

set position {}
set lengths {}
set inverted {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set end_port [$block findBTerm "scan_out\[$chain\]"]
  if {$end_port eq "NULL"} {
    verdict 0 chain_$chain "scan_out\[$chain\] missing" "scan_in\[$chain\] to scan_out\[$chain\]"
    lappend lengths 0
    lappend inverted 0
    continue
  }
  if {[tied_off [$end_port getNet]]} {
    verdict 0 chain_$chain "not built, scan_out\[$chain\] is tied" "scan_in\[$chain\] to scan_out\[$chain\]"
    lappend lengths 0
    lappend inverted 0
    continue
  }

  set net [$port getNet]
  set inversions 0
  set length 0
  set problem {}
  while 1 {
    set next {}
    set ends {}
    foreach entry [loads_through $net $inversions] {
      lassign $entry kind load count
      if {$kind eq "port"} {
        if {[string match scan_out* [$load getName]]} {
          lappend ends [list [$load getName] $count]
        }
      } else {
        set key [[$load getInst] getName]/[[$load getMTerm] getName]
        if {[dict exists $owner $key]} {
          lappend next [list [dict get $owner $key] $count]
        }
      }
    }
    if {[llength $next] + [llength $ends] > 1} {
      set problem "forks after $length into [join [lmap item [concat $next $ends] {lindex $item 0}] {, }]"
      break
    }
    if {[llength $next] == 1} {
      lassign [lindex $next 0] flop count
      if {[dict exists $position $flop]} {
        set problem "loops back after $length to $flop"
        break
      }
      incr length
      dict set position $flop [list $chain $length [expr {$count % 2}]]
      set inversions [expr {$count + 1}]
      set net [[[$block findInst $flop] findITerm QN] getNet]
      continue
    }
    if {[llength $ends] != 1 || [lindex $ends 0 0] ne "scan_out\[$chain\]"} {
      set problem "stops after $length at [expr {[llength $ends] ? [join [lmap item $ends {lindex $item 0}] {, }] : {no port}}]"
    } else {
      set inversions [lindex $ends 0 1]
    }
    break
  }
  if {$problem ne ""} {
    verdict 0 chain_$chain $problem "scan_in\[$chain\] to scan_out\[$chain\]"
    lappend lengths 0
    lappend inverted 0
  } else {
    verdict 1 chain_$chain "$length flip-flops, [expr {$inversions % 2 ? {inverted} : {not inverted}}]" "scan_in\[$chain\] to scan_out\[$chain\]"
    lappend lengths $length
    lappend inverted [expr {$inversions % 2}]
  }
}

set lost {}
foreach flop [dict keys $scan_input] {
  if {![dict exists $position $flop]} { lappend lost $flop }
}
verdict [expr {![llength $lost]}] flip_flops_on_chains \
  "[dict size $position] of [dict size $scan_input], [llength $lost] on no chain [join [lrange $lost 0 2] {, }]" "every scan flip-flop"

# ======================================================================
# Reset sources
# ======================================================================

# The flip-flops whose output reaches an asynchronous clear or preset
# through logic are the reset synchronizers' last stages. Each net's
# sources are kept, since the reset trees are shared.
set sources_of {}
proc sources {net} {
  global sources_of block
  if {[dict exists $sources_of $net]} { return [dict get $sources_of $net] }
  dict set sources_of $net {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $::scan_input [$inst getName]]} {
      lappend found [$inst getName]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[sources [$input getNet]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set sources_of $net $found
  return $found
}

set cleared {}
set synchronizers {}
foreach flop [dict keys $scan_input] {
  set inst [$block findInst $flop]
  foreach {pin inactive} {RESETN 1 SETN 0} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set from [sources [$iterm getNet]]
    if {[llength $from]} {
      dict set cleared $flop $inactive
      lappend synchronizers {*}$from
    }
  }
}
set synchronizers [lsort -unique $synchronizers]
set unplaced [lmap flop [concat $synchronizers [dict keys $cleared]] {
  expr {[dict exists $position $flop] ? [continue] : $flop}
}]
puts "Scan: [llength $synchronizers] synchronizer last stages drive the clears of [dict size $cleared] flip-flops"
foreach flop $synchronizers {
  puts "Scan:   $flop"
}
verdict [expr {![llength $unplaced]}] reset_flip_flops_on_chains \
  "[expr {[llength $synchronizers] + [dict size $cleared] - [llength $unplaced]}] of [expr {[llength $synchronizers] + [dict size $cleared]}], [llength $unplaced] on no chain [join [lrange $unplaced 0 2] {, }]" \
  "every synchronizer and cleared flip-flop"

# ======================================================================
# Stream
# ======================================================================

# Random bits, except at two cycles. After shift cycle first_load every
# synchronizer's last stage holds 0 and every flip-flop that it clears
# holds its inactive value, and after second_load the stages hold 1.
# A clear in mid-shift then shows as a wrong bit at scan_out.
set longest [tcl::mathfunc::max {*}$lengths]
if {!$longest} {
  verdict 0 stream "no chain to shift"
  exit 1
}
set first_load  [expr {$longest + 4}]
set second_load [expr {2 * $longest + 8}]
set cycles      [expr {3 * $longest + 16}]

expr {srand($::env(SCAN_SEED))}
set bits {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set column {}
  for {set cycle 1} {$cycle <= $cycles} {incr cycle} {
    lappend column [expr {int(rand() * 2)}]
  }
  lappend bits $column
}

# Stream bit that leaves a flip-flop holding a value after a cycle
proc load {flop value cycle} {
  global position bits
  lassign [dict get $position $flop] chain place parity
  set index [expr {$cycle - $place}]
  lset bits $chain $index [expr {$value ^ $parity}]
}
foreach {cycle value} [list $first_load 0 $second_load 1] {
  foreach flop $synchronizers {
    if {[dict exists $position $flop]} { load $flop $value $cycle }
  }
  dict for {flop inactive} $cleared {
    if {[dict exists $position $flop]} { load $flop $inactive $cycle }
  }
}

set stream [open $out/scan_stream.mem w]
for {set cycle 0} {$cycle < $cycles} {incr cycle} {
  set line {}
  for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
    append line [lindex $bits $chain $cycle]
  }
  puts $stream $line
}
close $stream

# ======================================================================
# Testbench settings and the design under test
# ======================================================================

set setup [open $out/scan_chains.svh w]
puts $setup "localparam int CHAINS = $chains;"
puts $setup "localparam int CYCLES = $cycles;"
puts $setup "localparam int FIRST_LOAD = $first_load;"
puts $setup "localparam int SECOND_LOAD = $second_load;"
puts $setup "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $setup "localparam bit INVERTED \[CHAINS\] = '{[join $inverted {, }]};"
close $setup

# Ports by bus: clocks run, resets are held released, scan_en is held
# at 1 and the other inputs at 0.
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  regexp {^([^\[]+)(\[(\d+)\])?$} [$bterm getName] -> bus - bit
  set width [expr {$bit eq "" ? 0 : $bit + 1}]
  if {![dict exists $buses $bus] || [dict get $buses $bus width] < $width} {
    dict set buses $bus [dict create width $width direction [$bterm getIoType]]
  }
}
set connections {}
dict for {bus info} $buses {
  set direction [dict get $info direction]
  if {$bus eq "scan_in"} {
    lappend connections ".scan_in(scan_in)"
  } elseif {$bus eq "scan_out"} {
    lappend connections ".scan_out(scan_out)"
  } elseif {$direction ne "INPUT"} {
    continue
  } elseif {$bus in $::env(SCAN_CLOCKS)} {
    lappend connections ".$bus\(clock)"
  } elseif {[string match rst_* $bus]} {
    lappend connections ".$bus\(1'b1)"
  } elseif {$bus eq "scan_en"} {
    lappend connections ".$bus\(1'b1)"
  } else {
    lappend connections ".$bus\('0)"
  }
}
set dut [open $out/scan_dut.svh w]
puts $dut "$design dut (\n  [join [lsort $connections] ",\n  "]\n);"
close $dut

# ======================================================================
# Cell models
# ======================================================================

# The kit's models are of the RVT cells. Each LVT and SLVT cell in the
# netlist gets a module of its own name around its RVT twin.
set aliases [open $out/scan_cells.v w]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem]} continue
  set pins {}
  set declarations {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend pins [$mterm getName]
    lappend declarations "  [string tolower [$mterm getIoType]] [$mterm getName];"
  }
  puts $aliases "module $name ([join $pins {, }]);"
  puts $aliases [join $declarations \n]
  puts $aliases "  ${stem}R twin ([join [lmap pin $pins {string cat .$pin ( $pin )}] {, }]);"
  puts $aliases "endmodule\n"
}
close $aliases

set files [open $out/files.f w]
foreach model $::env(SCAN_MODELS) {
  puts $files $model
}
puts $files $out/scan_cells.v
foreach netlist $::env(SCAN_NETLISTS) {
  puts $files $netlist
}
puts $files $::env(SCAN_TESTBENCH)
close $files

puts "Scan: $cycles shift cycles, loads after cycles $first_load and $second_load"
if {$failures} {
  puts "Scan trace: $failures failed"
  exit 1
}
puts "Scan trace: all passed"
