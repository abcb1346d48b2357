module full_frame_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WRITE_DEPTH = 1 << 12;
  localparam int BEAT_DEPTH = 1 << 22;
  localparam real APB_PERIOD_NS = 20.0;
  localparam int APB_TIMEOUT_CYCLES = 2000;
  localparam int DRAIN_CYCLES = 512;

  string case_dir = "build/own/full_frame/case";
  real period_ns = 6.4516;
  int watchdog_cycles = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;

  colyton_ldc dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  logic [47:0] writes [WRITE_DEPTH];
  logic [35:0] in_beats [BEAT_DEPTH];
  logic [35:0] out_beats [BEAT_DEPTH];
  int write_count = 0;
  int in_count = 0;
  int out_count = 0;

  int cycle = 0;
  bit sending = 1'b0;
  int sent = 0;
  int received = 0;
  int first_beat_cycle = 0;
  int last_beat_cycle = 0;
  int idle_cycles = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s (%0.3f ns)", message, $realtime);
    $fatal(1, "stopped at the first failure");
  endfunction

  task automatic load_case();
    foreach (writes[i]) writes[i] = '1;
    foreach (in_beats[i]) in_beats[i] = '1;
    foreach (out_beats[i]) out_beats[i] = '1;
    $readmemh({case_dir, "/writes.mem"}, writes);
    $readmemh({case_dir, "/in.mem"}, in_beats);
    $readmemh({case_dir, "/out.mem"}, out_beats);
    while (write_count < WRITE_DEPTH && writes[write_count] !== '1) write_count++;
    while (in_count < BEAT_DEPTH && in_beats[in_count][35:34] === 2'b00) in_count++;
    while (out_count < BEAT_DEPTH && out_beats[out_count][35:34] === 2'b00) out_count++;
    if (in_count == 0 || out_count == 0) fail({"no beats in ", case_dir});
    if (write_count == WRITE_DEPTH || in_count == BEAT_DEPTH || out_count == BEAT_DEPTH)
      fail({"a case file in ", case_dir, " is longer than the bench holds"});
    $display("bench: %0d grid writes, %0d input beats, %0d output beats from %s", write_count, in_count,
             out_count, case_dir);
  endtask

  task automatic apb_write(input logic [13:0] address, input logic [31:0] data);
    int waited;
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b1;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      if (++waited > APB_TIMEOUT_CYCLES) fail($sformatf("no PREADY for the write to %04h", address));
    end while (apb_pready !== 1'b1);
    if (apb_pslverr !== 1'b0) fail($sformatf("write of %08h to %04h answered PSLVERR %b", data, address, apb_pslverr));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "build/own/full_frame/case";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.4516;
    load_case();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
    join_none

    // both resets, then the synchronizers release
    #1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (8) @(negedge apb_pclk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (8) @(posedge apb_pclk);

    // the grid; the registers keep their reset values
    for (int i = 0; i < write_count; i++) apb_write(writes[i][45:32], writes[i][31:0]);

    @(negedge clk);
    sending = 1'b1;
    wait (received >= out_count);
    repeat (DRAIN_CYCLES) @(posedge clk);
    $display("FIGURE full_frame_throughput %0.4f", real'(received) / real'(last_beat_cycle - first_beat_cycle + 1));
    $display("bench: %0d beats checked from cycle %0d to %0d, %0d cycles in all", received, first_beat_cycle,
             last_beat_cycle, cycle);
    $display("BENCH PASS");
    $finish;
  end

  // source without gaps
  always @(posedge clk) begin
    int next;
    cycle <= cycle + 1;
    next = sent;
    if (s_axis_tvalid && s_axis_tready) next++;
    sent <= next;
    if (s_axis_tvalid && !s_axis_tready) begin
      // hold the beat until it is taken
    end else if (sending && next < in_count) begin
      s_axis_tvalid <= 1'b1;
      {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= in_beats[next][33:0];
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // sink, always ready
  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1) begin
      logic [33:0] got;
      got = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      if (received >= out_count) fail($sformatf("output beat beyond the %0d expected", out_count));
      if (got !== out_beats[received][33:0])
        fail($sformatf("output beat %0d is tuser %b tlast %b tdata %08h, expected tuser %b tlast %b tdata %08h",
                       received, got[33], got[32], got[31:0], out_beats[received][33], out_beats[received][32],
                       out_beats[received][31:0]));
      if (received == 0) first_beat_cycle = cycle;
      last_beat_cycle = cycle;
      received <= received + 1;
      idle_cycles <= 0;
    end else if (sending) begin
      idle_cycles <= idle_cycles + 1;
      if (idle_cycles > watchdog_cycles)
        fail($sformatf("no output for %0d cycles, %0d of %0d input and %0d of %0d output beats", watchdog_cycles,
                       sent, in_count, received, out_count));
    end
  end

endmodule
