# ----------------------------------------------------------------------
# chase_dec_eco.toml
# Sign-off configuration of the partition after the kit update
# ----------------------------------------------------------------------

include = "signoff/chase_dec.limits.toml"
design  = "designs/chase_dec.json"

# ======================================================================
# Corners
# ======================================================================

# The kit's corners, extracted with the rules of the kit update, whose
# capacitance per unit length is 12% higher on M1 to M3 and 8% higher on
# M4 to M7 (make kit-update).

[[corner]]
name = "SS"
rcx  = "build/kit/rcx/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "build/kit/rcx/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "build/kit/rcx/rcx_patterns.rules"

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

# The ECO netlist is proved against the frozen final netlist, not
# against a new synthesis.
[files]
synth = "build/chase_dec/final.v"
def   = "build/chase_dec_eco/final.def"
gds   = "build/chase_dec_eco/final.gds"

# ======================================================================
# Frozen layout
# ======================================================================

[frozen]
start  = "build/chase_dec/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "The kit update keeps the ports, pins, pin order and outline of the frozen partition. MAJIxp5 has no allowed cell of its function, so its replacement changes the logic beyond sizing, and the replaced cells are removed and their neighbours legalized. Logic and placement are therefore not kept here, and the SRAM placement is held by make check-macros-chase_dec_eco."

# ======================================================================
# Scan
# ======================================================================

# The frozen netlist already holds the scan chains, so the equivalence
# proof compares them too, and only the RTL comparison holds scan_en.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "synthesis"
reason = "The frozen layout swapped the flip-flops for scan cells, put a multiplexer ahead of each reset flip-flop and stitched four chains from scan_in to scan_out, whose RTL outputs are tied low. The ECO keeps these chains."
