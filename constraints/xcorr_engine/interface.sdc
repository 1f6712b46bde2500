# =============================================================================
# interface.sdc : xcorr_engine margins, drive and port budgets
# =============================================================================

set period [get_property [get_clocks core_clk] period]

# Uncertainty
# Setup takes 3% of the period, rounded up to the picosecond.
set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# Every functional pin is registered inside, so the top's register slice and
# the channel wire get 60% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget  [expr {0.6 * $period}]
set inputs  [all_inputs -no_clocks]

set_input_delay  {*}$outside -max $budget $inputs
set_input_delay  {*}$outside -min 0.0     $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0     [all_outputs]
