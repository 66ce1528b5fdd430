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

  localparam int SKID_DEPTH = 4;

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] stored_count;
  logic [8:0] occupancy;
  logic read_in_flight;
  logic [31:0] ram_read_data;
  logic [31:0] ram_word;
  logic ram_word_valid;
  logic [31:0] skid_word [SKID_DEPTH];
  logic [1:0] skid_head;
  logic [1:0] skid_tail;
  logic [2:0] skid_count;
  logic [2:0] ahead_count;
  logic skid_push;
  logic [31:0] skid_push_word;
  logic skid_pop;
  logic output_accept;
  logic ram_path_empty;
  logic take_bypass;
  logic queue_full;
  logic write_ram;
  logic read_ram;
  logic dropped;

  // Take a request at the output
  // rw_req_ready is used as it arrives, so the next request loads at the edge that takes this one.
  assign output_accept = !rw_req_valid || rw_req_ready;
  assign skid_pop = output_accept && skid_count != 3'd0;

  // Bypass the SRAM while nothing waits in it
  assign ram_path_empty = stored_count == 9'd0 && !read_in_flight && !ram_word_valid;
  assign take_bypass = request_valid && ram_path_empty && skid_count != SKID_DEPTH[2:0];

  // Drop a request that finds 256 requests waiting behind the output register
  assign occupancy = stored_count + {8'd0, read_in_flight} + {8'd0, ram_word_valid} + {6'd0, skid_count};
  assign queue_full = occupancy == 9'd256;
  assign write_ram = request_valid && !take_bypass && !queue_full;
  assign dropped = request_valid && !take_bypass && queue_full;

  // Read ahead while the skid has room for every word in flight
  // The credit comes from registered counts alone, which keeps rw_req_ready off the macro pins.
  assign ahead_count = skid_count + {2'd0, read_in_flight} + {2'd0, ram_word_valid};
  assign read_ram = stored_count != 9'd0 && ahead_count < SKID_DEPTH[2:0];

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
      ram_word_valid <= 1'b0;
    end else begin
      ram_word <= ram_read_data;
      ram_word_valid <= read_in_flight;
    end
  end

  // Fill the skid from the SRAM or from the bypass
  // Only one of the two can push in a cycle, because the bypass needs an empty SRAM path.
  assign skid_push = ram_word_valid || take_bypass;
  assign skid_push_word = ram_word_valid ? ram_word : {request_tag, request_mask};

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_word[skid_tail] <= skid_push_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head <= '0;
      skid_tail <= '0;
      skid_count <= '0;
    end else begin
      if (skid_push) begin
        skid_tail <= skid_tail + 2'd1;
      end
      if (skid_pop) begin
        skid_head <= skid_head + 2'd1;
      end
      if (skid_push && !skid_pop) begin
        skid_count <= skid_count + 3'd1;
      end else if (skid_pop && !skid_push) begin
        skid_count <= skid_count - 3'd1;
      end
    end
  end

  // Load the output register from the skid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rw_req_valid <= 1'b0;
      rw_req_tag <= '0;
      rw_req_mask <= '0;
    end else if (output_accept) begin
      rw_req_valid <= skid_count != 3'd0;
      if (skid_count != 3'd0) begin
        rw_req_tag <= skid_word[skid_head][31:16];
        rw_req_mask <= skid_word[skid_head][15:0];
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
