# ============================================================
# koto_lane_link.toml
# Sign-off configuration of the release 1.5 lane
# ============================================================
include = "signoff/koto_lane.limits.toml"
name    = "koto_lane_link"
design  = "designs/koto_lane_link.json"

[files]
synth = "build/koto_lane_link/synth/koto_lane.v"
def   = "build/koto_lane_link/final/koto_lane.def"
gds   = "build/koto_lane_link/final/koto_lane.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/koto_lane.func.sdc", "constraints/koto_lane_spare.func.sdc", "constraints/koto_lane_metal.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/koto_lane.shift.sdc", "constraints/koto_lane_metal.shift.sdc", "constraints/koto_lane_link.shift.sdc"]

# ------------------------------------------------------------
# Port budgets toward the top
# ------------------------------------------------------------
# The top's registers face every west port, so the 709.22 ps cycle is
# shared as 350 ps outside the lane and the rest inside.
[[timing.port]]
name      = "req_credit"
modes     = ["func"]
input_ns  = [0.0, 0.35]

[[timing.port]]
name      = "rd_*"
modes     = ["func"]
input_ns  = [0.0, 0.35]

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 0.35]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.35]

[[timing.port]]
name      = "req_valid"
modes     = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name      = "req_addr*"
modes     = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name      = "stat_*"
modes     = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name      = "spare_control*"
modes     = ["func"]
input_ns  = [0.0, 0.35]

[[timing.port]]
name      = "spare_status*"
modes     = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.35]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.35]

# In the shift mode every port is timed against scan_clk, with a fifth of
# its period on each side.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ------------------------------------------------------------
# Launch group
# ------------------------------------------------------------
[[timing.offset]]
name   = ["u_transmit/out_*"]
reason = "the launch registers hang on tx_clk, a branch of their own, and are timed against fwd_clk at the pins"

# ------------------------------------------------------------
# Slab banks
# ------------------------------------------------------------
# The lane is tested where it stands in the top's bench, which holds the
# banks, so their simulation model is named here too.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# ------------------------------------------------------------
# Crossings
# ------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_credit_rx.capture*"]
reason = "the credit count is Gray coded on ret_clk and only it crosses to core_clk"

[[crossing]]
scheme = "reset"
from   = ["ret_rst_n"]
modes  = ["func"]
reason = "the credit-link reset arrives from the FFT cluster without a clock"

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# ------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["spare_control[1]", "spare_control[2]", "spare_control[3]"]
reason = "spare pins for a later change in metal, read by nothing in release 1.5"

[[allow]]
what   = "constant_output"
names  = ["spare_status[1]", "spare_status[2]", "spare_status[3]"]
reason = "spare pins for a later change in metal, tied low in release 1.5"
