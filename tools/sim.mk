# ----------------------------------------------------------------------------
# sim.mk - command line of the team's simulator
# ----------------------------------------------------------------------------

# Compiles and runs a bench in one call, in four states. The cache keeps the
# compiled design between the runs of one bench.
SIM_RUN = poppy sim --threads 1 --cache $(TB_BUILD)/sim/cache -DFUNCTIONAL -DUNIT_DELAY=
SIM_TOP = --top

# The design in two states from a random start, for the reset runs
SIM_RANDOM_START = --two-state=random:7 --two-state-module fgs_tracker
