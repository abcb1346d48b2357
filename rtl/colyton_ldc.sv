module colyton_ldc #(
  parameter int TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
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
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import ldc_pkg::*;

  // resets
  logic core_rst_n;
  logic [16:0] unit_rst_n;
  logic [16:0] unit_rst_edge_n;
  logic apb_rst_n;

  ldc_reset_sync #(
    .COPIES(17)
  ) u_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_n),
    .rst_edge_n(),
    .copy_rst_n(unit_rst_n),
    .copy_rst_edge_n(unit_rst_edge_n)
  );

  ldc_reset_sync u_apb_reset_sync (
    .clk(apb_pclk),
    .rst_in_n(apb_presetn),
    .scan_mode(scan_mode),
    .rst_n(apb_rst_n),
    .rst_edge_n(),
    .copy_rst_n(),
    .copy_rst_edge_n()
  );

  // register access
  logic req;
  logic [11:0] req_addr;
  logic req_write;
  logic [31:0] req_wdata;
  logic ack;
  logic [31:0] ack_rdata;

  ldc_apb_bridge u_bridge (
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_rst_n(core_rst_n),
    .req(req),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata)
  );

  logic in_frame_start;
  logic in_idle;
  logic error_pulse;
  logic hold;
  cfg_t cfg_in;
  logic out_frame_start;
  logic out_frame_flush;
  logic out_idle;
  logic out_frame_avail;
  cfg_t cfg_out;
  logic grid_req;
  logic grid_write;
  logic [1:0] grid_plane;
  logic [7:0] grid_addr;
  logic [47:0] grid_wdata;
  logic grid_ack;
  logic [47:0] grid_rdata;

  ldc_regs u_regs (
    .clk(clk),
    .rst_n(unit_rst_n[0]),
    .rst_edge_n(unit_rst_edge_n[0]),
    .req(req),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .in_frame_start(in_frame_start),
    .in_idle(in_idle),
    .error_pulse(error_pulse),
    .hold(hold),
    .cfg_in(cfg_in),
    .out_frame_start(out_frame_start),
    .out_idle(out_idle),
    .out_frame_avail(out_frame_avail),
    .cfg_out(cfg_out),
    .grid_req(grid_req),
    .grid_write(grid_write),
    .grid_plane(grid_plane),
    .grid_addr(grid_addr),
    .grid_wdata(grid_wdata),
    .grid_ack(grid_ack),
    .grid_rdata(grid_rdata)
  );

  // input stage
  logic pixel_valid;
  logic [29:0] pixel_data;
  logic [8:0] pixel_column;
  logic pixel_row_end;
  logic [3:0] pixel_slot;
  logic [11:0] pixel_row;
  logic [11:0] rows_released;
  logic frame_room;
  logic record_room;
  logic row_done;
  logic stripe_close;
  logic [10:0] stripe_rows;
  logic stripe_frame_end;

  ldc_axis_in u_axis_in (
    .clk(clk),
    .rst_n(unit_rst_n[1]),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .cfg_in(cfg_in),
    .hold(hold),
    .in_frame_start(in_frame_start),
    .in_idle(in_idle),
    .error_pulse(error_pulse),
    .rows_released(rows_released),
    .frame_room(frame_room),
    .record_room(record_room),
    .row_done(row_done),
    .stripe_close(stripe_close),
    .stripe_rows(stripe_rows),
    .stripe_frame_end(stripe_frame_end),
    .pixel_valid(pixel_valid),
    .pixel_data(pixel_data),
    .pixel_column(pixel_column),
    .pixel_row_end(pixel_row_end),
    .pixel_slot(pixel_slot),
    .pixel_row(pixel_row)
  );

  // writers
  logic [2:0] word_valid;
  logic [2:0][2:0] word_bank;
  logic [2:0][7:0] word_address;
  logic [2:0][59:0] word_data;

  ldc_writer #(
    .PLANE(0)
  ) u_writer_r (
    .clk(clk),
    .rst_n(unit_rst_n[2]),
    .rst_edge_n(unit_rst_edge_n[2]),
    .scan_en(scan_en),
    .pixel_valid(pixel_valid),
    .pixel_data(pixel_data),
    .pixel_column(pixel_column),
    .pixel_row_end(pixel_row_end),
    .pixel_slot(pixel_slot),
    .word_valid(word_valid[0]),
    .word_bank(word_bank[0]),
    .word_address(word_address[0]),
    .word_data(word_data[0])
  );

  ldc_writer #(
    .PLANE(1)
  ) u_writer_g (
    .clk(clk),
    .rst_n(unit_rst_n[3]),
    .rst_edge_n(unit_rst_edge_n[3]),
    .scan_en(scan_en),
    .pixel_valid(pixel_valid),
    .pixel_data(pixel_data),
    .pixel_column(pixel_column),
    .pixel_row_end(pixel_row_end),
    .pixel_slot(pixel_slot),
    .word_valid(word_valid[1]),
    .word_bank(word_bank[1]),
    .word_address(word_address[1]),
    .word_data(word_data[1])
  );

  ldc_writer #(
    .PLANE(2)
  ) u_writer_b (
    .clk(clk),
    .rst_n(unit_rst_n[4]),
    .rst_edge_n(unit_rst_edge_n[4]),
    .scan_en(scan_en),
    .pixel_valid(pixel_valid),
    .pixel_data(pixel_data),
    .pixel_column(pixel_column),
    .pixel_row_end(pixel_row_end),
    .pixel_slot(pixel_slot),
    .word_valid(word_valid[2]),
    .word_bank(word_bank[2]),
    .word_address(word_address[2]),
    .word_data(word_data[2])
  );

  // cache control
  logic ticket_valid;
  logic [10:0] ticket_row;
  logic [3:0] ticket_slot;
  logic [2:0] ticket_above;
  logic [2:0] ticket_below;
  logic [8:0] ticket_width;
  logic ticket_first;
  logic [2:0] ticket_take;
  logic row_go;
  logic [2:0] row_start;
  logic [2:0] row_leave;
  logic [2:0] stall;
  logic [2:0] conflict;
  logic [2:0] window_valid;
  logic [2:0] credits_full;

  // The three gathers run in lockstep, so plane R's gather answers for all of them.
  ldc_cache_ctrl u_cache_ctrl (
    .clk(clk),
    .rst_n(unit_rst_n[5]),
    .rst_edge_n(unit_rst_edge_n[5]),
    .cfg_out(cfg_out),
    .out_frame_avail(out_frame_avail),
    .out_frame_start(out_frame_start),
    .out_frame_flush(out_frame_flush),
    .out_idle(out_idle),
    .in_frame_start(in_frame_start),
    .row_done(row_done),
    .stripe_close(stripe_close),
    .stripe_rows(stripe_rows),
    .stripe_frame_end(stripe_frame_end),
    .pixel_valid(pixel_valid),
    .pixel_row(pixel_row),
    .rows_released(rows_released),
    .frame_room(frame_room),
    .record_room(record_room),
    .ticket_valid(ticket_valid),
    .ticket_row(ticket_row),
    .ticket_slot(ticket_slot),
    .ticket_above(ticket_above),
    .ticket_below(ticket_below),
    .ticket_width(ticket_width),
    .ticket_first(ticket_first),
    .ticket_take(ticket_take[0]),
    .row_go(row_go),
    .row_start(row_start[0]),
    .row_leave(row_leave[0]),
    .window_valid(window_valid[0]),
    .credits_full(credits_full[0]),
    .conflict(conflict),
    .stall(stall)
  );

  // coordinate generator
  logic [2:0] coord_valid;
  coord_t [2:0] coord_data;
  logic [2:0] coord_pop;

  ldc_coord #(
    .TAPS(TAPS)
  ) u_coord (
    .clk(clk),
    .rst_n(unit_rst_n[6]),
    .rst_edge_n(unit_rst_edge_n[6]),
    .scan_en(scan_en),
    .cfg(cfg_out),
    .frame_start(out_frame_start),
    .frame_flush(out_frame_flush),
    .coord_valid(coord_valid),
    .coord_data(coord_data),
    .coord_pop(coord_pop),
    .grid_req(grid_req),
    .grid_write(grid_write),
    .grid_plane(grid_plane),
    .grid_addr(grid_addr),
    .grid_wdata(grid_wdata),
    .grid_ack(grid_ack),
    .grid_rdata(grid_rdata)
  );

  // gather units and their banks
  logic credit_return;
  logic [2:0][3:0][2:0] window_row_bank;
  logic [2:0][3:0][2:0] window_position;
  logic [2:0][5:0] window_frac_x;
  logic [2:0][5:0] window_frac_y;
  logic [2:0][15:0] window_gain;
  logic [2:0] window_first;
  logic [2:0] window_last;
  logic [2:0][5:0] bank_men;
  logic [2:0][5:0] bank_wen;
  logic [2:0][5:0] bank_ren;
  logic [2:0][5:0][7:0] bank_addr;
  logic [2:0][5:0][63:0] bank_din;
  logic [2:0][5:0][63:0] bank_dout;

  ldc_gather #(
    .PLANE(0),
    .TAPS(TAPS)
  ) u_gather_r (
    .clk(clk),
    .rst_n(unit_rst_n[7]),
    .rst_edge_n(unit_rst_edge_n[7]),
    .scan_en(scan_en),
    .coord_valid(coord_valid[0]),
    .coord_data(coord_data[0]),
    .coord_pop(coord_pop[0]),
    .credit_return(credit_return),
    .ticket_valid(ticket_valid),
    .ticket_row(ticket_row),
    .ticket_slot(ticket_slot),
    .ticket_above(ticket_above),
    .ticket_below(ticket_below),
    .ticket_width(ticket_width),
    .ticket_first(ticket_first),
    .ticket_take(ticket_take[0]),
    .row_go(row_go),
    .row_start(row_start[0]),
    .row_leave(row_leave[0]),
    .stall(stall[0]),
    .conflict(conflict[0]),
    .word_valid(word_valid[0]),
    .word_bank(word_bank[0]),
    .word_address(word_address[0]),
    .word_data(word_data[0]),
    .bank_men(bank_men[0]),
    .bank_wen(bank_wen[0]),
    .bank_ren(bank_ren[0]),
    .bank_addr(bank_addr[0]),
    .bank_din(bank_din[0]),
    .window_valid(window_valid[0]),
    .credits_full(credits_full[0]),
    .window_row_bank(window_row_bank[0]),
    .window_position(window_position[0]),
    .window_frac_x(window_frac_x[0]),
    .window_frac_y(window_frac_y[0]),
    .window_gain(window_gain[0]),
    .window_first(window_first[0]),
    .window_last(window_last[0])
  );

  ldc_gather #(
    .PLANE(1),
    .TAPS(TAPS)
  ) u_gather_g (
    .clk(clk),
    .rst_n(unit_rst_n[8]),
    .rst_edge_n(unit_rst_edge_n[8]),
    .scan_en(scan_en),
    .coord_valid(coord_valid[1]),
    .coord_data(coord_data[1]),
    .coord_pop(coord_pop[1]),
    .credit_return(credit_return),
    .ticket_valid(ticket_valid),
    .ticket_row(ticket_row),
    .ticket_slot(ticket_slot),
    .ticket_above(ticket_above),
    .ticket_below(ticket_below),
    .ticket_width(ticket_width),
    .ticket_first(ticket_first),
    .ticket_take(ticket_take[1]),
    .row_go(row_go),
    .row_start(row_start[1]),
    .row_leave(row_leave[1]),
    .stall(stall[1]),
    .conflict(conflict[1]),
    .word_valid(word_valid[1]),
    .word_bank(word_bank[1]),
    .word_address(word_address[1]),
    .word_data(word_data[1]),
    .bank_men(bank_men[1]),
    .bank_wen(bank_wen[1]),
    .bank_ren(bank_ren[1]),
    .bank_addr(bank_addr[1]),
    .bank_din(bank_din[1]),
    .window_valid(window_valid[1]),
    .credits_full(credits_full[1]),
    .window_row_bank(window_row_bank[1]),
    .window_position(window_position[1]),
    .window_frac_x(window_frac_x[1]),
    .window_frac_y(window_frac_y[1]),
    .window_gain(window_gain[1]),
    .window_first(window_first[1]),
    .window_last(window_last[1])
  );

  ldc_gather #(
    .PLANE(2),
    .TAPS(TAPS)
  ) u_gather_b (
    .clk(clk),
    .rst_n(unit_rst_n[9]),
    .rst_edge_n(unit_rst_edge_n[9]),
    .scan_en(scan_en),
    .coord_valid(coord_valid[2]),
    .coord_data(coord_data[2]),
    .coord_pop(coord_pop[2]),
    .credit_return(credit_return),
    .ticket_valid(ticket_valid),
    .ticket_row(ticket_row),
    .ticket_slot(ticket_slot),
    .ticket_above(ticket_above),
    .ticket_below(ticket_below),
    .ticket_width(ticket_width),
    .ticket_first(ticket_first),
    .ticket_take(ticket_take[2]),
    .row_go(row_go),
    .row_start(row_start[2]),
    .row_leave(row_leave[2]),
    .stall(stall[2]),
    .conflict(conflict[2]),
    .word_valid(word_valid[2]),
    .word_bank(word_bank[2]),
    .word_address(word_address[2]),
    .word_data(word_data[2]),
    .bank_men(bank_men[2]),
    .bank_wen(bank_wen[2]),
    .bank_ren(bank_ren[2]),
    .bank_addr(bank_addr[2]),
    .bank_din(bank_din[2]),
    .window_valid(window_valid[2]),
    .credits_full(credits_full[2]),
    .window_row_bank(window_row_bank[2]),
    .window_position(window_position[2]),
    .window_frac_x(window_frac_x[2]),
    .window_frac_y(window_frac_y[2]),
    .window_gain(window_gain[2]),
    .window_first(window_first[2]),
    .window_last(window_last[2])
  );

  ldc_sram_256x64 u_bank_r0 (
    .clk(clk),
    .men(bank_men[0][0]),
    .wen(bank_wen[0][0]),
    .ren(bank_ren[0][0]),
    .addr(bank_addr[0][0]),
    .din(bank_din[0][0]),
    .dout(bank_dout[0][0])
  );

  ldc_sram_256x64 u_bank_r1 (
    .clk(clk),
    .men(bank_men[0][1]),
    .wen(bank_wen[0][1]),
    .ren(bank_ren[0][1]),
    .addr(bank_addr[0][1]),
    .din(bank_din[0][1]),
    .dout(bank_dout[0][1])
  );

  ldc_sram_256x64 u_bank_r2 (
    .clk(clk),
    .men(bank_men[0][2]),
    .wen(bank_wen[0][2]),
    .ren(bank_ren[0][2]),
    .addr(bank_addr[0][2]),
    .din(bank_din[0][2]),
    .dout(bank_dout[0][2])
  );

  ldc_sram_256x64 u_bank_r3 (
    .clk(clk),
    .men(bank_men[0][3]),
    .wen(bank_wen[0][3]),
    .ren(bank_ren[0][3]),
    .addr(bank_addr[0][3]),
    .din(bank_din[0][3]),
    .dout(bank_dout[0][3])
  );

  ldc_sram_256x64 u_bank_r4 (
    .clk(clk),
    .men(bank_men[0][4]),
    .wen(bank_wen[0][4]),
    .ren(bank_ren[0][4]),
    .addr(bank_addr[0][4]),
    .din(bank_din[0][4]),
    .dout(bank_dout[0][4])
  );

  ldc_sram_256x64 u_bank_r5 (
    .clk(clk),
    .men(bank_men[0][5]),
    .wen(bank_wen[0][5]),
    .ren(bank_ren[0][5]),
    .addr(bank_addr[0][5]),
    .din(bank_din[0][5]),
    .dout(bank_dout[0][5])
  );

  ldc_sram_256x64 u_bank_g0 (
    .clk(clk),
    .men(bank_men[1][0]),
    .wen(bank_wen[1][0]),
    .ren(bank_ren[1][0]),
    .addr(bank_addr[1][0]),
    .din(bank_din[1][0]),
    .dout(bank_dout[1][0])
  );

  ldc_sram_256x64 u_bank_g1 (
    .clk(clk),
    .men(bank_men[1][1]),
    .wen(bank_wen[1][1]),
    .ren(bank_ren[1][1]),
    .addr(bank_addr[1][1]),
    .din(bank_din[1][1]),
    .dout(bank_dout[1][1])
  );

  ldc_sram_256x64 u_bank_g2 (
    .clk(clk),
    .men(bank_men[1][2]),
    .wen(bank_wen[1][2]),
    .ren(bank_ren[1][2]),
    .addr(bank_addr[1][2]),
    .din(bank_din[1][2]),
    .dout(bank_dout[1][2])
  );

  ldc_sram_256x64 u_bank_g3 (
    .clk(clk),
    .men(bank_men[1][3]),
    .wen(bank_wen[1][3]),
    .ren(bank_ren[1][3]),
    .addr(bank_addr[1][3]),
    .din(bank_din[1][3]),
    .dout(bank_dout[1][3])
  );

  ldc_sram_256x64 u_bank_g4 (
    .clk(clk),
    .men(bank_men[1][4]),
    .wen(bank_wen[1][4]),
    .ren(bank_ren[1][4]),
    .addr(bank_addr[1][4]),
    .din(bank_din[1][4]),
    .dout(bank_dout[1][4])
  );

  ldc_sram_256x64 u_bank_g5 (
    .clk(clk),
    .men(bank_men[1][5]),
    .wen(bank_wen[1][5]),
    .ren(bank_ren[1][5]),
    .addr(bank_addr[1][5]),
    .din(bank_din[1][5]),
    .dout(bank_dout[1][5])
  );

  ldc_sram_256x64 u_bank_b0 (
    .clk(clk),
    .men(bank_men[2][0]),
    .wen(bank_wen[2][0]),
    .ren(bank_ren[2][0]),
    .addr(bank_addr[2][0]),
    .din(bank_din[2][0]),
    .dout(bank_dout[2][0])
  );

  ldc_sram_256x64 u_bank_b1 (
    .clk(clk),
    .men(bank_men[2][1]),
    .wen(bank_wen[2][1]),
    .ren(bank_ren[2][1]),
    .addr(bank_addr[2][1]),
    .din(bank_din[2][1]),
    .dout(bank_dout[2][1])
  );

  ldc_sram_256x64 u_bank_b2 (
    .clk(clk),
    .men(bank_men[2][2]),
    .wen(bank_wen[2][2]),
    .ren(bank_ren[2][2]),
    .addr(bank_addr[2][2]),
    .din(bank_din[2][2]),
    .dout(bank_dout[2][2])
  );

  ldc_sram_256x64 u_bank_b3 (
    .clk(clk),
    .men(bank_men[2][3]),
    .wen(bank_wen[2][3]),
    .ren(bank_ren[2][3]),
    .addr(bank_addr[2][3]),
    .din(bank_din[2][3]),
    .dout(bank_dout[2][3])
  );

  ldc_sram_256x64 u_bank_b4 (
    .clk(clk),
    .men(bank_men[2][4]),
    .wen(bank_wen[2][4]),
    .ren(bank_ren[2][4]),
    .addr(bank_addr[2][4]),
    .din(bank_din[2][4]),
    .dout(bank_dout[2][4])
  );

  ldc_sram_256x64 u_bank_b5 (
    .clk(clk),
    .men(bank_men[2][5]),
    .wen(bank_wen[2][5]),
    .ren(bank_ren[2][5]),
    .addr(bank_addr[2][5]),
    .din(bank_din[2][5]),
    .dout(bank_dout[2][5])
  );

  // tap selection
  logic [2:0] tap_valid;
  logic [2:0][3:0][3:0][9:0] tap_taps;
  logic [2:0][3:0][11:0] tap_weight_x;
  logic [2:0][3:0][11:0] tap_weight_y;
  logic [2:0][15:0] tap_gain;
  logic [2:0] tap_first;
  logic [2:0] tap_last;

  ldc_tap_select #(
    .PLANE(0),
    .TAPS(TAPS)
  ) u_tap_r (
    .clk(clk),
    .rst_n(unit_rst_n[10]),
    .scan_en(scan_en),
    .bank_dout(bank_dout[0]),
    .window_valid(window_valid[0]),
    .window_row_bank(window_row_bank[0]),
    .window_position(window_position[0]),
    .window_frac_x(window_frac_x[0]),
    .window_frac_y(window_frac_y[0]),
    .window_gain(window_gain[0]),
    .window_first(window_first[0]),
    .window_last(window_last[0]),
    .tap_valid(tap_valid[0]),
    .tap_taps(tap_taps[0]),
    .tap_weight_x(tap_weight_x[0]),
    .tap_weight_y(tap_weight_y[0]),
    .tap_gain(tap_gain[0]),
    .tap_first(tap_first[0]),
    .tap_last(tap_last[0])
  );

  ldc_tap_select #(
    .PLANE(1),
    .TAPS(TAPS)
  ) u_tap_g (
    .clk(clk),
    .rst_n(unit_rst_n[11]),
    .scan_en(scan_en),
    .bank_dout(bank_dout[1]),
    .window_valid(window_valid[1]),
    .window_row_bank(window_row_bank[1]),
    .window_position(window_position[1]),
    .window_frac_x(window_frac_x[1]),
    .window_frac_y(window_frac_y[1]),
    .window_gain(window_gain[1]),
    .window_first(window_first[1]),
    .window_last(window_last[1]),
    .tap_valid(tap_valid[1]),
    .tap_taps(tap_taps[1]),
    .tap_weight_x(tap_weight_x[1]),
    .tap_weight_y(tap_weight_y[1]),
    .tap_gain(tap_gain[1]),
    .tap_first(tap_first[1]),
    .tap_last(tap_last[1])
  );

  ldc_tap_select #(
    .PLANE(2),
    .TAPS(TAPS)
  ) u_tap_b (
    .clk(clk),
    .rst_n(unit_rst_n[12]),
    .scan_en(scan_en),
    .bank_dout(bank_dout[2]),
    .window_valid(window_valid[2]),
    .window_row_bank(window_row_bank[2]),
    .window_position(window_position[2]),
    .window_frac_x(window_frac_x[2]),
    .window_frac_y(window_frac_y[2]),
    .window_gain(window_gain[2]),
    .window_first(window_first[2]),
    .window_last(window_last[2]),
    .tap_valid(tap_valid[2]),
    .tap_taps(tap_taps[2]),
    .tap_weight_x(tap_weight_x[2]),
    .tap_weight_y(tap_weight_y[2]),
    .tap_gain(tap_gain[2]),
    .tap_first(tap_first[2]),
    .tap_last(tap_last[2])
  );

  // filters
  logic [2:0] plane_valid;
  logic [2:0][9:0] plane_pixel;
  logic [2:0] plane_first;
  logic [2:0] plane_last;

  ldc_filter #(
    .TAPS(TAPS)
  ) u_filter_r (
    .clk(clk),
    .rst_n(unit_rst_n[13]),
    .scan_en(scan_en),
    .tap_valid(tap_valid[0]),
    .tap_taps(tap_taps[0]),
    .tap_weight_x(tap_weight_x[0]),
    .tap_weight_y(tap_weight_y[0]),
    .tap_gain(tap_gain[0]),
    .tap_first(tap_first[0]),
    .tap_last(tap_last[0]),
    .plane_valid(plane_valid[0]),
    .plane_pixel(plane_pixel[0]),
    .plane_first(plane_first[0]),
    .plane_last(plane_last[0])
  );

  ldc_filter #(
    .TAPS(TAPS)
  ) u_filter_g (
    .clk(clk),
    .rst_n(unit_rst_n[14]),
    .scan_en(scan_en),
    .tap_valid(tap_valid[1]),
    .tap_taps(tap_taps[1]),
    .tap_weight_x(tap_weight_x[1]),
    .tap_weight_y(tap_weight_y[1]),
    .tap_gain(tap_gain[1]),
    .tap_first(tap_first[1]),
    .tap_last(tap_last[1]),
    .plane_valid(plane_valid[1]),
    .plane_pixel(plane_pixel[1]),
    .plane_first(plane_first[1]),
    .plane_last(plane_last[1])
  );

  ldc_filter #(
    .TAPS(TAPS)
  ) u_filter_b (
    .clk(clk),
    .rst_n(unit_rst_n[15]),
    .scan_en(scan_en),
    .tap_valid(tap_valid[2]),
    .tap_taps(tap_taps[2]),
    .tap_weight_x(tap_weight_x[2]),
    .tap_weight_y(tap_weight_y[2]),
    .tap_gain(tap_gain[2]),
    .tap_first(tap_first[2]),
    .tap_last(tap_last[2]),
    .plane_valid(plane_valid[2]),
    .plane_pixel(plane_pixel[2]),
    .plane_first(plane_first[2]),
    .plane_last(plane_last[2])
  );

  // output stage
  logic east_load;

  ldc_axis_out u_axis_out (
    .clk(clk),
    .rst_n(unit_rst_n[16]),
    .scan_en(scan_en),
    .plane_valid(plane_valid),
    .plane_pixel(plane_pixel),
    .plane_first(plane_first),
    .plane_last(plane_last),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .credit_return(credit_return),
    .east_load(east_load)
  );

  // scan chains are stitched in layout
  assign scan_out = 16'd0;

  // checks
  stream_quiet_in_reset: assert property (
    @(posedge clk)
    !rst_n && $past(!rst_n) && !scan_mode |-> !s_axis_tready && !m_axis_tvalid
  );

  // plane R's gather answers the cache control for all three
  gathers_in_lockstep: assert property (
    @(posedge clk) disable iff (core_rst_n !== 1'b1)
    ticket_take == {3{ticket_take[0]}} && row_start == {3{row_start[0]}} && row_leave == {3{row_leave[0]}}
      && window_valid == {3{window_valid[0]}} && credits_full == {3{credits_full[0]}}
  );

  // The window's pixel is checked only if no core reset came in between, which clears the stages after it.
  east_after_window: assert property (
    @(posedge clk) disable iff (core_rst_n !== 1'b1)
    $past(window_valid[0], 10)
      && $past(core_rst_n, 1) && $past(core_rst_n, 2) && $past(core_rst_n, 3) && $past(core_rst_n, 4)
      && $past(core_rst_n, 5) && $past(core_rst_n, 6) && $past(core_rst_n, 7) && $past(core_rst_n, 8)
      && $past(core_rst_n, 9) && $past(core_rst_n, 10)
      |-> east_load
  );

  east_only_after_window: assert property (
    @(posedge clk) disable iff (core_rst_n !== 1'b1)
    east_load |-> $past(window_valid[0], 10)
  );

endmodule
