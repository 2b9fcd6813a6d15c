# ----------------------------------------------------------------------
# sdfec.toml
# Sign-off configuration of the decoder top level
# ----------------------------------------------------------------------

include = "signoff/sdfec.limits.toml"
design  = "design.json"
patience = 2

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

# The partition is hardened and placed as a block. Its views come from
# its routed database, and its own whole run must pass.
[[macro]]
name   = "chase_dec"
lef    = "build/chase_dec/views/chase_dec.lef"
gds    = "build/chase_dec/views/chase_dec.gds"
lib    = { slow = "build/chase_dec/views/chase_dec_slow.lib", typical = "build/chase_dec/views/chase_dec_typical.lib", fast = "build/chase_dec/views/chase_dec_fast.lib" }
report = "build/chase_dec/signoff/report.json"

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
# Power
# ======================================================================

# Bump sites at a pitch of 40 um for each rail, each modelled as the
# points of its rail's M9 strap under a 16 um pad. The VSS sites stand
# 10 um west and 20 um north of the VDD sites, on the VSS straps.
[power]
sources.VDD = [
  ["M9", 15.08, 8.35], ["M9", 15.08, 12.35], ["M9", 15.08, 16.35], ["M9", 15.08, 20.35], ["M9", 15.08, 24.35],
  ["M9", 15.08, 48.35], ["M9", 15.08, 52.35], ["M9", 15.08, 56.35], ["M9", 15.08, 60.35], ["M9", 15.08, 64.35],
  ["M9", 15.08, 88.35], ["M9", 15.08, 92.35], ["M9", 15.08, 96.35], ["M9", 15.08, 100.35], ["M9", 15.08, 104.35],
  ["M9", 15.08, 128.35], ["M9", 15.08, 132.35], ["M9", 15.08, 136.35], ["M9", 15.08, 140.35], ["M9", 15.08, 144.35],
  ["M9", 15.08, 168.35], ["M9", 15.08, 172.35], ["M9", 15.08, 176.35], ["M9", 15.08, 180.35], ["M9", 15.08, 184.35],
  ["M9", 15.08, 208.35], ["M9", 15.08, 212.35], ["M9", 15.08, 216.35], ["M9", 15.08, 220.35], ["M9", 15.08, 224.35],
  ["M9", 15.08, 248.35], ["M9", 15.08, 252.35], ["M9", 15.08, 256.35], ["M9", 15.08, 260.35], ["M9", 15.08, 264.35],
  ["M9", 55.08, 8.35], ["M9", 55.08, 12.35], ["M9", 55.08, 16.35], ["M9", 55.08, 20.35], ["M9", 55.08, 24.35],
  ["M9", 55.08, 48.35], ["M9", 55.08, 52.35], ["M9", 55.08, 56.35], ["M9", 55.08, 60.35], ["M9", 55.08, 64.35],
  ["M9", 55.08, 88.35], ["M9", 55.08, 92.35], ["M9", 55.08, 96.35], ["M9", 55.08, 100.35], ["M9", 55.08, 104.35],
  ["M9", 55.08, 128.35], ["M9", 55.08, 132.35], ["M9", 55.08, 136.35], ["M9", 55.08, 140.35], ["M9", 55.08, 144.35],
  ["M9", 55.08, 168.35], ["M9", 55.08, 172.35], ["M9", 55.08, 176.35], ["M9", 55.08, 180.35], ["M9", 55.08, 184.35],
  ["M9", 55.08, 208.35], ["M9", 55.08, 212.35], ["M9", 55.08, 216.35], ["M9", 55.08, 220.35], ["M9", 55.08, 224.35],
  ["M9", 55.08, 248.35], ["M9", 55.08, 252.35], ["M9", 55.08, 256.35], ["M9", 55.08, 260.35], ["M9", 55.08, 264.35],
  ["M9", 95.08, 8.35], ["M9", 95.08, 12.35], ["M9", 95.08, 16.35], ["M9", 95.08, 20.35], ["M9", 95.08, 24.35],
  ["M9", 95.08, 48.35], ["M9", 95.08, 52.35], ["M9", 95.08, 56.35], ["M9", 95.08, 60.35], ["M9", 95.08, 64.35],
  ["M9", 95.08, 88.35], ["M9", 95.08, 92.35], ["M9", 95.08, 96.35], ["M9", 95.08, 100.35], ["M9", 95.08, 104.35],
  ["M9", 95.08, 128.35], ["M9", 95.08, 132.35], ["M9", 95.08, 136.35], ["M9", 95.08, 140.35], ["M9", 95.08, 144.35],
  ["M9", 95.08, 168.35], ["M9", 95.08, 172.35], ["M9", 95.08, 176.35], ["M9", 95.08, 180.35], ["M9", 95.08, 184.35],
  ["M9", 95.08, 208.35], ["M9", 95.08, 212.35], ["M9", 95.08, 216.35], ["M9", 95.08, 220.35], ["M9", 95.08, 224.35],
  ["M9", 95.08, 248.35], ["M9", 95.08, 252.35], ["M9", 95.08, 256.35], ["M9", 95.08, 260.35], ["M9", 95.08, 264.35],
  ["M9", 135.08, 8.35], ["M9", 135.08, 12.35], ["M9", 135.08, 16.35], ["M9", 135.08, 20.35], ["M9", 135.08, 24.35],
  ["M9", 135.08, 48.35], ["M9", 135.08, 52.35], ["M9", 135.08, 56.35], ["M9", 135.08, 60.35], ["M9", 135.08, 64.35],
  ["M9", 135.08, 88.35], ["M9", 135.08, 92.35], ["M9", 135.08, 96.35], ["M9", 135.08, 100.35], ["M9", 135.08, 104.35],
  ["M9", 135.08, 128.35], ["M9", 135.08, 132.35], ["M9", 135.08, 136.35], ["M9", 135.08, 140.35], ["M9", 135.08, 144.35],
  ["M9", 135.08, 168.35], ["M9", 135.08, 172.35], ["M9", 135.08, 176.35], ["M9", 135.08, 180.35], ["M9", 135.08, 184.35],
  ["M9", 135.08, 208.35], ["M9", 135.08, 212.35], ["M9", 135.08, 216.35], ["M9", 135.08, 220.35], ["M9", 135.08, 224.35],
  ["M9", 135.08, 248.35], ["M9", 135.08, 252.35], ["M9", 135.08, 256.35], ["M9", 135.08, 260.35], ["M9", 135.08, 264.35],
  ["M9", 175.08, 8.35], ["M9", 175.08, 12.35], ["M9", 175.08, 16.35], ["M9", 175.08, 20.35], ["M9", 175.08, 24.35],
  ["M9", 175.08, 48.35], ["M9", 175.08, 52.35], ["M9", 175.08, 56.35], ["M9", 175.08, 60.35], ["M9", 175.08, 64.35],
  ["M9", 175.08, 88.35], ["M9", 175.08, 92.35], ["M9", 175.08, 96.35], ["M9", 175.08, 100.35], ["M9", 175.08, 104.35],
  ["M9", 175.08, 128.35], ["M9", 175.08, 132.35], ["M9", 175.08, 136.35], ["M9", 175.08, 140.35], ["M9", 175.08, 144.35],
  ["M9", 175.08, 168.35], ["M9", 175.08, 172.35], ["M9", 175.08, 176.35], ["M9", 175.08, 180.35], ["M9", 175.08, 184.35],
  ["M9", 175.08, 208.35], ["M9", 175.08, 212.35], ["M9", 175.08, 216.35], ["M9", 175.08, 220.35], ["M9", 175.08, 224.35],
  ["M9", 175.08, 248.35], ["M9", 175.08, 252.35], ["M9", 175.08, 256.35], ["M9", 175.08, 260.35], ["M9", 175.08, 264.35],
  ["M9", 215.08, 8.35], ["M9", 215.08, 12.35], ["M9", 215.08, 16.35], ["M9", 215.08, 20.35], ["M9", 215.08, 24.35],
  ["M9", 215.08, 48.35], ["M9", 215.08, 52.35], ["M9", 215.08, 56.35], ["M9", 215.08, 60.35], ["M9", 215.08, 64.35],
  ["M9", 215.08, 88.35], ["M9", 215.08, 92.35], ["M9", 215.08, 96.35], ["M9", 215.08, 100.35], ["M9", 215.08, 104.35],
  ["M9", 215.08, 128.35], ["M9", 215.08, 132.35], ["M9", 215.08, 136.35], ["M9", 215.08, 140.35], ["M9", 215.08, 144.35],
  ["M9", 215.08, 168.35], ["M9", 215.08, 172.35], ["M9", 215.08, 176.35], ["M9", 215.08, 180.35], ["M9", 215.08, 184.35],
  ["M9", 215.08, 208.35], ["M9", 215.08, 212.35], ["M9", 215.08, 216.35], ["M9", 215.08, 220.35], ["M9", 215.08, 224.35],
  ["M9", 215.08, 248.35], ["M9", 215.08, 252.35], ["M9", 215.08, 256.35], ["M9", 215.08, 260.35], ["M9", 215.08, 264.35],
  ["M9", 255.08, 8.35], ["M9", 255.08, 12.35], ["M9", 255.08, 16.35], ["M9", 255.08, 20.35], ["M9", 255.08, 24.35],
  ["M9", 255.08, 48.35], ["M9", 255.08, 52.35], ["M9", 255.08, 56.35], ["M9", 255.08, 60.35], ["M9", 255.08, 64.35],
  ["M9", 255.08, 88.35], ["M9", 255.08, 92.35], ["M9", 255.08, 96.35], ["M9", 255.08, 100.35], ["M9", 255.08, 104.35],
  ["M9", 255.08, 128.35], ["M9", 255.08, 132.35], ["M9", 255.08, 136.35], ["M9", 255.08, 140.35], ["M9", 255.08, 144.35],
  ["M9", 255.08, 168.35], ["M9", 255.08, 172.35], ["M9", 255.08, 176.35], ["M9", 255.08, 180.35], ["M9", 255.08, 184.35],
  ["M9", 255.08, 208.35], ["M9", 255.08, 212.35], ["M9", 255.08, 216.35], ["M9", 255.08, 220.35], ["M9", 255.08, 224.35],
  ["M9", 255.08, 248.35], ["M9", 255.08, 252.35], ["M9", 255.08, 256.35], ["M9", 255.08, 260.35], ["M9", 255.08, 264.35],
  ["M9", 295.08, 8.35], ["M9", 295.08, 12.35], ["M9", 295.08, 16.35], ["M9", 295.08, 20.35], ["M9", 295.08, 24.35],
  ["M9", 295.08, 48.35], ["M9", 295.08, 52.35], ["M9", 295.08, 56.35], ["M9", 295.08, 60.35], ["M9", 295.08, 64.35],
  ["M9", 295.08, 88.35], ["M9", 295.08, 92.35], ["M9", 295.08, 96.35], ["M9", 295.08, 100.35], ["M9", 295.08, 104.35],
  ["M9", 295.08, 128.35], ["M9", 295.08, 132.35], ["M9", 295.08, 136.35], ["M9", 295.08, 140.35], ["M9", 295.08, 144.35],
  ["M9", 295.08, 168.35], ["M9", 295.08, 172.35], ["M9", 295.08, 176.35], ["M9", 295.08, 180.35], ["M9", 295.08, 184.35],
  ["M9", 295.08, 208.35], ["M9", 295.08, 212.35], ["M9", 295.08, 216.35], ["M9", 295.08, 220.35], ["M9", 295.08, 224.35],
  ["M9", 295.08, 248.35], ["M9", 295.08, 252.35], ["M9", 295.08, 256.35], ["M9", 295.08, 260.35], ["M9", 295.08, 264.35],
  ["M9", 335.08, 8.35], ["M9", 335.08, 12.35], ["M9", 335.08, 16.35], ["M9", 335.08, 20.35], ["M9", 335.08, 24.35],
  ["M9", 335.08, 48.35], ["M9", 335.08, 52.35], ["M9", 335.08, 56.35], ["M9", 335.08, 60.35], ["M9", 335.08, 64.35],
  ["M9", 335.08, 88.35], ["M9", 335.08, 92.35], ["M9", 335.08, 96.35], ["M9", 335.08, 100.35], ["M9", 335.08, 104.35],
  ["M9", 335.08, 128.35], ["M9", 335.08, 132.35], ["M9", 335.08, 136.35], ["M9", 335.08, 140.35], ["M9", 335.08, 144.35],
  ["M9", 335.08, 168.35], ["M9", 335.08, 172.35], ["M9", 335.08, 176.35], ["M9", 335.08, 180.35], ["M9", 335.08, 184.35],
  ["M9", 335.08, 208.35], ["M9", 335.08, 212.35], ["M9", 335.08, 216.35], ["M9", 335.08, 220.35], ["M9", 335.08, 224.35],
  ["M9", 335.08, 248.35], ["M9", 335.08, 252.35], ["M9", 335.08, 256.35], ["M9", 335.08, 260.35], ["M9", 335.08, 264.35],
  ["M9", 375.08, 8.35], ["M9", 375.08, 12.35], ["M9", 375.08, 16.35], ["M9", 375.08, 20.35], ["M9", 375.08, 24.35],
  ["M9", 375.08, 48.35], ["M9", 375.08, 52.35], ["M9", 375.08, 56.35], ["M9", 375.08, 60.35], ["M9", 375.08, 64.35],
  ["M9", 375.08, 88.35], ["M9", 375.08, 92.35], ["M9", 375.08, 96.35], ["M9", 375.08, 100.35], ["M9", 375.08, 104.35],
  ["M9", 375.08, 128.35], ["M9", 375.08, 132.35], ["M9", 375.08, 136.35], ["M9", 375.08, 140.35], ["M9", 375.08, 144.35],
  ["M9", 375.08, 168.35], ["M9", 375.08, 172.35], ["M9", 375.08, 176.35], ["M9", 375.08, 180.35], ["M9", 375.08, 184.35],
  ["M9", 375.08, 208.35], ["M9", 375.08, 212.35], ["M9", 375.08, 216.35], ["M9", 375.08, 220.35], ["M9", 375.08, 224.35],
  ["M9", 375.08, 248.35], ["M9", 375.08, 252.35], ["M9", 375.08, 256.35], ["M9", 375.08, 260.35], ["M9", 375.08, 264.35],
]

