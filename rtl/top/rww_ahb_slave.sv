// AHB-Lite slave and fabric registers
`timescale 1ns/1ps

module rww_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        write_error_bit,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        channel_open,
  output logic        channel_write,
  output logic [7:0]  channel_address,
  input  logic        channel_done,
  input  logic        channel_error,
  input  logic [31:0] channel_read_data,
  input  logic        chan_in_reset,
  input  logic        drain_done
);

  localparam logic [31:0] ID_VALUE = 32'h5257_0100;

  // Response states, coded as {wait, error}
  localparam logic [1:0] READY = 2'b00;
  localparam logic [1:0] ERROR_LAST = 2'b01;
  localparam logic [1:0] CHANNEL = 2'b10;
  localparam logic [1:0] ERROR_FIRST = 2'b11;

  logic [1:0] state;
  logic [1:0] state_next;
  logic transfer;
  logic [9:0] word;
  logic is_id;
  logic is_bridge;
  logic is_control;
  logic is_delay;
  logic is_counter;
  logic is_channel;
  logic supported;
  logic fabric_read;
  logic fabric_write;
  logic channel_refused;
  logic reset_error;
  logic fabric_write_pending;
  logic fabric_write_bridge;
  logic bridge_error;
  logic bridge_error_clear;
  logic unused_htrans;

  // Decode the address phase
  // IDLE and BUSY get the zero-wait OKAY response, so htrans[0] is not needed.
  assign unused_htrans = ahb_htrans[0];
  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready && !state[1];
  assign word = ahb_haddr[11:2];
  assign is_id = word == 10'h000;
  assign is_bridge = word == 10'h001;
  assign is_control = word[9:3] == 7'b0001000 && word[2:0] <= 3'd4;
  assign is_delay = word[9:4] == 6'b000101;
  assign is_counter = word[9:6] == 4'b0010;
  assign is_channel = is_control || is_delay || is_counter;
  assign supported = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00 && (is_id || is_bridge || is_channel);
  assign fabric_read = transfer && supported && !is_channel && !ahb_hwrite;
  assign fabric_write = transfer && supported && !is_channel && ahb_hwrite;

  // Refuse a channel access at once while the channel domain is in reset
  // Before the drain time has passed the access waits instead, because the flag may still be settling.
  assign channel_refused = transfer && supported && is_channel && chan_in_reset && drain_done;
  assign reset_error = channel_refused || (state == CHANNEL && channel_error);

  // Select the next response state
  always_comb begin
    state_next = state;
    case (state)
      READY, ERROR_LAST: begin
        if (!transfer) begin
          state_next = READY;
        end else if (!supported || channel_refused) begin
          state_next = ERROR_FIRST;
        end else if (is_channel) begin
          state_next = CHANNEL;
        end else begin
          state_next = READY;
        end
      end
      CHANNEL: begin
        if (channel_error) begin
          state_next = ERROR_FIRST;
        end else if (channel_done) begin
          state_next = READY;
        end
      end
      default: begin
        state_next = ERROR_LAST;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= READY;
    end else begin
      state <= state_next;
    end
  end

  assign ahb_hreadyout = !state[1];
  assign ahb_hresp = state[0];
  assign channel_open = state == CHANNEL;

  // Hold the channel access for the bridge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_write <= 1'b0;
      channel_address <= '0;
    end else if (transfer && is_channel) begin
      channel_write <= ahb_hwrite;
      channel_address <= word[7:0];
    end
  end

  // Write fabric registers in the data phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fabric_write_pending <= 1'b0;
      fabric_write_bridge <= 1'b0;
    end else begin
      fabric_write_pending <= fabric_write;
      fabric_write_bridge <= is_bridge;
    end
  end

  assign bridge_error_clear = fabric_write_pending && fabric_write_bridge && write_error_bit;

  // Keep the bridge error flag
  // A new error in the cycle of a clearing write stays set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_error <= 1'b0;
    end else if (reset_error) begin
      bridge_error <= 1'b1;
    end else if (bridge_error_clear) begin
      bridge_error <= 1'b0;
    end
  end

  // Register the read data
  // A read in the data phase of a clearing write of BRIDGE returns the cleared error bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (fabric_read && is_id) begin
      ahb_hrdata <= ID_VALUE;
    end else if (fabric_read) begin
      ahb_hrdata <= {30'd0, bridge_error && !bridge_error_clear, chan_in_reset};
    end else if (state == CHANNEL && channel_done && !channel_write) begin
      ahb_hrdata <= channel_read_data;
    end
  end

endmodule
