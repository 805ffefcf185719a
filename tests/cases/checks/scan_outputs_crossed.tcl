# ----------------------------------------------------------------------------
# scan_outputs_crossed.tcl - scan_out[5] takes the end of chain 4
# ----------------------------------------------------------------------------

set crossed [$block findBTerm "scan_out\[5\]"]
$crossed disconnect
$crossed connect [[$block findBTerm "scan_out\[4\]"] getNet]
puts "note scan_out\[5\] now shows chain 4"
