# ============================================================
# koto_lane_metal.shift.sdc
# Release 1.4 lines added to the lane's shift constraints
# ============================================================

# Times in ps

# ------------------------------------------------------------
# Spare pins in use
# ------------------------------------------------------------
# CREDIT_WAIT and its clear now reach logic, so in the shift mode they
# take the other test ports' budgets against scan_clk.
set spare_inputs  [get_ports {spare_control[0]}]
set spare_outputs [get_ports {spare_status[0]}]
set_input_delay  {*}$scan_outside -max 1000 $spare_inputs
set_input_delay  {*}$scan_outside -min 0    $spare_inputs
set_output_delay {*}$scan_outside -max 1000 $spare_outputs
set_output_delay {*}$scan_outside -min 0    $spare_outputs
