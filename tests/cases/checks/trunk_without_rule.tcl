# ----------------------------------------------------------------------------
# trunk_without_rule.tcl - first trunk net loses its non-default rule
# ----------------------------------------------------------------------------

set victim [$block findNet [lindex [trunk_nets [clock_network $block]] 0]]
$victim setNonDefaultRule NULL
puts "note [$victim getName] has no non-default rule"
