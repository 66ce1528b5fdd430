// Correlator of one track
module rww_correlator #(
  parameter int OFFSETS = 24
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      wrap_start,
  input  logic                      verify_bit,
  input  logic                      usable,
  input  logic [1:0]                front_bits,
  input  logic [1:0]                front_written,
  input  logic                      move_forward,
  input  logic                      move_backward,
  output logic [OFFSETS*7-1:0]      scores,
  output logic [6:0]                usable_count,
  output logic [OFFSETS+64:0]       window,
  output logic [OFFSETS+64:0]       window_written
);

  localparam int WINDOW_BITS = OFFSETS + 65;

  logic [63:0]        verify_history;
  logic [63:0]        usable_history;
  logic [6:0]         score [OFFSETS];
  logic [6:0]         updated [OFFSETS];
  logic [OFFSETS-1:0] entering;
  logic [OFFSETS-1:0] leaving;
  logic [6:0]         mask_count;
  logic               mask_forward;
  logic               clear;

  assign clear = !rst_n || wrap_start;

  // Agreements entering and leaving the window
  for (genvar k = 0; k < OFFSETS; k++) begin : g_offset
    logic       edge_masked;
    logic       up;
    logic       down;
    logic [6:0] from_above;
    logic [6:0] from_below;
    logic       above_legal;
    logic       below_legal;

    if (k == 0) begin : g_low_edge
      assign edge_masked = (mask_count != 7'd0) && !mask_forward;
    end else if (k == OFFSETS - 1) begin : g_high_edge
      assign edge_masked = (mask_count != 7'd0) && mask_forward;
    end else begin : g_inner
      assign edge_masked = 1'b0;
    end

    assign entering[k] = usable && window_written[64+k] && (verify_bit == window[64+k]);
    assign leaving[k] = usable_history[63] && window_written[k] && (verify_history[63] == window[k]) && !edge_masked;

    // Count up or down by one
    assign up = entering[k] && !leaving[k];
    assign down = leaving[k] && !entering[k];
    assign updated[k] = score[k] + {{6{down}}, up || down};

    // Shift with the window on a move
    if (k == OFFSETS - 1) begin : g_top
      assign from_above = 7'd0;
      assign above_legal = 1'b1;
    end else begin : g_take_above
      assign from_above = updated[k+1];
      assign above_legal = score[k+1] <= 7'd64;
    end

    if (k == 0) begin : g_bottom
      assign from_below = 7'd0;
      assign below_legal = 1'b1;
    end else begin : g_take_below
      assign from_below = updated[k-1];
      assign below_legal = score[k-1] <= 7'd64;
    end

    logic [6:0] next_score;

    always_comb begin
      if (clear) begin
        next_score = 7'd0;
      end else if (move_forward) begin
        next_score = from_above;
      end else if (move_backward) begin
        next_score = from_below;
      end else begin
        next_score = updated[k];
      end
    end

    always_ff @(posedge clk) begin
      score[k] <= next_score;
    end

    assign scores[k*7+:7] = score[k];

    // Check that no score update leaves 0 to 64
    // The check starts from a legal score, because the scores start from any
    // value until the first reset or wrap start clears them.
    always @(posedge clk) begin
      if (score[k] <= 7'd64 && above_legal && below_legal) begin
        assert (next_score <= 7'd64);
      end
    end
  end

  // Mask the new edge offset for 64 positions
  always_ff @(posedge clk) begin
    if (clear) begin
      mask_count <= 7'd0;
    end else if (move_forward || move_backward) begin
      mask_count <= 7'd64;
    end else if (mask_count != 7'd0) begin
      mask_count <= mask_count - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (move_forward || move_backward) begin
      mask_forward <= move_forward;
    end
  end

  // Usable bits in the window
  always_ff @(posedge clk) begin
    if (clear) begin
      usable_count <= 7'd0;
      usable_history <= 64'd0;
    end else begin
      usable_count <= usable_count + {6'd0, usable} - {6'd0, usable_history[63]};
      usable_history <= {usable_history[62:0], usable};
    end
  end

  always_ff @(posedge clk) begin
    verify_history <= {verify_history[62:0], verify_bit};
  end

  // Written bits from base-64 to base+OFFSETS, and whether each is defined
  always_ff @(posedge clk) begin
    if (move_forward) begin
      window <= {front_bits[1], front_bits[0], window[WINDOW_BITS-1:2]};
      window_written <= {front_written[1], front_written[0], window_written[WINDOW_BITS-1:2]};
    end else if (!move_backward) begin
      window <= {front_bits[0], window[WINDOW_BITS-1:1]};
      window_written <= {front_written[0], window_written[WINDOW_BITS-1:1]};
    end
  end

endmodule
