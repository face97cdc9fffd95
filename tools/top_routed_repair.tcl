# Slew ECO on the routed top, by laypnr's own repair on extracted routes

# Its repairs would also buffer nets into and over the partitions against
# crosstalk, which no limit asks for, so those cures stay off. Setup keeps the
# 10 ps that the route had; rounds that lose it are mended or undone. A round
# is routed for any gain, since the misses left are a few picoseconds on long
# station-to-station hops. The metal fill that comes after the repair took about
# 10 ps from those hops, so 1% of the period is kept in hand for it and their
# wires are charged 10% more capacitance near the target.
set_signoff_parts -noise_cures 0
repair_routed_timing -rounds 6 -setup_margin 10 -all_gains -fill_share 0.01 -skip_layers \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args {-slew_margin 2 -match_cell_footprint} \
  -hold_args {-hold_margin 2 -match_cell_footprint} \
  -route_args $::all_args
