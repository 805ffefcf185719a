# ----------------------------------------------------------------------------
# checks.mk - simulator command of the project's own checks
# ----------------------------------------------------------------------------

# Four-state runs of the reset and scan shift benches. The kit's models
# delay only their sequential primitives, so a unit delay there keeps the
# zero-delay clock buffers of a netlist from racing its data.
CHECK_SIM = poppy sim --threads 1 -DFUNCTIONAL '-DUNIT_DELAY=\#1' --top
