# ----------------------------------------------------------------------
# repair_place.tcl
# Setup repair of the placed top before legalization
# ----------------------------------------------------------------------

# The deal selects and the scan enable each reach over a thousand
# registers along the west strip. The design repair buffers them for
# slew alone, as chains, so setup is repaired once here, where the
# buffers can still be placed as trees.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
