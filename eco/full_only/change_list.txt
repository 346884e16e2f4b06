# CONTROL.FULL_ONLY through the spare cells
#
# The mapping stage reads this list on each layout, finds the decode nets, takes the nearest free spare of each
# kind, cuts the spares' inputs from their ties and routes the changed nets again on Metal1 to Metal5. The
# spare-cell check reads it too. One statement a line:
#   decode NAME = all(REGISTERS) & none(REGISTERS)
#       a net found in the layout by its function over registers, proved on all their values; or two found nets
#       that one spare nand2 or nor2 joins into it. A mux that takes a decode found in complement swaps its inputs.
#   gate NAME KIND [clock=PORT] PIN=NET ...
#       one spare of KIND (flop, mux2, buf4, inv, nand2, nor2, aoi22, oai21, xor2) whose output net is NAME;
#       an input given as low or high stays on its tie, an input not given stays on its tie, and a register's
#       clock, scan data and scan enable stay as they are
#   cut REGISTER/PIN NET
#       a register input taken off its net and put on NET
#   wire NET every=UM
#       a net that runs far, repeated with spare buffers or inverter pairs about every UM along its way
#   budget GROUP KIND=COUNT ...
#       the spares that a group may give; GROUP any is the allowance for every group not named
# A NET is a name that this list gives, REGISTER/PIN for the net on that pin in the start, or a port. REGISTERS
# are named as in the RTL; synthesis and layout keep these names.

# CONTROL write and read decodes in the register block
decode control_write = all(u_config_registers.write_address_full u_config_registers.write_data_full u_config_registers.write_strobe[0]) & none(u_config_registers.cfg_bvalid u_config_registers.write_address[11:0])
decode read_control = all(u_config_registers.read_address_full) & none(u_config_registers.cfg_rvalid u_config_registers.read_address[11:0])

# FULL_ONLY register, clk_cfg, on the reset of the read data beside it
gate u_config_registers.full_only flop clock=clk_cfg D=full_only_next RESET_B=u_config_registers.cfg_rdata[1]/RESET_B
gate full_only_next mux2 S=control_write A0=u_config_registers.full_only A1=u_config_registers.write_data[1]/Q

# Bit 1 of the CONTROL read
gate read_data_1 mux2 S=read_control A0=u_config_registers.cfg_rdata[1]/D A1=u_config_registers.full_only
cut u_config_registers.cfg_rdata[1]/D read_data_1

# Two-stage synchronizer into clk_core beside the result word's registers, on the reset of the result word
gate u_track_select.u_full_only_sync.first_stage flop clock=clk_core D=u_config_registers.full_only RESET_B=u_track_select.res_data[25]/RESET_B
gate u_track_select.u_full_only_sync.data_out flop clock=clk_core D=u_track_select.u_full_only_sync.first_stage RESET_B=u_track_select.res_data[25]/RESET_B
wire u_config_registers.full_only every=350

# Drop term on the D input of res_valid, from the nets at the D inputs of res_data[27:25]
gate missing_none_12 nor2 A=u_track_select.res_data[25]/D B=u_track_select.res_data[26]/D
gate missing_12 inv A=missing_none_12
gate keep_result oai21 A1=missing_12 A2=u_track_select.res_data[27]/D B1=u_track_select.u_full_only_sync.data_out
gate res_valid_next mux2 S=keep_result A0=low A1=u_track_select.res_valid/D
cut u_track_select.res_valid/D res_valid_next
wire keep_result every=350

# Spare budget, group by group
# The register block's port group gives the FULL_ONLY register and the read mux, and the result port group the
# res_valid mux. The tile groups nearest the write decode, the result word's registers and the two wires give the
# rest, as any group not named; the plan fails where a group would give more.
budget pcfg flop=1 mux2=1
budget pres mux2=1
budget any flop=2 mux2=1 nand2=1 nor2=1 inv=7 oai21=1 buf4=4
