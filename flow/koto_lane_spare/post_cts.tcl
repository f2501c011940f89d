# ============================================================
# post_cts.tcl
# Release 1.3 launch cells, then the lane's post-tree steps
# ============================================================

# The new lane's tree gave fwd_clk 2.2 ps more latency than release 1.0's,
# and the stream's window through the lane's views lay 0.6 ps outside the
# early side at SS (spare-lane-2). A stronger LVT fwd_clk driver with one
# LVT delay stage, and INVx4 behind the launch registers, move the window
# 1.2 ps later on the early side and 0.5 ps on the late side, measured on
# that routed lane at SS.
set ::launch_cells {
  invert         INVx4_ASAP7_75t_SL
  forward_driver BUFx6f_ASAP7_75t_SL
  forward_chain  {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
}
source $::env(KOTO_ROOT)/flow/koto_lane/post_cts.tcl
