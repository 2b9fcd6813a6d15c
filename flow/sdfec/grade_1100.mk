# ----------------------------------------------------------------------
# grade_1100.mk
# Top settings of the 1.1 GHz grade
# ----------------------------------------------------------------------

# ======================================================================
# Timing repair
# ======================================================================

# No ECO follows the grade, so the setup margin keeps only the distance
# between the flow's timer and sign-off's.
export SETUP_SLACK_MARGIN = 15
