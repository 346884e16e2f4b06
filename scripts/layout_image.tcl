# Layout picture

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)

# Draw cells, macros, pins and the SRAM straps, leaving out the rails and
# TopMetal1 straps that would cover the cells
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Misc/Instances/Names false} \
  $::env(LAYOUT_IMAGE)
puts "Layout picture: $::env(LAYOUT_IMAGE)"
