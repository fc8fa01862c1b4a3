# Floorplan figures that both levels share, in um

# Tile outline. It came from the first synthesis (8,204 um2 of cells with the scan flops, a
# core of 12,065 um2 at 68%), shaped so that the first die, with 30 um strips, was 1.4:1. The
# tile is routed at this size, so it stays, and the top's strips take up the height that a
# wider east zone asks of the outline.
set plan(tile_width)       82.134
set plan(tile_height)      153.090
set plan(tile_utilization) 0.68
set plan(tile_core_margin) 1.08
set plan(site_width)       0.054
set plan(row_height)       0.27

# Top level, from the data flow: strips carry the feeders and result paths, the centre
# channel the clock trunk, configuration, reset and scan, the east zone the merger and SRAMs
set plan(strip_west)    10.0
set plan(tile_channel)  12.0
set plan(aspect)        1.4

# East zone. The logic band holds the output logic but the SRAMs' own flops (6,360 um2 after
# the clock tree) at half density over the die's height. The shared channel holds, along each
# pin edge, three SRAMs' staging and read flops, read muxes and input hold buffers (about
# 150 um2 an SRAM, 4 um deep at half density, behind the 2 um keep-out), and between them the
# tracks of the words that cross the channel and run along it.
set plan(logic_band)     33.0
set plan(sram_width)     33.25
set plan(sram_height)    84.0
set plan(sram_channel)   30.0
set plan(east_channel)   15.0

# Routing layers of each level: the tile keeps to M6, the top to M7, and M8 and M9 carry power
set plan(djt_tile_signal_layers) M2-M6
set plan(djt_tile_clock_layers)  M4-M6
set plan(djt_top_signal_layers)  M2-M7
set plan(djt_top_clock_layers)   M4-M7

proc plan_east_zone {} {
  global plan
  expr {$plan(logic_band) + 3 * $plan(sram_width) + $plan(sram_channel) + $plan(east_channel)}
}
