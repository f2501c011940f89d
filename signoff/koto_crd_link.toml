# ============================================================
# koto_crd_link.toml
# Sign-off configuration of the release 1.5 top
# ============================================================
include = "signoff/koto_crd.limits.toml"
name    = "koto_crd_link"
design  = "designs/koto_crd_link.json"
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/koto_crd_metal/synth/koto_crd.v"
def   = "build/koto_crd_link/final/koto_crd.def"
gds   = "build/koto_crd_link/final/koto_crd.gds"

# ------------------------------------------------------------
# Release 1.3's base layers
# ------------------------------------------------------------
# The change is inside the lanes, whose pins stay, so the top is release
# 1.4's routed top, itself a change in metal on release 1.3's: every cell,
# fill included, keeps release 1.3's master and place, and the ports and
# pins stay. The build holds the final DEF equal to release 1.4's byte for
# byte, which the frozen check cannot take as its start.
[frozen]
start = "build/koto_crd_spare/final/koto_crd.def"
keep  = ["base_layers", "ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------
# Power
# ------------------------------------------------------------
[[goal]]
figure = "power_mw"
max    = 80

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/koto_crd.func.sdc", "constraints/koto_crd_lp.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/koto_crd.shift.sdc"]

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "koto_lane"
lef  = "build/koto_lane_link/final/koto_lane.lef"
gds  = "build/koto_lane_link/final/koto_lane.gds"
lib  = { slow = "build/koto_lane_link/final/koto_lane_slow.lib", typical = "build/koto_lane_link/final/koto_lane_typical.lib", fast = "build/koto_lane_link/final/koto_lane_fast.lib" }

# ------------------------------------------------------------
# Ports in the shift mode
# ------------------------------------------------------------
# In the shift mode every port is timed against scan_clk, with a fifth of
# its period on each side.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# In the functional mode the chain of cfg_clk flops stays timed at its scan
# ports, which share the core_clk budget of the other test ports.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.35]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.35]

# ------------------------------------------------------------
# Crossings
# ------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "the SoC asserts both resets without a clock"

[[crossing]]
scheme = "other"
from   = ["lane*_ret_rst_n"]
to     = ["u_lane*.ret_rst_n"]
reason = "each lane synchronizes its ret reset in both of its domains, which the lane's own run checks"

[[crossing]]
scheme = "static"
from   = ["u_lane*.spare_status[1]", "u_lane*.spare_status[2]", "u_lane*.spare_status[3]"]
to     = ["u_config.read_data"]
reason = "spare status bits 1 to 3 are tied low in the lanes in release 1.5; bit 0, CREDIT_WAIT, leaves a core_clk register and is timed"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
modes  = ["func"]
reason = "scan inputs are read only while scan_en is 1, in the shift mode"

# ------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot"]
reason = "AXI4-Lite protection bits carry no meaning for these registers"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]",
          "s_axi_wdata[31]"]
reason = "registers are word-aligned, and no register field lies in bits 26 to 31"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access is answered OKAY, as the interface specifies"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# ------------------------------------------------------------
# Fill port bench
# ------------------------------------------------------------
# A core reset in each of the three cycles after an accepted beat, with
# the beat's two blocks read back through a lane
[[extra_bench]]
top      = "koto_fill_port_tb"
files    = ["tb/koto_bench_pkg.sv", "tb/koto_lane_receiver.sv", "tb/unit/koto_fill_port_tb.sv"]
plusargs = ["+test=fill_reset +reset_cycle=1", "+test=fill_reset +reset_cycle=2", "+test=fill_reset +reset_cycle=3"]
