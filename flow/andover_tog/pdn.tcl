# top-level grid: M8/M9 mesh, dropped onto the partitions' M6 pins and through M5 straps to the rails

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the spine and strip
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The M5 straps lift the rails to M8. They stand every 5.4 um, taking about 7%
# of the M5 tracks that carry the link buses north: at 10.8 um the rails
# between them dropped 14 mV (2.2%) under the edge stations' clock leaves. The
# offset puts the spine's outer straps 3 um inside its edges, clear of the
# partitions' halo, where the M8 rows stop.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7

# mesh
# M8 and M9 carry no signal, so the mesh is dense: at a pitch of 21.6 um the
# M5 straps between M8 rows dropped 22 mV (3.6%) under the mid-spine stations,
# against the top's 2% share of the rail.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4

# Vias above M5 get a cut pitch of 0.114 um, because pdngen's default arrays
# break the V6 spacing rule and its M8 to M9 cuts fail the layout check.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# pdngen leaves the top grid's M8 off over a block that has a grid of its own,
# so each partition gets its own M8 under the M9 straps, and M7 straps that
# cross its M6 supply pins. The V6 cuts stand 78 nm apart, because the default
# 66 nm breaks the V6 spacing rule.
define_pdn_grid -name partitions -macro -cells tog_port -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid partitions -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114
