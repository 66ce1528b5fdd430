// Partition test bench for rww_quad
`timescale 1ns/1ps

module tb_quad;

  localparam int MAX_CYCLES = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [35:0] stimulus [MAX_CYCLES];
  logic [31:0] settings [10];
  logic [3:0]  fmt_bit;
  logic        fmt_valid;
  logic [15:0] fmt_tag;
  logic [3:0]  wr_bit;
  logic        wr_valid;
  logic [15:0] wr_tag;
  logic [3:0]  det_bit;
  logic [3:0]  det_valid;
  logic [3:0]  det_dropout;
  logic [55:0] cfg_delay;
  logic [3:0]  rep_valid;
  logic [7:0]  rep_class;
  logic [63:0] rep_tag;
  logic [39:0] rep_errors;
  logic [3:0]  lock_lost;
  logic [3:0]  locked;
  logic [3:0]  busy;
  logic [3:0]  scan_out;
  int          cycle = -1;
  int          cycles;
  int          unknowns = 0;
  int          events;
  string       folder;

  always #4.34 clk = ~clk;

  rww_quad dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .det_bit       (det_bit),
    .det_valid     (det_valid),
    .det_dropout   (det_dropout),
    .wr_bit        (wr_bit),
    .wr_valid      (wr_valid),
    .wr_tag        (wr_tag),
    .cfg_delay     (cfg_delay),
    .cfg_lock_th   (settings[4][6:0]),
    .cfg_loss_th   (settings[5][6:0]),
    .cfg_follow_th (settings[6][6:0]),
    .cfg_burst_th  (settings[7][9:0]),
    .cfg_drop_th   (settings[8][9:0]),
    .rep_valid     (rep_valid),
    .rep_class     (rep_class),
    .rep_tag       (rep_tag),
    .rep_errors    (rep_errors),
    .lock_lost     (lock_lost),
    .locked        (locked),
    .busy          (busy),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // Formatter port register of the top
  always_ff @(posedge clk) begin
    wr_bit <= fmt_bit;
    wr_valid <= fmt_valid;
    wr_tag <= fmt_tag;
  end

  // Log every report and lock loss by its cycle at the ports
  always @(posedge clk) begin
    if (rst_n && $isunknown({rep_valid, lock_lost, locked, busy})) begin
      unknowns++;
    end
    if (cycle >= 0) begin
      for (int track = 0; track < 4; track++) begin
        if (rep_valid[track]) begin
          if ($isunknown({rep_class[track*2+:2], rep_tag[track*16+:16], rep_errors[track*10+:10]})) begin
            unknowns++;
          end
          $fdisplay(events, "%0d R %0d %h %0d %0d", cycle, track, rep_tag[track*16+:16],
                    rep_class[track*2+:2], rep_errors[track*10+:10]);
        end
        if (lock_lost[track]) begin
          $fdisplay(events, "%0d L %0d 0000 0 0", cycle, track);
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER given");
    end
    $readmemh({folder, "/stim.hex"}, stimulus);
    $readmemh({folder, "/config.hex"}, settings);
    cycles = settings[9];
    for (int track = 0; track < 4; track++) begin
      cfg_delay[track*14+:14] = settings[track][13:0];
    end
    events = $fopen({folder, "/actual.txt"}, "w");
    fmt_valid = 1'b0;
    fmt_bit = '0;
    fmt_tag = '0;
    det_bit = '0;
    det_valid = '0;
    det_dropout = '0;

    // Reset, then replay the ports cycle by cycle
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    for (int index = 0; index < cycles + 8; index++) begin
      @(negedge clk);
      cycle = index;
      if (index < cycles) begin
        {fmt_valid, fmt_tag, fmt_bit, det_valid, det_dropout, det_bit} = stimulus[index][32:0];
      end else begin
        {fmt_valid, fmt_tag, fmt_bit, det_valid, det_dropout, det_bit} = '0;
      end
    end
    $fclose(events);
    $display("tb_quad: %0d cycles, %0d unknown values on outputs", cycles, unknowns);
    $finish;
  end

endmodule