sources.VSS = [
  ["M9", 5.08, 28.35], ["M9", 5.08, 32.35], ["M9", 5.08, 36.35], ["M9", 5.08, 40.35], ["M9", 5.08, 44.35],
  ["M9", 5.08, 68.35], ["M9", 5.08, 72.35], ["M9", 5.08, 76.35], ["M9", 5.08, 80.35], ["M9", 5.08, 84.35],
  ["M9", 5.08, 108.35], ["M9", 5.08, 112.35], ["M9", 5.08, 116.35], ["M9", 5.08, 120.35], ["M9", 5.08, 124.35],
  ["M9", 5.08, 148.35], ["M9", 5.08, 152.35], ["M9", 5.08, 156.35], ["M9", 5.08, 160.35], ["M9", 5.08, 164.35],
  ["M9", 5.08, 188.35], ["M9", 5.08, 192.35], ["M9", 5.08, 196.35], ["M9", 5.08, 200.35], ["M9", 5.08, 204.35],
  ["M9", 5.08, 228.35], ["M9", 5.08, 232.35], ["M9", 5.08, 236.35], ["M9", 5.08, 240.35], ["M9", 5.08, 244.35],
  ["M9", 45.08, 28.35], ["M9", 45.08, 32.35], ["M9", 45.08, 36.35], ["M9", 45.08, 40.35], ["M9", 45.08, 44.35],
  ["M9", 45.08, 68.35], ["M9", 45.08, 72.35], ["M9", 45.08, 76.35], ["M9", 45.08, 80.35], ["M9", 45.08, 84.35],
  ["M9", 45.08, 108.35], ["M9", 45.08, 112.35], ["M9", 45.08, 116.35], ["M9", 45.08, 120.35], ["M9", 45.08, 124.35],
  ["M9", 45.08, 148.35], ["M9", 45.08, 152.35], ["M9", 45.08, 156.35], ["M9", 45.08, 160.35], ["M9", 45.08, 164.35],
  ["M9", 45.08, 188.35], ["M9", 45.08, 192.35], ["M9", 45.08, 196.35], ["M9", 45.08, 200.35], ["M9", 45.08, 204.35],
  ["M9", 45.08, 228.35], ["M9", 45.08, 232.35], ["M9", 45.08, 236.35], ["M9", 45.08, 240.35], ["M9", 45.08, 244.35],
  ["M9", 85.08, 28.35], ["M9", 85.08, 32.35], ["M9", 85.08, 36.35], ["M9", 85.08, 40.35], ["M9", 85.08, 44.35],
  ["M9", 85.08, 68.35], ["M9", 85.08, 72.35], ["M9", 85.08, 76.35], ["M9", 85.08, 80.35], ["M9", 85.08, 84.35],
  ["M9", 85.08, 108.35], ["M9", 85.08, 112.35], ["M9", 85.08, 116.35], ["M9", 85.08, 120.35], ["M9", 85.08, 124.35],
  ["M9", 85.08, 148.35], ["M9", 85.08, 152.35], ["M9", 85.08, 156.35], ["M9", 85.08, 160.35], ["M9", 85.08, 164.35],
  ["M9", 85.08, 188.35], ["M9", 85.08, 192.35], ["M9", 85.08, 196.35], ["M9", 85.08, 200.35], ["M9", 85.08, 204.35],
  ["M9", 85.08, 228.35], ["M9", 85.08, 232.35], ["M9", 85.08, 236.35], ["M9", 85.08, 240.35], ["M9", 85.08, 244.35],
  ["M9", 125.08, 28.35], ["M9", 125.08, 32.35], ["M9", 125.08, 36.35], ["M9", 125.08, 40.35], ["M9", 125.08, 44.35],
  ["M9", 125.08, 68.35], ["M9", 125.08, 72.35], ["M9", 125.08, 76.35], ["M9", 125.08, 80.35], ["M9", 125.08, 84.35],
  ["M9", 125.08, 108.35], ["M9", 125.08, 112.35], ["M9", 125.08, 116.35], ["M9", 125.08, 120.35], ["M9", 125.08, 124.35],
  ["M9", 125.08, 148.35], ["M9", 125.08, 152.35], ["M9", 125.08, 156.35], ["M9", 125.08, 160.35], ["M9", 125.08, 164.35],
  ["M9", 125.08, 188.35], ["M9", 125.08, 192.35], ["M9", 125.08, 196.35], ["M9", 125.08, 200.35], ["M9", 125.08, 204.35],
  ["M9", 125.08, 228.35], ["M9", 125.08, 232.35], ["M9", 125.08, 236.35], ["M9", 125.08, 240.35], ["M9", 125.08, 244.35],
  ["M9", 165.08, 28.35], ["M9", 165.08, 32.35], ["M9", 165.08, 36.35], ["M9", 165.08, 40.35], ["M9", 165.08, 44.35],
  ["M9", 165.08, 68.35], ["M9", 165.08, 72.35], ["M9", 165.08, 76.35], ["M9", 165.08, 80.35], ["M9", 165.08, 84.35],
  ["M9", 165.08, 108.35], ["M9", 165.08, 112.35], ["M9", 165.08, 116.35], ["M9", 165.08, 120.35], ["M9", 165.08, 124.35],
  ["M9", 165.08, 148.35], ["M9", 165.08, 152.35], ["M9", 165.08, 156.35], ["M9", 165.08, 160.35], ["M9", 165.08, 164.35],
  ["M9", 165.08, 188.35], ["M9", 165.08, 192.35], ["M9", 165.08, 196.35], ["M9", 165.08, 200.35], ["M9", 165.08, 204.35],
  ["M9", 165.08, 228.35], ["M9", 165.08, 232.35], ["M9", 165.08, 236.35], ["M9", 165.08, 240.35], ["M9", 165.08, 244.35],
  ["M9", 205.08, 28.35], ["M9", 205.08, 32.35], ["M9", 205.08, 36.35], ["M9", 205.08, 40.35], ["M9", 205.08, 44.35],
  ["M9", 205.08, 68.35], ["M9", 205.08, 72.35], ["M9", 205.08, 76.35], ["M9", 205.08, 80.35], ["M9", 205.08, 84.35],
  ["M9", 205.08, 108.35], ["M9", 205.08, 112.35], ["M9", 205.08, 116.35], ["M9", 205.08, 120.35], ["M9", 205.08, 124.35],
  ["M9", 205.08, 148.35], ["M9", 205.08, 152.35], ["M9", 205.08, 156.35], ["M9", 205.08, 160.35], ["M9", 205.08, 164.35],
  ["M9", 205.08, 188.35], ["M9", 205.08, 192.35], ["M9", 205.08, 196.35], ["M9", 205.08, 200.35], ["M9", 205.08, 204.35],
  ["M9", 205.08, 228.35], ["M9", 205.08, 232.35], ["M9", 205.08, 236.35], ["M9", 205.08, 240.35], ["M9", 205.08, 244.35],
  ["M9", 245.08, 28.35], ["M9", 245.08, 32.35], ["M9", 245.08, 36.35], ["M9", 245.08, 40.35], ["M9", 245.08, 44.35],
  ["M9", 245.08, 68.35], ["M9", 245.08, 72.35], ["M9", 245.08, 76.35], ["M9", 245.08, 80.35], ["M9", 245.08, 84.35],
  ["M9", 245.08, 108.35], ["M9", 245.08, 112.35], ["M9", 245.08, 116.35], ["M9", 245.08, 120.35], ["M9", 245.08, 124.35],
  ["M9", 245.08, 148.35], ["M9", 245.08, 152.35], ["M9", 245.08, 156.35], ["M9", 245.08, 160.35], ["M9", 245.08, 164.35],
  ["M9", 245.08, 188.35], ["M9", 245.08, 192.35], ["M9", 245.08, 196.35], ["M9", 245.08, 200.35], ["M9", 245.08, 204.35],
  ["M9", 245.08, 228.35], ["M9", 245.08, 232.35], ["M9", 245.08, 236.35], ["M9", 245.08, 240.35], ["M9", 245.08, 244.35],
  ["M9", 285.08, 28.35], ["M9", 285.08, 32.35], ["M9", 285.08, 36.35], ["M9", 285.08, 40.35], ["M9", 285.08, 44.35],
  ["M9", 285.08, 68.35], ["M9", 285.08, 72.35], ["M9", 285.08, 76.35], ["M9", 285.08, 80.35], ["M9", 285.08, 84.35],
  ["M9", 285.08, 108.35], ["M9", 285.08, 112.35], ["M9", 285.08, 116.35], ["M9", 285.08, 120.35], ["M9", 285.08, 124.35],
  ["M9", 285.08, 148.35], ["M9", 285.08, 152.35], ["M9", 285.08, 156.35], ["M9", 285.08, 160.35], ["M9", 285.08, 164.35],
  ["M9", 285.08, 188.35], ["M9", 285.08, 192.35], ["M9", 285.08, 196.35], ["M9", 285.08, 200.35], ["M9", 285.08, 204.35],
  ["M9", 285.08, 228.35], ["M9", 285.08, 232.35], ["M9", 285.08, 236.35], ["M9", 285.08, 240.35], ["M9", 285.08, 244.35],
  ["M9", 325.08, 28.35], ["M9", 325.08, 32.35], ["M9", 325.08, 36.35], ["M9", 325.08, 40.35], ["M9", 325.08, 44.35],
  ["M9", 325.08, 68.35], ["M9", 325.08, 72.35], ["M9", 325.08, 76.35], ["M9", 325.08, 80.35], ["M9", 325.08, 84.35],
  ["M9", 325.08, 108.35], ["M9", 325.08, 112.35], ["M9", 325.08, 116.35], ["M9", 325.08, 120.35], ["M9", 325.08, 124.35],
  ["M9", 325.08, 148.35], ["M9", 325.08, 152.35], ["M9", 325.08, 156.35], ["M9", 325.08, 160.35], ["M9", 325.08, 164.35],
  ["M9", 325.08, 188.35], ["M9", 325.08, 192.35], ["M9", 325.08, 196.35], ["M9", 325.08, 200.35], ["M9", 325.08, 204.35],
  ["M9", 325.08, 228.35], ["M9", 325.08, 232.35], ["M9", 325.08, 236.35], ["M9", 325.08, 240.35], ["M9", 325.08, 244.35],
  ["M9", 365.08, 28.35], ["M9", 365.08, 32.35], ["M9", 365.08, 36.35], ["M9", 365.08, 40.35], ["M9", 365.08, 44.35],
  ["M9", 365.08, 68.35], ["M9", 365.08, 72.35], ["M9", 365.08, 76.35], ["M9", 365.08, 80.35], ["M9", 365.08, 84.35],
  ["M9", 365.08, 108.35], ["M9", 365.08, 112.35], ["M9", 365.08, 116.35], ["M9", 365.08, 120.35], ["M9", 365.08, 124.35],
  ["M9", 365.08, 148.35], ["M9", 365.08, 152.35], ["M9", 365.08, 156.35], ["M9", 365.08, 160.35], ["M9", 365.08, 164.35],
  ["M9", 365.08, 188.35], ["M9", 365.08, 192.35], ["M9", 365.08, 196.35], ["M9", 365.08, 200.35], ["M9", 365.08, 204.35],
  ["M9", 365.08, 228.35], ["M9", 365.08, 232.35], ["M9", 365.08, 236.35], ["M9", 365.08, 240.35], ["M9", 365.08, 244.35],
]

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
reason = "The snapshot is written at the clk_core edge that raises ack and held until the completion returns. clk_pm loads it only at the edge after the synchronized ack is high, more than two clk_pm cycles later, and both paths are bounded to one clk_core period."

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The layout swaps the flip-flops for scan cells, puts a multiplexer ahead of each reset flip-flop, and stitches the clk_pm chain 8; chains 0 to 7 run through the partitions."
