// Counts the cycles in which the cache control's stall register stops the window, and the
// window's pixels, and prints both when the simulation ends. Bound into the design by
// scripts/count_stalls.sh only; the bench and the design leave it out.
module ldc_stall_count (
  input logic clk,
  input logic stall,
  input logic window_valid
);

  int unsigned stall_cycles = 0;
  int unsigned window_pixels = 0;

  always @(posedge clk) begin
    if (stall) stall_cycles <= stall_cycles + 1;
    if (window_valid) window_pixels <= window_pixels + 1;
  end

  final $display("STALL COUNT %0d stall cycles, %0d window pixels", stall_cycles, window_pixels);

endmodule

bind ldc_cache_ctrl ldc_stall_count u_stall_count (
  .clk(clk),
  .stall(stall[0]),
  .window_valid(window_valid)
);
