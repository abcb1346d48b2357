module ldc_regs
  import ldc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_edge_n,

  input  logic        req,
  input  logic [11:0] req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,

  input  logic        in_frame_start,
  input  logic        in_idle,
  input  logic        error_pulse,
  output logic        hold,
  output cfg_t        cfg_in,

  input  logic        out_frame_start,
  input  logic        out_idle,
  output logic        out_frame_avail,
  output cfg_t        cfg_out,

  output logic        grid_req,
  output logic        grid_write,
  output logic [1:0]  grid_plane,
  output logic [7:0]  grid_addr,
  output logic [47:0] grid_wdata,
  input  logic        grid_ack,
  input  logic [47:0] grid_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4C44_0001;

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    GRID = 2'd1,
    DONE = 2'd2,
    LOAD = 2'd3
  } state_t;

  state_t state;
  state_t state_next;
  logic req_sync;
  logic abandoned;
  logic grid_half;
  logic [31:0] staging;
  logic start;
  logic grid_window;
  logic grid_access;
  logic register_space;
  logic [3:0] register_index;
  logic register_write;
  logic staging_write;
  logic [31:0] read_value;
  logic [31:0] read_word;
  logic error;
  logic commit_pending;
  logic commit_write;
  logic error_clear;
  cfg_t programmed;
  cfg_t committed;
  cfg_t entry_in;
  cfg_t entry_out;
  logic pending;

  // request from the bridge
  // The request and everything loaded from the held access take the clock-edge reset,
  // so a core reset never clears the grid address or data halfway through a write.
  ldc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_edge_n),
    .d(req),
    .q(req_sync)
  );

  // access decode
  assign start = state == IDLE && req_sync;
  assign grid_window = req_addr[11] && req_addr[10:9] != 2'd3;
  assign grid_access = grid_window && (req_addr[0] || !req_write);
  assign register_space = req_addr[11:4] == 8'd0;
  assign register_index = req_addr[3:0];
  assign register_write = start && req_write && register_space;
  assign staging_write = start && req_write && grid_window && !req_addr[0];

  // access sequence
  // A request withdrawn during a grid access is finished without an acknowledge,
  // and the next request is taken only after the request was seen low.
  // Reads spend one cycle in LOAD, where ack_rdata is taken from read_word.
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (req_sync) begin
          if (grid_access) begin
            state_next = GRID;
          end else begin
            state_next = req_write ? DONE : LOAD;
          end
        end
      end
      GRID: begin
        if (grid_ack) begin
          if (abandoned || !req_sync) begin
            state_next = IDLE;
          end else begin
            state_next = grid_write ? DONE : LOAD;
          end
        end
      end
      LOAD: begin
        state_next = req_sync ? DONE : IDLE;
      end
      DONE: begin
        if (!req_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_edge_n) begin
      state <= IDLE;
      abandoned <= 1'b0;
    end else begin
      state <= state_next;
      abandoned <= state == GRID && (abandoned || !req_sync);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= state_next == DONE;
    end
  end

  // grid access to the coordinate generator
  always_ff @(posedge clk) begin
    if (!rst_edge_n) begin
      grid_req <= 1'b0;
      grid_write <= 1'b0;
      grid_plane <= 2'd0;
      grid_addr <= 8'd0;
      grid_wdata <= 48'd0;
      grid_half <= 1'b0;
    end else if (start && grid_access) begin
      grid_req <= 1'b1;
      grid_write <= req_write;
      grid_plane <= req_addr[10:9];
      grid_addr <= req_addr[8:1];
      grid_wdata <= {req_wdata[15:0], staging};
      grid_half <= req_addr[0];
    end else if (grid_ack) begin
      grid_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_edge_n) begin
      staging <= 32'd0;
    end else if (staging_write) begin
      staging <= req_wdata;
    end
  end

  // read data, no reset
  always_comb begin
    read_value = 32'd0;
    if (register_space) begin
      case (register_index)
        4'd0: read_value = {31'd0, hold};
        4'd1: read_value = {29'd0, commit_pending, error, in_idle && out_idle};
        4'd3: read_value = BLOCK_ID;
        4'd4: read_value = {5'd0, programmed.frame_height, 5'd0, programmed.frame_width};
        4'd5: read_value = {12'd0, programmed.stripe_overlap, 7'd0, programmed.stripe_width};
        4'd6: read_value = {5'd0, programmed.center_y, 5'd0, programmed.center_x};
        4'd7: read_value = {8'd0, programmed.grid_step_y, 8'd0, programmed.grid_step_x};
        4'd8: read_value = {programmed.grid_recip_y, programmed.grid_recip_x};
        4'd9: read_value = {programmed.k2[0], programmed.k1[0]};
        4'd10: read_value = {programmed.k2[1], programmed.k1[1]};
        4'd11: read_value = {programmed.k2[2], programmed.k1[2]};
        default: read_value = 32'd0;
      endcase
    end
  end

  // The grid word is held in the coordinate generator from grid_ack on, so read_word
  // follows it during GRID and ack_rdata takes it a cycle later, away from grid_ack.
  always_ff @(posedge clk) begin
    if (state == GRID) begin
      read_word <= grid_half ? {16'd0, grid_rdata[47:32]} : grid_rdata[31:0];
    end else begin
      read_word <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      ack_rdata <= read_word;
    end
  end

  // control and status
  assign commit_write = register_write && register_index == 4'd2;
  assign error_clear = register_write && register_index == 4'd1 && req_wdata[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else if (register_write && register_index == 4'd0) begin
      hold <= req_wdata[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else begin
      error <= error_pulse || (error && !error_clear);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= commit_write || (commit_pending && !in_frame_start);
    end
  end

  // programmed set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      programmed <= CFG_RESET;
    end else if (register_write) begin
      case (register_index)
        4'd4: begin
          programmed.frame_width <= req_wdata[10:0];
          programmed.frame_height <= req_wdata[26:16];
        end
        4'd5: begin
          programmed.stripe_width <= req_wdata[8:0];
          programmed.stripe_overlap <= req_wdata[19:16];
        end
        4'd6: begin
          programmed.center_x <= req_wdata[10:0];
          programmed.center_y <= req_wdata[26:16];
        end
        4'd7: begin
          programmed.grid_step_x <= req_wdata[7:0];
          programmed.grid_step_y <= req_wdata[23:16];
        end
        4'd8: begin
          programmed.grid_recip_x <= req_wdata[15:0];
          programmed.grid_recip_y <= req_wdata[31:16];
        end
        4'd9: begin
          programmed.k1[0] <= req_wdata[15:0];
          programmed.k2[0] <= req_wdata[31:16];
        end
        4'd10: begin
          programmed.k1[1] <= req_wdata[15:0];
          programmed.k2[1] <= req_wdata[31:16];
        end
        4'd11: begin
          programmed.k1[2] <= req_wdata[15:0];
          programmed.k2[2] <= req_wdata[31:16];
        end
        default: begin
        end
      endcase
    end
  end

  // committed set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= CFG_RESET;
    end else if (commit_write) begin
      committed <= programmed;
    end
  end

  // configuration queue
  // entry_in belongs to the input frame and entry_out to the output frame. Both hold the same
  // set while the output side has started every frame that the input side has.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_in <= CFG_RESET;
    end else if (in_frame_start && commit_pending) begin
      entry_in <= committed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_out <= CFG_RESET;
    end else if (out_frame_start && pending) begin
      entry_out <= entry_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= in_frame_start || (pending && !out_frame_start);
    end
  end

  assign cfg_in = entry_in;
  assign cfg_out = entry_out;
  assign out_frame_avail = pending;

endmodule
