// Channel registers and track counters
`timescale 1ns/1ps

module rww_channel_registers #(
  parameter int OFFSETS = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [7:0]   access_address,
  input  logic [31:0]  access_write_data,
  output logic [31:0]  read_data,
  input  logic [15:0]  report_valid,
  input  logic [31:0]  report_class,
  input  logic [159:0] report_errors,
  input  logic [15:0]  lock_lost,
  input  logic [15:0]  locked,
  input  logic         wrap_busy,
  input  logic         rate_active_slow,
  input  logic         overflow,
  output logic         rate_slow,
  output logic [15:0]  track_enable,
  output logic [6:0]   lock_th,
  output logic [6:0]   loss_th,
  output logic [6:0]   follow_th,
  output logic [9:0]   burst_th,
  output logic [9:0]   drop_th,
  output logic [223:0] delay
);

  // Delay bounds of the window plus the drift allowance of 256 moves
  localparam int DELAY_MIN = 128 + OFFSETS + 256;
  localparam int DELAY_MAX = 16256 - OFFSETS - 256;
  localparam logic [13:0] DELAY_LOW = 14'(DELAY_MIN);
  localparam logic [13:0] DELAY_HIGH = 14'(DELAY_MAX);
  localparam logic [13:0] DELAY_RESET = 14'd1024;

  // Word addresses, byte address bits 9:2
  localparam logic [7:0] CTRL_ADDRESS = 8'h40;
  localparam logic [7:0] STATUS_ADDRESS = 8'h41;
  localparam logic [7:0] LOCK_ADDRESS = 8'h42;
  localparam logic [7:0] CLASSIFY_ADDRESS = 8'h43;
  localparam logic [7:0] OVERFLOW_COUNT_ADDRESS = 8'h44;

  logic write_strobe;
  logic overflow_flag;
  logic [15:0] overflow_count;
  logic [13:0] delay_written;
  logic [13:0] delay_clamped;
  logic [15:0][13:0] delay_value;
  logic [15:0][23:0] bit_errors;
  logic [15:0][15:0] bursts;
  logic [15:0][15:0] dropouts;
  logic [15:0][15:0] lock_losses;
  logic [15:0][23:0] counter_value;
  logic read_stage;
  logic [31:0] control_read;
  logic [13:0] delay_read;
  logic [23:0] counter_read;
  logic unused_write_bit;

  assign write_strobe = access_valid && access_write;

  // Bit 15 is reserved in every channel register
  assign unused_write_bit = access_write_data[15];

  // Write CTRL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_slow <= 1'b0;
      track_enable <= 16'hFFFF;
    end else if (write_strobe && access_address == CTRL_ADDRESS) begin
      rate_slow <= access_write_data[0];
      track_enable <= access_write_data[31:16];
    end
  end

  // Write LOCK and CLASSIFY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_th <= 7'd52;
      loss_th <= 7'd24;
      follow_th <= 7'd4;
    end else if (write_strobe && access_address == LOCK_ADDRESS) begin
      lock_th <= access_write_data[6:0];
      loss_th <= access_write_data[14:8];
      follow_th <= access_write_data[22:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_th <= 10'd8;
      drop_th <= 10'd16;
    end else if (write_strobe && access_address == CLASSIFY_ADDRESS) begin
      burst_th <= access_write_data[9:0];
      drop_th <= access_write_data[25:16];
    end
  end

  // Keep the overflow flag and count
  // A new overflow sets the flag even in the cycle of a clearing write, while the count gives way to the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_flag <= 1'b0;
    end else if (overflow) begin
      overflow_flag <= 1'b1;
    end else if (write_strobe && access_address == STATUS_ADDRESS && access_write_data[16]) begin
      overflow_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_count <= '0;
    end else if (write_strobe && access_address == OVERFLOW_COUNT_ADDRESS) begin
      overflow_count <= '0;
    end else if (overflow && overflow_count != 16'hFFFF) begin
      overflow_count <= overflow_count + 16'd1;
    end
  end

  // Clamp a written delay to the window bounds
  assign delay_written = access_write_data[13:0];

  always_comb begin
    if (delay_written < DELAY_LOW) begin
      delay_clamped = DELAY_LOW;
    end else if (delay_written > DELAY_HIGH) begin
      delay_clamped = DELAY_HIGH;
    end else begin
      delay_clamped = delay_written;
    end
  end

  for (genvar track = 0; track < 16; track++) begin : g_track
    logic [1:0] track_class;
    logic [9:0] track_errors;
    logic counted_errors;
    logic [24:0] error_sum;
    logic clear_bit_errors;
    logic clear_bursts;
    logic clear_dropouts;
    logic clear_lock_losses;

    // Write DELAY
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_value[track] <= DELAY_RESET;
      end else if (write_strobe && access_address == 8'h50 + 8'(track)) begin
        delay_value[track] <= delay_clamped;
      end
    end

    assign delay[14 * track +: 14] = delay_value[track];

    // Decode the counter clears
    assign clear_bit_errors = write_strobe && access_address == 8'h80 + 8'(4 * track);
    assign clear_bursts = write_strobe && access_address == 8'h81 + 8'(4 * track);
    assign clear_dropouts = write_strobe && access_address == 8'h82 + 8'(4 * track);
    assign clear_lock_losses = write_strobe && access_address == 8'h83 + 8'(4 * track);

    // Count the reports of the track
    // The error count of a dropout codeword is left out, because not all of its bits were compared.
    assign track_class = report_class[2 * track +: 2];
    assign track_errors = report_errors[10 * track +: 10];
    assign counted_errors = report_valid[track] && (track_class == 2'b01 || track_class == 2'b10);
    assign error_sum = {1'b0, bit_errors[track]} + {15'd0, track_errors};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bit_errors[track] <= '0;
      end else if (clear_bit_errors) begin
        bit_errors[track] <= '0;
      end else if (counted_errors && error_sum[24]) begin
        bit_errors[track] <= 24'hFF_FFFF;
      end else if (counted_errors) begin
        bit_errors[track] <= error_sum[23:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bursts[track] <= '0;
      end else if (clear_bursts) begin
        bursts[track] <= '0;
      end else if (report_valid[track] && track_class == 2'b10 && bursts[track] != 16'hFFFF) begin
        bursts[track] <= bursts[track] + 16'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dropouts[track] <= '0;
      end else if (clear_dropouts) begin
        dropouts[track] <= '0;
      end else if (report_valid[track] && track_class == 2'b11 && dropouts[track] != 16'hFFFF) begin
        dropouts[track] <= dropouts[track] + 16'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lock_losses[track] <= '0;
      end else if (clear_lock_losses) begin
        lock_losses[track] <= '0;
      end else if (lock_lost[track] && lock_losses[track] != 16'hFFFF) begin
        lock_losses[track] <= lock_losses[track] + 16'd1;
      end
    end

    // Select the counter of the track by its offset
    always_comb begin
      case (access_address[1:0])
        2'd0: counter_value[track] = bit_errors[track];
        2'd1: counter_value[track] = {8'd0, bursts[track]};
        2'd2: counter_value[track] = {8'd0, dropouts[track]};
        default: counter_value[track] = {8'd0, lock_losses[track]};
      endcase
    end
  end

  // Read in two stages
  // The first stage selects within each register group and the second between the groups.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_read <= '0;
      delay_read <= '0;
      counter_read <= '0;
    end else if (access_valid) begin
      case (access_address[2:0])
        3'd0: control_read <= {track_enable, 15'd0, rate_slow};
        3'd1: control_read <= {13'd0, rate_active_slow, wrap_busy, overflow_flag, locked};
        3'd2: control_read <= {9'd0, follow_th, 1'b0, loss_th, 1'b0, lock_th};
        3'd3: control_read <= {6'd0, drop_th, 6'd0, burst_th};
        3'd4: control_read <= {16'd0, overflow_count};
        default: control_read <= '0;
      endcase
      delay_read <= delay_value[access_address[3:0]];
      counter_read <= counter_value[access_address[5:2]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
    end else begin
      read_stage <= access_valid && !access_write;
    end
  end

  // Hold the read data for the bridge until the next read
  // The register has no reset. A channel reset can arrive after the acknowledge was raised and
  // before the fabric side has seen it fall, and the fabric side may then still take this word.
  always_ff @(posedge clk) begin
    if (read_stage && access_address[7]) begin
      read_data <= {8'd0, counter_read};
    end else if (read_stage && access_address[4]) begin
      read_data <= {18'd0, delay_read};
    end else if (read_stage) begin
      read_data <= control_read;
    end
  end

endmodule
