# ============================================================
# koto_lane_spare.func.sdc
# Release 1.3 lines added to the lane's functional constraints
# ============================================================

# Times in ps

# ------------------------------------------------------------
# core_clk: spare pins facing the top
# ------------------------------------------------------------
# The spare pins stand at the west edge beside the other ports that face
# the top's registers, and take their budget, so that a change in metal
# that puts logic behind them is timed as they are.
set spare_inputs  [get_ports {spare_control[*]}]
set spare_outputs [get_ports {spare_status[*]}]
set_input_delay  {*}$core_outside -max 350 $spare_inputs
set_input_delay  {*}$core_outside -min 0   $spare_inputs
set_output_delay {*}$core_outside -max 350 $spare_outputs
set_output_delay {*}$core_outside -min 0   $spare_outputs
