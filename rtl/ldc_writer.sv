module ldc_writer #(
  parameter int PLANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_edge_n,
  input  logic        scan_en,
  input  logic        pixel_valid,
  input  logic [29:0] pixel_data,
  input  logic [8:0]  pixel_column,
  input  logic        pixel_row_end,
  input  logic [3:0]  pixel_slot,
  output logic        word_valid,
  output logic [2:0]  word_bank,
  output logic [7:0]  word_address,
  output logic [59:0] word_data
);

  localparam int LOW_BIT = 10 * (2 - PLANE);

  logic [9:0]      value;
  logic [4:0][9:0] history;
  logic [1:0]      phase;
  logic [1:0]      phase_last;
  logic [6:0]      word_index;
  logic [6:0]      index_base;
  logic [2:0]      bank;
  logic            high;
  logic            emit;
  logic [59:0]     first_word;
  logic [59:0]     second_word;

  logic            history_clock;
  logic            pending_clock;
  logic            word_clock;
  logic            word_load;

  logic            pending_valid;
  logic [2:0]      pending_bank;
  logic [7:0]      pending_address;
  logic [59:0]     pending_data;

  assign value = pixel_data[LOW_BIT +: 10];

  // column phase and word index
  always_comb begin
    if (pixel_column == 9'd0) begin
      phase = 2'd0;
      index_base = 7'd0;
    end else begin
      phase = (phase_last == 2'd2) ? 2'd0 : phase_last + 2'd1;
      index_base = word_index;
    end
  end

  // slot to bank and address
  assign high = (pixel_slot >= 4'd6);
  assign bank = high ? pixel_slot[2:0] - 3'd6 : pixel_slot[2:0];

  // words at the stride and at the row end
  // Positions past the row end repeat its last pixel, so the window never sees stale bits.
  always_comb begin
    emit = pixel_valid & (pixel_row_end | ((phase == 2'd2) & (pixel_column >= 9'd5)));
    case (phase)
      2'd0: begin
        first_word = {value, value, value, history[0], history[1], history[2]};
        second_word = {value, value, value, value, value, value};
      end
      2'd1: begin
        first_word = {value, value, history[0], history[1], history[2], history[3]};
        second_word = {value, value, value, value, value, history[0]};
      end
      default: begin
        first_word = {value, history[0], history[1], history[2], history[3], history[4]};
        second_word = {value, value, value, value, history[0], history[1]};
      end
    endcase
  end

  // pixel history
  ldc_clock_gate u_history_gate (
    .clk(clk),
    .enable(pixel_valid),
    .scan_en(scan_en),
    .gated_clk(history_clock)
  );

  always_ff @(posedge history_clock or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      phase_last <= 2'd0;
      word_index <= '0;
    end else begin
      history <= {history[3:0], value};
      phase_last <= phase;
      word_index <= index_base + {6'd0, emit};
    end
  end

  // second word of a row end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= pixel_valid & pixel_row_end;
    end
  end

  ldc_clock_gate u_pending_gate (
    .clk(clk),
    .enable(pixel_valid & pixel_row_end),
    .scan_en(scan_en),
    .gated_clk(pending_clock)
  );

  always_ff @(posedge pending_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending_bank <= '0;
      pending_address <= '0;
      pending_data <= '0;
    end else begin
      pending_bank <= bank;
      pending_address <= {high, index_base + 7'd1};
      pending_data <= second_word;
    end
  end

  // word register
  // It feeds the write buffer and its stall look-ahead, so it takes the clock-edge reset.
  assign word_load = emit | pending_valid;

  always_ff @(posedge clk) begin
    if (!rst_edge_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_load;
    end
  end

  ldc_clock_gate u_word_gate (
    .clk(clk),
    .enable(word_load | ~rst_edge_n),
    .scan_en(scan_en),
    .gated_clk(word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (!rst_edge_n) begin
      word_bank <= '0;
      word_address <= '0;
      word_data <= '0;
    end else if (emit) begin
      word_bank <= bank;
      word_address <= {high, index_base};
      word_data <= first_word;
    end else begin
      word_bank <= pending_bank;
      word_address <= pending_address;
      word_data <= pending_data;
    end
  end

endmodule
