module ldc_filter #(
  parameter int TAPS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 tap_valid,
  input  logic [3:0][3:0][9:0] tap_taps,
  input  logic [3:0][11:0]     tap_weight_x,
  input  logic [3:0][11:0]     tap_weight_y,
  input  logic [15:0]          tap_gain,
  input  logic                 tap_first,
  input  logic                 tap_last,
  output logic                 plane_valid,
  output logic [9:0]           plane_pixel,
  output logic                 plane_first,
  output logic                 plane_last
);

  // valid and markers
  logic [9:4] valid;
  logic [9:4] first;
  logic [9:4] last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
      last <= '0;
    end else begin
      valid <= {valid[8:4], tap_valid};
      first <= {first[8:4], tap_first & tap_valid};
      last <= {last[8:4], tap_last & tap_valid};
    end
  end

  assign plane_valid = valid[9];
  assign plane_first = first[9];
  assign plane_last = last[9];

  // stage clocks
  logic [9:4] stage_clk;
  logic [9:4] stage_enable;

  assign stage_enable = {valid[8:4], tap_valid};

  for (genvar stage = 4; stage <= 9; stage++) begin : g_stage_gate
    ldc_clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[stage]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // filter core, rows and columns below TAPS
  logic signed [16:0] row_value [TAPS];
  logic signed [17:0] vertical_value;

  if (TAPS == 2) begin : g_bilinear
    logic signed [6:0] step_x;
    logic signed [10:0] tap_difference [2];
    logic signed [16:0] horizontal_product [2];
    logic signed [10:0] horizontal_base [2];
    logic [5:0] stage4_step_y;
    logic signed [22:0] horizontal_sum [2];
    logic [5:0] stage5_step_y;
    logic signed [6:0] step_y;
    logic signed [17:0] row_difference;
    logic signed [23:0] vertical_product;
    logic signed [16:0] vertical_base;
    logic signed [27:0] vertical_sum;

    // horizontal products
    // Bilinear weights are multiples of 16, so only bits [9:4] of the second weight enter the product.
    assign step_x = {1'b0, tap_weight_x[1][9:4]};

    always_comb begin
      for (int row = 0; row < 2; row++) begin
        tap_difference[row] = {1'b0, tap_taps[row][1]} - {1'b0, tap_taps[row][0]};
      end
    end

    always_ff @(posedge stage_clk[4] or negedge rst_n) begin
      if (!rst_n) begin
        for (int row = 0; row < 2; row++) begin
          horizontal_product[row] <= '0;
          horizontal_base[row] <= '0;
        end
        stage4_step_y <= '0;
      end else begin
        for (int row = 0; row < 2; row++) begin
          horizontal_product[row] <= step_x * tap_difference[row];
          horizontal_base[row] <= {1'b0, tap_taps[row][0]};
        end
        stage4_step_y <= tap_weight_y[1][9:4];
      end
    end

    // horizontal sums
    always_comb begin
      for (int row = 0; row < 2; row++) begin
        horizontal_sum[row] = (23'(horizontal_base[row]) <<< 10) + (23'(horizontal_product[row]) <<< 4) + 23'sd32;
      end
    end

    always_ff @(posedge stage_clk[5] or negedge rst_n) begin
      if (!rst_n) begin
        for (int row = 0; row < 2; row++) begin
          row_value[row] <= '0;
        end
        stage5_step_y <= '0;
      end else begin
        for (int row = 0; row < 2; row++) begin
          row_value[row] <= horizontal_sum[row][22:6];
        end
        stage5_step_y <= stage4_step_y;
      end
    end

    // vertical product
    assign step_y = {1'b0, stage5_step_y};
    assign row_difference = 18'(row_value[1]) - 18'(row_value[0]);

    always_ff @(posedge stage_clk[6] or negedge rst_n) begin
      if (!rst_n) begin
        vertical_product <= '0;
        vertical_base <= '0;
      end else begin
        vertical_product <= step_y * row_difference;
        vertical_base <= row_value[0];
      end
    end

    // vertical sum
    assign vertical_sum = (28'(vertical_base) <<< 10) + (28'(vertical_product) <<< 4) + 28'sd512;

    always_ff @(posedge stage_clk[7] or negedge rst_n) begin
      if (!rst_n) begin
        vertical_value <= '0;
      end else begin
        vertical_value <= vertical_sum[27:10];
      end
    end
  end else begin : g_table
    logic signed [11:0] weight_x [TAPS];
    logic signed [10:0] tap_value [TAPS][TAPS];
    logic signed [21:0] horizontal_product [TAPS][TAPS];
    logic signed [11:0] stage4_weight_y [TAPS];
    logic signed [23:0] horizontal_sum [TAPS];
    logic signed [11:0] stage5_weight_y [TAPS];
    logic signed [28:0] vertical_product [TAPS];
    logic signed [30:0] vertical_sum;

    // signed weights and taps
    always_comb begin
      for (int column = 0; column < TAPS; column++) begin
        weight_x[column] = tap_weight_x[column];
      end
      for (int row = 0; row < TAPS; row++) begin
        for (int column = 0; column < TAPS; column++) begin
          tap_value[row][column] = {1'b0, tap_taps[row][column]};
        end
      end
    end

    // horizontal products
    always_ff @(posedge stage_clk[4] or negedge rst_n) begin
      if (!rst_n) begin
        for (int row = 0; row < TAPS; row++) begin
          for (int column = 0; column < TAPS; column++) begin
            horizontal_product[row][column] <= '0;
          end
          stage4_weight_y[row] <= '0;
        end
      end else begin
        for (int row = 0; row < TAPS; row++) begin
          for (int column = 0; column < TAPS; column++) begin
            horizontal_product[row][column] <= weight_x[column] * tap_value[row][column];
          end
          stage4_weight_y[row] <= tap_weight_y[row];
        end
      end
    end

    // horizontal sums
    always_comb begin
      for (int row = 0; row < TAPS; row++) begin
        horizontal_sum[row] = 24'sd32;
        for (int column = 0; column < TAPS; column++) begin
          horizontal_sum[row] = horizontal_sum[row] + 24'(horizontal_product[row][column]);
        end
      end
    end

    always_ff @(posedge stage_clk[5] or negedge rst_n) begin
      if (!rst_n) begin
        for (int row = 0; row < TAPS; row++) begin
          row_value[row] <= '0;
          stage5_weight_y[row] <= '0;
        end
      end else begin
        for (int row = 0; row < TAPS; row++) begin
          row_value[row] <= horizontal_sum[row][22:6];
          stage5_weight_y[row] <= stage4_weight_y[row];
        end
      end
    end

    // vertical products
    always_ff @(posedge stage_clk[6] or negedge rst_n) begin
      if (!rst_n) begin
        for (int row = 0; row < TAPS; row++) begin
          vertical_product[row] <= '0;
        end
      end else begin
        for (int row = 0; row < TAPS; row++) begin
          vertical_product[row] <= stage5_weight_y[row] * row_value[row];
        end
      end
    end

    // vertical sum
    always_comb begin
      vertical_sum = 31'sd512;
      for (int row = 0; row < TAPS; row++) begin
        vertical_sum = vertical_sum + 31'(vertical_product[row]);
      end
    end

    always_ff @(posedge stage_clk[7] or negedge rst_n) begin
      if (!rst_n) begin
        vertical_value <= '0;
      end else begin
        vertical_value <= vertical_sum[27:10];
      end
    end
  end

  // gain alongside the filter
  logic [15:0] stage4_gain;
  logic [15:0] stage5_gain;
  logic [15:0] stage6_gain;
  logic [15:0] stage7_gain;

  always_ff @(posedge stage_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      stage4_gain <= '0;
    end else begin
      stage4_gain <= tap_gain;
    end
  end

  always_ff @(posedge stage_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      stage5_gain <= '0;
    end else begin
      stage5_gain <= stage4_gain;
    end
  end

  always_ff @(posedge stage_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      stage6_gain <= '0;
    end else begin
      stage6_gain <= stage5_gain;
    end
  end

  always_ff @(posedge stage_clk[7] or negedge rst_n) begin
    if (!rst_n) begin
      stage7_gain <= '0;
    end else begin
      stage7_gain <= stage6_gain;
    end
  end

  // gain product
  logic signed [16:0] gain_signed;
  logic signed [34:0] gain_product;

  assign gain_signed = {1'b0, stage7_gain};

  always_ff @(posedge stage_clk[8] or negedge rst_n) begin
    if (!rst_n) begin
      gain_product <= '0;
    end else begin
      gain_product <= vertical_value * gain_signed;
    end
  end

  // round and clamp
  logic signed [34:0] rounded;

  assign rounded = gain_product + 35'sd32768;

  always_ff @(posedge stage_clk[9] or negedge rst_n) begin
    if (!rst_n) begin
      plane_pixel <= '0;
    end else if (rounded[34]) begin
      plane_pixel <= '0;
    end else if (rounded[33:26] != '0) begin
      plane_pixel <= 10'd1023;
    end else begin
      plane_pixel <= rounded[25:16];
    end
  end

endmodule
