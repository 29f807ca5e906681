// Four-state reset check
`timescale 1ns/1ps

module hc_reset_x_tb;

  reg clk_mc = 1'b0;
  reg pclk = 1'b0;
  reg scan_clk = 1'b0;
  reg mc_rst_n = 1'b0;
  reg presetn = 1'b0;

  always #0.4685 clk_mc = ~clk_mc;
  always #5.0 pclk = ~pclk;

  // Tie every functional input to an idle, known value
  wire [7:0] zero8 = 8'd0;

  wire [7:0] awready;
  wire [7:0] wready;
  wire [7:0] arready;
  wire [7:0] bvalid;
  wire [7:0] rvalid;
  wire [7:0] rlast;
  wire [15:0] bresp;
  wire [15:0] rresp;
  wire [7:0] cmd_valid;
  wire [7:0] cmd_write;
  wire [7:0] ch_wvalid;
  wire [7:0] ch_wlast;
  wire [7:0] rcredit;
  wire apb_pready;
  wire apb_pslverr;
  wire [15:0] scan_out;

  hagfish_chr dut (
`include "hc_reset_x_ports.svh"
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .clk_mc(clk_mc),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .mc_rst_n(mc_rst_n),
    .presetn(presetn)
  );

  // Gather the control outputs
  // Handshakes, credits and last flags count. Data fields, responses and cmd_write qualify
  // a transfer and may stay unknown until their valid first rises.
  wire [97:0] control = {awready, wready, arready, bvalid, rvalid, rlast,
                          cmd_valid, ch_wvalid, ch_wlast, rcredit, apb_pready, apb_pslverr, scan_out};

  integer cycle;
  integer unknown_cycles;

  initial begin
    unknown_cycles = 0;
    $display("reset_x: holding both resets for 6 pclk cycles");
    repeat (6) @(posedge pclk);
    mc_rst_n = 1'b1;
    presetn = 1'b1;
    $display("reset_x: resets released, checking control outputs for 200 clk_mc cycles");
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge clk_mc);
      if (cycle >= 4 && ^control === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= 5)
          $display("reset_x: unknown control output at cycle %0d: %b", cycle, control);
      end
    end
    if (unknown_cycles != 0) begin
      $display("reset_x: %0d cycles with an unknown control output", unknown_cycles);
      $error("control output unknown after reset");
      $display("RESET_X FAIL");
    end else begin
      $display("RESET_X PASS");
    end
    $finish;
  end

endmodule
