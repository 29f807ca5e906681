// Router testbench

`timescale 1ns/1ps

`include "hc_model.sv"
`include "hc_controller.sv"
`include "hc_master.sv"

module hc_tb;

  // Clocks, resets and test pins
  real period_ns = 0.937;
  logic clk_mc = 0;
  logic pclk = 0;
  logic scan_clk = 0;
  logic mc_rst_n = 0;
  logic presetn = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  // APB
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // AXI ports
  logic axi_awvalid [8];
  wire axi_awready [8];
  logic [5:0] axi_awid [8];
  logic [39:0] axi_awaddr [8];
  logic [7:0] axi_awlen [8];
  logic [2:0] axi_awsize [8];
  logic [1:0] axi_awburst [8];
  logic axi_wvalid [8];
  wire axi_wready [8];
  logic [127:0] axi_wdata [8];
  logic [15:0] axi_wstrb [8];
  logic axi_wlast [8];
  wire axi_bvalid [8];
  logic axi_bready [8];
  wire [5:0] axi_bid [8];
  wire [1:0] axi_bresp [8];
  logic axi_arvalid [8];
  wire axi_arready [8];
  logic [5:0] axi_arid [8];
  logic [39:0] axi_araddr [8];
  logic [7:0] axi_arlen [8];
  logic [2:0] axi_arsize [8];
  logic [1:0] axi_arburst [8];
  wire axi_rvalid [8];
  logic axi_rready [8];
  wire [5:0] axi_rid [8];
  wire [127:0] axi_rdata [8];
  wire [1:0] axi_rresp [8];
  wire axi_rlast [8];

  // Channel links
  wire ch_cmd_valid [8];
  wire ch_cmd_write [8];
  wire [32:0] ch_cmd_addr [8];
  wire [1:0] ch_cmd_len [8];
  wire [9:0] ch_cmd_tag [8];
  logic ch_cmd_credit [8];
  wire ch_wvalid [8];
  wire [127:0] ch_wdata [8];
  wire [15:0] ch_wstrb [8];
  wire ch_wlast [8];
  wire [9:0] ch_wtag [8];
  logic ch_wcredit [8];
  logic ch_rvalid [8];
  logic [127:0] ch_rdata [8];
  logic [1:0] ch_rresp [8];
  logic [9:0] ch_rtag [8];
  wire ch_rcredit [8];
  logic ch_bvalid [8];
  logic [1:0] ch_bresp [8];
  logic [9:0] ch_btag [8];

  // Design
  hagfish_chr dut (
    .axi0_awvalid(axi_awvalid[0]),
    .axi0_awready(axi_awready[0]),
    .axi0_awid(axi_awid[0]),
    .axi0_awaddr(axi_awaddr[0]),
    .axi0_awlen(axi_awlen[0]),
    .axi0_awsize(axi_awsize[0]),
    .axi0_awburst(axi_awburst[0]),
    .axi0_wvalid(axi_wvalid[0]),
    .axi0_wready(axi_wready[0]),
    .axi0_wdata(axi_wdata[0]),
    .axi0_wstrb(axi_wstrb[0]),
    .axi0_wlast(axi_wlast[0]),
    .axi0_bvalid(axi_bvalid[0]),
    .axi0_bready(axi_bready[0]),
    .axi0_bid(axi_bid[0]),
    .axi0_bresp(axi_bresp[0]),
    .axi0_arvalid(axi_arvalid[0]),
    .axi0_arready(axi_arready[0]),
    .axi0_arid(axi_arid[0]),
    .axi0_araddr(axi_araddr[0]),
    .axi0_arlen(axi_arlen[0]),
    .axi0_arsize(axi_arsize[0]),
    .axi0_arburst(axi_arburst[0]),
    .axi0_rvalid(axi_rvalid[0]),
    .axi0_rready(axi_rready[0]),
    .axi0_rid(axi_rid[0]),
    .axi0_rdata(axi_rdata[0]),
    .axi0_rresp(axi_rresp[0]),
    .axi0_rlast(axi_rlast[0]),
    .axi1_awvalid(axi_awvalid[1]),
    .axi1_awready(axi_awready[1]),
    .axi1_awid(axi_awid[1]),
    .axi1_awaddr(axi_awaddr[1]),
    .axi1_awlen(axi_awlen[1]),
    .axi1_awsize(axi_awsize[1]),
    .axi1_awburst(axi_awburst[1]),
    .axi1_wvalid(axi_wvalid[1]),
    .axi1_wready(axi_wready[1]),
    .axi1_wdata(axi_wdata[1]),
    .axi1_wstrb(axi_wstrb[1]),
    .axi1_wlast(axi_wlast[1]),
    .axi1_bvalid(axi_bvalid[1]),
    .axi1_bready(axi_bready[1]),
    .axi1_bid(axi_bid[1]),
    .axi1_bresp(axi_bresp[1]),
    .axi1_arvalid(axi_arvalid[1]),
    .axi1_arready(axi_arready[1]),
    .axi1_arid(axi_arid[1]),
    .axi1_araddr(axi_araddr[1]),
    .axi1_arlen(axi_arlen[1]),
    .axi1_arsize(axi_arsize[1]),
    .axi1_arburst(axi_arburst[1]),
    .axi1_rvalid(axi_rvalid[1]),
    .axi1_rready(axi_rready[1]),
    .axi1_rid(axi_rid[1]),
    .axi1_rdata(axi_rdata[1]),
    .axi1_rresp(axi_rresp[1]),
    .axi1_rlast(axi_rlast[1]),
    .axi2_awvalid(axi_awvalid[2]),
    .axi2_awready(axi_awready[2]),
    .axi2_awid(axi_awid[2]),
    .axi2_awaddr(axi_awaddr[2]),
    .axi2_awlen(axi_awlen[2]),
    .axi2_awsize(axi_awsize[2]),
    .axi2_awburst(axi_awburst[2]),
    .axi2_wvalid(axi_wvalid[2]),
    .axi2_wready(axi_wready[2]),
    .axi2_wdata(axi_wdata[2]),
    .axi2_wstrb(axi_wstrb[2]),
    .axi2_wlast(axi_wlast[2]),
    .axi2_bvalid(axi_bvalid[2]),
    .axi2_bready(axi_bready[2]),
    .axi2_bid(axi_bid[2]),
    .axi2_bresp(axi_bresp[2]),
    .axi2_arvalid(axi_arvalid[2]),
    .axi2_arready(axi_arready[2]),
    .axi2_arid(axi_arid[2]),
    .axi2_araddr(axi_araddr[2]),
    .axi2_arlen(axi_arlen[2]),
    .axi2_arsize(axi_arsize[2]),
    .axi2_arburst(axi_arburst[2]),
    .axi2_rvalid(axi_rvalid[2]),
    .axi2_rready(axi_rready[2]),
    .axi2_rid(axi_rid[2]),
    .axi2_rdata(axi_rdata[2]),
    .axi2_rresp(axi_rresp[2]),
    .axi2_rlast(axi_rlast[2]),
    .axi3_awvalid(axi_awvalid[3]),
    .axi3_awready(axi_awready[3]),
    .axi3_awid(axi_awid[3]),
    .axi3_awaddr(axi_awaddr[3]),
    .axi3_awlen(axi_awlen[3]),
    .axi3_awsize(axi_awsize[3]),
    .axi3_awburst(axi_awburst[3]),
    .axi3_wvalid(axi_wvalid[3]),
    .axi3_wready(axi_wready[3]),
    .axi3_wdata(axi_wdata[3]),
    .axi3_wstrb(axi_wstrb[3]),
    .axi3_wlast(axi_wlast[3]),
    .axi3_bvalid(axi_bvalid[3]),
    .axi3_bready(axi_bready[3]),
    .axi3_bid(axi_bid[3]),
    .axi3_bresp(axi_bresp[3]),
    .axi3_arvalid(axi_arvalid[3]),
    .axi3_arready(axi_arready[3]),
    .axi3_arid(axi_arid[3]),
    .axi3_araddr(axi_araddr[3]),
    .axi3_arlen(axi_arlen[3]),
    .axi3_arsize(axi_arsize[3]),
    .axi3_arburst(axi_arburst[3]),
    .axi3_rvalid(axi_rvalid[3]),
    .axi3_rready(axi_rready[3]),
    .axi3_rid(axi_rid[3]),
    .axi3_rdata(axi_rdata[3]),
    .axi3_rresp(axi_rresp[3]),
    .axi3_rlast(axi_rlast[3]),
    .axi4_awvalid(axi_awvalid[4]),
    .axi4_awready(axi_awready[4]),
    .axi4_awid(axi_awid[4]),
    .axi4_awaddr(axi_awaddr[4]),
    .axi4_awlen(axi_awlen[4]),
    .axi4_awsize(axi_awsize[4]),
    .axi4_awburst(axi_awburst[4]),
    .axi4_wvalid(axi_wvalid[4]),
    .axi4_wready(axi_wready[4]),
    .axi4_wdata(axi_wdata[4]),
    .axi4_wstrb(axi_wstrb[4]),
    .axi4_wlast(axi_wlast[4]),
    .axi4_bvalid(axi_bvalid[4]),
    .axi4_bready(axi_bready[4]),
    .axi4_bid(axi_bid[4]),
    .axi4_bresp(axi_bresp[4]),
    .axi4_arvalid(axi_arvalid[4]),
    .axi4_arready(axi_arready[4]),
    .axi4_arid(axi_arid[4]),
    .axi4_araddr(axi_araddr[4]),
    .axi4_arlen(axi_arlen[4]),
    .axi4_arsize(axi_arsize[4]),
    .axi4_arburst(axi_arburst[4]),
    .axi4_rvalid(axi_rvalid[4]),
    .axi4_rready(axi_rready[4]),
    .axi4_rid(axi_rid[4]),
    .axi4_rdata(axi_rdata[4]),
    .axi4_rresp(axi_rresp[4]),
    .axi4_rlast(axi_rlast[4]),
    .axi5_awvalid(axi_awvalid[5]),
    .axi5_awready(axi_awready[5]),
    .axi5_awid(axi_awid[5]),
    .axi5_awaddr(axi_awaddr[5]),
    .axi5_awlen(axi_awlen[5]),
    .axi5_awsize(axi_awsize[5]),
    .axi5_awburst(axi_awburst[5]),
    .axi5_wvalid(axi_wvalid[5]),
    .axi5_wready(axi_wready[5]),
    .axi5_wdata(axi_wdata[5]),
    .axi5_wstrb(axi_wstrb[5]),
    .axi5_wlast(axi_wlast[5]),
    .axi5_bvalid(axi_bvalid[5]),
    .axi5_bready(axi_bready[5]),
    .axi5_bid(axi_bid[5]),
    .axi5_bresp(axi_bresp[5]),
    .axi5_arvalid(axi_arvalid[5]),
    .axi5_arready(axi_arready[5]),
    .axi5_arid(axi_arid[5]),
    .axi5_araddr(axi_araddr[5]),
    .axi5_arlen(axi_arlen[5]),
    .axi5_arsize(axi_arsize[5]),
    .axi5_arburst(axi_arburst[5]),
    .axi5_rvalid(axi_rvalid[5]),
    .axi5_rready(axi_rready[5]),
    .axi5_rid(axi_rid[5]),
    .axi5_rdata(axi_rdata[5]),
    .axi5_rresp(axi_rresp[5]),
    .axi5_rlast(axi_rlast[5]),
    .axi6_awvalid(axi_awvalid[6]),
    .axi6_awready(axi_awready[6]),
    .axi6_awid(axi_awid[6]),
    .axi6_awaddr(axi_awaddr[6]),
    .axi6_awlen(axi_awlen[6]),
    .axi6_awsize(axi_awsize[6]),
    .axi6_awburst(axi_awburst[6]),
    .axi6_wvalid(axi_wvalid[6]),
    .axi6_wready(axi_wready[6]),
    .axi6_wdata(axi_wdata[6]),
    .axi6_wstrb(axi_wstrb[6]),
    .axi6_wlast(axi_wlast[6]),
    .axi6_bvalid(axi_bvalid[6]),
    .axi6_bready(axi_bready[6]),
    .axi6_bid(axi_bid[6]),
    .axi6_bresp(axi_bresp[6]),
    .axi6_arvalid(axi_arvalid[6]),
    .axi6_arready(axi_arready[6]),
    .axi6_arid(axi_arid[6]),
    .axi6_araddr(axi_araddr[6]),
    .axi6_arlen(axi_arlen[6]),
    .axi6_arsize(axi_arsize[6]),
    .axi6_arburst(axi_arburst[6]),
    .axi6_rvalid(axi_rvalid[6]),
    .axi6_rready(axi_rready[6]),
    .axi6_rid(axi_rid[6]),
    .axi6_rdata(axi_rdata[6]),
    .axi6_rresp(axi_rresp[6]),
    .axi6_rlast(axi_rlast[6]),
    .axi7_awvalid(axi_awvalid[7]),
    .axi7_awready(axi_awready[7]),
    .axi7_awid(axi_awid[7]),
    .axi7_awaddr(axi_awaddr[7]),
    .axi7_awlen(axi_awlen[7]),
    .axi7_awsize(axi_awsize[7]),
    .axi7_awburst(axi_awburst[7]),
    .axi7_wvalid(axi_wvalid[7]),
    .axi7_wready(axi_wready[7]),
    .axi7_wdata(axi_wdata[7]),
    .axi7_wstrb(axi_wstrb[7]),
    .axi7_wlast(axi_wlast[7]),
    .axi7_bvalid(axi_bvalid[7]),
    .axi7_bready(axi_bready[7]),
    .axi7_bid(axi_bid[7]),
    .axi7_bresp(axi_bresp[7]),
    .axi7_arvalid(axi_arvalid[7]),
    .axi7_arready(axi_arready[7]),
    .axi7_arid(axi_arid[7]),
    .axi7_araddr(axi_araddr[7]),
    .axi7_arlen(axi_arlen[7]),
    .axi7_arsize(axi_arsize[7]),
    .axi7_arburst(axi_arburst[7]),
    .axi7_rvalid(axi_rvalid[7]),
    .axi7_rready(axi_rready[7]),
    .axi7_rid(axi_rid[7]),
    .axi7_rdata(axi_rdata[7]),
    .axi7_rresp(axi_rresp[7]),
    .axi7_rlast(axi_rlast[7]),
    .ch0_cmd_valid(ch_cmd_valid[0]),
    .ch0_cmd_write(ch_cmd_write[0]),
    .ch0_cmd_addr(ch_cmd_addr[0]),
    .ch0_cmd_len(ch_cmd_len[0]),
    .ch0_cmd_tag(ch_cmd_tag[0]),
    .ch0_cmd_credit(ch_cmd_credit[0]),
    .ch0_wvalid(ch_wvalid[0]),
    .ch0_wdata(ch_wdata[0]),
    .ch0_wstrb(ch_wstrb[0]),
    .ch0_wlast(ch_wlast[0]),
    .ch0_wtag(ch_wtag[0]),
    .ch0_wcredit(ch_wcredit[0]),
    .ch0_rvalid(ch_rvalid[0]),
    .ch0_rdata(ch_rdata[0]),
    .ch0_rresp(ch_rresp[0]),
    .ch0_rtag(ch_rtag[0]),
    .ch0_rcredit(ch_rcredit[0]),
    .ch0_bvalid(ch_bvalid[0]),
    .ch0_bresp(ch_bresp[0]),
    .ch0_btag(ch_btag[0]),
    .ch1_cmd_valid(ch_cmd_valid[1]),
    .ch1_cmd_write(ch_cmd_write[1]),
    .ch1_cmd_addr(ch_cmd_addr[1]),
    .ch1_cmd_len(ch_cmd_len[1]),
    .ch1_cmd_tag(ch_cmd_tag[1]),
    .ch1_cmd_credit(ch_cmd_credit[1]),
    .ch1_wvalid(ch_wvalid[1]),
    .ch1_wdata(ch_wdata[1]),
    .ch1_wstrb(ch_wstrb[1]),
    .ch1_wlast(ch_wlast[1]),
    .ch1_wtag(ch_wtag[1]),
    .ch1_wcredit(ch_wcredit[1]),
    .ch1_rvalid(ch_rvalid[1]),
    .ch1_rdata(ch_rdata[1]),
    .ch1_rresp(ch_rresp[1]),
    .ch1_rtag(ch_rtag[1]),
    .ch1_rcredit(ch_rcredit[1]),
    .ch1_bvalid(ch_bvalid[1]),
    .ch1_bresp(ch_bresp[1]),
    .ch1_btag(ch_btag[1]),
    .ch2_cmd_valid(ch_cmd_valid[2]),
    .ch2_cmd_write(ch_cmd_write[2]),
    .ch2_cmd_addr(ch_cmd_addr[2]),
    .ch2_cmd_len(ch_cmd_len[2]),
    .ch2_cmd_tag(ch_cmd_tag[2]),
    .ch2_cmd_credit(ch_cmd_credit[2]),
    .ch2_wvalid(ch_wvalid[2]),
    .ch2_wdata(ch_wdata[2]),
    .ch2_wstrb(ch_wstrb[2]),
    .ch2_wlast(ch_wlast[2]),
    .ch2_wtag(ch_wtag[2]),
    .ch2_wcredit(ch_wcredit[2]),
    .ch2_rvalid(ch_rvalid[2]),
    .ch2_rdata(ch_rdata[2]),
    .ch2_rresp(ch_rresp[2]),
    .ch2_rtag(ch_rtag[2]),
    .ch2_rcredit(ch_rcredit[2]),
    .ch2_bvalid(ch_bvalid[2]),
    .ch2_bresp(ch_bresp[2]),
    .ch2_btag(ch_btag[2]),
    .ch3_cmd_valid(ch_cmd_valid[3]),
    .ch3_cmd_write(ch_cmd_write[3]),
    .ch3_cmd_addr(ch_cmd_addr[3]),
    .ch3_cmd_len(ch_cmd_len[3]),
    .ch3_cmd_tag(ch_cmd_tag[3]),
    .ch3_cmd_credit(ch_cmd_credit[3]),
    .ch3_wvalid(ch_wvalid[3]),
    .ch3_wdata(ch_wdata[3]),
    .ch3_wstrb(ch_wstrb[3]),
    .ch3_wlast(ch_wlast[3]),
    .ch3_wtag(ch_wtag[3]),
    .ch3_wcredit(ch_wcredit[3]),
    .ch3_rvalid(ch_rvalid[3]),
    .ch3_rdata(ch_rdata[3]),
    .ch3_rresp(ch_rresp[3]),
    .ch3_rtag(ch_rtag[3]),
    .ch3_rcredit(ch_rcredit[3]),
    .ch3_bvalid(ch_bvalid[3]),
    .ch3_bresp(ch_bresp[3]),
    .ch3_btag(ch_btag[3]),
    .ch4_cmd_valid(ch_cmd_valid[4]),
    .ch4_cmd_write(ch_cmd_write[4]),
    .ch4_cmd_addr(ch_cmd_addr[4]),
    .ch4_cmd_len(ch_cmd_len[4]),
    .ch4_cmd_tag(ch_cmd_tag[4]),
    .ch4_cmd_credit(ch_cmd_credit[4]),
    .ch4_wvalid(ch_wvalid[4]),
    .ch4_wdata(ch_wdata[4]),
    .ch4_wstrb(ch_wstrb[4]),
    .ch4_wlast(ch_wlast[4]),
    .ch4_wtag(ch_wtag[4]),
    .ch4_wcredit(ch_wcredit[4]),
    .ch4_rvalid(ch_rvalid[4]),
    .ch4_rdata(ch_rdata[4]),
    .ch4_rresp(ch_rresp[4]),
    .ch4_rtag(ch_rtag[4]),
    .ch4_rcredit(ch_rcredit[4]),
    .ch4_bvalid(ch_bvalid[4]),
    .ch4_bresp(ch_bresp[4]),
    .ch4_btag(ch_btag[4]),
    .ch5_cmd_valid(ch_cmd_valid[5]),
    .ch5_cmd_write(ch_cmd_write[5]),
    .ch5_cmd_addr(ch_cmd_addr[5]),
    .ch5_cmd_len(ch_cmd_len[5]),
    .ch5_cmd_tag(ch_cmd_tag[5]),
    .ch5_cmd_credit(ch_cmd_credit[5]),
    .ch5_wvalid(ch_wvalid[5]),
    .ch5_wdata(ch_wdata[5]),
    .ch5_wstrb(ch_wstrb[5]),
    .ch5_wlast(ch_wlast[5]),
    .ch5_wtag(ch_wtag[5]),
    .ch5_wcredit(ch_wcredit[5]),
    .ch5_rvalid(ch_rvalid[5]),
    .ch5_rdata(ch_rdata[5]),
    .ch5_rresp(ch_rresp[5]),
    .ch5_rtag(ch_rtag[5]),
    .ch5_rcredit(ch_rcredit[5]),
    .ch5_bvalid(ch_bvalid[5]),
    .ch5_bresp(ch_bresp[5]),
    .ch5_btag(ch_btag[5]),
    .ch6_cmd_valid(ch_cmd_valid[6]),
    .ch6_cmd_write(ch_cmd_write[6]),
    .ch6_cmd_addr(ch_cmd_addr[6]),
    .ch6_cmd_len(ch_cmd_len[6]),
    .ch6_cmd_tag(ch_cmd_tag[6]),
    .ch6_cmd_credit(ch_cmd_credit[6]),
    .ch6_wvalid(ch_wvalid[6]),
    .ch6_wdata(ch_wdata[6]),
    .ch6_wstrb(ch_wstrb[6]),
    .ch6_wlast(ch_wlast[6]),
    .ch6_wtag(ch_wtag[6]),
    .ch6_wcredit(ch_wcredit[6]),
    .ch6_rvalid(ch_rvalid[6]),
    .ch6_rdata(ch_rdata[6]),
    .ch6_rresp(ch_rresp[6]),
    .ch6_rtag(ch_rtag[6]),
    .ch6_rcredit(ch_rcredit[6]),
    .ch6_bvalid(ch_bvalid[6]),
    .ch6_bresp(ch_bresp[6]),
    .ch6_btag(ch_btag[6]),
    .ch7_cmd_valid(ch_cmd_valid[7]),
    .ch7_cmd_write(ch_cmd_write[7]),
    .ch7_cmd_addr(ch_cmd_addr[7]),
    .ch7_cmd_len(ch_cmd_len[7]),
    .ch7_cmd_tag(ch_cmd_tag[7]),
    .ch7_cmd_credit(ch_cmd_credit[7]),
    .ch7_wvalid(ch_wvalid[7]),
    .ch7_wdata(ch_wdata[7]),
    .ch7_wstrb(ch_wstrb[7]),
    .ch7_wlast(ch_wlast[7]),
    .ch7_wtag(ch_wtag[7]),
    .ch7_wcredit(ch_wcredit[7]),
    .ch7_rvalid(ch_rvalid[7]),
    .ch7_rdata(ch_rdata[7]),
    .ch7_rresp(ch_rresp[7]),
    .ch7_rtag(ch_rtag[7]),
    .ch7_rcredit(ch_rcredit[7]),
    .ch7_bvalid(ch_bvalid[7]),
    .ch7_bresp(ch_bresp[7]),
    .ch7_btag(ch_btag[7]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .clk_mc(clk_mc),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .mc_rst_n(mc_rst_n),
    .presetn(presetn)
  );

  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] GRANULE = 12'h008;
  localparam bit [11:0] MASK0 = 12'h00C;
  localparam int RESET_CYCLES = 43;
  localparam int RETURN_SPREAD = 14;
  localparam int HOLD_CYCLES = 20;
  localparam bit [11:0] spare_offsets [4] = '{12'h018, 12'h009, 12'h100, 12'hFFC};

  // Bench state
  hc_model model;
  hc_random random;
  hc_controller controller [8];
  hc_master master [8];
  string test = "workload";
  int seed = 1;
  int sweep_step = 1;
  bit running;
  int cycle;
  int pclk_cycle;
  int watchdog_cycles = 60000;

  // Reset sequencing
  bit mc_reset_start;
  bit mc_reset_active;
  int mc_reset_length;
  int controller_offset;
  int reset_fall;
  int reset_rise;
  int live_cycle = 1 << 30;
  int presetn_fall;
  int presetn_rise = -100;
  int apb_live = 1 << 30;

  // Configuration seen by the bench
  bit [2:0] shadow_granule;
  bit [31:0] shadow_mask [3];
  hc_map staged_map;
  hc_map upcoming;
  bit apply_pending;
  bit apply_interrupted;
  int apply_start_cycle;
  int apply_done_cycle;
  int loaded_expected;

  // Traffic
  bit traffic_on;
  bit traffic_ports [8];
  int traffic_percent = 100;
  int traffic_read_percent = 50;
  int traffic_slack = 1000;
  int traffic_depth = 2;
  int traffic_lengths;
  int traffic_ids = 8;
  int traffic_pool_percent;
  int traffic_strobe_percent;
  int traffic_unsupported_percent;
  int traffic_error_percent;
  int traffic_span_bits = 18;

  // Throughput window
  int window_start = 1 << 30;
  int window_end = 1 << 30;
  longint window_beats;
  longint window_reads;
  longint window_stalls [4];
  longint window_starved;
  longint window_idle [8][6];
  bit port_full [8];
  int report_interval = 3000;

  // Request shares on one channel
  int share_channel = -1;
  int share_count [8];
  bit [2:0] share_order [$];

  // Commands and last write beats on one channel, for the turn between the lanes
  typedef enum int {TURN_DATA, TURN_READ, TURN_WRITE} hc_turn_kind;
  typedef struct {
    int cycle;
    int port;
    hc_turn_kind kind;
  } hc_turn_event;
  int turn_channel = -1;
  hc_turn_event turn_events [$];

  // Response stability
  bit r_waiting [8];
  bit [5:0] r_id [8];
  hc_beat r_data [8];
  bit [1:0] r_resp [8];
  bit r_last [8];
  bit b_waiting [8];
  bit [5:0] b_id [8];
  bit [1:0] b_resp [8];

  // Clocks
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high) clk_mc = 1;
      #(high) clk_mc = 0;
    end
  end

  initial begin
    int phase;
    phase = 1;
    void'($value$plusargs("seed=%d", phase));
    #(0.3 + (phase % 40) * 0.117);
    forever #5 pclk = ~pclk;
  end

  // Run the cycle engine on the falling edge of clk_mc
  always @(negedge clk_mc)
    if (running)
      step();

  always @(negedge pclk)
    if (running)
      apb_step();

  function automatic void step();
    cycle++;
    model.cycle = cycle;
    if (cycle > watchdog_cycles) begin
      model.fail("watchdog", $sformatf("test %s still running after %0d cycles", test, cycle));
      conclude(0);
    end
    reset_step();
    for (int c = 0; c < 8; c++)
      link_drive(c);
    if (traffic_on && !mc_reset_active)
      generate_traffic();
    axi_step();
    for (int c = 0; c < 8; c++)
      link_observe(c);
    check_outputs();
    if (share_channel >= 0 && ch_cmd_valid[share_channel] === 1'b1) begin
      share_count[ch_cmd_tag[share_channel][9:7]]++;
      share_order.push_back(ch_cmd_tag[share_channel][9:7]);
    end
    if (turn_channel >= 0)
      watch_turns();
    if (cycle >= window_start && cycle < window_end)
      count_window();
  endfunction

  // Record a last write beat ahead of a command in the same cycle, because a write command
  // can reach the pins together with its own last beat
  function automatic void watch_turns();
    int c;
    c = turn_channel;
    if (ch_wvalid[c] === 1'b1 && ch_wlast[c] === 1'b1)
      turn_events.push_back('{cycle, ch_wtag[c][9:7], TURN_DATA});
    if (ch_cmd_valid[c] === 1'b1)
      turn_events.push_back('{cycle, ch_cmd_tag[c][9:7], ch_cmd_write[c] ? TURN_WRITE : TURN_READ});
  endfunction

  function automatic void reset_step();
    if (mc_reset_start && !mc_reset_active) begin
      mc_reset_start = 0;
      mc_reset_active = 1;
      mc_rst_n = 0;
      reset_fall = cycle;
      reset_rise = cycle + mc_reset_length;
      model.clock_reset(apply_pending, staged_map);
      model.memory = new();
      for (int c = 0; c < 8; c++) begin
        model.copy_memory(controller[c].memory);
        controller[c].enter_reset();
      end
      for (int p = 0; p < 8; p++) begin
        master[p].clear();
        r_waiting[p] = 0;
        b_waiting[p] = 0;
      end
      if (live_cycle > cycle)
        live_cycle = cycle + 3;
    end
    if (mc_reset_active && cycle == reset_rise) begin
      mc_rst_n = 1;
      mc_reset_active = 0;
    end
    for (int c = 0; c < 8; c++)
      if (controller[c].in_reset && cycle > reset_fall && cycle >= reset_rise + controller_offset)
        controller[c].leave_reset(cycle, reset_rise);
  endfunction

  // Drive the controller outputs
  function automatic void link_drive(int c);
    hc_controller link;
    link = controller[c];
    link.drive(cycle, 1);
    ch_cmd_credit[c] = link.cmd_credit;
    ch_wcredit[c] = link.wcredit;
    ch_rvalid[c] = link.rvalid;
    ch_bvalid[c] = link.bvalid;
    if (link.rvalid) begin
      ch_rdata[c] = link.rdata;
      ch_rresp[c] = link.rresp;
      ch_rtag[c] = link.rtag;
    end
    if (link.bvalid) begin
      ch_bresp[c] = link.bresp;
      ch_btag[c] = link.btag;
    end
  endfunction

  // Pass the block outputs to the controller
  function automatic void link_observe(int c);
    hc_controller link;
    link = controller[c];
    if (!(link.in_reset && mc_reset_active && cycle < reset_fall + 3))
      link.observe(cycle, ch_cmd_valid[c] === 1'b1, ch_cmd_write[c], ch_cmd_addr[c], ch_cmd_len[c], ch_cmd_tag[c],
                   ch_wvalid[c] === 1'b1, ch_wdata[c], ch_wstrb[c], ch_wlast[c], ch_wtag[c], ch_rcredit[c] === 1'b1);
    link.perform(cycle);
    model.command_credit[c] = !link.in_reset && link.command_credits_settled() >= 1;
    model.write_credit[c] = !link.in_reset && link.write_credits_settled() >= 1;
    if (!model.command_credit[c])
      model.credit_lost(c, 0);
    if (!model.write_credit[c])
      model.credit_lost(c, 1);
  endfunction

  // Run the AXI masters
  function automatic void axi_step();
    for (int p = 0; p < 8; p++) begin
      hc_master port;
      bit ready;
      port = master[p];
      if (mc_reset_active) begin
        axi_awvalid[p] = 0;
        axi_wvalid[p] = 0;
        axi_arvalid[p] = 0;
        axi_rready[p] = 0;
        axi_bready[p] = 0;
        continue;
      end

      // present the write address
      if (port.aw_current == null && port.aw_queue.size() > 0)
        if (port.aw_queue[0].issue_cycle <= cycle && (!port.aw_queue[0].w_early || port.aw_queue[0].w_count == port.aw_queue[0].length
                                                       || (port.aw_queue[0].aw_after_beats >= 0 && port.aw_queue[0].w_count >= port.aw_queue[0].aw_after_beats))) begin
          port.aw_current = port.aw_queue.pop_front();
          port.aw_current.address_sent = 1;
        end
      axi_awvalid[p] = port.aw_current != null;
      if (port.aw_current != null) begin
        axi_awid[p] = port.aw_current.id;
        axi_awaddr[p] = port.aw_current.address;
        axi_awlen[p] = port.aw_current.length - 1;
        axi_awsize[p] = port.aw_current.size;
        axi_awburst[p] = port.aw_current.kind;
        if (axi_awready[p] === 1'b1) begin
          model.accept_address(port.aw_current);
          port.aw_current = null;
        end
      end

      // present write data
      if (!port.w_presented && port.w_queue.size() > 0)
        if ((port.w_queue[0].w_early || port.w_queue[0].address_sent) && cycle >= port.w_queue[0].w_issue_cycle && cycle > port.w_last_cycle + port.w_gap)
          port.w_presented = 1;
      axi_wvalid[p] = port.w_presented;
      if (port.w_presented) begin
        hc_burst burst;
        burst = port.w_queue[0];
        axi_wdata[p] = burst.data[port.w_beat];
        axi_wstrb[p] = burst.strobe[port.w_beat];
        axi_wlast[p] = port.w_beat == burst.length - 1;
        if (axi_wready[p] === 1'b1) begin
          model.accept_w(burst, port.w_beat);
          port.w_beat++;
          port.w_presented = 0;
          port.w_last_cycle = cycle;
          if (port.w_beat == burst.length) begin
            void'(port.w_queue.pop_front());
            port.w_beat = 0;
          end
        end
      end

      // present the read address
      if (port.ar_current == null && port.ar_queue.size() > 0 && port.ar_queue[0].issue_cycle <= cycle) begin
        port.ar_current = port.ar_queue.pop_front();
        port.ar_current.address_sent = 1;
      end
      axi_arvalid[p] = port.ar_current != null;
      if (port.ar_current != null) begin
        axi_arid[p] = port.ar_current.id;
        axi_araddr[p] = port.ar_current.address;
        axi_arlen[p] = port.ar_current.length - 1;
        axi_arsize[p] = port.ar_current.size;
        axi_arburst[p] = port.ar_current.kind;
        if (axi_arready[p] === 1'b1) begin
          model.accept_address(port.ar_current);
          port.ar_current = null;
        end
      end

      // take read data
      ready = cycle >= port.rready_low_until && random.chance(port.rready_percent);
      axi_rready[p] = ready;
      if (!ready)
        model.ports[p].rready_low_cycle = cycle;
      if (axi_rvalid[p] === 1'b1 && ready)
        model.accept_r(p, axi_rid[p], axi_rdata[p], axi_rresp[p], axi_rlast[p]);

      // take the write response
      ready = cycle >= port.bready_low_until && random.chance(port.bready_percent);
      axi_bready[p] = ready;
      if (axi_bvalid[p] === 1'b1 && ready)
        model.accept_b(p, axi_bid[p], axi_bresp[p]);
    end
  endfunction

  // Check the block outputs
  function automatic void check_outputs();
    bit settling;
    bit in_reset;
    settling = mc_reset_active || cycle <= reset_rise + 3;
    in_reset = cycle >= reset_fall + 3 && cycle <= reset_rise + 2;
    for (int p = 0; p < 8; p++) begin
      if (cycle >= live_cycle) begin
        if ($isunknown({axi_awready[p], axi_wready[p], axi_arready[p], axi_bvalid[p], axi_rvalid[p]}))
          model.fail("x_output", $sformatf("port %0d awready %b wready %b arready %b bvalid %b rvalid %b", p, axi_awready[p], axi_wready[p], axi_arready[p], axi_bvalid[p], axi_rvalid[p]));
        if (axi_bvalid[p] === 1'b1 && $isunknown({axi_bid[p], axi_bresp[p]}))
          model.fail("x_output", $sformatf("port %0d bid or bresp unknown", p));
        if (axi_rvalid[p] === 1'b1 && $isunknown({axi_rid[p], axi_rresp[p], axi_rlast[p], axi_rdata[p]}))
          model.fail("x_output", $sformatf("port %0d R beat unknown", p));
      end
      if (in_reset && {axi_awready[p], axi_wready[p], axi_arready[p], axi_bvalid[p], axi_rvalid[p]} !== 5'd0)
        model.fail("reset_outputs", $sformatf("port %0d ready or valid high in reset", p));
      if (!settling && r_waiting[p] && (axi_rvalid[p] !== 1'b1 || axi_rid[p] !== r_id[p] || axi_rdata[p] !== r_data[p] || axi_rresp[p] !== r_resp[p] || axi_rlast[p] !== r_last[p]))
        model.fail("axi_r_stable", $sformatf("port %0d R beat changed or dropped before rready", p));
      if (!settling && b_waiting[p] && (axi_bvalid[p] !== 1'b1 || axi_bid[p] !== b_id[p] || axi_bresp[p] !== b_resp[p]))
        model.fail("axi_b_stable", $sformatf("port %0d B changed or dropped before bready", p));
      r_waiting[p] = axi_rvalid[p] === 1'b1 && axi_rready[p] !== 1'b1;
      r_id[p] = axi_rid[p];
      r_data[p] = axi_rdata[p];
      r_resp[p] = axi_rresp[p];
      r_last[p] = axi_rlast[p];
      b_waiting[p] = axi_bvalid[p] === 1'b1 && axi_bready[p] !== 1'b1;
      b_id[p] = axi_bid[p];
      b_resp[p] = axi_bresp[p];
    end
    for (int c = 0; c < 8; c++) begin
      if (cycle >= live_cycle) begin
        if ($isunknown({ch_cmd_valid[c], ch_wvalid[c], ch_rcredit[c]}))
          model.fail("x_output", $sformatf("channel %0d cmd_valid %b wvalid %b rcredit %b", c, ch_cmd_valid[c], ch_wvalid[c], ch_rcredit[c]));
        if (ch_cmd_valid[c] === 1'b1 && $isunknown({ch_cmd_write[c], ch_cmd_addr[c], ch_cmd_len[c], ch_cmd_tag[c]}))
          model.fail("x_output", $sformatf("channel %0d command fields unknown", c));
        if (ch_wvalid[c] === 1'b1 && $isunknown({ch_wdata[c], ch_wstrb[c], ch_wlast[c], ch_wtag[c]}))
          model.fail("x_output", $sformatf("channel %0d write beat unknown", c));
      end
      if (in_reset && {ch_cmd_valid[c], ch_wvalid[c], ch_rcredit[c]} !== 3'd0)
        model.fail("reset_outputs", $sformatf("channel %0d valid or rcredit high in reset", c));
    end
    if (cycle >= live_cycle && $isunknown(scan_out))
      model.fail("x_output", "scan_out unknown");
  endfunction

  // Count beats in the throughput window
  function automatic void count_window();
    for (int p = 0; p < 8; p++)
      port_full[p] = model.ports[p].read_beats > 124 || model.ports[p].read_pieces > 31 ||
                     model.distinct_ids(p, null) >= model.tracked_ids;
    for (int c = 0; c < 8; c++) begin
      window_beats += (ch_wvalid[c] === 1'b1) + (ch_rvalid[c] === 1'b1);
      window_reads += ch_rvalid[c] === 1'b1;
      window_starved += controller[c].queue.size() == 0 && controller[c].busy == 0;
      window_idle[c][idle_cause(c)]++;
    end
    for (int p = 0; p < 8; p++) begin
      window_stalls[0] += axi_awvalid[p] === 1'b1 && axi_awready[p] !== 1'b1;
      window_stalls[1] += axi_wvalid[p] === 1'b1 && axi_wready[p] !== 1'b1;
      window_stalls[2] += axi_arvalid[p] === 1'b1 && axi_arready[p] !== 1'b1;
      window_stalls[3] += axi_rvalid[p] !== 1'b1;
    end
  endfunction

  // Tell why a channel's data bus moved no beat in this cycle
  // The bench sees the block only at its pins, so a port counts as full from the
  // bursts it has accepted and not yet answered.
  function automatic int idle_cause(int c);
    hc_map map;
    int state;
    state = controller[c].bus_state;
    if (state != BUS_EMPTY)
      return state;
    map = model.active_map();

    // write pieces held for their data or a write credit
    for (int p = 0; p < 8; p++)
      foreach (model.ports[p].waiting_write[i]) begin
        hc_piece piece;
        piece = model.ports[p].waiting_write[i];
        if (map.channel(piece.address) == c && !piece.entered)
          return BUS_WRITE;
        if (map.channel(piece.address) == c && !model.write_credit[c])
          return BUS_CREDIT;
      end

    // reads held by a full reorder buffer, piece FIFO or tracker
    for (int p = 0; p < 8; p++) begin
      hc_port_state port;
      port = model.ports[p];
      if (!port_full[p])
        continue;
      if (axi_arvalid[p] === 1'b1 && axi_arready[p] !== 1'b1 && map.channel(axi_araddr[p]) == c)
        return BUS_PORT;
      foreach (port.waiting_read[i])
        if (map.channel(port.waiting_read[i].address) == c)
          return BUS_PORT;
    end
    return BUS_EMPTY;
  endfunction

  function automatic void idle_report(string label);
    longint total [6];
    foreach (total[k])
      total[k] = 0;
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < 6; k++)
        total[k] += window_idle[c][k];
    $display("[%0d] %s idle channel cycles: no command %0d, write data %0d, write credit %0d, read credits out %0d, port full %0d",
             cycle, label, total[BUS_EMPTY], total[BUS_WRITE], total[BUS_CREDIT], total[BUS_RETURN], total[BUS_PORT]);
  endfunction

  function automatic void apb_step();
    pclk_cycle++;
    if (pclk_cycle >= apb_live && $isunknown({apb_pready, apb_pslverr}))
      model.fail("x_output", "pready or pslverr unknown");
    if (presetn === 1'b0 && pclk_cycle >= presetn_fall + 3 && apb_pready !== 1'b0)
      model.fail("apb_reset", "pready high while the APB side is in reset");
  endfunction

  // Bursts and addresses

  function automatic hc_burst make_burst(bit write, int port, int id, bit [39:0] address, int length);
    hc_burst burst;
    model.serial++;
    burst = new(model.serial, write, port, id, address, length);
    burst.issue_cycle = cycle;
    if (write)
      for (int i = 0; i < length; i++) begin
        bit [31:0] bits;
        bits = random.next();
        burst.data[i] = random.beat();
        burst.strobe[i] = random.chance(traffic_strobe_percent) ? bits[15:0] : 16'hFFFF;
      end
    return burst;
  endfunction

  // Move a burst whose pieces would alias between two maps that may be in force, because its commands could not be told apart
  function automatic void send(hc_burst burst);
    hc_map choices [$];
    foreach (model.candidates[i])
      choices.push_back(model.maps[model.candidates[i]]);
    if (upcoming != null)
      if (!model.map_possible(upcoming.id))
        choices.push_back(upcoming);
    for (int tries = 0; tries < 50 && model.aliased(burst, choices); tries++) begin
      bit [39:0] address;
      address = private_address(burst.port, 0);
      address[5:4] = burst.address[5:4];
      burst.address = address;
    end
    master[burst.port].send(burst);
  endfunction

  function automatic bit [39:0] private_address(int port, bit aligned);
    bit [39:0] address;
    address = {random.next(), random.next()};
    address = address & ((40'd1 << traffic_span_bits) - 1);
    address[39:36] = port + 1;
    address[3:0] = 0;
    if (aligned)
      address[5:4] = 0;
    return address;
  endfunction

  function automatic bit [39:0] pool_address(bit aligned);
    bit [39:0] address;
    address = 40'h00_0100_0000 + 40'd16 * random.below(256);
    if (aligned)
      address[5:4] = 0;
    return address;
  endfunction

  function automatic bit [39:0] address_on(hc_map map, int channel, int port);
    for (int tries = 0; tries < 400; tries++) begin
      bit [39:0] address;
      address = private_address(port, 1);
      if (map.channel(address) == channel)
        return address;
    end
    model.fail("bench", $sformatf("no address found for channel %0d", channel));
    return 0;
  endfunction

  function automatic hc_map random_map();
    bit [31:0] bits;
    bits = random.next();
    upcoming = model.add_map(random.below(7), random.next(), random.next(), bits);
    return upcoming;
  endfunction

  function automatic int pick_length();
    case (traffic_lengths)
      0: return 4;
      1: return 1 + random.below(16);
      default: return random.chance(15) ? 256 - random.below(8) : 1 + random.below(40);
    endcase
  endfunction

  function automatic hc_burst random_burst(bit write, int port);
    hc_burst burst;
    bit [39:0] address;
    int id;
    bit aligned;
    aligned = traffic_lengths == 0;
    if (random.chance(traffic_pool_percent))
      address = pool_address(aligned);
    else
      address = private_address(port, aligned);
    if (traffic_lengths == 0)
      id = write ? 8 + master[port].writes_sent % 8 : master[port].reads_sent % 8;
    else
      id = random.below(traffic_ids);
    burst = make_burst(write, port, id, address, pick_length());
    if (random.chance(traffic_unsupported_percent)) begin
      if (random.chance(50))
        burst.size = random.chance(50) ? 3'b011 : 3'b101 + random.below(3);
      else
        burst.kind = random.chance(50) ? 2'b00 : 2'b10 + random.below(2);
    end
    return burst;
  endfunction

  function automatic void generate_traffic();
    for (int p = 0; p < 8; p++) begin
      hc_master port;
      port = master[p];
      if (!traffic_ports[p] || !random.chance(traffic_percent))
        continue;
      if (random.chance(traffic_read_percent)) begin
        if (port.ar_queue.size() < traffic_depth && port.reads_sent <= port.writes_sent + traffic_slack)
          send(random_burst(0, p));
      end
      else if (port.aw_queue.size() < traffic_depth && port.writes_sent <= port.reads_sent + traffic_slack)
        send(random_burst(1, p));
    end
    if (traffic_error_percent > 0)
      for (int c = 0; c < 8; c++) begin
        if (random.below(1000) < traffic_error_percent)
          controller[c].write_errors = 1;
        if (random.below(1000) < traffic_error_percent)
          controller[c].read_errors = 1;
      end
  endfunction

  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_mc);
  endtask

  task automatic wait_until(int target);
    while (cycle < target)
      @(posedge clk_mc);
  endtask

  function automatic bit all_idle();
    if (!model.idle() || mc_reset_active || mc_reset_start)
      return 0;
    for (int p = 0; p < 8; p++)
      if (!master[p].idle() || master[p].w_presented)
        return 0;
    for (int c = 0; c < 8; c++)
      if (!controller[c].idle())
        return 0;
    return 1;
  endfunction

  task automatic wait_idle(int limit);
    int start;
    start = cycle;
    while (!all_idle()) begin
      @(posedge clk_mc);
      if (cycle - start > limit) begin
        model.fail("drain", $sformatf("traffic still outstanding %0d cycles after it stopped", limit));
        model.report_outstanding();
        break;
      end
    end
  endtask

  task automatic wait_done(hc_burst burst, int limit, string check);
    int start;
    start = cycle;
    while (!burst.done() && cycle - start <= limit)
      @(posedge clk_mc);
    if (!burst.done())
      model.fail(check, $sformatf("%s not complete after %0d cycles", burst.text(), limit));
  endtask

  // Resets

  task automatic clock_reset(int length, int offset);
    mc_reset_length = length;
    controller_offset = offset;
    if (apply_pending)
      apply_interrupted = 1;
    if (!apply_pending)
      loaded_expected = 0;
    else
      loaded_expected = -1;
    mc_reset_start = 1;
    while (!mc_reset_active)
      @(posedge clk_mc);
    first_accesses(reset_rise);
  endtask

  // Present a write and a read on every port in the given cycle
  function automatic void first_accesses(int when);
    for (int p = 0; p < 8; p++) begin
      hc_burst write;
      hc_burst read;
      write = make_burst(1, p, 60, private_address(p, 1), 4);
      read = make_burst(0, p, 61, private_address(p, 1), 4);
      write.issue_cycle = when;
      read.issue_cycle = when;
      send(write);
      send(read);
    end
  endfunction

  task automatic apb_reset(int length);
    @(negedge pclk);
    // Let this edge's APB check run first, so that the reset counts from this edge in every run
    #0.1;
    presetn = 0;
    presetn_fall = pclk_cycle;
    if (apply_pending)
      apply_interrupted = 1;
    shadow_granule = 0;
    shadow_mask = '{0, 0, 0};
    repeat (length)
      @(negedge pclk);
    presetn = 1;
    presetn_rise = pclk_cycle;
    if (!mc_reset_active && !mc_reset_start)
      first_accesses(cycle + 1);
  endtask

  // APB accesses

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data, output bit [31:0] result, output bit error, input bit immediate);
    int waited;
    if (!immediate)
      @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 40) begin
      @(negedge pclk);
      waited++;
    end
    if (apb_pready !== 1'b1)
      model.fail("apb_ready", $sformatf("no pready for the access to %h", address));
    result = apb_prdata;
    error = apb_pslverr === 1'b1;
    if (!write && $isunknown(apb_prdata))
      model.fail("x_output", $sformatf("prdata unknown reading %h", address));
    @(posedge pclk);
    #0.1;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, output bit error, input bit immediate = 0);
    bit [31:0] ignored;
    apb_access(1, address, data, ignored, error, immediate);
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data, output bit error, input bit immediate = 0);
    apb_access(0, address, 32'd0, data, error, immediate);
  endtask

  task automatic register_write(bit [11:0] address, bit [31:0] data, input bit immediate = 0);
    bit error;
    bit expected;
    apb_write(address, data, error, immediate);
    expected = 0;
    case (address)
      GRANULE: expected = data[2:0] == 3'd7;
      MASK0, MASK0 + 4, MASK0 + 8: expected = 0;
      default: expected = 1;
    endcase
    if (error != expected)
      model.fail("apb_slverr", $sformatf("write of %h to %h gave pslverr %b", data, address, error));
    if (!error) begin
      if (address == GRANULE)
        shadow_granule = data[2:0];
      else if (address >= MASK0 && address <= MASK0 + 8)
        shadow_mask[(address - MASK0) / 4] = data;
    end
  endtask

  task automatic register_check(bit [11:0] address, input bit immediate = 0);
    bit [31:0] data;
    bit [31:0] expected;
    bit error;
    apb_read(address, data, error, immediate);
    expected = 0;
    if (address == GRANULE)
      expected = shadow_granule;
    else if (address >= MASK0 && address <= MASK0 + 8)
      expected = shadow_mask[(address - MASK0) / 4];
    if (data !== expected || error != (address > MASK0 + 8 || address[1:0] != 0))
      model.fail("apb_register", $sformatf("read of %h gave %h pslverr %b, expected %h", address, data, error, expected));
  endtask

  task automatic status_check(string when);
    bit [31:0] status;
    bit error;
    apb_read(STATUS, status, error);
    if (error || status[31:2] !== 0 || $isunknown(status))
      model.fail("apb_register", $sformatf("STATUS read %h pslverr %b %s", status, error, when));
    if (loaded_expected >= 0 && !apply_pending && status[1] !== loaded_expected[0])
      model.fail("status_loaded", $sformatf("STATUS.LOADED %b %s, expected %0d", status[1], when, loaded_expected));
  endtask

  // Apply handshake

  task automatic apply_registers(hc_map map);
    register_write(GRANULE, map.granule);
    for (int k = 0; k < 3; k++)
      register_write(MASK0 + 4 * k, map.mask[k]);
  endtask

  task automatic apply_request(hc_map map, input bit immediate = 0);
    bit error;
    apply_start_cycle = cycle;
    model.apply_started(map);
    apb_write(CTRL, 32'd1, error, immediate);
    apply_done_cycle = cycle;
    if (error) begin
      model.fail("apply_refused", "CTRL.APPLY refused while STATUS.BUSY read 0");
      return;
    end
    staged_map = map;
    apply_pending = 1;
    apply_interrupted = 0;
  endtask

  task automatic apply_wait(output int busy_cycles);
    bit [31:0] status;
    bit error;
    bit done;
    done = 0;
    for (int polls = 0; polls < 300; polls++) begin
      apb_read(STATUS, status, error);
      if (!status[0]) begin
        done = 1;
        break;
      end
    end
    busy_cycles = cycle - apply_done_cycle;
    upcoming = null;
    if (!done) begin
      model.fail("apply_hang", $sformatf("STATUS.BUSY still set %0d cycles after CTRL.APPLY", busy_cycles));
      return;
    end
    if (apply_pending && !apply_interrupted) begin
      model.apply_completed(staged_map);
      loaded_expected = 1;
      if (status[1] !== 1'b1)
        model.fail("status_loaded", "STATUS.LOADED is 0 after a completed apply");
    end
    apply_pending = 0;
  endtask

  task automatic apply(hc_map map);
    int busy_cycles;
    apply_registers(map);
    apply_request(map);
    apply_wait(busy_cycles);
  endtask

  // Freeze every controller after a reset and check that the block uses exactly the credits it was given
  task automatic credit_probe();
    hc_map map;
    int commands [8];
    int pieces [8];
    if (!model.map_settled())
      return;
    map = model.active_map();
    $display("[%0d] credit probe", cycle);
    for (int c = 0; c < 8; c++) begin
      controller[c].freeze = 1;
      commands[c] = controller[c].commands_taken;
      pieces[c] = controller[c].pieces_started;
    end
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < controller[c].command_depth + 2; k++) begin
        int port;
        port = (c + k) % 8;
        send(make_burst(0, port, 32 + c, address_on(map, c, port), 1));
      end
      for (int k = 0; k <= controller[c].write_depth; k++)
        send(make_burst(1, c, 48 + k, address_on(map, c, c), 1));
    end
    wait_cycles(120);
    for (int c = 0; c < 8; c++) begin
      if (controller[c].commands_taken - commands[c] != controller[c].command_depth)
        model.fail("credit_count", $sformatf("channel %0d took %0d commands on %0d credits", c, controller[c].commands_taken - commands[c], controller[c].command_depth));
      if (controller[c].pieces_started - pieces[c] != controller[c].write_depth)
        model.fail("credit_count", $sformatf("channel %0d took %0d write pieces on %0d credits", c, controller[c].pieces_started - pieces[c], controller[c].write_depth));
      if (controller[c].read_credits != controller[c].return_depth)
        model.fail("credit_count", $sformatf("channel %0d holds %0d read credits, expected %0d", c, controller[c].read_credits, controller[c].return_depth));
    end
    for (int c = 0; c < 8; c++)
      controller[c].freeze = 0;
    wait_idle(3000);
  endtask

  // Send a few bursts on every port to show which map is in force
  task automatic probe_traffic(int count);
    for (int p = 0; p < 8; p++)
      for (int i = 0; i < count; i++) begin
        send(make_burst(1, p, i, private_address(p, 1), 4));
        send(make_burst(0, p, i, private_address(p, 1), 4));
      end
    wait_idle(4000);
  endtask

  function automatic void set_depths(int commands, int writes);
    for (int c = 0; c < 8; c++) begin
      controller[c].command_depth = commands;
      controller[c].write_depth = writes;
    end
  endfunction

  function automatic void set_reorder(bit reorder);
    for (int c = 0; c < 8; c++)
      controller[c].reorder = reorder;
  endfunction

  function automatic void set_ready(int rready, int bready);
    for (int p = 0; p < 8; p++) begin
      master[p].rready_percent = rready;
      master[p].bready_percent = bready;
    end
  endfunction

  // Power-up
  task automatic start();
    model = new();
    random = new(seed);
    for (int c = 0; c < 8; c++) begin
      controller[c] = new(c, model, random);
      controller[c].enter_reset();
    end
    for (int p = 0; p < 8; p++) begin
      master[p] = new(p);
      traffic_ports[p] = 1;
      axi_awvalid[p] = 0;
      axi_wvalid[p] = 0;
      axi_arvalid[p] = 0;
      axi_rready[p] = 0;
      axi_bready[p] = 0;
      axi_awid[p] = 0;
      axi_awaddr[p] = 0;
      axi_awlen[p] = 0;
      axi_awsize[p] = 0;
      axi_awburst[p] = 0;
      axi_wdata[p] = 0;
      axi_wstrb[p] = 0;
      axi_wlast[p] = 0;
      axi_arid[p] = 0;
      axi_araddr[p] = 0;
      axi_arlen[p] = 0;
      axi_arsize[p] = 0;
      axi_arburst[p] = 0;
    end
    for (int c = 0; c < 8; c++) begin
      ch_cmd_credit[c] = 0;
      ch_wcredit[c] = 0;
      ch_rvalid[c] = 0;
      ch_rdata[c] = 0;
      ch_rresp[c] = 0;
      ch_rtag[c] = 0;
      ch_bvalid[c] = 0;
      ch_bresp[c] = 0;
      ch_btag[c] = 0;
    end
    shadow_mask = '{0, 0, 0};
    staged_map = model.maps[0];
    mc_reset_length = RESET_CYCLES + 4;
    controller_offset = 0;
    mc_reset_start = 1;
    running = 1;
    fork
      begin
        repeat (5)
          @(negedge pclk);
        presetn = 1;
        presetn_rise = pclk_cycle;
        apb_live = pclk_cycle;
      end
    join_none
    wait_until(mc_reset_length + 30);
    $display("[%0d] out of reset, test %s, seed %0d", cycle, test, seed);
  endtask

  function automatic void conclude(bit drained);
    hc_memory memories [8];
    if (drained && all_idle()) begin
      for (int c = 0; c < 8; c++) begin
        memories[c] = controller[c].memory;
        model.compare_memory(controller[c].memory);
      end
      model.compare_expected(memories);
    end
    $display("[%0d] %0d commands, %0d beats compared, request latency read %0d (%0d checked) write %0d (%0d checked), read data latency %0d (%0d checked)",
             cycle, model.commands_seen, model.beats_compared, model.request_worst[0], model.request_checked[0],
             model.request_worst[1], model.request_checked[1], model.data_worst, model.data_checked);
    foreach (model.failures[name])
      $display("failed check %s: %0d times", name, model.failures[name]);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // A map that differs from the registers in GRANULE and MASK0, so two writes stage it
  function automatic hc_map next_map();
    bit [2:0] granule;
    granule = (shadow_granule + 1 + random.below(6)) % 7;
    upcoming = model.add_map(granule, random.next(), shadow_mask[1], shadow_mask[2]);
    return upcoming;
  endfunction

  task automatic apply_quick(hc_map map, input bit immediate = 0);
    register_write(MASK0, map.mask[0]);
    register_write(GRANULE, map.granule);
    apply_request(map, immediate);
  endtask

  // Reset in each cycle of the apply handshake
  task automatic sweep_apply(int kind);
    hc_map map;
    int length;
    int busy_cycles;
    int last;
    int offsets [5] = '{-2, -1, 1, 2, 0};
    map = next_map();
    apply_quick(map);
    apply_wait(length);
    last = kind == 0 ? length + 4 : length / 10 + 2;
    $display("[%0d] apply handshake takes %0d cycles; resets at offsets 0 to %0d", cycle, length, last);
    for (int offset = 0; offset <= last; offset += (kind == 0 ? sweep_step : 1)) begin
      map = next_map();
      traffic_on = 1;
      apply_quick(map);
      if (kind == 0) begin
        wait_until(apply_done_cycle + offset);
        clock_reset(RESET_CYCLES, offsets[offset % 5]);
        wait_until(reset_rise);
        status_check("in the first APB cycle after a clk_mc reset");
      end
      else begin
        repeat (offset)
          @(negedge pclk);
        if (kind == 2)
          fork
            clock_reset(RESET_CYCLES, offsets[offset % 5]);
            apb_reset(4);
          join
        else
          apb_reset(4);
        register_check(GRANULE, 1);
      end
      apply_wait(busy_cycles);
      traffic_on = 0;
      wait_idle(4000);
      map = next_map();
      apply_quick(map);
      apply_wait(busy_cycles);
      probe_traffic(1);
      if (kind != 1)
        credit_probe();
    end
  endtask

  // Sustained workload
  task automatic test_workload();
    traffic_lengths = 0;
    traffic_slack = 2;
    traffic_depth = 2;
    traffic_span_bits = 20;
    traffic_on = 1;
    window_start = cycle + 1500;
    window_end = window_start + 12000;
    wait_until(window_start);
    $display("[%0d] measuring", cycle);
    while (cycle + report_interval < window_end) begin
      wait_cycles(report_interval);
      idle_report("so far");
    end
    wait_until(window_end);
    traffic_on = 0;
    wait_idle(4000);
    begin
      real span;
      span = window_end - window_start;
      $display("[%0d] read beats %0.2f and write beats %0.2f a cycle; channels without a command %0.1f%%", cycle,
               window_reads / span, (window_beats - window_reads) / span, 100.0 * window_starved / (8 * span));
      $display("[%0d] ports waiting on awready %0.1f%%, wready %0.1f%%, arready %0.1f%%, with no R beat %0.1f%%", cycle,
               100.0 * window_stalls[0] / (8 * span), 100.0 * window_stalls[1] / (8 * span),
               100.0 * window_stalls[2] / (8 * span), 100.0 * window_stalls[3] / (8 * span));
      $display("[%0d] idle cycles of each channel's data bus, by cause, over %0d cycles:", cycle, window_end - window_start);
      $display("  channel  no command  write data  write credit  read credits out  port full");
      for (int c = 0; c < 8; c++)
        $display("  %7d  %10d  %10d  %12d  %16d  %9d", c, window_idle[c][BUS_EMPTY], window_idle[c][BUS_WRITE],
                 window_idle[c][BUS_CREDIT], window_idle[c][BUS_RETURN], window_idle[c][BUS_PORT]);
      idle_report("window");
      $display("FIGURE beats_per_cycle %0.2f", window_beats / span);
    end
  endtask

  // clk_mc reset alone
  task automatic test_reset_clock();
    int offsets [5] = '{-2, -1, 1, 2, 0};
    set_depths(4, 2);
    traffic_lengths = 1;
    traffic_percent = 30;
    traffic_pool_percent = 10;
    for (int i = 0; i < 5; i++) begin
      traffic_on = 1;
      wait_cycles(100 + random.below(300));
      $display("[%0d] clk_mc reset %0d, controllers released %0d cycles from the edge", cycle, i, offsets[i]);
      clock_reset(RESET_CYCLES, offsets[i]);
      wait_until(reset_rise);
      status_check("in the first APB cycle after a clk_mc reset");
      wait_until(reset_rise + 40);
      traffic_on = 0;
      wait_idle(3000);
      credit_probe();
    end
    traffic_percent = 5;
    sweep_apply(0);
  endtask

  // presetn alone
  task automatic test_reset_apb();
    traffic_lengths = 1;
    traffic_percent = 30;
    traffic_pool_percent = 10;
    traffic_on = 1;
    for (int i = 0; i < 5; i++) begin
      wait_cycles(100 + random.below(300));
      $display("[%0d] presetn reset %0d", cycle, i);
      apb_reset(4);
      register_check(GRANULE, 1);
      register_write(MASK0 + 4, random.next());
      register_check(MASK0 + 4);
      repeat (4)
        @(negedge pclk);
      status_check("after a presetn reset");
    end
    traffic_on = 0;
    wait_idle(3000);
    traffic_percent = 5;
    sweep_apply(1);
  endtask

  // LOADED across a presetn reset
  // A read that waits in its access phase through the reset completes on the third pclk edge
  // after presetn rises, so the sweep starts the read in each pclk cycle from the fall of
  // presetn until the first read that LOADED can no longer miss.
  task automatic test_loaded_reset();
    $display("[%0d] both resets at their minimum lengths", cycle);
    fork
      clock_reset(RESET_CYCLES, 0);
      apb_reset(4);
    join
    wait_until(reset_rise + 40);
    wait_idle(3000);
    status_check("after both resets");

    for (int length = 4; length <= 5; length++) begin
      string seen;
      seen = "";
      for (int offset = 0; offset <= length + 4; offset++) begin
        bit [31:0] during;
        bit [31:0] after;
        bit during_error;
        bit after_error;

        // load a new map and wait for STATUS to read 0x2
        apply(random_map());
        wait_idle(3000);

        // start the read's setup phase offset pclk cycles after presetn falls
        fork
          apb_reset(length);
          begin
            repeat (offset)
              @(negedge pclk);
            apb_read(STATUS, during, during_error);
          end
        join
        apb_read(STATUS, after, after_error);
        seen = {seen, $sformatf(" %0h,%0h", during, after)};
        if (during !== 32'h2 || during_error)
          model.fail("loaded_reset", $sformatf("STATUS read %h pslverr %b with its setup phase %0d pclk cycles after presetn fell for %0d, expected 2",
                                               during, during_error, offset, length));
        if (after !== 32'h2 || after_error)
          model.fail("loaded_reset", $sformatf("STATUS read %h pslverr %b right after the read set up %0d pclk cycles after presetn fell for %0d, expected 2",
                                               after, after_error, offset, length));
      end
      $display("[%0d] presetn low for %0d pclk cycles, STATUS read in each cycle from the fall and right after:%s", cycle, length, seen);
    end
    wait_idle(3000);
  endtask

  // Both resets together
  task automatic test_reset_both();
    int offsets [5] = '{-2, -1, 1, 2, 0};
    set_depths(4, 2);
    traffic_lengths = 1;
    traffic_percent = 30;
    traffic_pool_percent = 10;
    for (int i = 0; i < 5; i++) begin
      traffic_on = 1;
      wait_cycles(100 + random.below(300));
      $display("[%0d] both resets %0d, controllers released %0d cycles from the edge", cycle, i, offsets[i]);
      fork
        clock_reset(RESET_CYCLES, offsets[i]);
        apb_reset(4);
      join
      register_check(GRANULE, 1);
      wait_until(reset_rise + 40);
      traffic_on = 0;
      wait_idle(3000);
      credit_probe();
    end
    reset_in_test_mode();
    hold_in_test_mode();
    traffic_percent = 5;
    sweep_apply(2);
  endtask

  // Both reset pins low in test mode
  task automatic reset_in_test_mode();
    $display("[%0d] both reset pins low for 8 scan_clk cycles in test mode", cycle);
    register_write(MASK0 + 8, random.next());

    // switch the clock muxes while clk_mc, pclk and scan_clk are all low
    @(negedge pclk);
    @(negedge clk_mc);
    test_mode = 1;

    // pulse both resets, then clock the released pins into the synchronizers
    mc_rst_n = 0;
    presetn = 0;
    scan_cycles(8);
    mc_rst_n = 1;
    presetn = 1;
    scan_cycles(4);

    // return to the functional clocks
    @(negedge pclk);
    @(negedge clk_mc);
    test_mode = 0;

    // check that registers, LOADED, the map and the credits survived
    status_check("after both reset pins fell in test mode");
    register_check(GRANULE);
    for (int k = 0; k < 3; k++)
      register_check(MASK0 + 4 * k);
    probe_traffic(1);
    credit_probe();
  endtask

  // Run clk_mc in test mode with scan_clk low and work in flight
  task automatic hold_in_test_mode();
    logic [203:0] held [17];
    bit changed;
    bit moved;

    // start 16-beat reads and writes on every port
    $display("[%0d] clk_mc runs for %0d cycles in test mode with bursts in flight", cycle, HOLD_CYCLES);
    for (int p = 0; p < 8; p++) begin
      send(make_burst(1, p, 5, private_address(p, 1), 16));
      send(make_burst(0, p, 6, private_address(p, 1), 16));
    end
    wait_cycles(12);

    // stop the cycle engine after a clk_mc edge, then switch while all clocks are low
    // The engine must step exactly once between two edges of the block's clk_mc tree, so
    // this task stops it here and takes the next step itself on the way back.
    @(negedge pclk);
    @(posedge clk_mc);
    running = 0;
    @(negedge clk_mc);
    test_mode = 1;
    for (int group = 0; group < 17; group++)
      held[group] = output_group(group);

    // check that no output moves while only clk_mc runs
    changed = 0;
    for (int count = 1; count <= HOLD_CYCLES && !changed; count++) begin
      @(negedge clk_mc);
      for (int group = 0; group < 17 && !changed; group++)
        if (output_group(group) !== held[group]) begin
          model.fail("test_mode_hold", $sformatf("%s outputs changed in clk_mc cycle %0d of test mode", group_name(group), count));
          changed = 1;
        end
    end

    // return to function mode and take the skipped step
    @(negedge pclk);
    @(negedge clk_mc);
    test_mode = 0;
    step();
    @(posedge clk_mc);
    running = 1;

    // check that the bursts move on and complete
    moved = 0;
    repeat (4) begin
      @(negedge clk_mc);
      for (int group = 0; group < 16; group++)
        moved |= output_group(group) !== held[group];
    end
    if (!moved)
      model.fail("test_mode_hold", "no output moved after test mode, so the hold showed nothing");
    wait_idle(3000);
  endtask

  // Block outputs by port, by channel, then APB and scan_out
  function automatic logic [203:0] output_group(int group);
    if (group < 8)
      return {axi_awready[group], axi_wready[group], axi_arready[group], axi_bvalid[group], axi_bid[group], axi_bresp[group],
              axi_rvalid[group], axi_rid[group], axi_rdata[group], axi_rresp[group], axi_rlast[group]};
    if (group < 16)
      return {ch_cmd_valid[group - 8], ch_cmd_write[group - 8], ch_cmd_addr[group - 8], ch_cmd_len[group - 8], ch_cmd_tag[group - 8],
              ch_wvalid[group - 8], ch_wdata[group - 8], ch_wstrb[group - 8], ch_wlast[group - 8], ch_wtag[group - 8], ch_rcredit[group - 8]};
    return {apb_prdata, apb_pready, apb_pslverr, scan_out};
  endfunction

  function automatic string group_name(int group);
    if (group < 8)
      return $sformatf("port %0d", group);
    if (group < 16)
      return $sformatf("channel %0d", group - 8);
    return "APB and scan";
  endfunction

  task automatic scan_cycles(int count);
    repeat (count) begin
      #5 scan_clk = 1;
      #5 scan_clk = 0;
    end
  endtask

  // Map changes
  task automatic test_apply();
    hc_map map;
    int busy_cycles;
    traffic_span_bits = 16;

    // check the register map
    $display("[%0d] APB register map", cycle);
    register_check(GRANULE);
    for (int k = 0; k < 3; k++)
      register_check(MASK0 + 4 * k);
    register_write(GRANULE, 32'd3);
    register_check(GRANULE);
    register_write(GRANULE, 32'd7);
    register_check(GRANULE);
    for (int k = 0; k < 3; k++) begin
      register_write(MASK0 + 4 * k, random.next());
      register_check(MASK0 + 4 * k);
    end
    foreach (spare_offsets[i]) begin
      register_write(spare_offsets[i], random.next());
      register_check(spare_offsets[i]);
    end
    status_check("before any apply");

    // apply a new map in each cycle of an incoming burst
    for (int offset = 0; offset <= 40; offset++) begin
      map = next_map();
      register_write(MASK0, map.mask[0]);
      register_write(GRANULE, map.granule);
      @(negedge pclk);
      fork
        apply_request(map, 1);
        begin
          wait_cycles(offset);
          for (int p = 0; p < 8; p++) begin
            send(make_burst(1, p, 1, private_address(p, 1), 16));
            send(make_burst(0, p, 2, private_address(p, 1), 16));
          end
        end
      join
      apply_wait(busy_cycles);
      wait_idle(4000);
      if (offset % 10 == 0)
        $display("[%0d] apply during bursts, offset %0d, busy %0d cycles", cycle, offset, busy_cycles);
    end

    // assert presetn while an apply waits for a long drain
    for (int i = 0; i < 4; i++) begin
      set_ready(30, 100);
      for (int p = 0; p < 8; p++) begin
        send(make_burst(0, p, 3, private_address(p, 1), 256));
        send(make_burst(1, p, 4, private_address(p, 1), 64));
      end
      wait_cycles(30);
      map = next_map();
      apply_quick(map);
      if (i == 0)
        apply_refused_while_busy();
      repeat (2 + 5 * i)
        @(negedge pclk);
      $display("[%0d] presetn during the drain of an apply", cycle);
      apb_reset(4);
      register_check(GRANULE, 1);
      apply_wait(busy_cycles);

      // apply again while the long reads keep the interrupted map waiting, with short bursts beside them
      if (i > 0) begin
        traffic_percent = 20;
        traffic_on = 1;
        map = next_map();
        apply_quick(map);
        apply_wait(busy_cycles);
        $display("[%0d] second apply behind an interrupted one took %0d cycles", cycle, busy_cycles);
        traffic_on = 0;
      end
      set_ready(100, 100);
      wait_idle(8000);
      probe_traffic(2);
      map = next_map();
      apply_quick(map);
      apply_wait(busy_cycles);
      probe_traffic(1);
    end

    // reset clk_mc after a completed apply
    map = random_map();
    apply(map);
    probe_traffic(2);
    $display("[%0d] clk_mc reset after an apply", cycle);
    clock_reset(RESET_CYCLES, 0);
    wait_until(reset_rise);
    status_check("after a clk_mc reset that followed an apply");
    register_check(GRANULE);
    for (int k = 0; k < 3; k++)
      register_check(MASK0 + 4 * k);
    wait_until(reset_rise + 30);
    probe_traffic(2);

    // reset clk_mc during an apply, then apply again
    for (int offset = 2; offset < 80; offset += 11) begin
      map = next_map();
      apply_quick(map);
      wait_until(apply_done_cycle + offset);
      clock_reset(RESET_CYCLES, 0);
      wait_until(reset_rise);
      apply_wait(busy_cycles);
      wait_cycles(30);
      map = next_map();
      apply_quick(map);
      apply_wait(busy_cycles);
      status_check("after an apply that followed an interrupted one");
      probe_traffic(1);
    end
  endtask

  // Check that a second apply is refused while the first waits for its drain
  task automatic apply_refused_while_busy();
    bit [31:0] status;
    bit error;
    apb_read(STATUS, status, error);
    if (status[0] !== 1'b1)
      model.fail("apply_busy", "STATUS.BUSY reads 0 while an apply waits for its drain");
    apb_write(CTRL, 32'd1, error);
    if (!error)
      model.fail("apply_busy", "CTRL.APPLY accepted while STATUS.BUSY is set");
  endtask

  // Error responses
  task automatic test_errors();
    hc_map map;
    traffic_lengths = 1;
    traffic_percent = 40;
    traffic_ids = 4;
    traffic_unsupported_percent = 25;
    traffic_on = 1;
    wait_cycles(2500);
    traffic_on = 0;
    wait_idle(4000);
    traffic_unsupported_percent = 0;
    $display("[%0d] SLVERR from one piece of a split write", cycle);
    map = model.active_map();
    for (int p = 0; p < 8; p++)
      for (int bad = 0; bad < 3; bad++) begin
        hc_burst write;
        hc_burst read;
        bit [39:0] address;
        address = private_address(p, 1);
        write = make_burst(1, p, 5, address, 12);
        controller[map.channel(address + 64 * bad)].write_errors = 1;
        send(write);
        wait_done(write, 300, "split_write_error");
        if (write.responded && write.response !== 2'b10)
          model.fail("split_write_error", $sformatf("%s with an error on piece %0d got B %b", write.text(), bad, write.response));
        read = make_burst(0, p, 6, address, 12);
        send(read);
        wait_done(read, 300, "split_write_error");
        read = make_burst(0, p, 6, address, 12);
        controller[map.channel(address + 64 * bad)].read_errors = 1;
        send(read);
        wait_done(read, 300, "split_read_error");
      end
    wait_idle(2000);
    traffic_error_percent = 5;
    traffic_on = 1;
    wait_cycles(2000);
    traffic_on = 0;
    traffic_error_percent = 0;
  endtask

  // Write data order and latency
  task automatic test_write_data();
    int worst;
    hc_burst write;
    hc_burst read;
    worst = 0;
    $display("[%0d] W beats before AW", cycle);
    for (int p = 0; p < 8; p++)
      for (int length = 1; length <= 4; length++) begin
        int latency;
        int start;
        write = make_burst(1, p, 3, private_address(p, 1), length);
        write.w_early = 1;
        write.issue_cycle = 1 << 30;
        send(write);
        start = cycle;
        while (write.w_count < length && cycle - start < 100)
          @(posedge clk_mc);
        wait_cycles(10);
        write.issue_cycle = cycle;
        wait_done(write, 300, "w_before_aw");
        latency = write.pieces[0].command_cycle - write.accept_cycle;
        if (latency > worst)
          worst = latency;
        if (latency > 8)
          model.fail("w_before_aw_latency", $sformatf("%s reached channel %0d %0d cycles after its AW", write.text(), write.pieces[0].channel, latency));
      end
    $display("FIGURE w_before_aw_latency %0d", worst);

    $display("[%0d] slow W master", cycle);
    master[1].w_gap = 3;
    master[2].w_gap = 3;
    for (int i = 0; i < 6; i++) begin
      send(make_burst(1, 1, 2, private_address(1, 1), 16));
      send(make_burst(1, 2, 2, private_address(2, 1), 16));
      for (int p = 3; p < 8; p++)
        send(make_burst(1, p, 2, private_address(p, 1), 4));
      wait_idle(2000);
    end
    master[1].w_gap = 0;
    master[2].w_gap = 0;

    $display("[%0d] AW and AR with W held for 200 cycles", cycle);
    worst = 0;
    for (int p = 0; p < 8; p++) begin
      int latency;
      write = make_burst(1, p, 7, private_address(p, 1), 4);
      write.w_issue_cycle = cycle + 200;
      send(write);
      read = make_burst(0, p, 8, private_address(p, 1), 4);
      read.issue_cycle = cycle + 1;
      send(read);
      wait_done(read, 150, "read_behind_write");
      if (read.done()) begin
        latency = read.pieces[0].command_cycle - read.accept_cycle;
        if (latency > worst)
          worst = latency;
        if (latency > 8)
          model.fail("read_behind_write", $sformatf("%s reached its channel %0d cycles after AR behind a write waiting for data", read.text(), latency));
      end
      wait_done(write, 400, "write_after_hold");
    end
    $display("FIGURE read_latency_w_held %0d", worst);

    traffic_lengths = 1;
    traffic_percent = 10;
    for (int p = 0; p < 8; p++)
      master[p].w_gap = p % 3;
    traffic_on = 1;
    wait_cycles(2500);
    traffic_on = 0;
  endtask

  // Read and write lanes
  // With GRANULE 6 and the masks at 0, address bits 14 to 12 select the channel, so a burst
  // inside one 4 KB page stays on one channel.
  localparam int LANE_LIMIT = 8;
  localparam int LANE_HOLD = 60;

  function automatic bit [39:0] page_on(hc_map map, int channel, int port);
    bit [39:0] address;
    address = address_on(map, channel, port);
    address[11:0] = 0;
    return address;
  endfunction

  // Cycle of the handshake that completes a request's first piece, or -1
  function automatic int lane_start(hc_burst burst);
    if (burst.pieces.size() == 0)
      return -1;
    return burst.write ? burst.pieces[0].ready_cycle : burst.accept_cycle;
  endfunction

  // Cycles from that handshake to the piece's command at its channel, or -1
  function automatic int lane_latency(hc_burst burst);
    if (lane_start(burst) < 0 || !burst.pieces[0].commanded)
      return -1;
    return burst.pieces[0].command_cycle - lane_start(burst);
  endfunction

  // Wait until the request's first piece reaches its channel, or is LANE_HOLD cycles late
  task automatic lane_wait(hc_burst burst);
    int start;
    start = cycle;
    while (lane_latency(burst) < 0 && (lane_start(burst) < 0 || cycle - lane_start(burst) < LANE_HOLD) && cycle - start < 2 * LANE_HOLD)
      @(posedge clk_mc);
  endtask

  function automatic void lane_check(hc_burst burst, int channel, string setting, inout int late);
    int latency;
    latency = lane_latency(burst);
    if (latency < 0) begin
      model.fail("lane_latency", $sformatf("%s did not reach channel %0d within %0d cycles %s", burst.text(), channel, LANE_HOLD, setting));
      late++;
      return;
    end
    if (burst.pieces[0].channel != channel)
      model.fail("bench", $sformatf("%s went to channel %0d, not %0d", burst.text(), burst.pieces[0].channel, channel));
    if (latency > LANE_LIMIT) begin
      model.fail("lane_latency", $sformatf("%s took %0d cycles to reach channel %0d %s", burst.text(), latency, channel, setting));
      late++;
    end
  endfunction

  // Port p's read pieces wait their turn on channel A behind three other ports while p writes to B
  task automatic lane_reads_ahead(hc_map map, inout int worst, inout int late);
    int port;
    int busy_channel;
    int free_channel;
    int others [$];
    int when;
    hc_burst read;
    hc_burst write;
    port = random.below(8);
    busy_channel = random.below(8);
    free_channel = (busy_channel + 1 + random.below(7)) % 8;
    for (int other = 0; other < 8; other++)
      if (other != port)
        others.push_back(other);
    while (others.size() > 3)
      others.delete(random.below(others.size()));

    // offer the four reads to A in one cycle, then the write to B
    when = cycle + 2;
    read = make_burst(0, port, 1, page_on(map, busy_channel, port), 5 + random.below(12));
    read.issue_cycle = when;
    send(read);
    foreach (others[k]) begin
      hc_burst rival;
      rival = make_burst(0, others[k], 2, page_on(map, busy_channel, others[k]), 10);
      rival.issue_cycle = when;
      send(rival);
    end
    write = make_burst(1, port, 3, address_on(map, free_channel, port), 4);
    write.issue_cycle = when + 1 + random.below(3);
    send(write);
    wait_done(write, 400, "lane_write");
    wait_idle(2000);

    lane_check(write, free_channel, $sformatf("after its last W beat, behind a %0d-beat read of port %0d on channel %0d",
                                              read.length, port, busy_channel), late);
    if (lane_latency(write) > worst)
      worst = lane_latency(write);
  endtask

  // Channel A takes no command, so two requests of port p wait for it, and p then sends the other kind to B
  task automatic lane_channel_full(hc_map map, bit writes_ahead, inout int worst, inout int late);
    int port;
    int busy_channel;
    int free_channel;
    int taken;
    int waiting;
    bit arrived;
    string kind;
    string setting;
    hc_burst probe;
    port = random.below(8);
    busy_channel = random.below(8);
    free_channel = (busy_channel + 1 + random.below(7)) % 8;
    if (writes_ahead) begin
      kind = "read";
      setting = $sformatf("after its AR, behind two writes of port %0d waiting for full channel %0d", port, busy_channel);
    end
    else begin
      kind = "write";
      setting = $sformatf("after its last W beat, behind two reads of port %0d waiting for full channel %0d", port, busy_channel);
    end

    // fill A's ingress queue and holding registers from the seven other ports
    controller[busy_channel].freeze = 1;
    taken = controller[busy_channel].commands_taken;
    for (int k = 0; k < 24; k++)
      for (int other = 0; other < 8; other++)
        if (other != port)
          send(make_burst(0, other, k % 4, address_on(map, busy_channel, other), 1));
    wait_cycles(150);
    waiting = 0;
    for (int other = 0; other < 8; other++)
      waiting += master[other].ar_queue.size() + (master[other].ar_current != null);
    if (controller[busy_channel].commands_taken - taken != controller[busy_channel].command_depth || waiting == 0)
      model.fail("bench", $sformatf("channel %0d took %0d commands with %0d reads still at the AXI ports, so it is not full",
                                    busy_channel, controller[busy_channel].commands_taken - taken, waiting));

    // queue two requests of port p for A, and 30 cycles later the other kind for B
    for (int k = 0; k < 2; k++)
      send(make_burst(writes_ahead, port, 4 + k, address_on(map, busy_channel, port), 1));
    wait_cycles(30);
    probe = make_burst(!writes_ahead, port, 6, address_on(map, free_channel, port), 4);
    send(probe);
    lane_wait(probe);
    lane_check(probe, free_channel, setting, late);
    arrived = lane_latency(probe) >= 0;

    // release A and drain
    controller[busy_channel].freeze = 0;
    wait_idle(4000);
    if (lane_latency(probe) > worst)
      worst = lane_latency(probe);
    if (arrived)
      $display("[%0d] lanes: port %0d %s to channel %0d took %0d cycles with channel %0d full", cycle, port, kind, free_channel,
               lane_latency(probe), busy_channel);
    else
      $display("[%0d] lanes: port %0d %s to channel %0d took %0d cycles, as it waited for channel %0d to be released after %0d", cycle,
               port, kind, free_channel, lane_latency(probe), busy_channel, LANE_HOLD);
  endtask

  // Port p's one-piece write to B and its read to A enter the tracker together or a few cycles apart
  // The write's W beats start in cycle n and its AW completes its handshake with beat aw_beat
  // (after the last one when aw_beat is 4); the AR completes its handshake ar_offset cycles later.
  task automatic lane_both(hc_map map, int aw_beat, int ar_offset, bit same_id, inout int worst_write, inout int worst_read,
                           inout int late, inout int trials);
    int port;
    int read_channel;
    int write_channel;
    int write_id;
    int read_id;
    int when;
    string setting;
    hc_burst read;
    hc_burst write;
    port = random.below(8);
    read_channel = random.below(8);
    write_channel = (read_channel + 1 + random.below(7)) % 8;
    write_id = random.below(64);
    read_id = same_id ? write_id : (write_id + 1 + random.below(63)) % 64;

    when = cycle + 3;
    write = make_burst(1, port, write_id, page_on(map, write_channel, port), 4);
    write.w_early = 1;
    write.aw_after_beats = aw_beat;
    write.w_issue_cycle = when;
    write.issue_cycle = when;
    read = make_burst(0, port, read_id, page_on(map, read_channel, port), 1 + random.below(16));
    read.issue_cycle = when + aw_beat + ar_offset;
    send(write);
    send(read);
    wait_done(write, 400, "lane_write");
    wait_done(read, 400, "lane_read");
    wait_idle(2000);

    if (write.w_cycle[0] != when || write.accept_cycle != when + aw_beat || read.accept_cycle != write.accept_cycle + ar_offset)
      model.fail("bench", $sformatf("%s and %s took their handshakes in cycles %0d (AW), %0d (AR) with W from %0d, not %0d, %0d and %0d",
                                    write.text(), read.text(), write.accept_cycle, read.accept_cycle, write.w_cycle[0],
                                    when + aw_beat, when + aw_beat + ar_offset, when));
    setting = $sformatf("with the AW at W beat %0d and the AR %0d cycles after the AW%s", aw_beat, ar_offset, same_id ? ", same ID" : "");
    lane_check(write, write_channel, $sformatf("after the handshake that completes it, %s", setting), late);
    lane_check(read, read_channel, $sformatf("after its AR, %s", setting), late);
    if (lane_latency(write) > worst_write)
      worst_write = lane_latency(write);
    if (lane_latency(read) > worst_read)
      worst_read = lane_latency(read);
    trials++;
  endtask

  // Port p's tracker holds reads on all but one of its shared entries, held by rready, and a
  // one-piece write and a read on two new IDs then reach it in the same cycle. The lane with
  // the turn takes the last shared entry and the other its reserved one, so every later R and
  // B carries its own ID. Run twice in a row on one port, the turn is seen both ways.
  task automatic lane_last_entry(hc_map map, int port, inout int trials);
    int when;
    hc_burst holders [$];
    hc_burst read;
    hc_burst write;
    master[port].rready_low_until = 1 << 30;
    for (int k = 0; k < model.tracked_ids - 1; k++) begin
      holders.push_back(make_burst(0, port, k, page_on(map, random.below(8), port), 1));
      send(holders[k]);
    end
    while (holders[model.tracked_ids - 2].accept_cycle < 0)
      @(posedge clk_mc);
    wait_cycles(20);

    when = cycle + 3;
    write = make_burst(1, port, 40 + random.below(8), page_on(map, random.below(8), port), 4);
    write.w_early = 1;
    write.aw_after_beats = 2;
    write.w_issue_cycle = when;
    write.issue_cycle = when;
    read = make_burst(0, port, 48 + random.below(8), page_on(map, random.below(8), port), 1 + random.below(4));
    read.issue_cycle = when + 2;
    send(write);
    send(read);
    wait_done(write, 400, "last_entry_write");
    if (read.accept_cycle != write.accept_cycle)
      model.fail("bench", $sformatf("%s and %s took their address handshakes in cycles %0d and %0d, not together",
                                    write.text(), read.text(), write.accept_cycle, read.accept_cycle));
    master[port].rready_low_until = cycle;
    wait_done(read, 400, "last_entry_read");
    wait_idle(2000);
    trials++;
  endtask

  // Port p's tracker is full: reads on every shared entry and on the reads' reserved one, held
  // by rready, and a write on the writes' reserved one, held by bready. Two reads and two
  // writes on new IDs then wait for entries, and the held reads are let go one beat at a time.
  // The lanes must take the freed entries in turn: one of the first read and the first write
  // gets the first freed entry, and the other the second.
  task automatic lane_turn(hc_map map, inout int late);
    int port;
    hc_burst holders [$];
    hc_burst reads [$];
    hc_burst writes [$];
    hc_burst spare_write;
    port = random.below(8);
    master[port].rready_low_until = 1 << 30;
    master[port].bready_low_until = 1 << 30;
    for (int k = 0; k <= model.tracked_ids; k++) begin
      holders.push_back(make_burst(0, port, k, page_on(map, random.below(8), port), 1));
      send(holders[k]);
    end
    while (holders[model.tracked_ids].accept_cycle < 0)
      @(posedge clk_mc);
    wait_cycles(20);
    spare_write = make_burst(1, port, 30, page_on(map, random.below(8), port), 1);
    send(spare_write);
    while (spare_write.accept_cycle < 0)
      @(posedge clk_mc);
    wait_cycles(30);
    for (int k = 0; k < 2; k++) begin
      reads.push_back(make_burst(0, port, 40 + k, page_on(map, random.below(8), port), 1));
      writes.push_back(make_burst(1, port, 50 + k, page_on(map, random.below(8), port), 1));
      send(reads[k]);
      send(writes[k]);
    end
    wait_cycles(40);
    if (lane_latency(reads[0]) >= 0 || lane_latency(writes[0]) >= 0)
      model.fail("bench", $sformatf("port %0d: a request reached its channel while the tracker was full", port));

    // let one held read go at a time, each freeing one shared entry
    for (int step = 0; step < 2; step++) begin
      int served;
      master[port].rready_low_until = cycle;
      while (!holders[step].done())
        @(posedge clk_mc);
      master[port].rready_low_until = 1 << 30;
      wait_cycles(30);
      served = (lane_latency(reads[0]) >= 0) + (lane_latency(writes[0]) >= 0);
      if (served != step + 1) begin
        model.fail("lane_turn", $sformatf("port %0d: after %0d freed tracker entries the first read %s and the first write %s",
                                          port, step + 1, lane_latency(reads[0]) >= 0 ? "has its command" : "waits",
                                          lane_latency(writes[0]) >= 0 ? "has its command" : "waits"));
        late++;
      end
    end
    master[port].rready_low_until = cycle;
    master[port].bready_low_until = cycle;
    foreach (reads[k])
      wait_done(reads[k], 400, "lane_turn_read");
    foreach (writes[k])
      wait_done(writes[k], 400, "lane_turn_write");
    wait_idle(2000);
  endtask

  // Fill channel Z's ingress queue and holding registers from every port but p, as Z takes no command
  task automatic lane_fill_channel(hc_map map, int port, int channel);
    int taken;
    int waiting;
    controller[channel].freeze = 1;
    taken = controller[channel].commands_taken;
    for (int k = 0; k < 24; k++)
      for (int other = 0; other < 8; other++)
        if (other != port)
          send(make_burst(0, other, k % 4, address_on(map, channel, other), 1));
    wait_cycles(150);
    waiting = 0;
    for (int other = 0; other < 8; other++)
      waiting += master[other].ar_queue.size() + (master[other].ar_current != null);
    if (controller[channel].commands_taken - taken != controller[channel].command_depth || waiting == 0)
      model.fail("bench", $sformatf("channel %0d took %0d commands with %0d reads still at the AXI ports, so it is not full",
                                    channel, controller[channel].commands_taken - taken, waiting));
  endtask

  // Port p holds one free shared tracker entry, and the reserved entry of one lane is busy.
  // Requests of the other lane wait for full channel Z and fill that lane's command registers
  // (and, for writes, the pending write FIFO), and a request of that lane on a new ID waits
  // behind them at the tracker, so it cannot be stamped. A one-piece request of the first lane
  // on a new ID to quiet channel B then needs the free entry, and must reach B within the
  // request bound (Interface, Latency and throughput). The shared entries are held by reads
  // whose data channel X withholds. For a write probe (stalled_reads 1) the writes' entry is
  // held by a write whose B the port withholds, and the AW completes its handshake with W beat
  // aw_beat (after the last one when aw_beat is 4). For a read probe, by a read on X.
  task automatic lane_stalled_lane(hc_map map, int port, bit stalled_reads, int aw_beat, inout int worst, inout int late, inout int trials);
    int channels [$];
    int x_channel;
    int y_channel;
    int z_channel;
    int a_channel;
    int b_channel;
    int when;
    string setting;
    hc_burst holders [$];
    hc_burst last_holder;
    hc_burst spare_holder;
    hc_burst stalled [$];
    hc_burst waiter;
    hc_burst probe;
    for (int c = 0; c < 8; c++)
      channels.push_back(c);
    channels.shuffle();
    x_channel = channels[0];
    y_channel = channels[1];
    z_channel = channels[2];
    a_channel = channels[3];
    b_channel = channels[4];

    // reads hold every shared entry, the first on Y, and X and Y withhold their data
    // The read on Y goes first, because the port returns read data in the order of its slots.
    controller[x_channel].hold_reads = 1;
    controller[y_channel].hold_reads = 1;
    master[port].bready_low_until = 1 << 30;
    last_holder = make_burst(0, port, model.tracked_ids - 1, page_on(map, y_channel, port), 1);
    send(last_holder);
    for (int k = 0; k < model.tracked_ids - 1; k++) begin
      holders.push_back(make_burst(0, port, k, page_on(map, x_channel, port) + 64 * k, 1));
      send(holders[k]);
    end
    while (holders[model.tracked_ids - 2].accept_cycle < 0)
      @(posedge clk_mc);
    wait_cycles(20);

    // the reserved entry of the probe's lane, then free the shared entry of the read on Y
    if (stalled_reads)
      spare_holder = make_burst(1, port, 40, page_on(map, x_channel, port) + 2048, 1);
    else
      spare_holder = make_burst(0, port, 40, page_on(map, x_channel, port) + 2048, 1);
    send(spare_holder);
    while (spare_holder.accept_cycle < 0)
      @(posedge clk_mc);
    wait_cycles(30);
    controller[y_channel].hold_reads = 0;
    while (!last_holder.done())
      @(posedge clk_mc);
    wait_cycles(10);

    // requests of the other lane for full Z on held IDs, then one on a new ID to A: three reads
    // fill the read lane's registers, and seven writes also fill the pending write FIFO
    lane_fill_channel(map, port, z_channel);
    for (int k = 0; k < (stalled_reads ? 3 : 7); k++) begin
      stalled.push_back(make_burst(!stalled_reads, port, k, page_on(map, z_channel, port) + 64 * k, 1));
      send(stalled[k]);
    end
    wait_cycles(30);
    waiter = make_burst(!stalled_reads, port, 50, page_on(map, a_channel, port), 1);
    send(waiter);
    wait_cycles(30);
    if (lane_latency(waiter) >= 0)
      model.fail("bench", $sformatf("%s reached channel %0d while the requests of its lane waited for full channel %0d",
                                    waiter.text(), a_channel, z_channel));

    // the probe on a new ID to quiet B
    when = cycle + 3;
    probe = make_burst(stalled_reads, port, 51, page_on(map, b_channel, port), 4);
    if (stalled_reads) begin
      probe.w_early = 1;
      probe.aw_after_beats = aw_beat;
      probe.w_issue_cycle = when;
    end
    probe.issue_cycle = when;
    send(probe);
    lane_wait(probe);
    if (stalled_reads && (probe.w_cycle[0] != when || probe.accept_cycle != when + aw_beat))
      model.fail("bench", $sformatf("%s took its AW handshake in cycle %0d with W from %0d, not %0d and %0d", probe.text(),
                                    probe.accept_cycle, probe.w_cycle[0], when + aw_beat, when));
    if (stalled_reads)
      setting = $sformatf("after the handshake that completes it, with the AW at W beat %0d, one free shared tracker entry and a read on a new ID waiting behind two reads for full channel %0d",
                          aw_beat, z_channel);
    else
      setting = $sformatf("after its AR, with one free shared tracker entry and a write on a new ID waiting behind two writes for full channel %0d",
                          z_channel);
    lane_check(probe, b_channel, setting, late);
    if (lane_latency(probe) > worst)
      worst = lane_latency(probe);
    $display("[%0d] lanes: port %0d %s to channel %0d took %0d cycles at the last free shared entry, the other lane's new request waiting",
             cycle, port, stalled_reads ? "write" : "read", b_channel, lane_latency(probe));

    // let everything go and drain
    controller[z_channel].freeze = 0;
    controller[x_channel].hold_reads = 0;
    master[port].bready_low_until = cycle;
    wait_done(probe, 600, "stalled_lane_probe");
    wait_done(waiter, 600, "stalled_lane_waiter");
    wait_idle(4000);
    trials++;
  endtask

  // Port p's one-piece write to channel c completes with its AW, and a read of p for 1 to 16
  // beats on c comes from 2 cycles before to 4 cycles after it. The two lanes share p's holding
  // register for c, so read commands that go ahead can add up to 3 cycles to the write's bound
  // (Interface, Latency and throughput), and the turn between the lanes keeps both within 11.
  localparam int SHARED_LIMIT = LANE_LIMIT + 3;

  task automatic lane_same_channel(hc_map map, inout int worst_write, inout int worst_read, inout int late);
    int port;
    int channel;
    int when;
    string setting;
    hc_burst read;
    hc_burst write;
    port = random.below(8);
    channel = random.below(8);
    when = cycle + 3;
    write = make_burst(1, port, random.below(32), page_on(map, channel, port) + 64 * (1 + random.below(8)), 4);
    write.w_early = 1;
    write.w_issue_cycle = when;
    write.issue_cycle = when;
    read = make_burst(0, port, 32 + random.below(32), page_on(map, channel, port) + 1024, 1 + random.below(16));
    read.issue_cycle = when + 4 + random.below(7) - 2;
    send(write);
    send(read);
    wait_done(write, 400, "shared_write");
    wait_done(read, 400, "shared_read");
    wait_idle(2000);
    setting = $sformatf("with a %0d-beat read of port %0d to the same channel %0d cycles after the AW", read.length, port,
                        read.accept_cycle - write.accept_cycle);
    if (lane_latency(write) < 0 || lane_latency(write) > SHARED_LIMIT) begin
      model.fail("lane_shared", $sformatf("%s took %0d cycles to reach channel %0d %s", write.text(), lane_latency(write), channel, setting));
      late++;
    end
    if (lane_latency(read) < 0 || lane_latency(read) > SHARED_LIMIT) begin
      model.fail("lane_shared", $sformatf("%s took %0d cycles to reach channel %0d %s", read.text(), lane_latency(read), channel, setting));
      late++;
    end
    if (lane_latency(write) > worst_write)
      worst_write = lane_latency(write);
    if (lane_latency(read) > worst_read)
      worst_read = lane_latency(read);
  endtask

  // In each round, several ports queue one-piece reads for channel c, and two of them also queue
  // one-piece writes 20 cycles later. Both lanes of a writing port then wait behind its holding
  // register for c while the other ports take the channel, for an odd or even number of cycles.
  // The lanes must take turns (Specification, Units), as with the 3 cycles that the other lane
  // may add to a request bound (Interface, Latency and throughput). Once a write's last beat has
  // gone out, or the port's previous write command if that is later, at most two reads of the
  // port reach c before its command: one already on its way and one that had the turn. While
  // the port's AR is held back, its read lane has a command at every turn, so no two of its
  // writes may reach c in a row.
  localparam int TURN_READS = 32;
  localparam int TURN_WRITES = 12;
  localparam int TURN_PASSES = 2;

  task automatic lane_alternate(hc_map map, int port_count, int writer, inout int checked, inout int worst, inout int late);
    int channel;
    int when;
    int round_worst;
    int ports [$];
    int held_from [8];
    int last_read [8];
    int first_write [8];
    int data_out [8];
    int reads_ahead [8];
    bit previous_write [8];
    hc_burst reads [$];
    hc_burst writes [$];
    channel = random.below(8);
    for (int p = 0; p < 8; p++)
      if (p != writer && p != (writer + 1) % 8)
        ports.push_back(p);
    while (ports.size() > port_count - 2)
      ports.delete(random.below(ports.size()));
    ports.push_front((writer + 1) % 8);
    ports.push_front(writer);

    // queue the reads, then the writes once the reads fill their lanes
    // Every command is of one beat, so the controller takes one a cycle and the ingress queue
    // stays empty. A read that waited in the queue could reach the pins after a later write.
    turn_events.delete();
    turn_channel = channel;
    when = cycle + 2;
    foreach (ports[i]) begin
      bit [39:0] page;
      page = page_on(map, channel, ports[i]);
      for (int k = 0; k < TURN_READS; k++) begin
        hc_burst read;
        read = make_burst(0, ports[i], 40 + k % 4, page + 64 * k, 1);
        read.issue_cycle = when;
        send(read);
        reads.push_back(read);
      end
      for (int k = 0; k < TURN_WRITES && i < 2; k++) begin
        hc_burst write;
        write = make_burst(1, ports[i], 48 + k % 4, page + 2048 + 64 * k, 1);
        write.issue_cycle = when + 20;
        send(write);
        writes.push_back(write);
      end
    end
    wait_idle(4000);
    turn_channel = -1;
    foreach (reads[k])
      if (reads[k].pieces[0].channel != channel)
        model.fail("bench", $sformatf("%s went to channel %0d, not %0d", reads[k].text(), reads[k].pieces[0].channel, channel));
    foreach (writes[k])
      if (writes[k].pieces[0].channel != channel)
        model.fail("bench", $sformatf("%s went to channel %0d, not %0d", writes[k].text(), writes[k].pieces[0].channel, channel));

    // find when each port's AR was first held back and when its last read went in
    foreach (ports[i]) begin
      held_from[ports[i]] = -1;
      first_write[ports[i]] = 1 << 30;
      data_out[ports[i]] = 0;
      reads_ahead[ports[i]] = 0;
      previous_write[ports[i]] = 0;
    end
    foreach (reads[k]) begin
      int port;
      int presented;
      port = reads[k].port;
      presented = reads[k].issue_cycle;
      if (k > 0 && reads[k - 1].port == port && reads[k - 1].accept_cycle >= presented)
        presented = reads[k - 1].accept_cycle + 1;
      if (held_from[port] < 0 && reads[k].accept_cycle > presented)
        held_from[port] = presented;
      last_read[port] = reads[k].accept_cycle;
    end
    foreach (writes[k])
      if (writes[k].accept_cycle < first_write[writes[k].port])
        first_write[writes[k].port] = writes[k].accept_cycle;
    for (int i = 0; i < 2; i++)
      if (held_from[ports[i]] < 0 || held_from[ports[i]] >= first_write[ports[i]])
        model.fail("bench", $sformatf("port %0d took its first AW in cycle %0d before it held back an AR", ports[i], first_write[ports[i]]));

    // walk the channel's commands and last write beats in order
    round_worst = 0;
    foreach (turn_events[i]) begin
      hc_turn_event seen;
      seen = turn_events[i];
      case (seen.kind)
        TURN_DATA:
          data_out[seen.port]++;
        TURN_READ: begin
          if (data_out[seen.port] > 0)
            reads_ahead[seen.port]++;
          if (reads_ahead[seen.port] > round_worst)
            round_worst = reads_ahead[seen.port];
          if (reads_ahead[seen.port] == TURN_PASSES + 1) begin
            model.fail("lane_alternate", $sformatf("port %0d: %0d reads reached channel %0d by cycle %0d while a write whose data had gone out waited",
                                                   seen.port, reads_ahead[seen.port], channel, seen.cycle));
            late++;
          end
          previous_write[seen.port] = 0;
        end
        TURN_WRITE: begin
          checked++;
          data_out[seen.port]--;
          reads_ahead[seen.port] = 0;
          if (previous_write[seen.port] && seen.cycle < last_read[seen.port]) begin
            model.fail("lane_alternate", $sformatf("port %0d: two writes reached channel %0d in a row in cycle %0d while its AR was held back until cycle %0d",
                                                   seen.port, channel, seen.cycle, last_read[seen.port]));
            late++;
          end
          previous_write[seen.port] = 1;
        end
      endcase
    end
    if (round_worst > worst)
      worst = round_worst;
    $display("[%0d] lanes: ports %0d and %0d wrote to channel %0d among %0d ports, each write behind up to %0d reads of its port after its data",
             cycle, ports[0], ports[1], channel, ports.size(), round_worst);
  endtask

  task automatic test_lanes();
    hc_map map;
    int worst [3];
    int late [3];
    worst = '{0, 0, 0};
    late = '{0, 0, 0};
    set_ready(100, 100);
    for (int p = 0; p < 8; p++)
      master[p].w_gap = 0;
    upcoming = model.add_map(3'd6, 32'd0, 32'd0, 32'd0);
    map = upcoming;
    apply(map);
    wait_idle(2000);

    $display("[%0d] lanes: a write to channel B behind reads that wait their turn on channel A", cycle);
    for (int trial = 0; trial < 24; trial++)
      lane_reads_ahead(map, worst[0], late[0]);
    $display("[%0d] lanes: write latency up to %0d cycles in 24 trials, over %0d in %0d", cycle, worst[0], LANE_LIMIT, late[0]);

    $display("[%0d] lanes: a write to channel B behind reads for a full channel A", cycle);
    for (int trial = 0; trial < 8; trial++)
      lane_channel_full(map, 0, worst[1], late[1]);

    $display("[%0d] lanes: a read to channel B behind writes for a full channel A", cycle);
    for (int trial = 0; trial < 8; trial++)
      lane_channel_full(map, 1, worst[2], late[2]);
    $display("[%0d] lanes: with channel A full, writes took up to %0d cycles and reads up to %0d, over %0d in %0d and %0d of 8 trials",
             cycle, worst[1], worst[2], LANE_LIMIT, late[1], late[2]);

    $display("[%0d] lanes: a write to channel B and a read of the same port to channel A, both on new IDs, near each other", cycle);
    begin
      int worst_write;
      int worst_read;
      int both_late;
      int trials;
      worst_write = 0;
      worst_read = 0;
      both_late = 0;
      trials = 0;
      for (int aw_beat = 0; aw_beat <= 4; aw_beat++)
        for (int ar_offset = -2; ar_offset <= 2; ar_offset++)
          for (int same_id = 0; same_id < 2; same_id++)
            // twice, so that a turn between the lanes that changes at each meeting is seen both ways
            for (int repeat_trial = 0; repeat_trial < 2; repeat_trial++)
              lane_both(map, aw_beat, ar_offset, same_id, worst_write, worst_read, both_late, trials);
      $display("[%0d] lanes: with both lanes entering together, writes took up to %0d cycles and reads up to %0d, over %0d in %0d of %0d trials",
               cycle, worst_write, worst_read, LANE_LIMIT, both_late, trials);
    end

    $display("[%0d] lanes: a write and a read on new IDs meet at the last free shared tracker entry", cycle);
    begin
      int trials;
      trials = 0;
      for (int pair = 0; pair < 2; pair++) begin
        int port;
        port = random.below(8);
        lane_last_entry(map, port, trials);
        lane_last_entry(map, port, trials);
      end
      $display("[%0d] lanes: %0d trials at the last free entry", cycle, trials);
    end

    $display("[%0d] lanes: two reads and two writes on new IDs wait at a full tracker as its entries free one at a time", cycle);
    begin
      int turn_late;
      turn_late = 0;
      for (int trial = 0; trial < 4; trial++)
        lane_turn(map, turn_late);
      $display("[%0d] lanes: the lanes took the freed entries in turn in %0d of 4 trials", cycle, 4 - turn_late);
    end

    $display("[%0d] lanes: a request on a new ID at the last free shared entry while the other lane's new request cannot be stamped", cycle);
    begin
      int worst_write;
      int worst_read;
      int stalled_late;
      int trials;
      worst_write = 0;
      worst_read = 0;
      stalled_late = 0;
      trials = 0;
      for (int aw_beat = 2; aw_beat <= 4; aw_beat++)
        lane_stalled_lane(map, random.below(8), 1, aw_beat, worst_write, stalled_late, trials);
      // twice on one port, so that the read meets the port's turn both ways
      begin
        int port;
        port = random.below(8);
        for (int repeat_trial = 0; repeat_trial < 2; repeat_trial++)
          lane_stalled_lane(map, port, 0, 0, worst_read, stalled_late, trials);
      end
      $display("[%0d] lanes: beside a new request that cannot be stamped, writes took up to %0d cycles and reads up to %0d, over %0d in %0d of %0d trials",
               cycle, worst_write, worst_read, LANE_LIMIT, stalled_late, trials);
    end

    $display("[%0d] lanes: a write and a read of one port to one channel, sharing its holding register", cycle);
    begin
      int worst_write;
      int worst_read;
      int shared_late;
      worst_write = 0;
      worst_read = 0;
      shared_late = 0;
      for (int trial = 0; trial < 40; trial++)
        lane_same_channel(map, worst_write, worst_read, shared_late);
      $display("[%0d] lanes: on a shared channel writes took up to %0d cycles and reads up to %0d, over %0d in %0d of 40 trials",
               cycle, worst_write, worst_read, SHARED_LIMIT, shared_late);
    end

    $display("[%0d] lanes: reads of several ports and writes of two of them to one channel, both lanes waiting behind a holding register", cycle);
    begin
      int checked;
      int worst_passes;
      int turn_late;
      checked = 0;
      worst_passes = 0;
      turn_late = 0;
      // each pair of ports writes once among all eight and once among an odd number of ports
      for (int round = 0; round < 8; round++)
        lane_alternate(map, round < 4 ? 8 : 3 + 2 * (round % 3), 2 * round % 8, checked, worst_passes, turn_late);
      $display("[%0d] lanes: %0d writes waited behind up to %0d reads of their port after their data, over %0d or out of turn in %0d cases",
               cycle, checked, worst_passes, TURN_PASSES, turn_late);
    end
  endtask

  // Long bursts and the reorder slot wrap
  task automatic test_long();
    set_ready(80, 80);
    traffic_lengths = 2;
    traffic_percent = 8;
    traffic_depth = 1;
    traffic_ids = 4;
    traffic_on = 1;
    wait_cycles(6000);
    traffic_on = 0;
    wait_idle(10000);
    set_ready(100, 100);
    $display("[%0d] reads across the slot wrap", cycle);
    send(make_burst(0, 4, 1, private_address(4, 1), 2));
    for (int i = 0; i < 40; i++)
      send(make_burst(0, 4, i % 4, private_address(4, 1), 4));
    for (int i = 0; i < 6; i++)
      send(make_burst(0, 5, i % 2, private_address(5, 0), 256));
    wait_idle(6000);
    if (model.wrapped_pieces == 0)
      model.fail("slot_wrap_coverage", "no read piece had its slots across 127");
    $display("[%0d] %0d read pieces crossed the slot wrap", cycle, model.wrapped_pieces);
  endtask

  // Every port keeps reads waiting for one slow channel, and each must get at least half its fair share
  task automatic request_fairness(int channel);
    hc_map map;
    hc_burst reads [$];
    longint wait_sum [8];
    int wait_count [8];
    int total;
    map = model.active_map();
    $display("[%0d] every port requesting channel %0d", cycle, channel);
    for (int i = 0; i < 1500; i++) begin
      for (int p = 0; p < 8; p++)
        if (master[p].ar_queue.size() < 2) begin
          hc_burst read;
          read = make_burst(0, p, i % 4, address_on(map, channel, p), 1);
          send(read);
          if (i >= 300)
            reads.push_back(read);
        end
      controller[channel].freeze = i % 3 != 0;
      if (i == 300) begin
        share_count = '{default: 0};
        share_channel = channel;
      end
      @(posedge clk_mc);
    end
    share_channel = -1;
    controller[channel].freeze = 0;
    total = 0;
    foreach (share_count[p])
      total += share_count[p];
    $display("[%0d] commands per port on channel %0d: %p", cycle, channel, share_count);
    foreach (share_count[p])
      if (share_count[p] * 16 < total)
        model.fail("request_fairness", $sformatf("port %0d got %0d of %0d commands on channel %0d", p, share_count[p], total, channel));
    wait_idle(4000);

    // compare the mean wait from AR to the channel port
    foreach (reads[i])
      if (reads[i].done()) begin
        wait_sum[reads[i].port] += reads[i].pieces[0].command_cycle - reads[i].accept_cycle;
        wait_count[reads[i].port]++;
      end
    foreach (wait_sum[p])
      $display("[%0d] port %0d mean request wait %0.1f cycles over %0d reads", cycle, p, real'(wait_sum[p]) / wait_count[p], wait_count[p]);
  endtask

  // Every port offers four reads to one channel in the same cycle
  // Each port refills its holding register well within a round of eight grants, so under round robin
  // any eight consecutive commands on the channel come from eight different ports.
  task automatic request_order(int channel);
    hc_map map;
    int when;
    map = model.active_map();
    wait_idle(2000);
    $display("[%0d] four reads from every port to channel %0d in one cycle", cycle, channel);
    share_order.delete();
    share_count = '{default: 0};
    share_channel = channel;
    when = cycle + 4;
    for (int k = 0; k < 4; k++)
      for (int p = 0; p < 8; p++) begin
        hc_burst read;
        read = make_burst(0, p, 40 + k, address_on(map, channel, p), 1);
        read.issue_cycle = when;
        send(read);
      end
    wait_idle(2000);
    share_channel = -1;
    $display("[%0d] command order on channel %0d: %p", cycle, channel, share_order);
    if (share_order.size() != 32)
      model.fail("request_order", $sformatf("channel %0d took %0d commands, expected 32", channel, share_order.size()));
    for (int i = 0; i + 8 <= share_order.size(); i++) begin
      bit [7:0] seen;
      seen = 0;
      for (int k = i; k < i + 8; k++)
        seen[share_order[k]] = 1;
      if (seen != 8'hFF) begin
        model.fail("request_order", $sformatf("commands %0d to %0d on channel %0d come from ports %b only", i, i + 7, channel, seen));
        break;
      end
    end
  endtask

  // Seven channels stream eight beats each to one port while its head beat waits in another
  // None of the streamed beats is for the head slot, so the port takes them round-robin, and every
  // channel sends its last beat within two rounds of the others, whatever the buffer depth.
  task automatic return_order(int port, int head_channel, output int spread);
    hc_map map;
    hc_burst head;
    hc_burst reads [8][2];
    int first;
    int last;
    int start;
    spread = 0;
    map = model.active_map();
    wait_idle(2000);
    $display("[%0d] seven channels returning eight beats each to port %0d, head beat held in channel %0d", cycle, port, head_channel);
    for (int c = 0; c < 8; c++)
      controller[c].hold_reads = 1;
    head = make_burst(0, port, 20, address_on(map, head_channel, port), 1);
    send(head);
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < 8; c++)
        if (c != head_channel) begin
          reads[c][k] = make_burst(0, port, 21 + 2 * c + k, address_on(map, c, port), 4);
          send(reads[c][k]);
        end

    // release the streaming channels once each holds a whole read
    start = cycle;
    while (cycle - start < 300) begin
      bit ready;
      ready = controller[head_channel].returns.size() >= 1;
      for (int c = 0; c < 8; c++)
        if (c != head_channel && controller[c].returns.size() < 4)
          ready = 0;
      if (ready)
        break;
      @(posedge clk_mc);
    end
    for (int c = 0; c < 8; c++)
      if (c != head_channel)
        controller[c].hold_reads = 0;

    // hold the head beat until every streamed beat has left its channel
    start = cycle;
    while (cycle - start < 400) begin
      bit returned;
      returned = 1;
      for (int c = 0; c < 8; c++)
        if (c != head_channel)
          for (int k = 0; k < 2; k++)
            if (reads[c][k].pieces.size() == 0 || !reads[c][k].pieces[0].returned[3])
              returned = 0;
      if (returned)
        break;
      @(posedge clk_mc);
    end
    controller[head_channel].hold_reads = 0;
    wait_idle(2000);

    // compare the channels' last beats
    first = 1 << 30;
    last = 0;
    for (int c = 0; c < 8; c++) begin
      int sent;
      if (c == head_channel)
        continue;
      if (!reads[c][1].done()) begin
        model.fail("return_order", $sformatf("%s did not complete", reads[c][1].text()));
        return;
      end
      sent = reads[c][1].pieces[0].return_cycle[3];
      if (sent < first)
        first = sent;
      if (sent > last)
        last = sent;
    end
    spread = last - first;
    $display("[%0d] port %0d: last beats %0d cycles apart", cycle, port, spread);
    if (spread > RETURN_SPREAD)
      model.fail("return_order", $sformatf("channels finished %0d cycles apart streaming to port %0d", spread, port));
  endtask

  // All channels returning to one port
  task automatic test_return();
    hc_map map;
    hc_burst reads [$];
    hc_burst head;
    int latency;
    int worst;
    int start;
    map = model.active_map();
    worst = 0;
    for (int round = 0; round < 8; round++) begin
      int port;
      port = round;
      reads.delete();
      for (int c = 0; c < 8; c++)
        controller[c].hold_reads = 1;
      for (int k = 0; k < 8; k++) begin
        int channel;
        channel = (k + round + 5) % 8;
        reads.push_back(make_burst(0, port, k, address_on(map, channel, port), 4));
        send(reads[k]);
      end
      start = cycle;
      while (cycle - start < 200) begin
        bit ready;
        ready = 1;
        for (int c = 0; c < 8; c++)
          if (controller[c].returns.size() < 4)
            ready = 0;
        if (ready)
          break;
        @(posedge clk_mc);
      end
      for (int c = 0; c < 8; c++)
        controller[c].hold_reads = 0;
      wait_idle(1000);
      head = reads[0];
      latency = head.out_cycle[0] - head.pieces[0].return_cycle[0];
      if (latency > worst)
        worst = latency;
      if (latency > 8)
        model.fail("oldest_beat_latency", $sformatf("%s beat 0 took %0d cycles with every channel returning to port %0d", head.text(), latency, port));
    end
    $display("FIGURE oldest_beat_latency %0d", worst);

    // hold a port 1 beat ahead of port 0's oldest beat in channel 0
    worst = 0;
    for (int round = 0; round < 4; round++) begin
      hc_burst first;
      for (int c = 0; c < 8; c++)
        controller[c].hold_reads = 1;
      send(make_burst(0, 1, 0, address_on(map, 0, 1), 1));
      for (int c = 1; c < 8; c++)
        send(make_burst(0, 1, c, address_on(map, c, 1), 4));
      start = cycle;
      while (cycle - start < 200 && controller[0].returns.size() < 1)
        @(posedge clk_mc);
      wait_cycles(10);
      first = make_burst(0, 0, 9, address_on(map, 0, 0), 1 + round);
      send(first);
      start = cycle;
      while (cycle - start < 200 && controller[0].returns.size() < 2 + round)
        @(posedge clk_mc);
      for (int c = 0; c < 8; c++)
        controller[c].hold_reads = 0;
      wait_idle(1000);
      latency = first.out_cycle[0] - first.pieces[0].return_cycle[0];
      if (latency > worst)
        worst = latency;
      if (latency > 8)
        model.fail("head_beat_latency", $sformatf("port 0 oldest beat took %0d cycles behind a port 1 beat on channel 0", latency));
    end
    $display("FIGURE head_beat_latency %0d", worst);

    // Run the contention and pass limit rounds here too, because the bench is limited to twelve runs
    test_contention();
    test_pass_limit();

    request_fairness(6);
    for (int c = 0; c < 8; c++)
      request_order(c);
    worst = 0;
    for (int p = 0; p < 8; p++)
      for (int k = 1; k <= 2; k++) begin
        int spread;
        return_order(p, (p + k) % 8, spread);
        if (spread > worst)
          worst = spread;
      end
    $display("FIGURE return_spread %0d", worst);

    traffic_lengths = 1;
    traffic_percent = 20;
    traffic_read_percent = 80;
    traffic_on = 1;
    wait_cycles(2500);
    traffic_on = 0;
  endtask

  // Rival head-slot beats ahead of port 0's oldest beat in channel 0
  // Each rival port reads a lead beat from an odd channel, a middle beat from channel 0 and a trail beat
  // from the channel after the lead's. The middle beat loses at its port first to the lead, which holds
  // the head slot, and then to the trail, which round-robin favours, so it turns into a head-slot beat
  // while it still waits in channel 0. Port 0's only beat arrives in the step given by arrival.
  task automatic contention_round(hc_map map, int rivals, int arrival, output int latency, output int rival_latency);
    hc_burst lead [3];
    hc_burst middle [3];
    hc_burst trail [3];
    hc_burst oldest;
    bit release_step [8][16];
    int start;
    int base;
    latency = 0;

    // hold every channel and queue the rivals' reads one port at a time
    for (int c = 0; c < 8; c++)
      controller[c].hold_reads = 1;
    for (int k = 0; k < rivals; k++) begin
      int port;
      port = k + 1;
      lead[k] = make_burst(0, port, 0, address_on(map, 2 * k + 1, port), 1);
      middle[k] = make_burst(0, port, 1, address_on(map, 0, port), 1);
      trail[k] = make_burst(0, port, 2, address_on(map, 2 * k + 2, port), 1);
      send(lead[k]);
      send(middle[k]);
      send(trail[k]);
      start = cycle;
      while (cycle - start < 200 && (controller[0].returns.size() < k + 1 || controller[2 * k + 1].returns.size() < 1 || controller[2 * k + 2].returns.size() < 1))
        @(posedge clk_mc);
      release_step[0][k] = 1;
      release_step[2 * k + 1][k] = 1;
      release_step[2 * k + 2][k + 4] = 1;
    end

    // queue port 0's read last on channel 0
    oldest = make_burst(0, 0, 0, address_on(map, 0, 0), 1);
    send(oldest);
    release_step[0][arrival] = 1;
    start = cycle;
    while (cycle - start < 200 && controller[0].returns.size() + controller[0].queue.size() < rivals + 1)
      @(posedge clk_mc);

    // release each beat in its own step
    for (int step = 0; step <= arrival; step++) begin
      for (int c = 0; c < 8; c++)
        controller[c].hold_reads = !release_step[c][step];
      @(posedge clk_mc);
    end
    for (int c = 0; c < 8; c++)
      controller[c].hold_reads = 0;
    wait_idle(1000);
    if (!oldest.done()) begin
      model.fail("bench", $sformatf("%s did not complete in the contention pattern", oldest.text()));
      return;
    end

    // check that every beat left its channel in its step
    base = middle[0].pieces[0].return_cycle[0];
    for (int k = 0; k < rivals; k++)
      if (lead[k].pieces[0].return_cycle[0] != base + k || middle[k].pieces[0].return_cycle[0] != base + k || trail[k].pieces[0].return_cycle[0] != base + k + 4)
        model.fail("bench", $sformatf("rival port %0d beats left their channels out of step", k + 1));
    if (oldest.pieces[0].return_cycle[0] != base + arrival)
      model.fail("bench", $sformatf("port 0 beat left channel 0 in step %0d, not %0d", oldest.pieces[0].return_cycle[0] - base, arrival));

    // measure port 0's beat from the channel pins to rvalid
    latency = oldest.out_cycle[0] - oldest.pieces[0].return_cycle[0];
    $display("[%0d] contention: %0d rival beats, port 0 beat in step %0d took %0d cycles", cycle, rivals, arrival, latency);
    if (latency > 8)
      model.fail("contention_latency", $sformatf("port 0 oldest beat took %0d cycles behind %0d rival head-slot beats on channel 0", latency, rivals));

    // measure each rival from its port's head beat to its own rvalid
    rival_latency = 0;
    for (int k = 0; k < rivals; k++) begin
      int wait_cycles;
      wait_cycles = middle[k].out_cycle[0] - lead[k].out_cycle[0];
      $display("[%0d] contention: rival port %0d beat followed its head beat by %0d cycles", cycle, k + 1, wait_cycles);
      if (wait_cycles > rival_latency)
        rival_latency = wait_cycles;
    end
    if (rival_latency > 14)
      model.fail("contention_rival_latency", $sformatf("a rival beat waited %0d cycles behind its port's head beat", rival_latency));
  endtask

  task automatic test_contention();
    hc_map map;
    int latency;
    int rival_latency;
    int worst;
    int rival_worst;
    map = model.active_map();
    worst = 0;
    rival_worst = 0;

    // sweep port 0's arrival with two and then three rivals
    for (int rivals = 2; rivals <= 3; rivals++)
      for (int arrival = 7; arrival <= 9; arrival++) begin
        contention_round(map, rivals, arrival, latency, rival_latency);
        if (latency > worst)
          worst = latency;
        if (rival_latency > rival_worst)
          rival_worst = rival_latency;
      end
    $display("FIGURE contention_latency %0d", worst);
    $display("FIGURE contention_rival_latency %0d", rival_worst);
  endtask

  // Rival head-slot beats passed by a stream of new head beats in channel 0
  // The rivals are set up as in contention_round. Ports 0 and those above the rivals each read
  // one beat from channel 0, so every such beat is its port's oldest and bids as a new head beat.
  // Channel 0 streams them from the given step as fast as its credits allow. Once four have passed
  // a waiting rival, the later ones wait behind the rivals, up to 3 cycles, so 8 in all. A rival
  // follows its head beat by 9 cycles with no passes (contention_rival_latency), so the 13-cycle
  // limit allows one cycle for each of at most four passes.
  task automatic pass_limit_round(hc_map map, int rivals, int arrival, output int latency, output int rival_wait);
    hc_burst lead [3];
    hc_burst middle [3];
    hc_burst trail [3];
    hc_burst heads [$];
    bit release_step [8][16];
    int start;
    latency = 0;
    rival_wait = 0;

    // hold every channel and queue the rivals' reads one port at a time
    for (int c = 0; c < 8; c++)
      controller[c].hold_reads = 1;
    for (int k = 0; k < rivals; k++) begin
      int port;
      port = k + 1;
      lead[k] = make_burst(0, port, 0, address_on(map, 2 * k + 1, port), 1);
      middle[k] = make_burst(0, port, 1, address_on(map, 0, port), 1);
      trail[k] = make_burst(0, port, 2, address_on(map, 2 * k + 2, port), 1);
      send(lead[k]);
      send(middle[k]);
      send(trail[k]);
      start = cycle;
      while (cycle - start < 200 && (controller[0].returns.size() < k + 1 || controller[2 * k + 1].returns.size() < 1 || controller[2 * k + 2].returns.size() < 1))
        @(posedge clk_mc);
      release_step[0][k] = 1;
      release_step[2 * k + 1][k] = 1;
      release_step[2 * k + 2][k + 4] = 1;
    end

    // queue the new head beats behind them on channel 0
    heads.push_back(make_burst(0, 0, 0, address_on(map, 0, 0), 1));
    for (int port = rivals + 1; port < 8; port++)
      heads.push_back(make_burst(0, port, 0, address_on(map, 0, port), 1));
    foreach (heads[i])
      send(heads[i]);
    start = cycle;
    while (cycle - start < 200 && controller[0].returns.size() + controller[0].queue.size() < rivals + heads.size())
      @(posedge clk_mc);

    // release the rivals in their steps and then stream channel 0
    for (int step = 0; step < arrival; step++) begin
      for (int c = 0; c < 8; c++)
        controller[c].hold_reads = !release_step[c][step];
      @(posedge clk_mc);
    end
    for (int c = 0; c < 8; c++)
      controller[c].hold_reads = 0;
    wait_idle(1000);
    foreach (heads[i])
      if (!heads[i].done()) begin
        model.fail("bench", $sformatf("%s did not complete in the pass limit pattern", heads[i].text()));
        return;
      end

    // measure each new head beat from the channel pins to rvalid
    foreach (heads[i]) begin
      int wait_cycles;
      wait_cycles = heads[i].out_cycle[0] - heads[i].pieces[0].return_cycle[0];
      if (wait_cycles > latency)
        latency = wait_cycles;
    end

    // measure each rival from its port's head beat to its own rvalid
    for (int k = 0; k < rivals; k++)
      if (middle[k].out_cycle[0] - lead[k].out_cycle[0] > rival_wait)
        rival_wait = middle[k].out_cycle[0] - lead[k].out_cycle[0];
    $display("[%0d] pass limit: %0d rivals, stream from step %0d, head beats took up to %0d cycles, rivals waited up to %0d cycles",
             cycle, rivals, arrival, latency, rival_wait);
    if (latency > 8)
      model.fail("pass_limit_latency", $sformatf("a new head beat took %0d cycles behind %0d rivals on channel 0", latency, rivals));
    if (rival_wait > 13)
      model.fail("pass_limit_rival_wait", $sformatf("a rival beat waited %0d cycles behind its port's head beat", rival_wait));
  endtask

  task automatic test_pass_limit();
    hc_map map;
    int latency;
    int rival_wait;
    int worst;
    int wait_worst;
    map = model.active_map();
    worst = 0;
    wait_worst = 0;

    // sweep the stream's first step with two and then three rivals
    for (int rivals = 2; rivals <= 3; rivals++)
      for (int arrival = 3; arrival <= 9; arrival++) begin
        pass_limit_round(map, rivals, arrival, latency, rival_wait);
        if (latency > worst)
          worst = latency;
        if (rival_wait > wait_worst)
          wait_worst = rival_wait;
      end
    $display("FIGURE pass_limit_latency %0d", worst);
    $display("FIGURE pass_limit_rival_wait %0d", wait_worst);
  endtask

  // Tracker: one direction never starves the other
  task automatic tracker_case(int read_port, int write_port);
    hc_map map;
    hc_burst write;
    hc_burst read;
    map = model.active_map();
    $display("[%0d] reads on port %0d held by rready, then a write and a read on new IDs", cycle, read_port);
    master[read_port].rready_low_until = 1 << 30;
    for (int id = 0; id < 17; id++)
      send(make_burst(0, read_port, id, address_on(map, id % 8, read_port), 4));
    wait_cycles(60);

    // offer the write in the same cycle as a read that finds no free entry
    write = make_burst(1, read_port, 20, private_address(read_port, 1), 4);
    read = make_burst(0, read_port, 17, private_address(read_port, 1), 4);
    send(write);
    send(read);
    wait_done(write, 300, "tracker_write");
    master[read_port].rready_low_until = cycle;
    wait_idle(2000);

    $display("[%0d] writes on port %0d held by bready in every entry, then a read on a new ID", cycle, write_port);
    master[write_port].bready_low_until = 1 << 30;
    for (int id = 0; id < 17; id++)
      send(make_burst(1, write_port, id, address_on(map, id % 8, write_port), 4));
    wait_cycles(100);
    read = make_burst(0, write_port, 17, private_address(write_port, 1), 4);
    send(read);
    wait_done(read, 300, "tracker_read");
    master[write_port].bready_low_until = cycle;
    wait_idle(2000);

    // reuse every entry for reads after the writes have gone
    for (int id = 0; id < 17; id++)
      send(make_burst(0, write_port, id, address_on(map, id % 8, write_port), 1));
    for (int id = 0; id < 17; id++)
      send(make_burst(1, write_port, 63 - id, address_on(map, id % 8, write_port), 1));
    wait_idle(2000);
  endtask

  // Tracker: a new write and a retiring B on one entry's ID in the same cycle
  // Each pass gives every write entry of a port its own ID with B held, up to the write spare,
  // and then retires the entries in B order, each in the cycle that a new AW on its ID is
  // stamped. New IDs follow, which must wait for entries to free. A count that drops at such a
  // meeting frees its entry early, so a new ID takes that entry, and the entry's outstanding
  // write then gets its B with the new ID.
  localparam int TURNOVER_ID = 20;
  localparam int TURNOVER_PASSES = 3;

  // Take B this many cycles after the planned AW handshake. The stamp follows the AW handshake
  // by two cycles and the release follows the B handshake by one, so both reach the entry together.
  localparam int TURNOVER_B_DELAY = 1;

  // Give each port its own channel for each entry, so that no port's stamps wait for write data
  function automatic hc_burst turnover_write(int port, int entry);
    hc_map map;
    bit [39:0] address;
    map = model.active_map();
    address = {4'(port + 1), 36'h0_0040_0000} + 40'd4096 * entry;
    for (int k = 0; k < 64 && map.channel(address) != (port + entry) % 8; k++)
      address += 40'd64;
    return make_burst(1, port, TURNOVER_ID + entry, address, 1);
  endfunction

  task automatic tracker_turnover_port(int port);
    int entries;
    entries = model.tracked_ids + 1;
    for (int pass = 0; pass < TURNOVER_PASSES; pass++) begin
      hc_burst fill [$];
      hc_burst fresh;
      int start;

      // hold B and give each write entry its own ID
      master[port].bready_low_until = 1 << 30;
      for (int entry = 0; entry < entries; entry++) begin
        fill.push_back(turnover_write(port, entry));
        send(fill[entry]);
      end

      // wait for the last write's acknowledgement, so that no new stamp queues behind the others
      start = cycle;
      while (!(fill[entries - 1].pieces.size() > 0 && fill[entries - 1].pieces[0].acked) && cycle - start < 300)
        @(posedge clk_mc);

      // retire each entry in the cycle that a new AW on its ID is stamped
      for (int entry = 0; entry < entries; entry++) begin
        hc_burst write;
        int accept;
        start = cycle;
        while (!b_waiting[port] && cycle - start < 300)
          @(posedge clk_mc);
        if (!b_waiting[port]) begin
          model.fail("tracker_turnover", $sformatf("port %0d pass %0d: no B waiting for entry %0d", port, pass, entry));
          break;
        end
        // Plan the AW two cycles ahead, which spaces the meetings four cycles apart. At three
        // the port's pending writes back up and the stamps slip.
        write = turnover_write(port, entry);
        accept = cycle + 2;
        write.issue_cycle = accept;
        send(write);
        master[port].bready_low_until = accept + TURNOVER_B_DELAY;
        wait_until(accept + TURNOVER_B_DELAY);
        master[port].bready_low_until = 1 << 30;
        if (write.accept_cycle != accept || fill[entry].response_cycle != accept + TURNOVER_B_DELAY)
          model.fail("tracker_turnover", $sformatf("port %0d: AW of %s in cycle %0d and B of %s in cycle %0d, planned %0d and %0d",
                                                   port, write.text(), write.accept_cycle, fill[entry].text(),
                                                   fill[entry].response_cycle, accept, accept + TURNOVER_B_DELAY));
      end

      // offer new IDs while every entry is held, and let B go once the first is past its stamp
      // The B register and its spare look up their IDs early, so an entry freed early among the
      // first two in B order is taken only by the second or third new ID, after it retires.
      fresh = turnover_write(port, entries);
      send(fresh);
      send(turnover_write(port, entries + 1));
      send(turnover_write(port, entries + 2));
      start = cycle;
      while (fresh.accept_cycle < 0 && cycle - start < 50)
        @(posedge clk_mc);
      wait_until(fresh.accept_cycle + 2);
      master[port].bready_low_until = cycle;
      start = cycle;
      while (model.ports[port].writes.size() > 0 && cycle - start < 300)
        @(posedge clk_mc);
    end
  endtask

  task automatic tracker_turnover();
    int finished;
    $display("[%0d] tracker turnover: AW and B on one ID meet in every write entry of every port", cycle);
    finished = 0;
    for (int p = 0; p < 8; p++)
      fork
        automatic int port = p;
        begin
          tracker_turnover_port(port);
          finished++;
        end
      join_none
    while (finished < 8)
      @(posedge clk_mc);
    wait_idle(2000);
  endtask

  // Ordering on one address
  task automatic test_ordering();
    hc_map map;
    int queue_channels [2] = '{2, 3};
    map = model.active_map();
    set_reorder(1);
    tracker_case(4, 1);
    tracker_turnover();

    $display("[%0d] two writes to one address with one ID", cycle);
    for (int i = 0; i < 24; i++) begin
      hc_burst first;
      hc_burst second;
      hc_burst check;
      bit [39:0] address;
      int port;
      int channel;
      port = i % 8;
      channel = random.below(8);
      address = address_on(map, channel, port);
      if (i % 2)
        controller[channel].freeze = 1;
      for (int k = 0; k < 3; k++)
        send(make_burst(0, (port + 1 + k) % 8, 1, address_on(map, channel, (port + 1 + k) % 8), 4));
      first = make_burst(1, port, 3, address, 4);
      second = make_burst(1, port, 3, address, 1 + random.below(4));
      send(first);
      send(second);
      wait_cycles(30);
      controller[channel].freeze = 0;
      wait_done(second, 400, "same_address");
      check = make_burst(0, port, 4, address, 4);
      send(check);
      wait_done(check, 400, "same_address");
      if (check.done())
        for (int beat = 0; beat < second.length; beat++)
          if (check.pieces[0].read_data[beat] !== merge(first.data[beat], second.data[beat], second.strobe[beat]))
            model.fail("same_address", $sformatf("beat %0d of %h does not hold the second write", beat, address));
    end

    $display("[%0d] one address written from two ports", cycle);
    for (int i = 0; i < 16; i++) begin
      hc_burst one;
      hc_burst two;
      hc_burst read_one;
      hc_burst read_two;
      bit [39:0] address;
      address = pool_address(1);
      one = make_burst(1, i % 8, 1, address, 4);
      two = make_burst(1, (i + 3) % 8, 1, address, 4);
      send(one);
      send(two);
      wait_done(one, 400, "shared_address");
      wait_done(two, 400, "shared_address");
      read_one = make_burst(0, i % 8, 2, address, 4);
      read_two = make_burst(0, (i + 3) % 8, 2, address, 4);
      send(read_one);
      send(read_two);
      wait_idle(1000);
      for (int beat = 0; beat < 4; beat++)
        if (read_one.pieces[0].read_data[beat] !== read_two.pieces[0].read_data[beat] ||
            (read_one.pieces[0].read_data[beat] !== one.data[beat] && read_one.pieces[0].read_data[beat] !== two.data[beat]))
          model.fail("shared_address", $sformatf("ports %0d and %0d read different or mixed data at %h", i % 8, (i + 3) % 8, address));
    end

    foreach (queue_channels[k]) begin
      int channel;
      channel = queue_channels[k];
      $display("[%0d] channel %0d queue filled past its depth", cycle, channel);
      controller[channel].freeze = 1;
      for (int i = 0; i < 120; i++)
        send(make_burst(i % 4 == 0, i % 8, i % 4, address_on(map, channel, i % 8), 1 + i % 4));
      wait_cycles(400);
      if (controller[channel].commands_taken - controller[channel].command_credits_given > 0)
        model.fail("cmd_credit_overrun", $sformatf("channel %0d took more commands than credits while frozen", channel));
      controller[channel].freeze = 0;
      wait_idle(8000);
    end

    $display("[%0d] write buffers of two pieces", cycle);
    wait_idle(1000);
    set_reorder(0);
    clock_reset(RESET_CYCLES, 0);
    set_depths(16, 2);
    wait_until(reset_rise + 30);
    set_reorder(1);
    traffic_lengths = 1;
    traffic_percent = 40;
    traffic_read_percent = 25;
    traffic_ids = 8;
    traffic_on = 1;
    wait_cycles(3000);
    traffic_on = 0;
  endtask

  function automatic hc_beat merge(hc_beat old, hc_beat data, bit [15:0] strobe);
    hc_beat value;
    value = old;
    for (int b = 0; b < 16; b++)
      if (strobe[b])
        value[b*8 +: 8] = data[b*8 +: 8];
    return value;
  endfunction

  // Random traffic
  task automatic test_random();
    set_reorder(1);
    set_ready(70, 70);
    traffic_lengths = 1;
    traffic_percent = 30;
    traffic_ids = 6;
    traffic_pool_percent = 20;
    traffic_strobe_percent = 30;
    traffic_unsupported_percent = 3;
    traffic_error_percent = 2;
    if (seed % 2 == 0) begin
      hc_map map;
      map = random_map();
      apply(map);
      traffic_lengths = 2;
      traffic_percent = 12;
    end
    traffic_on = 1;
    wait_cycles(3000);
    traffic_on = 0;
    wait_idle(6000);
    set_ready(100, 100);
    tracker_case(2, 3);
    set_ready(70, 70);
    traffic_on = 1;
    wait_cycles(3000);
    traffic_on = 0;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "reset_clock": test_reset_clock();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "loaded_reset": test_loaded_reset();
      "apply": test_apply();
      "errors": test_errors();
      "write_data": test_write_data();
      "lanes": test_lanes();
      "long": test_long();
      "return": test_return();
      "contention": test_contention();
      "pass_limit": test_pass_limit();
      "ordering": test_ordering();
      "random": test_random();
      default: model.fail("bench", $sformatf("unknown test %s", name));
    endcase
  endtask

  // Select the tests
  // A run takes several names joined by commas and runs them in turn, because the bench is
  // limited to twelve runs.
  initial begin
    string names [$];
    int first;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("step=%d", sweep_step));
    if (test == "workload")
      watchdog_cycles = 25000;
    if (test == "reset_clock")
      watchdog_cycles = 120000;
    first = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        names.push_back(test.substr(first, i - 1));
        first = i + 1;
      end
    start();
    foreach (names[i]) begin
      if (i > 0) begin
        wait_idle(8000);
        $display("[%0d] test %s", cycle, names[i]);
      end
      run_test(names[i]);
    end
    wait_idle(8000);
    conclude(1);
  end

endmodule
