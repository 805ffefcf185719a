# ----------------------------------------------------------------------------
# layout_image.tcl - picture of a stage's layout
# ----------------------------------------------------------------------------
# IMAGE_DEF names the DEF and IMAGE_PNG the picture.

source [file join [file dirname [info script]] .. flow setup.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(IMAGE_DEF)

save_image -resolution 2.0 $::env(IMAGE_PNG)
