# =============================================================================
# fix.tcl : the top's own steps in the fix stage (run_fix.tcl)
# =============================================================================

# Flat timing links the engines under the top, so the port budgets of the
# func and capture modes count from the mean clock arrival over the engines'
# registers too. On the trial build of commit 3d70a31 that reference stood
# 0.33 ns (fast) and 0.89 ns (slow) earlier than the top's own (1.70 against
# 2.03 ns, 3.96 against 4.85 ns), and flat timing read hold -0.113 ns (fast)
# and -0.130 ns (slow) from m_axis_tready into m_axis_tvalid, a path with no
# delay cell, which the top's own view passed. Below 0.05 ns at the fast
# corner there stood also ar_skid_valid (-0.09) and m_axi_arvalid (-0.07)
# from m_axi_arready, u_result_queue.buffered[0] (-0.02) from m_axis_tready
# and read_error (-0.01), which m_axi_rresp sets; the next, a data bit of
# m_axis_tdata, read +0.01 ns and the tile data registers +0.03 ns. The fix
# stage therefore repairs hold from m_axis_tready, m_axi_arready and
# m_axi_rresp as if their data came flat_port_offset ns earlier: the fast
# corner's difference and a margin. Only the repair sees this; sign-off
# keeps the specification's budgets. The same offset on every core_clk input
# (m_axi_rvalid and m_axi_rdata too) took 75 hold buffers onto 327 endpoints
# on that trial, and sign-off setup fell from +0.077 to -0.234 ns, since the
# delay cells in front of shared data pins slowed register paths too.
set flat_port_offset 0.40
proc hold_flat_port_budgets {} {
  set core [at_mean_arrival core_clk]
  set ports [get_ports {m_axis_tready m_axi_arready m_axi_rresp*}]
  set_input_delay {*}$core -min [expr {-$::flat_port_offset}] $ports
  puts "hold_flat_port_budgets: [llength $ports] input ports held $::flat_port_offset ns early for hold repair"
}

# In shift mode scan_clk_top reaches the top's registers through the three
# group OR gates. On the trial build of commit 3d70a31 flat timing read the
# late arrivals at the slow corner as core_clk 3.556 to 4.078 ns, axil_clk
# 4.052 to 4.202 ns and pix_clk 3.748 to 4.159 ns, a spread of 0.645 ns
# against the limit of 0.6. One sg13g2_buf_4 (0.144 ns at the slow corner)
# in front of the core OR gate's shift input moves the core registers to
# 3.70 to 4.22 ns, a spread of about 0.52 ns; two would take the core's
# latest past the others and give about 0.62 ns. The functional modes do not
# pass through that input. Shift hold is repaired after it.
set shift_core_buffers 1
proc balance_shift_core_branch {} {
  source $::env(FLOW_DIR)/lib/clocks.tcl
  set pin [input_from_port u_clock_reset.u_top_core_or.u_cell scan_clk_top]
  insert_clock_chain $pin sg13g2_buf_4 $::shift_core_buffers shift_balance_5_fix
  puts "balance_shift_core_branch: $::shift_core_buffers sg13g2_buf_4 in front of $pin"
}
