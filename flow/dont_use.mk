# ----------------------------------------------------------------------
# dont_use.mk
# Cells barred from synthesis and layout
# ----------------------------------------------------------------------

# The platform bars every xp cell. This list bars the same small cells
# but for XOR2xp5, XNOR2xp5 and MAJIxp5, the densest XOR, XNOR and
# majority cells, which the frozen netlist keeps for the kit update.
# The HB delay cells stay free for hold repair at the SRAM inputs, which
# would otherwise take about five buffers an input.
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
