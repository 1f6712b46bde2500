# =============================================================================
# eco.tcl : xcorr_engine scripted fixes after routing
# =============================================================================

# Hold and slew misses left by the router, repaired in place
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
