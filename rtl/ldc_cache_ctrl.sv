module ldc_cache_ctrl (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_edge_n,
  input  ldc_pkg::cfg_t cfg_out,
  input  logic          out_frame_avail,
  output logic          out_frame_start,
  output logic          out_frame_flush,
  output logic          out_idle,
  input  logic          in_frame_start,
  input  logic          row_done,
  input  logic          stripe_close,
  input  logic [10:0]   stripe_rows,
  input  logic          stripe_frame_end,
  input  logic          pixel_valid,
  input  logic [11:0]   pixel_row,
  output logic [11:0]   rows_released,
  output logic          frame_room,
  output logic          record_room,
  output logic          ticket_valid,
  output logic [10:0]   ticket_row,
  output logic [3:0]    ticket_slot,
  output logic [2:0]    ticket_above,
  output logic [2:0]    ticket_below,
  output logic [8:0]    ticket_width,
  output logic          ticket_first,
  input  logic          ticket_take,
  output logic          row_go,
  input  logic          row_start,
  input  logic          row_leave,
  input  logic          window_valid,
  input  logic          credits_full,
  input  logic [2:0]    conflict,
  output logic [2:0]    stall
);

  typedef enum logic [2:0] {
    OUT_IDLE,
    OUT_START,
    OUT_SETUP,
    OUT_SIZE,
    OUT_RUN,
    OUT_END,
    OUT_FLUSH
  } out_state_t;

  out_state_t state;

  // frames started by the input side and not yet by the output side
  logic frames_ahead;

  // stripe records, one for each stripe that the input side closes
  logic [3:0][10:0] record_rows;
  logic [3:0]       record_frame_end;
  logic [1:0]       record_read;
  logic [1:0]       record_write;
  logic [2:0]       record_count;
  logic             record_pop;
  logic             closed;
  logic [10:0]      closed_rows;
  logic             closed_frame_end;

  // output stripe
  logic [10:0] stripe_start;
  logic [10:0] stripe_step;
  logic [10:0] columns_left;
  logic [8:0]  stripe_width;
  logic        stripe_last;
  logic        stripe_first;
  logic [11:0] stripe_base;
  logic [11:0] rows_present;
  logic [10:0] rows_left;
  logic [10:0] rows_below;
  logic        stripe_done;
  logic        full_frame;

  // decode permission and window start
  logic [10:0] next_row;
  logic [3:0]  next_slot;
  logic [11:0] next_target;
  logic        row_permitted;
  logic [10:0] start_row;
  logic [11:0] start_target;
  logic [11:0] start_early;
  logic        start_permitted;

  assign closed = (record_count != 3'd0);
  assign closed_rows = record_rows[record_read];
  assign closed_frame_end = record_frame_end[record_read];
  assign stripe_done = closed & (rows_left == closed_rows);
  assign full_frame = stripe_last & (closed_rows == cfg_out.frame_height);
  assign record_pop = (state == OUT_END);
  assign stripe_step = {2'b00, cfg_out.stripe_width} - {7'd0, cfg_out.stripe_overlap};
  assign out_idle = (state == OUT_IDLE) & credits_full;

  // decode permission and row start rule
  // A row may be decoded once its clamp at R - 1 is final, which an open stripe guarantees with
  // six rows beyond it. The window starts the row only once the seventh row has arrived, counting
  // a row whose last pixel was accepted in this cycle.
  always_comb begin
    if (closed) begin
      row_permitted = (next_row < closed_rows);
      start_permitted = (start_row < closed_rows);
    end else begin
      row_permitted = (rows_present >= next_target);
      start_permitted = row_done ? (rows_present >= start_early) : (rows_present >= start_target);
    end
    rows_below = closed_rows - 11'd1 - next_row;
  end

  // frames and arrivals
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_ahead <= 1'b0;
      frame_room <= 1'b0;
      rows_present <= '0;
    end else begin
      if (in_frame_start & ~out_frame_start) begin
        frames_ahead <= 1'b1;
      end else if (out_frame_start & ~in_frame_start) begin
        frames_ahead <= 1'b0;
      end
      frame_room <= ~frames_ahead & ~in_frame_start;
      if (record_pop) begin
        rows_present <= rows_present + {11'd0, row_done} - {1'b0, closed_rows};
      end else begin
        rows_present <= rows_present + {11'd0, row_done};
      end
    end
  end

  // record queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_rows <= '0;
      record_frame_end <= '0;
      record_read <= '0;
      record_write <= '0;
      record_count <= '0;
      record_room <= 1'b0;
    end else begin
      if (stripe_close) begin
        record_rows[record_write] <= stripe_rows;
        record_frame_end[record_write] <= stripe_frame_end;
        record_write <= record_write + 2'd1;
      end
      if (record_pop) begin
        record_read <= record_read + 2'd1;
      end
      record_count <= record_count + {2'd0, stripe_close} - {2'd0, record_pop};
      record_room <= ((record_count + {2'd0, stripe_close}) <= 3'd2);
    end
  end

  // output frame and stripe sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OUT_IDLE;
      out_frame_start <= 1'b0;
      out_frame_flush <= 1'b0;
      stripe_start <= '0;
      columns_left <= '0;
      stripe_width <= 9'd16;
      stripe_last <= 1'b1;
      stripe_first <= 1'b1;
      stripe_base <= '0;
      rows_left <= '0;
      rows_released <= '0;
      next_row <= '0;
      next_slot <= '0;
      next_target <= 12'd6;
      start_row <= '0;
      start_target <= 12'd7;
      start_early <= 12'd6;
      ticket_valid <= 1'b0;
      ticket_row <= '0;
      ticket_slot <= '0;
      ticket_above <= '0;
      ticket_below <= '0;
      ticket_width <= 9'd16;
      ticket_first <= 1'b0;
    end else begin
      out_frame_start <= 1'b0;
      out_frame_flush <= 1'b0;

      if (row_start) begin
        start_row <= start_row + 11'd1;
        start_target <= start_target + 12'd1;
        start_early <= start_early + 12'd1;
      end

      case (state)
        OUT_IDLE: begin
          if (out_frame_avail & frames_ahead) begin
            out_frame_start <= 1'b1;
            stripe_start <= '0;
            stripe_first <= 1'b1;
            state <= OUT_START;
          end
        end

        // the output entry is valid from the cycle after the frame start
        OUT_START: begin
          state <= OUT_SETUP;
        end

        OUT_SETUP: begin
          columns_left <= cfg_out.frame_width - stripe_start;
          state <= OUT_SIZE;
        end

        OUT_SIZE: begin
          stripe_width <= (columns_left < {2'b00, cfg_out.stripe_width}) ? columns_left[8:0] : cfg_out.stripe_width;
          stripe_last <= (columns_left <= {2'b00, cfg_out.stripe_width});
          rows_left <= '0;
          next_row <= '0;
          next_target <= 12'd6;
          start_row <= '0;
          start_target <= 12'd7;
          start_early <= 12'd6;
          state <= OUT_RUN;
        end

        OUT_RUN: begin
          if (ticket_valid) begin
            if (ticket_take) begin
              ticket_valid <= 1'b0;
              next_row <= next_row + 11'd1;
              next_target <= next_target + 12'd1;
              next_slot <= (next_slot == 4'd11) ? 4'd0 : next_slot + 4'd1;
            end
          end else if (row_permitted) begin
            ticket_valid <= 1'b1;
            ticket_row <= next_row;
            ticket_slot <= next_slot;
            ticket_above <= (next_row > 11'd4) ? 3'd4 : next_row[2:0];
            ticket_below <= (~closed | (rows_below > 11'd5)) ? 3'd5 : rows_below[2:0];
            ticket_width <= stripe_width;
            ticket_first <= stripe_first & (next_row == 11'd0);
          end

          // release behind the window
          // Rows up to y - 4 are free once output row y has left the window.
          if (row_leave) begin
            rows_left <= rows_left + 11'd1;
            if (rows_left >= 11'd3) begin
              rows_released <= stripe_base + {1'b0, rows_left} - 12'd3;
            end
          end

          if (stripe_done & ~ticket_valid) begin
            state <= OUT_END;
          end
        end

        // the last row has left, so every row of the stripe is free
        OUT_END: begin
          rows_released <= stripe_base + {1'b0, closed_rows};
          stripe_base <= stripe_base + {1'b0, closed_rows};
          stripe_first <= 1'b0;
          if (closed_frame_end | stripe_last) begin
            if (~full_frame) begin
              out_frame_flush <= 1'b1;
              state <= OUT_FLUSH;
            end else begin
              state <= OUT_IDLE;
            end
          end else begin
            stripe_start <= stripe_start + stripe_step;
            state <= OUT_SETUP;
          end
        end

        OUT_FLUSH: begin
          state <= OUT_IDLE;
        end

        default: begin
          state <= OUT_IDLE;
        end
      endcase
    end
  end

  // stall register, one copy per plane, and the row start
  // Both reach the bank enables in the same cycle, so they take the clock-edge reset.
  always_ff @(posedge clk) begin
    if (!rst_edge_n) begin
      stall <= '0;
      row_go <= 1'b0;
    end else begin
      stall <= {3{|conflict}};
      row_go <= (state == OUT_RUN) & start_permitted & ~row_start;
    end
  end

  // row start rule
  // The clamp test compares at 12 bits, since window_row + 6 passes 2047 in the last rows of a
  // frame of 2045 rows.
  logic [10:0] window_row;
  logic [11:0] row_needed;

  assign window_row = start_row - 11'd1;

  always_comb begin
    if (closed & (({1'b0, window_row} + 12'd6) > ({1'b0, closed_rows} - 12'd1))) begin
      row_needed = {1'b0, closed_rows} - 12'd1;
    end else begin
      row_needed = {1'b0, window_row} + 12'd6;
    end
  end

  row_start_rule: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) window_valid |-> (rows_present > row_needed));

  // writer stays behind the release
  slot_free_rule: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pixel_valid |-> ((pixel_row - rows_released) < 12'd12));

  // queues stay in range
  record_queue_rule: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(stripe_close & ~record_pop & (record_count == 3'd4)));
  frame_queue_rule: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(in_frame_start & frames_ahead & ~out_frame_start));

endmodule
