// Register bridge, fabric side
`timescale 1ns/1ps

module rww_bridge_ahb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        chan_rst_n,
  input  logic        bridge_armed,
  input  logic        channel_open,
  input  logic        channel_write,
  input  logic [7:0]  channel_address,
  input  logic [31:0] ahb_hwdata,
  output logic        channel_done,
  output logic        channel_error,
  output logic [31:0] channel_read_data,
  output logic        chan_in_reset,
  output logic        drain_done,
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [7:0]  bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_acknowledge,
  input  logic [31:0] bridge_read_data
);

  logic [5:0] drain_count;
  logic chan_reset_stretched_n;
  logic chan_reset_seen_n;
  logic armed_sync;
  logic acknowledge_sync;
  logic raise;

  // Count the drain time after reset
  // The first request waits 32 cycles, so an acknowledge left high by a request cut short has fallen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (!drain_count[5]) begin
      drain_count <= drain_count + 6'd1;
    end
  end

  assign drain_done = drain_count[5];

  // Capture a channel reset pulse on hclk
  // The reset synchronizer sets at once and releases two edges after chan_rst_n rises,
  // so a pulse between two hclk edges is held long enough to be synchronized.
  rww_reset_sync u_chan_reset_capture (
    .clk(clk),
    .rst_n_in(chan_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(chan_reset_stretched_n)
  );

  // Synchronize the channel state and the acknowledge
  // Each resets to the value that keeps the bridge waiting, and the real value is seen two edges later.
  rww_sync #(
    .RESET_VALUE(1'b1)
  ) u_chan_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(chan_reset_stretched_n),
    .data_out(chan_reset_seen_n)
  );

  rww_sync #(
    .RESET_VALUE(1'b1)
  ) u_armed_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(bridge_armed),
    .data_out(armed_sync)
  );

  rww_sync #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(bridge_acknowledge),
    .data_out(acknowledge_sync)
  );

  // Keep the channel reset flag
  // The flag clears once the channel side is out of reset and armed, with the request low.
  // A reset that arrives in the cycle of a clear is caught again through the armed status,
  // which falls at once with the channel reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_in_reset <= 1'b0;
    end else if (!chan_reset_seen_n || !armed_sync) begin
      chan_in_reset <= 1'b1;
    end else if (!bridge_request) begin
      chan_in_reset <= 1'b0;
    end
  end

  // Run the four-phase handshake
  assign raise = channel_open && drain_done && !chan_in_reset && !bridge_request && !acknowledge_sync;
  assign channel_done = channel_open && bridge_request && acknowledge_sync && !chan_in_reset;
  assign channel_error = channel_open && drain_done && chan_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_request <= 1'b0;
    end else if (raise) begin
      bridge_request <= 1'b1;
    end else if (channel_done || channel_error) begin
      bridge_request <= 1'b0;
    end
  end

  // Hold the access stable while the request is high
  // These flops have no reset. The channel side may still capture them two clk_chan edges
  // after hresetn has cleared the request, and a reset clear spread over that edge would
  // give it an access that was never asked for.
  always_ff @(posedge clk) begin
    if (raise) begin
      bridge_write <= channel_write;
      bridge_address <= channel_address;
      bridge_write_data <= ahb_hwdata;
    end
  end

  // Pass the read data, stable while the acknowledge is high
  assign channel_read_data = bridge_read_data;

endmodule
