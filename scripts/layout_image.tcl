# Picture of a placed or routed level, from its DEF
#   openroad -exit scripts/layout_image.tcl with IMAGE_LEVEL, IMAGE_DEF, IMAGE_PNG in the environment,
#   and IMAGE_METAL=1 to draw the wires too

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {$::env(IMAGE_LEVEL) eq "djt_top"} {
  read_lef $platform/lef/fakeram7_256x256.lef
  read_lef $::env(IMAGE_TILE_LEF)
}
read_def $::env(IMAGE_DEF)

# Cells and macros, with the metal left out so that the floorplan shows
set hidden {}
if {![info exists ::env(IMAGE_METAL)] || $::env(IMAGE_METAL) ne "1"} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list "Layers/$layer" false]
  }
}
save_image -width 900 {*}$hidden $::env(IMAGE_PNG)
