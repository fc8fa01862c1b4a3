# Floorplan figures that both levels share, in um

# Top level, from the data flow: strips carry the feeders and result paths, the centre
# channel the clock trunk, configuration, reset and scan, the east zone the merger and SRAMs
set plan(strip_north)   30.0
set plan(strip_south)   30.0
set plan(strip_west)    10.0
set plan(tile_channel)  12.0
set plan(logic_band)    20.0
set plan(sram_width)    33.25
set plan(sram_height)   84.0
set plan(sram_channel)  20.0
set plan(east_channel)  15.0
set plan(aspect)        1.4

# Routing layers of each level: the tile keeps to M6, the top to M7, and M8 and M9 carry power
set plan(djt_tile_signal_layers) M2-M6
set plan(djt_tile_clock_layers)  M4-M6
set plan(djt_top_signal_layers)  M2-M7
set plan(djt_top_clock_layers)   M4-M7

# Tile
set plan(tile_utilization) 0.68
set plan(tile_core_margin) 1.08
set plan(site_width)    0.054
set plan(row_height)    0.27

proc plan_east_zone {} {
  global plan
  expr {$plan(logic_band) + 3 * $plan(sram_width) + $plan(sram_channel) + $plan(east_channel)}
}

# The tile outline for a core area A: the die is 1.4 times as wide as high, with four tiles and
# three channels across, and two tiles, a channel and the strips up. With the tile die w by h and
# the core (w - m)(h - m) = A,  west + 4w + 3c + east = 1.4 (north + south + 2h + c).
# Solved by bisection on h; returns {width height}, snapped to sites and rows.
proc plan_tile_outline {core_area} {
  global plan
  set margin [expr {2 * $plan(tile_core_margin)}]
  set fixed_width [expr {$plan(strip_west) + 3 * $plan(tile_channel) + [plan_east_zone]}]
  set fixed_height [expr {$plan(strip_north) + $plan(strip_south) + $plan(tile_channel)}]
  set low [expr {$margin + 1.0}]
  set high 1000.0
  for {set step 0} {$step < 60} {incr step} {
    set height [expr {($low + $high) / 2}]
    set width [expr {$core_area / ($height - $margin) + $margin}]
    set excess [expr {$fixed_width + 4 * $width - $plan(aspect) * ($fixed_height + 2 * $height)}]
    if {$excess > 0} { set low $height } else { set high $height }
  }
  set width [expr {ceil($width / $plan(site_width)) * $plan(site_width)}]
  set height [expr {ceil($height / $plan(row_height)) * $plan(row_height)}]
  list [format %.3f $width] [format %.3f $height]
}
