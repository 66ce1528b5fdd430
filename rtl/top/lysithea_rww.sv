// Lysithea-RWW top level
`timescale 1ns/1ps

module lysithea_rww (
  input  logic [15:0] det_bit,
  input  logic [15:0] det_valid,
  input  logic [15:0] det_dropout,
  input  logic [15:0] fmt_bit,
  input  logic        fmt_valid,
  input  logic [15:0] fmt_tag,
  output logic        rw_req_valid,
  input  logic        rw_req_ready,
  output logic [15:0] rw_req_tag,
  output logic [15:0] rw_req_mask,
  input  logic        clk_full,
  input  logic        clk_slow,
  input  logic        hclk,
  input  logic        scan_clk,
  input  logic        chan_rst_n,
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        hresetn,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // Correlator offsets, equal to the default that the hardened partitions are built with
  localparam int OFFSETS = 24;

  logic clk_chan;
  logic clk_chan_tm;
  logic hclk_tm;
  logic rate_active_slow;
  logic top_rst_n;
  logic [3:0] quad_rst_n;
  logic bridge_armed;
  logic ahb_rst_n;
  logic [15:0] fmt_bit_q;
  logic fmt_valid_q;
  logic [15:0] fmt_tag_q;
  logic fmt_valid_last;
  logic wrap_start;
  logic wrap_busy;
  logic [15:0] rep_valid;
  logic [31:0] rep_class;
  logic [255:0] rep_tag;
  logic [159:0] rep_errors;
  logic [15:0] rep_lock_lost;
  logic [15:0] rep_locked;
  logic [15:0] rep_busy;
  logic [15:0] report_valid;
  logic [31:0] report_class;
  logic [255:0] report_tag;
  logic [159:0] report_errors;
  logic [15:0] lock_lost;
  logic [15:0] locked;
  logic [15:0] track_busy;
  logic rate_slow;
  logic [15:0] track_enable;
  logic [6:0] lock_th;
  logic [6:0] loss_th;
  logic [6:0] follow_th;
  logic [9:0] burst_th;
  logic [9:0] drop_th;
  logic [223:0] delay;
  logic channel_open;
  logic channel_write;
  logic [7:0] channel_address;
  logic channel_done;
  logic channel_error;
  logic [31:0] channel_read_data;
  logic chan_in_reset;
  logic drain_done;
  logic bridge_request;
  logic bridge_write;
  logic [7:0] bridge_address;
  logic [31:0] bridge_write_data;
  logic bridge_acknowledge;
  logic [31:0] bridge_read_data;
  logic access_valid;
  logic access_write;
  logic [7:0] access_address;
  logic [31:0] access_write_data;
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
  logic overflow;
  logic unused_inputs;

  // Select the channel clock
  rww_rate_mux u_rate_mux (
    .clk_full(clk_full),
    .clk_slow(clk_slow),
    .chan_rst_n(chan_rst_n),
    .select_slow(rate_slow),
    .clk_chan(clk_chan),
    .active_slow(rate_active_slow)
  );

  // Switch both trees to scan_clk in scan mode
  rww_test_mux u_chan_test_mux (
    .clk(clk_chan),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(clk_chan_tm)
  );

  rww_test_mux u_hclk_test_mux (
    .clk(hclk),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(hclk_tm)
  );

  // Distribute the resets
  rww_channel_reset u_channel_reset (
    .clk(clk_chan_tm),
    .chan_rst_n(chan_rst_n),
    .scan_mode(scan_mode),
    .top_rst_n(top_rst_n),
    .quad_rst_n(quad_rst_n)
  );

  rww_reset_sync u_ahb_reset_sync (
    .clk(hclk_tm),
    .rst_n_in(hresetn),
    .scan_mode(scan_mode),
    .rst_n_out(ahb_rst_n)
  );

  // Register the formatter port
  always_ff @(posedge clk_chan_tm or negedge top_rst_n) begin
    if (!top_rst_n) begin
      fmt_bit_q <= '0;
      fmt_valid_q <= 1'b0;
      fmt_tag_q <= '0;
      fmt_valid_last <= 1'b0;
    end else begin
      fmt_bit_q <= fmt_bit;
      fmt_valid_q <= fmt_valid;
      fmt_tag_q <= fmt_tag;
      fmt_valid_last <= fmt_valid_q;
    end
  end

  assign wrap_start = fmt_valid_q && !fmt_valid_last;

  // Place the partitions, tracks 4q to 4q+3 in u_quadq
  rww_quad u_quad0 (
    .clk(clk_chan_tm),
    .rst_n(quad_rst_n[0]),
    .det_bit(det_bit[3:0]),
    .det_valid(det_valid[3:0]),
    .det_dropout(det_dropout[3:0]),
    .wr_bit(fmt_bit_q[3:0]),
    .wr_valid(fmt_valid_q),
    .wr_tag(fmt_tag_q),
    .cfg_delay(delay[55:0]),
    .cfg_lock_th(lock_th),
    .cfg_loss_th(loss_th),
    .cfg_follow_th(follow_th),
    .cfg_burst_th(burst_th),
    .cfg_drop_th(drop_th),
    .rep_valid(rep_valid[3:0]),
    .rep_class(rep_class[7:0]),
    .rep_tag(rep_tag[63:0]),
    .rep_errors(rep_errors[39:0]),
    .lock_lost(rep_lock_lost[3:0]),
    .locked(rep_locked[3:0]),
    .busy(rep_busy[3:0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  rww_quad u_quad1 (
    .clk(clk_chan_tm),
    .rst_n(quad_rst_n[1]),
    .det_bit(det_bit[7:4]),
    .det_valid(det_valid[7:4]),
    .det_dropout(det_dropout[7:4]),
    .wr_bit(fmt_bit_q[7:4]),
    .wr_valid(fmt_valid_q),
    .wr_tag(fmt_tag_q),
    .cfg_delay(delay[111:56]),
    .cfg_lock_th(lock_th),
    .cfg_loss_th(loss_th),
    .cfg_follow_th(follow_th),
    .cfg_burst_th(burst_th),
    .cfg_drop_th(drop_th),
    .rep_valid(rep_valid[7:4]),
    .rep_class(rep_class[15:8]),
    .rep_tag(rep_tag[127:64]),
    .rep_errors(rep_errors[79:40]),
    .lock_lost(rep_lock_lost[7:4]),
    .locked(rep_locked[7:4]),
    .busy(rep_busy[7:4]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  rww_quad u_quad2 (
    .clk(clk_chan_tm),
    .rst_n(quad_rst_n[2]),
    .det_bit(det_bit[11:8]),
    .det_valid(det_valid[11:8]),
    .det_dropout(det_dropout[11:8]),
    .wr_bit(fmt_bit_q[11:8]),
    .wr_valid(fmt_valid_q),
    .wr_tag(fmt_tag_q),
    .cfg_delay(delay[167:112]),
    .cfg_lock_th(lock_th),
    .cfg_loss_th(loss_th),
    .cfg_follow_th(follow_th),
    .cfg_burst_th(burst_th),
    .cfg_drop_th(drop_th),
    .rep_valid(rep_valid[11:8]),
    .rep_class(rep_class[23:16]),
    .rep_tag(rep_tag[191:128]),
    .rep_errors(rep_errors[119:80]),
    .lock_lost(rep_lock_lost[11:8]),
    .locked(rep_locked[11:8]),
    .busy(rep_busy[11:8]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  rww_quad u_quad3 (
    .clk(clk_chan_tm),
    .rst_n(quad_rst_n[3]),
    .det_bit(det_bit[15:12]),
    .det_valid(det_valid[15:12]),
    .det_dropout(det_dropout[15:12]),
    .wr_bit(fmt_bit_q[15:12]),
    .wr_valid(fmt_valid_q),
    .wr_tag(fmt_tag_q),
    .cfg_delay(delay[223:168]),
    .cfg_lock_th(lock_th),
    .cfg_loss_th(loss_th),
    .cfg_follow_th(follow_th),
    .cfg_burst_th(burst_th),
    .cfg_drop_th(drop_th),
    .rep_valid(rep_valid[15:12]),
    .rep_class(rep_class[31:24]),
    .rep_tag(rep_tag[255:192]),
    .rep_errors(rep_errors[159:120]),
    .lock_lost(rep_lock_lost[15:12]),
    .locked(rep_locked[15:12]),
    .busy(rep_busy[15:12]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  assign scan_out[19:16] = '0;

  // Register the partition outputs at the mapper
  rww_report_register u_report_register (
    .clk(clk_chan_tm),
    .rst_n(top_rst_n),
    .rep_valid(rep_valid),
    .rep_class(rep_class),
    .rep_tag(rep_tag),
    .rep_errors(rep_errors),
    .rep_lock_lost(rep_lock_lost),
    .rep_locked(rep_locked),
    .rep_busy(rep_busy),
    .report_valid(report_valid),
    .report_class(report_class),
    .report_tag(report_tag),
    .report_errors(report_errors),
    .lock_lost(lock_lost),
    .locked(locked),
    .busy(track_busy)
  );

  // Merge the reports into the status table
  rww_mapper u_mapper (
    .clk(clk_chan_tm),
    .rst_n(top_rst_n),
    .wrap_start(wrap_start),
    .track_enable(track_enable),
    .report_valid(report_valid),
    .report_class(report_class),
    .report_tag(report_tag),
    .table_enable(table_enable),
    .table_write_enable(table_write_enable),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_write_mask(table_write_mask),
    .table_read_data(table_read_data),
    .request_valid(request_valid),
    .request_tag(request_tag),
    .request_mask(request_mask),
    .busy(mapper_busy)
  );

  rww_table_ram u_status_table (
    .clk(clk_chan_tm),
    .enable(table_enable),
    .write_enable(table_write_enable),
    .address(table_address),
    .write_data(table_write_data),
    .write_mask(table_write_mask),
    .read_data(table_read_data)
  );

  // Queue the rewrite requests
  rww_rewrite_queue u_rewrite_queue (
    .clk(clk_chan_tm),
    .rst_n(top_rst_n),
    .request_valid(request_valid),
    .request_tag(request_tag),
    .request_mask(request_mask),
    .rw_req_valid(rw_req_valid),
    .rw_req_ready(rw_req_ready),
    .rw_req_tag(rw_req_tag),
    .rw_req_mask(rw_req_mask),
    .overflow(overflow)
  );

  // Serve the AHB-Lite slave
  rww_ahb_slave u_ahb_slave (
    .clk(hclk_tm),
    .rst_n(ahb_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr[11:0]),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .write_error_bit(ahb_hwdata[1]),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .channel_open(channel_open),
    .channel_write(channel_write),
    .channel_address(channel_address),
    .channel_done(channel_done),
    .channel_error(channel_error),
    .channel_read_data(channel_read_data),
    .chan_in_reset(chan_in_reset),
    .drain_done(drain_done)
  );

  // Cross to the channel registers
  rww_bridge_ahb u_bridge_ahb (
    .clk(hclk_tm),
    .rst_n(ahb_rst_n),
    .scan_mode(scan_mode),
    .chan_rst_n(chan_rst_n),
    .bridge_armed(bridge_armed),
    .channel_open(channel_open),
    .channel_write(channel_write),
    .channel_address(channel_address),
    .ahb_hwdata(ahb_hwdata),
    .channel_done(channel_done),
    .channel_error(channel_error),
    .channel_read_data(channel_read_data),
    .chan_in_reset(chan_in_reset),
    .drain_done(drain_done),
    .bridge_request(bridge_request),
    .bridge_write(bridge_write),
    .bridge_address(bridge_address),
    .bridge_write_data(bridge_write_data),
    .bridge_acknowledge(bridge_acknowledge),
    .bridge_read_data(bridge_read_data)
  );

  rww_bridge_channel u_bridge_channel (
    .clk(clk_chan_tm),
    .rst_n(top_rst_n),
    .bridge_request(bridge_request),
    .bridge_write(bridge_write),
    .bridge_address(bridge_address),
    .bridge_write_data(bridge_write_data),
    .bridge_acknowledge(bridge_acknowledge),
    .bridge_armed(bridge_armed),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data)
  );

  // Keep the channel registers and counters
  // A wrap stays busy while the formatter is in it, any track has not reported its last set,
  // or the mapper still holds a report.
  assign wrap_busy = fmt_valid_q || (|track_busy) || mapper_busy;

  rww_channel_registers #(
    .OFFSETS(OFFSETS)
  ) u_channel_registers (
    .clk(clk_chan_tm),
    .rst_n(top_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .read_data(bridge_read_data),
    .report_valid(report_valid),
    .report_class(report_class),
    .report_errors(report_errors),
    .lock_lost(lock_lost),
    .locked(locked),
    .wrap_busy(wrap_busy),
    .rate_active_slow(rate_active_slow),
    .overflow(overflow),
    .rate_slow(rate_slow),
    .track_enable(track_enable),
    .lock_th(lock_th),
    .loss_th(loss_th),
    .follow_th(follow_th),
    .burst_th(burst_th),
    .drop_th(drop_th),
    .delay(delay)
  );

  // Sink the inputs without a function in RTL
  // The slave ignores the bus attributes and the upper address, and the top's own
  // scan chains 16 to 19 exist only after stitching.
  assign unused_inputs = ^{ahb_haddr[31:12], ahb_hburst, ahb_hprot, ahb_hmastlock, scan_in[19:16]};

endmodule
