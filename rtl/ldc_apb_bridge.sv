module ldc_apb_bridge (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_rst_n,
  output logic        req,
  output logic [11:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  logic ack_sync;
  logic core_in_reset;
  logic start;
  logic answered;

  // acknowledge and core reset into the apb domain
  // The acknowledge comes out of reset as 1, so after an APB reset no request starts until
  // the core's acknowledge of an abandoned request has been seen low.
  ldc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(apb_pclk),
    .rst_n(apb_presetn),
    .d(ack),
    .q(ack_sync)
  );

  ldc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk(apb_pclk),
    .rst_n(apb_presetn),
    .d(!core_rst_n),
    .q(core_in_reset)
  );

  // a new request only after the previous acknowledge has fallen
  assign start = apb_psel && !req && !ack_sync && !core_in_reset;

  // held access, no reset
  always_ff @(posedge apb_pclk) begin
    if (start) begin
      req_addr <= apb_paddr[13:2];
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata;
    end
  end

  // request
  always_ff @(posedge apb_pclk or negedge apb_presetn) begin
    if (!apb_presetn) begin
      req <= 1'b0;
    end else if (core_in_reset) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  // read data
  // The core holds ack_rdata from before its acknowledge until the next request, so it is
  // stable whenever the synchronized acknowledge meets the request. Writes leave the register
  // alone, and the reset clears it, so PRDATA is never unknown, not even with PSLVERR.
  always_ff @(posedge apb_pclk or negedge apb_presetn) begin
    if (!apb_presetn) begin
      apb_prdata <= 32'd0;
    end else if (req && ack_sync && !req_write) begin
      apb_prdata <= ack_rdata;
    end
  end

  // completion, a cycle after the read data is taken
  always_ff @(posedge apb_pclk or negedge apb_presetn) begin
    if (!apb_presetn) begin
      answered <= 1'b0;
    end else begin
      answered <= req && ack_sync && !core_in_reset;
    end
  end

  // A core in reset ends every access at once with PSLVERR, whether or not it was passed on.
  assign apb_pready = core_in_reset || answered;
  assign apb_pslverr = core_in_reset;

endmodule
