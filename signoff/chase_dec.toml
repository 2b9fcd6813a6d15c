# ----------------------------------------------------------------------
# chase_dec.toml
# Sign-off configuration of the Chase decoder partition
# ----------------------------------------------------------------------

include = "signoff/chase_dec.limits.toml"
design  = "designs/chase_dec.json"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/chase_dec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/chase_dec_shift.sdc"]

# ======================================================================
# Port budgets
# ======================================================================

# The partition keeps 0.30 ns from pin to register and from register to
# pin, and the top the other 0.70 ns, against the mean clk_core arrival.

[[timing.port]]
name     = "cw_*"
input_ns = [0.0, 0.7]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "dec_*"
output_ns = [0.0, 0.7]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name     = "rst_core_n"
input_ns = [0.0, 0.7]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.7]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.7]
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
name   = "clk_core"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

# ======================================================================
# Macros
# ======================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ======================================================================
# Files
# ======================================================================

[files]
synth = "build/chase_dec/synth/chase_dec.v"
def   = "build/chase_dec/final.def"
gds   = "build/chase_dec/final.gds"

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The layout swaps the flip-flops for scan cells, puts a multiplexer ahead of each reset flip-flop, and stitches four chains from scan_in to scan_out, whose RTL outputs are tied low."
