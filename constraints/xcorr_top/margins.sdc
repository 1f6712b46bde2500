# =============================================================================
# margins.sdc : xcorr_top uncertainty, derates, drive and load
# =============================================================================

# Hold uncertainty
# Setup uncertainty, 3% of each period rounded up to the picosecond, stands
# with each clock.
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
