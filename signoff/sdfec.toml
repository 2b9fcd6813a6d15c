# ----------------------------------------------------------------------
# sdfec.toml
# Sign-off configuration of the decoder top level
# ----------------------------------------------------------------------

include = "signoff/sdfec.limits.toml"
design  = "design.json"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/sdfec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sdfec_shift.sdc"]

# ======================================================================
# Port budgets
# ======================================================================

# The locked budgets of the data and readout ports hold in the
# functional mode. Shift mode keeps them, and the scan ports have their
# own, chain 8 in clk_pm.

[[timing.port]]
name     = "scan_in[8]"
modes    = ["func"]
input_ns = [0.0, 1.6]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out[8]"
modes     = ["func"]
output_ns = [0.0, 1.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.35]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 2.0]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name     = "in_*"
modes    = ["shift"]
input_ns = [0.0, 0.35]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "pm_*"
modes     = ["shift"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name   = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

# ======================================================================
# Macros
# ======================================================================

[[macro]]
name  = "chase_dec"

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ======================================================================
# Files
# ======================================================================

[files]
synth = "build/sdfec/synth/sdfec.v"
def   = "build/sdfec/final.def"
gds   = "build/sdfec/final.gds"

# ======================================================================
# Crossings
# ======================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_pm_n"]
modes  = ["func"]
reason = "Outside pins. Each reaches only the asynchronous clears of the reset synchronizers, which release it in clk_core and in clk_pm."

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_pm_n"]
modes  = ["shift"]
reason = "In shift mode scan_en holds every released reset inactive in the synchronizer wrapper, so a raw reset reaches only the synchronizers' own flip-flops."

[[crossing]]
scheme = "synchroniser"
from   = ["u_readout.req$*", "u_readout.done$*"]
reason = "Readout request and completion from clk_pm, each into a two-stage synchronizer in clk_core."

[[crossing]]
scheme = "synchroniser"
from   = ["u_handshake.ack$*"]
reason = "Snapshot acknowledge from clk_core into a two-stage synchronizer in clk_pm."

[[crossing]]
scheme = "qualified"
from   = ["u_counters.snapshot*"]
reason = "The snapshot is written in clk_core one cycle before ack rises and held until the completion returns, and clk_pm loads it only once the synchronized ack is high."

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The layout swaps the flip-flops for scan cells, puts a multiplexer ahead of each reset flip-flop, and stitches the clk_pm chain 8; chains 0 to 7 run through the partitions."
