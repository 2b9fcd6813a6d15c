# ----------------------------------------------------------------------
# flow.sdc
# Layout constraints of the decoder top level
# ----------------------------------------------------------------------

# A speed grade's period and port budgets come first
if {[info exists ::env(GRADE_CONSTRAINTS)]} {
  source $::env(GRADE_CONSTRAINTS)
}
source [file join $::env(DESIGN_DIR) .. .. constraints sdfec_func.sdc]

# The layout leaves scan_en free, so that the shift paths get their hold
# repair with the functional ones. Sign-off holds it in each mode. Its
# delay counts from the mean register arrival, as the other ports' do,
# so that its own tree is not padded for hold against the clock tree.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core 0 [get_ports scan_en]
