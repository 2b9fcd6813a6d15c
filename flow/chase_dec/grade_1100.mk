# ----------------------------------------------------------------------
# grade_1100.mk
# Partition settings of the 1.1 GHz grade
# ----------------------------------------------------------------------

# ======================================================================
# Floorplan
# ======================================================================

# Outline of release 1.1, so that the grade drops into its floorplan
export OUTLINE_DIE_AREA  = 0 0 170.910 52.920
export OUTLINE_CORE_AREA = 1.080 1.080 169.830 51.840

# ======================================================================
# Timing repair
# ======================================================================

# No ECO follows the grade, so the setup margin keeps only the distance
# between the flow's timer and sign-off's.
export SETUP_SLACK_MARGIN = 15
