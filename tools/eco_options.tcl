# ----------------------------------------------------------------------------
# eco_options.tcl - laypnr options of the bounded ECO repair
# ----------------------------------------------------------------------------

# flow/eco.tcl sources this and adds bounded_repair to each repair_timing
# call of a round. -few_cells holds laypnr's repair to cells of failing
# paths, and the other two leave every other cell where it stands, because
# a round routes again only the nets that changed.
set bounded_repair {-few_cells -skip_cell_moves -skip_placing_again}

# At its own price of area, laypnr's repair took back every step at 37
# endpoints that missed by up to 0.16 ns (RSZ-9933, 1% of the period worth
# 2.7% of area). The ECO touches a few hundred cells, so area counts for
# little there.
set_opt_config -area_per_period 20
