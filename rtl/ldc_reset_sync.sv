module ldc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic rst_edge_n
);

  logic [2:0] async_stages;
  logic [2:0] edge_stages;

  // async assertion, release on a clk edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      async_stages <= '0;
    end else begin
      async_stages <= {async_stages[1:0], 1'b1};
    end
  end

  // no reset on these stages, so the edge reset asserts only on a clk edge
  always_ff @(posedge clk) begin
    edge_stages <= {edge_stages[1:0], rst_in_n};
  end

  assign rst_n = async_stages[2] | scan_mode;
  assign rst_edge_n = edge_stages[2] | scan_mode;

endmodule
