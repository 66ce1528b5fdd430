// Codeword-set mapper
`timescale 1ns/1ps

module rww_mapper (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wrap_start,
  input  logic [15:0]  track_enable,
  input  logic [15:0]  report_valid,
  input  logic [31:0]  report_class,
  input  logic [255:0] report_tag,
  output logic         table_enable,
  output logic         table_write_enable,
  output logic [7:0]   table_address,
  output logic [31:0]  table_write_data,
  output logic [31:0]  table_write_mask,
  input  logic [31:0]  table_read_data,
  output logic         request_valid,
  output logic [15:0]  request_tag,
  output logic [15:0]  request_mask,
  output logic         busy
);

  logic [15:0] pending;
  logic [15:0] waiting;
  logic [15:0] lead;
  logic [15:0] lead_tag;
  logic [15:0] same;
  logic [31:0] same_bits;
  logic select;
  logic take;
  logic complete;
  logic [15:0][7:0] report_count;
  logic [7:0] oldest;
  logic [15:0] at_oldest;
  logic [15:0] at_oldest_now;
  logic [15:0] taken;
  logic completion_valid;
  logic [15:0] completion_tag;
  logic [15:0] completion_tracks;
  logic [15:0] completion_bad;
  logic [15:0] report_bad;
  logic merge_valid;
  logic [15:0] table_bad;
  logic [15:0] bad_tracks;
  logic unused_class_bits;

  // Collect the waiting reports
  // Reports of disabled tracks are dropped here.
  assign select = !completion_valid;
  assign waiting = (report_valid | pending) & track_enable;

  // Pick the lowest waiting track
  assign lead[0] = waiting[0];

  for (genvar track = 1; track < 16; track++) begin : g_lead
    assign lead[track] = waiting[track] && !(|waiting[track - 1:0]);
  end

  always_comb begin
    lead_tag = '0;
    for (int track = 0; track < 16; track++) begin
      lead_tag = lead_tag | ({16{lead[track]}} & report_tag[16 * track +: 16]);
    end
  end

  // Join every waiting report of the same set
  // Bits 7:0 of a tag are not reused while their set is open, so they name the set.
  for (genvar track = 0; track < 16; track++) begin : g_same
    assign same[track] = select && waiting[track] && report_tag[16 * track +: 8] == lead_tag[7:0];
    assign same_bits[2 * track +: 2] = {2{same[track]}};
  end

  assign take = select && (|waiting);

  // Decide completion
  // at_oldest marks the enabled tracks whose count equals the oldest open sequence number.
  // It is one cycle late, so the tracks taken in the last cycle are removed here.
  // The set completes when the lead is among them and no other track of them is left behind.
  assign at_oldest_now = at_oldest & ~taken;
  assign complete = take && (|(lead & at_oldest_now)) && !(|(at_oldest_now & ~same));

  // Drive the status table
  // The clearing write of the last completion takes the port ahead of every waiting report.
  always_comb begin
    if (completion_valid) begin
      table_enable = 1'b1;
      table_write_enable = 1'b1;
      table_address = completion_tag[7:0];
      table_write_data = '0;
      table_write_mask = '1;
    end else begin
      table_enable = take;
      table_write_enable = !complete;
      table_address = lead_tag[7:0];
      table_write_data = report_class;
      table_write_mask = same_bits;
    end
  end

  // Keep the waiting reports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      taken <= '0;
    end else begin
      pending <= waiting & ~same;
      taken <= same;
    end
  end

  // Count the reports of each track since the wrap start
  for (genvar track = 0; track < 16; track++) begin : g_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        report_count[track] <= '0;
      end else if (wrap_start) begin
        report_count[track] <= '0;
      end else if (same[track]) begin
        report_count[track] <= report_count[track] + 8'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        at_oldest[track] <= 1'b0;
      end else if (wrap_start) begin
        at_oldest[track] <= track_enable[track];
      end else begin
        at_oldest[track] <= track_enable[track] && report_count[track] == oldest;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest <= '0;
    end else if (wrap_start) begin
      oldest <= '0;
    end else if (complete) begin
      oldest <= oldest + 8'd1;
    end
  end

  // Register the completion
  // The completion stays in these registers for two cycles, through the clearing write and
  // the merge, because the clearing write keeps the next completion out of the cycle after it.
  for (genvar track = 0; track < 16; track++) begin : g_report_bad
    assign report_bad[track] = report_class[2 * track + 1] && same[track];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completion_valid <= 1'b0;
    end else begin
      completion_valid <= complete;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completion_tag <= '0;
      completion_tracks <= '0;
      completion_bad <= '0;
    end else if (complete) begin
      completion_tag <= lead_tag;
      completion_tracks <= same;
      completion_bad <= report_bad;
    end
  end

  // Register the table read data at the macro pins
  // Only bit 1 of each class is kept, because it alone marks a burst or dropout codeword.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_bad <= '0;
      merge_valid <= 1'b0;
    end else begin
      for (int track = 0; track < 16; track++) begin
        table_bad[track] <= table_read_data[2 * track + 1];
      end
      merge_valid <= completion_valid;
    end
  end

  // Sink bit 0 of each class
  always_comb begin
    unused_class_bits = 1'b0;
    for (int track = 0; track < 16; track++) begin
      unused_class_bits = unused_class_bits ^ table_read_data[2 * track];
    end
  end

  // Merge the bypassed reports and build the request
  assign bad_tracks = track_enable & ((completion_tracks & completion_bad) | (~completion_tracks & table_bad));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_tag <= '0;
      request_mask <= '0;
    end else begin
      request_valid <= merge_valid && (|bad_tracks);
      if (merge_valid) begin
        request_tag <= completion_tag;
        request_mask <= bad_tracks;
      end
    end
  end

  // Flag reports still in the mapper
  assign busy = (|pending) || (|report_valid) || completion_valid || merge_valid;

endmodule
