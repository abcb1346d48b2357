module ldc_axis_out (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [2:0]      plane_valid,
  input  logic [2:0][9:0] plane_pixel,
  input  logic [2:0]      plane_first,
  input  logic [2:0]      plane_last,

  output logic [31:0]     m_axis_tdata,
  output logic            m_axis_tvalid,
  input  logic            m_axis_tready,
  output logic            m_axis_tuser,
  output logic            m_axis_tlast,

  output logic            credit_return,
  output logic            east_load
);

  localparam int DEPTH = 16;

  logic east_valid;
  logic [31:0] east_word;
  logic [3:0] write_index;
  logic [3:0] read_index;
  logic [4:0] count;
  logic push;
  logic pop;
  logic [DEPTH-1:0] entry_clock;
  logic [DEPTH-1:0][31:0] storage;
  logic [4:0] count_next;
  logic [31:0] head;

  // east output register, edge 10
  // The word is {last, first, R, G, B}. Only plane R's valid and markers are used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      east_word <= 32'd0;
    end else begin
      east_valid <= plane_valid[0];
      east_word <= {plane_last[0], plane_first[0], plane_pixel[0], plane_pixel[1], plane_pixel[2]};
    end
  end

  assign east_load = east_valid;

  // output fifo
  // The head of the fifo drives the port, so a pixel leaves the fifo only by a transfer
  // and every credit is back once the last pixel has been taken.
  assign push = east_valid;
  assign pop = m_axis_tvalid && m_axis_tready;
  assign count_next = count + 5'(push) - 5'(pop);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    ldc_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_index == entry),
      .scan_en(scan_en),
      .gated_clk(entry_clock[entry])
    );

    logic [31:0] word;

    always_ff @(posedge entry_clock[entry] or negedge rst_n) begin
      if (!rst_n) begin
        word <= 32'd0;
      end else begin
        word <= east_word;
      end
    end

    assign storage[entry] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 4'd0;
      read_index <= 4'd0;
      count <= 5'd0;
    end else begin
      write_index <= write_index + 4'(push);
      read_index <= read_index + 4'(pop);
      count <= count_next;
    end
  end

  // stream master
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= count_next != 5'd0;
    end
  end

  assign head = storage[read_index];
  assign m_axis_tdata = {2'b00, head[29:0]};
  assign m_axis_tuser = head[30];
  assign m_axis_tlast = head[31];

  // credit back to the gathers, one cycle after the transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= pop;
    end
  end

  // checks
  plane_valid_lockstep: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    plane_valid[1] == plane_valid[0] && plane_valid[2] == plane_valid[0]
  );

  plane_marker_lockstep: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    plane_valid[0] |-> plane_first[1] == plane_first[0] && plane_first[2] == plane_first[0]
      && plane_last[1] == plane_last[0] && plane_last[2] == plane_last[0]
  );

  fifo_no_overflow: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(push && count == 5'(DEPTH) && !pop)
  );

  stream_held: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(head)
  );

endmodule
