# =============================================================================
# flow.sdc : xcorr_top constraints for placement, clock tree and repair
# =============================================================================

# The functional constraints, with scan_en and test_mode then left free
# rather than held by case analysis: the scan-in pins are timed, so the flow
# repairs hold on the shift paths too, and both nets are buffered to the
# kit's fanout limit. Sign-off holds both pins by case analysis in each mode.
source constraints/xcorr_top/func.sdc

unset_case_analysis [get_ports {scan_en test_mode}]

# Both pins are static in every mode: the tester changes them only while the
# clocks are stopped. Their paths stay timed, with the whole period for their
# buffer trees, so that repair does not chase them.
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]

# The functional constraints bound the engines' reset pins by one period
# with test_mode held low. Here test_mode is free, and from its input delay
# at the registers' mean arrival the bound is 2.7 ns short through the reset
# bypass at the tree stage, which repair would chase on a static pin.
set_false_path -from [get_ports test_mode] -to [get_pins u_engine*/core_rst_n]

# With test_mode free the chains reach the scan_out ports, which sign-off
# times in shift mode against scan_clk_top. Here they get the whole period.
set_output_delay {*}$core -max 0.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# In shift mode the tester drives scan_in against its clock's pin edge, and
# u_engine1's clock comes from its own pin through one OR gate. Here the
# earliest scan_in stands 0.5 ns before core_clk's pin edge, whose way to the
# engine is longer at both corners, so that hold repair sizes the chain
# entries' delay with room to spare. The 0.5 ns cover what the engine's
# timing view leaves out: flat timing read its hold at scan_in 0.46 ns above
# the view's at the slow corner.
set_input_delay -clock core_clk -min -0.5 -add_delay [get_ports scan_in*]

# Sign-off holds clock pins to 150 ps at the typical corner. Here the slow
# corner is loaded, whose slews are about 1.4 times the typical ones, so the
# clock trees' nets are repaired to 200 ps.
set_max_transition 0.200 -clock_path [get_clocks {core_clk pix_clk}]

# -----------------------------------------------------------------------------
# AXI4-Lite domain as core_clk
# -----------------------------------------------------------------------------

# With the slow and fast corners loaded in one session, this OpenROAD gives a
# generated clock the fast corner's source latency as its early latency in
# the slow scene and the slow corner's as its late latency in the fast one,
# so every check captured by axil_clk read 1 to 3 ns worse than it is, and
# repair chased it. The flow therefore times the AXI4-Lite registers on
# core_clk through the gate. Register-to-register paths inside the domain
# then get 7.518 ns instead of 15.036 ns, which only tightens them; paths to
# and from core_clk keep their 7.518 ns. Sign-off keeps both generated
# clocks, in one corner a session.
delete_generated_clock [get_clocks {s_axil_aclk axil_clk}]
# The forwarded clock's pin stays a clock source, so that it is no
# unconstrained endpoint; nothing here is timed against it.
create_generated_clock -name s_axil_aclk -source [get_ports core_clk] -edges {1 2 5} \
  [get_ports s_axil_aclk]

# The port budgets of 6.75 ns against the forwarded clock's 15.036 ns
# period, with its 0.452 ns uncertainty, leave 15.036 - 6.75 - 0.452 =
# 7.834 ns inside, which is an input or output delay of 7.518 - 0.226 -
# 7.834 = -0.542 ns against core_clk with its own uncertainty. The forwarded
# clock's pin and the AXI4-Lite registers are balanced in the tree
# (clock.tcl), so the mean register arrival stands for the pin.
set axil_inputs  [get_ports -filter {direction == input} s_axil_*]
set axil_outputs [get_ports -filter {direction == output && name != s_axil_aclk} s_axil_*]
set_input_delay  {*}$core -max -0.542 $axil_inputs
set_input_delay  {*}$core -min 0.0    $axil_inputs
set_output_delay {*}$core -max -0.542 $axil_outputs
set_output_delay {*}$core -min 0.0    $axil_outputs
