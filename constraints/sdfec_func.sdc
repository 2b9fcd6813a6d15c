# ----------------------------------------------------------------------
# sdfec_func.sdc
# Functional-mode constraints of the decoder top level
# ----------------------------------------------------------------------

# ======================================================================
# Speed grade
# ======================================================================

# Period of clk_core in ps. A speed grade sets it ahead of this file.
if {![info exists ::clk_core_period]} { set ::clk_core_period 1000 }

# ======================================================================
# Clocks
# ======================================================================

create_clock -name clk_core -period $::clk_core_period [get_ports clk_core]
create_clock -name clk_pm   -period 4000 [get_ports clk_pm]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_pm}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_pm}]

# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# Environment
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Derates. The SRAMs sit inside the partitions, whose own constraints
# derate them.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# ======================================================================
# clk_core ports, against the mean clk_core arrival
# ======================================================================

set core [at_mean_arrival clk_core]

# Data input, west edge
set_input_delay {*}$core -max 350 [get_ports {in_llr[*] in_valid in_start in_marker}]
set_input_delay {*}$core -min 0   [get_ports {in_llr[*] in_valid in_start in_marker}]

# Data output, east edge
set_output_delay {*}$core -max 400 [get_ports {out_data[*] out_fail[*] out_valid out_start}]
set_output_delay {*}$core -min 0   [get_ports {out_data[*] out_fail[*] out_valid out_start}]

# Scan chains 0 to 7
set_input_delay  {*}$core -max 350 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# ======================================================================
# clk_pm ports, against the mean clk_pm arrival
# ======================================================================

set pm [at_mean_arrival clk_pm]

# Readout
set_input_delay  {*}$pm -max 1600 [get_ports pm_req]
set_input_delay  {*}$pm -min 0    [get_ports pm_req]
set_output_delay {*}$pm -max 1600 [get_ports {pm_ready pm_valid pm_last pm_data[*]}]
set_output_delay {*}$pm -min 0    [get_ports {pm_ready pm_valid pm_last pm_data[*]}]

# Scan chain 8
set_input_delay  {*}$pm -max 1600 [get_ports {scan_in[8]}]
set_input_delay  {*}$pm -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$pm -max 1600 [get_ports {scan_out[8]}]
set_output_delay {*}$pm -min 0    [get_ports {scan_out[8]}]

# ======================================================================
# Resets
# ======================================================================

# rst_core_n and rst_pm_n are asserted at any time and are released only
# through the reset synchronizers of each domain, which take them on
# their asynchronous clears. The bound keeps the raw reset's wires within
# one clk_core period, and there is no hold relation to any clock.
set_max_delay -ignore_clock_latency $::clk_core_period -from [get_ports {rst_core_n rst_pm_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_pm_n}]

# ======================================================================
# Crossings between clk_core and clk_pm
# ======================================================================

# The clocks are asynchronous. Every crossing enters a two-stage
# synchronizer, or is snapshot data held stable until a synchronized
# acknowledge, so each is bounded to one clk_core period, well inside the
# two destination cycles of a synchronizer, and has no hold relation.
set_max_delay -ignore_clock_latency $::clk_core_period -from [get_clocks clk_core] -to [get_clocks clk_pm]
set_max_delay -ignore_clock_latency $::clk_core_period -from [get_clocks clk_pm] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pm]
set_false_path -hold -from [get_clocks clk_pm] -to [get_clocks clk_core]
