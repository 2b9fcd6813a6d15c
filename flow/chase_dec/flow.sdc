# ----------------------------------------------------------------------
# flow.sdc
# Layout constraints of the Chase decoder partition
# ----------------------------------------------------------------------

# A speed grade's period and port budgets come first
if {[info exists ::env(GRADE_CONSTRAINTS)]} {
  source $::env(GRADE_CONSTRAINTS)
}
source [file join $::env(DESIGN_DIR) .. .. constraints chase_dec_func.sdc]

# The layout leaves scan_en free, so that the shift paths get their hold
# repair with the functional ones. Sign-off holds it in each mode. Its
# delay counts from the mean clock arrival like the other ports' (as at
# the top): counted from the clock's edge at the port, 110 ps before the
# registers' clock at FF, it took hold cells at the scan enable pins for
# paths that sign-off never times.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core 0 [get_ports scan_en]

# The codeword and scan inputs get 4 ps more hold in the layout than
# sign-off asks. Their budget counts from the mean clock arrival, which
# comes about 10 ps earlier at FF after extraction than in the global
# route's estimate while the edge registers move less, so these paths
# lost 4.5 ps or more between the repair and sign-off. Each ps of this
# costs about 3 ps of setup on the same paths.
set_input_delay {*}$core -min -4 [get_ports {cw_llr[*] cw_valid cw_first cw_start cw_mode[*] scan_in[*]}]
