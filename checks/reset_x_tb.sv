// ======================================================================
// reset_x_tb.sv       Control outputs through reset from unknown state
// ======================================================================

`timescale 1ns/1ps

module reset_x_tb;

    parameter int RESET_CYCLES = 16;
    parameter int IDLE_CYCLES  = 50;
    parameter int FIRST_CYCLE  = 2;

    // Cluster traffic after the idle cycles, ended by MAX_CYCLES at the latest
    parameter int MAX_CYCLES   = 6000;
    parameter int SEED         = 7;

    // Batches of 40 to 56 beats give every tile 80 to 112 edges, so pass 0
    // writes 7 to 10 runs at W = 6 and each batch has a middle pass and a
    // last pass within the batch bound.
    parameter int LEAST_BEATS  = 40;
    parameter int MOST_BEATS   = 56;

    // Fabric reset this many core cycles into the traffic, core reset once
    // the second batch has sent this many writeback beats
    parameter int FABRIC_AFTER = 200;
    parameter int CORE_AFTER   = 24;
    parameter int BATCHES_AFTER_CORE = 2;

    reg core_clk     = 1'b0;
    reg fabric_clk   = 1'b0;
    reg core_rst_n   = 1'b0;
    reg fabric_rst_n = 1'b0;

    always #0.4715 core_clk   = ~core_clk;
    always #0.4165 fabric_clk = ~fabric_clk;

    int cycle;
    int last_cycle;

`ifdef CLUSTER
    reg          edge_valid = 1'b0;
    reg  [511:0] edge_data  = '0;
    reg          wb_ready   = 1'b1;
    reg  [135:0] fbus_l_in  = '0;
    reg  [135:0] fbus_r_in  = '0;
    wire         edge_ready;
    wire         wb_valid;
    wire [255:0] wb_data;
    wire [135:0] fbus_l_out;
    wire [135:0] fbus_r_out;
    wire [43:0]  scan_out;

    agg_cluster dut (
        .core_clk     (core_clk),
        .fabric_clk   (fabric_clk),
        .core_rst_n   (core_rst_n),
        .fabric_rst_n (fabric_rst_n),
        .edge_valid   (edge_valid),
        .edge_ready   (edge_ready),
        .edge_data    (edge_data),
        .wb_valid     (wb_valid),
        .wb_ready     (wb_ready),
        .wb_data      (wb_data),
        .fbus_l_in    (fbus_l_in),
        .fbus_r_in    (fbus_r_in),
        .fbus_l_out   (fbus_l_out),
        .fbus_r_out   (fbus_r_out),
        .scan_en      (1'b0),
        .scan_in      (44'b0),
        .scan_out     (scan_out)
    );
`else
    // Idle inputs
    wire         ing_ready;
    wire         spl_valid;
    wire         spl_end;
    wire [113:0] spl_data;
    wire         res_valid;
    wire         res_end;
    wire [112:0] res_data;
    wire [5:0]   rfq_pop;
    wire [135:0] fbs_data;
    wire [4:0]   scan_out;

    agg_tile dut (
        .core_clk     (core_clk),
        .fabric_clk   (fabric_clk),
        .core_rst_n   (core_rst_n),
        .fabric_rst_n (fabric_rst_n),
        .ing_valid    (1'b0),
        .ing_ready    (ing_ready),
        .ing_count    (2'b0),
        .ing_flush    (1'b0),
        .ing_data     (112'b0),
        .spl_valid    (spl_valid),
        .spl_ready    (1'b1),
        .spl_end      (spl_end),
        .spl_data     (spl_data),
        .res_valid    (res_valid),
        .res_ready    (1'b1),
        .res_end      (res_end),
        .res_data     (res_data),
        .rfq_pop      (rfq_pop),
        .rfd_valid    (1'b0),
        .rfd_kind     (2'b0),
        .rfd_leaf     (4'b0),
        .rfd_data     (114'b0),
        .rfd_final    (1'b0),
        .cfg_width    (4'd6),
        .fbn_data     (136'b0),
        .fbs_data     (fbs_data),
        .scan_en      (1'b0),
        .scan_in      (5'b0),
        .scan_out     (scan_out)
    );
`endif

    // Control outputs of one tile
`define TILE_PORTS(prefix, name) \
    $display("value %0d %s.spl_valid %b", cycle, name, prefix.spl_valid); \
    $display("value %0d %s.spl_end %b",   cycle, name, prefix.spl_end); \
    $display("value %0d %s.res_valid %b", cycle, name, prefix.res_valid); \
    $display("value %0d %s.res_end %b",   cycle, name, prefix.res_end); \
    $display("value %0d %s.ing_ready %b", cycle, name, prefix.ing_ready); \
    $display("value %0d %s.rfq_pop %b",   cycle, name, prefix.rfq_pop);

`define TILE_KNOWN(prefix) \
    prefix.spl_valid, prefix.spl_end, prefix.res_valid, prefix.res_end, prefix.ing_ready, prefix.rfq_pop

    // ==================================================================
    // Fabric reset
    // ==================================================================

    int fabric_request = 0;
    int fabric_state   = SEED + 1;

    initial begin
        repeat (RESET_CYCLES) @(posedge fabric_clk);
        #0.1 fabric_rst_n = 1'b1;
        forever begin
            @(posedge fabric_clk);
`ifdef CLUSTER
            #0.1;
            fbus_l_in = {$random(fabric_state), $random(fabric_state), $random(fabric_state),
                         $random(fabric_state), $random(fabric_state)};
            fbus_r_in = {$random(fabric_state), $random(fabric_state), $random(fabric_state),
                         $random(fabric_state), $random(fabric_state)};
`endif
            if (fabric_request > 0) begin
                #0.1 fabric_rst_n = 1'b0;
                repeat (fabric_request) @(posedge fabric_clk);
                #0.1 fabric_rst_n = 1'b1;
                fabric_request = 0;
            end
        end
    end

`ifdef CLUSTER
    // ==================================================================
    // Cluster traffic
    // ==================================================================

    int random_state = SEED;
    int batch_beats  = 0;
    int beat_index   = 0;
    int batches_done = 0;
    int batch_wb     = 0;
    int core_low     = 0;
    int ends_after_reset = 0;
    logic [511:0] offered = '0;
    logic traffic     = 1'b0;
    logic edge_taken  = 1'b0;
    logic wb_taken    = 1'b0;
    logic end_taken   = 1'b0;
    logic core_reset_done = 1'b0;

    function automatic int draw(int range);
        return {$random(random_state)} % range;
    endfunction

    // Two edges for each tile in every beat, at random keys of its default range
    function automatic logic [511:0] edge_beat();
        logic [511:0] beat;
        beat = '0;
        for (int slot = 0; slot < 16; slot++) begin
            beat[24 * slot + 8 +: 16] = 16'(8192 * (slot / 2) + draw(8192));
            beat[24 * slot +: 8]      = 8'(draw(256));
        end
        beat[415:384] = 32'($random(random_state));
        beat[431:416] = 16'hFFFF;
        beat[511:508] = 4'h1;
        return beat;
    endfunction

    function automatic logic [511:0] flush_beat();
        logic [511:0] beat;
        beat = '0;
        beat[511:508] = 4'h2;
        return beat;
    endfunction

    function automatic void next_beat();
        offered = beat_index < batch_beats ? edge_beat() : flush_beat();
    endfunction

    function automatic void new_batch();
        batch_beats = LEAST_BEATS + draw(MOST_BEATS - LEAST_BEATS + 1);
        beat_index = 0;
        batch_wb = 0;
        next_beat();
        $display("event %0d batch %0d beats", cycle, batch_beats);
    endfunction

    // Inputs change 0.1 ns after the edge, from the transfers that the edge made
    task automatic drive();
        if (edge_taken) begin
            beat_index++;
            if (beat_index > batch_beats) begin
                new_batch();
            end else begin
                next_beat();
            end
        end
        if (wb_taken) begin
            batch_wb++;
            if (end_taken) begin
                batches_done++;
                if (core_reset_done) begin
                    ends_after_reset++;
                end
                $display("event %0d end_beat %0d", cycle, batches_done);
                batch_wb = 0;
            end
        end

        // Fabric reset in mid traffic
        if (traffic && cycle == RESET_CYCLES + IDLE_CYCLES + FABRIC_AFTER) begin
            fabric_request = 16;
            $display("event %0d fabric_reset", cycle);
        end

        // Core reset during the writeback of the second batch
        if (!core_reset_done && batches_done == 1 && batch_wb == CORE_AFTER) begin
            core_reset_done = 1'b1;
            core_low = 16;
            $display("event %0d core_reset", cycle);
        end
        if (core_low > 0) begin
            core_rst_n = 1'b0;
            core_low--;
            if (core_low == 0) begin
                new_batch();
            end
        end else if (cycle >= RESET_CYCLES) begin
            core_rst_n = 1'b1;
        end

        edge_valid = traffic && core_rst_n;
        edge_data = edge_valid ? offered : '0;
        wb_ready = draw(4) != 0;
    endtask
`endif

    // ==================================================================
    // Core reset and sampling
    // ==================================================================

    initial begin
`ifdef CLUSTER
        last_cycle = MAX_CYCLES;
`else
        last_cycle = RESET_CYCLES + IDLE_CYCLES;
`endif
        for (cycle = 1; cycle <= last_cycle; cycle++) begin
            @(posedge core_clk);
            #0.1;
`ifdef CLUSTER
            if (cycle == RESET_CYCLES + IDLE_CYCLES) begin
                traffic = 1'b1;
                new_batch();
            end
            drive();
`else
            if (cycle == RESET_CYCLES) core_rst_n = 1'b1;
`endif

            // Outputs settle within the cycle, so they are read just before the next edge.
            #0.3;
            if (cycle >= FIRST_CYCLE) begin
`ifdef CLUSTER
                $display("value %0d edge_ready %b", cycle, edge_ready);
                $display("value %0d wb_valid %b",   cycle, wb_valid);
                if (wb_valid === 1'b1) begin
                    $display("data %0d wb_data %b", cycle, wb_data);
                end
                `TILE_PORTS(dut.u_tile0, "u_tile0")
                `TILE_PORTS(dut.u_tile1, "u_tile1")
                `TILE_PORTS(dut.u_tile2, "u_tile2")
                `TILE_PORTS(dut.u_tile3, "u_tile3")
                `TILE_PORTS(dut.u_tile4, "u_tile4")
                `TILE_PORTS(dut.u_tile5, "u_tile5")
                `TILE_PORTS(dut.u_tile6, "u_tile6")
                `TILE_PORTS(dut.u_tile7, "u_tile7")
`else
                `TILE_PORTS(dut, "agg_tile")
`endif
            end
`ifdef CLUSTER
            edge_taken = edge_valid === 1'b1 && edge_ready === 1'b1;
            wb_taken = wb_valid === 1'b1 && wb_ready === 1'b1;
            end_taken = wb_data[127] === 1'b0 && wb_data[255] === 1'b0 && wb_data[126] === 1'b1;

            // Stop a few cycles after the last batch that the check asks for,
            // or after the first unknown output, since unknowns slow the simulation
            if (last_cycle == MAX_CYCLES && cycle >= FIRST_CYCLE
                    && (ends_after_reset >= BATCHES_AFTER_CORE || ^{edge_ready, wb_valid,
                        `TILE_KNOWN(dut.u_tile0), `TILE_KNOWN(dut.u_tile1), `TILE_KNOWN(dut.u_tile2),
                        `TILE_KNOWN(dut.u_tile3), `TILE_KNOWN(dut.u_tile4), `TILE_KNOWN(dut.u_tile5),
                        `TILE_KNOWN(dut.u_tile6), `TILE_KNOWN(dut.u_tile7)} === 1'bx)) begin
                last_cycle = cycle + 8;
            end
`endif
        end
        $display("finished %0d", cycle - 1);
        $finish;
    end

endmodule
