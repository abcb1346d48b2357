module ldc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PROGRAM_DEPTH = 1 << 14;
  localparam int IN_DEPTH = 1 << 18;
  localparam int OUT_DEPTH = 1 << 18;
  localparam real APB_PERIOD_NS = 20.0;
  localparam int APB_TIMEOUT_CYCLES = 2000;
  localparam int DRAIN_CYCLES = 512;
  localparam int STALL_SETTLE_CYCLES = 256;
  localparam int STALL_TIMEOUT_CYCLES = 4000;
  localparam int CADENCE_SETTLE_CYCLES = 64;
  localparam int GRID_CELL_CYCLES = 2;
  localparam int LAST_GRID_CELL = 15;
  localparam bit [13:0] GRID_WINDOW = 14'h2000;
  localparam bit [13:0] GRID_WINDOW_END = 14'h3800;

  // options
  string test_name = "";
  string case_dir = "tests/cases";
  real period_ns = 6.4516;
  int seed = 1;
  int valid_gap_pct = 0;
  int ready_low_pct = 0;
  int watchdog_cycles = 20000;
  int max_cycles = 2000000;
  real apb_phase_ns = 0.0;
  real min_reset_ns = 0.0;
  real error_window_ns = 0.0;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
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
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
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
    .m_axis_tready(m_axis_tready),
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [63:0] program_words [PROGRAM_DEPTH];
  logic [35:0] in_beats [IN_DEPTH];
  logic [43:0] out_beats [OUT_DEPTH];
  int program_length = 0;
  int in_length = 0;
  int out_length = 0;
  int frame_first_beat [257];

  // run state
  int cycle = 0;
  int in_accepted = 0;
  int send_limit = 0;
  int beats_received = 0;
  int beats_checked = 0;
  int expected_index = 0;
  bit discarding = 0;
  int skip_frame = 0;
  int core_resets = 0;
  int steps_done = 0;
  int wait_ticks = 0;
  int current_step = 0;
  bit [7:0] current_op = 0;
  bit reset_acted = 0;
  bit released = 0;
  int first_beat_cycle = 0;
  int last_beat_cycle = 0;
  int core_resets_seen = 0;
  int watchdog_idle = 0;
  int watchdog_activity = 0;
  bit [31:0] gap_random = 0;
  bit [31:0] ready_random = 0;

  // output stall and throughput floor from the program
  bit stall_armed = 0;
  int stall_after = 0;
  int stall_input_limit = 0;
  int throughput_floor = 0;

  // least idle input cycles after an accepted beat, by beat index
  int input_gap [int];
  int input_gap_cycle [int];
  int input_gaps_checked = 0;

  // second accepted value for the next read
  bit read_alternative_valid = 0;
  logic [31:0] read_alternative = 0;

  // output cadence with no displacement
  bit cadence_applies = 1;
  bit map_flat = 1;
  bit [31:0] programmed_frame_size = 32'h04B0_0780;
  bit [31:0] programmed_stripe = 32'h0008_0180;
  bit [31:0] programmed_grid_step = 32'h0064_0078;
  int frame_width = 1920;
  int frame_height = 1200;
  int stripe_width = 384;
  int stripe_overlap = 8;
  int grid_step_x = 120;
  int out_column = 0;
  int out_row = 0;
  int out_stripe = 0;
  int out_last_cycle = 0;
  int ready_high_cycles = 0;
  int cadence_beats = 0;

  // apb requests from the program thread
  int apb_requests = 0;
  int apb_completed = 0;
  bit apb_request_write = 0;
  bit [13:0] apb_request_address = 0;
  bit [31:0] apb_request_data = 0;
  bit apb_request_loose = 0;
  logic [31:0] apb_result_data = 'x;
  logic apb_result_error = 'x;
  realtime apb_setup_time = 0.0;

  // read started at the end of the next reset
  bit release_read_armed = 0;
  bit [13:0] release_read_address = 0;
  bit [31:0] release_read_expected = 0;
  int release_reads = 0;
  int release_errors = 0;
  int abandoned_accesses = 0;
  real release_error_latest_ns = 0.0;

  // cycles from setup to PREADY of accesses that find the bridge idle, by kind
  localparam int IDLE_BRIDGE_CYCLES = 8;
  localparam string ACCESS_KIND [4] = '{"register write", "register read", "grid write", "grid read"};
  realtime apb_last_end = 0.0;
  realtime reset_end = 0.0;
  int idle_cycles_least [4] = '{default: 0};
  int idle_cycles_most [4] = '{default: 0};

  // PREADY to PREADY of a register read set up in the cycle after a register read
  bit last_register_read = 0;
  int read_period_least = 0;
  int read_period_most = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL: %s (test %s, %0.3f ns)", message, test_name, $realtime);
    $fatal(1, "stopped at the first failure");
  endfunction

  function automatic bit [31:0] next_random(input bit [31:0] state);
    bit [31:0] x;
    x = state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic string beat_text(input logic [33:0] beat);
    return $sformatf("tuser %b tlast %b tdata %08h (R %0d G %0d B %0d)",
                     beat[33], beat[32], beat[31:0], beat[29:20], beat[19:10], beat[9:0]);
  endfunction

  // options and case files
  task automatic read_options();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      fail("no +test=NAME given");
    end
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.4516;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("valid_gap_pct=%d", valid_gap_pct)) valid_gap_pct = 0;
    if (!$value$plusargs("ready_low_pct=%d", ready_low_pct)) ready_low_pct = 0;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 20000;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 2000000;
    if (period_ns <= 0.0) fail("+period_ns must be positive");
    if (valid_gap_pct < 0 || valid_gap_pct > 95 || ready_low_pct < 0 || ready_low_pct > 95)
      fail("+valid_gap_pct and +ready_low_pct must lie in 0 to 95");
    apb_phase_ns = real'(next_random(32'h9e37_79b9 ^ seed) % 20000) / 1000.0;
    gap_random = next_random(32'h2545_f491 ^ (seed * 32'h0001_0003)) | 32'd1;
    ready_random = next_random(32'h6c07_8965 ^ (seed * 32'h0003_0001)) | 32'd1;
    min_reset_ns = 4.0 * period_ns + 4.0 * APB_PERIOD_NS;
    error_window_ns = 4.0 * period_ns + APB_PERIOD_NS;
  endtask

  task automatic load_case();
    string folder;
    folder = {case_dir, "/", test_name, "/"};

    // unwritten entries keep a marker that no file line can carry
    foreach (program_words[i]) program_words[i] = '1;
    foreach (in_beats[i]) in_beats[i] = '1;
    foreach (out_beats[i]) out_beats[i] = '1;
    $readmemh({folder, "program.mem"}, program_words);
    $readmemh({folder, "in.mem"}, in_beats);
    $readmemh({folder, "out.mem"}, out_beats);

    program_length = 0;
    while (program_length < PROGRAM_DEPTH && program_words[program_length] !== '1)
      program_length++;
    in_length = 0;
    while (in_length < IN_DEPTH && in_beats[in_length][35:34] === 2'b00) in_length++;
    out_length = 0;
    while (out_length < OUT_DEPTH && out_beats[out_length][35:34] === 2'b00) out_length++;
    if (program_length == 0) fail({"no commands in ", folder, "program.mem"});
    if (program_length == PROGRAM_DEPTH || in_length == IN_DEPTH || out_length == OUT_DEPTH)
      fail({"a case file in ", folder, " is longer than the bench holds"});

    // first expected beat of each frame number, else of the next frame present
    foreach (frame_first_beat[f]) frame_first_beat[f] = -1;
    for (int i = 0; i < out_length; i++) begin
      int frame;
      frame = int'(out_beats[i][43:36]);
      if (frame_first_beat[frame] < 0) frame_first_beat[frame] = i;
    end
    frame_first_beat[256] = out_length;
    for (int f = 255; f >= 0; f--) begin
      if (frame_first_beat[f] < 0) frame_first_beat[f] = frame_first_beat[f + 1];
    end

    $display("bench: test %s, %0d commands, %0d input beats, %0d output beats, seed %0d, apb_pclk phase %0.3f ns",
             test_name, program_length, in_length, out_length, seed, apb_phase_ns);
  endtask

  // clocks and the program
  initial begin
    read_options();
    load_case();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(apb_phase_ns);
        forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
      end
    join_none
    initial_reset();
    run_program();
  end

  // both resets, with a falling edge the design can see
  task automatic initial_reset();
    #1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;

    // a synchronizer that starts at 0 gives no falling edge, so its flops take the reset only at a clock edge
    repeat (2) @(posedge clk);
    repeat (2) @(posedge apb_pclk);
    reset_acted = 1'b1;
    repeat (6) @(negedge apb_pclk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    released = 1'b1;
    recover();
  endtask

  // the synchronizers of both domains release before the next command
  task automatic recover();
    repeat (4) @(posedge clk);
    repeat (4) @(posedge apb_pclk);
  endtask

  task automatic check_reset_length(input int cycles, input real clock_period_ns);
    if (real'(cycles) * clock_period_ns < min_reset_ns)
      fail($sformatf("command %0d holds a reset for %0d cycles (%0.1f ns), less than 4 clk plus 4 apb_pclk cycles (%0.1f ns)",
                     current_step, cycles, real'(cycles) * clock_period_ns, min_reset_ns));
  endtask

  task automatic apb_access(input bit write, input bit [13:0] address, input bit [31:0] data,
                            output logic [31:0] read_data, output logic error);
    wait (apb_completed == apb_requests);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_loose = 1'b0;
    apb_requests++;
    wait (apb_completed == apb_requests);
    read_data = apb_result_data;
    error = apb_result_error;
  endtask

  // The read is posted at the release, so the master selects the block at the next apb_pclk edge.
  // PSLVERR may answer it and its repeats only while the bridge can still see the core reset, which it
  // stops seeing 4 clk plus 3 apb_pclk cycles after the release, and PSLVERR comes in an access phase.
  task automatic read_at_release(input bit core_reset);
    realtime release_time;
    string reset_name;
    logic [31:0] read_data;
    logic error;
    release_time = $realtime;
    case (current_op)
      8'h07: reset_name = "rst_n alone";
      8'h08: reset_name = "apb_presetn alone";
      default: reset_name = "both resets";
    endcase
    release_read_armed = 1'b0;
    if (apb_completed != apb_requests)
      fail($sformatf("command %0d: a read at the release of a reset, with an APB access still open", current_step));
    release_reads++;
    do begin
      apb_access(1'b0, release_read_address, '0, read_data, error);
      if (error !== 1'b0 && error !== 1'b1)
        fail($sformatf("command %0d: read of %04h at the release of a reset answered PSLVERR %b", current_step,
                       release_read_address, error));
      if (error && !(core_reset && apb_setup_time - release_time <= error_window_ns))
        fail($sformatf("command %0d: read of %04h set up %0.1f ns after the release of %s answered PSLVERR",
                       current_step, release_read_address, apb_setup_time - release_time, reset_name));
      if (error) begin
        release_errors++;
        if (apb_setup_time - release_time > release_error_latest_ns)
          release_error_latest_ns = apb_setup_time - release_time;
      end
    end while (error);
    if (read_data !== release_read_expected)
      fail($sformatf("command %0d: read of %04h at the release of a reset returned %08h, expected %08h", current_step,
                     release_read_address, read_data, release_read_expected));
  endtask

  task automatic wait_send_done();
    wait (in_accepted >= send_limit);
  endtask

  task automatic start_send(input int beats);
    wait_send_done();
    if (send_limit + beats > in_length)
      fail($sformatf("command %0d sends beats %0d to %0d, but in.mem holds %0d",
                     current_step, send_limit, send_limit + beats - 1, in_length));
    send_limit = send_limit + beats;
  endtask

  task automatic run_program();
    logic [31:0] read_data;
    logic error;
    bit [7:0] op;
    bit [23:0] a;
    bit [31:0] d;

    for (int step = 0; step < program_length; step++) begin
      @(negedge clk);
      {op, a, d} = program_words[step];
      current_step = step;
      current_op = op;
      case (op)
        8'h00: begin
          finish_run();
          return;
        end
        8'h01: begin
          apb_access(1'b1, a[13:0], d, read_data, error);
          if (error !== 1'b0)
            fail($sformatf("command %0d: write of %08h to %04h answered PSLVERR %b", step, d, a[13:0], error));
        end
        8'h02: begin
          apb_access(1'b0, a[13:0], '0, read_data, error);
          if (error !== 1'b0 || (read_data !== d && !(read_alternative_valid && read_data === read_alternative)))
            fail($sformatf("command %0d: read of %04h returned %08h with PSLVERR %b, expected %08h%s",
                           step, a[13:0], read_data, error, d,
                           read_alternative_valid ? $sformatf(" or %08h", read_alternative) : ""));
          read_alternative_valid = 1'b0;
        end
        8'h03: begin
          start_send(int'(a));
          wait_send_done();
        end
        8'h04: begin
          do begin
            apb_access(1'b0, 14'h004, '0, read_data, error);
            if (error !== 1'b0)
              fail($sformatf("command %0d: read of STATUS answered PSLVERR %b", step, error));
          end while (read_data[0] !== 1'b1);
        end
        8'h05: begin
          repeat (d) begin
            @(posedge clk);
            wait_ticks++;
          end
        end
        8'h06: begin
          wait (beats_checked >= d);
        end
        8'h07: begin
          check_reset_length(int'(d), period_ns);
          @(negedge clk);
          skip_frame = int'(a[7:0]);
          rst_n = 1'b0;
          core_resets++;
          repeat (d) @(negedge clk);
          rst_n = 1'b1;
          if (release_read_armed) read_at_release(1'b1);
          else recover();
        end
        8'h08: begin
          check_reset_length(int'(d), APB_PERIOD_NS);
          @(negedge apb_pclk);
          apb_presetn = 1'b0;
          repeat (d) @(negedge apb_pclk);
          apb_presetn = 1'b1;
          if (release_read_armed) read_at_release(1'b0);
          else recover();
        end
        8'h09: begin
          if (period_ns > APB_PERIOD_NS) begin
            check_reset_length(int'(d), period_ns);
            @(negedge clk);
          end else begin
            check_reset_length(int'(d), APB_PERIOD_NS);
            @(negedge apb_pclk);
          end
          skip_frame = int'(a[7:0]);
          rst_n = 1'b0;
          apb_presetn = 1'b0;
          core_resets++;
          if (period_ns > APB_PERIOD_NS) repeat (d) @(negedge clk);
          else repeat (d) @(negedge apb_pclk);
          rst_n = 1'b1;
          apb_presetn = 1'b1;
          if (release_read_armed) read_at_release(1'b1);
          else recover();
        end
        8'h0A: begin
          start_send(int'(a));
        end
        8'h0B: begin
          wait (apb_completed == apb_requests);
          apb_request_write = a[23];
          apb_request_address = a[13:0];
          apb_request_data = d;
          apb_request_loose = 1'b1;
          apb_requests++;
        end
        8'h0C: begin
          output_stall(int'(a), int'(d));
        end
        8'h0D: begin
          throughput_floor = int'(d);
        end
        8'h0E: begin
          read_alternative_valid = 1'b1;
          read_alternative = d;
        end
        8'h0F: begin
          if (int'(a) < in_accepted)
            fail($sformatf("command %0d: input beat %0d was accepted before its gap was set", step, a));
          input_gap[int'(a)] = int'(d);
        end
        8'h10: begin
          release_read_armed = 1'b1;
          release_read_address = a[13:0];
          release_read_expected = d;
        end
        8'h11: begin
          length_reference[int'(a[7:0])] = int'(a[15:8]);
          length_extra[int'(a[7:0])] = int'(d);
        end
        default: fail($sformatf("command %0d has the unknown code %02h", step, op));
      endcase
      steps_done++;
    end
    fail("program.mem has no end command (00)");
  endtask

  // The sink stops after output beat stop, so at most 16 more pixels leave the window, one per
  // credit. The input must then stop at exactly beat limit, the first pixel of the first row
  // whose slot is still held, and stay there.
  task automatic output_stall(input int stop, input int limit);
    int idle;
    int last_seen;
    if (expected_index > stop)
      fail($sformatf("command %0d: the output passed beat %0d before the stall", current_step, stop));
    stall_after = stop;
    stall_input_limit = limit;
    stall_armed = 1'b1;
    idle = 0;
    last_seen = in_accepted;
    while (expected_index < stop || in_accepted < limit) begin
      @(posedge clk);
      if (expected_index >= stop) begin
        if (in_accepted == last_seen) idle++;
        else idle = 0;
        last_seen = in_accepted;
        if (idle > STALL_TIMEOUT_CYCLES)
          fail($sformatf("command %0d: with the output stopped after beat %0d the input stopped at beat %0d, expected %0d",
                         current_step, stop, in_accepted, limit));
      end
    end
    repeat (STALL_SETTLE_CYCLES) @(posedge clk);
    stall_armed = 1'b0;
  endtask

  task automatic finish_run();
    real throughput;

    wait_send_done();
    wait (expected_index >= out_length);

    // a late extra beat still fails the run
    repeat (DRAIN_CYCLES) @(posedge clk);
    if (apb_completed != apb_requests) fail("an APB access is still open at the end");
    if (release_read_armed) fail("a read at the release of a reset was set up, but no reset followed");
    if (input_gaps_checked != input_gap.num())
      fail($sformatf("%0d input gaps set, %0d checked", input_gap.num(), input_gaps_checked));

    if (test_name == "workload") begin
      if (beats_checked == 0) fail("the workload produced no output beat");
      throughput = real'(beats_checked) / real'(last_beat_cycle - first_beat_cycle + 1);
      $display("FIGURE sustained_throughput %0.4f", throughput);
    end
    if (throughput_floor > 0) begin
      if (beats_checked < 2) fail("the throughput floor needs at least two output beats");
      throughput = real'(beats_checked) / real'(last_beat_cycle - first_beat_cycle + 1);
      $display("FIGURE conflict_free_throughput %0.4f", throughput);
      if (throughput * 1000.0 < real'(throughput_floor))
        fail($sformatf("output throughput %0.4f pixels per cycle, less than %0.3f", throughput,
                       real'(throughput_floor) / 1000.0));
    end
    check_frame_lengths();
    if (cadence_beats > 0) $display("bench: %0d output beats held to the stall-free cadence", cadence_beats);
    if (abandoned_accesses > 0) $display("bench: %0d accesses abandoned by an APB reset", abandoned_accesses);
    if (release_reads > 0)
      $display("bench: %0d reads at the release of a reset, %0d answers with PSLVERR before them%s", release_reads,
               release_errors, release_errors > 0 ? $sformatf(", the last set up %0.1f ns after the release",
                                                               release_error_latest_ns) : "");
    foreach (idle_cycles_most[kind]) begin
      if (idle_cycles_most[kind] > 0)
        $display("bench: %s with the bridge idle, %0d to %0d apb_pclk cycles", ACCESS_KIND[kind],
                 idle_cycles_least[kind], idle_cycles_most[kind]);
    end
    if (read_period_most > 0)
      $display("bench: register reads back to back, PREADY every %0d to %0d apb_pclk cycles", read_period_least,
               read_period_most);
    $display("bench: %0d beats checked, %0d discarded after resets, %0d cycles", beats_checked,
             beats_received - beats_checked, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // cycle count and watchdog
  always @(posedge clk) begin
    int activity;
    cycle <= cycle + 1;
    activity = in_accepted + beats_received + steps_done + wait_ticks;
    if (activity != watchdog_activity) begin
      watchdog_activity = activity;
      watchdog_idle = 0;
    end else begin
      watchdog_idle++;
    end
    if (watchdog_idle > watchdog_cycles)
      fail($sformatf("no progress for %0d clk cycles in command %0d (code %02h), %0d of %0d input beats sent, %0d of %0d output beats checked",
                     watchdog_cycles, current_step, current_op, in_accepted, send_limit, expected_index, out_length));
    if (cycle > max_cycles) fail($sformatf("run longer than %0d clk cycles", max_cycles));
  end

  // pixel source
  always @(posedge clk) begin
    int next;
    next = in_accepted;
    if (s_axis_tvalid && s_axis_tready) begin
      next++;

      // padding after an early tlast keeps s_axis_tready low
      if (input_gap.exists(in_accepted)) input_gap_cycle[in_accepted] = cycle;
      if (input_gap.exists(in_accepted - 1)) begin
        if (!input_gap_cycle.exists(in_accepted - 1))
          fail($sformatf("input beat %0d accepted without beat %0d before it", in_accepted, in_accepted - 1));
        if (cycle - input_gap_cycle[in_accepted - 1] - 1 < input_gap[in_accepted - 1])
          fail($sformatf("input beat %0d accepted %0d cycles after beat %0d, expected at least %0d idle cycles",
                         in_accepted, cycle - input_gap_cycle[in_accepted - 1] - 1, in_accepted - 1,
                         input_gap[in_accepted - 1]));
        input_gaps_checked++;
      end
    end
    in_accepted <= next;

    if (s_axis_tvalid && !s_axis_tready) begin
      // hold the beat until it is taken
    end else if (next < send_limit) begin
      bit gap;
      gap = 1'b0;
      if (valid_gap_pct > 0) begin
        gap_random = next_random(gap_random);
        gap = (gap_random % 100) < valid_gap_pct;
      end
      s_axis_tvalid <= !gap;
      if (!gap) {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= in_beats[next][33:0];
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // pixel sink and checker
  always @(posedge clk) begin
    if (core_resets != core_resets_seen) begin
      core_resets_seen = core_resets;
      discarding = 1'b1;
      expected_index = frame_first_beat[skip_frame];
    end

    if (m_axis_tvalid && m_axis_tready) begin
      logic [33:0] got;
      got = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      beats_received <= beats_received + 1;
      if (discarding && got[33] === 1'b1) discarding = 1'b0;
      if (!discarding) begin
        logic [43:0] expected;
        int frame;
        if (expected_index >= out_length)
          fail($sformatf("output beat beyond the %0d expected: %s", out_length, beat_text(got)));
        expected = out_beats[expected_index];
        frame = int'(expected[43:36]);
        if (got !== expected[33:0])
          fail($sformatf("output beat %0d (frame %0d, beat %0d of the frame) is %s, expected %s",
                         expected_index, frame, expected_index - frame_first_beat[frame],
                         beat_text(got), beat_text(expected[33:0])));
        if (beats_checked == 0) first_beat_cycle = cycle;
        last_beat_cycle = cycle;
        expected_index++;
        beats_checked <= beats_checked + 1;
      end
    end

    if (stall_armed && expected_index >= stall_after) begin
      m_axis_tready <= 1'b0;
    end else if (ready_low_pct > 0) begin
      ready_random = next_random(ready_random);
      m_axis_tready <= (ready_random % 100) >= ready_low_pct;
    end else begin
      m_axis_tready <= 1'b1;
    end

    if (stall_armed && in_accepted > stall_input_limit)
      fail($sformatf("input beat %0d accepted while the output is stopped after beat %0d, limit %0d",
                     in_accepted - 1, stall_after, stall_input_limit));
  end

  // output cadence
  // With no displacement a window moves to the next word every third pixel, so no word waits long
  // enough in the write buffer to force a write, and the window never stalls. Inside a stripe row
  // only the coordinate generator's two extra cycles at a grid cell boundary can then open a gap.
  always @(posedge clk) begin
    if (released && !rst_n) cadence_applies = 1'b0;
    if (m_axis_tready === 1'b1) ready_high_cycles++;
    else ready_high_cycles = 0;

    if (reset_acted && m_axis_tvalid && m_axis_tready) begin
      int stripe_start;
      int width;
      int column;
      int gap;
      if (m_axis_tuser) begin
        out_column = 0;
        out_row = 0;
        out_stripe = 0;
      end
      stripe_start = out_stripe * (stripe_width - stripe_overlap);
      width = (frame_width - stripe_start < stripe_width) ? frame_width - stripe_start : stripe_width;
      column = stripe_start + out_column;
      gap = cycle - out_last_cycle - 1;

      if (cadence_applies && map_flat && out_column > 0 && ready_high_cycles > gap + CADENCE_SETTLE_CYCLES) begin
        if (gap > GRID_CELL_CYCLES || (gap > 0 && !(column % grid_step_x == 0 && column / grid_step_x <= LAST_GRID_CELL)))
          fail($sformatf("with no displacement, a gap of %0d cycles before output beat %0d (frame column %0d) inside a stripe row, %0s",
                         gap, beats_received, column,
                         gap > GRID_CELL_CYCLES ? "longer than a grid cell boundary costs" : "not at a grid cell boundary"));
        cadence_beats++;
      end

      out_last_cycle = cycle;
      out_column++;
      if (m_axis_tlast) begin
        if (out_column != width) cadence_applies = 1'b0;
        out_column = 0;
        out_row++;
        if (out_row == frame_height) begin
          out_row = 0;
          out_stripe++;
        end
      end
    end
  end

  // configuration that the cadence depends on
  // A grid access takes a cycle from the coordinate generator, so one during a frame ends the rule.
  always @(posedge apb_pclk) begin
    if (apb_psel && !apb_penable && apb_paddr >= GRID_WINDOW && apb_paddr < GRID_WINDOW_END && (!apb_pwrite || apb_paddr[2])
        && in_accepted > 0)
      cadence_applies = 1'b0;

    if (apb_psel && !apb_penable && apb_pwrite) begin
      case (apb_paddr[13:2])
        12'h002: begin
          if (in_accepted > 0) cadence_applies = 1'b0;
          frame_width = int'(programmed_frame_size[10:0]);
          frame_height = int'(programmed_frame_size[26:16]);
          stripe_width = int'(programmed_stripe[8:0]);
          stripe_overlap = int'(programmed_stripe[19:16]);
          grid_step_x = int'(programmed_grid_step[7:0]);
        end
        12'h004: programmed_frame_size = apb_pwdata;
        12'h005: programmed_stripe = apb_pwdata;
        12'h007: programmed_grid_step = apb_pwdata;
        12'h009, 12'h00A, 12'h00B: if (apb_pwdata != '0) map_flat = 1'b0;
        default: begin
          // the +0 word of a grid point holds its displacement
          if (apb_paddr >= GRID_WINDOW && apb_paddr < GRID_WINDOW_END && !apb_paddr[2] && apb_pwdata != '0)
            map_flat = 1'b0;
        end
      endcase
    end
  end

  // frame lengths
  // A frame runs from the cycle its TUSER pixel is accepted to its last output beat. The n-th
  // TUSER starts output frame n, which holds only in a run without broken frames or core resets.
  int length_reference [int];
  int length_extra [int];
  int frame_tuser_cycle [int];
  int frame_end_cycle [int];
  int tuser_count = 0;
  int length_beats = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready && s_axis_tuser) begin
      frame_tuser_cycle[tuser_count] = cycle;
      tuser_count++;
    end
    if (m_axis_tvalid && m_axis_tready && length_beats < out_length) begin
      frame_end_cycle[int'(out_beats[length_beats][43:36])] = cycle;
      length_beats++;
    end
  end

  task automatic check_frame_lengths();
    int excess [int];
    if (length_extra.num() == 0) return;
    if (core_resets != 0) fail("frame lengths are compared in a run with a core reset");
    if (frame_end_cycle.num() != tuser_count)
      fail($sformatf("%0d frames started and %0d ended, so frames can't be matched", tuser_count, frame_end_cycle.num()));
    foreach (length_extra[frame]) begin
      int reference;
      int length;
      int reference_length;
      reference = length_reference[frame];
      if (!frame_end_cycle.exists(frame) || !frame_end_cycle.exists(reference))
        fail($sformatf("frame %0d or its reference frame %0d has no output", frame, reference));
      length = frame_end_cycle[frame] - frame_tuser_cycle[frame];
      reference_length = frame_end_cycle[reference] - frame_tuser_cycle[reference];
      if (length > reference_length + length_extra[frame])
        fail($sformatf("frame %0d took %0d cycles, %0d more than frame %0d, which is more than the %0d that its grid accesses may cost",
                       frame, length, length - reference_length, reference, length_extra[frame]));
      if (excess.exists(length - reference_length)) excess[length - reference_length]++;
      else excess[length - reference_length] = 1;
    end
    foreach (excess[cycles]) $display("bench: %0d frames %0d cycles longer than their reference", excess[cycles], cycles);
  endtask

  // apb master
  typedef enum bit [1:0] {APB_IDLE, APB_SETUP, APB_ACCESS} apb_state_t;
  apb_state_t apb_state = APB_IDLE;
  int apb_wait = 0;

  always @(posedge rst_n or posedge apb_presetn) reset_end = $realtime;

  // The bridge is idle once the previous access and any reset have been over for IDLE_BRIDGE_CYCLES.
  function automatic void count_access_cycles(input logic [13:0] address, input logic write, input int cycles);
    int kind;
    realtime since;
    since = apb_setup_time - (apb_last_end > reset_end ? apb_last_end : reset_end);
    if (since < IDLE_BRIDGE_CYCLES * APB_PERIOD_NS) return;
    kind = 2 * int'(address >= GRID_WINDOW) + int'(!write);
    if (idle_cycles_most[kind] == 0 || cycles < idle_cycles_least[kind]) idle_cycles_least[kind] = cycles;
    if (cycles > idle_cycles_most[kind]) idle_cycles_most[kind] = cycles;
  endfunction

  function automatic void count_read_period(input logic [13:0] address, input logic write);
    int cycles;
    if (write || address >= GRID_WINDOW || !last_register_read) return;
    if (reset_end > apb_last_end || apb_setup_time - apb_last_end > APB_PERIOD_NS + 1.0) return;
    cycles = int'(($realtime - apb_last_end) / APB_PERIOD_NS);
    if (read_period_most == 0 || cycles < read_period_least) read_period_least = cycles;
    if (cycles > read_period_most) read_period_most = cycles;
  endfunction

  always @(posedge apb_pclk) begin
    // an APB reset abandons the access in flight, which ends without an answer
    if (reset_acted && !apb_presetn && apb_state != APB_IDLE) begin
      if (!apb_request_loose)
        fail($sformatf("APB access to %04h cut by an APB reset, but only loose accesses may be", apb_paddr));
      apb_last_end = $realtime;
      last_register_read = 1'b0;
      apb_result_data <= 'x;
      apb_result_error <= 'x;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_completed <= apb_completed + 1;
      apb_state <= APB_IDLE;
      abandoned_accesses++;
    end else case (apb_state)
      APB_IDLE: begin
        if (apb_requests != apb_completed) begin
          apb_psel <= 1'b1;
          apb_penable <= 1'b0;
          apb_pwrite <= apb_request_write;
          apb_paddr <= apb_request_address;
          apb_pwdata <= apb_request_write ? apb_request_data : '0;
          apb_setup_time = $realtime;
          apb_state <= APB_SETUP;
        end
      end
      APB_SETUP: begin
        apb_penable <= 1'b1;
        apb_wait = 0;
        apb_state <= APB_ACCESS;
      end
      default: begin
        if (apb_pready === 1'b1) begin
          if (apb_request_loose && (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1))
            fail($sformatf("APB access to %04h answered with PSLVERR %b", apb_paddr, apb_pslverr));
          if (apb_request_loose && !apb_pwrite && apb_pslverr === 1'b0 && apb_prdata !== apb_request_data)
            fail($sformatf("APB read of %04h answered OKAY with %08h, expected %08h", apb_paddr, apb_prdata,
                           apb_request_data));
          if (apb_pslverr === 1'b0) begin
            count_access_cycles(apb_paddr, apb_pwrite, apb_wait + 2);
            count_read_period(apb_paddr, apb_pwrite);
          end
          last_register_read = apb_pslverr === 1'b0 && !apb_pwrite && apb_paddr < GRID_WINDOW;
          apb_last_end = $realtime;
          apb_result_data <= apb_prdata;
          apb_result_error <= apb_pslverr;
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          apb_completed <= apb_completed + 1;
          apb_state <= APB_IDLE;
        end else begin
          apb_wait++;
          if (apb_wait > APB_TIMEOUT_CYCLES)
            fail($sformatf("APB access to %04h got no PREADY in %0d apb_pclk cycles", apb_paddr, APB_TIMEOUT_CYCLES));
        end
      end
    endcase
  end

  // port protocol
  assert property (@(posedge clk) disable iff (!rst_n)
      m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tuser)
                                          && $stable(m_axis_tlast))
    else fail("m_axis_tvalid fell or the output beat changed before its transfer");

  assert property (@(posedge clk) s_axis_tvalid && !s_axis_tready |=> s_axis_tvalid && $stable(s_axis_tdata)
                                                                     && $stable(s_axis_tuser) && $stable(s_axis_tlast))
    else fail("the bench's source changed a beat before its transfer");

  assert property (@(posedge clk) reset_acted && !rst_n |-> !s_axis_tready && !m_axis_tvalid)
    else fail("s_axis_tready or m_axis_tvalid high while rst_n is low");

  assert property (@(posedge apb_pclk) reset_acted && !apb_presetn |-> !apb_pready)
    else fail("apb_pready high while apb_presetn is low");

  // known outputs once the resets have been released, checked by the four-state simulator
  assert property (@(posedge clk) released |-> !$isunknown({s_axis_tready, m_axis_tvalid, scan_out}))
    else fail("s_axis_tready, m_axis_tvalid or scan_out unknown");

  assert property (@(posedge clk) released && m_axis_tvalid |-> !$isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast}))
    else fail("m_axis_tdata, m_axis_tuser or m_axis_tlast unknown while m_axis_tvalid is high");

  assert property (@(posedge apb_pclk) released |-> !$isunknown({apb_pready, apb_pslverr}))
    else fail("apb_pready or apb_pslverr unknown");

  assert property (@(posedge apb_pclk) released && apb_psel && apb_penable && apb_pready && !apb_pwrite
                   |-> !$isunknown(apb_prdata))
    else fail("apb_prdata unknown at the end of a read");

endmodule
