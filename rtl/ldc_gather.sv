module ldc_gather #(
  parameter int PLANE = 0,
  parameter int TAPS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_edge_n,
  input  logic             scan_en,
  input  logic             coord_valid,
  input  ldc_pkg::coord_t  coord_data,
  output logic             coord_pop,
  input  logic             credit_return,
  input  logic             ticket_valid,
  input  logic [10:0]      ticket_row,
  input  logic [3:0]       ticket_slot,
  input  logic [2:0]       ticket_above,
  input  logic [2:0]       ticket_below,
  input  logic [8:0]       ticket_width,
  input  logic             ticket_first,
  output logic             ticket_take,
  input  logic             row_go,
  output logic             row_start,
  output logic             row_leave,
  input  logic             stall,
  output logic             conflict,
  input  logic             word_valid,
  input  logic [2:0]       word_bank,
  input  logic [7:0]       word_address,
  input  logic [59:0]      word_data,
  output logic [5:0]       bank_men,
  output logic [5:0]       bank_wen,
  output logic [5:0]       bank_ren,
  output logic [5:0][7:0]  bank_addr,
  output logic [5:0][63:0] bank_din,
  output logic             window_valid,
  output logic             credits_full,
  output logic [3:0][2:0]  window_row_bank,
  output logic [3:0][2:0]  window_position,
  output logic [5:0]       window_frac_x,
  output logic [5:0]       window_frac_y,
  output logic [15:0]      window_gain,
  output logic             window_first,
  output logic             window_last
);

  localparam int FIRST_OFFSET = (TAPS == 2) ? 0 : 1;
  localparam int CREDITS = 16;

  // row context
  logic              decode_active;
  logic [8:0]        decode_column;
  logic [6:0]        decode_third;
  logic [1:0]        decode_phase;
  logic signed [9:0] decode_limit;
  logic              decode_last;
  logic [3:0]        context_row;
  logic [3:0]        context_slot;
  logic [3:0][4:0]   context_low;
  logic [3:0][4:0]   context_high;
  logic [8:0]        context_width;
  logic              context_first;

  logic [3:0][4:0]   row_low;
  logic [3:0][4:0]   row_high;

  // flow control
  logic       take;
  logic       next_ready;
  logic       mapped_ready;
  logic       split_ready;
  logic       split_load;
  logic       mapped_load;
  logic       next_load;
  logic       credit_ok;
  logic [4:0] credit_count;

  // split stage, positions against the output pixel
  logic               split_valid;
  logic               split_negative;
  logic signed [3:0]  split_low_shift;
  logic signed [4:0]  split_column_phase;
  logic signed [4:0]  split_limit_phase;
  logic [6:0]         split_third;
  logic [3:0][4:0]    split_delta;
  logic [5:0]         split_frac_x;
  logic [5:0]         split_frac_y;
  logic [15:0]        split_gain;
  logic [3:0]         split_slot;
  logic               split_first;
  logic               split_start;
  logic               split_last;

  logic signed [9:0]  whole_x;
  logic signed [10:0] first_column;
  logic signed [4:0]  column_delta;
  logic signed [3:0]  column_near;
  logic signed [3:0]  limit_near;
  logic signed [3:0]  low_shift;
  logic signed [3:0]  row_delta;
  logic [3:0][4:0]    delta;

  // mapped stage, rows on banks and the clamped word
  logic              mapped_valid;
  logic [6:0]        mapped_word;
  logic [1:0]        mapped_remainder;
  logic signed [3:0] mapped_shift;
  logic [5:0]        mapped_need;
  logic [5:0]        mapped_high;
  logic [3:0][2:0]   mapped_row_bank;
  logic [5:0]        mapped_frac_x;
  logic [5:0]        mapped_frac_y;
  logic [15:0]       mapped_gain;
  logic              mapped_first;
  logic              mapped_start;
  logic              mapped_last;

  logic [6:0]        word;
  logic [1:0]        remainder;
  logic signed [3:0] shift;
  logic [5:0]        need;
  logic [5:0]        high;
  logic [3:0][2:0]   row_bank;
  logic [9:0][2:0]   offset_bank;
  logic [9:0]        offset_high;

  // next window
  logic            next_valid;
  logic [6:0]      next_word;
  logic [3:0][2:0] next_position;
  logic [5:0]      next_need;
  logic [5:0]      next_high;
  logic [3:0][2:0] next_row_bank;
  logic [5:0]      next_frac_x;
  logic [5:0]      next_frac_y;
  logic [15:0]     next_gain;
  logic            next_first;
  logic            next_start;
  logic            next_last;

  logic [3:0][2:0] position;

  // write buffer
  logic [3:0][2:0]  buffer_bank;
  logic [3:0][7:0]  buffer_address;
  logic [3:0][59:0] buffer_data;
  logic [3:0][2:0]  buffer_age;
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic [2:0]       buffer_count;
  logic [2:0]       head_bank;
  logic [7:0]       head_address;
  logic [59:0]      head_data;
  logic [2:0]       head_age;
  logic [2:0]       second_bank;
  logic [3:0]       entry_clock;
  logic             push;
  logic             pop;

  // window and held words
  logic [5:0][7:0] read_address;
  logic [5:0]      hit;
  logic [5:0]      read;
  logic [5:0]      write;
  logic            write_any;
  logic            head_read;
  logic [5:0]      held_valid;
  logic [5:0][7:0] held_address;
  logic [63:0]     din;
  logic            din_clock;
  logic            sideband_clock;
  logic            split_clock;
  logic            mapped_clock;
  logic            next_clock;

  // stall look-ahead
  logic forced;
  logic mapped_conflict;
  logic next_conflict;

  // flow control
  assign credit_ok = (credit_count != 5'd0);
  assign take = next_valid & ~stall & credit_ok & (row_go | ~next_start);
  assign row_start = take & next_start;
  assign row_leave = take & next_last;
  assign next_ready = ~next_valid | take;
  assign mapped_ready = ~mapped_valid | next_ready;
  assign split_ready = ~split_valid | mapped_ready;
  assign decode_last = (decode_column == context_width - 9'd1);
  assign coord_pop = decode_active & coord_valid & split_ready;
  assign ticket_take = ticket_valid & (~decode_active | (coord_pop & decode_last));
  assign split_load = coord_pop;
  assign mapped_load = split_valid & mapped_ready;
  assign next_load = mapped_valid & next_ready;

  // row offset limits of each tap
  // A tap row lies within three rows of the output row and within the stripe, so both clamps
  // become one range per tap for the whole row.
  always_comb begin
    logic signed [4:0] above;
    logic signed [4:0] below;
    row_low = '0;
    row_high = '0;
    above = -$signed({2'b00, ticket_above});
    below = $signed({2'b00, ticket_below});
    for (int b = 0; b < TAPS; b++) begin
      row_low[b] = (5'(b - FIRST_OFFSET - 3) < above) ? above : 5'(b - FIRST_OFFSET - 3);
      row_high[b] = (5'(b - FIRST_OFFSET + 3) > below) ? below : 5'(b - FIRST_OFFSET + 3);
    end
  end

  // row context and column counters
  // The column is also kept as 3 * third + phase, so the word index never needs a divider.
  always_ff @(posedge clk) begin
    if (!rst_edge_n) begin
      decode_active <= 1'b0;
      decode_column <= '0;
      decode_third <= '0;
      decode_phase <= '0;
      decode_limit <= '0;
      context_row <= '0;
      context_slot <= '0;
      context_low <= '0;
      context_high <= '0;
      context_width <= 9'd16;
      context_first <= 1'b0;
    end else if (ticket_take) begin
      decode_active <= 1'b1;
      decode_column <= '0;
      decode_third <= '0;
      decode_phase <= '0;
      decode_limit <= {1'b0, ticket_width} - 10'(TAPS);
      context_row <= ticket_row[3:0];
      context_slot <= ticket_slot;
      context_low <= row_low;
      context_high <= row_high;
      context_width <= ticket_width;
      context_first <= ticket_first;
    end else if (coord_pop) begin
      decode_column <= decode_column + 9'd1;
      decode_limit <= decode_limit - 10'd1;
      if (decode_phase == 2'd2) begin
        decode_phase <= 2'd0;
        decode_third <= decode_third + 7'd1;
      end else begin
        decode_phase <= decode_phase + 2'd1;
      end
      if (decode_last) begin
        decode_active <= 1'b0;
      end
    end
  end

  // position split
  // Legal positions lie within three pixels of the output pixel, so the offsets from the column
  // and the row need only their low bits. With three taps the position is rounded to the nearest
  // pixel, which only adds bit 5 as a carry.
  always_comb begin
    logic signed [4:0] shifted;
    whole_x = $signed(coord_data.sx[15:6]);
    first_column = {whole_x[9], whole_x} - 11'(FIRST_OFFSET) + ((TAPS == 3) ? 11'(coord_data.sx[5]) : 11'd0);
    column_delta = $signed(coord_data.sx[10:6]) - $signed(decode_column[4:0]) - 5'(FIRST_OFFSET) + ((TAPS == 3) ? 5'(coord_data.sx[5]) : 5'd0);
    row_delta = $signed(coord_data.sy[9:6]) - $signed(context_row) + ((TAPS == 3) ? 4'(coord_data.sy[5]) : 4'd0);

    if (column_delta < -5'sd8) begin
      column_near = -4'sd8;
    end else if (column_delta > 5'sd7) begin
      column_near = 4'sd7;
    end else begin
      column_near = column_delta[3:0];
    end
    if (decode_limit[9]) begin
      limit_near = (decode_limit < -10'sd8) ? -4'sd8 : decode_limit[3:0];
    end else begin
      limit_near = (decode_limit > 10'sd7) ? 4'sd7 : decode_limit[3:0];
    end
    if (first_column < -11'(TAPS)) begin
      low_shift = -4'(TAPS);
    end else begin
      low_shift = first_column[3:0];
    end

    // row offset of each tap, clamped to the stripe's rows
    delta = '0;
    for (int b = 0; b < TAPS; b++) begin
      shifted = 5'(row_delta) + 5'(b - FIRST_OFFSET);
      if (shifted < $signed(context_low[b])) begin
        shifted = $signed(context_low[b]);
      end else if (shifted > $signed(context_high[b])) begin
        shifted = $signed(context_high[b]);
      end
      delta[b] = shifted;
    end
  end

  ldc_clock_gate u_split_gate (
    .clk(clk),
    .enable(split_load | ~rst_edge_n),
    .scan_en(scan_en),
    .gated_clk(split_clock)
  );

  always_ff @(posedge split_clock) begin
    if (!rst_edge_n) begin
      split_negative <= 1'b0;
      split_low_shift <= '0;
      split_column_phase <= '0;
      split_limit_phase <= '0;
      split_third <= '0;
      split_delta <= '0;
      split_frac_x <= '0;
      split_frac_y <= '0;
      split_gain <= '0;
      split_slot <= '0;
      split_first <= 1'b0;
      split_start <= 1'b0;
      split_last <= 1'b0;
    end else begin
      split_negative <= first_column[10];
      split_low_shift <= low_shift;
      split_column_phase <= 5'(column_near) + $signed({3'b000, decode_phase});
      split_limit_phase <= 5'(limit_near) + $signed({3'b000, decode_phase});
      split_third <= decode_third;
      split_delta <= delta;
      split_frac_x <= (TAPS == 3) ? {~coord_data.sx[5], coord_data.sx[4:0]} : coord_data.sx[5:0];
      split_frac_y <= (TAPS == 3) ? {~coord_data.sy[5], coord_data.sy[4:0]} : coord_data.sy[5:0];
      split_gain <= coord_data.gain;
      split_slot <= context_slot;
      split_first <= context_first & (decode_column == 9'd0);
      split_start <= (decode_column == 9'd0);
      split_last <= decode_last;
    end
  end

  // column clamp and word index
  // Relative to 3 * third, the clamped column is phase; its quotient by 3 corrects third.
  always_comb begin
    logic signed [4:0] phase;
    logic signed [2:0] carry;
    if (split_negative) begin
      phase = 5'sd0;
      shift = split_low_shift;
    end else if (split_column_phase > split_limit_phase) begin
      phase = split_limit_phase;
      shift = (split_column_phase - split_limit_phase > 5'(TAPS)) ? 4'(TAPS) : 4'(split_column_phase - split_limit_phase);
    end else begin
      phase = split_column_phase;
      shift = 4'sd0;
    end
    if (phase < -5'sd6) begin
      carry = -3'sd3;
      remainder = 2'(phase + 5'sd9);
    end else if (phase < -5'sd3) begin
      carry = -3'sd2;
      remainder = 2'(phase + 5'sd6);
    end else if (phase < 5'sd0) begin
      carry = -3'sd1;
      remainder = 2'(phase + 5'sd3);
    end else if (phase < 5'sd3) begin
      carry = 3'sd0;
      remainder = 2'(phase);
    end else if (phase < 5'sd6) begin
      carry = 3'sd1;
      remainder = 2'(phase - 5'sd3);
    end else if (phase < 5'sd9) begin
      carry = 3'sd2;
      remainder = 2'(phase - 5'sd6);
    end else begin
      carry = 3'sd3;
      remainder = 2'(phase - 5'sd9);
    end
    if (split_negative) begin
      word = 7'd0;
    end else begin
      word = split_third + 7'(carry);
    end
  end

  // row clamp and slot to bank
  // The slot of every row offset is worked out beside the clamp, so only a multiplexer follows it.
  always_comb begin
    logic signed [5:0] slot_sum;
    logic [3:0] slot_row;
    logic [2:0] bank;
    logic bank_high;
    for (int d = 0; d < 10; d++) begin
      slot_sum = $signed({2'b00, split_slot}) + 6'(d - 4);
      if (slot_sum < 6'sd0) begin
        slot_sum = slot_sum + 6'sd12;
      end else if (slot_sum >= 6'sd12) begin
        slot_sum = slot_sum - 6'sd12;
      end
      slot_row = slot_sum[3:0];
      offset_high[d] = (slot_row >= 4'd6);
      offset_bank[d] = offset_high[d] ? slot_row[2:0] - 3'd6 : slot_row[2:0];
    end
    need = '0;
    high = '0;
    row_bank = '0;
    for (int b = 0; b < TAPS; b++) begin
      bank = '0;
      bank_high = 1'b0;
      for (int d = 0; d < 10; d++) begin
        if (split_delta[b] == 5'(d - 4)) begin
          bank = offset_bank[d];
          bank_high = offset_high[d];
        end
      end
      row_bank[b] = bank;
      for (int j = 0; j < 6; j++) begin
        if (bank == 3'(j)) begin
          need[j] = 1'b1;
          high[j] = bank_high;
        end
      end
    end
  end

  ldc_clock_gate u_mapped_gate (
    .clk(clk),
    .enable(mapped_load | ~rst_edge_n),
    .scan_en(scan_en),
    .gated_clk(mapped_clock)
  );

  always_ff @(posedge mapped_clock) begin
    if (!rst_edge_n) begin
      mapped_word <= '0;
      mapped_remainder <= '0;
      mapped_shift <= '0;
      mapped_need <= '0;
      mapped_high <= '0;
      mapped_row_bank <= '0;
      mapped_frac_x <= '0;
      mapped_frac_y <= '0;
      mapped_gain <= '0;
      mapped_first <= 1'b0;
      mapped_start <= 1'b0;
      mapped_last <= 1'b0;
    end else begin
      mapped_word <= word;
      mapped_remainder <= remainder;
      mapped_shift <= shift;
      mapped_need <= need;
      mapped_high <= high;
      mapped_row_bank <= row_bank;
      mapped_frac_x <= split_frac_x;
      mapped_frac_y <= split_frac_y;
      mapped_gain <= split_gain;
      mapped_first <= split_first;
      mapped_start <= split_start;
      mapped_last <= split_last;
    end
  end

  // tap positions in the word
  always_comb begin
    logic signed [4:0] offset;
    position = '0;
    for (int a = 0; a < TAPS; a++) begin
      offset = 5'(mapped_shift) + 5'(a);
      if (offset < 5'sd0) begin
        offset = 5'sd0;
      end else if (offset > 5'(TAPS - 1)) begin
        offset = 5'(TAPS - 1);
      end
      position[a] = offset[2:0] + {1'b0, mapped_remainder};
    end
  end

  ldc_clock_gate u_next_gate (
    .clk(clk),
    .enable(next_load | ~rst_edge_n),
    .scan_en(scan_en),
    .gated_clk(next_clock)
  );

  always_ff @(posedge next_clock) begin
    if (!rst_edge_n) begin
      next_word <= '0;
      next_position <= '0;
      next_need <= '0;
      next_high <= '0;
      next_row_bank <= '0;
      next_frac_x <= '0;
      next_frac_y <= '0;
      next_gain <= '0;
      next_first <= 1'b0;
      next_start <= 1'b0;
      next_last <= 1'b0;
    end else begin
      next_word <= mapped_word;
      next_position <= position;
      next_need <= mapped_need;
      next_high <= mapped_high;
      next_row_bank <= mapped_row_bank;
      next_frac_x <= mapped_frac_x;
      next_frac_y <= mapped_frac_y;
      next_gain <= mapped_gain;
      next_first <= mapped_first;
      next_start <= mapped_start;
      next_last <= mapped_last;
    end
  end

  // stage valid bits and credits
  always_ff @(posedge clk) begin
    if (!rst_edge_n) begin
      split_valid <= 1'b0;
      mapped_valid <= 1'b0;
      next_valid <= 1'b0;
      credit_count <= 5'(CREDITS);
    end else begin
      if (split_load) begin
        split_valid <= 1'b1;
      end else if (mapped_load) begin
        split_valid <= 1'b0;
      end
      if (mapped_load) begin
        mapped_valid <= 1'b1;
      end else if (next_load) begin
        mapped_valid <= 1'b0;
      end
      if (next_load) begin
        next_valid <= 1'b1;
      end else if (take) begin
        next_valid <= 1'b0;
      end
      credit_count <= credit_count - {4'd0, take} + {4'd0, credit_return};
    end
  end

  assign credits_full = (credit_count == 5'(CREDITS));

  // write buffer head
  assign head_bank = buffer_bank[read_pointer];
  assign head_address = buffer_address[read_pointer];
  assign head_data = buffer_data[read_pointer];
  assign head_age = buffer_age[read_pointer];
  assign second_bank = buffer_bank[read_pointer + 2'd1];
  assign push = word_valid;
  assign pop = write_any;

  // stall look-ahead
  // Both possible heads are checked, because the write decided in this cycle is not known yet.
  // The bank compares use registers only, so the stall feeds back through one multiplexer.
  always_comb begin
    logic mapped_head;
    logic mapped_second;
    logic next_head;
    logic next_second;
    mapped_head = 1'b0;
    mapped_second = 1'b0;
    next_head = 1'b0;
    next_second = 1'b0;
    for (int j = 0; j < 6; j++) begin
      if (head_bank == 3'(j)) begin
        mapped_head = mapped_need[j];
        next_head = next_need[j];
      end
      if (second_bank == 3'(j)) begin
        mapped_second = mapped_need[j];
        next_second = next_need[j];
      end
    end
    forced = (({1'b0, buffer_count} + {3'd0, push}) >= 4'd4) | ((buffer_count != 3'd0) & (head_age >= 3'd5));
    mapped_conflict = forced & mapped_valid & (mapped_head | ((buffer_count >= 3'd2) & mapped_second));
    next_conflict = forced & next_valid & (next_head | ((buffer_count >= 3'd2) & next_second));
    conflict = next_ready ? mapped_conflict : next_conflict;
  end

  // held words and bank use
  always_comb begin
    head_read = 1'b0;
    for (int j = 0; j < 6; j++) begin
      read_address[j] = {next_high[j], next_word};
      hit[j] = held_valid[j] & (held_address[j] == read_address[j]);
      read[j] = take & next_need[j] & ~hit[j];
      if (head_bank == 3'(j)) begin
        head_read = read[j];
      end
    end
    write_any = (buffer_count != 3'd0) & ~head_read;
    for (int j = 0; j < 6; j++) begin
      write[j] = write_any & (head_bank == 3'(j));
    end
  end

  // write buffer entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [2:0]  entry_bank;
    logic [7:0]  entry_address;
    logic [59:0] entry_data;

    ldc_clock_gate u_entry_gate (
      .clk(clk),
      .enable((push & (write_pointer == 2'(i))) | ~rst_edge_n),
      .scan_en(scan_en),
      .gated_clk(entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      if (!rst_edge_n) begin
        entry_bank <= '0;
        entry_address <= '0;
        entry_data <= '0;
      end else begin
        entry_bank <= word_bank;
        entry_address <= word_address;
        entry_data <= word_data;
      end
    end

    assign buffer_bank[i] = entry_bank;
    assign buffer_address[i] = entry_address;
    assign buffer_data[i] = entry_data;
  end

  // write buffer pointers and ages
  always_ff @(posedge clk) begin
    if (!rst_edge_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      buffer_count <= '0;
      buffer_age <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + {2'd0, push} - {2'd0, pop};
      for (int i = 0; i < 4; i++) begin
        if (push & (write_pointer == 2'(i))) begin
          buffer_age[i] <= '0;
        end else if (buffer_age[i] != 3'd7) begin
          buffer_age[i] <= buffer_age[i] + 3'd1;
        end
      end
    end
  end

  // window address register
  always_ff @(posedge clk) begin
    if (!rst_edge_n) begin
      bank_men <= '0;
      bank_wen <= '0;
      bank_ren <= '0;
      bank_addr <= '0;
      held_valid <= '0;
      held_address <= '0;
    end else begin
      bank_men <= read | write;
      bank_wen <= write;
      bank_ren <= read;
      for (int j = 0; j < 6; j++) begin
        if (read[j]) begin
          bank_addr[j] <= read_address[j];
          held_address[j] <= read_address[j];
          held_valid[j] <= 1'b1;
        end else if (write[j]) begin
          bank_addr[j] <= head_address;
          if (held_address[j] == head_address) begin
            held_valid[j] <= 1'b0;
          end
        end
      end
    end
  end

  ldc_clock_gate u_din_gate (
    .clk(clk),
    .enable(write_any | ~rst_edge_n),
    .scan_en(scan_en),
    .gated_clk(din_clock)
  );

  always_ff @(posedge din_clock) begin
    if (!rst_edge_n) begin
      din <= '0;
    end else begin
      din <= {4'd0, head_data};
    end
  end

  for (genvar j = 0; j < 6; j++) begin : g_din
    assign bank_din[j] = din;
  end

  // sideband at the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= take;
    end
  end

  ldc_clock_gate u_sideband_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(sideband_clock)
  );

  always_ff @(posedge sideband_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_row_bank <= '0;
      window_position <= '0;
      window_frac_x <= '0;
      window_frac_y <= '0;
      window_gain <= '0;
      window_first <= 1'b0;
      window_last <= 1'b0;
    end else begin
      window_row_bank <= next_row_bank;
      window_position <= next_position;
      window_frac_x <= next_frac_x;
      window_frac_y <= next_frac_y;
      window_gain <= next_gain;
      window_first <= next_first;
      window_last <= next_last;
    end
  end

  // write buffer never overflows
  buffer_overflow: assert property (@(posedge clk) disable iff (rst_edge_n !== 1'b1) !(push & ~pop & (buffer_count == 3'd4)));

  // window never needs a word that is still on its way to the bank
  logic waiting_word;

  always_comb begin
    logic [1:0] entry;
    waiting_word = 1'b0;
    for (int j = 0; j < 6; j++) begin
      for (int i = 0; i < 4; i++) begin
        entry = read_pointer + 2'(i);
        if ((3'(i) < buffer_count) & (buffer_bank[entry] == 3'(j)) & next_need[j] & (buffer_address[entry] == read_address[j])) begin
          waiting_word = 1'b1;
        end
      end
      if (word_valid & (word_bank == 3'(j)) & next_need[j] & (word_address == read_address[j])) begin
        waiting_word = 1'b1;
      end
    end
  end

  read_before_write: assert property (@(posedge clk) disable iff (rst_edge_n !== 1'b1) !(take & waiting_word));

endmodule
