// Channel-hashing AXI router top level

module hagfish_chr #(
    parameter TRACKED_IDS = 16
) (
    // AXI port 0
    input  wire           axi0_awvalid,
    output wire           axi0_awready,
    input  wire [5:0]     axi0_awid,
    input  wire [39:0]    axi0_awaddr,
    input  wire [7:0]     axi0_awlen,
    input  wire [2:0]     axi0_awsize,
    input  wire [1:0]     axi0_awburst,
    input  wire           axi0_wvalid,
    output wire           axi0_wready,
    input  wire [127:0]   axi0_wdata,
    input  wire [15:0]    axi0_wstrb,
    input  wire           axi0_wlast,
    output wire           axi0_bvalid,
    input  wire           axi0_bready,
    output wire [5:0]     axi0_bid,
    output wire [1:0]     axi0_bresp,
    input  wire           axi0_arvalid,
    output wire           axi0_arready,
    input  wire [5:0]     axi0_arid,
    input  wire [39:0]    axi0_araddr,
    input  wire [7:0]     axi0_arlen,
    input  wire [2:0]     axi0_arsize,
    input  wire [1:0]     axi0_arburst,
    output wire           axi0_rvalid,
    input  wire           axi0_rready,
    output wire [5:0]     axi0_rid,
    output wire [127:0]   axi0_rdata,
    output wire [1:0]     axi0_rresp,
    output wire           axi0_rlast,

    // AXI port 1
    input  wire           axi1_awvalid,
    output wire           axi1_awready,
    input  wire [5:0]     axi1_awid,
    input  wire [39:0]    axi1_awaddr,
    input  wire [7:0]     axi1_awlen,
    input  wire [2:0]     axi1_awsize,
    input  wire [1:0]     axi1_awburst,
    input  wire           axi1_wvalid,
    output wire           axi1_wready,
    input  wire [127:0]   axi1_wdata,
    input  wire [15:0]    axi1_wstrb,
    input  wire           axi1_wlast,
    output wire           axi1_bvalid,
    input  wire           axi1_bready,
    output wire [5:0]     axi1_bid,
    output wire [1:0]     axi1_bresp,
    input  wire           axi1_arvalid,
    output wire           axi1_arready,
    input  wire [5:0]     axi1_arid,
    input  wire [39:0]    axi1_araddr,
    input  wire [7:0]     axi1_arlen,
    input  wire [2:0]     axi1_arsize,
    input  wire [1:0]     axi1_arburst,
    output wire           axi1_rvalid,
    input  wire           axi1_rready,
    output wire [5:0]     axi1_rid,
    output wire [127:0]   axi1_rdata,
    output wire [1:0]     axi1_rresp,
    output wire           axi1_rlast,

    // AXI port 2
    input  wire           axi2_awvalid,
    output wire           axi2_awready,
    input  wire [5:0]     axi2_awid,
    input  wire [39:0]    axi2_awaddr,
    input  wire [7:0]     axi2_awlen,
    input  wire [2:0]     axi2_awsize,
    input  wire [1:0]     axi2_awburst,
    input  wire           axi2_wvalid,
    output wire           axi2_wready,
    input  wire [127:0]   axi2_wdata,
    input  wire [15:0]    axi2_wstrb,
    input  wire           axi2_wlast,
    output wire           axi2_bvalid,
    input  wire           axi2_bready,
    output wire [5:0]     axi2_bid,
    output wire [1:0]     axi2_bresp,
    input  wire           axi2_arvalid,
    output wire           axi2_arready,
    input  wire [5:0]     axi2_arid,
    input  wire [39:0]    axi2_araddr,
    input  wire [7:0]     axi2_arlen,
    input  wire [2:0]     axi2_arsize,
    input  wire [1:0]     axi2_arburst,
    output wire           axi2_rvalid,
    input  wire           axi2_rready,
    output wire [5:0]     axi2_rid,
    output wire [127:0]   axi2_rdata,
    output wire [1:0]     axi2_rresp,
    output wire           axi2_rlast,

    // AXI port 3
    input  wire           axi3_awvalid,
    output wire           axi3_awready,
    input  wire [5:0]     axi3_awid,
    input  wire [39:0]    axi3_awaddr,
    input  wire [7:0]     axi3_awlen,
    input  wire [2:0]     axi3_awsize,
    input  wire [1:0]     axi3_awburst,
    input  wire           axi3_wvalid,
    output wire           axi3_wready,
    input  wire [127:0]   axi3_wdata,
    input  wire [15:0]    axi3_wstrb,
    input  wire           axi3_wlast,
    output wire           axi3_bvalid,
    input  wire           axi3_bready,
    output wire [5:0]     axi3_bid,
    output wire [1:0]     axi3_bresp,
    input  wire           axi3_arvalid,
    output wire           axi3_arready,
    input  wire [5:0]     axi3_arid,
    input  wire [39:0]    axi3_araddr,
    input  wire [7:0]     axi3_arlen,
    input  wire [2:0]     axi3_arsize,
    input  wire [1:0]     axi3_arburst,
    output wire           axi3_rvalid,
    input  wire           axi3_rready,
    output wire [5:0]     axi3_rid,
    output wire [127:0]   axi3_rdata,
    output wire [1:0]     axi3_rresp,
    output wire           axi3_rlast,

    // AXI port 4
    input  wire           axi4_awvalid,
    output wire           axi4_awready,
    input  wire [5:0]     axi4_awid,
    input  wire [39:0]    axi4_awaddr,
    input  wire [7:0]     axi4_awlen,
    input  wire [2:0]     axi4_awsize,
    input  wire [1:0]     axi4_awburst,
    input  wire           axi4_wvalid,
    output wire           axi4_wready,
    input  wire [127:0]   axi4_wdata,
    input  wire [15:0]    axi4_wstrb,
    input  wire           axi4_wlast,
    output wire           axi4_bvalid,
    input  wire           axi4_bready,
    output wire [5:0]     axi4_bid,
    output wire [1:0]     axi4_bresp,
    input  wire           axi4_arvalid,
    output wire           axi4_arready,
    input  wire [5:0]     axi4_arid,
    input  wire [39:0]    axi4_araddr,
    input  wire [7:0]     axi4_arlen,
    input  wire [2:0]     axi4_arsize,
    input  wire [1:0]     axi4_arburst,
    output wire           axi4_rvalid,
    input  wire           axi4_rready,
    output wire [5:0]     axi4_rid,
    output wire [127:0]   axi4_rdata,
    output wire [1:0]     axi4_rresp,
    output wire           axi4_rlast,

    // AXI port 5
    input  wire           axi5_awvalid,
    output wire           axi5_awready,
    input  wire [5:0]     axi5_awid,
    input  wire [39:0]    axi5_awaddr,
    input  wire [7:0]     axi5_awlen,
    input  wire [2:0]     axi5_awsize,
    input  wire [1:0]     axi5_awburst,
    input  wire           axi5_wvalid,
    output wire           axi5_wready,
    input  wire [127:0]   axi5_wdata,
    input  wire [15:0]    axi5_wstrb,
    input  wire           axi5_wlast,
    output wire           axi5_bvalid,
    input  wire           axi5_bready,
    output wire [5:0]     axi5_bid,
    output wire [1:0]     axi5_bresp,
    input  wire           axi5_arvalid,
    output wire           axi5_arready,
    input  wire [5:0]     axi5_arid,
    input  wire [39:0]    axi5_araddr,
    input  wire [7:0]     axi5_arlen,
    input  wire [2:0]     axi5_arsize,
    input  wire [1:0]     axi5_arburst,
    output wire           axi5_rvalid,
    input  wire           axi5_rready,
    output wire [5:0]     axi5_rid,
    output wire [127:0]   axi5_rdata,
    output wire [1:0]     axi5_rresp,
    output wire           axi5_rlast,

    // AXI port 6
    input  wire           axi6_awvalid,
    output wire           axi6_awready,
    input  wire [5:0]     axi6_awid,
    input  wire [39:0]    axi6_awaddr,
    input  wire [7:0]     axi6_awlen,
    input  wire [2:0]     axi6_awsize,
    input  wire [1:0]     axi6_awburst,
    input  wire           axi6_wvalid,
    output wire           axi6_wready,
    input  wire [127:0]   axi6_wdata,
    input  wire [15:0]    axi6_wstrb,
    input  wire           axi6_wlast,
    output wire           axi6_bvalid,
    input  wire           axi6_bready,
    output wire [5:0]     axi6_bid,
    output wire [1:0]     axi6_bresp,
    input  wire           axi6_arvalid,
    output wire           axi6_arready,
    input  wire [5:0]     axi6_arid,
    input  wire [39:0]    axi6_araddr,
    input  wire [7:0]     axi6_arlen,
    input  wire [2:0]     axi6_arsize,
    input  wire [1:0]     axi6_arburst,
    output wire           axi6_rvalid,
    input  wire           axi6_rready,
    output wire [5:0]     axi6_rid,
    output wire [127:0]   axi6_rdata,
    output wire [1:0]     axi6_rresp,
    output wire           axi6_rlast,

    // AXI port 7
    input  wire           axi7_awvalid,
    output wire           axi7_awready,
    input  wire [5:0]     axi7_awid,
    input  wire [39:0]    axi7_awaddr,
    input  wire [7:0]     axi7_awlen,
    input  wire [2:0]     axi7_awsize,
    input  wire [1:0]     axi7_awburst,
    input  wire           axi7_wvalid,
    output wire           axi7_wready,
    input  wire [127:0]   axi7_wdata,
    input  wire [15:0]    axi7_wstrb,
    input  wire           axi7_wlast,
    output wire           axi7_bvalid,
    input  wire           axi7_bready,
    output wire [5:0]     axi7_bid,
    output wire [1:0]     axi7_bresp,
    input  wire           axi7_arvalid,
    output wire           axi7_arready,
    input  wire [5:0]     axi7_arid,
    input  wire [39:0]    axi7_araddr,
    input  wire [7:0]     axi7_arlen,
    input  wire [2:0]     axi7_arsize,
    input  wire [1:0]     axi7_arburst,
    output wire           axi7_rvalid,
    input  wire           axi7_rready,
    output wire [5:0]     axi7_rid,
    output wire [127:0]   axi7_rdata,
    output wire [1:0]     axi7_rresp,
    output wire           axi7_rlast,

    // channel 0
    output wire           ch0_cmd_valid,
    output wire           ch0_cmd_write,
    output wire [32:0]    ch0_cmd_addr,
    output wire [1:0]     ch0_cmd_len,
    output wire [9:0]     ch0_cmd_tag,
    input  wire           ch0_cmd_credit,
    output wire           ch0_wvalid,
    output wire [127:0]   ch0_wdata,
    output wire [15:0]    ch0_wstrb,
    output wire           ch0_wlast,
    output wire [9:0]     ch0_wtag,
    input  wire           ch0_wcredit,
    input  wire           ch0_rvalid,
    input  wire [127:0]   ch0_rdata,
    input  wire [1:0]     ch0_rresp,
    input  wire [9:0]     ch0_rtag,
    output wire           ch0_rcredit,
    input  wire           ch0_bvalid,
    input  wire [1:0]     ch0_bresp,
    input  wire [9:0]     ch0_btag,

    // channel 1
    output wire           ch1_cmd_valid,
    output wire           ch1_cmd_write,
    output wire [32:0]    ch1_cmd_addr,
    output wire [1:0]     ch1_cmd_len,
    output wire [9:0]     ch1_cmd_tag,
    input  wire           ch1_cmd_credit,
    output wire           ch1_wvalid,
    output wire [127:0]   ch1_wdata,
    output wire [15:0]    ch1_wstrb,
    output wire           ch1_wlast,
    output wire [9:0]     ch1_wtag,
    input  wire           ch1_wcredit,
    input  wire           ch1_rvalid,
    input  wire [127:0]   ch1_rdata,
    input  wire [1:0]     ch1_rresp,
    input  wire [9:0]     ch1_rtag,
    output wire           ch1_rcredit,
    input  wire           ch1_bvalid,
    input  wire [1:0]     ch1_bresp,
    input  wire [9:0]     ch1_btag,

    // channel 2
    output wire           ch2_cmd_valid,
    output wire           ch2_cmd_write,
    output wire [32:0]    ch2_cmd_addr,
    output wire [1:0]     ch2_cmd_len,
    output wire [9:0]     ch2_cmd_tag,
    input  wire           ch2_cmd_credit,
    output wire           ch2_wvalid,
    output wire [127:0]   ch2_wdata,
    output wire [15:0]    ch2_wstrb,
    output wire           ch2_wlast,
    output wire [9:0]     ch2_wtag,
    input  wire           ch2_wcredit,
    input  wire           ch2_rvalid,
    input  wire [127:0]   ch2_rdata,
    input  wire [1:0]     ch2_rresp,
    input  wire [9:0]     ch2_rtag,
    output wire           ch2_rcredit,
    input  wire           ch2_bvalid,
    input  wire [1:0]     ch2_bresp,
    input  wire [9:0]     ch2_btag,

    // channel 3
    output wire           ch3_cmd_valid,
    output wire           ch3_cmd_write,
    output wire [32:0]    ch3_cmd_addr,
    output wire [1:0]     ch3_cmd_len,
    output wire [9:0]     ch3_cmd_tag,
    input  wire           ch3_cmd_credit,
    output wire           ch3_wvalid,
    output wire [127:0]   ch3_wdata,
    output wire [15:0]    ch3_wstrb,
    output wire           ch3_wlast,
    output wire [9:0]     ch3_wtag,
    input  wire           ch3_wcredit,
    input  wire           ch3_rvalid,
    input  wire [127:0]   ch3_rdata,
    input  wire [1:0]     ch3_rresp,
    input  wire [9:0]     ch3_rtag,
    output wire           ch3_rcredit,
    input  wire           ch3_bvalid,
    input  wire [1:0]     ch3_bresp,
    input  wire [9:0]     ch3_btag,

    // channel 4
    output wire           ch4_cmd_valid,
    output wire           ch4_cmd_write,
    output wire [32:0]    ch4_cmd_addr,
    output wire [1:0]     ch4_cmd_len,
    output wire [9:0]     ch4_cmd_tag,
    input  wire           ch4_cmd_credit,
    output wire           ch4_wvalid,
    output wire [127:0]   ch4_wdata,
    output wire [15:0]    ch4_wstrb,
    output wire           ch4_wlast,
    output wire [9:0]     ch4_wtag,
    input  wire           ch4_wcredit,
    input  wire           ch4_rvalid,
    input  wire [127:0]   ch4_rdata,
    input  wire [1:0]     ch4_rresp,
    input  wire [9:0]     ch4_rtag,
    output wire           ch4_rcredit,
    input  wire           ch4_bvalid,
    input  wire [1:0]     ch4_bresp,
    input  wire [9:0]     ch4_btag,

    // channel 5
    output wire           ch5_cmd_valid,
    output wire           ch5_cmd_write,
    output wire [32:0]    ch5_cmd_addr,
    output wire [1:0]     ch5_cmd_len,
    output wire [9:0]     ch5_cmd_tag,
    input  wire           ch5_cmd_credit,
    output wire           ch5_wvalid,
    output wire [127:0]   ch5_wdata,
    output wire [15:0]    ch5_wstrb,
    output wire           ch5_wlast,
    output wire [9:0]     ch5_wtag,
    input  wire           ch5_wcredit,
    input  wire           ch5_rvalid,
    input  wire [127:0]   ch5_rdata,
    input  wire [1:0]     ch5_rresp,
    input  wire [9:0]     ch5_rtag,
    output wire           ch5_rcredit,
    input  wire           ch5_bvalid,
    input  wire [1:0]     ch5_bresp,
    input  wire [9:0]     ch5_btag,

    // channel 6
    output wire           ch6_cmd_valid,
    output wire           ch6_cmd_write,
    output wire [32:0]    ch6_cmd_addr,
    output wire [1:0]     ch6_cmd_len,
    output wire [9:0]     ch6_cmd_tag,
    input  wire           ch6_cmd_credit,
    output wire           ch6_wvalid,
    output wire [127:0]   ch6_wdata,
    output wire [15:0]    ch6_wstrb,
    output wire           ch6_wlast,
    output wire [9:0]     ch6_wtag,
    input  wire           ch6_wcredit,
    input  wire           ch6_rvalid,
    input  wire [127:0]   ch6_rdata,
    input  wire [1:0]     ch6_rresp,
    input  wire [9:0]     ch6_rtag,
    output wire           ch6_rcredit,
    input  wire           ch6_bvalid,
    input  wire [1:0]     ch6_bresp,
    input  wire [9:0]     ch6_btag,

    // channel 7
    output wire           ch7_cmd_valid,
    output wire           ch7_cmd_write,
    output wire [32:0]    ch7_cmd_addr,
    output wire [1:0]     ch7_cmd_len,
    output wire [9:0]     ch7_cmd_tag,
    input  wire           ch7_cmd_credit,
    output wire           ch7_wvalid,
    output wire [127:0]   ch7_wdata,
    output wire [15:0]    ch7_wstrb,
    output wire           ch7_wlast,
    output wire [9:0]     ch7_wtag,
    input  wire           ch7_wcredit,
    input  wire           ch7_rvalid,
    input  wire [127:0]   ch7_rdata,
    input  wire [1:0]     ch7_rresp,
    input  wire [9:0]     ch7_rtag,
    output wire           ch7_rcredit,
    input  wire           ch7_bvalid,
    input  wire [1:0]     ch7_bresp,
    input  wire [9:0]     ch7_btag,

    // configuration bus
    input  wire           apb_psel,
    input  wire           apb_penable,
    input  wire           apb_pwrite,
    input  wire [11:0]    apb_paddr,
    input  wire [31:0]    apb_pwdata,
    output wire [31:0]    apb_prdata,
    output wire           apb_pready,
    output wire           apb_pslverr,

    // scan and test
    input  wire [15:0]    scan_in,
    output wire [15:0]    scan_out,
    input  wire           scan_en,
    input  wire           test_mode,

    // clocks and resets
    input  wire           clk_mc,
    input  wire           pclk,
    input  wire           scan_clk,
    input  wire           mc_rst_n,
    input  wire           presetn
);

    wire mc_clk;
    wire apb_clk;
    wire mc_reset_n;
    wire apb_reset_n;

    // Select the scan clock in test mode
    hc_clock_mux u_clk_mc_mux (
        .clk_in    (clk_mc),
        .test_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (mc_clk)
    );

    hc_clock_mux u_pclk_mux (
        .clk_in    (pclk),
        .test_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (apb_clk)
    );

    // Synchronize the resets
    hc_reset_sync u_mc_reset (
        .clk       (mc_clk),
        .test_mode (test_mode),
        .rst_n_in  (mc_rst_n),
        .rst_n_out (mc_reset_n)
    );

    hc_reset_sync u_apb_reset (
        .clk       (apb_clk),
        .test_mode (test_mode),
        .rst_n_in  (presetn),
        .rst_n_out (apb_reset_n)
    );

    // Configuration registers and apply
    wire        apply_request;
    wire        apply_acknowledge;
    wire        apply_loaded;
    wire [2:0]  stage_granule;
    wire [31:0] stage_mask0;
    wire [31:0] stage_mask1;
    wire [31:0] stage_mask2;
    wire [7:0]  map_loaded;
    wire        cfg_load;
    wire [2:0]  cfg_granule;
    wire [31:0] cfg_mask0;
    wire [31:0] cfg_mask1;
    wire [31:0] cfg_mask2;

    hc_apb_regs u_apb (
        .clk               (apb_clk),
        .rst_n             (apb_reset_n),

        .psel              (apb_psel),
        .penable           (apb_penable),
        .pwrite            (apb_pwrite),
        .paddr             (apb_paddr),
        .pwdata            (apb_pwdata),
        .prdata            (apb_prdata),
        .pready            (apb_pready),
        .pslverr           (apb_pslverr),

        .apply_request     (apply_request),
        .apply_acknowledge (apply_acknowledge),
        .loaded            (apply_loaded),
        .stage_granule     (stage_granule),
        .stage_mask0       (stage_mask0),
        .stage_mask1       (stage_mask1),
        .stage_mask2       (stage_mask2)
    );

    hc_cfg_sync u_cfg (
        .apb_clk         (apb_clk),
        .apb_rst_n       (apb_reset_n),
        .apply_request   (apply_request),
        .apb_acknowledge (apply_acknowledge),
        .apb_loaded      (apply_loaded),
        .stage_granule   (stage_granule),
        .stage_mask0     (stage_mask0),
        .stage_mask1     (stage_mask1),
        .stage_mask2     (stage_mask2),

        .mc_clk          (mc_clk),
        .mc_rst_n        (mc_reset_n),
        .map_loaded      (map_loaded),
        .cfg_load        (cfg_load),
        .cfg_granule     (cfg_granule),
        .cfg_mask0       (cfg_mask0),
        .cfg_mask1       (cfg_mask1),
        .cfg_mask2       (cfg_mask2)
    );

    // Gather the AXI pins, port p at [p*W +: W]
    wire [7:0]      axi_awvalid;
    wire [7:0]      axi_awready;
    wire [47:0]     axi_awid;
    wire [319:0]    axi_awaddr;
    wire [63:0]     axi_awlen;
    wire [23:0]     axi_awsize;
    wire [15:0]     axi_awburst;
    wire [7:0]      axi_wvalid;
    wire [7:0]      axi_wready;
    wire [1023:0]   axi_wdata;
    wire [127:0]    axi_wstrb;
    wire [7:0]      axi_wlast;
    wire [7:0]      axi_bvalid;
    wire [7:0]      axi_bready;
    wire [47:0]     axi_bid;
    wire [15:0]     axi_bresp;
    wire [7:0]      axi_arvalid;
    wire [7:0]      axi_arready;
    wire [47:0]     axi_arid;
    wire [319:0]    axi_araddr;
    wire [63:0]     axi_arlen;
    wire [23:0]     axi_arsize;
    wire [15:0]     axi_arburst;
    wire [7:0]      axi_rvalid;
    wire [7:0]      axi_rready;
    wire [47:0]     axi_rid;
    wire [1023:0]   axi_rdata;
    wire [15:0]     axi_rresp;
    wire [7:0]      axi_rlast;

    assign axi_awvalid[0] = axi0_awvalid;
    assign axi0_awready = axi_awready[0];
    assign axi_awid[5:0] = axi0_awid;
    assign axi_awaddr[39:0] = axi0_awaddr;
    assign axi_awlen[7:0] = axi0_awlen;
    assign axi_awsize[2:0] = axi0_awsize;
    assign axi_awburst[1:0] = axi0_awburst;
    assign axi_wvalid[0] = axi0_wvalid;
    assign axi0_wready = axi_wready[0];
    assign axi_wdata[127:0] = axi0_wdata;
    assign axi_wstrb[15:0] = axi0_wstrb;
    assign axi_wlast[0] = axi0_wlast;
    assign axi0_bvalid = axi_bvalid[0];
    assign axi_bready[0] = axi0_bready;
    assign axi0_bid = axi_bid[5:0];
    assign axi0_bresp = axi_bresp[1:0];
    assign axi_arvalid[0] = axi0_arvalid;
    assign axi0_arready = axi_arready[0];
    assign axi_arid[5:0] = axi0_arid;
    assign axi_araddr[39:0] = axi0_araddr;
    assign axi_arlen[7:0] = axi0_arlen;
    assign axi_arsize[2:0] = axi0_arsize;
    assign axi_arburst[1:0] = axi0_arburst;
    assign axi0_rvalid = axi_rvalid[0];
    assign axi_rready[0] = axi0_rready;
    assign axi0_rid = axi_rid[5:0];
    assign axi0_rdata = axi_rdata[127:0];
    assign axi0_rresp = axi_rresp[1:0];
    assign axi0_rlast = axi_rlast[0];

    assign axi_awvalid[1] = axi1_awvalid;
    assign axi1_awready = axi_awready[1];
    assign axi_awid[11:6] = axi1_awid;
    assign axi_awaddr[79:40] = axi1_awaddr;
    assign axi_awlen[15:8] = axi1_awlen;
    assign axi_awsize[5:3] = axi1_awsize;
    assign axi_awburst[3:2] = axi1_awburst;
    assign axi_wvalid[1] = axi1_wvalid;
    assign axi1_wready = axi_wready[1];
    assign axi_wdata[255:128] = axi1_wdata;
    assign axi_wstrb[31:16] = axi1_wstrb;
    assign axi_wlast[1] = axi1_wlast;
    assign axi1_bvalid = axi_bvalid[1];
    assign axi_bready[1] = axi1_bready;
    assign axi1_bid = axi_bid[11:6];
    assign axi1_bresp = axi_bresp[3:2];
    assign axi_arvalid[1] = axi1_arvalid;
    assign axi1_arready = axi_arready[1];
    assign axi_arid[11:6] = axi1_arid;
    assign axi_araddr[79:40] = axi1_araddr;
    assign axi_arlen[15:8] = axi1_arlen;
    assign axi_arsize[5:3] = axi1_arsize;
    assign axi_arburst[3:2] = axi1_arburst;
    assign axi1_rvalid = axi_rvalid[1];
    assign axi_rready[1] = axi1_rready;
    assign axi1_rid = axi_rid[11:6];
    assign axi1_rdata = axi_rdata[255:128];
    assign axi1_rresp = axi_rresp[3:2];
    assign axi1_rlast = axi_rlast[1];

    assign axi_awvalid[2] = axi2_awvalid;
    assign axi2_awready = axi_awready[2];
    assign axi_awid[17:12] = axi2_awid;
    assign axi_awaddr[119:80] = axi2_awaddr;
    assign axi_awlen[23:16] = axi2_awlen;
    assign axi_awsize[8:6] = axi2_awsize;
    assign axi_awburst[5:4] = axi2_awburst;
    assign axi_wvalid[2] = axi2_wvalid;
    assign axi2_wready = axi_wready[2];
    assign axi_wdata[383:256] = axi2_wdata;
    assign axi_wstrb[47:32] = axi2_wstrb;
    assign axi_wlast[2] = axi2_wlast;
    assign axi2_bvalid = axi_bvalid[2];
    assign axi_bready[2] = axi2_bready;
    assign axi2_bid = axi_bid[17:12];
    assign axi2_bresp = axi_bresp[5:4];
    assign axi_arvalid[2] = axi2_arvalid;
    assign axi2_arready = axi_arready[2];
    assign axi_arid[17:12] = axi2_arid;
    assign axi_araddr[119:80] = axi2_araddr;
    assign axi_arlen[23:16] = axi2_arlen;
    assign axi_arsize[8:6] = axi2_arsize;
    assign axi_arburst[5:4] = axi2_arburst;
    assign axi2_rvalid = axi_rvalid[2];
    assign axi_rready[2] = axi2_rready;
    assign axi2_rid = axi_rid[17:12];
    assign axi2_rdata = axi_rdata[383:256];
    assign axi2_rresp = axi_rresp[5:4];
    assign axi2_rlast = axi_rlast[2];

    assign axi_awvalid[3] = axi3_awvalid;
    assign axi3_awready = axi_awready[3];
    assign axi_awid[23:18] = axi3_awid;
    assign axi_awaddr[159:120] = axi3_awaddr;
    assign axi_awlen[31:24] = axi3_awlen;
    assign axi_awsize[11:9] = axi3_awsize;
    assign axi_awburst[7:6] = axi3_awburst;
    assign axi_wvalid[3] = axi3_wvalid;
    assign axi3_wready = axi_wready[3];
    assign axi_wdata[511:384] = axi3_wdata;
    assign axi_wstrb[63:48] = axi3_wstrb;
    assign axi_wlast[3] = axi3_wlast;
    assign axi3_bvalid = axi_bvalid[3];
    assign axi_bready[3] = axi3_bready;
    assign axi3_bid = axi_bid[23:18];
    assign axi3_bresp = axi_bresp[7:6];
    assign axi_arvalid[3] = axi3_arvalid;
    assign axi3_arready = axi_arready[3];
    assign axi_arid[23:18] = axi3_arid;
    assign axi_araddr[159:120] = axi3_araddr;
    assign axi_arlen[31:24] = axi3_arlen;
    assign axi_arsize[11:9] = axi3_arsize;
    assign axi_arburst[7:6] = axi3_arburst;
    assign axi3_rvalid = axi_rvalid[3];
    assign axi_rready[3] = axi3_rready;
    assign axi3_rid = axi_rid[23:18];
    assign axi3_rdata = axi_rdata[511:384];
    assign axi3_rresp = axi_rresp[7:6];
    assign axi3_rlast = axi_rlast[3];

    assign axi_awvalid[4] = axi4_awvalid;
    assign axi4_awready = axi_awready[4];
    assign axi_awid[29:24] = axi4_awid;
    assign axi_awaddr[199:160] = axi4_awaddr;
    assign axi_awlen[39:32] = axi4_awlen;
    assign axi_awsize[14:12] = axi4_awsize;
    assign axi_awburst[9:8] = axi4_awburst;
    assign axi_wvalid[4] = axi4_wvalid;
    assign axi4_wready = axi_wready[4];
    assign axi_wdata[639:512] = axi4_wdata;
    assign axi_wstrb[79:64] = axi4_wstrb;
    assign axi_wlast[4] = axi4_wlast;
    assign axi4_bvalid = axi_bvalid[4];
    assign axi_bready[4] = axi4_bready;
    assign axi4_bid = axi_bid[29:24];
    assign axi4_bresp = axi_bresp[9:8];
    assign axi_arvalid[4] = axi4_arvalid;
    assign axi4_arready = axi_arready[4];
    assign axi_arid[29:24] = axi4_arid;
    assign axi_araddr[199:160] = axi4_araddr;
    assign axi_arlen[39:32] = axi4_arlen;
    assign axi_arsize[14:12] = axi4_arsize;
    assign axi_arburst[9:8] = axi4_arburst;
    assign axi4_rvalid = axi_rvalid[4];
    assign axi_rready[4] = axi4_rready;
    assign axi4_rid = axi_rid[29:24];
    assign axi4_rdata = axi_rdata[639:512];
    assign axi4_rresp = axi_rresp[9:8];
    assign axi4_rlast = axi_rlast[4];

    assign axi_awvalid[5] = axi5_awvalid;
    assign axi5_awready = axi_awready[5];
    assign axi_awid[35:30] = axi5_awid;
    assign axi_awaddr[239:200] = axi5_awaddr;
    assign axi_awlen[47:40] = axi5_awlen;
    assign axi_awsize[17:15] = axi5_awsize;
    assign axi_awburst[11:10] = axi5_awburst;
    assign axi_wvalid[5] = axi5_wvalid;
    assign axi5_wready = axi_wready[5];
    assign axi_wdata[767:640] = axi5_wdata;
    assign axi_wstrb[95:80] = axi5_wstrb;
    assign axi_wlast[5] = axi5_wlast;
    assign axi5_bvalid = axi_bvalid[5];
    assign axi_bready[5] = axi5_bready;
    assign axi5_bid = axi_bid[35:30];
    assign axi5_bresp = axi_bresp[11:10];
    assign axi_arvalid[5] = axi5_arvalid;
    assign axi5_arready = axi_arready[5];
    assign axi_arid[35:30] = axi5_arid;
    assign axi_araddr[239:200] = axi5_araddr;
    assign axi_arlen[47:40] = axi5_arlen;
    assign axi_arsize[17:15] = axi5_arsize;
    assign axi_arburst[11:10] = axi5_arburst;
    assign axi5_rvalid = axi_rvalid[5];
    assign axi_rready[5] = axi5_rready;
    assign axi5_rid = axi_rid[35:30];
    assign axi5_rdata = axi_rdata[767:640];
    assign axi5_rresp = axi_rresp[11:10];
    assign axi5_rlast = axi_rlast[5];

    assign axi_awvalid[6] = axi6_awvalid;
    assign axi6_awready = axi_awready[6];
    assign axi_awid[41:36] = axi6_awid;
    assign axi_awaddr[279:240] = axi6_awaddr;
    assign axi_awlen[55:48] = axi6_awlen;
    assign axi_awsize[20:18] = axi6_awsize;
    assign axi_awburst[13:12] = axi6_awburst;
    assign axi_wvalid[6] = axi6_wvalid;
    assign axi6_wready = axi_wready[6];
    assign axi_wdata[895:768] = axi6_wdata;
    assign axi_wstrb[111:96] = axi6_wstrb;
    assign axi_wlast[6] = axi6_wlast;
    assign axi6_bvalid = axi_bvalid[6];
    assign axi_bready[6] = axi6_bready;
    assign axi6_bid = axi_bid[41:36];
    assign axi6_bresp = axi_bresp[13:12];
    assign axi_arvalid[6] = axi6_arvalid;
    assign axi6_arready = axi_arready[6];
    assign axi_arid[41:36] = axi6_arid;
    assign axi_araddr[279:240] = axi6_araddr;
    assign axi_arlen[55:48] = axi6_arlen;
    assign axi_arsize[20:18] = axi6_arsize;
    assign axi_arburst[13:12] = axi6_arburst;
    assign axi6_rvalid = axi_rvalid[6];
    assign axi_rready[6] = axi6_rready;
    assign axi6_rid = axi_rid[41:36];
    assign axi6_rdata = axi_rdata[895:768];
    assign axi6_rresp = axi_rresp[13:12];
    assign axi6_rlast = axi_rlast[6];

    assign axi_awvalid[7] = axi7_awvalid;
    assign axi7_awready = axi_awready[7];
    assign axi_awid[47:42] = axi7_awid;
    assign axi_awaddr[319:280] = axi7_awaddr;
    assign axi_awlen[63:56] = axi7_awlen;
    assign axi_awsize[23:21] = axi7_awsize;
    assign axi_awburst[15:14] = axi7_awburst;
    assign axi_wvalid[7] = axi7_wvalid;
    assign axi7_wready = axi_wready[7];
    assign axi_wdata[1023:896] = axi7_wdata;
    assign axi_wstrb[127:112] = axi7_wstrb;
    assign axi_wlast[7] = axi7_wlast;
    assign axi7_bvalid = axi_bvalid[7];
    assign axi_bready[7] = axi7_bready;
    assign axi7_bid = axi_bid[47:42];
    assign axi7_bresp = axi_bresp[15:14];
    assign axi_arvalid[7] = axi7_arvalid;
    assign axi7_arready = axi_arready[7];
    assign axi_arid[47:42] = axi7_arid;
    assign axi_araddr[319:280] = axi7_araddr;
    assign axi_arlen[63:56] = axi7_arlen;
    assign axi_arsize[23:21] = axi7_arsize;
    assign axi_arburst[15:14] = axi7_arburst;
    assign axi7_rvalid = axi_rvalid[7];
    assign axi_rready[7] = axi7_rready;
    assign axi7_rid = axi_rid[47:42];
    assign axi7_rdata = axi_rdata[1023:896];
    assign axi7_rresp = axi_rresp[15:14];
    assign axi7_rlast = axi_rlast[7];

    // Gather the channel pins, channel c at [c*W +: W]
    wire [7:0]      ch_cmd_valid;
    wire [7:0]      ch_cmd_write;
    wire [263:0]    ch_cmd_addr;
    wire [15:0]     ch_cmd_len;
    wire [79:0]     ch_cmd_tag;
    wire [7:0]      ch_cmd_credit;
    wire [7:0]      ch_wvalid;
    wire [1023:0]   ch_wdata;
    wire [127:0]    ch_wstrb;
    wire [7:0]      ch_wlast;
    wire [79:0]     ch_wtag;
    wire [7:0]      ch_wcredit;
    wire [7:0]      ch_rvalid;
    wire [1023:0]   ch_rdata;
    wire [15:0]     ch_rresp;
    wire [79:0]     ch_rtag;
    wire [7:0]      ch_rcredit;
    wire [7:0]      ch_bvalid;
    wire [15:0]     ch_bresp;
    wire [79:0]     ch_btag;

    assign ch0_cmd_valid = ch_cmd_valid[0];
    assign ch0_cmd_write = ch_cmd_write[0];
    assign ch0_cmd_addr = ch_cmd_addr[32:0];
    assign ch0_cmd_len = ch_cmd_len[1:0];
    assign ch0_cmd_tag = ch_cmd_tag[9:0];
    assign ch_cmd_credit[0] = ch0_cmd_credit;
    assign ch0_wvalid = ch_wvalid[0];
    assign ch0_wdata = ch_wdata[127:0];
    assign ch0_wstrb = ch_wstrb[15:0];
    assign ch0_wlast = ch_wlast[0];
    assign ch0_wtag = ch_wtag[9:0];
    assign ch_wcredit[0] = ch0_wcredit;
    assign ch_rvalid[0] = ch0_rvalid;
    assign ch_rdata[127:0] = ch0_rdata;
    assign ch_rresp[1:0] = ch0_rresp;
    assign ch_rtag[9:0] = ch0_rtag;
    assign ch0_rcredit = ch_rcredit[0];
    assign ch_bvalid[0] = ch0_bvalid;
    assign ch_bresp[1:0] = ch0_bresp;
    assign ch_btag[9:0] = ch0_btag;

    assign ch1_cmd_valid = ch_cmd_valid[1];
    assign ch1_cmd_write = ch_cmd_write[1];
    assign ch1_cmd_addr = ch_cmd_addr[65:33];
    assign ch1_cmd_len = ch_cmd_len[3:2];
    assign ch1_cmd_tag = ch_cmd_tag[19:10];
    assign ch_cmd_credit[1] = ch1_cmd_credit;
    assign ch1_wvalid = ch_wvalid[1];
    assign ch1_wdata = ch_wdata[255:128];
    assign ch1_wstrb = ch_wstrb[31:16];
    assign ch1_wlast = ch_wlast[1];
    assign ch1_wtag = ch_wtag[19:10];
    assign ch_wcredit[1] = ch1_wcredit;
    assign ch_rvalid[1] = ch1_rvalid;
    assign ch_rdata[255:128] = ch1_rdata;
    assign ch_rresp[3:2] = ch1_rresp;
    assign ch_rtag[19:10] = ch1_rtag;
    assign ch1_rcredit = ch_rcredit[1];
    assign ch_bvalid[1] = ch1_bvalid;
    assign ch_bresp[3:2] = ch1_bresp;
    assign ch_btag[19:10] = ch1_btag;

    assign ch2_cmd_valid = ch_cmd_valid[2];
    assign ch2_cmd_write = ch_cmd_write[2];
    assign ch2_cmd_addr = ch_cmd_addr[98:66];
    assign ch2_cmd_len = ch_cmd_len[5:4];
    assign ch2_cmd_tag = ch_cmd_tag[29:20];
    assign ch_cmd_credit[2] = ch2_cmd_credit;
    assign ch2_wvalid = ch_wvalid[2];
    assign ch2_wdata = ch_wdata[383:256];
    assign ch2_wstrb = ch_wstrb[47:32];
    assign ch2_wlast = ch_wlast[2];
    assign ch2_wtag = ch_wtag[29:20];
    assign ch_wcredit[2] = ch2_wcredit;
    assign ch_rvalid[2] = ch2_rvalid;
    assign ch_rdata[383:256] = ch2_rdata;
    assign ch_rresp[5:4] = ch2_rresp;
    assign ch_rtag[29:20] = ch2_rtag;
    assign ch2_rcredit = ch_rcredit[2];
    assign ch_bvalid[2] = ch2_bvalid;
    assign ch_bresp[5:4] = ch2_bresp;
    assign ch_btag[29:20] = ch2_btag;

    assign ch3_cmd_valid = ch_cmd_valid[3];
    assign ch3_cmd_write = ch_cmd_write[3];
    assign ch3_cmd_addr = ch_cmd_addr[131:99];
    assign ch3_cmd_len = ch_cmd_len[7:6];
    assign ch3_cmd_tag = ch_cmd_tag[39:30];
    assign ch_cmd_credit[3] = ch3_cmd_credit;
    assign ch3_wvalid = ch_wvalid[3];
    assign ch3_wdata = ch_wdata[511:384];
    assign ch3_wstrb = ch_wstrb[63:48];
    assign ch3_wlast = ch_wlast[3];
    assign ch3_wtag = ch_wtag[39:30];
    assign ch_wcredit[3] = ch3_wcredit;
    assign ch_rvalid[3] = ch3_rvalid;
    assign ch_rdata[511:384] = ch3_rdata;
    assign ch_rresp[7:6] = ch3_rresp;
    assign ch_rtag[39:30] = ch3_rtag;
    assign ch3_rcredit = ch_rcredit[3];
    assign ch_bvalid[3] = ch3_bvalid;
    assign ch_bresp[7:6] = ch3_bresp;
    assign ch_btag[39:30] = ch3_btag;

    assign ch4_cmd_valid = ch_cmd_valid[4];
    assign ch4_cmd_write = ch_cmd_write[4];
    assign ch4_cmd_addr = ch_cmd_addr[164:132];
    assign ch4_cmd_len = ch_cmd_len[9:8];
    assign ch4_cmd_tag = ch_cmd_tag[49:40];
    assign ch_cmd_credit[4] = ch4_cmd_credit;
    assign ch4_wvalid = ch_wvalid[4];
    assign ch4_wdata = ch_wdata[639:512];
    assign ch4_wstrb = ch_wstrb[79:64];
    assign ch4_wlast = ch_wlast[4];
    assign ch4_wtag = ch_wtag[49:40];
    assign ch_wcredit[4] = ch4_wcredit;
    assign ch_rvalid[4] = ch4_rvalid;
    assign ch_rdata[639:512] = ch4_rdata;
    assign ch_rresp[9:8] = ch4_rresp;
    assign ch_rtag[49:40] = ch4_rtag;
    assign ch4_rcredit = ch_rcredit[4];
    assign ch_bvalid[4] = ch4_bvalid;
    assign ch_bresp[9:8] = ch4_bresp;
    assign ch_btag[49:40] = ch4_btag;

    assign ch5_cmd_valid = ch_cmd_valid[5];
    assign ch5_cmd_write = ch_cmd_write[5];
    assign ch5_cmd_addr = ch_cmd_addr[197:165];
    assign ch5_cmd_len = ch_cmd_len[11:10];
    assign ch5_cmd_tag = ch_cmd_tag[59:50];
    assign ch_cmd_credit[5] = ch5_cmd_credit;
    assign ch5_wvalid = ch_wvalid[5];
    assign ch5_wdata = ch_wdata[767:640];
    assign ch5_wstrb = ch_wstrb[95:80];
    assign ch5_wlast = ch_wlast[5];
    assign ch5_wtag = ch_wtag[59:50];
    assign ch_wcredit[5] = ch5_wcredit;
    assign ch_rvalid[5] = ch5_rvalid;
    assign ch_rdata[767:640] = ch5_rdata;
    assign ch_rresp[11:10] = ch5_rresp;
    assign ch_rtag[59:50] = ch5_rtag;
    assign ch5_rcredit = ch_rcredit[5];
    assign ch_bvalid[5] = ch5_bvalid;
    assign ch_bresp[11:10] = ch5_bresp;
    assign ch_btag[59:50] = ch5_btag;

    assign ch6_cmd_valid = ch_cmd_valid[6];
    assign ch6_cmd_write = ch_cmd_write[6];
    assign ch6_cmd_addr = ch_cmd_addr[230:198];
    assign ch6_cmd_len = ch_cmd_len[13:12];
    assign ch6_cmd_tag = ch_cmd_tag[69:60];
    assign ch_cmd_credit[6] = ch6_cmd_credit;
    assign ch6_wvalid = ch_wvalid[6];
    assign ch6_wdata = ch_wdata[895:768];
    assign ch6_wstrb = ch_wstrb[111:96];
    assign ch6_wlast = ch_wlast[6];
    assign ch6_wtag = ch_wtag[69:60];
    assign ch_wcredit[6] = ch6_wcredit;
    assign ch_rvalid[6] = ch6_rvalid;
    assign ch_rdata[895:768] = ch6_rdata;
    assign ch_rresp[13:12] = ch6_rresp;
    assign ch_rtag[69:60] = ch6_rtag;
    assign ch6_rcredit = ch_rcredit[6];
    assign ch_bvalid[6] = ch6_bvalid;
    assign ch_bresp[13:12] = ch6_bresp;
    assign ch_btag[69:60] = ch6_btag;

    assign ch7_cmd_valid = ch_cmd_valid[7];
    assign ch7_cmd_write = ch_cmd_write[7];
    assign ch7_cmd_addr = ch_cmd_addr[263:231];
    assign ch7_cmd_len = ch_cmd_len[15:14];
    assign ch7_cmd_tag = ch_cmd_tag[79:70];
    assign ch_cmd_credit[7] = ch7_cmd_credit;
    assign ch7_wvalid = ch_wvalid[7];
    assign ch7_wdata = ch_wdata[1023:896];
    assign ch7_wstrb = ch_wstrb[127:112];
    assign ch7_wlast = ch_wlast[7];
    assign ch7_wtag = ch_wtag[79:70];
    assign ch_wcredit[7] = ch7_wcredit;
    assign ch_rvalid[7] = ch7_rvalid;
    assign ch_rdata[1023:896] = ch7_rdata;
    assign ch_rresp[15:14] = ch7_rresp;
    assign ch_rtag[79:70] = ch7_rtag;
    assign ch7_rcredit = ch_rcredit[7];
    assign ch_bvalid[7] = ch7_bvalid;
    assign ch_bresp[15:14] = ch7_bresp;
    assign ch_btag[79:70] = ch7_btag;

    // Port and crossbar buses, port p at [p*W +: W]
    wire [7:0]      rcmd_valid;
    wire [23:0]     rcmd_channel;
    wire [263:0]    rcmd_addr;
    wire [15:0]     rcmd_len;
    wire [55:0]     rcmd_slot;
    wire [7:0]      rcmd_ready;
    wire [7:0]      wcmd_valid;
    wire [23:0]     wcmd_channel;
    wire [263:0]    wcmd_addr;
    wire [15:0]     wcmd_len;
    wire [39:0]     wcmd_entry;
    wire [7:0]      wcmd_ready;
    wire [7:0]      wreq_valid;
    wire [23:0]     wreq_channel;
    wire [15:0]     wreq_len;
    wire [7:0]      wreq_grant;
    wire [7:0]      wbeat_valid;
    wire [1023:0]   wbeat_data;
    wire [127:0]    wbeat_strb;
    wire [7:0]      wbeat_last;
    wire [79:0]     wbeat_tag;
    wire [7:0]      rbeat_valid;
    wire [55:0]     rbeat_slot;
    wire [1023:0]   rbeat_data;
    wire [15:0]     rbeat_resp;
    wire [55:0]     rob_head;
    wire [63:0]     back_valid;
    wire [319:0]    back_entry;
    wire [127:0]    back_resp;

    // Ports
    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_port
            hc_port #(
                .PORT(p),
                .TRACKED_IDS(TRACKED_IDS)
            ) u_port (
                .clk          (mc_clk),
                .rst_n        (mc_reset_n),
                .scan_en      (scan_en),

                .awvalid      (axi_awvalid[p]),
                .awready      (axi_awready[p]),
                .awid         (axi_awid[p*6 +: 6]),
                .awaddr       (axi_awaddr[p*40 +: 40]),
                .awlen        (axi_awlen[p*8 +: 8]),
                .awsize       (axi_awsize[p*3 +: 3]),
                .awburst      (axi_awburst[p*2 +: 2]),
                .wvalid       (axi_wvalid[p]),
                .wready       (axi_wready[p]),
                .wdata        (axi_wdata[p*128 +: 128]),
                .wstrb        (axi_wstrb[p*16 +: 16]),
                .wlast        (axi_wlast[p]),
                .bvalid       (axi_bvalid[p]),
                .bready       (axi_bready[p]),
                .bid          (axi_bid[p*6 +: 6]),
                .bresp        (axi_bresp[p*2 +: 2]),
                .arvalid      (axi_arvalid[p]),
                .arready      (axi_arready[p]),
                .arid         (axi_arid[p*6 +: 6]),
                .araddr       (axi_araddr[p*40 +: 40]),
                .arlen        (axi_arlen[p*8 +: 8]),
                .arsize       (axi_arsize[p*3 +: 3]),
                .arburst      (axi_arburst[p*2 +: 2]),
                .rvalid       (axi_rvalid[p]),
                .rready       (axi_rready[p]),
                .rid          (axi_rid[p*6 +: 6]),
                .rdata        (axi_rdata[p*128 +: 128]),
                .rresp        (axi_rresp[p*2 +: 2]),
                .rlast        (axi_rlast[p]),

                .cfg_granule  (cfg_granule),
                .cfg_mask0    (cfg_mask0),
                .cfg_mask1    (cfg_mask1),
                .cfg_mask2    (cfg_mask2),
                .cfg_load     (cfg_load),
                .map_loaded   (map_loaded[p]),

                .rcmd_valid   (rcmd_valid[p]),
                .rcmd_channel (rcmd_channel[p*3 +: 3]),
                .rcmd_addr    (rcmd_addr[p*33 +: 33]),
                .rcmd_len     (rcmd_len[p*2 +: 2]),
                .rcmd_slot    (rcmd_slot[p*7 +: 7]),
                .rcmd_ready   (rcmd_ready[p]),
                .wcmd_valid   (wcmd_valid[p]),
                .wcmd_channel (wcmd_channel[p*3 +: 3]),
                .wcmd_addr    (wcmd_addr[p*33 +: 33]),
                .wcmd_len     (wcmd_len[p*2 +: 2]),
                .wcmd_entry   (wcmd_entry[p*5 +: 5]),
                .wcmd_ready   (wcmd_ready[p]),

                .wreq_valid   (wreq_valid[p]),
                .wreq_channel (wreq_channel[p*3 +: 3]),
                .wreq_len     (wreq_len[p*2 +: 2]),
                .wreq_grant   (wreq_grant[p]),
                .wbeat_valid  (wbeat_valid[p]),
                .wbeat_data   (wbeat_data[p*128 +: 128]),
                .wbeat_strb   (wbeat_strb[p*16 +: 16]),
                .wbeat_last   (wbeat_last[p]),
                .wbeat_tag    (wbeat_tag[p*10 +: 10]),

                .rbeat_valid  (rbeat_valid[p]),
                .rbeat_slot   (rbeat_slot[p*7 +: 7]),
                .rbeat_data   (rbeat_data[p*128 +: 128]),
                .rbeat_resp   (rbeat_resp[p*2 +: 2]),
                .rob_head     (rob_head[p*7 +: 7]),

                .back_valid   (back_valid[p*8 +: 8]),
                .back_entry   (back_entry[p*40 +: 40]),
                .back_resp    (back_resp[p*16 +: 16])
            );
        end
    endgenerate

    // Channel side of the crossbars, channel c at [c*W +: W]
    wire [7:0]      queue_valid;
    wire [7:0]      queue_ready;
    wire [7:0]      queue_write;
    wire [263:0]    queue_addr;
    wire [15:0]     queue_len;
    wire [79:0]     queue_tag;
    wire [7:0]      wcredit_ready;
    wire [7:0]      wcredit_take;
    wire [7:0]      beat_valid;
    wire [1023:0]   beat_data;
    wire [127:0]    beat_strb;
    wire [7:0]      beat_last;
    wire [79:0]     beat_tag;
    wire [7:0]      bid_valid;
    wire [23:0]     bid_port;
    wire [7:0]      bid_head;
    wire [55:0]     return_slot;
    wire [1023:0]   return_data;
    wire [15:0]     return_resp;
    wire [7:0]      bid_taken;
    wire [223:0]    head_copy;
    wire [7:0]      ack_valid;
    wire [79:0]     ack_tag;
    wire [15:0]     ack_resp;

    // Request crossbar
    hc_req_xbar u_req_xbar (
        .clk         (mc_clk),
        .rst_n       (mc_reset_n),
        .scan_en     (scan_en),

        .rcmd_valid   (rcmd_valid),
        .rcmd_channel (rcmd_channel),
        .rcmd_addr    (rcmd_addr),
        .rcmd_len     (rcmd_len),
        .rcmd_slot    (rcmd_slot),
        .rcmd_ready   (rcmd_ready),
        .wcmd_valid   (wcmd_valid),
        .wcmd_channel (wcmd_channel),
        .wcmd_addr    (wcmd_addr),
        .wcmd_len     (wcmd_len),
        .wcmd_entry   (wcmd_entry),
        .wcmd_ready   (wcmd_ready),

        .queue_valid (queue_valid),
        .queue_ready (queue_ready),
        .queue_write (queue_write),
        .queue_addr  (queue_addr),
        .queue_len   (queue_len),
        .queue_tag   (queue_tag)
    );

    // Write-data crossbar
    hc_wdata_xbar u_wdata_xbar (
        .clk           (mc_clk),
        .rst_n         (mc_reset_n),

        .wreq_valid    (wreq_valid),
        .wreq_channel  (wreq_channel),
        .wreq_len      (wreq_len),
        .wreq_grant    (wreq_grant),
        .wbeat_valid   (wbeat_valid),
        .wbeat_data    (wbeat_data),
        .wbeat_strb    (wbeat_strb),
        .wbeat_last    (wbeat_last),
        .wbeat_tag     (wbeat_tag),

        .wcredit_ready (wcredit_ready),
        .wcredit_take  (wcredit_take),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_strb     (beat_strb),
        .beat_last     (beat_last),
        .beat_tag      (beat_tag)
    );

    // Response crossbar
    hc_resp_xbar u_resp_xbar (
        .clk         (mc_clk),
        .rst_n       (mc_reset_n),

        .bid_valid   (bid_valid),
        .bid_port    (bid_port),
        .bid_head    (bid_head),
        .return_slot (return_slot),
        .return_data (return_data),
        .return_resp (return_resp),
        .bid_taken   (bid_taken),

        .rob_head    (rob_head),
        .head_copy   (head_copy),

        .ack_valid   (ack_valid),
        .ack_tag     (ack_tag),
        .ack_resp    (ack_resp),

        .rbeat_valid (rbeat_valid),
        .rbeat_slot  (rbeat_slot),
        .rbeat_data  (rbeat_data),
        .rbeat_resp  (rbeat_resp),

        .back_valid  (back_valid),
        .back_entry  (back_entry),
        .back_resp   (back_resp)
    );

    // Channels
    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_channel
            hc_channel u_channel (
                .clk           (mc_clk),
                .rst_n         (mc_reset_n),
                .scan_en       (scan_en),

                .queue_valid   (queue_valid[c]),
                .queue_ready   (queue_ready[c]),
                .queue_write   (queue_write[c]),
                .queue_addr    (queue_addr[c*33 +: 33]),
                .queue_len     (queue_len[c*2 +: 2]),
                .queue_tag     (queue_tag[c*10 +: 10]),

                .wcredit_ready (wcredit_ready[c]),
                .wcredit_take  (wcredit_take[c]),
                .beat_valid    (beat_valid[c]),
                .beat_data     (beat_data[c*128 +: 128]),
                .beat_strb     (beat_strb[c*16 +: 16]),
                .beat_last     (beat_last[c]),
                .beat_tag      (beat_tag[c*10 +: 10]),

                .head_copy     (head_copy[(c/2)*56 +: 56]),
                .bid_valid     (bid_valid[c]),
                .bid_port      (bid_port[c*3 +: 3]),
                .bid_head      (bid_head[c]),
                .return_slot   (return_slot[c*7 +: 7]),
                .return_data   (return_data[c*128 +: 128]),
                .return_resp   (return_resp[c*2 +: 2]),
                .bid_taken     (bid_taken[c]),

                .ack_valid     (ack_valid[c]),
                .ack_tag       (ack_tag[c*10 +: 10]),
                .ack_resp      (ack_resp[c*2 +: 2]),

                .ch_cmd_valid  (ch_cmd_valid[c]),
                .ch_cmd_write  (ch_cmd_write[c]),
                .ch_cmd_addr   (ch_cmd_addr[c*33 +: 33]),
                .ch_cmd_len    (ch_cmd_len[c*2 +: 2]),
                .ch_cmd_tag    (ch_cmd_tag[c*10 +: 10]),
                .ch_cmd_credit (ch_cmd_credit[c]),
                .ch_wvalid     (ch_wvalid[c]),
                .ch_wdata      (ch_wdata[c*128 +: 128]),
                .ch_wstrb      (ch_wstrb[c*16 +: 16]),
                .ch_wlast      (ch_wlast[c]),
                .ch_wtag       (ch_wtag[c*10 +: 10]),
                .ch_wcredit    (ch_wcredit[c]),
                .ch_rvalid     (ch_rvalid[c]),
                .ch_rdata      (ch_rdata[c*128 +: 128]),
                .ch_rresp      (ch_rresp[c*2 +: 2]),
                .ch_rtag       (ch_rtag[c*10 +: 10]),
                .ch_rcredit    (ch_rcredit[c]),
                .ch_bvalid     (ch_bvalid[c]),
                .ch_bresp      (ch_bresp[c*2 +: 2]),
                .ch_btag       (ch_btag[c*10 +: 10])
            );
        end
    endgenerate

    // Leave scan_out for the chains stitched in the layout
    assign scan_out = 16'd0;

endmodule
