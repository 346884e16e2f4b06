// Window buffers

module window_buffers (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic [2:0][3:0]       write_enable,
  input  logic [2:0][3:0][7:0]  write_address,
  input  logic [2:0][3:0][15:0] write_data,
  input  logic [2:0][3:0]       read_request,
  input  logic [2:0][3:0][7:0]  read_address,
  output logic [2:0][3:0][15:0] read_data
);

  // Place one macro for each age and bank
  for (genvar age = 0; age < 3; age++) begin : g_age
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      sram_2p_256x16 u_sram (
        .clock(clock),
        .reset_n(reset_n),
        .write_enable(write_enable[age][bank]),
        .write_address(write_address[age][bank]),
        .write_data(write_data[age][bank]),
        .read_request(read_request[age][bank]),
        .read_address(read_address[age][bank]),
        .read_data(read_data[age][bank])
      );
    end
  end

endmodule
