# ----------------------------------------------------------------------
# scan_swap.tcl
# Flip-flops replaced by scan flip-flops
# ----------------------------------------------------------------------

# DFFHQN becomes SDFH of the same drive and Vt: both store the inverse
# of D on QN, so the function is kept and the chains invert at each
# stage. DFFASRHQN has no scan twin: it keeps its cell and gets a
# multiplexer (AO22 with an inverted enable) ahead of D.

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

proc net_of {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# Inverted enable, one net shared by the multiplexers
proc inverted_enable {block scan_en} {
  set net [$block findNet scan_en_n]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block scan_en_n]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] scan_en_inverter]
    connect $inverter A $scan_en
    connect $inverter Y $net
  }
  return $net
}

set swapped 0
set muxed   0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]

  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    set name   [$inst getName]
    set clock  [net_of $inst CLK]
    set data   [net_of $inst D]
    set output [net_of $inst QN]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    connect $scan CLK $clock
    connect $scan D   $data
    connect $scan QN  $output
    connect $scan SE  $scan_en
    incr swapped
  } elseif {[string match DFFASRHQN* $master]} {
    set name [$inst getName]
    set data [net_of $inst D]
    set mux  [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_L] ${name}_scan_mux]
    set muxed_data [odb::dbNet_create $block ${name}_scan_d]
    [$inst findITerm D] disconnect
    connect $mux  A1 $scan_en
    connect $mux  B1 [inverted_enable $block $scan_en]
    connect $mux  B2 $data
    connect $mux  Y  $muxed_data
    connect $inst D  $muxed_data
    incr muxed
  }
}
puts "Scan: $swapped flip-flops swapped for SDFH, $muxed reset flip-flops given a multiplexer"

# No plain flip-flop may remain
foreach inst [$block getInsts] {
  if {[string match DFFHQ* [[$inst getMaster] getName]]} {
    utl::error FLW 921 "Scan: [$inst getName] is still a [[$inst getMaster] getName]"
  }
}
