# ----------------------------------------------------------------------------
# tools.mk - commands of the team's synthesis and layout tools
# ----------------------------------------------------------------------------

# Synthesis: gatesyn runs tools/synth.tcl, which reads the flow's setup
SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Floorplan, power grid and placement: laypnr runs the OpenROAD scripts of flow/
PNR          = laypnr -exit

# Detailed routing keeps the clock trunks on met4 and met5 only when laypnr
# is told so by its own command
export FLOW_TRUNK_HOOK = tools/trunk_layers.tcl

# The routed ECO holds laypnr's repair to the cells of failing paths
export FLOW_ECO_HOOK = tools/eco_options.tcl
