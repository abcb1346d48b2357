module ldc_coord_plane (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [47:0]         grid_word,
  input  logic                top_load,
  input  logic                column_shift,
  input  logic [8:0]          weight_y,
  input  logic [8:0]          weight_x,
  input  logic [17:0]         rho,
  input  logic [17:0]         rho_square,
  input  logic signed [11:0]  dx,
  input  logic signed [11:0]  dy,
  input  logic [8:0]          column,
  input  logic [10:0]         row,
  input  logic signed [15:0]  k1,
  input  logic signed [15:0]  k2,
  output ldc_pkg::coord_t     coord
);

  // fields gdx, gdy and gain; gain is unsigned
  localparam int FIELDS = 3;

  logic top_clk;
  logic shift_clk;
  logic [47:0] top_word;
  logic signed [16:0] top_value [FIELDS];
  logic signed [16:0] bottom_value [FIELDS];
  logic signed [9:0] weight_y_signed;
  logic signed [9:0] weight_x_signed;
  logic signed [16:0] column_difference [FIELDS];
  logic signed [16:0] column_top [FIELDS];
  logic signed [25:0] column_product [FIELDS];
  logic signed [16:0] column_base [FIELDS];
  logic signed [24:0] column_value [FIELDS];
  logic signed [24:0] left_value [FIELDS];
  logic signed [24:0] right_value [FIELDS];
  logic signed [25:0] step_value [FIELDS];
  logic signed [34:0] pixel_product [FIELDS];
  logic signed [24:0] pixel_base [FIELDS];

  // local copies of the shared operands
  // The operands reach the three planes over long wires, so every plane registers
  // its own copy, and the coordinate generator feeds them one stage early.
  logic [8:0] operand_weight_x;
  logic [17:0] operand_rho;
  logic [17:0] operand_rho_square;
  logic signed [11:0] operand_dx;
  logic signed [11:0] operand_dy;
  logic [8:0] operand_column;
  logic [10:0] operand_row;
  logic signed [15:0] operand_k1;
  logic signed [15:0] operand_k2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_weight_x <= '0;
      operand_rho <= '0;
      operand_rho_square <= '0;
      operand_dx <= '0;
      operand_dy <= '0;
      operand_column <= '0;
      operand_row <= '0;
      operand_k1 <= '0;
      operand_k2 <= '0;
    end else begin
      operand_weight_x <= weight_x;
      operand_rho <= rho;
      operand_rho_square <= rho_square;
      operand_dx <= dx;
      operand_dy <= dy;
      operand_column <= column;
      operand_row <= row;
      operand_k1 <= k1;
      operand_k2 <= k2;
    end
  end

  ldc_clock_gate u_top_gate (
    .clk(clk),
    .enable(top_load),
    .scan_en(scan_en),
    .gated_clk(top_clk)
  );

  ldc_clock_gate u_shift_gate (
    .clk(clk),
    .enable(column_shift),
    .scan_en(scan_en),
    .gated_clk(shift_clk)
  );

  // top point of a grid column
  always_ff @(posedge top_clk or negedge rst_n) begin
    if (!rst_n) begin
      top_word <= '0;
    end else begin
      top_word <= grid_word;
    end
  end

  always_comb begin
    for (int field = 0; field < FIELDS; field++) begin
      top_value[field] = {top_word[16 * field + 15] & (field != 2), top_word[16 * field +: 16]};
      bottom_value[field] = {grid_word[16 * field + 15] & (field != 2), grid_word[16 * field +: 16]};
    end
  end

  assign weight_y_signed = {1'b0, weight_y};
  assign weight_x_signed = {1'b0, operand_weight_x};

  // column interpolation along y, once per grid column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int field = 0; field < FIELDS; field++) begin
        column_difference[field] <= '0;
        column_top[field] <= '0;
        column_product[field] <= '0;
        column_base[field] <= '0;
        column_value[field] <= '0;
      end
    end else begin
      for (int field = 0; field < FIELDS; field++) begin
        column_difference[field] <= bottom_value[field] - top_value[field];
        column_top[field] <= top_value[field];
        column_product[field] <= weight_y_signed * column_difference[field];
        column_base[field] <= column_top[field];
        column_value[field] <= 25'((26'(column_base[field]) <<< 8) + column_product[field]);
      end
    end
  end

  // left and right columns of the cell
  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int field = 0; field < FIELDS; field++) begin
        left_value[field] <= '0;
        right_value[field] <= '0;
        step_value[field] <= '0;
      end
    end else begin
      for (int field = 0; field < FIELDS; field++) begin
        left_value[field] <= right_value[field];
        right_value[field] <= column_value[field];
        step_value[field] <= 26'(column_value[field]) - 26'(right_value[field]);
      end
    end
  end

  // radial term
  // Each 16x18 product is split at bit 9 of rho and rho squared, and the four
  // partial products are added in the stage that forms radial_scale.
  logic signed [9:0] rho_low;
  logic signed [9:0] rho_high;
  logic signed [9:0] rho_square_low;
  logic signed [9:0] rho_square_high;
  logic signed [25:0] k1_low;
  logic signed [25:0] k1_high;
  logic signed [25:0] k2_low;
  logic signed [25:0] k2_high;
  logic signed [35:0] radial_sum;
  logic signed [21:0] radial_scale;
  logic signed [33:0] radial_x_product;
  logic signed [33:0] radial_y_product;
  logic signed [15:0] radial_x;
  logic signed [15:0] radial_y;

  assign rho_low = {1'b0, operand_rho[8:0]};
  assign rho_high = {1'b0, operand_rho[17:9]};
  assign rho_square_low = {1'b0, operand_rho_square[8:0]};
  assign rho_square_high = {1'b0, operand_rho_square[17:9]};
  assign radial_sum = (36'(k1_high) <<< 9) + 36'(k1_low) + (36'(k2_high) <<< 9) + 36'(k2_low);
  assign radial_x_product = operand_dx * radial_scale;
  assign radial_y_product = operand_dy * radial_scale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k1_low <= '0;
      k1_high <= '0;
      k2_low <= '0;
      k2_high <= '0;
      radial_scale <= '0;
      radial_x <= '0;
      radial_y <= '0;
    end else begin
      k1_low <= operand_k1 * rho_low;
      k1_high <= operand_k1 * rho_high;
      k2_low <= operand_k2 * rho_square_low;
      k2_high <= operand_k2 * rho_square_high;
      radial_scale <= radial_sum[35:14];
      radial_x <= radial_x_product[33:18];
      radial_y <= radial_y_product[33:18];
    end
  end

  // pixel interpolation along x
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int field = 0; field < FIELDS; field++) begin
        pixel_product[field] <= '0;
        pixel_base[field] <= '0;
      end
    end else begin
      for (int field = 0; field < FIELDS; field++) begin
        pixel_product[field] <= weight_x_signed * step_value[field];
        pixel_base[field] <= left_value[field];
      end
    end
  end

  // The radial term joins the grid sum before its shift, because
  // rdx + ((a >> 16) >> 2) equals (a + rdx * 2^18) >> 18. This keeps an
  // adder out of the clamp path.
  logic signed [34:0] pixel_sum [FIELDS];
  logic signed [16:0] sum_x;
  logic signed [16:0] sum_y;
  logic [15:0] gain;

  always_comb begin
    for (int field = 0; field < FIELDS; field++) begin
      pixel_sum[field] = (35'(pixel_base[field]) <<< 8) + pixel_product[field];
    end
    pixel_sum[0] = pixel_sum[0] + (35'(radial_x) <<< 18);
    pixel_sum[1] = pixel_sum[1] + (35'(radial_y) <<< 18);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_x <= '0;
      sum_y <= '0;
      gain <= '0;
    end else begin
      sum_x <= pixel_sum[0][34:18];
      sum_y <= pixel_sum[1][34:18];
      gain <= pixel_sum[2][31:16];
    end
  end

  // clamp and source position
  logic signed [8:0] shift_x;
  logic signed [8:0] shift_y;
  logic signed [18:0] source_y;

  always_comb begin
    if (sum_x > 17'sd192) begin
      shift_x = 9'sd192;
    end else if (sum_x < -17'sd192) begin
      shift_x = -9'sd192;
    end else begin
      shift_x = sum_x[8:0];
    end
    if (sum_y > 17'sd192) begin
      shift_y = 9'sd192;
    end else if (sum_y < -17'sd192) begin
      shift_y = -9'sd192;
    end else begin
      shift_y = sum_y[8:0];
    end
  end

  // The last two rows of a 2046- or 2047-row frame can pass the 18-bit range.
  // The row saturates at 2^17 - 33, so that the split at S + 32 for three taps
  // still fits, and every tap row it selects is clamped to R - 1 as before.
  assign source_y = signed'({2'b00, operand_row, 6'd0}) + 19'(shift_y);

  assign coord.sx = {1'b0, operand_column, 6'd0} + 16'(shift_x);
  assign coord.sy = source_y > 19'sd131039 ? 18'd131039 : source_y[17:0];
  assign coord.gain = gain;

endmodule
