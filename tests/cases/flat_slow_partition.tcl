# ----------------------------------------------------------------------
# flat_slow_partition.tcl
# Partition parasitics with every resistance and capacitance scaled
# ----------------------------------------------------------------------

# Made from the partition's parasitics. Given to one instance only, the
# scaled file slows that partition's paths, which the flat run must show
# while the top on the partition views does not.

set scale $::env(CASE_SCALE)
set in  [open $::env(CASE_SPEF_IN)]
set out [open $::env(CASE_SPEF_OUT) w]
set section {}
set nets 0
while {[gets $in line] >= 0} {
  if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net total]} {
    set line "*D_NET $net [expr {$total * $scale}]"
    incr nets
  } elseif {[regexp {^\*(CAP|RES|CONN|END)\y} $line -> section]} {
  } elseif {$section in {CAP RES} && [regexp {^(.*\s)(\S+)$} $line -> head value] && [string is double -strict $value]} {
    set line "$head[expr {$value * $scale}]"
  }
  puts $out $line
}
close $in
close $out
puts "Case: $nets nets of [file tail $::env(CASE_SPEF_IN)] scaled by $scale"
