// Lysithea-RWW top-level testbench
`timescale 1ns/1ps

module lysithea_rww_tb;

  import rww_reference_pkg::*;
  import rww_stimulus_pkg::*;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_BRIDGE = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h100;
  localparam logic [11:0] ADDR_STATUS = 12'h104;
  localparam logic [11:0] ADDR_LOCK = 12'h108;
  localparam logic [11:0] ADDR_CLASSIFY = 12'h10C;
  localparam logic [11:0] ADDR_OVERFLOW = 12'h110;
  localparam logic [11:0] ADDR_DELAY = 12'h140;
  localparam logic [11:0] ADDR_COUNTERS = 12'h200;
  localparam logic [31:0] ID_VALUE = 32'h5257_0100;
  localparam logic [11:0] UNMAPPED[6] = '{12'h008, 12'h0FC, 12'h114, 12'h13C, 12'h180, 12'h300};

  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;
  localparam int AHB_HUNG = 3;
  localparam int AHB_WAIT_LIMIT = 100;

  localparam int REPLAY_LIMIT = 1 << 18;

  // Throughput window, fixed in channel cycles after the wrap start. It opens once the longest
  // delay of the workload and the acquisition have passed, and closes before the verify side
  // reaches the end of the wrap.
  localparam int THROUGHPUT_LEAD = 2048;
  localparam int THROUGHPUT_CYCLES = 16384;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  localparam real SLOW_PERIOD = 13.02;
  localparam real HCLK_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real FULL_PERIOD_SPEC = 8.68;
  localparam real CHAN_RESET_NS = 8.68;
  localparam real AHB_RESET_NS = 10.0;

  // ports
  logic clk_full;
  logic clk_slow;
  logic hclk;
  logic scan_clk;
  logic chan_rst_n;
  logic hresetn;
  logic [15:0] det_bit;
  logic [15:0] det_valid;
  logic [15:0] det_dropout;
  logic [15:0] fmt_bit;
  logic fmt_valid;
  logic [15:0] fmt_tag;
  logic rw_req_valid;
  logic rw_req_ready;
  logic [15:0] rw_req_tag;
  logic [15:0] rw_req_mask;
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_mode;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  lysithea_rww dut (
    .det_bit(det_bit),
    .det_valid(det_valid),
    .det_dropout(det_dropout),
    .fmt_bit(fmt_bit),
    .fmt_valid(fmt_valid),
    .fmt_tag(fmt_tag),
    .rw_req_valid(rw_req_valid),
    .rw_req_ready(rw_req_ready),
    .rw_req_tag(rw_req_tag),
    .rw_req_mask(rw_req_mask),
    .clk_full(clk_full),
    .clk_slow(clk_slow),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .chan_rst_n(chan_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .hresetn(hresetn),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  // run state
  string test_name;
  string case_list;
  int seed;
  real full_period;
  int failures;
  int notes;
  bit checking;
  bit clocks_on;
  bit bench_slow;
  bit reference_on;
  bit keep_traffic;
  longint cycle;
  rww_random rng;
  rww_random clock_rng;
  rww_reference reference;
  rww_formatter formatter;
  rww_head head;

  // window size of the design, found from the DELAY clamp
  int offsets;
  int nominal;
  int d_min;
  int d_max;

  // register mirror of the channel domain
  logic [31:0] mirror_ctrl;
  logic [31:0] mirror_lock;
  logic [31:0] mirror_classify;
  int mirror_delay[TRACKS];
  bit mirror_overflow;
  int overflow_count;
  bit mirror_bridge_error;
  bit rate_slow_active;

  // request scoreboard
  int ready_mode;
  int ready_ppm;
  longint ready_low_last;
  bit prev_valid;
  bit prev_ready;
  logic [15:0] prev_tag;
  logic [15:0] prev_mask;
  int outstanding;
  int last_serial;
  int requests_taken;
  int requests_dropped;
  longint last_take_cycle;
  int latency_max;
  int latency_measured;
  int latency_last_set_measured;
  logic [15:0] tag_ones;
  logic [15:0] tag_zeros;
  int taken_during_rewrite;
  request_t taken_log[$];
  request_t grace_list[$];
  longint grace_until;
  bit chan_reset_latched;
  bit chan_reset_active;
  int edges_since_release;
  realtime last_full_rise;
  int overflow_ambiguous;
  int queue_bubbles;
  int cut_errors;
  bit dump_stimulus;
  bit scan_clock_on;
  bit scan_resets;

  // throughput window
  int throughput_wrap;
  int window_cycles;
  longint window_first_cycle;
  int window_compared;
  int window_unusable;
  int window_stalled;
  int window_stall_cycles;
  int window_first_set;
  int window_last_set;

  // case replay
  bit replay_active;
  int replay_index;
  int replay_length;
  logic [83:0] replay_stimulus[0:REPLAY_LIMIT-1];

  // bus master state
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    int result;
    int waits;
  } bus_transfer_t;

  bit ahb_abort;
  bit ahb_busy;
  event ahb_address_taken;

  // Report a failed check
  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("BENCH FAIL %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    notes++;
    if (notes <= 40) $display("note: %s", message);
  endfunction

  // Inputs change on the falling edge of the clock that drives the channel, away from every capture edge.
  always @(negedge clk_full) if (clocks_on && !bench_slow) channel_step();
  always @(negedge clk_slow) if (clocks_on && bench_slow) channel_step();

  // Reset pulses in scan shift leave the channel and bus state as it was
  always @(negedge chan_rst_n) begin
    if (!scan_resets) begin
      chan_reset_latched = 1;
      chan_reset_active = 1;
    end
  end

  always @(posedge chan_rst_n) edges_since_release = 0;
  always @(posedge clk_full) begin
    last_full_rise = $realtime;
    if (edges_since_release < 1000000) edges_since_release++;
  end

  always @(negedge hresetn) begin
    if (!scan_resets) begin
      mirror_bridge_error = 0;
      ahb_abort = 1;
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
    end
  end

  // One channel cycle: judge the outputs of the last edge, then drive the next inputs
  function automatic void channel_step();
    bit valid;
    logic [15:0] tag;
    logic [15:0] bits;
    logic [15:0] verify_valid;
    logic [15:0] verify_dropout;
    logic [15:0] verify_bits;
    bit ready;

    cycle++;

    // take a channel reset
    if (chan_reset_latched) begin
      chan_reset_latched = 0;
      grace_list = reference.expected;
      grace_until = cycle + 8;
      reference.reset(cycle);
      last_serial = 0;
      outstanding = 0;
      mirror_reset();
      bench_slow = 0;
      replay_active = 0;
      if (!keep_traffic) begin
        formatter.abort();
        head.abort();
      end
    end

    // Inputs driven now are taken at the next edge, which must be the fifth after the release or later.
    if (chan_reset_active && chan_rst_n && edges_since_release >= 4) chan_reset_active = 0;

    observe_requests();

    // next inputs
    if (replay_active) begin
      logic [83:0] line;
      line = replay_stimulus[replay_index];
      valid = line[80];
      tag = line[79:64];
      bits = line[63:48];
      verify_valid = line[47:32];
      verify_dropout = line[31:16];
      verify_bits = line[15:0];
      replay_index++;
      if (replay_index >= replay_length) replay_active = 0;
    end else begin
      formatter.step(valid, tag, bits);
      if (valid && !fmt_valid) head.start(cycle);
      head.step(cycle, verify_valid, verify_dropout, verify_bits);
    end

    case (ready_mode)
      READY_HIGH: ready = 1;
      READY_LOW: ready = 0;
      default: ready = rng.chance(ready_ppm);
    endcase
    if (!ready) ready_low_last = cycle;

    fmt_valid = valid;
    fmt_tag = tag;
    fmt_bit = bits;
    det_valid = verify_valid;
    det_dropout = verify_dropout;
    det_bit = verify_bits;
    rw_req_ready = ready;
    prev_ready = ready;

    if (dump_stimulus) $display("STIM %0d %021h", cycle, {3'b0, valid, tag, bits, verify_valid, verify_dropout, verify_bits});
    if (reference_on && !chan_reset_active) begin
      reference.step(cycle, valid, tag, bits, verify_valid, verify_dropout, verify_bits);
      mark_new_requests();
      count_throughput(verify_valid, verify_dropout);
    end
    while (reference.problems.size() > 0) fail({"reference: ", reference.problems.pop_front()});
  endfunction

  // Give each new request its place in the queue, or drop it when the queue is full
  function automatic void mark_new_requests();
    int fresh;
    fresh = reference.requests_made - last_serial;
    for (int i = reference.expected.size() - fresh; i < reference.expected.size(); i++) begin
      if (outstanding >= QUEUE_CAPACITY) begin
        reference.expected[i].dropped = 1;
        requests_dropped++;
        if (overflow_count < 16'hFFFF) overflow_count++;
        mirror_overflow = 1;
        if (cycle - ready_low_last < 16 && ready_mode != READY_LOW) overflow_ambiguous++;
      end else begin
        outstanding++;
      end
    end
    last_serial = reference.requests_made;
  endfunction

  // Sort each track's position in a window cycle as compared, not usable at the port, or stalled.
  // The ports show no compare, so the lock and set state of the reference decides it, and the
  // scoreboard holds the design to that state through every request, counter and STATUS read.
  function automatic void count_throughput(logic [15:0] verify_valid, logic [15:0] verify_dropout);
    longint offset;
    bit stalled;
    offset = cycle - reference.wrap_start - THROUGHPUT_LEAD;
    if (!reference.in_wrap || reference.wrap_index != throughput_wrap) return;
    if (offset < 0 || offset >= THROUGHPUT_CYCLES) return;
    if (window_cycles == 0) begin
      window_first_cycle = cycle;
      window_first_set = reference.open_set[0];
      for (int t = 1; t < TRACKS; t++) if (reference.open_set[t] < window_first_set) window_first_set = reference.open_set[t];
    end
    window_cycles++;
    stalled = 0;
    for (int t = 0; t < TRACKS; t++) begin
      if (!verify_valid[t] || verify_dropout[t]) begin
        window_unusable++;
      end else if (reference.active(t, cycle) && reference.locked[t] && reference.open[t]) begin
        window_compared++;
      end else begin
        window_stalled++;
        stalled = 1;
      end
      if (reference.open_set[t] > window_last_set) window_last_set = reference.open_set[t];
    end
    if (stalled) window_stall_cycles++;
  endfunction

  function automatic void observe_requests();
    bit in_grace;
    in_grace = cycle <= grace_until;

    // transfer at the edge just passed; a queued request must be loaded at that same edge
    if (checking && prev_valid && prev_ready) begin
      int next;
      take_request(prev_tag, prev_mask, in_grace);
      next = first_live_request();
      if (!in_grace && !rw_req_valid && next >= 0 && reference.expected[next].last_bit_cycle + 16 < cycle) queue_bubbles++;
    end

    // a held request must not change
    if (checking && prev_valid && !prev_ready && !in_grace && chan_rst_n && !chan_reset_active) begin
      if (!rw_req_valid || rw_req_tag != prev_tag || rw_req_mask != prev_mask)
        fail($sformatf("request {%04h, %04h} changed while rw_req_ready was low", prev_tag, prev_mask));
    end

    // no request while the channel is held in reset
    if (checking && rw_req_valid && !in_grace && chan_reset_active)
      fail("rw_req_valid high while the channel domain is in reset");

    // a new request on the ports
    if (checking && rw_req_valid && !in_grace && (!prev_valid || prev_ready)) request_appeared();

    prev_valid = rw_req_valid;
    prev_tag = rw_req_tag;
    prev_mask = rw_req_mask;
  endfunction

  function automatic int first_live_request();
    for (int i = 0; i < reference.expected.size(); i++) begin
      if (!reference.expected[i].dropped) return i;
    end
    return -1;
  endfunction

  function automatic void request_appeared();
    int index;
    int latency;
    index = first_live_request();
    if (index < 0) begin
      if (reference_judges) fail($sformatf("request {%04h, %04h} on the ports with no completed set behind it", rw_req_tag, rw_req_mask));
      return;
    end
    latency = int'(cycle - reference.expected[index].last_bit_cycle);
    reference.expected[index].appear_cycle = cycle;
    if (latency <= 0) begin
      fail($sformatf("request for set %04h appeared %0d cycles after its last verify bit", reference.expected[index].tag, latency));
      return;
    end
    if (reference.expected[index].settled && !reference.expected[index].contended && !prev_valid
        && ready_low_last < reference.expected[index].last_bit_cycle
        && last_take_cycle < reference.expected[index].last_bit_cycle) begin
      latency_measured++;
      if (reference.expected[index].set_number == reference.boundary_count - 2 && reference.wrap_ended) latency_last_set_measured++;
      if (latency > latency_max) latency_max = latency;
      if (latency > 12)
        fail($sformatf("rewrite latency %0d cycles for set %04h, above 12", latency, reference.expected[index].tag));
    end
  endfunction

  function automatic void take_request(logic [15:0] tag, logic [15:0] mask, bit in_grace);
    request_t item;
    if (in_grace) begin
      while (grace_list.size() > 0 && grace_list[0].dropped) void'(grace_list.pop_front());
      if (grace_list.size() == 0) begin
        fail($sformatf("request {%04h, %04h} taken during the reset with none due", tag, mask));
        return;
      end
      item = grace_list.pop_front();
    end else begin
      while (reference.expected.size() > 0 && reference.expected[0].dropped) void'(reference.expected.pop_front());
      if (reference.expected.size() == 0) begin
        if (reference_judges) fail($sformatf("request {%04h, %04h} taken with none due", tag, mask));
        else note($sformatf("request {%04h, %04h} taken, none in the bench reference", tag, mask));
        dut_requests.push_back({tag, mask});
        return;
      end
      item = reference.expected.pop_front();
      outstanding--;
    end
    requests_taken++;
    last_take_cycle = cycle;
    dut_requests.push_back({tag, mask});
    if (dump_stimulus) $display("REQUEST %0d %04h %04h", cycle, tag, mask);
    if ((tag != item.tag || mask != item.mask) && reference_judges) begin
      fail($sformatf("request {%04h, %04h} taken, {%04h, %04h} expected (set %0d of wrap %0d)",
                     tag, mask, item.tag, item.mask, item.set_number, item.wrap));
    end else if (tag != item.tag || mask != item.mask) begin
      note($sformatf("request {%04h, %04h} taken, the bench reference gives {%04h, %04h}", tag, mask, item.tag, item.mask));
    end
    tag_ones |= tag;
    tag_zeros |= ~tag;
    if (formatter.rewrite_now && formatter.active) taken_during_rewrite++;
    taken_log.push_back(item);
    formatter.request_taken(tag);
  endfunction

  // AHB-Lite single transfer, entered away from a rising edge of hclk; returns at a falling edge
  task automatic ahb_access(input bit write, input logic [31:0] address, input logic [31:0] write_data,
                            input logic [2:0] size, output logic [31:0] read_data, output int result,
                            output int waits);
    bit error_seen;
    result = AHB_OKAY;
    waits = 0;
    read_data = '0;
    if (!hresetn) begin
      result = AHB_ABORTED;
      return;
    end
    ahb_abort = 0;
    ahb_busy = 1;

    // address phase, held until the slave is ready
    ahb_address_phase(write, address, size);
    while (!ahb_hreadyout) begin
      @(negedge hclk);
      waits++;
      if (ahb_abort || waits > AHB_WAIT_LIMIT) begin
        result = ahb_abort ? AHB_ABORTED : AHB_HUNG;
        ahb_idle();
        return;
      end
    end
    @(posedge hclk);
    -> ahb_address_taken;
    @(negedge hclk);
    if (ahb_abort) begin
      result = AHB_ABORTED;
      ahb_idle();
      return;
    end

    // data phase
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    error_seen = 0;
    while (!ahb_hreadyout) begin
      if (ahb_hresp) error_seen = 1;
      @(negedge hclk);
      waits++;
      if (ahb_abort || waits > AHB_WAIT_LIMIT) begin
        result = ahb_abort ? AHB_ABORTED : AHB_HUNG;
        ahb_idle();
        return;
      end
    end
    read_data = ahb_hrdata;
    if (ahb_hresp) begin
      result = AHB_ERROR;
      if (!error_seen) fail($sformatf("error response to %03h without its first cycle", address[11:0]));
    end else if (error_seen) begin
      fail($sformatf("error response to %03h not completed", address[11:0]));
    end
    @(posedge hclk);
    ahb_busy = 0;
    @(negedge hclk);
  endtask

  function automatic void ahb_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_busy = 0;
  endfunction

  function automatic void ahb_address_phase(input bit write, input logic [31:0] address, input logic [2:0] size);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 0;
  endfunction

  function automatic bus_transfer_t bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    bus_transfer_t item;
    item.write = write;
    item.address = address;
    item.data = data;
    item.result = AHB_OKAY;
    item.waits = 0;
    return item;
  endfunction

  // AHB-Lite word transfers back to back, each address phase in the data phase of the one before.
  // A read returns its data in the data field.
  task automatic ahb_pipeline(input bus_transfer_t transfers[$], output bus_transfer_t done[$]);
    int waits;
    bit error_seen;
    done = {};
    if (!hresetn || transfers.size() == 0) begin
      fail("pipelined transfers started in the AHB reset or with none to do");
      return;
    end
    ahb_abort = 0;
    ahb_busy = 1;

    // first address phase
    ahb_address_phase(transfers[0].write, {20'h0, transfers[0].address}, 3'd2);
    waits = 0;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
      waits++;
      if (ahb_abort || waits > AHB_WAIT_LIMIT) begin
        fail("pipelined transfers: bus never ready for the first address phase");
        ahb_idle();
        return;
      end
    end
    @(posedge hclk);
    @(negedge hclk);

    // data phase of each transfer, with the next address phase beside it
    foreach (transfers[i]) begin
      bus_transfer_t item;
      item = transfers[i];
      if (i + 1 < transfers.size()) begin
        ahb_address_phase(transfers[i + 1].write, {20'h0, transfers[i + 1].address}, 3'd2);
      end else begin
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
      end
      ahb_hwdata = item.write ? item.data : 32'h0;
      waits = 0;
      error_seen = 0;
      while (!ahb_hreadyout) begin
        if (ahb_hresp) error_seen = 1;
        @(negedge hclk);
        waits++;
        if (ahb_abort || waits > AHB_WAIT_LIMIT) begin
          item.result = ahb_abort ? AHB_ABORTED : AHB_HUNG;
          item.waits = waits;
          done.push_back(item);
          ahb_idle();
          return;
        end
      end
      item.waits = waits;
      item.result = ahb_hresp ? AHB_ERROR : AHB_OKAY;
      if (!item.write) item.data = ahb_hrdata;
      if (ahb_hresp && !error_seen) fail($sformatf("error response to %03h without its first cycle", item.address));
      if (!ahb_hresp && error_seen) fail($sformatf("error response to %03h not completed", item.address));
      done.push_back(item);
      @(posedge hclk);
      @(negedge hclk);
    end
    ahb_busy = 0;
  endtask

  // Write a register and expect OKAY
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int result;
    int waits;
    ahb_access(1, {20'h0, address}, data, 3'd2, unused, result, waits);
    if (result != AHB_OKAY) fail($sformatf("write %03h = %08h ended with result %0d", address, data, result));
    else mirror_write(address, data);
  endtask

  // Read a register and expect OKAY
  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int result;
    int waits;
    ahb_access(0, {20'h0, address}, '0, 3'd2, data, result, waits);
    if (result != AHB_OKAY) fail($sformatf("read %03h ended with result %0d", address, result));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: %03h reads %08h, %08h expected", what, address, data, expected));
  endtask

  // Keep the mirror and the reference in step with a completed write
  function automatic void mirror_write(logic [11:0] address, logic [31:0] data);
    if (address == ADDR_BRIDGE) begin
      if (data[1]) mirror_bridge_error = 0;
    end else if (address == ADDR_CTRL) begin
      mirror_ctrl = data & 32'hFFFF_0001;
      reference.track_enable = data[31:16];
    end else if (address == ADDR_STATUS) begin
      if (data[16]) mirror_overflow = 0;
    end else if (address == ADDR_LOCK) begin
      mirror_lock = data & 32'h007F_7F7F;
      reference.set_lock_word(data);
    end else if (address == ADDR_CLASSIFY) begin
      mirror_classify = data & 32'h03FF_03FF;
      reference.set_classify_word(data);
    end else if (address == ADDR_OVERFLOW) begin
      overflow_count = 0;
    end else if (address >= ADDR_DELAY && address < ADDR_DELAY + 4 * TRACKS) begin
      int t;
      t = int'(address - ADDR_DELAY) / 4;
      mirror_delay[t] = clamp_delay(data, offsets);
      reference.delay[t] = mirror_delay[t];
      head.delay[t] = mirror_delay[t];
    end else if (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + 16 * TRACKS) begin
      int t;
      t = int'(address - ADDR_COUNTERS) / 16;
      case (address[3:2])
        2'd0: reference.bit_errors[t] = 0;
        2'd1: reference.bursts[t] = 0;
        2'd2: reference.dropouts[t] = 0;
        default: reference.lock_losses[t] = 0;
      endcase
    end
  endfunction

  function automatic void mirror_reset();
    mirror_ctrl = RESET_CTRL;
    mirror_lock = RESET_LOCK;
    mirror_classify = RESET_CLASSIFY;
    for (int t = 0; t < TRACKS; t++) begin
      mirror_delay[t] = RESET_DELAY;
      head.delay[t] = RESET_DELAY;
    end
    mirror_overflow = 0;
    overflow_count = 0;
    rate_slow_active = 0;
  endfunction

  // Expected read value of a channel or bus register, from the mirror and the reference
  function automatic logic [31:0] expected_value(logic [11:0] address);
    if (address == ADDR_ID) return ID_VALUE;
    if (address == ADDR_BRIDGE) return {30'h0, mirror_bridge_error, 1'b0};
    if (address == ADDR_CTRL) return mirror_ctrl;
    if (address == ADDR_LOCK) return mirror_lock;
    if (address == ADDR_CLASSIFY) return mirror_classify;
    if (address == ADDR_OVERFLOW) return 32'(overflow_count);
    if (address >= ADDR_DELAY && address < ADDR_DELAY + 4 * TRACKS) return 32'(mirror_delay[(address - ADDR_DELAY) / 4]);
    if (address >= ADDR_COUNTERS && address < ADDR_COUNTERS + 16 * TRACKS) begin
      int t;
      t = int'(address - ADDR_COUNTERS) / 16;
      case (address[3:2])
        2'd0: return 32'(reference.bit_errors[t]);
        2'd1: return 32'(reference.bursts[t]);
        2'd2: return 32'(reference.dropouts[t]);
        default: return 32'(reference.lock_losses[t]);
      endcase
    end
    return '0;
  endfunction

  // Read STATUS and judge the fields that were stable over the access
  task automatic check_status(input string what);
    logic [31:0] data;
    longint start;
    start = cycle;
    reg_read(ADDR_STATUS, data);
    if (reference.last_lock_change() + 16 < start && data[15:0] !== reference.locked_bits())
      fail($sformatf("%s: STATUS.locked %04h, %04h expected", what, data[15:0], reference.locked_bits()));
    if (reference.busy_change + 32 < start && data[17] !== reference.busy)
      fail($sformatf("%s: STATUS.wrap_busy %0d, %0d expected", what, data[17], reference.busy));
    if (data[16] !== mirror_overflow) fail($sformatf("%s: STATUS.overflow %0d, %0d expected", what, data[16], mirror_overflow));
    if (data[18] !== rate_slow_active) fail($sformatf("%s: STATUS.rate_active_slow %0d, %0d expected", what, data[18], rate_slow_active));
    if (data[31:19] !== '0) fail($sformatf("%s: STATUS unused bits %08h", what, data));
  endtask

  // Compare all 64 counters and the overflow count with the reference
  task automatic check_counters(input string what);
    int mismatches;
    mismatches = 0;
    for (int t = 0; t < TRACKS; t++) begin
      for (int c = 0; c < 4; c++) begin
        logic [11:0] address;
        logic [31:0] data;
        address = ADDR_COUNTERS + 12'(16 * t + 4 * c);
        reg_read(address, data);
        if (dump_stimulus) $display("COUNTER %0d %0d %0d", t, c, data);
        if (data !== expected_value(address)) begin
          mismatches++;
          fail($sformatf("%s: counter %0d of track %0d reads %0d, %0d expected", what, c, t, data, expected_value(address)));
        end
      end
    end
    reg_expect(ADDR_OVERFLOW, 32'(overflow_count), {what, ": OVERFLOW_COUNT"});
    $display("%s: counters checked, %0d differ", what, mismatches);
  endtask

  task automatic wait_cycles(input int count);
    longint target;
    target = cycle + count;
    wait (cycle >= target);
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(negedge hclk);
  endtask

  // Place an asynchronous edge a fraction of a period after a rising edge of hclk
  task automatic after_hclk_edge(input real delta);
    @(posedge hclk);
    #(delta);
  endtask

  task automatic pulse_chan_reset(input real length);
    chan_rst_n = 0;
    #(length);
    chan_rst_n = 1;
  endtask

  task automatic pulse_ahb_reset(input real length);
    hresetn = 0;
    #(length);
    hresetn = 1;
  endtask

  task automatic power_on_reset();
    chan_rst_n = 0;
    hresetn = 0;
    ahb_idle();
    ahb_hwdata = '0;
    ahb_haddr = '0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hmastlock = 0;
    rw_req_ready = 1;
    fmt_valid = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    #(200);
    after_hclk_edge(real'(rng.range(100, 400)) / 100.0);
    hresetn = 1;
    #(real'(rng.range(0, 2000)) / 100.0);
    chan_rst_n = 1;
    wait_hclk(20);
    wait_cycles(20);
    checking = 1;
    $display("reset released, checks on");
    find_offsets();
  endtask

  // The clamp bounds of DELAY follow OFFSETS, so both bounds must name one legal value
  task automatic find_offsets();
    logic [31:0] low;
    logic [31:0] high;
    reg_write(ADDR_DELAY, 32'h0);
    reg_read(ADDR_DELAY, low);
    reg_write(ADDR_DELAY, 32'h3FFF);
    reg_read(ADDR_DELAY, high);
    reg_write(ADDR_DELAY, 32'(RESET_DELAY));
    offsets = int'(low) - smallest_delay(0);
    if (offsets < 24 || offsets > MAX_OFFSETS || offsets % 2 != 0 || largest_delay(offsets) != int'(high)) begin
      fail($sformatf("DELAY clamps to %0d and %0d, which name no legal OFFSETS", low, high));
      offsets = 32;
    end
    nominal = offsets / 2;
    d_min = smallest_delay(offsets);
    d_max = largest_delay(offsets);
    reference.set_offsets(offsets);
    for (int t = 0; t < TRACKS; t++) mirror_delay[t] = RESET_DELAY;
    $display("OFFSETS %0d: delays from %0d to %0d", offsets, d_min, d_max);
  endtask

  // Check the reset values that every run relies on
  task automatic check_reset_values(input string what);
    reg_expect(ADDR_ID, ID_VALUE, what);
    reg_expect(ADDR_CTRL, RESET_CTRL, what);
    reg_expect(ADDR_LOCK, RESET_LOCK, what);
    reg_expect(ADDR_CLASSIFY, RESET_CLASSIFY, what);
    reg_expect(ADDR_OVERFLOW, 32'h0, what);
    for (int t = 0; t < TRACKS; t++) reg_expect(ADDR_DELAY + 12'(4 * t), 32'(RESET_DELAY), what);
    reg_expect(ADDR_COUNTERS + 12'(16 * rng.range(0, 15) + 4 * rng.range(0, 3)), 32'h0, what);
    check_status(what);
  endtask

  // Write the channel configuration between wraps
  task automatic program_delays(input int base_delay, input int spread);
    for (int t = 0; t < TRACKS; t++) reg_write(ADDR_DELAY + 12'(4 * t), 32'(base_delay + rng.range(0, spread)));
  endtask

  function automatic int longest_verify_delay();
    int largest;
    largest = 0;
    for (int t = 0; t < TRACKS; t++) if (mirror_delay[t] + head.offset[t] > largest) largest = mirror_delay[t] + head.offset[t];
    return largest;
  endfunction

  // Start a wrap at the next channel cycle
  task automatic start_wrap(input logic [15:0] first_tag, input int target);
    if (reference.busy) fail("wrap started while the previous one is busy");
    formatter.start(first_tag, target);
    if (dump_stimulus) begin
      $write("CONFIG");
      for (int t = 0; t < TRACKS; t++) $write(" %0d", mirror_delay[t]);
      $display(" %08h %08h %08h", mirror_lock, mirror_classify, mirror_ctrl);
    end
    wait (fmt_valid === 1'b1);
    $display("wrap started at cycle %0d, first tag %04h, %0d bits", cycle, first_tag, target);
  endtask

  // Wait for the end of the wrap and for STATUS.wrap_busy to fall
  task automatic finish_wrap(input string what);
    wait (formatter.ended);
    wait (fmt_valid === 1'b0);
    $display("%s: wrap of %0d bits and %0d sets written, %0d rewrites, ends at cycle %0d",
             what, formatter.length, formatter.set_count, formatter.rewrites_written, cycle);
    wait_channel_idle(what);
  endtask

  // Poll STATUS until wrap_busy falls, and judge when it falls
  task automatic wait_channel_idle(input string what);
    int polls;
    wait_cycles(longest_verify_delay() + 40);
    polls = 0;
    forever begin
      logic [31:0] data;
      longint start;
      start = cycle;
      reg_read(ADDR_STATUS, data);
      if (!data[17]) begin
        if (reference.busy && reference.busy_change < start)
          fail($sformatf("%s: STATUS.wrap_busy fell before every track reported the last set", what));
        break;
      end
      if (!reference.busy && reference.busy_change + 64 < start) begin
        fail($sformatf("%s: STATUS.wrap_busy high %0d cycles after the last report", what, start - reference.busy_change));
        break;
      end
      polls++;
      if (polls > 2000) begin
        fail($sformatf("%s: STATUS.wrap_busy never fell", what));
        break;
      end
    end
    wait_cycles(32);
    $display("%s: channel idle at cycle %0d, %0d requests taken so far", what, cycle, requests_taken);
  endtask

  // Every completed set with a bad track must have been taken once ready allows it
  task automatic check_requests_done(input string what);
    int left;
    left = 0;
    foreach (reference.expected[i]) if (!reference.expected[i].dropped) left++;
    if (left > 0) fail($sformatf("%s: %0d requests never taken, first {%04h, %04h}", what, left,
                                 reference.expected[first_live_request()].tag, reference.expected[first_live_request()].mask));
    if (prev_valid) fail($sformatf("%s: rw_req_valid still high with nothing due", what));
  endtask

  task automatic check_reference_clean(input string what);
    if (reference.outside_compares > 0)
      note($sformatf("%s: %0d locked bits compared outside the written wrap", what, reference.outside_compares));
  endtask

  // Usual impairments of a running channel
  task automatic head_profile(input int errors, input int bursts, input int dropouts, input int gaps, input bit drift);
    for (int t = 0; t < TRACKS; t++) begin
      head.error_ppm[t] = errors;
      head.burst_ppm[t] = bursts;
      head.dropout_ppm[t] = dropouts;
      head.gap_ppm[t] = gaps;
      head.drift_on[t] = drift;
      head.drift_direction[t] = 0;
      head.drift_left[t] = drift ? 1000 : 0;
    end
  endtask

  task automatic head_offsets(input int low, input int high);
    for (int t = 0; t < TRACKS; t++) head.offset[t] = rng.range(low, high);
  endtask

  // Switch the channel rate between wraps
  task automatic switch_rate(input bit slow);
    logic [31:0] data;
    int polls;
    reg_write(ADDR_CTRL, {mirror_ctrl[31:16], 15'h0, slow});
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, data);
      polls++;
    end while (data[18] !== slow && polls < 50);
    if (data[18] !== slow) fail($sformatf("STATUS.rate_active_slow stays %0d after CTRL.rate_slow = %0d", data[18], slow));
    rate_slow_active = slow;
    wait_cycles(4);
    bench_slow = slow;
    wait_cycles(16);
    $display("channel clock now %s", slow ? "clk_slow" : "clk_full");
  endtask

  // Register map, reset values, unused bits, clamps and error responses
  task automatic check_register_map();
    logic [31:0] data;
    int result;
    int waits;

    $display("register map checks");
    check_reset_values("reset values");

    // read-write fields and unused bits
    reg_write(ADDR_LOCK, 32'hFFFF_FFFF);
    reg_expect(ADDR_LOCK, 32'h007F_7F7F, "LOCK fields");
    reg_write(ADDR_CLASSIFY, 32'hFFFF_FFFF);
    reg_expect(ADDR_CLASSIFY, 32'h03FF_03FF, "CLASSIFY fields");
    reg_write(ADDR_CTRL, 32'hA5A5_FFFE);
    reg_expect(ADDR_CTRL, 32'hA5A5_0000, "CTRL fields");

    // delay clamps
    reg_write(ADDR_DELAY, 32'd100);
    reg_expect(ADDR_DELAY, 32'(d_min), "DELAY clamp low");
    reg_write(ADDR_DELAY + 4, 32'h3FFF);
    reg_expect(ADDR_DELAY + 4, 32'(d_max), "DELAY clamp high");
    reg_write(ADDR_DELAY + 8, 32'(d_min));
    reg_expect(ADDR_DELAY + 8, 32'(d_min), "DELAY at low bound");
    reg_write(ADDR_DELAY + 12, 32'(d_max));
    reg_expect(ADDR_DELAY + 12, 32'(d_max), "DELAY at high bound");
    reg_write(ADDR_DELAY + 60, 32'd4321);
    reg_expect(ADDR_DELAY + 60, 32'd4321, "DELAY in range");
    reg_write(ADDR_DELAY + 56, 32'h0000_4000 | 32'(d_min + 7));
    reg_expect(ADDR_DELAY + 56, 32'(d_min + 7), "DELAY with bit 14 set");

    // higher address bits are ignored
    ahb_access(0, 32'hABCD_E108, '0, 3'd2, data, result, waits);
    if (result != AHB_OKAY || data !== mirror_lock) fail($sformatf("LOCK through a high address: result %0d data %08h", result, data));
    if (waits < 1) fail("channel register read answered without a wait state");
    ahb_access(0, 32'h8000_0000, '0, 3'd2, data, result, waits);
    if (result != AHB_OKAY || data !== ID_VALUE || waits != 0)
      fail($sformatf("ID through a high address: result %0d data %08h waits %0d", result, data, waits));

    // unsupported accesses end with an error and change nothing
    ahb_access(1, {20'h0, ADDR_LOCK}, 32'h0001_0101, 3'd0, data, result, waits);
    if (result != AHB_ERROR) fail("byte write to LOCK not answered with an error");
    ahb_access(1, {20'h0, ADDR_LOCK}, 32'h0001_0101, 3'd1, data, result, waits);
    if (result != AHB_ERROR) fail("halfword write to LOCK not answered with an error");
    ahb_access(0, {20'h0, ADDR_CLASSIFY}, '0, 3'd3, data, result, waits);
    if (result != AHB_ERROR) fail("doubleword read not answered with an error");
    ahb_access(1, {20'h0, ADDR_LOCK + 12'd2}, 32'h0001_0101, 3'd2, data, result, waits);
    if (result != AHB_ERROR) fail("unaligned write to LOCK not answered with an error");
    ahb_access(0, {20'h0, ADDR_ID + 12'd1}, '0, 3'd2, data, result, waits);
    if (result != AHB_ERROR) fail("unaligned read of ID not answered with an error");
    foreach (UNMAPPED[i]) begin
      ahb_access(1, {20'h0, UNMAPPED[i]}, 32'hFFFF_FFFF, 3'd2, data, result, waits);
      if (result != AHB_ERROR) fail($sformatf("write to unmapped %03h not answered with an error", UNMAPPED[i]));
      ahb_access(0, {20'h0, UNMAPPED[i]}, '0, 3'd2, data, result, waits);
      if (result != AHB_ERROR) fail($sformatf("read of unmapped %03h not answered with an error", UNMAPPED[i]));
    end
    reg_expect(ADDR_LOCK, 32'h007F_7F7F, "LOCK after refused writes");

    // an unselected transfer is ignored
    ahb_unselected_write(ADDR_CLASSIFY, 32'h0);
    reg_expect(ADDR_CLASSIFY, 32'h03FF_03FF, "CLASSIFY after an unselected write");

    // write-one-to-clear and write-clear registers
    reg_write(ADDR_OVERFLOW, 32'hFFFF_FFFF);
    reg_expect(ADDR_OVERFLOW, 32'h0, "OVERFLOW_COUNT after a write");
    reg_write(ADDR_COUNTERS + 12'h0F4, 32'hFFFF_FFFF);
    reg_expect(ADDR_COUNTERS + 12'h0F4, 32'h0, "BURSTS[15] after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_status("STATUS after a write");
    reg_write(ADDR_BRIDGE, 32'h0000_0002);
    reg_expect(ADDR_BRIDGE, 32'h0, "BRIDGE after a clear");

    // back to the reset values
    reg_write(ADDR_LOCK, RESET_LOCK);
    reg_write(ADDR_CLASSIFY, RESET_CLASSIFY);
    reg_write(ADDR_CTRL, RESET_CTRL);
    for (int t = 0; t < TRACKS; t++) reg_write(ADDR_DELAY + 12'(4 * t), 32'(RESET_DELAY));
  endtask

  task automatic ahb_unselected_write(input logic [11:0] address, input logic [31:0] data);
    ahb_hsel = 0;
    ahb_haddr = {20'h0, address};
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    if (!ahb_hreadyout || ahb_hresp) fail("slave answered an unselected transfer");
    @(posedge hclk);
    @(negedge hclk);
  endtask

  // Report the positions compared in the window, at most one per track and cycle
  function automatic void report_throughput(input int wrap);
    int requested;
    real gbps;
    if (throughput_wrap != wrap || window_cycles != THROUGHPUT_CYCLES) begin
      fail($sformatf("throughput window: %0d of %0d cycles counted in wrap %0d", window_cycles, THROUGHPUT_CYCLES, wrap));
      return;
    end
    requested = 0;
    foreach (taken_log[i]) begin
      if (taken_log[i].wrap == wrap && taken_log[i].set_number >= window_first_set && taken_log[i].set_number <= window_last_set)
        requested++;
    end
    gbps = real'(window_compared) / (real'(THROUGHPUT_CYCLES) * FULL_PERIOD_SPEC);
    $display("throughput window: cycles %0d to %0d, sets %0d to %0d, %0d of them requested and matched at the ports",
             window_first_cycle, window_first_cycle + THROUGHPUT_CYCLES - 1, window_first_set, window_last_set, requested);
    $display("throughput window: %0d track positions, %0d compared, %0d not usable at the port, %0d stalled in %0d cycles",
             TRACKS * THROUGHPUT_CYCLES, window_compared, window_unusable, window_stalled, window_stall_cycles);
    $display("FIGURE verify_gbps %0.4f", gbps);
    $display("FIGURE verify_stall_cycles %0d", window_stall_cycles);
    if (window_stall_cycles > 0)
      fail($sformatf("throughput window: %0d cycles in which a track with a usable bit did not compare it", window_stall_cycles));
  endfunction

  task automatic test_workload();
    $display("test workload: sustained traffic on 16 tracks");
    check_reset_values("after reset");
    program_delays(d_min, 700);
    head_offsets(3 - nominal, nominal - 3);
    head_profile(100, 30, 20, 20, 1);
    head.drift_limit = 8;
    head.idle_noise = 1;
    formatter.rewrites_on = 1;
    reference.clear_statistics();
    throughput_wrap = reference.wrap_index + 1;
    start_wrap(rng.next32(), 24000);
    repeat (5) begin
      wait_cycles(4000);
      check_status("workload");
    end
    finish_wrap("workload");
    check_requests_done("workload");
    check_counters("workload");
    check_status("workload end");
    report_throughput(reference.wrap_index);

    // the traffic must be a locked channel with some bad sets, not a stream of dropouts
    for (int t = 0; t < TRACKS; t++) if (reference.locks[t] == 0) fail($sformatf("workload: track %0d never locked", t));
    $display("workload: %0d of %0d sets requested", requests_taken, reference.boundary_count - 1);
    if (requests_taken * 4 > (reference.boundary_count - 1) * 3) fail("workload: more than three quarters of the sets were requested");
  endtask

  // Request tags come from the boundary FIFO, never from fmt_tag
  task automatic test_tags();
    $display("test tags: rewrites written while sets complete, tags across 256 and 0x8000");
    program_delays(d_min, 200);
    head_offsets(-8, 8);
    head_profile(0, 700, 0, 0, 0);
    formatter.rewrites_on = 1;
    formatter.set_min = 512;
    formatter.set_max = 560;

    start_wrap(16'h7FFB, 10000);
    finish_wrap("tags across 0x8000");
    check_requests_done("tags across 0x8000");
    check_counters("tags across 0x8000");
    if (formatter.rewrites_written < 3) fail($sformatf("only %0d rewrites written in the first wrap", formatter.rewrites_written));

    // tracks 5 and 10 disabled: they are counted but left out of every mask
    reg_write(ADDR_CTRL, 32'hFBDF_0000);
    start_wrap(16'h02FB, 10000);
    finish_wrap("tags across 0x0300");
    check_requests_done("tags across 0x0300");
    check_counters("tags across 0x0300");
    if (formatter.rewrites_written < 3) fail($sformatf("only %0d rewrites written in the second wrap", formatter.rewrites_written));

    $display("tags: %0d requests, %0d taken while a rewrite was written, bits seen high %04h low %04h",
             requests_taken, taken_during_rewrite, tag_ones, tag_zeros);
    if (tag_ones != 16'hFFFF || tag_zeros != 16'hFFFF) fail("not every tag bit was seen at both values");
    if (taken_during_rewrite < 2) fail("too few requests taken while a rewrite was written");
  endtask

  // PHY gaps and flagged dropouts of 1 to 64 positions on locked tracks
  task automatic test_gaps();
    int base;
    $display("test gaps: PHY gaps of 1 to 64 positions keep lock");
    program_delays(d_min, 300);
    head_offsets(-10, 10);
    head_profile(0, 0, 0, 0, 0);
    formatter.set_min = 600;
    formatter.set_max = 700;
    for (int t = 0; t < TRACKS; t++) begin
      for (int g = 0; g < 4; g++) begin
        base = 1300 + 700 * g + rng.range(0, 200);
        head.add_event(t, head.cycle_of(t, base), EVENT_GAP, 4 * t + g + 1, 0);
      end
      head.add_event(t, head.cycle_of(t, 4300 + rng.range(0, 100)), EVENT_DROPOUT, 32 + 2 * t, 0);
      head.add_event(t, head.cycle_of(t, 5000 + rng.range(0, 100)), EVENT_DROPOUT, 64, 0);
    end
    start_wrap(rng.next32(), 6200);
    for (int g = 0; g < 6; g++) begin
      wait_cycles(g == 0 ? d_min + 1500 : 700);
      check_status("gaps");
      if (reference.locked_bits() != 16'hFFFF) fail($sformatf("gaps: reference lost lock, %04h", reference.locked_bits()));
    end
    finish_wrap("gaps");
    check_requests_done("gaps");
    check_counters("gaps");
    for (int t = 0; t < TRACKS; t++) begin
      if (reference.lock_losses[t] != 0) fail($sformatf("gaps: the reference lost lock on track %0d", t));
    end
  endtask

  // Random ready, then a queue filled past its 256 entries
  task automatic test_ready();
    longint drain_start;
    $display("test ready: random rw_req_ready, then overflow");
    program_delays(d_min, 300);
    head_offsets(-8, 8);
    head_profile(100, 200, 50, 50, 0);
    head.dropout_ppm[3] = 20000;
    head.dropout_min = 10;
    formatter.rewrites_on = 1;
    formatter.set_min = 512;
    formatter.set_max = 600;
    ready_mode = READY_RANDOM;
    ready_ppm = 400000;
    start_wrap(rng.next32(), 9000);
    finish_wrap("random ready");
    ready_mode = READY_HIGH;
    wait_cycles(100);
    check_requests_done("random ready");
    check_counters("random ready");

    // Every set of this wrap is requested, because no track ever gets a usable bit.
    for (int t = 0; t < TRACKS; t++) reg_write(ADDR_DELAY + 12'(4 * t), 32'(d_min));
    head_offsets(0, 0);
    head_profile(0, 0, 0, 1000000, 0);
    head.gap_min = 1000;
    head.gap_max = 1000;
    formatter.rewrites_on = 0;
    formatter.set_min = 512;
    formatter.set_max = 512;
    ready_mode = READY_LOW;
    requests_dropped = 0;
    start_wrap(16'h1200, (QUEUE_CAPACITY + 5) * 512);
    finish_wrap("queue overflow");
    $display("overflow: %0d requests dropped at a full queue", requests_dropped);
    if (requests_dropped != 5) fail($sformatf("overflow: %0d requests dropped, 5 planned", requests_dropped));
    check_status("overflow");
    reg_expect(ADDR_OVERFLOW, 32'(overflow_count), "OVERFLOW_COUNT after overflow");
    ready_mode = READY_HIGH;
    drain_start = cycle;
    while (first_live_request() >= 0 && cycle < drain_start + 4 * QUEUE_CAPACITY) wait_cycles(1);
    $display("queue drained in %0d cycles", cycle - drain_start);
    check_requests_done("queue overflow");
    check_counters("queue overflow");
    reg_write(ADDR_STATUS, 32'h0001_0000);
    check_status("overflow cleared");
    reg_write(ADDR_OVERFLOW, 32'h0);
    reg_expect(ADDR_OVERFLOW, 32'h0, "OVERFLOW_COUNT cleared");
    if (overflow_ambiguous > 0) note("an overflow decision fell near a transfer");
  endtask

  // Drift steps inside codewords, long drift and the delay bounds
  task automatic test_drift();
    int first_set;
    $display("test drift: drift steps, 256 moves to each delay bound");
    for (int t = 0; t < TRACKS; t++) reg_write(ADDR_DELAY + 12'(4 * t), 32'd600);
    head_offsets(0, 0);
    head_profile(0, 0, 0, 0, 0);
    formatter.plan_lengths = '{700, 600, 600, 600, 600, 600, 600, 600};
    for (int t = 0; t < 8; t++) head.add_event(t, head.cycle_of(t, 1900 + 300), EVENT_DRIFT, 0, (t % 2 == 0) ? 1 : -1);
    for (int t = 8; t < TRACKS; t++) head.add_event(t, head.cycle_of(t, 3100 + 200), EVENT_BURST_INVERT, 16, 0);
    reference.clear_statistics();
    start_wrap(rng.next32(), 0);
    finish_wrap("drift step and burst");
    check_requests_done("drift step and burst");
    check_counters("drift step and burst");
    for (int t = 0; t < 8; t++) begin
      if (reference.report_class[t][3] != CLASS_CLEAN)
        fail($sformatf("drift step: reference classes set 3 of track %0d as %0d", t, reference.report_class[t][3]));
      if (reference.follows[t] == 0) fail($sformatf("drift step: no follow on track %0d", t));
    end
    for (int t = 8; t < TRACKS; t++) begin
      if (reference.report_class[t][5] != CLASS_BURST)
        fail($sformatf("16-bit burst: reference classes set 5 of track %0d as %0d", t, reference.report_class[t][5]));
    end

    // tracks 0 to 7 drift toward the smallest effective delay, 8 to 15 toward the largest
    reg_write(ADDR_CLASSIFY, 32'h0010_03E8);
    for (int t = 0; t < TRACKS; t++) reg_write(ADDR_DELAY + 12'(4 * t), (t < 8) ? 32'd100 : 32'h3FFF);
    head_profile(0, 0, 0, 0, 0);
    head.drift_min_period = 66;
    head.drift_max_period = 70;
    head.drift_limit = 1000;
    for (int t = 0; t < TRACKS; t++) begin
      head.offset[t] = (t < 8) ? 2 - nominal : nominal - 2;
      head.drift_on[t] = 1;
      head.drift_direction[t] = (t < 8) ? -1 : 1;
      head.drift_left[t] = 400;
    end
    formatter.set_min = 600;
    formatter.set_max = 800;
    reference.clear_statistics();
    start_wrap(rng.next32(), 18800);
    finish_wrap("drift to the bounds");
    check_requests_done("drift to the bounds");
    check_counters("drift to the bounds");
    for (int t = 0; t < TRACKS; t++) begin
      int bound;
      bound = (t < 8) ? DRIFT_MOVES : -DRIFT_MOVES;
      $display("track %0d: %0d forward and %0d backward moves, %0d follows, losses %0d %0d, window stopped at %0d moves",
               t, reference.moves_forward[t], reference.moves_backward[t], reference.follows[t],
               reference.losses_by_rule[t][2], reference.losses_by_rule[t][3], reference.moves_at_bound[t]);
      if (reference.refused_moves[t] == 0 || reference.moves_at_bound[t] != bound) fail($sformatf("track %0d did not reach its delay bound", t));
      if (reference.losses_at_bound[t] != 0) fail($sformatf("track %0d lost lock before its delay bound", t));
      if (reference.lock_losses[t] != 1 || reference.losses_by_rule[t][2] != 1) fail($sformatf("track %0d: one loss by rule 2 expected past the bound", t));
      if ((t < 8 ? reference.moves_forward[t] : reference.moves_backward[t]) < 40) fail($sformatf("track %0d made too few moves", t));
    end

    // Follow on a tie with FOLLOW_TH of 0. The locked offset always ties S_A, and rule 3 must still
    // leave it alone, since it is no jump.
    reg_write(ADDR_LOCK, 32'h0000_1834);
    reg_write(ADDR_CLASSIFY, RESET_CLASSIFY);
    for (int t = 0; t < TRACKS; t++) reg_write(ADDR_DELAY + 12'(4 * t), 32'd600);
    head.clear();
    for (int t = 0; t < TRACKS; t++) begin
      head.add_event(t, head.cycle_of(t, 1500 + 40 * t), EVENT_DRIFT, 0, (t % 2 == 0) ? 1 : -1);
      head.add_event(t, head.cycle_of(t, 2800 + 40 * t), EVENT_DRIFT, 0, (t % 2 == 0) ? -1 : 1);
    end
    formatter.set_min = 512;
    formatter.set_max = 700;
    reference.clear_statistics();
    start_wrap(rng.next32(), 4500);
    finish_wrap("FOLLOW_TH of 0");
    check_requests_done("FOLLOW_TH of 0");
    check_counters("FOLLOW_TH of 0");
    for (int t = 0; t < TRACKS; t++) begin
      if (reference.follows[t] < 2) fail($sformatf("FOLLOW_TH of 0: %0d follows on track %0d", reference.follows[t], t));
      if (reference.losses_by_rule[t][2] + reference.losses_by_rule[t][3] != 0)
        fail($sformatf("FOLLOW_TH of 0: the reference lost lock on track %0d", t));
    end
    reg_write(ADDR_LOCK, RESET_LOCK);
  endtask

  // Acquisition over a set boundary, errors at the start, a gap after a move and the last set of a wrap
  task automatic test_edges();
    $display("test edges: acquisition jumps, gap after a move, last set latency");
    for (int t = 0; t < TRACKS; t++) reg_write(ADDR_DELAY + 12'(4 * t), 32'd640);
    head_profile(0, 0, 0, 0, 0);
    for (int t = 0; t < TRACKS; t++) head.offset[t] = 0;
    head.offset[0] = -10;
    head.offset[1] = -10;
    head.offset[2] = 10;
    head.offset[3] = 10;
    for (int t = 6; t < 12; t++) begin
      head.offset[t] = (t % 2 == 0) ? 4 : -4;
      head.gap_after_move[t] = 1;
    end
    head.add_event(0, head.cycle_of(0, 0), EVENT_GAP, 650, 0);
    head.add_event(1, head.cycle_of(1, 0), EVENT_GAP, 650, 0);
    head.add_event(2, head.cycle_of(2, 0), EVENT_GAP, 640, 0);
    head.add_event(3, head.cycle_of(3, 0), EVENT_GAP, 640, 0);

    // lock exactly at the boundary and one position before it, where the search latency shows
    for (int t = 12; t < 16; t++) begin
      head.offset[t] = 10;
      head.add_event(t, head.cycle_of(t, 0), EVENT_GAP, (t < 14) ? 635 : 634, 0);
    end
    for (int t = 4; t < 6; t++) begin
      for (int e = 0; e < 20; e++) head.add_event(t, head.cycle_of(t, 3 * e), EVENT_ERROR, 1, 0);
    end
    formatter.plan_lengths = '{700, 600, 600, 600, 600, 600, 600, 600};
    reference.clear_statistics();
    start_wrap(rng.next32(), 0);
    finish_wrap("acquisition edges");
    check_requests_done("acquisition edges");
    check_counters("acquisition edges");
    for (int t = 0; t < 4; t++) begin
      $display("track %0d locked first at q = %0d", t, reference.first_lock_q[t]);
    end
    for (int t = 0; t < 2; t++) begin
      if (reference.first_lock_q[t] < 690 || reference.first_lock_q[t] > 699) fail($sformatf("track %0d did not lock just before the boundary", t));
      if (reference.jumps_closing[t] == 0) fail($sformatf("track %0d: the lock jump closed no set", t));
      if (reference.report_class[t][1] != CLASS_DROPOUT) fail($sformatf("track %0d: set opened by the jump not dropout", t));
    end
    for (int t = 2; t < 4; t++) begin
      if (reference.first_lock_q[t] < 700 || reference.first_lock_q[t] > 709) fail($sformatf("track %0d did not lock just after the boundary", t));
    end
    for (int t = 4; t < 6; t++) begin
      if (reference.report_class[t][0] != CLASS_DROPOUT) fail($sformatf("track %0d: first codeword not dropout", t));
    end
    for (int t = 12; t < 16; t++) begin
      if (reference.first_lock_q[t] != ((t < 14) ? 700 : 699)) fail($sformatf("track %0d locked at q = %0d", t, reference.first_lock_q[t]));
      if (reference.report_class[t][1] != CLASS_CLEAN) fail($sformatf("track %0d: set after the lock not clean", t));
    end
    for (int t = 6; t < 12; t++) begin
      if (reference.moves_forward[t] + reference.moves_backward[t] == 0) fail($sformatf("track %0d made no move", t));
      if (reference.lock_losses[t] != 0) fail($sformatf("track %0d lost lock after the gap", t));
    end

    // all tracks alike, so the last set completes without contention
    for (int t = 0; t < TRACKS; t++) reg_write(ADDR_DELAY + 12'(4 * t), 32'd500);
    head.clear();
    formatter.plan_lengths = '{700, 600, 600, 600};
    head.add_event(7, head.cycle_of(7, 2400), EVENT_BURST_INVERT, 16, 0);
    latency_last_set_measured = 0;
    start_wrap(rng.next32(), 0);
    finish_wrap("last set");
    check_requests_done("last set");
    check_counters("last set");
    if (latency_last_set_measured == 0) fail("the latency of the last set of a wrap was not measured");

    // Let a follow move x onto every other set boundary, then put the head back at x - 1.
    // Only the count at x - 1 from the first bit of the set stays low, and BURST_TH of 2 makes
    // any other count a burst.
    reg_write(ADDR_CLASSIFY, 32'h0010_0002);
    for (int t = 0; t < TRACKS; t++) reg_write(ADDR_DELAY + 12'(4 * t), 32'd600);
    head.clear();
    for (int t = 0; t < TRACKS; t++) head.slip_on[t] = 1;
    formatter.set_min = 512;
    formatter.set_max = 560;
    reference.clear_statistics();
    start_wrap(rng.next32(), 10000);
    finish_wrap("follow over a boundary");
    check_requests_done("follow over a boundary");
    check_counters("follow over a boundary");
    for (int t = 0; t < TRACKS; t++) begin
      $display("track %0d: %0d sets opened by a follow, %0d slips planned, %0d skipped", t,
               reference.follow_openings[t], head.slips[t], head.slips_skipped[t]);
      if (head.slips[t] == 0) fail($sformatf("track %0d: no slip at a set boundary", t));
      if (reference.follow_openings[t] != head.slips[t]) fail($sformatf("track %0d: a slip did not open its set by a follow", t));
    end
    head.clear();
    reg_write(ADDR_CLASSIFY, RESET_CLASSIFY);

    window_edges();
  endtask

  // Acquisition at both ends of the offset range, and a track that finishes the wrap alone
  task automatic window_edges();
    int lead_bits;
    $display("window edges: lock at offsets 1 and %0d, last track alone busy", offsets - 1);

    // Track 2 sees its first bits at offset OFFSETS-1, before it is active, and then a gap up to
    // set 1. Those bits are short of LOCK_TH once the first OFFSETS-1 are left out, so set 1 opens
    // unlocked and is a dropout.
    for (int t = 0; t < TRACKS; t++) reg_write(ADDR_DELAY + 12'(4 * t), (t == 1) ? 32'd1200 : 32'd600);
    head.clear();
    head.offset[1] = nominal - 1;
    head.offset[2] = 1 - nominal;
    lead_bits = 62;
    head.add_event(2, head.cycle_of(2, lead_bits), EVENT_GAP, 680 - lead_bits, 0);
    formatter.plan_lengths = '{700, 600, 600, 600};
    reference.clear_statistics();
    start_wrap(rng.next32(), 0);
    wait (formatter.ended);
    wait (fmt_valid === 1'b0);

    // check STATUS while only track 1, with the longest delay, has reports left
    wait_cycles(700);
    for (int t = 0; t < TRACKS; t++) begin
      if (reference.done[t] != (t != 1)) fail($sformatf("window edges: reference track %0d done %0d at the STATUS check", t, reference.done[t]));
    end
    check_status("track 1 alone busy");
    finish_wrap("window edges");
    check_requests_done("window edges");
    check_counters("window edges");
    if (reference.report_class[1][1] != CLASS_CLEAN) fail("window edges: reference classes set 1 of track 1 as not clean");
    if (reference.report_class[2][1] != CLASS_DROPOUT) fail("window edges: reference classes set 1 of track 2 as not dropout");
    if (reference.locks[2] != 1 || reference.losses_by_rule[2][2] + reference.losses_by_rule[2][3] != 0) fail("window edges: track 2 must lock once, after the gap");

    // Lock above the middle of the range with FOLLOW_TH of 0, where the best offset ties S_A
    reg_write(ADDR_LOCK, 32'h0000_1834);
    for (int t = 0; t < TRACKS; t++) reg_write(ADDR_DELAY + 12'(4 * t), 32'd600);
    head.clear();
    head.offset[0] = 4 - nominal;
    formatter.plan_lengths = '{700, 600};
    reference.clear_statistics();
    start_wrap(rng.next32(), 0);
    finish_wrap("high offset, FOLLOW_TH of 0");
    check_requests_done("high offset, FOLLOW_TH of 0");
    check_counters("high offset, FOLLOW_TH of 0");
    if (reference.locks[0] != 1 || reference.losses_by_rule[0][2] + reference.losses_by_rule[0][3] != 0) fail("high offset: track 0 must lock once and keep it");
    if (reference.report_class[0][1] != CLASS_CLEAN) fail("high offset: reference classes set 1 of track 0 as not clean");

    // With FOLLOW_TH of 0 the emptied window ties every score, so a gap of 74 to 80 positions holds
    // two follows with no bit compared while the head steps. Both thresholds at 1023 keep the sets
    // clean, so that their error counts reach the counter.
    reg_write(ADDR_CLASSIFY, 32'h03FF_03FF);
    head.clear();
    for (int g = 0; g < 4; g++) begin
      for (int t = 0; t < TRACKS; t++) begin
        head.add_event(t, head.cycle_of(t, 900 + 600 * g), EVENT_GAP, 74 + 2 * g, 0);
        head.add_event(t, head.cycle_of(t, 910 + 600 * g), EVENT_DRIFT, 0, (g % 2 == 0) ? -3 : -1);
      end
    end
    formatter.plan_lengths = '{700, 600, 600, 600, 600};
    reference.clear_statistics();
    start_wrap(rng.next32(), 0);
    finish_wrap("follows in a gap");
    check_requests_done("follows in a gap");
    check_counters("follows in a gap");
    head.clear();
    reg_write(ADDR_CLASSIFY, RESET_CLASSIFY);
    reg_write(ADDR_LOCK, RESET_LOCK);
  endtask

  // Start an access and cut it with reset pulses a number of hclk edges after its address phase
  task automatic access_with_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input int edges, input real delta, input bit chan, input bit ahb, input real stagger,
                                   output int result, output logic [31:0] read_data, output bit open_at_reset,
                                   output bit ready_at_reset);
    int waits;
    bit pulsed;
    open_at_reset = 0;
    ready_at_reset = 0;
    pulsed = 0;
    fork
      begin
        ahb_access(write, {20'h0, address}, data, 3'd2, read_data, result, waits);
        if (write && result == AHB_OKAY && !pulsed) mirror_write(address, data);
      end
      begin
        @(ahb_address_taken);
        repeat (edges) @(posedge hclk);
        #(delta);
        pulsed = 1;
        open_at_reset = ahb_busy;
        ready_at_reset = ahb_hreadyout;
        fork
          if (chan) pulse_chan_reset(CHAN_RESET_NS);
          if (ahb) begin
            #(stagger);
            pulse_ahb_reset(AHB_RESET_NS);
          end
        join
      end
    join
  endtask

  // Judge an access that a channel reset alone met. An access still waiting for its acknowledge ends
  // with an error; one whose acknowledge came first completes. Right after the address phase no
  // acknowledge can have been raised yet.
  function automatic void judge_chan_cut(input int result, input logic [31:0] data, input logic [31:0] earlier,
                                         input bit write, input bit open_at_reset, input bit ready_at_reset,
                                         input int edges, input string what);
    if (result == AHB_HUNG || result == AHB_ABORTED) begin
      fail($sformatf("%s: access ended with result %0d", what, result));
    end else if (open_at_reset && !ready_at_reset && edges == 0 && result != AHB_ERROR) begin
      fail($sformatf("%s: access cut before its acknowledge was not answered with an error", what));
    end else if (!open_at_reset && result != AHB_OKAY) begin
      fail($sformatf("%s: access that had finished ended with an error", what));
    end else if (result == AHB_OKAY && !write && data !== earlier) begin
      fail($sformatf("%s: read %08h, %08h expected", what, data, earlier));
    end
    if (result == AHB_ERROR) begin
      mirror_bridge_error = 1;
      cut_errors++;
    end
  endfunction

  // Access a channel register as soon as a channel reset ends, then until it answers
  task automatic access_after_chan_reset(input logic [11:0] address, input string what);
    logic [31:0] data;
    int result;
    int waits;
    int tries;
    ahb_access(0, {20'h0, address}, '0, 3'd2, data, result, waits);
    tries = 0;
    while (result == AHB_ERROR && tries < 60) begin
      mirror_bridge_error = 1;
      ahb_access(0, {20'h0, address}, '0, 3'd2, data, result, waits);
      tries++;
    end
    if (result != AHB_OKAY) fail($sformatf("%s: %03h never answered after the channel reset (result %0d)", what, address, result));
    else if (data !== expected_value(address)) fail($sformatf("%s: %03h reads %08h after the channel reset, %08h expected", what, address, data, expected_value(address)));
  endtask

  // Address phases at the first two hclk edges after hresetn rises are ignored: OKAY, a read gives zero
  task automatic access_after_ahb_reset(input bit write, input string what);
    logic [31:0] data;
    int result;
    int waits;
    if (write) begin
      ahb_access(1, {20'h0, ADDR_LOCK}, mirror_lock ^ 32'h0000_0101, 3'd2, data, result, waits);
      if (result != AHB_OKAY) fail($sformatf("%s: write in the first cycle after the AHB reset ended with result %0d", what, result));
    end else begin
      ahb_access(0, {20'h0, ADDR_ID}, '0, 3'd2, data, result, waits);
      if (result != AHB_OKAY || data !== '0)
        fail($sformatf("%s: read in the first cycle after the AHB reset: result %0d data %08h, ignored with zero expected", what, result, data));
    end
  endtask

  task automatic clear_bridge_error(input string what);
    reg_expect(ADDR_BRIDGE, {30'h0, mirror_bridge_error, 1'b0}, what);
    reg_write(ADDR_BRIDGE, 32'h2);
    reg_expect(ADDR_BRIDGE, 32'h0, what);
  endtask

  // Run transfers back to back and judge them in bus order. While the channel domain is held in
  // reset, a channel register answers with an error and sets BRIDGE.error.
  task automatic pipeline_expect(input bus_transfer_t transfers[$], input bit channel_held, input string what);
    bus_transfer_t done[$];
    string listing;
    listing = "";
    foreach (transfers[i]) begin
      if (i > 0) listing = {listing, ", "};
      if (transfers[i].write) listing = {listing, $sformatf("write %03h = %08h", transfers[i].address, transfers[i].data)};
      else listing = {listing, $sformatf("read %03h", transfers[i].address)};
    end
    ahb_pipeline(transfers, done);
    if (done.size() != transfers.size()) begin
      fail($sformatf("%s: pipelined %s stopped after %0d transfers", what, listing, done.size()));
      return;
    end
    foreach (done[i]) begin
      logic [31:0] expected;
      bit channel;
      channel = done[i].address >= ADDR_CTRL;
      if (channel && channel_held) begin
        if (done[i].result != AHB_ERROR) fail($sformatf("%s: %03h answered during a channel reset in pipelined %s", what, done[i].address, listing));
        mirror_bridge_error = 1;
        continue;
      end
      if (done[i].result != AHB_OKAY) begin
        fail($sformatf("%s: %03h ended with result %0d in pipelined %s", what, done[i].address, done[i].result, listing));
        continue;
      end
      if (!channel && done[i].waits != 0)
        fail($sformatf("%s: %03h took %0d wait states in pipelined %s", what, done[i].address, done[i].waits, listing));
      if (done[i].write) begin
        mirror_write(done[i].address, done[i].data);
      end else begin
        expected = expected_value(done[i].address);
        if (done[i].address == ADDR_BRIDGE) expected[0] = channel_held;
        if (done[i].data !== expected)
          fail($sformatf("%s: %03h reads %08h, %08h expected, in pipelined %s", what, done[i].address, done[i].data, expected, listing));
      end
    end
  endtask

  // Hold the channel domain in reset, or release it and wait until a channel register answers
  task automatic hold_channel_reset(input bit hold, input string what);
    if (hold) begin
      after_hclk_edge(2.0);
      chan_rst_n = 0;
      wait_hclk(rng.range(4, 12));
    end else begin
      chan_rst_n = 1;
      access_after_chan_reset(ADDR_LOCK, what);
    end
  endtask

  // Reads pipelined behind writes of ID and BRIDGE, in a channel reset and after it
  task automatic pipelined_bus_registers(input int tries);
    $display("pipelined transfers on ID and BRIDGE, %0d tries", tries);
    for (int i = 0; i < tries; i++) begin
      string what;
      what = $sformatf("pipelined try %0d", i);

      // clear and set BRIDGE.error in bus order while the channel domain is in reset
      hold_channel_reset(1, what);
      pipeline_expect({bus_transfer(1, ADDR_BRIDGE, 32'h2), bus_transfer(0, ADDR_LOCK, 0), bus_transfer(0, ADDR_BRIDGE, 0)}, 1, what);
      pipeline_expect({bus_transfer(0, ADDR_CTRL, 0), bus_transfer(1, ADDR_BRIDGE, rng.next32() | 32'h2), bus_transfer(0, ADDR_BRIDGE, 0)}, 1, what);
      pipeline_expect({bus_transfer(0, ADDR_LOCK, 0), bus_transfer(0, ADDR_BRIDGE, 0)}, 1, what);
      hold_channel_reset(0, what);
      reg_expect(ADDR_BRIDGE, 32'h2, {what, ": BRIDGE after the channel reset"});

      // writes that leave every bus register as it is
      wait_hclk(rng.range(0, 6));
      pipeline_expect({bus_transfer(1, ADDR_BRIDGE, 32'h0), bus_transfer(0, ADDR_BRIDGE, 0)}, 0, what);
      pipeline_expect({bus_transfer(1, ADDR_BRIDGE, rng.next32() & ~32'h2), bus_transfer(0, ADDR_BRIDGE, 0)}, 0, what);
      pipeline_expect({bus_transfer(1, ADDR_ID, rng.next32()), bus_transfer(0, ADDR_ID, 0)}, 0, what);
      pipeline_expect({bus_transfer(1, ADDR_ID, rng.next32()), bus_transfer(0, ADDR_BRIDGE, 0)}, 0, what);
      pipeline_expect({bus_transfer(0, ADDR_BRIDGE, 0), bus_transfer(0, ADDR_ID, 0), bus_transfer(0, ADDR_BRIDGE, 0)}, 0, what);

      // clearing write with the read of BRIDGE in its data phase
      wait_hclk(rng.range(0, 9));
      pipeline_expect({bus_transfer(1, ADDR_BRIDGE, 32'h2), bus_transfer(0, ADDR_BRIDGE, 0)}, 0, what);
      reg_expect(ADDR_BRIDGE, 32'h0, {what, ": BRIDGE after the clear"});

      // clearing write with the read of BRIDGE one transfer later
      hold_channel_reset(1, what);
      pipeline_expect({bus_transfer(0, ADDR_LOCK, 0), bus_transfer(0, ADDR_BRIDGE, 0)}, 1, what);
      hold_channel_reset(0, what);
      wait_hclk(rng.range(0, 9));
      pipeline_expect({bus_transfer(1, ADDR_BRIDGE, rng.next32() | 32'h2), bus_transfer(0, ADDR_ID, 0), bus_transfer(0, ADDR_BRIDGE, 0)}, 0, what);
      pipeline_expect({bus_transfer(1, ADDR_BRIDGE, 32'h2), bus_transfer(0, ADDR_BRIDGE, 0), bus_transfer(1, ADDR_ID, 0), bus_transfer(0, ADDR_ID, 0)}, 0, what);
    end
    $display("pipelined transfers: %0d tries done", tries);
  endtask

  // Keep the formatter writing one long set through resets, with the reference set aside
  task automatic traffic_through_resets(input bit on);
    if (on) begin
      keep_traffic = 1;
      reference_on = 0;
      head.idle_noise = 1;
      head_profile(1000, 0, 0, 0, 0);
      formatter.rewrites_on = 0;
      formatter.set_min = 1 << 20;
      formatter.set_max = 1 << 20;
      formatter.start(rng.next32(), 1 << 30);
      wait_cycles(8);
    end else begin
      formatter.abort();
      wait_cycles(8);
      keep_traffic = 0;
      after_hclk_edge(1.0);
      pulse_chan_reset(CHAN_RESET_NS);
      wait_cycles(16);
      reference_on = 1;
      formatter.set_min = 512;
      formatter.set_max = 900;
      head.idle_noise = 0;
      access_after_chan_reset(ADDR_CTRL, "after the traffic");
      clear_bridge_error("after the traffic");
    end
  endtask

  task automatic measure_waits(input logic [11:0] address, output int waits);
    logic [31:0] data;
    int result;
    ahb_access(0, {20'h0, address}, '0, 3'd2, data, result, waits);
    if (result != AHB_OKAY) fail($sformatf("read %03h ended with result %0d", address, result));
    $display("a read of %03h takes %0d wait states", address, waits);
  endtask

  // A short wrap with every check, to show that the channel still works
  task automatic checked_wrap(input string what, input int bits);
    head_offsets(-8, 8);
    head_profile(100, 150, 50, 50, 0);
    head.idle_noise = 0;
    formatter.rewrites_on = 1;
    formatter.set_min = 512;
    formatter.set_max = 900;
    start_wrap(rng.next32(), bits);
    finish_wrap(what);
    check_requests_done(what);
    check_counters(what);
    check_status(what);
  endtask

  task automatic test_chan_reset();
    int waits;
    int result;
    logic [31:0] data;
    logic [31:0] earlier;
    bit open_at_reset;
    bit ready_at_reset;
    $display("test chan_reset: channel reset alone at its minimum length");

    // minimum pulse in mid-traffic
    reg_write(ADDR_LOCK, 32'h0005_1A34);
    reg_write(ADDR_CLASSIFY, 32'h0012_000A);
    program_delays(d_min, 300);
    head_offsets(-8, 8);
    head_profile(100, 150, 50, 50, 0);
    formatter.rewrites_on = 1;
    start_wrap(rng.next32(), 12000);
    wait_cycles(d_min + 3000 + rng.range(0, 800));
    #(real'(rng.range(0, 867)) / 100.0);
    $display("channel reset in mid-traffic at cycle %0d, %0d requests taken", cycle, requests_taken);
    pulse_chan_reset(CHAN_RESET_NS);
    access_after_chan_reset(ADDR_LOCK, "mid-traffic");
    clear_bridge_error("mid-traffic");
    check_reset_values("after a channel reset in mid-traffic");
    checked_wrap("after the channel reset", 5000);

    // a wrap whose first cycle is the first edge at which the channel takes data after a reset
    after_hclk_edge(3.1);
    pulse_chan_reset(CHAN_RESET_NS);
    if ($realtime - last_full_rise < 0.1 || last_full_rise + full_period - $realtime < 0.1) begin
      note("channel reset released next to a clk_full edge, wrap started later");
      wait_cycles(20);
    end else begin
      wait (edges_since_release >= 4);
    end
    head_offsets(-8, 8);
    head_profile(100, 150, 50, 50, 0);
    start_wrap(rng.next32(), 4000);
    finish_wrap("wrap from the first cycle after a reset");
    check_requests_done("wrap from the first cycle after a reset");
    check_counters("wrap from the first cycle after a reset");
    access_after_chan_reset(ADDR_CTRL, "after the wrap");
    clear_bridge_error("after the wrap");

    // an access in the first hclk cycle after the pulse
    for (int i = 0; i < 4; i++) begin
      after_hclk_edge(0.3 + 0.25 * i);
      pulse_chan_reset(CHAN_RESET_NS);
      access_after_chan_reset(ADDR_CTRL, "first cycle after the channel reset");
    end
    clear_bridge_error("first cycle after the channel reset");

    // a long reset is seen in BRIDGE, and channel registers answer with an error
    after_hclk_edge(2.0);
    chan_rst_n = 0;
    wait_hclk(20);
    reg_expect(ADDR_BRIDGE, {30'h0, mirror_bridge_error, 1'b1}, "BRIDGE during a channel reset");
    ahb_access(0, {20'h0, ADDR_LOCK}, '0, 3'd2, data, result, waits);
    if (result != AHB_ERROR) fail("channel register answered during a channel reset");
    else mirror_bridge_error = 1;
    reg_expect(ADDR_ID, ID_VALUE, "ID during a channel reset");
    chan_rst_n = 1;
    access_after_chan_reset(ADDR_CTRL, "after a long channel reset");
    clear_bridge_error("after a long channel reset");
    pipelined_bus_registers(20);

    // a pulse in each cycle of a bridge transfer, under traffic
    traffic_through_resets(1);
    measure_waits(ADDR_LOCK, waits);
    for (int edges = 0; edges <= waits + 2; edges++) begin
      for (int phase = 0; phase < 2; phase++) begin
        bit write;
        logic [11:0] address;
        logic [31:0] value;
        write = (phase == 1);
        address = write ? ADDR_CLASSIFY : ADDR_LOCK;
        value = 32'h0005_1A00 | 32'(rng.range(50, 60));
        reg_write(ADDR_LOCK, value);
        earlier = expected_value(address);
        access_with_reset(write, address, 32'h0001_0010, edges, (phase == 0) ? 0.7 : 5.9, 1, 0, 0.0,
                          result, data, open_at_reset, ready_at_reset);
        judge_chan_cut(result, data, earlier, write, open_at_reset, ready_at_reset, edges,
                       $sformatf("channel reset %0d edges into a %s", edges, write ? "write" : "read"));
        access_after_chan_reset(ADDR_LOCK, "after a cut transfer");
        access_after_chan_reset(address, "after a cut transfer");
      end
    end
    clear_bridge_error("after the transfer sweep");
    if (cut_errors == 0) fail("no access cut by a channel reset ended with an error");
    traffic_through_resets(0);
    check_reset_values("after the transfer sweep");
    checked_wrap("after the transfer sweep", 5000);
  endtask

  task automatic test_ahb_reset();
    int waits;
    int result;
    logic [31:0] data;
    logic [31:0] old_value;
    bit open_at_reset;
    bit ready_at_reset;
    $display("test ahb_reset: AHB reset alone at its minimum length");
    check_register_map();

    // pulses under a checked wrap: the channel keeps its configuration and its work
    reg_write(ADDR_LOCK, 32'h0005_1A34);
    reg_write(ADDR_CLASSIFY, 32'h0012_000A);
    program_delays(d_min, 500);
    head_offsets(-8, 8);
    head_profile(100, 150, 50, 50, 0);
    formatter.rewrites_on = 1;
    start_wrap(rng.next32(), 16000);
    wait_cycles(d_min + 1000);
    measure_waits(ADDR_CLASSIFY, waits);
    for (int edges = 0; edges <= waits + 2; edges++) begin
      for (int phase = 0; phase < 2; phase++) begin
        access_with_reset(0, ADDR_CLASSIFY, '0, edges, (phase == 0) ? 1.3 : 6.3, 0, 1, 0.0,
                          result, data, open_at_reset, ready_at_reset);
        if (result == AHB_OKAY && data !== mirror_classify) fail($sformatf("read before the AHB reset returned %08h", data));
        if (result == AHB_ERROR || result == AHB_HUNG) fail($sformatf("access cut by the AHB reset ended with result %0d", result));
        access_after_ahb_reset(phase == 1, "AHB reset under traffic");
        ahb_access(0, {20'h0, ADDR_ID}, '0, 3'd2, data, result, waits);
        if (result != AHB_OKAY || data !== ID_VALUE || waits != 0)
          fail($sformatf("ID after the AHB reset: result %0d data %08h, %0d wait states", result, data, waits));
        ahb_access(0, {20'h0, ADDR_LOCK}, '0, 3'd2, data, result, waits);
        if (result != AHB_OKAY || data !== mirror_lock)
          fail($sformatf("LOCK after the AHB reset: result %0d data %08h, %08h expected", result, data, mirror_lock));
      end
    end
    reg_expect(ADDR_BRIDGE, 32'h0, "BRIDGE after the AHB resets");
    finish_wrap("AHB resets under traffic");
    check_requests_done("AHB resets under traffic");
    check_counters("AHB resets under traffic");

    // stale acknowledge: the channel side serves at clk_slow when the AHB side is reset
    switch_rate(1);
    measure_waits(ADDR_CLASSIFY, waits);
    for (int edges = 0; edges <= waits + 2; edges++) begin
      for (int phase = 0; phase < 3; phase++) begin
        access_with_reset(0, ADDR_CLASSIFY, '0, edges, 1.1 + 3.0 * phase, 0, 1, 0.0,
                          result, data, open_at_reset, ready_at_reset);
        access_after_ahb_reset(phase == 2, "stale acknowledge");
        ahb_access(0, {20'h0, ADDR_LOCK}, '0, 3'd2, data, result, waits);
        if (result != AHB_OKAY || data !== mirror_lock)
          fail($sformatf("stale acknowledge: LOCK reads %08h (result %0d) after a cut read of CLASSIFY", data, result));
      end
    end

    // a write cut by the AHB reset is done or not, and nothing else changes
    for (int edges = 0; edges <= waits + 2; edges++) begin
      logic [31:0] value;
      value = 32'(rng.range(d_min, 3000));
      old_value = expected_value(ADDR_DELAY + 12);
      access_with_reset(1, ADDR_DELAY + 12, value, edges, 2.2, 0, 1, 0.0, result, data, open_at_reset, ready_at_reset);
      access_after_ahb_reset(0, "cut write");
      reg_read(ADDR_DELAY + 12, data);
      if (data !== old_value && data !== value) fail($sformatf("DELAY[3] reads %0d after a cut write, %0d or %0d expected", data, old_value, value));
      else mirror_write(ADDR_DELAY + 12, data);
      reg_expect(ADDR_LOCK, mirror_lock, "LOCK after a cut write");
    end
    switch_rate(0);
    checked_wrap("after the AHB resets", 5000);
  endtask

  // Write a random configuration that every register can hold
  task automatic random_config();
    reg_write(ADDR_LOCK, {9'h0, 7'(rng.range(3, 6)), 1'b0, 7'(rng.range(16, 40)), 1'b0, 7'(rng.range(48, 60))});
    reg_write(ADDR_CLASSIFY, {6'h0, 10'(rng.range(8, 40)), 6'h0, 10'(rng.range(4, 40))});
    reg_write(ADDR_CTRL, {16'(rng.next32() | 32'h0101), 16'h0});
    for (int t = 0; t < TRACKS; t++) reg_write(ADDR_DELAY + 12'(4 * t), 32'(rng.range(0, 16383)));
  endtask

  // Toggle scan_clk at 25 MHz while scan_clock_on is set, stopping low
  task automatic scan_clock_run();
    while (scan_clock_on) begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 0;
    end
  endtask

  // Pulse both resets in scan shift, with every clock tree on scan_clk
  task automatic resets_in_scan_shift();
    $display("scan shift: chan_rst_n and hresetn pulses with scan_mode high");
    scan_resets = 1;

    // Enter at a falling edge of clk_full while scan_clk is low, so the test mux makes no edge
    @(negedge clk_full);
    scan_mode = 1;
    scan_clock_on = 1;
    fork
      scan_clock_run();
    join_none
    repeat (8) @(posedge scan_clk);
    #(5.0);
    fork
      pulse_chan_reset(CHAN_RESET_NS);
      pulse_ahb_reset(AHB_RESET_NS);
    join

    // Leave scan shift on the third scan_clk edge after the release. A reset synchronizer is free
    // again after two edges, and a reset that had reached the branch pipeline would still be held.
    repeat (3) @(posedge scan_clk);
    scan_clock_on = 0;
    @(negedge scan_clk);
    @(negedge clk_full);
    scan_mode = 0;
    wait_cycles(8);
    scan_resets = 0;
    $display("scan shift left at cycle %0d", cycle);
  endtask

  task automatic test_both_resets();
    int waits;
    int result;
    logic [31:0] data;
    logic [31:0] earlier;
    logic [11:0] address;
    logic [31:0] value;
    bit write;
    bit open_at_reset;
    bit ready_at_reset;
    string names[4] = '{"channel reset", "AHB reset", "both resets", "both resets, staggered"};
    $display("test both_resets: resets alone and together from a random state");
    traffic_through_resets(1);
    for (int mode = 0; mode < 4; mode++) begin
      bit chan;
      bit ahb;
      chan = (mode != 1);
      ahb = (mode != 0);
      random_config();
      measure_waits(ADDR_LOCK, waits);
      for (int edges = 0; edges <= waits + 2; edges++) begin
        string what;
        what = $sformatf("%s %0d edges into a transfer", names[mode], edges);
        write = rng.chance(500000);
        case (rng.range(0, 3))
          0: address = ADDR_LOCK;
          1: address = ADDR_CLASSIFY;
          2: address = ADDR_CTRL;
          default: address = ADDR_DELAY + 12'(4 * rng.range(0, 15));
        endcase
        value = (address == ADDR_CTRL) ? {16'(rng.next32() | 32'h0101), 16'h0} : rng.next32();
        earlier = expected_value(address);
        access_with_reset(write, address, value, edges, real'(rng.range(30, 950)) / 100.0, chan, ahb,
                          (mode == 3) ? real'(rng.range(0, 500)) / 100.0 : 0.0,
                          result, data, open_at_reset, ready_at_reset);
        if (!ahb) begin
          judge_chan_cut(result, data, earlier, write, open_at_reset, ready_at_reset, edges, what);
        end else begin
          if (result == AHB_HUNG) fail($sformatf("%s: access hung", what));
          if (result == AHB_OKAY && !write && data !== earlier) fail($sformatf("%s: read %08h, %08h expected", what, data, earlier));
        end

        // first access after the pulses, then the registers
        if (ahb) access_after_ahb_reset(rng.chance(500000), what);
        if (chan) begin
          access_after_chan_reset(ADDR_LOCK, what);
        end else begin
          ahb_access(0, {20'h0, address}, '0, 3'd2, data, result, waits);
          if (result != AHB_OKAY) fail($sformatf("%s: first access ended with result %0d", what, result));
          else if (write && data !== earlier && data !== (value & register_mask(address)) && !(address >= ADDR_DELAY && data == 32'(clamp_delay(value, offsets))))
            fail($sformatf("%s: %03h reads %08h after a cut write", what, address, data));
          else if (!write && data !== earlier) fail($sformatf("%s: %03h reads %08h, %08h expected", what, address, data, earlier));
          else if (write) mirror_write(address, data);
        end
        reg_expect(ADDR_LOCK, mirror_lock, what);
        reg_expect(ADDR_CLASSIFY, mirror_classify, what);
        reg_expect(ADDR_CTRL, mirror_ctrl, what);
        if (chan) random_config();
      end
      if (mirror_bridge_error) clear_bridge_error(names[mode]);
    end
    traffic_through_resets(0);

    // Set BRIDGE.error, which an AHB reset outside scan shift would clear
    after_hclk_edge(2.0);
    chan_rst_n = 0;
    wait_hclk(20);
    ahb_access(0, {20'h0, ADDR_LOCK}, '0, 3'd2, data, result, waits);
    if (result != AHB_ERROR) fail("channel register answered during a channel reset");
    else mirror_bridge_error = 1;
    chan_rst_n = 1;
    access_after_chan_reset(ADDR_CTRL, "after a long channel reset");

    random_config();
    reg_write(ADDR_CTRL, RESET_CTRL);
    checked_wrap("after resets from a random state", 5000);

    // Keep registers, counters and BRIDGE through resets in scan shift
    resets_in_scan_shift();
    reg_expect(ADDR_BRIDGE, {30'h0, mirror_bridge_error, 1'b0}, "BRIDGE after resets in scan shift");
    reg_expect(ADDR_LOCK, mirror_lock, "LOCK after resets in scan shift");
    reg_expect(ADDR_CLASSIFY, mirror_classify, "CLASSIFY after resets in scan shift");
    reg_expect(ADDR_CTRL, mirror_ctrl, "CTRL after resets in scan shift");
    for (int t = 0; t < TRACKS; t++) reg_expect(ADDR_DELAY + 12'(4 * t), 32'(mirror_delay[t]), "DELAY after resets in scan shift");
    check_counters("after resets in scan shift");
    check_status("after resets in scan shift");
    clear_bridge_error("after resets in scan shift");
  endtask

  function automatic logic [31:0] register_mask(logic [11:0] address);
    if (address == ADDR_CTRL) return 32'hFFFF_0001;
    if (address == ADDR_LOCK) return 32'h007F_7F7F;
    if (address == ADDR_CLASSIFY) return 32'h03FF_03FF;
    return 32'h0000_3FFF;
  endfunction

  // Rate switch between wraps, a wrap at clk_slow, and back
  task automatic test_slow_rate();
    $display("test slow_rate: wraps at clk_full, clk_slow and clk_full");
    program_delays(d_min, 500);
    checked_wrap("full rate", 6000);
    switch_rate(1);
    program_delays(d_min, 500);
    checked_wrap("slow rate", 8000);
    switch_rate(0);
    checked_wrap("full rate again", 5000);
  endtask

  // Replay a case generated by the model and compare with its expectation
  logic [31:0] case_config[0:31];
  logic [31:0] case_expect[0:4095];
  logic [31:0] dut_requests[$];
  bit reference_judges;

  function automatic bit file_present(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic replay_case(input string case_name);
    string folder;
    int count;
    int mismatches;
    folder = {"tests/cases/", case_name};
    $display("test cases: replay of %s", folder);
    if (case_name == "" || !file_present({folder, "/config.hex"}) || !file_present({folder, "/stim.hex"})
        || !file_present({folder, "/expect.hex"})) begin
      fail($sformatf("case %s is missing a file", folder));
      return;
    end
    for (int i = 0; i < 32; i++) case_config[i] = '0;
    for (int i = 0; i < 4096; i++) case_expect[i] = '0;
    $readmemh({folder, "/config.hex"}, case_config);
    replay_length = int'(case_config[19]);
    if (replay_length <= 0 || replay_length > REPLAY_LIMIT) begin
      fail($sformatf("case %s: cycle count %0d out of range", folder, replay_length));
      return;
    end
    $readmemh({folder, "/stim.hex"}, replay_stimulus);
    $readmemh({folder, "/expect.hex"}, case_expect);

    // configure, then replay one line per channel cycle
    for (int t = 0; t < TRACKS; t++) reg_write(ADDR_DELAY + 12'(4 * t), case_config[t]);
    reg_write(ADDR_LOCK, case_config[16]);
    reg_write(ADDR_CLASSIFY, case_config[17]);
    reg_write(ADDR_CTRL, {case_config[18][31:16], 16'h0});
    if (case_config[18][0]) switch_rate(1);
    reference_judges = 0;
    dut_requests.delete();
    reference.clear_statistics();
    replay_index = 0;
    replay_active = 1;
    wait (!replay_active);
    wait_channel_idle(case_name);

    // requests
    count = int'(case_expect[0]);
    mismatches = 0;
    if (dut_requests.size() != count) begin
      fail($sformatf("case %s: %0d requests, %0d expected", case_name, dut_requests.size(), count));
    end
    for (int i = 0; i < count && i < dut_requests.size(); i++) begin
      if (dut_requests[i] !== case_expect[1 + i]) begin
        mismatches++;
        fail($sformatf("case %s: request %0d is %08h, %08h expected", case_name, i, dut_requests[i], case_expect[1 + i]));
      end
    end

    // counters
    for (int t = 0; t < TRACKS; t++) begin
      for (int c = 0; c < 4; c++) begin
        logic [31:0] data;
        logic [11:0] address;
        address = ADDR_COUNTERS + 12'(16 * t + 4 * c);
        reg_read(address, data);
        if (data !== case_expect[1 + count + 4 * t + c]) begin
          mismatches++;
          fail($sformatf("case %s: counter %0d of track %0d reads %0d, %0d expected", case_name, c, t, data,
                         case_expect[1 + count + 4 * t + c]));
        end
        if (expected_value(address) !== case_expect[1 + count + 4 * t + c])
          note($sformatf("case %s: the bench reference gives %0d for counter %0d of track %0d, the case %0d",
                         case_name, expected_value(address), c, t, case_expect[1 + count + 4 * t + c]));
      end
    end
    $display("case %s: %0d requests and 64 counters compared, %0d differ", case_name, count, mismatches);
  endtask

  // Replay every case named in +case=, separated by commas, each from a fresh reset
  task automatic test_cases();
    string names[$];
    string name;
    name = "";
    for (int i = 0; i < case_list.len(); i++) begin
      if (case_list[i] == ",") begin
        names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(case_list[i])};
      end
    end
    names.push_back(name);
    foreach (names[i]) begin
      if (i > 0) begin
        checking = 0;
        power_on_reset();
        reference.reset(cycle);
        mirror_reset();
      end
      replay_case(names[i]);
    end
  endtask

  task automatic watchdog(input real limit_us);
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %0.0f us", limit_us));
    $display("BENCH FAIL: watchdog");
    $finish;
  endtask

  function automatic real watchdog_limit(input string name);
    case (name)
      "workload": return 600.0;
      "tags": return 400.0;
      "gaps": return 300.0;
      "ready": return 2000.0;
      "drift": return 800.0;
      "edges": return 450.0;
      "chan_reset": return 600.0;
      "ahb_reset": return 800.0;
      "both_resets": return 600.0;
      "slow_rate": return 800.0;
      default: return 5000.0;
    endcase
  endfunction

  task automatic clock_forever(input int which, input real period, input real phase);
    #(phase);
    forever begin
      #(period / 2.0);
      case (which)
        0: clk_full = ~clk_full;
        1: clk_slow = ~clk_slow;
        default: hclk = ~hclk;
      endcase
    end
  endtask

  initial begin
    // Every bench variable is set here, because gate-level runs start them at random values.
    failures = 0;
    notes = 0;
    offsets = 32;
    nominal = 16;
    d_min = smallest_delay(32);
    d_max = largest_delay(32);
    checking = 0;
    clocks_on = 0;
    bench_slow = 0;
    reference_on = 1;
    keep_traffic = 0;
    reference_judges = 1;
    cycle = 0;
    ready_mode = READY_HIGH;
    ready_ppm = 1000000;
    ready_low_last = -1;
    prev_valid = 0;
    prev_ready = 1;
    prev_tag = '0;
    prev_mask = '0;
    outstanding = 0;
    last_serial = 0;
    requests_taken = 0;
    requests_dropped = 0;
    last_take_cycle = -1;
    latency_max = 0;
    latency_measured = 0;
    latency_last_set_measured = 0;
    tag_ones = '0;
    tag_zeros = '0;
    taken_during_rewrite = 0;
    grace_until = -1;
    chan_reset_latched = 0;
    chan_reset_active = 0;
    edges_since_release = 0;
    last_full_rise = 0;
    overflow_ambiguous = 0;
    queue_bubbles = 0;
    cut_errors = 0;
    throughput_wrap = -1;
    window_cycles = 0;
    window_first_cycle = 0;
    window_compared = 0;
    window_unusable = 0;
    window_stalled = 0;
    window_stall_cycles = 0;
    window_first_set = 0;
    window_last_set = 0;
    dump_stimulus = $test$plusargs("dump_stimulus");
    scan_clock_on = 0;
    scan_resets = 0;
    replay_active = 0;
    replay_index = 0;
    replay_length = 0;
    ahb_abort = 0;
    ahb_busy = 0;
    mirror_bridge_error = 0;
    clk_full = 0;
    clk_slow = 0;
    hclk = 0;
    scan_clk = 0;
    chan_rst_n = 0;
    hresetn = 0;
    fmt_valid = 0;
    fmt_tag = '0;
    fmt_bit = '0;
    det_valid = '0;
    det_dropout = '0;
    det_bit = '0;
    rw_req_ready = 1;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_list)) case_list = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", full_period)) full_period = FULL_PERIOD_SPEC;
    $display("run %s, seed %0d, clk_full period %0.3f ns", test_name, seed, full_period);

    rng = new(longint'(seed));
    clock_rng = new(longint'(seed) + 1000);
    reference = new();
    formatter = new(rng);
    head = new(rng, formatter, reference);
    mirror_reset();

    // start the clocks at random phases
    fork
      clock_forever(0, full_period, real'(clock_rng.range(0, 8679)) / 1000.0);
      clock_forever(1, SLOW_PERIOD, real'(clock_rng.range(0, 13019)) / 1000.0);
      clock_forever(2, HCLK_PERIOD, real'(clock_rng.range(0, 9999)) / 1000.0);
      watchdog(watchdog_limit(test_name));
    join_none
    clocks_on = 1;

    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "tags": test_tags();
      "gaps": test_gaps();
      "ready": test_ready();
      "drift": test_drift();
      "edges": test_edges();
      "chan_reset": test_chan_reset();
      "ahb_reset": test_ahb_reset();
      "both_resets": test_both_resets();
      "slow_rate": test_slow_rate();
      "cases": test_cases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // verdict
    while (reference.problems.size() > 0) fail({"reference: ", reference.problems.pop_front()});
    if (queue_bubbles > 0) fail($sformatf("%0d transfers left rw_req_valid low while the queue held a request", queue_bubbles));
    $display("%0d requests taken, %0d rewrite latencies measured without contention, largest %0d cycles",
             requests_taken, latency_measured, latency_max);
    if (latency_measured > 0) $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
