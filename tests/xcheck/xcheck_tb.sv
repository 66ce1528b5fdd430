// Four-state reset check of the top
`timescale 1ns/1ps

module xcheck_tb;

  // Clocks and resets
  logic clk_full = 1'b0;
  logic clk_slow = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic chan_rst_n = 1'b0;
  logic hresetn = 1'b0;

  // Channel ports
  logic [15:0] det_bit = '0;
  logic [15:0] det_valid = '0;
  logic [15:0] det_dropout = '0;
  logic [15:0] fmt_bit = '0;
  logic        fmt_valid = 1'b0;
  logic [15:0] fmt_tag = '0;
  logic        rw_req_valid;
  logic        rw_req_ready = 1'b1;
  logic [15:0] rw_req_tag;
  logic [15:0] rw_req_mask;

  // AHB-Lite ports, idle
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = 4'd3;
  logic        ahb_hmastlock = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  // Scan ports, functional mode
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  real reset_ns;
  real settle_ns;
  real run_ns;
  logic checking = 1'b0;

  lysithea_rww u_top (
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

  // Run every clock at its port period
  always #4.340 clk_full = !clk_full;
  always #6.510 clk_slow = !clk_slow;
  always #5.000 hclk = !hclk;
  always #20.000 scan_clk = !scan_clk;

  // Stop on the first unknown control output
  task automatic check_outputs();
    if ($isunknown(rw_req_valid) || $isunknown(ahb_hreadyout) || $isunknown(ahb_hresp) || $isunknown(scan_out)) begin
      $display("FAIL: unknown control output at %.3f ns: rw_req_valid %b, ahb_hreadyout %b, ahb_hresp %b, scan_out %b",
               $realtime, rw_req_valid, ahb_hreadyout, ahb_hresp, scan_out);
      $fatal(1, "four-state check failed");
    end
  endtask

  always @(rw_req_valid or ahb_hreadyout or ahb_hresp or scan_out) begin
    if (checking) begin
      check_outputs();
    end
  end

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
      reset_ns = 1000.0;
    end
    if (!$value$plusargs("settle_ns=%f", settle_ns)) begin
      settle_ns = 300.0;
    end
    if (!$value$plusargs("run_ns=%f", run_ns)) begin
      run_ns = 4000.0;
    end
    $display("four-state check: resets low for %.1f ns, outputs checked from %.1f ns to %.1f ns",
             reset_ns, settle_ns, reset_ns + run_ns);

    // Let both resets act
    #(settle_ns);
    checking = 1'b1;
    check_outputs();
    $display("control outputs known in reset at %.3f ns", $realtime);

    // Release the resets and run idle
    #(reset_ns - settle_ns);
    chan_rst_n = 1'b1;
    hresetn = 1'b1;
    $display("resets released at %.3f ns", $realtime);
    #(run_ns);
    check_outputs();
    $display("XCHECK PASS: rw_req_valid, ahb_hreadyout, ahb_hresp and scan_out known from %.1f ns to %.1f ns",
             settle_ns, $realtime);
    $finish;
  end

endmodule
