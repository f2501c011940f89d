# ============================================================
# post_cts.tcl
# Release 1.5 launch cells, then the lane's post-tree steps
# ============================================================

# With release 1.3's launch cells the new lane's window lay at -23.1 to
# +18.5 ps at SS, and the top's window through the lanes' views read
# -2.3 ps on its early side in the flow's own timing. A BUFx3 in place of
# the first BUFx2 of the fwd_clk delay stages, and INVx3 behind the launch
# registers, move the lane's window to -21.7 to +20.0 ps at SS, and the
# top's to -1.1 ps late and -0.7 ps early in the flow's timing, the most
# even split of the cells tried (runs document, section 2.30).
set ::launch_cells {
  invert         INVx3_ASAP7_75t_SL
  forward_driver BUFx6f_ASAP7_75t_SL
  forward_chain  {BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
}
source $::env(KOTO_ROOT)/flow/koto_lane/post_cts.tcl
