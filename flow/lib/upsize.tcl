# =============================================================================
# upsize.tcl : drive of the cells on paths that miss setup
# =============================================================================

# On the routed database repair_timing cannot buffer a net that carries
# extracted parasitics (RSZ-0075), and in the fix stage of the build of
# 2d48e89 it resized 15 cells while 268 endpoints stayed under its margin.
# The worst of them at sign-off (-0.021 ns, u_tile_fetch.u_request.setup_y[3])
# ran through the place stage's sg13g2_buf_1 and sg13g2_buf_2 trees at
# transitions up to 0.44 ns. Each cell on a path that misses the margin at
# the slow corner, whose output transition is over slew_limit ns, takes the
# kit's cell of the same function with at least twice its drive, or the
# strongest there is. Paths from the static test pins are left out, and so
# are registers, clock cells, spares and cells held by dont_touch.
proc upsize_path_drivers {margin slew_limit static_ports} {
  set masters {}
  foreach master [get_lib_cells */sg13g2_*] {
    set name [get_name $master]
    if {$name in $::dont_use_cells} continue
    if {[regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $name -> function size]} {
      dict lappend masters $function $size
    }
  }
  set sized {}
  set paths 0
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $margin] {
    if {[get_name [get_property $path startpoint]] in $static_ports} continue
    incr paths
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $sized $name]} continue
      set master [get_property $cell ref_name]
      if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> function size]} continue
      if {[regexp {^sg13g2_(s?dfr|sdf|dll|dlh|lgcp|slgcp|tie|antenna|fill|decap)} $master]} continue
      if {[regexp {^(clkbuf|delaybuf|clkload|eco_clock_buffer|shift_balance)} $name]} continue
      if {[string match ${::spare_prefix}* $name]} continue
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst isDoNotTouch]} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $slew_limit} continue
      set sizes [lsort -integer -unique [dict get $masters $function]]
      set choice ""
      foreach candidate $sizes {
        if {$candidate >= 2 * $size} {
          set choice $candidate
          break
        }
      }
      if {$choice eq "" && [lindex $sizes end] > $size} {
        set choice [lindex $sizes end]
      }
      if {$choice eq ""} continue
      replace_cell $cell ${function}_$choice
      dict set sized $name $master
    }
  }
  puts "upsize_path_drivers: [dict size $sized] cells on $paths paths under $margin ns sized up"
}
