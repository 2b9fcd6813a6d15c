# ----------------------------------------------------------------------
# chase_dec_func.sdc
# Functional-mode constraints of the Chase decoder partition
# ----------------------------------------------------------------------

# ======================================================================
# Speed grade
# ======================================================================

# Period and the part of each partition port budget outside the
# partition, in ps. A speed grade sets both ahead of this file.
if {![info exists ::clk_core_period]} { set ::clk_core_period 1000 }
if {![info exists ::partition_port_outside]} { set ::partition_port_outside 700 }

# ======================================================================
# clk_core
# ======================================================================

create_clock -name clk_core -period $::clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# Environment
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ======================================================================
# Ports, against the mean clk_core arrival
# ======================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Codeword input, west edge
set_input_delay {*}$core -max $::partition_port_outside [get_ports {cw_llr[*] cw_valid cw_first cw_start cw_mode[*]}]
set_input_delay {*}$core -min 0   [get_ports {cw_llr[*] cw_valid cw_first cw_start cw_mode[*]}]

# Decision output, east edge
set_output_delay {*}$core -max $::partition_port_outside [get_ports {dec_data[*] dec_valid dec_start dec_fail dec_flips[*]}]
set_output_delay {*}$core -min 0   [get_ports {dec_data[*] dec_valid dec_start dec_fail dec_flips[*]}]

# Released reset, south edge. The top releases rst_core_n from its own
# clk_core synchronizer, so the rising edge is timed like data here
# (recovery and removal); only the assertion is asynchronous.
set_input_delay {*}$core -max $::partition_port_outside [get_ports rst_core_n]
set_input_delay {*}$core -min 0   [get_ports rst_core_n]

# Scan chains, south edge
set_input_delay  {*}$core -max $::partition_port_outside [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $::partition_port_outside [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[*]}]
