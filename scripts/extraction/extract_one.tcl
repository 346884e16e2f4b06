# Extraction with one rule file

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
read_def $::env(CAPNOTE_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CAPNOTE_RULES)
write_spef $::env(CAPNOTE_SPEF)
