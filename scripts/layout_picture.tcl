# A picture of a layout from its DEF

read_lef $::env(TECH_LEF)
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The supply straps cover the cells at this scale, so they are left out. The
# scale is 0.1 um a pixel unless LAYOUT_RESOLUTION gives another.
set resolution 0.1
if {[info exists ::env(LAYOUT_RESOLUTION)]} {
  set resolution $::env(LAYOUT_RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(LAYOUT_PICTURE)
