# Setup ECO on the routed partition, by laypnr's own repair on extracted routes

# The link inputs' hold cells leave their ingress ends a few picoseconds short of
# setup at the slow corner. Crosstalk cures stay off, since no limit asks for them.
# Each round must gain, keep hold 2 ps in hand and route cleanly, or it is undone.
set_signoff_parts -noise_cures 0
repair_routed_timing -rounds 6 -setup_margin 5 -hold_margin 2 -all_gains -skip_layers \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args {-slew_margin 2 -match_cell_footprint} \
  -hold_args {-hold_margin 2 -match_cell_footprint} \
  -route_args $::all_args
