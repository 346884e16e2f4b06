# Layout picture

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set sram_name RM_IHPSG13_2P_256x16_c2_bm_bist
if {[info exists ::env(SRAM_NAME)] && $::env(SRAM_NAME) ne ""} {
  set sram_name $::env(SRAM_NAME)
}
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$sram_name.lef
read_def $::env(LAYOUT_DEF)

# Draw cells, macros, pins and the SRAM straps, leaving out the rails and
# TopMetal1 straps that would cover the cells
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Misc/Instances/Names false} \
  $::env(LAYOUT_IMAGE)
puts "Layout picture: $::env(LAYOUT_IMAGE)"
