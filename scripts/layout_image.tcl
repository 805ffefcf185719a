# ----------------------------------------------------------------------------
# layout_image.tcl - picture of a stage's layout
# ----------------------------------------------------------------------------
# IMAGE_DEF names the DEF and IMAGE_PNG the picture, IMAGE_RESOLUTION the
# microns a pixel (2.0 unless given).

source [file join [file dirname [info script]] .. flow setup.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(IMAGE_DEF)

set resolution 2.0
if {[info exists ::env(IMAGE_RESOLUTION)]} { set resolution $::env(IMAGE_RESOLUTION) }
save_image -resolution $resolution $::env(IMAGE_PNG)
