// Register bridge, channel side
`timescale 1ns/1ps

module rww_bridge_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bridge_request,
  input  logic        bridge_write,
  input  logic [7:0]  bridge_address,
  input  logic [31:0] bridge_write_data,
  output logic        bridge_acknowledge,
  output logic        bridge_armed,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data
);

  logic request_sync;
  logic read_wait;
  logic start;

  // Synchronize the request
  // The reset value counts as a high request, so a request left high across a channel reset is never answered.
  rww_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(bridge_request),
    .data_out(request_sync)
  );

  // Arm once the request has been seen low
  // The fabric side clears its channel reset flag only when it sees this flag, so it never
  // raises a request that this side would take for one left over from before the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_armed <= 1'b0;
    end else if (!request_sync) begin
      bridge_armed <= 1'b1;
    end
  end

  assign start = bridge_armed && request_sync && !access_valid && !read_wait && !bridge_acknowledge;

  // Capture the access
  // The fabric side holds these stable while the request is high, and two edges have passed since it rose.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_write_data <= '0;
    end else if (start) begin
      access_write <= bridge_write;
      access_address <= bridge_address;
      access_write_data <= bridge_write_data;
    end
  end

  // Step through the register access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      read_wait <= 1'b0;
    end else begin
      access_valid <= start;
      read_wait <= access_valid;
    end
  end

  // Acknowledge with the read data and release on a low request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_acknowledge <= 1'b0;
    end else if (read_wait) begin
      bridge_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      bridge_acknowledge <= 1'b0;
    end
  end

endmodule
