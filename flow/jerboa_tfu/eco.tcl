# REPAIR ON THE EXTRACTION
# The staging pin buffers are dont_touch, so the repair buffers ahead of them
# and leaves them where they stand.
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup {*}$legal_repair_args -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 30 -skip_pin_swap \
  {*}$eco_repair_args
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
