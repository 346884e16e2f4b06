// History writer

module history_writer (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  active_next,
  input  logic                  activating,
  input  logic [1:0]            ages,

  input  logic                  hist_valid,
  output logic                  hist_ready,
  input  logic [63:0]           hist_data,
  input  logic [10:0]           hist_dwell,
  input  logic [7:0]            hist_row,
  input  logic [3:0]            hist_doppler,
  input  logic [1:0]            hist_age,

  input  logic                  cell_start,
  input  logic [18:0]           current_first_position,
  input  logic                  has_cell,
  input  logic                  previous_live,
  input  logic [18:0]           previous_first_position,

  input  logic                  cell_decision,
  input  logic [18:0]           decision_first_position,
  input  logic [18:0]           decision_last_position,
  output logic [2:0]            decision_missing,

  input  logic [3:0]            odd_read,

  output logic [2:0][3:0]       write_enable,
  output logic [2:0][3:0][7:0]  write_address,
  output logic [2:0][3:0][15:0] write_data,

  output logic                  synced,
  output logic                  drop_event
);

  logic        take;
  logic [18:0] input_position;
  logic        matches_expected;
  logic        starts_sync;
  logic        written;
  logic        dropped;
  logic [18:0] position_plus_one;
  logic [18:0] position_plus_two;
  logic        at_expected;
  logic        dropped_near;
  logic        open_start;
  logic        opens_start;
  logic        open_start_next;

  logic [18:0] expected_position;
  logic [1:0]  expected_age;
  logic [3:0]  expected_doppler;
  logic [18:0] first_position;

  logic [18:0] written_position;
  logic [1:0]  written_age;
  logic [3:0]  written_doppler;

  logic [18:0] position_next;
  logic [1:0]  age_next;
  logic [3:0]  doppler_next;
  logic        synced_next;
  logic [18:0] first_position_next;

  logic [18:0] distance_cell;
  logic        cell_after_window;
  logic        clear_window;
  logic        row_start;
  logic        row_finish;

  logic [15:0][14:0] slot_tag;
  logic [2:0][15:0]  slot_complete;

  logic        row_end;
  logic [18:0] position_after;
  logic [1:0]  age_after;
  logic [3:0]  doppler_after;
  logic        limit_hold;
  logic        limit_after;
  logic        new_start;
  logic        ready_next;

  logic [18:0] distance_low;
  logic [18:0] distance_high;
  logic        window_holds;
  logic [3:0]  low_slot;
  logic [3:0]  row_span;
  logic [14:0] low_tag;
  logic [14:0] wrapped_tag;
  logic [15:0] slot_needed;
  logic [15:0] slot_current;
  logic [2:0][15:0] slot_ready;
  logic [2:0]  age_in_use;

  logic        beat_clock;
  logic [63:0] beat_data;
  logic [3:0]  beat_row;
  logic [3:0]  beat_doppler;
  logic [1:0]  beat_age;
  logic        first_write;
  logic        start_write;
  logic        second_write;
  logic [1:0]  odd_first;
  logic [1:0]  odd_second;

  // Sort each transfer into written or dropped
  assign take = hist_valid && hist_ready;
  assign input_position = {hist_dwell, hist_row};
  assign matches_expected = synced && input_position == expected_position && hist_age == expected_age && hist_doppler == expected_doppler;
  assign starts_sync = (!synced || open_start || opens_start) && hist_age == 2'd1 && hist_doppler == 4'd0;
  assign written = take && (matches_expected || starts_sync);
  assign dropped = take && !written;

  assign written_position = starts_sync ? input_position : expected_position;
  assign written_age = starts_sync ? 2'd1 : expected_age;
  assign written_doppler = starts_sync ? 4'd0 : expected_doppler;

  // Move on only for a dropped beat of the expected row or the next one. A beat from anywhere else is
  // taken as stray, because a step back or a jump ahead could overwrite a slot that a cell is reading.
  assign position_plus_one = expected_position + 19'd1;
  assign position_plus_two = expected_position + 19'd2;
  assign at_expected = input_position == expected_position;
  assign dropped_near = at_expected || input_position == position_plus_one;

  // Work out the beat after the expected one from registers alone
  assign row_end = expected_doppler == 4'd15 && expected_age >= ages;
  assign position_after = row_end ? position_plus_one : expected_position;
  assign doppler_after = expected_doppler + 4'd1;
  always_comb begin
    if (expected_doppler != 4'd15) begin
      age_after = expected_age;
    end else if (row_end) begin
      age_after = 2'd1;
    end else begin
      age_after = expected_age + 2'd1;
    end
  end

  // Move the expectation to the next beat
  // A new start writes Doppler 0 of age 1, so its next beat stays on its row. The west inputs then only select
  // between values that the registers give.
  always_comb begin
    position_next = expected_position;
    age_next = expected_age;
    doppler_next = expected_doppler;
    if (written && starts_sync) begin
      position_next = input_position;
      age_next = 2'd1;
      doppler_next = 4'd1;
    end else if (written) begin
      position_next = position_after;
      age_next = age_after;
      doppler_next = doppler_after;
    end else if (dropped && synced && dropped_near) begin
      position_next = at_expected ? position_plus_one : position_plus_two;
      age_next = 2'd1;
      doppler_next = 4'd0;
    end
  end

  assign synced_next = !activating && (synced || written);
  // A cell whose first row lies after the expected one opens a new start from the edge after its acceptance, that
  // edge included, so that a history controller that resumes at the cell's first row at once loses no row. The
  // start stays open until a beat is written.
  assign opens_start = cell_start && cell_after_window;
  assign open_start_next = !activating && (opens_start || open_start) && !written;
  assign first_position_next = (written && !synced) ? input_position : first_position;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      synced <= 1'b0;
      expected_position <= '0;
      expected_age <= 2'd1;
      expected_doppler <= 4'd0;
      first_position <= '0;
      open_start <= 1'b0;
    end else begin
      open_start <= open_start_next;
      synced <= synced_next;
      expected_position <= position_next;
      expected_age <= age_next;
      expected_doppler <= doppler_next;
      first_position <= first_position_next;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= dropped;
    end
  end

  // Clear the window at activation and when a cell overtakes the history
  assign distance_cell = expected_position - current_first_position;
  assign cell_after_window = distance_cell[18];
  assign clear_window = activating || (cell_start && cell_after_window);
  assign row_start = written && written_age == 2'd1 && written_doppler == 4'd0;
  assign row_finish = written && written_doppler == 4'd15;

  // Update slot tags and completed ages
  always_ff @(posedge clock) begin
    if (row_start) begin
      slot_tag[written_position[3:0]] <= written_position[18:4];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_complete <= '0;
    end else begin
      for (int age = 0; age < 3; age++) begin
        for (int slot = 0; slot < 16; slot++) begin
          if (clear_window || (row_start && written_position[3:0] == 4'(slot))) begin
            slot_complete[age][slot] <= 1'b0;
          end else if (row_finish && written_age == 2'(age + 1) && written_position[3:0] == 4'(slot)) begin
            slot_complete[age][slot] <= 1'b1;
          end
        end
      end
    end
  end

  // Hold the writer off rows that accepted cells may still read. Every value that the function reads is an
  // argument, so that a continuous assignment that calls it is evaluated again whenever one of them changes.
  function automatic logic reaches_window(
    input logic [18:0] position,
    input logic [18:0] recent_position,
    input logic        recent_valid,
    input logic [18:0] previous_position,
    input logic        previous_valid,
    input logic [18:0] start_position
  );
    logic [18:0] distance_recent;
    logic [18:0] distance_previous;
    logic [18:0] distance_first;
    distance_recent = position - recent_position;
    distance_previous = position - previous_position;
    distance_first = position - start_position;
    if (recent_valid) begin
      reaches_window = distance_recent[18:4] == 15'd1 || (previous_valid && distance_previous[18:4] == 15'd1);
    end else begin
      reaches_window = distance_first[18:4] == 15'd1;
    end
  endfunction

  // Judge both outcomes of the next beat from registers alone, so that the west inputs only select
  assign limit_hold = synced && !activating && reaches_window(expected_position, current_first_position, has_cell,
                                                                previous_first_position, previous_live, first_position);
  assign limit_after = reaches_window(position_after, current_first_position, has_cell,
                                      previous_first_position, previous_live, first_position);
  assign new_start = written && !matches_expected;

  // Drop ready for one cycle after a dropped beat or a new start, whose row comes from the inputs
  always_comb begin
    if (!active_next || ages == 2'd0) begin
      ready_next = 1'b0;
    end else if (dropped || new_start) begin
      ready_next = 1'b0;
    end else if (matches_expected && take) begin
      ready_next = expected_age != 2'd2 && !limit_after;
    end else begin
      ready_next = !limit_hold;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hist_ready <= 1'b0;
    end else begin
      hist_ready <= ready_next;
    end
  end

  // Decide per age whether every row of the cell is complete. A distance of 16 still holds the
  // oldest row until the next row starts, and the slot tag catches the start.
  assign distance_low = expected_position - decision_first_position;
  assign distance_high = expected_position - decision_last_position;
  assign window_holds = distance_low <= 19'd16 && distance_high <= 19'd16;
  assign low_slot = decision_first_position[3:0];
  assign row_span = 4'(decision_last_position[7:0] - decision_first_position[7:0]);
  assign low_tag = decision_first_position[18:4];
  assign wrapped_tag = low_tag + 15'd1;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      slot_needed[slot] = 4'(4'(slot) - low_slot) <= row_span;
      slot_current[slot] = slot_tag[slot] == ((4'(slot) < low_slot) ? wrapped_tag : low_tag);
      for (int age = 0; age < 3; age++) begin
        slot_ready[age][slot] = !slot_needed[slot] || (slot_current[slot] && slot_complete[age][slot]);
      end
    end
  end

  always_comb begin
    for (int age = 0; age < 3; age++) begin
      age_in_use[age] = ages > 2'(age);
      decision_missing[age] = cell_decision && age_in_use[age] && !(window_holds && &slot_ready[age]);
    end
  end

  // Hold each written beat for its write cycles
  // The gate opens on every transfer, since the compare that decides a write comes too late for its enable. A
  // dropped beat leaves the registers as they are.
  clock_gate u_beat_gate (
    .clock(clock),
    .enable(take),
    .test_enable(scan_en),
    .gated_clock(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (written) begin
      beat_data <= hist_data;
      beat_row <= written_position[3:0];
      beat_doppler <= written_doppler;
      beat_age <= written_age;
    end
  end

  // Write a new start one cycle late. Its row comes from the inputs, so the ready limit never judged its slot: the
  // cell accepted one period before the cell that opened the start may read that slot in its last read group, in
  // the cycle after the start. The beat registers hold the start, since ready is low in the cycle after a new
  // start and no beat is taken then.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_write <= 1'b0;
      start_write <= 1'b0;
      second_write <= 1'b0;
      odd_second <= 2'b00;
    end else begin
      first_write <= (written && !new_start) || start_write;
      start_write <= new_start;
      second_write <= first_write && beat_age == 2'd2;
      odd_second <= ~odd_first;
    end
  end

  // Write the odd range of an age-2 pair first where the next read wants it, so that the
  // second write cycle never meets that read on one word
  assign odd_first[0] = odd_read[{beat_row[0], 1'b0}];
  assign odd_first[1] = odd_read[{beat_row[0], 1'b1}];

  // Drive the write ports of the banks
  always_comb begin
    write_enable = '0;
    write_address = '0;
    write_data = '0;
    if (first_write && beat_age != 2'd2) begin
      for (int bank = 0; bank < 4; bank++) begin
        write_enable[beat_age - 2'd1][bank] = 1'b1;
        write_address[beat_age - 2'd1][bank] = {beat_row, beat_doppler};
        write_data[beat_age - 2'd1][bank] = beat_data[16*bank +: 16];
      end
    end
    if (first_write && beat_age == 2'd2) begin
      for (int half = 0; half < 2; half++) begin
        write_enable[1][{beat_row[0], 1'(half)}] = 1'b1;
        write_address[1][{beat_row[0], 1'(half)}] = {beat_row[3:1], odd_first[half], beat_doppler};
        write_data[1][{beat_row[0], 1'(half)}] = beat_data[32*half + 16*odd_first[half] +: 16];
      end
    end
    if (second_write) begin
      for (int half = 0; half < 2; half++) begin
        write_enable[1][{beat_row[0], 1'(half)}] = 1'b1;
        write_address[1][{beat_row[0], 1'(half)}] = {beat_row[3:1], odd_second[half], beat_doppler};
        write_data[1][{beat_row[0], 1'(half)}] = beat_data[32*half + 16*odd_second[half] +: 16];
      end
    end
  end

endmodule
