module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  int cycles = 0;
  int seed = 1;
  real period_ns = 40.0;
  bit [31:0] state;

  logic clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Both port resets stay released: the first stage of each reset synchronizer takes its
  // port directly, and scan_mode holds only the internal resets.
  colyton_ldc dut (
    .clk(clock),
    .rst_n(1'b1),
    .s_axis_tdata(32'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .m_axis_tuser(),
    .m_axis_tlast(),
    .apb_pclk(clock),
    .apb_presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(14'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Each line gives the bits driven into the chains before a rising edge and the chain outputs
  // seen just before it, so an output follows its input after exactly the chain length.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $display("SHIFT ERROR no +cycles=N given");
      $fatal(1, "no +cycles=N given");
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    state = 32'h9e37_79b9 ^ seed;

    for (int t = 0; t < cycles; t++) begin
      #(period_ns / 4.0);
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      $display("SHIFT %0d %04h %04h", t, state[15:0], scan_out);
      scan_in = state[15:0];
      #(period_ns / 4.0) clock = 1'b1;
      #(period_ns / 2.0) clock = 1'b0;
    end
    $display("SHIFT END %0d", cycles);
    $finish;
  end

endmodule
