module ldc_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              scan_mode,
  output logic              rst_n,
  output logic              rst_edge_n,
  output logic [COPIES-1:0] copy_rst_n,
  output logic [COPIES-1:0] copy_rst_edge_n
);

  logic [2:0] async_stages;
  logic [2:0] edge_stages;
  logic [COPIES:0] async_copies;
  logic [COPIES:0] edge_copies;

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

  // One more stage for each unit, placed beside it, so every copy releases on
  // the same edge and each reset net stays inside its unit's region. The last
  // copy serves the bridge and the top.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      async_copies <= '0;
    end else begin
      async_copies <= {(COPIES + 1){async_stages[2]}};
    end
  end

  always_ff @(posedge clk) begin
    edge_copies <= {(COPIES + 1){edge_stages[2]}};
  end

  assign rst_n = async_copies[COPIES] | scan_mode;
  assign rst_edge_n = edge_copies[COPIES] | scan_mode;
  assign copy_rst_n = async_copies[COPIES-1:0] | {COPIES{scan_mode}};
  assign copy_rst_edge_n = edge_copies[COPIES-1:0] | {COPIES{scan_mode}};

endmodule
