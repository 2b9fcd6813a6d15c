# ----------------------------------------------------------------------
# chase_dec_1100.toml
# Sign-off configuration of the partition, 1.1 GHz grade
# ----------------------------------------------------------------------

include = "signoff/chase_dec_1100.limits.toml"
design  = "designs/chase_dec.json"

# ======================================================================
# Corners
# ======================================================================

# The grade is built on the updated kit, whose extraction rules have 12%
# more capacitance per unit length on M1 to M3 and 8% more on M4 to M7
# (make kit-update in the grade's build folder).

[[corner]]
name = "SS"
rcx  = "build/1100/kit/rcx/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "build/1100/kit/rcx/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "build/1100/kit/rcx/rcx_patterns.rules"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/grade_1100.sdc", "constraints/chase_dec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grade_1100.sdc", "constraints/chase_dec_shift.sdc"]

# ======================================================================
# Port budgets
# ======================================================================

# The partition keeps 0.30 ns from pin to register and from register to
# pin, as in the product, and the top the other 0.609 ns of the grade's
# period, against the mean clk_core arrival.

[[timing.port]]
name     = "cw_*"
input_ns = [0.0, 0.609]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "dec_*"
output_ns = [0.0, 0.609]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name     = "rst_core_n"
input_ns = [0.0, 0.609]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.609]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.609]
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
synth = "build/1100/chase_dec/synth/chase_dec.v"
def   = "build/1100/chase_dec/final.def"
gds   = "build/1100/chase_dec/final.gds"

# ======================================================================
# Released layout
# ======================================================================

[frozen]
start  = "build/chase_dec/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "The grade drops into the chip floorplan of release 1.1, so it keeps the ports, pins, pin order and outline of the product's frozen partition. It is synthesized and laid out anew, so logic and placement differ, and the SRAM placement is held by make check-macros-chase_dec-1100."

# ======================================================================
# Power
# ======================================================================

# The testbench's workload run, with clk_core at 0.908 ns, the nearest
# period at or below the grade's that the testbench's 1 ps steps keep exact
[power]
workload = "+test=workload +seed=1 +period_ns=0.908"

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The layout swaps the flip-flops for scan cells, puts a multiplexer ahead of each reset flip-flop, and stitches four chains from scan_in to scan_out, whose RTL outputs are tied low."
