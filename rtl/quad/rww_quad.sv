// Partition of four verify tracks
module rww_quad #(
  parameter int OFFSETS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  det_bit,
  input  logic [3:0]  det_valid,
  input  logic [3:0]  det_dropout,
  input  logic [3:0]  wr_bit,
  input  logic        wr_valid,
  input  logic [15:0] wr_tag,
  input  logic [55:0] cfg_delay,
  input  logic [6:0]  cfg_lock_th,
  input  logic [6:0]  cfg_loss_th,
  input  logic [6:0]  cfg_follow_th,
  input  logic [9:0]  cfg_burst_th,
  input  logic [9:0]  cfg_drop_th,
  output logic [3:0]  rep_valid,
  output logic [7:0]  rep_class,
  output logic [63:0] rep_tag,
  output logic [39:0] rep_errors,
  output logic [3:0]  lock_lost,
  output logic [3:0]  locked,
  output logic [3:0]  busy,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic reset_n;

  // Register the reset at the north edge
  // The top releases rst_n one stage early, so this register keeps every
  // track's release at the same edge as the top's own logic.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic [3:0]   verify_bit;
  logic [3:0]   verify_valid;
  logic [3:0]   verify_dropout;
  logic [3:0]   written_bits;
  logic         written_valid;
  logic [15:0]  written_tag;
  logic [55:0]  delay;
  logic [6:0]   lock_threshold;
  logic [6:0]   loss_threshold;
  logic [6:0]   follow_threshold;
  logic [9:0]   burst_threshold;
  logic [9:0]   drop_threshold;

  logic         wrap_start;
  logic         wrap_ended;
  logic [14:0]  end_position;
  logic         write_enable;
  logic [8:0]   write_address;
  logic [4:0]   pack_position;
  logic         word_full;
  logic [23:0]  boundary_pointers;
  logic         read_valid;
  logic [14:0]  read_position;
  logic [15:0]  read_tag;
  logic         read_end;
  logic [5:0]   read_slot;
  logic [1:0]   read_track;

  logic [3:0]   report_valid;
  logic [7:0]   report_class;
  logic [63:0]  report_tag;
  logic [39:0]  report_errors;
  logic [3:0]   track_locked;
  logic [3:0]   track_lock_lost;
  logic [3:0]   track_busy;

  // Input register
  always_ff @(posedge clk) begin
    verify_bit <= det_bit;
    verify_valid <= det_valid;
    verify_dropout <= det_dropout;
    written_bits <= wr_bit;
    written_tag <= wr_tag;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    delay <= cfg_delay;
    lock_threshold <= cfg_lock_th;
    loss_threshold <= cfg_loss_th;
    follow_threshold <= cfg_follow_th;
    burst_threshold <= cfg_burst_th;
    drop_threshold <= cfg_drop_th;
  end

  // Shared write side
  rww_write_packer u_write_packer (
    .clk               (clk),
    .rst_n               (reset_n),
    .written_valid     (written_valid),
    .written_tag       (written_tag),
    .boundary_pointers (boundary_pointers),
    .wrap_start        (wrap_start),
    .wrap_ended        (wrap_ended),
    .end_position      (end_position),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .pack_position     (pack_position),
    .word_full         (word_full),
    .read_valid        (read_valid),
    .read_position     (read_position),
    .read_tag          (read_tag),
    .read_end          (read_end),
    .read_slot         (read_slot),
    .read_track        (read_track)
  );

  // Tracks
  for (genvar track = 0; track < 4; track++) begin : g_track
    rww_track #(
      .OFFSETS (OFFSETS),
      .TRACK   (2'(track))
    ) u_track (
      .clk               (clk),
      .rst_n               (reset_n),
      .wrap_start        (wrap_start),
      .wrap_ended        (wrap_ended),
      .end_position      (end_position),
      .delay             (delay[track*14+:14]),
      .lock_threshold    (lock_threshold),
      .loss_threshold    (loss_threshold),
      .follow_threshold  (follow_threshold),
      .burst_threshold   (burst_threshold),
      .drop_threshold    (drop_threshold),
      .verify_bit        (verify_bit[track]),
      .verify_valid      (verify_valid[track]),
      .verify_dropout    (verify_dropout[track]),
      .write_enable      (write_enable),
      .write_address     (write_address),
      .written_bit       (written_bits[track]),
      .written_valid     (written_valid),
      .pack_position     (pack_position),
      .word_full         (word_full),
      .read_valid        (read_valid),
      .read_position     (read_position),
      .read_tag          (read_tag),
      .read_end          (read_end),
      .read_slot         (read_slot),
      .read_track        (read_track),
      .boundary_pointer  (boundary_pointers[track*6+:6]),
      .report_valid      (report_valid[track]),
      .report_class      (report_class[track*2+:2]),
      .report_tag        (report_tag[track*16+:16]),
      .report_errors     (report_errors[track*10+:10]),
      .locked            (track_locked[track]),
      .lock_lost         (track_lock_lost[track]),
      .busy              (track_busy[track])
    );
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rep_valid <= 4'd0;
      lock_lost <= 4'd0;
      locked <= 4'd0;
      busy <= 4'd0;
    end else begin
      rep_valid <= report_valid;
      lock_lost <= track_lock_lost;
      locked <= track_locked;
      busy <= track_busy;
    end
  end

  always_ff @(posedge clk) begin
    rep_class <= report_class;
    rep_tag <= report_tag;
    rep_errors <= report_errors;
  end

  // Scan chains are stitched by the flow
  assign scan_out = 4'd0;

endmodule
