// ----------------------------------------------------------------------
// agg_cluster.sv         Eight-tile aggregation cluster top level
// ----------------------------------------------------------------------

module agg_cluster (
    input  logic         core_clk,
    input  logic         fabric_clk,
    input  logic         core_rst_n,
    input  logic         fabric_rst_n,

    input  logic         edge_valid,
    output logic         edge_ready,
    input  logic [511:0] edge_data,

    output logic         wb_valid,
    input  logic         wb_ready,
    output logic [255:0] wb_data,

    input  logic [135:0] fbus_l_in,
    input  logic [135:0] fbus_r_in,
    output logic [135:0] fbus_l_out,
    output logic [135:0] fbus_r_out,

    input  logic         scan_en,
    input  logic [43:0]  scan_in,
    output logic [43:0]  scan_out
);

    localparam int LEAVES = 6;

    // ==================================================================
    // Resets
    // ==================================================================

    // Each reset pin is registered once on its own clock before it fans
    // out to the tiles, so that no reset path crosses the cluster
    // unregistered. The cluster's own pipeline takes the same register,
    // so the cluster and the tiles still assert on one edge.
    logic core_rst_n_q;
    logic fabric_rst_n_q;

    always_ff @(posedge core_clk) begin
        core_rst_n_q <= core_rst_n;
    end

    always_ff @(posedge fabric_clk) begin
        fabric_rst_n_q <= fabric_rst_n;
    end

    // Core reset pipeline
    //
    // The pipeline's second flop has one copy for each unit's registers
    // and clock gates (the decoder, the distributor, the collector and
    // each spill controller) and one for the handshake gates of the
    // distributor, the collector and each spill controller. No copy's
    // tree then reaches across the cluster: a single flop for every unit
    // reached the decoder's registers and clock gate enables last. The
    // copies load the same first flop and hold the same value every
    // cycle, and synthesis keeps them apart.
    logic reset_stage;
    logic decoder_reset;
    logic distributor_reset;
    logic collector_reset;
    logic distributor_port_reset;
    logic collector_port_reset;

    always_ff @(posedge core_clk) begin
        reset_stage            <= ~core_rst_n_q;
        decoder_reset          <= reset_stage;
        distributor_reset      <= reset_stage;
        collector_reset        <= reset_stage;
        distributor_port_reset <= reset_stage;
        collector_port_reset   <= reset_stage;
    end

    // ==================================================================
    // Decoder and distributor
    // ==================================================================

    logic         head_valid;
    logic [3:0]   head_type;
    logic [7:0]   head_address;
    logic [15:0]  head_write;
    logic         head_pop;
    logic         stage_ready;
    logic         beat_load;
    logic         beat_flush;
    logic         batch_done;
    logic         edge_flush;
    logic         stream_closed;
    logic         open_next;

    logic [127:0] bound;
    logic [3:0]   width;
    logic         forecast;
    logic         dual;

    logic [7:0]   ing_valid;
    logic [7:0]   ing_ready;
    logic [15:0]  ing_count;
    logic [7:0]   ing_flush;
    logic [895:0] ing_data;

    agg_config_decoder #(
        .LEAVES (LEAVES)
    ) u_decoder (
        .clk           (core_clk),
        .reset         (decoder_reset),
        .scan_en       (scan_en),
        .head_valid    (head_valid),
        .head_type     (head_type),
        .head_address  (head_address),
        .head_write    (head_write),
        .head_pop      (head_pop),
        .stage_ready   (stage_ready),
        .beat_load     (beat_load),
        .beat_flush    (beat_flush),
        .edge_flush    (edge_flush),
        .stream_closed (stream_closed),
        .open_next     (open_next),
        .batch_done    (batch_done),
        .bound         (bound),
        .width         (width),
        .forecast      (forecast),
        .dual          (dual)
    );

    agg_edge_distributor u_distributor (
        .clk           (core_clk),
        .reset         (distributor_reset),
        .port_reset    (distributor_port_reset),
        .scan_en       (scan_en),
        .edge_valid    (edge_valid),
        .edge_ready    (edge_ready),
        .edge_data     (edge_data),
        .edge_flush    (edge_flush),
        .stream_closed (stream_closed),
        .open_next     (open_next),
        .head_valid    (head_valid),
        .head_type     (head_type),
        .head_address  (head_address),
        .head_write    (head_write),
        .head_pop      (head_pop),
        .stage_ready   (stage_ready),
        .beat_load     (beat_load),
        .beat_flush    (beat_flush),
        .bound         (bound),
        .ing_valid     (ing_valid),
        .ing_ready     (ing_ready),
        .ing_count     (ing_count),
        .ing_flush     (ing_flush),
        .ing_data      (ing_data)
    );

    // ==================================================================
    // Tiles and spill controllers
    // ==================================================================

    logic [7:0]        spl_valid;
    logic [7:0]        spl_ready;
    logic [7:0]        spl_end;
    logic [113:0]      spl_data [8];
    logic [LEAVES-1:0] rfq_pop [8];
    logic [7:0]        rfd_valid;
    logic [1:0]        rfd_kind [8];
    logic [3:0]        rfd_leaf [8];
    logic [113:0]      rfd_data [8];
    logic [7:0]        rfd_final;

    logic [7:0]        res_valid;
    logic [7:0]        res_ready;
    logic [7:0]        res_end;
    logic [903:0]      res_data;
    logic [7:0]        grant;
    logic [7:0]        result_done;

    // Pass-through columns, index 4 at the north edge
    logic [135:0]      fbus_left [5];
    logic [135:0]      fbus_right [5];

    assign fbus_left[4]  = fbus_l_in;
    assign fbus_right[4] = fbus_r_in;
    assign fbus_l_out    = fbus_left[0];
    assign fbus_r_out    = fbus_right[0];

    agg_tile u_tile0 (
        .core_clk     (core_clk),
        .fabric_clk   (fabric_clk),
        .core_rst_n   (core_rst_n_q),
        .fabric_rst_n (fabric_rst_n_q),
        .ing_valid    (ing_valid[0]),
        .ing_ready    (ing_ready[0]),
        .ing_count    (ing_count[1:0]),
        .ing_flush    (ing_flush[0]),
        .ing_data     (ing_data[111:0]),
        .spl_valid    (spl_valid[0]),
        .spl_ready    (spl_ready[0]),
        .spl_end      (spl_end[0]),
        .spl_data     (spl_data[0]),
        .res_valid    (res_valid[0]),
        .res_ready    (res_ready[0]),
        .res_end      (res_end[0]),
        .res_data     (res_data[112:0]),
        .rfq_pop      (rfq_pop[0]),
        .rfd_valid    (rfd_valid[0]),
        .rfd_kind     (rfd_kind[0]),
        .rfd_leaf     (rfd_leaf[0]),
        .rfd_data     (rfd_data[0]),
        .rfd_final    (rfd_final[0]),
        .cfg_width    (width),
        .fbn_data     (fbus_left[1]),
        .fbs_data     (fbus_left[0]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[4:0]),
        .scan_out     (scan_out[4:0])
    );

    agg_tile u_tile1 (
        .core_clk     (core_clk),
        .fabric_clk   (fabric_clk),
        .core_rst_n   (core_rst_n_q),
        .fabric_rst_n (fabric_rst_n_q),
        .ing_valid    (ing_valid[1]),
        .ing_ready    (ing_ready[1]),
        .ing_count    (ing_count[3:2]),
        .ing_flush    (ing_flush[1]),
        .ing_data     (ing_data[223:112]),
        .spl_valid    (spl_valid[1]),
        .spl_ready    (spl_ready[1]),
        .spl_end      (spl_end[1]),
        .spl_data     (spl_data[1]),
        .res_valid    (res_valid[1]),
        .res_ready    (res_ready[1]),
        .res_end      (res_end[1]),
        .res_data     (res_data[225:113]),
        .rfq_pop      (rfq_pop[1]),
        .rfd_valid    (rfd_valid[1]),
        .rfd_kind     (rfd_kind[1]),
        .rfd_leaf     (rfd_leaf[1]),
        .rfd_data     (rfd_data[1]),
        .rfd_final    (rfd_final[1]),
        .cfg_width    (width),
        .fbn_data     (fbus_left[2]),
        .fbs_data     (fbus_left[1]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[9:5]),
        .scan_out     (scan_out[9:5])
    );

    agg_tile u_tile2 (
        .core_clk     (core_clk),
        .fabric_clk   (fabric_clk),
        .core_rst_n   (core_rst_n_q),
        .fabric_rst_n (fabric_rst_n_q),
        .ing_valid    (ing_valid[2]),
        .ing_ready    (ing_ready[2]),
        .ing_count    (ing_count[5:4]),
        .ing_flush    (ing_flush[2]),
        .ing_data     (ing_data[335:224]),
        .spl_valid    (spl_valid[2]),
        .spl_ready    (spl_ready[2]),
        .spl_end      (spl_end[2]),
        .spl_data     (spl_data[2]),
        .res_valid    (res_valid[2]),
        .res_ready    (res_ready[2]),
        .res_end      (res_end[2]),
        .res_data     (res_data[338:226]),
        .rfq_pop      (rfq_pop[2]),
        .rfd_valid    (rfd_valid[2]),
        .rfd_kind     (rfd_kind[2]),
        .rfd_leaf     (rfd_leaf[2]),
        .rfd_data     (rfd_data[2]),
        .rfd_final    (rfd_final[2]),
        .cfg_width    (width),
        .fbn_data     (fbus_left[3]),
        .fbs_data     (fbus_left[2]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[14:10]),
        .scan_out     (scan_out[14:10])
    );

    agg_tile u_tile3 (
        .core_clk     (core_clk),
        .fabric_clk   (fabric_clk),
        .core_rst_n   (core_rst_n_q),
        .fabric_rst_n (fabric_rst_n_q),
        .ing_valid    (ing_valid[3]),
        .ing_ready    (ing_ready[3]),
        .ing_count    (ing_count[7:6]),
        .ing_flush    (ing_flush[3]),
        .ing_data     (ing_data[447:336]),
        .spl_valid    (spl_valid[3]),
        .spl_ready    (spl_ready[3]),
        .spl_end      (spl_end[3]),
        .spl_data     (spl_data[3]),
        .res_valid    (res_valid[3]),
        .res_ready    (res_ready[3]),
        .res_end      (res_end[3]),
        .res_data     (res_data[451:339]),
        .rfq_pop      (rfq_pop[3]),
        .rfd_valid    (rfd_valid[3]),
        .rfd_kind     (rfd_kind[3]),
        .rfd_leaf     (rfd_leaf[3]),
        .rfd_data     (rfd_data[3]),
        .rfd_final    (rfd_final[3]),
        .cfg_width    (width),
        .fbn_data     (fbus_left[4]),
        .fbs_data     (fbus_left[3]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[19:15]),
        .scan_out     (scan_out[19:15])
    );

    agg_tile u_tile4 (
        .core_clk     (core_clk),
        .fabric_clk   (fabric_clk),
        .core_rst_n   (core_rst_n_q),
        .fabric_rst_n (fabric_rst_n_q),
        .ing_valid    (ing_valid[4]),
        .ing_ready    (ing_ready[4]),
        .ing_count    (ing_count[9:8]),
        .ing_flush    (ing_flush[4]),
        .ing_data     (ing_data[559:448]),
        .spl_valid    (spl_valid[4]),
        .spl_ready    (spl_ready[4]),
        .spl_end      (spl_end[4]),
        .spl_data     (spl_data[4]),
        .res_valid    (res_valid[4]),
        .res_ready    (res_ready[4]),
        .res_end      (res_end[4]),
        .res_data     (res_data[564:452]),
        .rfq_pop      (rfq_pop[4]),
        .rfd_valid    (rfd_valid[4]),
        .rfd_kind     (rfd_kind[4]),
        .rfd_leaf     (rfd_leaf[4]),
        .rfd_data     (rfd_data[4]),
        .rfd_final    (rfd_final[4]),
        .cfg_width    (width),
        .fbn_data     (fbus_right[1]),
        .fbs_data     (fbus_right[0]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[24:20]),
        .scan_out     (scan_out[24:20])
    );

    agg_tile u_tile5 (
        .core_clk     (core_clk),
        .fabric_clk   (fabric_clk),
        .core_rst_n   (core_rst_n_q),
        .fabric_rst_n (fabric_rst_n_q),
        .ing_valid    (ing_valid[5]),
        .ing_ready    (ing_ready[5]),
        .ing_count    (ing_count[11:10]),
        .ing_flush    (ing_flush[5]),
        .ing_data     (ing_data[671:560]),
        .spl_valid    (spl_valid[5]),
        .spl_ready    (spl_ready[5]),
        .spl_end      (spl_end[5]),
        .spl_data     (spl_data[5]),
        .res_valid    (res_valid[5]),
        .res_ready    (res_ready[5]),
        .res_end      (res_end[5]),
        .res_data     (res_data[677:565]),
        .rfq_pop      (rfq_pop[5]),
        .rfd_valid    (rfd_valid[5]),
        .rfd_kind     (rfd_kind[5]),
        .rfd_leaf     (rfd_leaf[5]),
        .rfd_data     (rfd_data[5]),
        .rfd_final    (rfd_final[5]),
        .cfg_width    (width),
        .fbn_data     (fbus_right[2]),
        .fbs_data     (fbus_right[1]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[29:25]),
        .scan_out     (scan_out[29:25])
    );

    agg_tile u_tile6 (
        .core_clk     (core_clk),
        .fabric_clk   (fabric_clk),
        .core_rst_n   (core_rst_n_q),
        .fabric_rst_n (fabric_rst_n_q),
        .ing_valid    (ing_valid[6]),
        .ing_ready    (ing_ready[6]),
        .ing_count    (ing_count[13:12]),
        .ing_flush    (ing_flush[6]),
        .ing_data     (ing_data[783:672]),
        .spl_valid    (spl_valid[6]),
        .spl_ready    (spl_ready[6]),
        .spl_end      (spl_end[6]),
        .spl_data     (spl_data[6]),
        .res_valid    (res_valid[6]),
        .res_ready    (res_ready[6]),
        .res_end      (res_end[6]),
        .res_data     (res_data[790:678]),
        .rfq_pop      (rfq_pop[6]),
        .rfd_valid    (rfd_valid[6]),
        .rfd_kind     (rfd_kind[6]),
        .rfd_leaf     (rfd_leaf[6]),
        .rfd_data     (rfd_data[6]),
        .rfd_final    (rfd_final[6]),
        .cfg_width    (width),
        .fbn_data     (fbus_right[3]),
        .fbs_data     (fbus_right[2]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[34:30]),
        .scan_out     (scan_out[34:30])
    );

    agg_tile u_tile7 (
        .core_clk     (core_clk),
        .fabric_clk   (fabric_clk),
        .core_rst_n   (core_rst_n_q),
        .fabric_rst_n (fabric_rst_n_q),
        .ing_valid    (ing_valid[7]),
        .ing_ready    (ing_ready[7]),
        .ing_count    (ing_count[15:14]),
        .ing_flush    (ing_flush[7]),
        .ing_data     (ing_data[895:784]),
        .spl_valid    (spl_valid[7]),
        .spl_ready    (spl_ready[7]),
        .spl_end      (spl_end[7]),
        .spl_data     (spl_data[7]),
        .res_valid    (res_valid[7]),
        .res_ready    (res_ready[7]),
        .res_end      (res_end[7]),
        .res_data     (res_data[903:791]),
        .rfq_pop      (rfq_pop[7]),
        .rfd_valid    (rfd_valid[7]),
        .rfd_kind     (rfd_kind[7]),
        .rfd_leaf     (rfd_leaf[7]),
        .rfd_data     (rfd_data[7]),
        .rfd_final    (rfd_final[7]),
        .cfg_width    (width),
        .fbn_data     (fbus_right[4]),
        .fbs_data     (fbus_right[3]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[39:35]),
        .scan_out     (scan_out[39:35])
    );

    for (genvar t = 0; t < 8; t++) begin : g_spill
        logic spill_reset;
        logic port_reset;

        always_ff @(posedge core_clk) begin
            spill_reset <= reset_stage;
            port_reset  <= reset_stage;
        end

        agg_spill_controller #(
            .LEAVES (LEAVES)
        ) u_spill (
            .clk         (core_clk),
            .reset       (spill_reset),
            .port_reset  (port_reset),
            .scan_en     (scan_en),
            .width       (width),
            .forecast    (forecast),
            .spl_valid   (spl_valid[t]),
            .spl_ready   (spl_ready[t]),
            .spl_end     (spl_end[t]),
            .spl_data    (spl_data[t]),
            .rfq_pop     (rfq_pop[t]),
            .rfd_valid   (rfd_valid[t]),
            .rfd_kind    (rfd_kind[t]),
            .rfd_leaf    (rfd_leaf[t]),
            .rfd_data    (rfd_data[t]),
            .rfd_final   (rfd_final[t]),
            .grant       (grant[t]),
            .result_done (result_done[t])
        );
    end

    // ==================================================================
    // Result collector
    // ==================================================================

    agg_result_collector u_collector (
        .clk         (core_clk),
        .reset       (collector_reset),
        .port_reset  (collector_port_reset),
        .scan_en     (scan_en),
        .dual        (dual),
        .res_valid   (res_valid),
        .res_ready   (res_ready),
        .res_end     (res_end),
        .res_data    (res_data),
        .grant       (grant),
        .result_done (result_done),
        .batch_done  (batch_done),
        .wb_valid    (wb_valid),
        .wb_ready    (wb_ready),
        .wb_data     (wb_data)
    );

    // Top level chains are stitched at scan insertion
    logic unused_scan_bits;

    assign unused_scan_bits = ^scan_in[43:40];
    assign scan_out[43:40]  = 4'd0;

endmodule
