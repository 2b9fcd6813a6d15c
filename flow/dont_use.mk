# ----------------------------------------------------------------------
# dont_use.mk
# Cells barred from synthesis and layout
# ----------------------------------------------------------------------

# The platform bars every xp cell. This list bars the same small cells
# but for XOR2xp5, XNOR2xp5 and MAJIxp5, the densest XOR, XNOR and
# majority cells, which the frozen netlist keeps for the kit update.
DONT_USE_SMALL = *x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp75_ASAP7* \
                 *xp2_ASAP7* AOI*xp5_ASAP7* OAI*xp5_ASAP7* \
                 O2A1O1Ixp5_ASAP7* NAND2xp5_ASAP7* HAxp5_ASAP7* \
                 AOI31xp67_ASAP7* OAI31xp67_ASAP7* INVxp67_ASAP7* \
                 NAND2xp67_ASAP7* NOR2xp67_ASAP7*

# Flip-flops are LVT. DFFHQx4 has no scan twin, and scan cells and clock
# gates come only from the scan step and the RTL.
DONT_USE_SEQUENTIAL = SDF* ICG* DFFHQx4_* DFFLQx4_* DHL* DLL* \
                      DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

PROJECT_DONT_USE = $(DONT_USE_SMALL) $(DONT_USE_SEQUENTIAL)

# In the layout the HB delay cells serve hold repair only: the hold
# repairs free them for their own step (flow/scripts/delay_cells.tcl),
# where an SRAM input would otherwise take about five buffers. Free
# everywhere, the port buffers, the design repair and the setup repair
# took them too: in run R15, 370 of a partition's 787 delay cells and
# 1,039 of the top's 5,071 were buffers of those steps
# (runs/r15_hold_cells.rst). Synthesis keeps its own list, since the
# partition's outline follows its cell area.
HOLD_DELAY_CELLS = HB*xp67_ASAP7*
export HOLD_DELAY_CELLS
