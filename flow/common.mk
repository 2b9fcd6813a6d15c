# ----------------------------------------------------------------------
# common.mk
# Flow settings shared by both levels
# ----------------------------------------------------------------------

export PLATFORM      = asap7
export ASAP7_USE_VT  = LVT RVT SLVT

# ======================================================================
# Corners
# ======================================================================

# SS at 0.63 V and 100 C for setup, FF for hold. The SRAM has one view,
# read at every corner. TT serves the timing views only.
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
