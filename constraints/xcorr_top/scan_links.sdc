# =============================================================================
# scan_links.sdc : xcorr_top exceptions that the stitched chains need
# =============================================================================

# Read after a mode's own file, once the top's chain segments are stitched:
# only then do paths join the groups and the clock domains on SI pins.

if {[llength [get_clocks -quiet scan_clk_top]]} {

  # ---------------------------------------------------------------------------
  # Shift: functional data between groups
  # ---------------------------------------------------------------------------

  set functional     {u_engine*/tile_* u_engine*/result_* u_engine*/mbist_*}
  set engine_inputs  [get_pins -filter {direction == input}  $functional]
  set engine_outputs [get_pins -filter {direction == output} $functional]

  # scan_en selects SI while shifting, so top data into the engines is never captured; bounded by one shift period.
  set_max_delay 20.0 -ignore_clock_latency -from [get_clocks scan_clk_top] -to $engine_inputs
  # scan_en selects SI while shifting, so top data into the engines has no hold relation.
  set_false_path -hold -from [get_clocks scan_clk_top] -to $engine_inputs
  # scan_en selects SI while shifting, so engine data into the top is never captured; bounded by one shift period.
  set_max_delay 20.0 -ignore_clock_latency -through $engine_outputs -to [get_clocks scan_clk_top]
  # scan_en selects SI while shifting, so engine data into the top has no hold relation.
  set_false_path -hold -through $engine_outputs -to [get_clocks scan_clk_top]

} else {

  # ---------------------------------------------------------------------------
  # Functional and capture: pix_clk against the core clocks
  # ---------------------------------------------------------------------------

  set pix_period [get_property [get_clocks pix_clk] period]
  set core_side  [get_clocks {core_clk axil_clk}]

  # pix_clk clocks only the pass-through, which shares no data with the core and AXI4-Lite domains.
  set_clock_groups -asynchronous -allow_paths -group [get_clocks pix_clk] \
    -group [get_clocks {core_clk axil_clk s_axil_aclk}]
  # The chains cross between the domains on SI pins alone; one pix_clk period bounds the wire.
  set_max_delay $pix_period -ignore_clock_latency -from [get_clocks pix_clk] -to $core_side
  # The same SI links in the other direction.
  set_max_delay $pix_period -ignore_clock_latency -from $core_side -to [get_clocks pix_clk]
  # The domains are asynchronous, so an SI link between them has no hold relation.
  set_false_path -hold -from [get_clocks pix_clk] -to $core_side
  # The same SI links in the other direction.
  set_false_path -hold -from $core_side -to [get_clocks pix_clk]
}
