// Glitch-free rate clock mux
`timescale 1ns/1ps

module rww_rate_mux (
  input  logic clk_full,
  input  logic clk_slow,
  input  logic chan_rst_n,
  input  logic select_slow,
  output logic clk_chan,
  output logic active_slow
);

  logic full_reset_n;
  logic slow_reset_n;
  logic select_at_full;
  logic select_at_slow;
  logic full_request;
  logic slow_request;
  logic full_request_sync;
  logic slow_request_sync;
  logic full_enable;
  logic slow_enable;
  logic full_gated_n;
  logic slow_gated_n;

  // Synchronize the channel reset per source
  // scan_mode is tied low because these flops are outside the scan chains and never run on scan_clk.
  rww_reset_sync u_full_reset (
    .clk(clk_full),
    .rst_n_in(chan_rst_n),
    .scan_mode(1'b0),
    .rst_n_out(full_reset_n)
  );

  rww_reset_sync u_slow_reset (
    .clk(clk_slow),
    .rst_n_in(chan_rst_n),
    .scan_mode(1'b0),
    .rst_n_out(slow_reset_n)
  );

  // Register the select on each source
  // A reset turns both copies to clk_full, so clk_chan keeps running on clk_full through a reset.
  // The copy on the idle source samples select_slow asynchronously while the running source holds its request and enable low.
  // At a reset the copy on the running source has half a cycle to settle before its enable flop samples it.
  always_ff @(posedge clk_full) begin
    select_at_full <= select_slow && full_reset_n;
  end

  always_ff @(posedge clk_slow) begin
    select_at_slow <= select_slow && slow_reset_n;
  end

  // Request a source once the other has stopped
  // The handshake flops have no reset, because a reset edge at an enable or at the stage before it could cut a clock phase.
  assign full_request = !select_at_full && !slow_request_sync && !slow_enable;
  assign slow_request = select_at_slow && !full_request_sync && !full_enable;

  // Synchronize each request on its own clock
  rww_sync u_full_sync (
    .clk(clk_full),
    .rst_n(1'b1),
    .data_in(full_request),
    .data_out(full_request_sync)
  );

  rww_sync u_slow_sync (
    .clk(clk_slow),
    .rst_n(1'b1),
    .data_in(slow_request),
    .data_out(slow_request_sync)
  );

  // Change each enable in the low phase
  // A deselected source stops at once, so a request still in its synchronizer never opens the gate.
  always_ff @(negedge clk_full) begin
    full_enable <= full_request_sync && !select_at_full;
  end

  always_ff @(negedge clk_slow) begin
    slow_enable <= slow_request_sync && select_at_slow;
  end

  // Gate each source
  // clk_full goes to pin A of both NAND stages, the pairing with the closest rise and fall delays.
  // clk_slow takes pin B of the merge stage because its half period leaves 2.2 ns to spare.
  rww_clock_nand2 u_full_gate (
    .a(clk_full),
    .b(full_enable),
    .y(full_gated_n)
  );

  rww_clock_nand2 u_slow_gate (
    .a(clk_slow),
    .b(slow_enable),
    .y(slow_gated_n)
  );

  // Merge the gated sources
  rww_clock_nand2 u_out_nand (
    .a(full_gated_n),
    .b(slow_gated_n),
    .y(clk_chan)
  );

  // Report the running source
  rww_sync u_active_sync (
    .clk(clk_chan),
    .rst_n(1'b1),
    .data_in(slow_enable),
    .data_out(active_slow)
  );

endmodule
