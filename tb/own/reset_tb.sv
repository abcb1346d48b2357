module reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 6.4516;
  localparam real APB_PERIOD_NS = 20.0;

  int check_cycles = 256;
  int failures = 0;
  bit checking = 1'b0;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;
  wire s_axis_tready;
  wire m_axis_tvalid;
  wire m_axis_tuser;
  wire m_axis_tlast;
  wire apb_pready;
  wire apb_pslverr;

  colyton_ldc dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(32'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .m_axis_tdata(),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(14'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out()
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;

  task automatic sample(input string edge_name);
    logic [5:0] outputs;
    outputs = {s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, apb_pready, apb_pslverr};
    if ($isunknown(outputs)) begin
      failures++;
      if (failures <= 10)
        $display("RESET unknown at %0.3f ns (%s): s_axis_tready %b m_axis_tvalid %b m_axis_tuser %b m_axis_tlast %b apb_pready %b apb_pslverr %b",
                 $realtime, edge_name, s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast, apb_pready,
                 apb_pslverr);
    end
  endtask

  // mid-cycle of each clock, where zero-delay outputs have settled
  always @(negedge clk) if (checking) sample("clk");
  always @(negedge apb_pclk) if (checking) sample("apb_pclk");

  // both resets for 4 clk plus 4 apb_pclk cycles, the shortest the specification allows
  initial begin
    real hold_ns;
    if (!$value$plusargs("check_cycles=%d", check_cycles)) check_cycles = 256;
    hold_ns = 4.0 * CLK_PERIOD_NS + 4.0 * APB_PERIOD_NS;
    #1.0;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(hold_ns);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    checking = 1'b1;
    sample("release");
    repeat (check_cycles) @(posedge clk);
    #(APB_PERIOD_NS);
    checking = 1'b0;
    $display("RESET checked %0d clk cycles after %0.1f ns of reset, %0d unknown samples", check_cycles, hold_ns,
             failures);
    if (failures == 0) $display("RESET PASS");
    else $display("RESET FAIL");
    $finish;
  end

endmodule
