// Track report register
`timescale 1ns/1ps

module rww_report_register (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  rep_valid,
  input  logic [31:0]  rep_class,
  input  logic [255:0] rep_tag,
  input  logic [159:0] rep_errors,
  input  logic [15:0]  rep_lock_lost,
  input  logic [15:0]  rep_locked,
  input  logic [15:0]  rep_busy,
  output logic [15:0]  report_valid,
  output logic [31:0]  report_class,
  output logic [255:0] report_tag,
  output logic [159:0] report_errors,
  output logic [15:0]  lock_lost,
  output logic [15:0]  locked,
  output logic [15:0]  busy
);

  // Register the strobes and states every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= '0;
      lock_lost <= '0;
      locked <= '0;
      busy <= '0;
    end else begin
      report_valid <= rep_valid;
      lock_lost <= rep_lock_lost;
      locked <= rep_locked;
      busy <= rep_busy;
    end
  end

  // Hold each report until the next one of its track
  // The mapper reads class and tag from here while the report waits, which is safe
  // because a track reports at most once in 512 cycles.
  for (genvar track = 0; track < 16; track++) begin : g_track
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        report_class[2 * track +: 2] <= '0;
        report_tag[16 * track +: 16] <= '0;
        report_errors[10 * track +: 10] <= '0;
      end else if (rep_valid[track]) begin
        report_class[2 * track +: 2] <= rep_class[2 * track +: 2];
        report_tag[16 * track +: 16] <= rep_tag[16 * track +: 16];
        report_errors[10 * track +: 10] <= rep_errors[10 * track +: 10];
      end
    end
  end

endmodule
