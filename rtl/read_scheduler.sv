// Read scheduler

module read_scheduler #(
  parameter int HYPOTHESES = 16
) (
  input  logic                               clock,
  input  logic                               reset_n,

  input  logic                               cell_start,
  input  logic [9:0]                         current_range,
  input  logic [3:0]                         current_doppler,
  input  logic [HYPOTHESES-1:0][2:0][7:0]    shift,
  input  logic [1:0]                         ages,
  input  logic [2:0]                         decision_missing,

  input  logic                               check_start,
  output logic                               check_done,
  output logic                               check_conflict,
  output logic                               check_range,

  output logic [2:0][3:0]                    read_request,
  output logic [2:0][3:0][7:0]               read_address,
  output logic [3:0]                         odd_read,

  output logic [3:0][2:0][1:0]               slot_bank,
  output logic [3:0][2:0]                    slot_valid,
  output logic                               group_valid,
  output logic [2:0]                         group_index
);

  localparam int PERIOD = HYPOTHESES / 4;

  logic              sequence_busy;
  logic [2:0]        sequence_group;
  logic              group_active;
  logic [2:0]        group_current;
  logic [2:0]        group_select;

  logic              checking;
  logic [2:0]        check_group;
  logic [2:0]        check_residue;
  logic              check_last;
  logic              step_conflict;
  logic              step_range;

  logic [3:0][2:0][7:0]  selected_shift;
  logic [3:0][2:0][11:0] target;
  logic [2:0]            age_in_use;

  logic                  group_valid_1;
  logic [2:0]            group_index_1;
  logic                  first_group_1;
  logic [3:0][2:0][1:0]  slot_bank_1;
  logic [3:0][2:0][7:0]  slot_address_1;
  logic [3:0][2:0]       slot_usable_1;
  logic [3:0]            slot_odd_1;

  logic [2:0]            missing_held;
  logic [2:0]            missing_use;
  logic [3:0][2:0]       slot_valid_1;
  logic [2:0][3:0]       bank_request;
  logic [2:0][3:0][7:0]  bank_address;

  logic [4:2]                  group_valid_pipe;
  logic [4:2][2:0]             group_index_pipe;
  logic [4:2][3:0][2:0][1:0]   slot_bank_pipe;
  logic [4:2][3:0][2:0]        slot_valid_pipe;

  // Step through the read groups of a cell
  assign group_active = cell_start || sequence_busy;
  assign group_current = cell_start ? 3'd0 : sequence_group;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sequence_busy <= 1'b0;
      sequence_group <= 3'd0;
    end else if (group_active && group_current != 3'(PERIOD - 1)) begin
      sequence_busy <= 1'b1;
      sequence_group <= group_current + 3'd1;
    end else begin
      sequence_busy <= 1'b0;
      sequence_group <= 3'd0;
    end
  end

  // Select the shifts of one group
  assign group_select = checking ? check_group : group_current;

  always_comb begin
    selected_shift = '0;
    for (int group = 0; group < PERIOD; group++) begin
      if (group_select == 3'(group)) begin
        for (int lane = 0; lane < 4; lane++) begin
          selected_shift[lane] = shift[4*group + lane];
        end
      end
    end
  end

  always_comb begin
    for (int age = 0; age < 3; age++) begin
      age_in_use[age] = ages > 2'(age);
    end
  end

  // Form the shifted ranges
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int age = 0; age < 3; age++) begin
        target[lane][age] = {2'b00, current_range} - {{4{selected_shift[lane][age][7]}}, selected_shift[lane][age]};
      end
    end
  end

  // Register banks, addresses and range masks
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      group_valid_1 <= 1'b0;
    end else begin
      group_valid_1 <= group_active;
    end
  end

  always_ff @(posedge clock) begin
    group_index_1 <= group_current;
    first_group_1 <= cell_start;
    for (int lane = 0; lane < 4; lane++) begin
      for (int age = 0; age < 3; age++) begin
        slot_usable_1[lane][age] <= age_in_use[age] && target[lane][age][11:10] == 2'b00;
        if (age == 1) begin
          slot_bank_1[lane][age] <= target[lane][age][2:1];
          slot_address_1[lane][age] <= {target[lane][age][5:3], target[lane][age][0], current_doppler};
        end else begin
          slot_bank_1[lane][age] <= target[lane][age][1:0];
          slot_address_1[lane][age] <= {target[lane][age][5:2], current_doppler};
        end
      end
      slot_odd_1[lane] <= target[lane][1][0];
    end
  end

  // Apply the missing ages decided for the cell
  always_ff @(posedge clock) begin
    if (group_valid_1 && first_group_1) begin
      missing_held <= decision_missing;
    end
  end

  assign missing_use = first_group_1 ? decision_missing : missing_held;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int age = 0; age < 3; age++) begin
        slot_valid_1[lane][age] = group_valid_1 && slot_usable_1[lane][age] && !missing_use[age];
      end
    end
  end

  // Route one address to each bank that a usable lane needs
  always_comb begin
    bank_request = '0;
    bank_address = '0;
    for (int age = 0; age < 3; age++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int lane = 3; lane >= 0; lane--) begin
          if (group_valid_1 && slot_usable_1[lane][age] && slot_bank_1[lane][age] == 2'(bank)) begin
            bank_request[age][bank] = 1'b1;
            bank_address[age][bank] = slot_address_1[lane][age];
          end
        end
      end
    end
  end

  // Mask the missing ages last
  // The decision on missing history comes late in the cycle of the first group, and it masks every lane of an
  // age alike, so it gates the routed requests instead of each lane's select.
  always_comb begin
    for (int age = 0; age < 3; age++) begin
      for (int bank = 0; bank < 4; bank++) begin
        read_request[age][bank] = bank_request[age][bank] && !missing_use[age];
        read_address[age][bank] = missing_use[age] ? 8'd0 : bank_address[age][bank];
      end
    end
  end

  // Tell the history writer which age-2 banks read an odd range next
  always_comb begin
    odd_read = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (group_valid_1 && slot_odd_1[lane]) begin
        odd_read[slot_bank_1[lane][1]] = 1'b1;
      end
    end
  end

  // Carry the slot selects to the crossbar
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      group_valid_pipe <= '0;
    end else begin
      group_valid_pipe[2] <= group_valid_1;
      group_valid_pipe[3] <= group_valid_pipe[2];
      group_valid_pipe[4] <= group_valid_pipe[3];
    end
  end

  always_ff @(posedge clock) begin
    group_index_pipe[2] <= group_index_1;
    slot_bank_pipe[2] <= slot_bank_1;
    slot_valid_pipe[2] <= slot_valid_1;
    for (int stage = 3; stage <= 4; stage++) begin
      group_index_pipe[stage] <= group_index_pipe[stage-1];
      slot_bank_pipe[stage] <= slot_bank_pipe[stage-1];
      slot_valid_pipe[stage] <= slot_valid_pipe[stage-1];
    end
  end

  assign group_valid = group_valid_pipe[4];
  assign group_index = group_index_pipe[4];
  assign slot_bank = slot_bank_pipe[4];
  assign slot_valid = slot_valid_pipe[4];

  // Check the bank schedule of one group at one range residue
  always_comb begin
    logic [3:0][2:0][2:0] residue_offset;
    logic [3:0][2:0][1:0] residue_bank;
    step_conflict = 1'b0;
    step_range = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int age = 0; age < 3; age++) begin
        residue_offset[lane][age] = check_residue - selected_shift[lane][age][2:0];
        residue_bank[lane][age] = (age == 1) ? residue_offset[lane][age][2:1] : residue_offset[lane][age][1:0];
        if (age_in_use[age] && ($signed(selected_shift[lane][age]) > 8'sd24 || $signed(selected_shift[lane][age]) < -8'sd24)) begin
          step_range = 1'b1;
        end
      end
    end
    for (int age = 0; age < 3; age++) begin
      for (int first = 0; first < 4; first++) begin
        for (int second = first + 1; second < 4; second++) begin
          if (age_in_use[age] && selected_shift[first][age] != selected_shift[second][age] && residue_bank[first][age] == residue_bank[second][age]) begin
            step_conflict = 1'b1;
          end
        end
      end
    end
  end

  assign check_last = check_group == 3'(PERIOD - 1) && check_residue == 3'd7;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      checking <= 1'b0;
      check_group <= 3'd0;
      check_residue <= 3'd0;
      check_done <= 1'b0;
      check_conflict <= 1'b0;
      check_range <= 1'b0;
    end else if (check_start) begin
      checking <= 1'b1;
      check_group <= 3'd0;
      check_residue <= 3'd0;
      check_done <= 1'b0;
      check_conflict <= 1'b0;
      check_range <= 1'b0;
    end else if (checking) begin
      check_conflict <= check_conflict || step_conflict;
      check_range <= check_range || step_range;
      check_residue <= check_residue + 3'd1;
      if (check_residue == 3'd7) begin
        check_group <= check_group + 3'd1;
      end
      if (check_last) begin
        checking <= 1'b0;
        check_done <= 1'b1;
      end
    end else begin
      check_done <= 1'b0;
    end
  end

endmodule
