# top-level grid: M8/M9 mesh, dropped onto the partitions' M6 pins and through M5 straps to the rails

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the spine and strip
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The M5 straps lift the rails to the mesh. They stand every 5.4 um, taking about 7%
# of the M5 tracks that carry the link buses north: at 10.8 um the rails
# between them dropped 14 mV (2.2%) under the edge stations' clock leaves. The
# offset puts the spine's outer straps 3 um inside its edges, clear of the
# partitions' halo, where the M8 rows stop.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7

# M6 and M7 straps carry the M5 straps up to the mesh. A stack of vias straight
# from M5 to M8 leaves M6 and M7 pads 1.5 um long under each M8 strap, over the
# kit's 0.64 um limit on their width, and a cut inside a wide M7 strap breaks
# the rule that a V6 spans its M7. Both straps are 0.288 um wide, the width for
# which the kit's technology file gives via bars that span the strap.
# The M7 straps stand every 21.6 um, each M6 strap reaching one within 10.8 um,
# and their offset keeps them about 6 um from the northern partitions' inner
# corners, where the partitions' links turn north: pairs 2 to 3 um from those
# corners left the router 48 violations there that it could not clear.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 10.72

# mesh
# M8 and M9 carry no signal, so the mesh is dense: at a pitch of 21.6 um the
# M5 straps between M8 rows dropped 22 mV (3.6%) under the mid-spine stations,
# against the top's 2% share of the rail.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4

# Cut pitches: pdngen stacks the V6 bars 34 nm apart, against the 45 nm that
# the V6 spacing rule wants, and its default M8 to M9 arrays fail the layout
# check.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# pdngen leaves the top grid's M8 off over a block that has a grid of its own,
# so each partition gets its own M8 under the M9 straps, and M7 straps that
# cross its M6 supply pins, 0.288 um wide for the same via bars and pitch.
define_pdn_grid -name partitions -macro -cells tog_port -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid partitions -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 5.4
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114
