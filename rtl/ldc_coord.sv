module ldc_coord #(
  parameter int TAPS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_edge_n,
  input  logic                  scan_en,
  input  ldc_pkg::cfg_t         cfg,
  input  logic                  frame_start,
  input  logic                  frame_flush,
  output logic [2:0]            coord_valid,
  output ldc_pkg::coord_t [2:0] coord_data,
  input  logic [2:0]            coord_pop,
  input  logic                  grid_req,
  input  logic                  grid_write,
  input  logic [1:0]            grid_plane,
  input  logic [7:0]            grid_addr,
  input  logic [47:0]           grid_wdata,
  output logic                  grid_ack,
  output logic [47:0]           grid_rdata
);

  localparam int PLANES = ldc_pkg::PLANES;
  localparam int FIFO_DEPTH = 16;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_SETUP,
    WALK_READ,
    WALK_RUN
  } walk_state_t;

  typedef enum logic [1:0] {
    SETUP_STRIPE,
    SETUP_SQUARE_X,
    SETUP_SQUARE_Y,
    SETUP_SCALE
  } setup_phase_t;

  // Every control register below takes rst_edge_n: the grid read schedule
  // depends on the walker, and through the credits on the FIFO occupancy.
  walk_state_t walk_state;
  setup_phase_t setup_phase;
  logic [11:0] stripe_column;
  logic [8:0] last_column;
  logic signed [11:0] first_dx;
  logic [21:0] first_dx_square;
  logic [3:0] first_cell;
  logic [10:0] first_offset;
  logic [16:0] first_scale;
  logic [3:0] multiply_count;
  logic [15:0] multiply_operand;
  logic [10:0] multiply_bits;
  logic [26:0] multiply_sum;
  logic [8:0] column;
  logic signed [11:0] dx;
  logic [21:0] dx_square;
  logic [3:0] cell_column;
  logic [7:0] column_offset;
  logic [16:0] column_scale;
  logic [10:0] row;
  logic signed [11:0] dy;
  logic [21:0] dy_square;
  logic [3:0] cell_row;
  logic [7:0] row_offset;
  logic [16:0] row_scale;
  logic [7:0] row_base;
  logic [1:0] read_index;
  logic [4:0] credits_used;
  logic [8:1] token_valid;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] fifo_count;

  // stripe geometry
  logic signed [9:0] stride;
  logic stride_valid;
  logic stripe_exists;
  logic [11:0] stripe_remaining;
  logic [8:0] stripe_columns;
  logic signed [11:0] center_offset;
  logic [10:0] center_distance;

  assign stride = signed'({1'b0, cfg.stripe_width}) - signed'({6'd0, cfg.stripe_overlap});
  assign stride_valid = stride > 10'sd0;
  assign stripe_exists = stripe_column + {8'd0, cfg.stripe_overlap} < {1'b0, cfg.frame_width};
  assign stripe_remaining = {1'b0, cfg.frame_width} - stripe_column;
  assign stripe_columns = stripe_remaining < {3'd0, cfg.stripe_width} ? stripe_remaining[8:0] : cfg.stripe_width;
  assign center_offset = signed'({1'b0, stripe_column[10:0]}) - signed'({1'b0, cfg.center_x});
  assign center_distance = center_offset[11] ? 11'(-center_offset) : center_offset[10:0];

  // walker events
  logic access_start;
  logic credit_available;
  logic emit;
  logic row_end;
  logic stripe_end;
  logic row_start;
  logic cell_end;
  logic row_cell_end;
  logic read_issue;
  logic multiply_done;
  logic setup_done;
  logic cell_search;
  logic [16:0] scale_result;
  logic [16:0] restore_scale;

  assign credit_available = !credits_used[4];
  assign emit = walk_state == WALK_RUN && credit_available;
  assign row_end = column == last_column;
  assign stripe_end = row_end && row == cfg.frame_height - 11'd1;
  assign cell_end = cell_column != 4'd15 && {1'b0, column_offset} + 9'd1 == {1'b0, cfg.grid_step_x};
  assign row_cell_end = cell_row != 4'd11 && {1'b0, row_offset} + 9'd1 == {1'b0, cfg.grid_step_y};
  assign read_issue = walk_state == WALK_READ && !access_start;
  assign multiply_done = multiply_count == 4'd0;
  assign setup_done = walk_state == WALK_SETUP && setup_phase == SETUP_SCALE && multiply_done;
  assign row_start = setup_done || (emit && row_end && !stripe_end);
  assign cell_search = setup_phase != SETUP_STRIPE && first_cell != 4'd15 && first_offset >= {3'd0, cfg.grid_step_x};
  assign scale_result = multiply_sum[26:16] != '0 ? 17'h10000 : multiply_sum[16:0];
  assign restore_scale = setup_done ? scale_result : first_scale;

  // walker state
  always_ff @(posedge clk) begin
    if (!rst_edge_n) begin
      walk_state <= WALK_IDLE;
      setup_phase <= SETUP_STRIPE;
      stripe_column <= '0;
      read_index <= '0;
    end else if (frame_start) begin
      walk_state <= WALK_SETUP;
      setup_phase <= SETUP_STRIPE;
      stripe_column <= '0;
    end else if (frame_flush) begin
      walk_state <= WALK_IDLE;
    end else begin
      case (walk_state)
        WALK_SETUP: begin
          case (setup_phase)
            SETUP_STRIPE: begin
              if (stripe_exists) begin
                setup_phase <= SETUP_SQUARE_X;
              end else begin
                walk_state <= WALK_IDLE;
              end
            end
            SETUP_SQUARE_X: begin
              if (multiply_done) begin
                setup_phase <= SETUP_SQUARE_Y;
              end
            end
            SETUP_SQUARE_Y: begin
              if (multiply_done) begin
                setup_phase <= SETUP_SCALE;
              end
            end
            default: begin
              if (multiply_done) begin
                walk_state <= WALK_READ;
                read_index <= 2'd0;
              end
            end
          endcase
        end
        WALK_READ: begin
          if (read_issue) begin
            read_index <= read_index + 2'd1;
            if (read_index == 2'd3) begin
              walk_state <= WALK_RUN;
            end
          end
        end
        WALK_RUN: begin
          if (emit && stripe_end) begin
            stripe_column <= stripe_column + {3'd0, stride[8:0]};
            setup_phase <= SETUP_STRIPE;
            walk_state <= stride_valid ? WALK_SETUP : WALK_IDLE;
          end else if (emit && row_end) begin
            read_index <= 2'd0;
            walk_state <= WALK_READ;
          end else if (emit && cell_end) begin
            read_index <= 2'd2;
            walk_state <= WALK_READ;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Stripe setup: a shift-add multiplier forms the squares at the first column
  // and row and the first weight product, while the cell search runs beside it.
  // The search takes at most 15 cycles and the two squares 24, so the offset is
  // final when the weight product starts.
  always_ff @(posedge clk) begin
    if (!rst_edge_n) begin
      last_column <= '0;
      first_dx <= '0;
      first_dx_square <= '0;
      first_cell <= '0;
      first_offset <= '0;
      first_scale <= '0;
      multiply_count <= '0;
      multiply_operand <= '0;
      multiply_bits <= '0;
      multiply_sum <= '0;
    end else if (walk_state == WALK_SETUP && setup_phase == SETUP_STRIPE) begin
      last_column <= stripe_columns - 9'd1;
      first_dx <= center_offset;
      first_cell <= '0;
      first_offset <= stripe_column[10:0];
      multiply_count <= 4'd11;
      multiply_operand <= {5'd0, center_distance};
      multiply_bits <= center_distance;
      multiply_sum <= '0;
    end else if (walk_state == WALK_SETUP) begin
      if (!multiply_done) begin
        multiply_count <= multiply_count - 4'd1;
        multiply_bits <= multiply_bits << 1;
        multiply_sum <= {multiply_sum[25:0], 1'b0} + (multiply_bits[10] ? {11'd0, multiply_operand} : 27'd0);
      end else begin
        multiply_count <= 4'd11;
        multiply_sum <= '0;
        case (setup_phase)
          SETUP_SQUARE_X: begin
            first_dx_square <= multiply_sum[21:0];
            multiply_operand <= {5'd0, cfg.center_y};
            multiply_bits <= cfg.center_y;
          end
          SETUP_SQUARE_Y: begin
            multiply_operand <= cfg.grid_recip_x;
            multiply_bits <= first_offset;
          end
          default: begin
            first_scale <= scale_result;
          end
        endcase
      end
      if (cell_search) begin
        first_cell <= first_cell + 4'd1;
        first_offset <= first_offset - {3'd0, cfg.grid_step_x};
      end
    end
  end

  // column position
  always_ff @(posedge clk) begin
    if (!rst_edge_n) begin
      column <= '0;
      dx <= '0;
      dx_square <= '0;
      cell_column <= '0;
      column_offset <= '0;
      column_scale <= '0;
    end else if (row_start) begin
      column <= '0;
      dx <= first_dx;
      dx_square <= first_dx_square;
      cell_column <= first_cell;
      column_offset <= first_offset[7:0];
      column_scale <= restore_scale;
    end else if (emit) begin
      column <= column + 9'd1;
      dx <= dx + 12'sd1;
      dx_square <= dx_square + 22'(signed'({dx, 1'b1}));
      if (cell_end) begin
        cell_column <= cell_column + 4'd1;
        column_offset <= '0;
        column_scale <= '0;
      end else begin
        column_offset <= column_offset + 8'd1;
        column_scale <= column_scale[16] ? column_scale : column_scale + {1'b0, cfg.grid_recip_x};
      end
    end
  end

  // row position
  always_ff @(posedge clk) begin
    if (!rst_edge_n) begin
      row <= '0;
      dy <= '0;
      dy_square <= '0;
      cell_row <= '0;
      row_offset <= '0;
      row_scale <= '0;
      row_base <= '0;
    end else if (walk_state == WALK_SETUP && setup_phase == SETUP_STRIPE) begin
      row <= '0;
      dy <= -signed'({1'b0, cfg.center_y});
      cell_row <= '0;
      row_offset <= '0;
      row_scale <= '0;
      row_base <= '0;
    end else if (walk_state == WALK_SETUP && setup_phase == SETUP_SQUARE_Y && multiply_done) begin
      dy_square <= multiply_sum[21:0];
    end else if (emit && row_end && !stripe_end) begin
      row <= row + 11'd1;
      dy <= dy + 12'sd1;
      dy_square <= dy_square + 22'(signed'({dy, 1'b1}));
      if (row_cell_end) begin
        cell_row <= cell_row + 4'd1;
        row_offset <= '0;
        row_scale <= '0;
        row_base <= row_base + 8'd17;
      end else begin
        row_offset <= row_offset + 8'd1;
        row_scale <= row_scale[16] ? row_scale : row_scale + {1'b0, cfg.grid_recip_y};
      end
    end
  end

  // grid access from the registers
  logic [3:1] access_valid;
  logic [3:1] access_read;
  logic [3:1][1:0] access_plane;
  logic access_busy;

  assign access_busy = access_valid != '0 || grid_ack;
  assign access_start = grid_req && !access_busy;

  always_ff @(posedge clk) begin
    if (!rst_edge_n) begin
      access_valid <= '0;
      access_read <= '0;
      access_plane <= '0;
      grid_ack <= 1'b0;
    end else begin
      access_valid <= {access_valid[2:1], access_start};
      access_read <= {access_read[2:1], !grid_write};
      access_plane <= {access_plane[2:1], grid_plane};
      grid_ack <= access_valid[3];
    end
  end

  // grid sram pins
  logic [2:0] grid_enable;
  logic [2:0] grid_write_enable;
  logic [2:0] grid_read_enable;
  logic [7:0] grid_address;
  logic [47:0] grid_data;
  logic [2:0] plane_select;
  logic [7:0] read_address;

  assign plane_select = 3'(4'b0001 << grid_plane);
  assign read_address = row_base + {4'd0, cell_column} + {7'd0, read_index[1]} + (read_index[0] ? 8'd17 : 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_edge_n) begin
      grid_enable <= '0;
      grid_write_enable <= '0;
      grid_read_enable <= '0;
      grid_address <= '0;
      grid_data <= '0;
    end else if (access_start) begin
      grid_enable <= plane_select;
      grid_write_enable <= grid_write ? plane_select : 3'd0;
      grid_read_enable <= grid_write ? 3'd0 : plane_select;
      grid_address <= grid_addr;
      if (grid_write) begin
        grid_data <= grid_wdata;
      end
    end else if (read_issue) begin
      grid_enable <= 3'b111;
      grid_write_enable <= 3'b000;
      grid_read_enable <= 3'b111;
      grid_address <= read_address;
    end else begin
      grid_enable <= '0;
      grid_write_enable <= '0;
      grid_read_enable <= '0;
    end
  end

  // grid srams and their capture registers
  logic [PLANES-1:0][47:0] grid_dout;
  logic [PLANES-1:0][47:0] grid_capture;

  ldc_sram_256x48 u_grid_r (
    .clk(clk),
    .men(grid_enable[0]),
    .wen(grid_write_enable[0]),
    .ren(grid_read_enable[0]),
    .addr(grid_address),
    .din(grid_data),
    .dout(grid_dout[0])
  );

  ldc_sram_256x48 u_grid_g (
    .clk(clk),
    .men(grid_enable[1]),
    .wen(grid_write_enable[1]),
    .ren(grid_read_enable[1]),
    .addr(grid_address),
    .din(grid_data),
    .dout(grid_dout[1])
  );

  ldc_sram_256x48 u_grid_b (
    .clk(clk),
    .men(grid_enable[2]),
    .wen(grid_write_enable[2]),
    .ren(grid_read_enable[2]),
    .addr(grid_address),
    .din(grid_data),
    .dout(grid_dout[2])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_capture <= '0;
    end else begin
      grid_capture <= grid_dout;
    end
  end

  // register read data, held without reset
  logic read_data_clk;

  ldc_clock_gate u_read_data_gate (
    .clk(clk),
    .enable(access_valid[3] && access_read[3]),
    .scan_en(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    case (access_plane[3])
      2'd1: grid_rdata <= grid_capture[1];
      2'd2: grid_rdata <= grid_capture[2];
      default: grid_rdata <= grid_capture[0];
    endcase
  end

  // read tags, the words reach the capture registers two edges after the pins
  logic [3:1] tag_valid;
  logic [3:1] tag_bottom;
  logic [3:1][8:0] tag_weight;
  logic [3:1] column_valid;
  logic [8:0] column_weight;
  logic [8:0] weight_y;

  assign weight_y = row_scale[16] ? 9'd256 : {1'b0, row_scale[15:8]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_bottom <= '0;
      tag_weight <= '0;
      column_valid <= '0;
      column_weight <= '0;
    end else begin
      tag_valid <= {tag_valid[2:1], read_issue};
      tag_bottom <= {tag_bottom[2:1], read_index[0]};
      tag_weight <= {tag_weight[2:1], weight_y};
      column_valid <= {column_valid[2:1], tag_valid[3] && tag_bottom[3]};
      column_weight <= tag_weight[3];
    end
  end

  // position tokens
  logic [22:0] radius_square;
  logic [17:0] rho_next;
  logic [8:0] weight_x;
  logic [3:1][17:0] token_rho;
  logic [17:0] token_rho_square;
  logic [35:0] rho_product;
  logic [5:1][11:0] token_dx;
  logic [5:1][11:0] token_dy;
  logic [5:1][8:0] token_weight_x;
  logic [7:1][8:0] token_column;
  logic [7:1][10:0] token_row;

  assign radius_square = {1'b0, dx_square} + {1'b0, dy_square};
  assign rho_next = radius_square[22] ? 18'h3ffff : radius_square[21:4];
  assign weight_x = column_scale[16] ? 9'd256 : {1'b0, column_scale[15:8]};
  assign rho_product = token_rho[2] * token_rho[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_rho <= '0;
      token_rho_square <= '0;
      token_dx <= '0;
      token_dy <= '0;
      token_weight_x <= '0;
      token_column <= '0;
      token_row <= '0;
    end else begin
      token_rho <= {token_rho[2:1], rho_next};
      token_rho_square <= rho_product[35:18];
      token_dx <= {token_dx[4:1], dx};
      token_dy <= {token_dy[4:1], dy};
      token_weight_x <= {token_weight_x[4:1], weight_x};
      token_column <= {token_column[6:1], column};
      token_row <= {token_row[6:1], row};
    end
  end

  // planes
  // Each plane registers these operands once more, so the taps are one stage short.
  ldc_pkg::coord_t [PLANES-1:0] plane_coord;

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane
    ldc_coord_plane u_plane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .grid_word(grid_capture[plane]),
      .top_load(tag_valid[3] && !tag_bottom[3]),
      .column_shift(column_valid[3]),
      .weight_y(column_weight),
      .weight_x(token_weight_x[5]),
      .rho(token_rho[3]),
      .rho_square(token_rho_square),
      .dx(token_dx[5]),
      .dy(token_dy[5]),
      .column(token_column[7]),
      .row(token_row[7]),
      .k1(cfg.k1[plane]),
      .k2(cfg.k2[plane]),
      .coord(plane_coord[plane])
    );
  end

  // credits and fifo pointers
  // The fifo shows its oldest entry in a head register, and a push into an empty
  // store while the head is free goes straight to the head.
  logic push;
  logic pop;
  logic head_valid;
  logic head_load;
  logic store_empty;
  logic bypass;
  logic store_write;
  logic store_read;

  assign push = token_valid[8];
  assign pop = coord_pop[0] && head_valid;
  assign head_load = !head_valid || pop;
  assign store_empty = fifo_count == 5'd0;
  assign bypass = head_load && store_empty && push;
  assign store_write = push && !bypass;
  assign store_read = head_load && !store_empty;

  always_ff @(posedge clk) begin
    if (!rst_edge_n) begin
      token_valid <= '0;
      credits_used <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      head_valid <= 1'b0;
    end else if (frame_flush) begin
      token_valid <= '0;
      credits_used <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      head_valid <= 1'b0;
    end else begin
      token_valid <= {token_valid[7:1], emit};
      credits_used <= credits_used + {4'd0, emit} - {4'd0, pop};
      write_pointer <= write_pointer + {3'd0, store_write};
      read_pointer <= read_pointer + {3'd0, store_read};
      fifo_count <= fifo_count + {4'd0, store_write} - {4'd0, store_read};
      if (head_load) begin
        head_valid <= push || !store_empty;
      end
    end
  end

  // coordinate fifos, one entry for all three planes
  ldc_pkg::coord_t [PLANES-1:0] fifo_entry [FIFO_DEPTH];

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic entry_clk;
    ldc_pkg::coord_t [PLANES-1:0] stored;

    ldc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(store_write && write_pointer == 4'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= plane_coord;
      end
    end

    assign fifo_entry[entry] = stored;
  end

  // head register
  logic head_clk;
  ldc_pkg::coord_t [PLANES-1:0] head;

  ldc_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load && (push || !store_empty)),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= store_empty ? plane_coord : fifo_entry[read_pointer];
    end
  end

  assign coord_valid = {PLANES{head_valid}};
  assign coord_data = head;

  // the gathers pop in lockstep
  assert property (@(posedge clk) disable iff (rst_edge_n !== 1'b1) coord_pop == {PLANES{coord_pop[0]}});

endmodule
