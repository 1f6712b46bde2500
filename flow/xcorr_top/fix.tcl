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
# m_axis_tdata, read +0.01 ns and the tile data registers +0.03 ns.
#
# Two earlier answers failed. The same offset on every core_clk input, given
# to repair_timing -hold, took 75 hold buffers onto 327 endpoints on that
# trial, and sign-off setup fell from +0.077 to -0.234 ns, since the delay
# cells in front of shared data pins slowed register paths too. On the three
# ports alone (build of commit 8ba9223) flat timing passed, but repair put its
# delay cell on the m_axis_tready stem, which also feeds the result queue's
# load enable, and sign-off read setup -0.365 ns into u_result_queue.buffer
# [109]. So after the stage's own hold repair, with the specification's
# budgets, these ports' data is taken flat_port_offset ns earlier (the
# fast corner's difference and a margin), and each endpoint that then misses
# the margin gets delay cells in front of its own data pin: no cell on a
# stem, no other endpoint slowed. A cell stays only where the endpoint's
# setup keeps the stage's setup margin (or, where it had less, loses
# nothing); an endpoint that no cell serves so is listed in the log. The
# budgets are then put back. m_axi_rdata joined the list after the build of
# commit 12ed3b8, where flat timing read m_axi_rdata[56] into
# u_tile_fetch.u_aligner.beat_entry[56] at -0.115 ns (slow) and -0.043 ns
# (fast) while the top's own hold there read +0.198 ns.
set flat_port_offset 0.40
set flat_port_delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
proc delay_flat_port_endpoints {margin setup_margin} {
  set core [at_mean_arrival core_clk]
  set ports [get_ports {m_axis_tready m_axi_arready m_axi_rresp* m_axi_rdata*}]
  set_input_delay {*}$core -min [expr {-$::flat_port_offset}] $ports
  set ends {}
  foreach path [find_timing_paths -path_delay min -from $ports -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      puts [format "delay_flat_port_endpoints: port %s at %.3f ns left" [get_full_name $pin] [get_property $path slack]]
      continue
    }
    lappend ends [get_full_name $pin]
  }
  set added 0
  set served 0
  set short {}
  foreach end $ends {
    set pin [get_pins $end]
    set hold_before [get_property $pin slack_min]
    set setup_before [get_property $pin slack_max]
    set setup_floor [expr {min($setup_margin, $setup_before)}]
    set location [cell_location [get_cells -of_objects $pin]]
    set cells {}
    # Cells go in one at a time: the smallest that brings hold to the margin,
    # else the largest that setup allows, and again, four at most.
    while {[llength $cells] < 4 && [get_property $pin slack_min] < $margin} {
      set best ""
      foreach master $::flat_port_delay_cells {
        # insert_buffer may name the cell otherwise, and remove_buffers with
        # a name that matches nothing strips every buffer.
        set name hold_flat_port_[incr ::flat_port_serial]
        set name [get_full_name [insert_buffer -buffer_cell $master -net [get_nets -of_objects $pin] \
          -load_pins $pin -location $location -buffer_name $name -net_name ${name}_net]]
        if {![llength [get_cells -quiet $name]]} {
          error "delay_flat_port_endpoints: no cell $name"
        }
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        remove_buffers $name
        if {[llength [get_cells -quiet $name]]} {
          error "delay_flat_port_endpoints: $name stayed"
        }
        if {$setup < $setup_floor} break
        set best $master
        if {$hold >= $margin} break
      }
      if {$best eq ""} break
      set name hold_flat_port_[incr ::flat_port_serial]
      insert_buffer -buffer_cell $best -net [get_nets -of_objects $pin] -load_pins $pin \
        -location $location -buffer_name $name -net_name ${name}_net
      lappend cells $best
      incr added
    }
    set hold [get_property $pin slack_min]
    if {$hold >= $margin} {
      incr served
    } else {
      lappend short $end
    }
    puts [format "delay_flat_port_endpoints: %s hold %.3f to %.3f ns, setup %.3f to %.3f ns, cells %s" \
      $end $hold_before $hold $setup_before [get_property $pin slack_max] [expr {[llength $cells] ? [join $cells] : "none"}]]
  }
  set_input_delay {*}$core -min 0.0 $ports
  puts "delay_flat_port_endpoints: [llength $ends] endpoints under $margin ns with the ports $::flat_port_offset ns early, $served served by $added cells, [llength $short] short: $short"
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
