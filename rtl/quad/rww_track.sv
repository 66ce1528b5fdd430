// Verify channel of one track
module rww_track #(
  parameter int  OFFSETS    = 24,
  parameter logic [1:0] TRACK = 2'd0,
  localparam int INDEX_BITS = $clog2(OFFSETS)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wrap_start,
  input  logic        wrap_ended,
  input  logic [14:0] end_position,
  input  logic [13:0] delay,
  input  logic [6:0]  lock_threshold,
  input  logic [6:0]  loss_threshold,
  input  logic [6:0]  follow_threshold,
  input  logic [9:0]  burst_threshold,
  input  logic [9:0]  drop_threshold,
  input  logic        verify_bit,
  input  logic        verify_valid,
  input  logic        verify_dropout,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic        written_bit,
  input  logic        written_valid,
  input  logic [4:0]  pack_position,
  input  logic        word_full,
  input  logic        read_valid,
  input  logic [14:0] read_position,
  input  logic [15:0] read_tag,
  input  logic        read_end,
  input  logic [5:0]  read_slot,
  input  logic [1:0]  read_track,
  output logic [5:0]  boundary_pointer,
  output logic        report_valid,
  output logic [1:0]  report_class,
  output logic [15:0] report_tag,
  output logic [9:0]  report_errors,
  output logic        locked,
  output logic        lock_lost,
  output logic        busy
);

  // The wrap-start pulse reaches the track 3 cycles after position 0 was at
  // the fmt_ port, and the verify bit in the input register left the det_
  // port one cycle earlier, so q starts at 3 - D instead of -D.
  localparam logic [14:0] START_LAG = 15'd3;

  logic [14:0]            start_position;
  logic                   usable;
  logic                   active_soon;
  logic                   active_next;
  logic [1:0]             front_bits;
  logic [1:0]             front_written;
  logic [OFFSETS*7-1:0]   scores;
  logic [6:0]             usable_count;
  logic [OFFSETS+64:0]    window;
  logic [OFFSETS+64:0]    window_written;
  logic [INDEX_BITS-1:0]  best_index;
  logic                   best_near;
  logic                   best_locks;
  logic                   best_gains;
  logic                   too_many_disagreements;
  logic                   neighbour_gains;
  logic                   neighbour_above;
  logic [INDEX_BITS-1:0]  lock_index;
  logic                   decide_lock;
  logic                   decide_lose;
  logic                   decide_follow_up;
  logic                   decide_follow_down;
  logic                   decide_move_forward;
  logic                   decide_move_backward;
  logic                   read_enable;
  logic [8:0]             read_address;
  logic [31:0]            read_data;
  logic [31:0]            write_data;
  logic                   boundary_valid;
  logic [14:0]            boundary_position;
  logic [15:0]            boundary_tag;
  logic                   boundary_end;
  logic [5:0]             boundary_slot;

  assign start_position = START_LAG - {1'b0, delay};

  rww_track_write #(
    .TRACK (TRACK)
  ) u_write (
    .clk               (clk),
    .rst_n             (rst_n),
    .written_bit       (written_bit),
    .written_valid     (written_valid),
    .pack_position     (pack_position),
    .word_full         (word_full),
    .read_valid        (read_valid),
    .read_position     (read_position),
    .read_tag          (read_tag),
    .read_end          (read_end),
    .read_slot         (read_slot),
    .read_track        (read_track),
    .write_data        (write_data),
    .boundary_valid    (boundary_valid),
    .boundary_position (boundary_position),
    .boundary_tag      (boundary_tag),
    .boundary_end      (boundary_end),
    .boundary_slot     (boundary_slot)
  );

  rww_track_ram u_ram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  rww_read_control #(
    .OFFSETS (OFFSETS)
  ) u_read_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .wrap_start     (wrap_start),
    .start_position (start_position),
    .move_forward   (decide_move_forward),
    .move_backward  (decide_move_backward),
    .wrap_ended     (wrap_ended),
    .end_position   (end_position),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data),
    .front_bits     (front_bits),
    .front_written  (front_written)
  );

  rww_correlator #(
    .OFFSETS (OFFSETS)
  ) u_correlator (
    .clk            (clk),
    .rst_n          (rst_n),
    .wrap_start     (wrap_start),
    .verify_bit     (verify_bit),
    .usable         (usable),
    .front_bits     (front_bits),
    .front_written  (front_written),
    .move_forward   (decide_move_forward),
    .move_backward  (decide_move_backward),
    .scores         (scores),
    .usable_count   (usable_count),
    .window         (window),
    .window_written (window_written)
  );

  rww_best_offset #(
    .OFFSETS (OFFSETS)
  ) u_best_offset (
    .clk                    (clk),
    .scores                 (scores),
    .usable_count           (usable_count),
    .lock_index             (lock_index),
    .lock_threshold         (lock_threshold),
    .loss_threshold         (loss_threshold),
    .follow_threshold       (follow_threshold),
    .best_index             (best_index),
    .best_near              (best_near),
    .best_locks             (best_locks),
    .best_gains             (best_gains),
    .too_many_disagreements (too_many_disagreements),
    .neighbour_gains        (neighbour_gains),
    .neighbour_above        (neighbour_above)
  );

  rww_lock_tracker #(
    .OFFSETS (OFFSETS)
  ) u_lock_tracker (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .wrap_start             (wrap_start),
    .active_soon            (active_soon),
    .active_next            (active_next),
    .best_index             (best_index),
    .best_near              (best_near),
    .best_locks             (best_locks),
    .best_gains             (best_gains),
    .too_many_disagreements (too_many_disagreements),
    .neighbour_gains        (neighbour_gains),
    .neighbour_above        (neighbour_above),
    .delay                  (delay),
    .locked                 (locked),
    .lock_index             (lock_index),
    .decide_lock            (decide_lock),
    .decide_lose            (decide_lose),
    .decide_follow_up       (decide_follow_up),
    .decide_follow_down     (decide_follow_down),
    .decide_move_forward    (decide_move_forward),
    .decide_move_backward   (decide_move_backward),
    .lock_lost              (lock_lost)
  );

  rww_detector #(
    .OFFSETS (OFFSETS)
  ) u_detector (
    .clk                  (clk),
    .rst_n                (rst_n),
    .wrap_start           (wrap_start),
    .start_position       (start_position),
    .verify_bit           (verify_bit),
    .verify_valid         (verify_valid),
    .verify_dropout       (verify_dropout),
    .window               (window),
    .window_written       (window_written),
    .locked               (locked),
    .best_index           (best_index),
    .decide_lock          (decide_lock),
    .decide_lose          (decide_lose),
    .decide_follow_up     (decide_follow_up),
    .decide_follow_down   (decide_follow_down),
    .decide_move_forward  (decide_move_forward),
    .decide_move_backward (decide_move_backward),
    .boundary_valid       (boundary_valid),
    .boundary_position    (boundary_position),
    .boundary_tag         (boundary_tag),
    .boundary_end         (boundary_end),
    .boundary_slot        (boundary_slot),
    .burst_threshold      (burst_threshold),
    .drop_threshold       (drop_threshold),
    .usable               (usable),
    .active_soon          (active_soon),
    .active_next          (active_next),
    .boundary_pointer     (boundary_pointer),
    .report_valid         (report_valid),
    .report_class         (report_class),
    .report_tag           (report_tag),
    .report_errors        (report_errors),
    .busy                 (busy)
  );

endmodule
