# Picture of a layout from its DEF
source [file join [file dirname [info script]] helpers.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

# Rails and SRAM grid hidden
set options {}
foreach layer {Metal1 Metal4 Metal5} {
  lappend options -display_option [list "Layers/$layer" false]
}
set resolution 1.0
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
