// Mapper and rewrite queue test
`timescale 1ns/1ps

module tb_mapper;

  localparam int MAX_SETS = 400;
  localparam int MAX_EXPECTED = 800;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic wrap_start = 1'b0;
  logic [15:0] track_enable = 16'hFFFF;
  logic [15:0] rep_valid = '0;
  logic [31:0] rep_class = '0;
  logic [255:0] rep_tag = '0;
  logic [15:0] report_valid;
  logic [31:0] report_class;
  logic [255:0] report_tag;
  logic [159:0] report_errors;
  logic [15:0] lock_lost;
  logic [15:0] locked;
  logic [15:0] track_busy;
  logic table_enable;
  logic table_write_enable;
  logic [7:0] table_address;
  logic [31:0] table_write_data;
  logic [31:0] table_write_mask;
  logic [31:0] table_read_data;
  logic request_valid;
  logic [15:0] request_tag;
  logic [15:0] request_mask;
  logic mapper_busy;
  logic rw_req_valid;
  logic rw_req_ready = 1'b1;
  logic [15:0] rw_req_tag;
  logic [15:0] rw_req_mask;
  logic overflow;

  int cycle = 0;
  int errors = 0;
  int report_cycle [16][MAX_SETS];
  logic [1:0] report_code [16][MAX_SETS];
  logic [15:0] set_tag [MAX_SETS];
  int set_last [MAX_SETS];
  logic [15:0] expected_tag [MAX_EXPECTED];
  logic [15:0] expected_mask [MAX_EXPECTED];
  int expected_last [MAX_EXPECTED];
  int expected_count = 0;
  int received_count = 0;
  int presented_count = 0;
  int overflow_count = 0;
  int latency_checked = 0;
  bit check_latency = 1'b0;
  logic last_valid = 1'b0;
  logic last_ready = 1'b0;

  always #5 clk = !clk;

  rww_report_register u_report_register (
    .clk(clk), .rst_n(rst_n),
    .rep_valid(rep_valid), .rep_class(rep_class), .rep_tag(rep_tag), .rep_errors('0),
    .rep_lock_lost('0), .rep_locked('0), .rep_busy('0),
    .report_valid(report_valid), .report_class(report_class), .report_tag(report_tag),
    .report_errors(report_errors), .lock_lost(lock_lost), .locked(locked), .busy(track_busy)
  );

  rww_mapper u_mapper (
    .clk(clk), .rst_n(rst_n), .wrap_start(wrap_start), .track_enable(track_enable),
    .report_valid(report_valid), .report_class(report_class), .report_tag(report_tag),
    .table_enable(table_enable), .table_write_enable(table_write_enable), .table_address(table_address),
    .table_write_data(table_write_data), .table_write_mask(table_write_mask), .table_read_data(table_read_data),
    .request_valid(request_valid), .request_tag(request_tag), .request_mask(request_mask), .busy(mapper_busy)
  );

  rww_table_ram u_status_table (
    .clk(clk), .enable(table_enable), .write_enable(table_write_enable), .address(table_address),
    .write_data(table_write_data), .write_mask(table_write_mask), .read_data(table_read_data)
  );

  rww_rewrite_queue u_rewrite_queue (
    .clk(clk), .rst_n(rst_n), .request_valid(request_valid), .request_tag(request_tag), .request_mask(request_mask),
    .rw_req_valid(rw_req_valid), .rw_req_ready(rw_req_ready), .rw_req_tag(rw_req_tag), .rw_req_mask(rw_req_mask),
    .overflow(overflow)
  );

  // Count cycles and take requests
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (overflow) begin
      overflow_count <= overflow_count + 1;
    end
    if (rst_n && rw_req_valid && rw_req_ready) begin
      if (received_count >= expected_count) begin
        $display("ERROR cycle %0d: request %h/%h with none expected", cycle, rw_req_tag, rw_req_mask);
        errors = errors + 1;
      end else if (rw_req_tag !== expected_tag[received_count] || rw_req_mask !== expected_mask[received_count]) begin
        $display("ERROR cycle %0d: request %0d is %h/%h, expected %h/%h", cycle, received_count,
                 rw_req_tag, rw_req_mask, expected_tag[received_count], expected_mask[received_count]);
        errors = errors + 1;
      end
      received_count <= received_count + 1;
    end
  end

  // Check the latency of every newly presented request
  always @(posedge clk) begin
    #2;
    if (rst_n && rw_req_valid && (!last_valid || last_ready)) begin
      if (check_latency && presented_count < expected_count && cycle - expected_last[presented_count] != 6) begin
        $display("ERROR cycle %0d: request %0d after %0d cycles, expected 6", cycle, presented_count,
                 cycle - expected_last[presented_count]);
        errors = errors + 1;
      end
      if (check_latency) begin
        latency_checked = latency_checked + 1;
      end
      presented_count = presented_count + 1;
    end
    last_valid = rw_req_valid;
    last_ready = rw_req_ready;
  end

  task automatic reset_all();
    rst_n = 1'b0;
    rep_valid = '0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    expected_count = 0;
    received_count = 0;
    presented_count = 0;
    overflow_count = 0;
    last_valid = 1'b0;
    last_ready = 1'b0;
  endtask

  task automatic start_wrap();
    @(posedge clk);
    #1;
    wrap_start = 1'b1;
    @(posedge clk);
    #1;
    wrap_start = 1'b0;
  endtask

  // Plan a wrap: set s of track t reports at period * s + spread_t + jitter
  task automatic plan_wrap(input int sets, input int period, input int spread, input int jitter,
                           input int bad_percent, input logic [15:0] first_tag, input int start);
    int spread_track [16];
    for (int track = 0; track < 16; track++) begin
      spread_track[track] = (spread == 0) ? 0 : $urandom % (spread + 1);
    end
    for (int set = 0; set < sets; set++) begin
      set_tag[set] = first_tag + 16'(set);
      set_last[set] = 0;
      for (int track = 0; track < 16; track++) begin
        report_cycle[track][set] = start + period * set + spread_track[track] + ((jitter == 0) ? 0 : $urandom % (jitter + 1));
        if ($urandom % 100 < bad_percent) begin
          report_code[track][set] = ($urandom % 2 == 0) ? 2'b10 : 2'b11;
        end else begin
          report_code[track][set] = 2'b01;
        end
        if (track_enable[track] && report_cycle[track][set] > set_last[set]) begin
          set_last[set] = report_cycle[track][set];
        end
      end
    end
  endtask

  // Build the expected requests in set order
  task automatic expect_wrap(input int sets);
    for (int set = 0; set < sets; set++) begin
      logic [15:0] mask;
      mask = '0;
      for (int track = 0; track < 16; track++) begin
        mask[track] = track_enable[track] && report_code[track][set][1];
      end
      if (mask != 0) begin
        expected_tag[expected_count] = set_tag[set];
        expected_mask[expected_count] = mask;
        expected_last[expected_count] = set_last[set];
        expected_count = expected_count + 1;
      end
    end
  endtask

  // Drive the planned reports, one cycle each
  // Each track reports its sets in order, so one pointer per track is enough.
  task automatic drive_wrap(input int sets, input int ready_percent, input int end_cycle);
    int next_set [16];
    for (int track = 0; track < 16; track++) begin
      next_set[track] = 0;
    end
    while (cycle < end_cycle) begin
      @(posedge clk);
      #1;
      rep_valid = '0;
      for (int track = 0; track < 16; track++) begin
        if (next_set[track] < sets && report_cycle[track][next_set[track]] == cycle) begin
          rep_valid[track] = 1'b1;
          rep_class[2 * track +: 2] = report_code[track][next_set[track]];
          rep_tag[16 * track +: 16] = set_tag[next_set[track]];
          next_set[track] = next_set[track] + 1;
        end
      end
      rw_req_ready = ($urandom % 100) < ready_percent;
    end
    rep_valid = '0;
  endtask

  task automatic finish_case(input string name, input int overflow_expected);
    rw_req_ready = 1'b1;
    repeat (1000) @(posedge clk);
    if (received_count != expected_count - overflow_expected) begin
      $display("ERROR %s: %0d requests received, expected %0d", name, received_count, expected_count - overflow_expected);
      errors = errors + 1;
    end
    if (overflow_count != overflow_expected) begin
      $display("ERROR %s: %0d overflows, expected %0d", name, overflow_count, overflow_expected);
      errors = errors + 1;
    end
    if (mapper_busy) begin
      $display("ERROR %s: mapper still busy", name);
      errors = errors + 1;
    end
    $display("%s: %0d requests, %0d overflows, %0d latencies checked, errors so far %0d",
             name, received_count, overflow_count, latency_checked, errors);
  endtask

  int seed = 7;

  initial begin
    void'($urandom(seed));

    // Sparse sets, no contention: every request 6 cycles after its last report
    reset_all();
    start_wrap();
    check_latency = 1'b1;
    plan_wrap(40, 120, 0, 60, 8, 16'h00F0, cycle + 10);
    expect_wrap(40);
    drive_wrap(40, 100, cycle + 40 * 120 + 100);
    finish_case("sparse", 0);
    check_latency = 1'b0;

    // Overlapping sets from skewed tracks, some disabled, random ready, tags across 0x0200
    reset_all();
    track_enable = 16'b1011_1111_0111_1110;
    start_wrap();
    plan_wrap(300, 48, 250, 4, 4, 16'h01C0, cycle + 10);
    expect_wrap(300);
    drive_wrap(300, 40, cycle + 300 * 48 + 400);
    finish_case("dense", 0);

    // Second wrap without reset: counts restart at the wrap start
    start_wrap();
    plan_wrap(100, 50, 120, 4, 10, 16'h7F80, cycle + 10);
    expect_wrap(100);
    drive_wrap(100, 70, cycle + 100 * 50 + 400);
    finish_case("second wrap", 0);

    // All requests held back until the queue overflows
    reset_all();
    track_enable = 16'hFFFF;
    start_wrap();
    plan_wrap(300, 6, 0, 0, 100, 16'h0300, cycle + 10);
    expect_wrap(300);
    drive_wrap(300, 0, cycle + 300 * 6 + 100);
    finish_case("overflow", 300 - 257);

    if (errors == 0) begin
      $display("PASS tb_mapper");
    end else begin
      $display("FAIL tb_mapper: %0d errors", errors);
    end
    $finish;
  end

endmodule
