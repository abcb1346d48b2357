module ldc_tap_select #(
  parameter int PLANE = 0,
  parameter int TAPS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [5:0][63:0]      bank_dout,
  input  logic                  window_valid,
  input  logic [3:0][2:0]       window_row_bank,
  input  logic [3:0][2:0]       window_position,
  input  logic [5:0]            window_frac_x,
  input  logic [5:0]            window_frac_y,
  input  logic [15:0]           window_gain,
  input  logic                  window_first,
  input  logic                  window_last,
  output logic                  tap_valid,
  output logic [3:0][3:0][9:0]  tap_taps,
  output logic [3:0][11:0]      tap_weight_x,
  output logic [3:0][11:0]      tap_weight_y,
  output logic [15:0]           tap_gain,
  output logic                  tap_first,
  output logic                  tap_last
);

  typedef logic signed [11:0] weight_t;
  typedef logic [63:0][TAPS-1:0][11:0] weight_table_t;

  // weights in 1/1024, Lagrange for 3 taps and Catmull-Rom for 4
  function automatic weight_t tap_weight(input int frac, input int index);
    int offset;
    int below;
    int above;
    int square;
    int cube;
    int early;
    int middle;
    int late;
    if (TAPS == 2) begin
      return weight_t'(index == 0 ? 1024 - 16 * frac : 16 * frac);
    end
    if (TAPS == 3) begin
      offset = frac - 32;
      below = (offset * offset - 64 * offset + 4) >>> 3;
      above = (offset * offset + 64 * offset + 4) >>> 3;
      case (index)
        0: return weight_t'(below);
        1: return weight_t'(1024 - below - above);
        default: return weight_t'(above);
      endcase
    end
    square = frac * frac;
    cube = square * frac;
    early = (-cube + 128 * square - 4096 * frac + 256) >>> 9;
    middle = (-3 * cube + 256 * square + 4096 * frac + 256) >>> 9;
    late = (cube - 64 * square + 256) >>> 9;
    case (index)
      0: return weight_t'(early);
      1: return weight_t'(1024 - early - middle - late);
      2: return weight_t'(middle);
      default: return weight_t'(late);
    endcase
  endfunction

  function automatic weight_table_t weight_table();
    weight_table_t weights;
    for (int frac = 0; frac < 64; frac++) begin
      for (int index = 0; index < TAPS; index++) begin
        weights[frac][index] = tap_weight(frac, index);
      end
    end
    return weights;
  endfunction

  // narrowest signed width of each weight over the table
  function automatic int weight_bits(input int index);
    int low;
    int high;
    int value;
    int bits;
    low = 0;
    high = 0;
    for (int frac = 0; frac < 64; frac++) begin
      value = int'(tap_weight(frac, index));
      low = value < low ? value : low;
      high = value > high ? value : high;
    end
    bits = 1;
    while (low < -(1 << (bits - 1)) || high >= (1 << (bits - 1))) begin
      bits++;
    end
    return bits;
  endfunction

  localparam weight_table_t WEIGHTS = weight_table();

  logic [5:0][63:0] pin;

  logic             read_valid;
  logic [3:0][2:0]  read_row_bank;
  logic [3:0][2:0]  read_position;
  logic [5:0]       read_frac_x;
  logic [5:0]       read_frac_y;
  logic [15:0]      read_gain;
  logic             read_first;
  logic             read_last;
  logic             read_clock;

  logic             pin_valid;
  logic [3:0][5:0]  pin_row_select;
  logic [3:0][5:0]  pin_position_select;
  logic [5:0]       pin_frac_x;
  logic [5:0]       pin_frac_y;
  logic [15:0]      pin_gain;
  logic             pin_first;
  logic             pin_last;
  logic             pin_clock;

  logic [3:0][3:0][9:0] taps;
  logic [3:0][11:0]     weight_x;
  logic [3:0][11:0]     weight_y;
  logic                 tap_clock;

  // pin register
  // Nothing may sit between the macro output and this register, and it needs no reset.
  always_ff @(posedge clk) begin
    pin <= bank_dout;
  end

  // sideband while the macro reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      pin_valid <= 1'b0;
    end else begin
      read_valid <= window_valid;
      pin_valid <= read_valid;
    end
  end

  ldc_clock_gate u_read_gate (
    .clk(clk),
    .enable(window_valid),
    .scan_en(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_row_bank <= '0;
      read_position <= '0;
      read_frac_x <= '0;
      read_frac_y <= '0;
      read_gain <= '0;
      read_first <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_row_bank <= window_row_bank;
      read_position <= window_position;
      read_frac_x <= window_frac_x;
      read_frac_y <= window_frac_y;
      read_gain <= window_gain;
      read_first <= window_first;
      read_last <= window_last;
    end
  end

  // one-hot selects beside the pin register
  ldc_clock_gate u_pin_gate (
    .clk(clk),
    .enable(read_valid),
    .scan_en(scan_en),
    .gated_clk(pin_clock)
  );

  always_ff @(posedge pin_clock or negedge rst_n) begin
    if (!rst_n) begin
      pin_row_select <= '0;
      pin_position_select <= '0;
      pin_frac_x <= '0;
      pin_frac_y <= '0;
      pin_gain <= '0;
      pin_first <= 1'b0;
      pin_last <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        pin_row_select[b] <= 6'd1 << read_row_bank[b];
        pin_position_select[b] <= 6'd1 << read_position[b];
      end
      pin_frac_x <= read_frac_x;
      pin_frac_y <= read_frac_y;
      pin_gain <= read_gain;
      pin_first <= read_first;
      pin_last <= read_last;
    end
  end

  // row and position multiplexers
  always_comb begin
    logic [63:0] row_word;
    taps = '0;
    for (int b = 0; b < TAPS; b++) begin
      row_word = '0;
      for (int j = 0; j < 6; j++) begin
        row_word = row_word | (pin[j] & {64{pin_row_select[b][j]}});
      end
      for (int a = 0; a < TAPS; a++) begin
        for (int i = 0; i < 6; i++) begin
          taps[b][a] = taps[b][a] | (row_word[10 * i +: 10] & {10{pin_position_select[a][i]}});
        end
      end
    end
  end

  // weight tables beside the multiplexers
  always_comb begin
    weight_x = '0;
    weight_y = '0;
    for (int index = 0; index < TAPS; index++) begin
      weight_x[index] = WEIGHTS[pin_frac_x][index];
      weight_y[index] = WEIGHTS[pin_frac_y][index];
    end
  end

  // tap register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else begin
      tap_valid <= pin_valid;
    end
  end

  ldc_clock_gate u_tap_gate (
    .clk(clk),
    .enable(pin_valid),
    .scan_en(scan_en),
    .gated_clk(tap_clock)
  );

  always_ff @(posedge tap_clock or negedge rst_n) begin
    if (!rst_n) begin
      tap_taps <= '0;
      tap_gain <= '0;
      tap_first <= 1'b0;
      tap_last <= 1'b0;
    end else begin
      tap_taps <= taps;
      tap_gain <= pin_gain;
      tap_first <= pin_first;
      tap_last <= pin_last;
    end
  end

  // weight registers
  // Each weight is held at its own width and sign-extended at the port, so the filter's products are no wider than the table needs.
  for (genvar index = 0; index < 4; index++) begin : g_weight
    if (index < TAPS) begin : g_held
      localparam int BITS = weight_bits(index);

      logic signed [BITS-1:0] held_x;
      logic signed [BITS-1:0] held_y;

      always_ff @(posedge tap_clock or negedge rst_n) begin
        if (!rst_n) begin
          held_x <= '0;
          held_y <= '0;
        end else begin
          held_x <= weight_x[index][BITS-1:0];
          held_y <= weight_y[index][BITS-1:0];
        end
      end

      assign tap_weight_x[index] = weight_t'(held_x);
      assign tap_weight_y[index] = weight_t'(held_y);
    end else begin : g_unused
      assign tap_weight_x[index] = '0;
      assign tap_weight_y[index] = '0;
    end
  end

endmodule
