module ldc_axis_in (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [31:0]   s_axis_tdata,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic          s_axis_tuser,
  input  logic          s_axis_tlast,
  input  ldc_pkg::cfg_t cfg_in,
  input  logic          hold,
  output logic          in_frame_start,
  output logic          in_idle,
  output logic          error_pulse,
  input  logic [11:0]   rows_released,
  input  logic          frame_room,
  input  logic          record_room,
  output logic          row_done,
  output logic          stripe_close,
  output logic [10:0]   stripe_rows,
  output logic          stripe_frame_end,
  output logic          pixel_valid,
  output logic [29:0]   pixel_data,
  output logic [8:0]    pixel_column,
  output logic          pixel_row_end,
  output logic [3:0]    pixel_slot,
  output logic [11:0]   pixel_row
);

  typedef enum logic [2:0] {
    MODE_WAIT,
    MODE_SETTLE,
    MODE_SETUP,
    MODE_RUN,
    MODE_PAD,
    MODE_HELD
  } mode_t;

  mode_t mode;
  mode_t mode_next;

  logic        ready;
  logic        ready_next;
  logic        frame_due;
  logic        frame_due_next;
  logic [8:0]  column;
  logic [8:0]  column_next;
  logic [10:0] rows;
  logic [10:0] rows_next;
  logic [11:0] row_count;
  logic [3:0]  slot;
  logic [10:0] stripe_start;
  logic [8:0]  width;
  logic        last_stripe;
  logic [10:0] height;
  logic        new_frame;
  logic        new_frame_next;
  logic        pad_after;
  logic        pad_after_next;
  logic [29:0] held_data;
  logic        held_last;
  logic        load_held;
  logic        held_clock;
  logic        pixel_clock;

  logic        accept;
  logic        last_column;
  logic        emit;
  logic [29:0] emit_data;
  logic [8:0]  emit_column;
  logic        emit_row_end;
  logic        row_complete;
  logic        close;
  logic [10:0] close_rows;
  logic        close_frame_end;
  logic        frame_start;
  logic        error;
  logic [11:0] rows_ahead;
  logic        row_ok;

  logic [10:0] stripe_step;
  logic [10:0] start_following;
  logic [10:0] columns_following;
  logic [10:0] start_next;
  logic [10:0] columns_next;
  logic [8:0]  width_next;
  logic        last_next;

  // handshake
  assign s_axis_tready = ready & ~((mode == MODE_WAIT) & hold);
  assign accept = s_axis_tvalid & s_axis_tready;
  assign last_column = (column == width - 9'd1);
  assign in_idle = (mode == MODE_WAIT);

  // stripe geometry for the setup cycle
  // The next stripe's start and width are prepared while the current one runs.
  assign stripe_step = {2'b00, cfg_in.stripe_width} - {7'd0, cfg_in.stripe_overlap};
  assign start_next = new_frame ? 11'd0 : start_following;
  assign columns_next = new_frame ? cfg_in.frame_width : columns_following;
  assign width_next = (columns_next < {2'b00, cfg_in.stripe_width}) ? columns_next[8:0] : cfg_in.stripe_width;
  assign last_next = (columns_next <= {2'b00, cfg_in.stripe_width});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_following <= '0;
      columns_following <= '0;
    end else begin
      start_following <= stripe_start + stripe_step;
      columns_following <= cfg_in.frame_width - start_following;
    end
  end

  // slot of the next row
  // A row may enter the cache once the row twelve before it is released.
  assign rows_ahead = row_count - rows_released;
  assign row_ok = row_complete ? (rows_ahead < 12'd11) : (rows_ahead < 12'd12);

  // position and marker checks
  always_comb begin
    mode_next = mode;
    frame_due_next = frame_due;
    column_next = column;
    rows_next = rows;
    new_frame_next = new_frame;
    pad_after_next = pad_after;
    load_held = 1'b0;
    emit = 1'b0;
    emit_data = s_axis_tdata[29:0];
    emit_column = column;
    emit_row_end = 1'b0;
    row_complete = 1'b0;
    close = 1'b0;
    close_rows = rows;
    close_frame_end = 1'b0;
    frame_start = 1'b0;
    error = 1'b0;

    case (mode)
      MODE_WAIT: begin
        if (accept) begin
          if (s_axis_tuser) begin
            frame_start = 1'b1;
            emit = 1'b1;
            emit_column = 9'd0;
            column_next = 9'd1;
            rows_next = 11'd0;
            new_frame_next = 1'b1;
            pad_after_next = s_axis_tlast;
            load_held = 1'b1;
            error = s_axis_tlast;
            mode_next = MODE_SETTLE;
          end else begin
            error = frame_due;
          end
        end
      end

      MODE_HELD: begin
        if (frame_room) begin
          frame_start = 1'b1;
          emit = 1'b1;
          emit_data = held_data;
          emit_column = 9'd0;
          column_next = 9'd1;
          rows_next = 11'd0;
          new_frame_next = 1'b1;
          pad_after_next = held_last;
          error = held_last;
          mode_next = MODE_SETTLE;
        end
      end

      MODE_SETTLE: begin
        mode_next = MODE_SETUP;
      end

      MODE_SETUP: begin
        mode_next = pad_after ? MODE_PAD : MODE_RUN;
      end

      MODE_RUN: begin
        if (accept) begin
          if (s_axis_tuser) begin
            // the partial row is dropped, so its running count is used again
            close = 1'b1;
            close_frame_end = 1'b1;
            error = 1'b1;
            load_held = 1'b1;
            if (frame_room) begin
              frame_start = 1'b1;
              emit = 1'b1;
              emit_column = 9'd0;
              column_next = 9'd1;
              rows_next = 11'd0;
              new_frame_next = 1'b1;
              pad_after_next = s_axis_tlast;
              mode_next = MODE_SETTLE;
            end else begin
              mode_next = MODE_HELD;
            end
          end else if (last_column) begin
            emit = 1'b1;
            emit_row_end = 1'b1;
            row_complete = 1'b1;
            column_next = 9'd0;
            rows_next = rows + 11'd1;
            if (!s_axis_tlast) begin
              close = 1'b1;
              close_rows = rows + 11'd1;
              close_frame_end = 1'b1;
              error = 1'b1;
              frame_due_next = 1'b0;
              mode_next = MODE_WAIT;
            end else if (rows + 11'd1 == height) begin
              close = 1'b1;
              close_rows = rows + 11'd1;
              close_frame_end = last_stripe;
              rows_next = 11'd0;
              new_frame_next = 1'b0;
              pad_after_next = 1'b0;
              frame_due_next = 1'b1;
              mode_next = last_stripe ? MODE_WAIT : MODE_SETUP;
            end
          end else if (s_axis_tlast) begin
            emit = 1'b1;
            error = 1'b1;
            load_held = 1'b1;
            column_next = column + 9'd1;
            mode_next = MODE_PAD;
          end else begin
            emit = 1'b1;
            column_next = column + 9'd1;
          end
        end
      end

      MODE_PAD: begin
        emit = 1'b1;
        emit_data = held_data;
        if (last_column) begin
          emit_row_end = 1'b1;
          row_complete = 1'b1;
          close = 1'b1;
          close_rows = rows + 11'd1;
          close_frame_end = 1'b1;
          column_next = 9'd0;
          rows_next = 11'd0;
          frame_due_next = 1'b0;
          mode_next = MODE_WAIT;
        end else begin
          column_next = column + 9'd1;
        end
      end

      default: begin
        mode_next = MODE_WAIT;
      end
    endcase
  end

  // ready for the next cycle
  always_comb begin
    case (mode_next)
      MODE_RUN: ready_next = row_ok & record_room;
      MODE_WAIT: ready_next = row_ok & record_room & frame_room;
      default: ready_next = 1'b0;
    endcase
  end

  // state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_WAIT;
      ready <= 1'b0;
      frame_due <= 1'b0;
      column <= '0;
      rows <= '0;
      row_count <= '0;
      slot <= '0;
      new_frame <= 1'b0;
      pad_after <= 1'b0;
    end else begin
      mode <= mode_next;
      ready <= ready_next;
      frame_due <= frame_due_next;
      column <= column_next;
      rows <= rows_next;
      new_frame <= new_frame_next;
      pad_after <= pad_after_next;
      if (row_complete) begin
        row_count <= row_count + 12'd1;
        slot <= (slot == 4'd11) ? 4'd0 : slot + 4'd1;
      end
    end
  end

  // pixel kept for padding or for a held frame start
  ldc_clock_gate u_held_gate (
    .clk(clk),
    .enable(load_held),
    .scan_en(scan_en),
    .gated_clk(held_clock)
  );

  always_ff @(posedge held_clock or negedge rst_n) begin
    if (!rst_n) begin
      held_data <= '0;
      held_last <= 1'b0;
    end else begin
      held_data <= s_axis_tdata[29:0];
      held_last <= s_axis_tlast;
    end
  end

  // stripe registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_start <= '0;
      width <= 9'd16;
      last_stripe <= 1'b1;
      height <= 11'd8;
    end else if (mode == MODE_SETUP) begin
      stripe_start <= start_next;
      width <= width_next;
      last_stripe <= last_next;
      height <= cfg_in.frame_height;
    end
  end

  // events and pixel register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_start <= 1'b0;
      error_pulse <= 1'b0;
      row_done <= 1'b0;
      stripe_close <= 1'b0;
      stripe_rows <= '0;
      stripe_frame_end <= 1'b0;
      pixel_valid <= 1'b0;
    end else begin
      in_frame_start <= frame_start;
      error_pulse <= error;
      row_done <= row_complete;
      stripe_close <= close;
      stripe_rows <= close_rows;
      stripe_frame_end <= close_frame_end;
      pixel_valid <= emit;
    end
  end

  ldc_clock_gate u_pixel_gate (
    .clk(clk),
    .enable(emit),
    .scan_en(scan_en),
    .gated_clk(pixel_clock)
  );

  always_ff @(posedge pixel_clock or negedge rst_n) begin
    if (!rst_n) begin
      pixel_data <= '0;
      pixel_column <= '0;
      pixel_row_end <= 1'b0;
      pixel_slot <= '0;
      pixel_row <= '0;
    end else begin
      pixel_data <= emit_data;
      pixel_column <= emit_column;
      pixel_row_end <= emit_row_end;
      pixel_slot <= slot;
      pixel_row <= row_count;
    end
  end

endmodule
