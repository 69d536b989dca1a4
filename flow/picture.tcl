read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(MBE_DEF)

# cells, macros, pins and blockages; rows, tracks and the supply straps would hide the cells
set hidden {Layers/TopMetal1 Layers/Metal5 Layers/Metal1 Rows/CoreSite Nets/Power Nets/Ground Misc/Instances/Pins}
if {[info exists ::env(MBE_IMAGE_HIDDEN)]} {
  set hidden $::env(MBE_IMAGE_HIDDEN)
}
set size {-resolution 2}
if {[info exists ::env(MBE_IMAGE_WIDTH)]} {
  set size [list -width $::env(MBE_IMAGE_WIDTH)]
}
save_image {*}$size {*}[concat {*}[lmap control $hidden { list -display_option [list $control false] }]] $::env(MBE_IMAGE)
