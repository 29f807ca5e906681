// One AXI port's pipeline

module hc_port #(
    parameter PORT = 0,
    parameter TRACKED_IDS = 16
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire          awvalid,
    output wire          awready,
    input  wire [5:0]    awid,
    input  wire [39:0]   awaddr,
    input  wire [7:0]    awlen,
    input  wire [2:0]    awsize,
    input  wire [1:0]    awburst,
    input  wire          wvalid,
    output wire          wready,
    input  wire [127:0]  wdata,
    input  wire [15:0]   wstrb,
    input  wire          wlast,
    output wire          bvalid,
    input  wire          bready,
    output wire [5:0]    bid,
    output wire [1:0]    bresp,
    input  wire          arvalid,
    output wire          arready,
    input  wire [5:0]    arid,
    input  wire [39:0]   araddr,
    input  wire [7:0]    arlen,
    input  wire [2:0]    arsize,
    input  wire [1:0]    arburst,
    output wire          rvalid,
    input  wire          rready,
    output wire [5:0]    rid,
    output wire [127:0]  rdata,
    output wire [1:0]    rresp,
    output wire          rlast,

    input  wire [2:0]    cfg_granule,
    input  wire [31:0]   cfg_mask0,
    input  wire [31:0]   cfg_mask1,
    input  wire [31:0]   cfg_mask2,
    input  wire          cfg_load,
    output wire          map_loaded,

    output wire          rcmd_valid,
    output wire [2:0]    rcmd_channel,
    output wire [32:0]   rcmd_addr,
    output wire [1:0]    rcmd_len,
    output wire [6:0]    rcmd_slot,
    input  wire          rcmd_ready,
    output wire          wcmd_valid,
    output wire [2:0]    wcmd_channel,
    output wire [32:0]   wcmd_addr,
    output wire [1:0]    wcmd_len,
    output wire [4:0]    wcmd_entry,
    input  wire          wcmd_ready,

    output wire          wreq_valid,
    output wire [2:0]    wreq_channel,
    output wire [1:0]    wreq_len,
    input  wire          wreq_grant,
    output wire          wbeat_valid,
    output wire [127:0]  wbeat_data,
    output wire [15:0]   wbeat_strb,
    output wire          wbeat_last,
    output wire [9:0]    wbeat_tag,

    input  wire          rbeat_valid,
    input  wire [6:0]    rbeat_slot,
    input  wire [127:0]  rbeat_data,
    input  wire [1:0]    rbeat_resp,
    output wire [6:0]    rob_head,

    input  wire [7:0]    back_valid,
    input  wire [39:0]   back_entry,
    input  wire [15:0]   back_resp
);

    // Tracker entries are TRACKED_IDS + 2. WLAST is not read, because beat counts come from AWLEN.
    localparam INDEX_WIDTH = (TRACKED_IDS > 30) ? 6 : (TRACKED_IDS > 14) ? 5 : 4;

    // Address registers to hash lanes
    wire                   aw_valid;
    wire [5:0]             aw_id;
    wire [39:4]            aw_address;
    wire [7:0]             aw_length;
    wire                   aw_error;
    wire                   aw_first;
    wire                   aw_old;
    wire                   aw_pop;
    wire                   aw_advance;
    wire [39:6]            aw_next_block;
    wire [7:0]             aw_next_length;
    wire                   ar_valid;
    wire [5:0]             ar_id;
    wire [39:4]            ar_address;
    wire [7:0]             ar_length;
    wire                   ar_error;
    wire                   ar_first;
    wire                   ar_old;
    wire                   ar_pop;
    wire                   ar_advance;
    wire [39:6]            ar_next_block;
    wire [7:0]             ar_next_length;

    // Write buffer
    wire [2:0]             w_count;
    wire [127:0]           w_data;
    wire [15:0]            w_strobe;
    wire                   w_push;
    wire                   w_pop;

    // Pieces
    wire                   read_valid;
    wire [2:0]             read_channel;
    wire [32:0]            read_address;
    wire [1:0]             read_length;
    wire [5:0]             read_id;
    wire                   read_first;
    wire                   read_last;
    wire                   read_error;
    wire                   write_valid;
    wire [2:0]             write_channel;
    wire [32:0]            write_address;
    wire [1:0]             write_length;
    wire [5:0]             write_id;
    wire                   write_first;
    wire                   write_last;
    wire                   write_error;
    wire                   write_emit;
    wire [2:0]             write_emit_channel;
    wire [1:0]             write_emit_length;
    wire                   write_emit_error;
    wire                   write_emit_first;

    // Stamp
    wire                   read_space;
    wire                   read_go;
    wire                   read_stamp;
    wire                   read_command;
    wire [INDEX_WIDTH-1:0] read_index;
    wire [6:0]             read_slot;
    wire                   write_table_space;
    wire                   write_pending_space;
    wire                   write_promised;
    wire                   write_room;
    wire                   write_stamp;
    wire [INDEX_WIDTH-1:0] write_index;
    wire [4:0]             write_entry;

    // Retirement
    wire                   read_release_valid;
    wire [INDEX_WIDTH-1:0] read_release_index;
    wire                   write_release_valid;
    wire [INDEX_WIDTH-1:0] write_release_index;
    wire [INDEX_WIDTH-1:0] read_lookup_index;
    wire [5:0]             read_lookup_id;
    wire [INDEX_WIDTH-1:0] write_lookup_index;
    wire [5:0]             write_lookup_id;
    wire                   error_done_valid;
    wire [4:0]             error_done_entry;

    hc_axi_in u_axi_in (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .cfg_load       (cfg_load),
        .awvalid        (awvalid),
        .awready        (awready),
        .awid           (awid),
        .awaddr         (awaddr),
        .awlen          (awlen),
        .awsize         (awsize),
        .awburst        (awburst),
        .wvalid         (wvalid),
        .wready         (wready),
        .wdata          (wdata),
        .wstrb          (wstrb),
        .arvalid        (arvalid),
        .arready        (arready),
        .arid           (arid),
        .araddr         (araddr),
        .arlen          (arlen),
        .arsize         (arsize),
        .arburst        (arburst),
        .aw_valid       (aw_valid),
        .aw_id          (aw_id),
        .aw_address     (aw_address),
        .aw_length      (aw_length),
        .aw_error       (aw_error),
        .aw_first       (aw_first),
        .aw_old         (aw_old),
        .aw_pop         (aw_pop),
        .aw_advance     (aw_advance),
        .aw_next_block  (aw_next_block),
        .aw_next_length (aw_next_length),
        .ar_valid       (ar_valid),
        .ar_id          (ar_id),
        .ar_address     (ar_address),
        .ar_length      (ar_length),
        .ar_error       (ar_error),
        .ar_first       (ar_first),
        .ar_old         (ar_old),
        .ar_pop         (ar_pop),
        .ar_advance     (ar_advance),
        .ar_next_block  (ar_next_block),
        .ar_next_length (ar_next_length),
        .w_count        (w_count),
        .w_data         (w_data),
        .w_strobe       (w_strobe),
        .w_push         (w_push),
        .w_pop          (w_pop)
    );

    hc_hash u_hash (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .cfg_load           (cfg_load),
        .cfg_granule        (cfg_granule),
        .cfg_mask0          (cfg_mask0),
        .cfg_mask1          (cfg_mask1),
        .cfg_mask2          (cfg_mask2),
        .ar_valid           (ar_valid),
        .ar_id              (ar_id),
        .ar_address         (ar_address),
        .ar_length          (ar_length),
        .ar_error           (ar_error),
        .ar_first           (ar_first),
        .ar_old             (ar_old),
        .ar_pop             (ar_pop),
        .ar_advance         (ar_advance),
        .ar_next_block      (ar_next_block),
        .ar_next_length     (ar_next_length),
        .aw_valid           (aw_valid),
        .aw_id              (aw_id),
        .aw_address         (aw_address),
        .aw_length          (aw_length),
        .aw_error           (aw_error),
        .aw_first           (aw_first),
        .aw_old             (aw_old),
        .aw_pop             (aw_pop),
        .aw_advance         (aw_advance),
        .aw_next_block      (aw_next_block),
        .aw_next_length     (aw_next_length),
        .read_valid         (read_valid),
        .read_channel       (read_channel),
        .read_address       (read_address),
        .read_length        (read_length),
        .read_id            (read_id),
        .read_first         (read_first),
        .read_last          (read_last),
        .read_error         (read_error),
        .read_take          (read_stamp),
        .write_valid        (write_valid),
        .write_channel      (write_channel),
        .write_address      (write_address),
        .write_length       (write_length),
        .write_id           (write_id),
        .write_first        (write_first),
        .write_last         (write_last),
        .write_error        (write_error),
        .write_take         (write_stamp),
        .write_emit         (write_emit),
        .write_emit_channel (write_emit_channel),
        .write_emit_length  (write_emit_length),
        .write_emit_error   (write_emit_error),
        .write_emit_first   (write_emit_first),
        .map_loaded         (map_loaded)
    );

    hc_tracker #(
        .TRACKED_IDS (TRACKED_IDS),
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_tracker (
        .clk                 (clk),
        .rst_n               (rst_n),
        .read_valid          (read_valid),
        .read_id             (read_id),
        .read_first          (read_first),
        .read_error          (read_error),
        .read_space          (read_space),
        .read_go             (read_go),
        .read_stamp          (read_stamp),
        .read_command        (read_command),
        .read_index          (read_index),
        .write_valid         (write_valid),
        .write_id            (write_id),
        .write_first         (write_first),
        .write_table_space   (write_table_space),
        .write_pending_space (write_pending_space),
        .write_promised      (write_promised),
        .write_room          (write_room),
        .write_stamp         (write_stamp),
        .write_index         (write_index),
        .read_release_valid  (read_release_valid),
        .read_release_index  (read_release_index),
        .write_release_valid (write_release_valid),
        .write_release_index (write_release_index),
        .read_lookup_index   (read_lookup_index),
        .read_lookup_id      (read_lookup_id),
        .write_lookup_index  (write_lookup_index),
        .write_lookup_id     (write_lookup_id)
    );

    hc_wtable #(
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_wtable (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .allocate         (write_stamp),
        .allocate_last    (write_last),
        .allocate_index   (write_index),
        .tail_entry       (write_entry),
        .space            (write_table_space),
        .back_valid       (back_valid),
        .back_entry       (back_entry),
        .back_resp        (back_resp),
        .error_done_valid (error_done_valid),
        .error_done_entry (error_done_entry),
        .bvalid           (bvalid),
        .bready           (bready),
        .bid              (bid),
        .bresp            (bresp),
        .lookup_index     (write_lookup_index),
        .lookup_id        (write_lookup_id),
        .release_valid    (write_release_valid),
        .release_index    (write_release_index)
    );

    hc_wpend #(
        .PORT (PORT)
    ) u_wpend (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .push               (write_stamp),
        .push_channel       (write_channel),
        .push_address       (write_address),
        .push_length        (write_length),
        .push_entry         (write_entry),
        .push_error         (write_error),
        .space              (write_pending_space),
        .emit               (write_emit),
        .emit_channel       (write_emit_channel),
        .emit_length        (write_emit_length),
        .emit_error         (write_emit_error),
        .emit_first         (write_emit_first),
        .table_space        (write_table_space),
        .entry_room         (write_room),
        .promised           (write_promised),
        .w_count            (w_count),
        .w_data             (w_data),
        .w_strobe           (w_strobe),
        .w_push             (w_push),
        .w_pop              (w_pop),
        .wreq_valid         (wreq_valid),
        .wreq_channel       (wreq_channel),
        .wreq_len           (wreq_len),
        .wreq_grant         (wreq_grant),
        .wbeat_valid        (wbeat_valid),
        .wbeat_data         (wbeat_data),
        .wbeat_strb         (wbeat_strb),
        .wbeat_last         (wbeat_last),
        .wbeat_tag          (wbeat_tag),
        .error_done_valid   (error_done_valid),
        .error_done_entry   (error_done_entry),
        .read_command       (read_command),
        .read_channel       (read_channel),
        .read_address       (read_address),
        .read_length        (read_length),
        .read_slot          (read_slot),
        .read_go            (read_go),
        .rcmd_valid         (rcmd_valid),
        .rcmd_channel       (rcmd_channel),
        .rcmd_addr          (rcmd_addr),
        .rcmd_len           (rcmd_len),
        .rcmd_slot          (rcmd_slot),
        .rcmd_ready         (rcmd_ready),
        .wcmd_valid         (wcmd_valid),
        .wcmd_channel       (wcmd_channel),
        .wcmd_addr          (wcmd_addr),
        .wcmd_len           (wcmd_len),
        .wcmd_entry         (wcmd_entry),
        .wcmd_ready         (wcmd_ready)
    );

    hc_rob #(
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_rob (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .piece_push    (read_stamp),
        .piece_length  (read_length),
        .piece_last    (read_last),
        .piece_error   (read_error),
        .piece_index   (read_index),
        .tail_slot     (read_slot),
        .space         (read_space),
        .rbeat_valid   (rbeat_valid),
        .rbeat_slot    (rbeat_slot),
        .rbeat_data    (rbeat_data),
        .rbeat_resp    (rbeat_resp),
        .rob_head      (rob_head),
        .lookup_index  (read_lookup_index),
        .lookup_id     (read_lookup_id),
        .rvalid        (rvalid),
        .rready        (rready),
        .rid           (rid),
        .rdata         (rdata),
        .rresp         (rresp),
        .rlast         (rlast),
        .release_valid (read_release_valid),
        .release_index (read_release_index)
    );

endmodule
