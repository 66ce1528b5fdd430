// Rewrite queue and request output
`timescale 1ns/1ps

module rww_rewrite_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_valid,
  input  logic [15:0] request_tag,
  input  logic [15:0] request_mask,
  output logic        rw_req_valid,
  input  logic        rw_req_ready,
  output logic [15:0] rw_req_tag,
  output logic [15:0] rw_req_mask,
  output logic        overflow
);

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] stored_count;
  logic [8:0] occupancy;
  logic read_in_flight;
  logic [31:0] ram_read_data;
  logic [31:0] ram_word;
  logic ram_word_valid;
  logic bypass_valid;
  logic [31:0] bypass_word;
  logic output_accept;
  logic bypass_moves;
  logic ram_word_moves;
  logic path_empty;
  logic bypass_free;
  logic take_bypass;
  logic queue_full;
  logic write_ram;
  logic read_ram;
  logic dropped;

  // Take a request at the output
  // rw_req_ready is used as it arrives, so the next request loads at the edge that takes this one.
  assign output_accept = !rw_req_valid || rw_req_ready;
  assign bypass_moves = bypass_valid && output_accept;
  assign ram_word_moves = ram_word_valid && !bypass_valid && output_accept;

  // Bypass the SRAM while nothing waits in it
  // A full bypass register is free only when the output is empty, which keeps rw_req_ready off the macro pins.
  assign path_empty = stored_count == 9'd0 && !read_in_flight && !ram_word_valid;
  assign bypass_free = !bypass_valid || !rw_req_valid;
  assign take_bypass = request_valid && path_empty && bypass_free;

  // Drop a request that finds 256 requests waiting behind the output register
  assign occupancy = stored_count + {8'd0, read_in_flight} + {8'd0, ram_word_valid} + {8'd0, bypass_valid};
  assign queue_full = occupancy == 9'd256;
  assign write_ram = request_valid && !take_bypass && !queue_full;
  assign dropped = request_valid && !take_bypass && queue_full;

  // Read ahead when the word register is sure to be free as the data arrives
  assign read_ram = stored_count != 9'd0 && !read_in_flight && (!ram_word_valid || (!bypass_valid && !rw_req_valid));

  rww_queue_ram u_rewrite_ram (
    .clk(clk),
    .write_enable(write_ram),
    .write_address(write_pointer),
    .write_data({request_tag, request_mask}),
    .read_enable(read_ram),
    .read_address(read_pointer),
    .read_data(ram_read_data)
  );

  // Step the pointers and the stored count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored_count <= '0;
      read_in_flight <= 1'b0;
    end else begin
      read_in_flight <= read_ram;
      if (write_ram) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_ram) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (write_ram && !read_ram) begin
        stored_count <= stored_count + 9'd1;
      end else if (read_ram && !write_ram) begin
        stored_count <= stored_count - 9'd1;
      end
    end
  end

  // Register the read data at the macro pins
  // The macro holds its output between reads, so the register loads every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_word <= '0;
    end else begin
      ram_word <= ram_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_word_valid <= 1'b0;
    end else if (read_in_flight) begin
      ram_word_valid <= 1'b1;
    end else if (ram_word_moves) begin
      ram_word_valid <= 1'b0;
    end
  end

  // Hold the bypassed request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
      bypass_word <= '0;
    end else if (take_bypass) begin
      bypass_valid <= 1'b1;
      bypass_word <= {request_tag, request_mask};
    end else if (bypass_moves) begin
      bypass_valid <= 1'b0;
    end
  end

  // Load the output register, the older request first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rw_req_valid <= 1'b0;
      rw_req_tag <= '0;
      rw_req_mask <= '0;
    end else if (output_accept) begin
      rw_req_valid <= bypass_valid || ram_word_valid;
      if (bypass_valid) begin
        rw_req_tag <= bypass_word[31:16];
        rw_req_mask <= bypass_word[15:0];
      end else if (ram_word_valid) begin
        rw_req_tag <= ram_word[31:16];
        rw_req_mask <= ram_word[15:0];
      end
    end
  end

  // Register the overflow event for the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= dropped;
    end
  end

endmodule
