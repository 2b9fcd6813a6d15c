# ----------------------------------------------------------------------
# grade_1100.sdc
# Period and port budgets of the 1.1 GHz grade
# ----------------------------------------------------------------------

# Read ahead of each level's constraints in both modes. The partition
# keeps its 300 ps inside each port budget, so the part outside shrinks
# with the period.
set ::clk_core_period        909
set ::partition_port_outside 609
