// ----------------------------------------------------------------------
// agg_tile_tb.sv         Port-level testbench of agg_tile
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module agg_tile_tb;

    localparam int LEAVES      = 6;
    localparam int WIDTH       = 6;
    localparam int BATCHES     = 12;
    localparam int MAX_PAIRS   = 36;
    localparam int MAX_WORDS   = 2 * MAX_PAIRS;
    localparam int MAX_ERRORS  = 10;
    localparam int MAX_CYCLES  = 40000;
    localparam int STALL_LIMIT = 400;

    // The tile's own pipeline clears its outputs on the second edge
    localparam int RESET_DELAY = 2;

    localparam logic [1:0] KIND_RECORD   = 2'd0;
    localparam logic [1:0] KIND_EMPTY    = 2'd1;
    localparam logic [1:0] KIND_PASS_END = 2'd2;

    // ==================================================================
    // Design under test
    // ==================================================================

    logic               core_clk;
    logic               fabric_clk;
    logic               core_rst_n;
    logic               fabric_rst_n;
    logic               ing_valid;
    logic               ing_ready;
    logic [1:0]         ing_count;
    logic               ing_flush;
    logic [111:0]       ing_data;
    logic               spl_valid;
    logic               spl_ready;
    logic               spl_end;
    logic [113:0]       spl_data;
    logic               res_valid;
    logic               res_ready;
    logic               res_end;
    logic [112:0]       res_data;
    logic [LEAVES-1:0]  rfq_pop;
    logic               rfd_valid;
    logic [1:0]         rfd_kind;
    logic [3:0]         rfd_leaf;
    logic [113:0]       rfd_data;
    logic               rfd_final;
    logic [3:0]         cfg_width;
    logic [135:0]       fbn_data;
    logic [135:0]       fbs_data;
    logic               scan_en;
    logic [4:0]         scan_in;
    logic [4:0]         scan_out;

    agg_tile dut (
        .core_clk     (core_clk),
        .fabric_clk   (fabric_clk),
        .core_rst_n   (core_rst_n),
        .fabric_rst_n (fabric_rst_n),
        .ing_valid    (ing_valid),
        .ing_ready    (ing_ready),
        .ing_count    (ing_count),
        .ing_flush    (ing_flush),
        .ing_data     (ing_data),
        .spl_valid    (spl_valid),
        .spl_ready    (spl_ready),
        .spl_end      (spl_end),
        .spl_data     (spl_data),
        .res_valid    (res_valid),
        .res_ready    (res_ready),
        .res_end      (res_end),
        .res_data     (res_data),
        .rfq_pop      (rfq_pop),
        .rfd_valid    (rfd_valid),
        .rfd_kind     (rfd_kind),
        .rfd_leaf     (rfd_leaf),
        .rfd_data     (rfd_data),
        .rfd_final    (rfd_final),
        .cfg_width    (cfg_width),
        .fbn_data     (fbn_data),
        .fbs_data     (fbs_data),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    assign cfg_width = 4'(WIDTH);
    assign scan_en = 1'b0;
    assign scan_in = '0;

    // ==================================================================
    // Clocks and settings
    // ==================================================================

    int  seed;
    real core_period_ns;
    real fabric_period_ns;

    initial begin
        seed = 1;
        core_period_ns = 0.943;
        fabric_period_ns = 0.833;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", core_period_ns));
        void'($urandom(seed));
        $timeformat(-9, 3, " ns", 10);
        $display("tile run: seed %0d, core %0.3f ns, fabric %0.3f ns", seed, core_period_ns,
                 fabric_period_ns);
        plan_batch();
    end

    initial begin
        core_clk = 1'b0;
        #(0.2);
        forever begin
            #(core_period_ns / 2.0) core_clk = ~core_clk;
        end
    end

    initial begin
        fabric_clk = 1'b0;
        #(0.05);
        forever begin
            #(fabric_period_ns / 2.0) fabric_clk = ~fabric_clk;
        end
    end

    // ==================================================================
    // Error reporting
    // ==================================================================

    int error_count = 0;
    int cycle = 0;

    function automatic void fail(string message);
        $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
        error_count++;
        if (error_count >= MAX_ERRORS) begin
            $display("BENCH FAIL %0d errors", error_count);
            $finish;
        end
    endfunction

    // ==================================================================
    // Batch plan
    // ==================================================================

    // Batch 0 has no edges. In the others, group high_group may hold the
    // highest keys, so that its leaf drains alone at the end of the last
    // pass, and the pass end follows the final refill after pass_end_gap
    // cycles, which the interface allows to be none.
    int   batch = 0;
    int   pair_total;
    int   high_group;
    int   pass_end_gap;
    logic stall_ports;

    logic [55:0] edge_list [2 * MAX_PAIRS];
    int          edge_total;

    // Expected sums per destination
    logic [95:0] expected [int];

    // Runs spilled in pass 0
    logic [113:0] run_word [LEAVES][MAX_WORDS];
    int           run_length [LEAVES];
    int           run_count = 0;

    function automatic logic [23:0] product(logic [7:0] weight, logic [7:0] feature);
        return 24'($signed(weight) * $signed(feature));
    endfunction

    function automatic void plan_batch();
        int   groups;
        int   rank;
        logic [15:0] dest;
        logic [7:0]  weight;
        logic [31:0] features;
        logic [95:0] lanes;

        expected.delete();
        edge_total = 0;
        run_count = 0;
        for (int run = 0; run < LEAVES; run++) begin
            run_length[run] = 0;
        end
        if (batch == 0) begin
            pair_total = 0;
        end else begin
            pair_total = int'($urandom_range(MAX_PAIRS, 13));
        end
        groups = (pair_total + WIDTH - 1) / WIDTH;
        high_group = (batch % 3 == 0) ? -1 : int'($urandom_range(3, 2));
        if (high_group >= groups) begin
            high_group = -1;
        end
        pass_end_gap = int'($urandom_range(2));
        stall_ports = batch % 2 == 1;

        // Every group in one band, or each in a band of its own with the high
        // group on top, with repeated keys inside a band
        for (int pair = 0; pair < pair_total; pair++) begin
            rank = 0;
            if (high_group >= 0) begin
                rank = (pair / WIDTH == high_group) ? 15 : pair / WIDTH;
            end
            for (int side = 0; side < 2; side++) begin
                if (pair == pair_total - 1 && side == 1 && batch % 4 == 2) begin
                    continue;
                end
                dest = 16'(1000 * rank + 40 * batch + int'($urandom_range(2 * WIDTH - 1)));
                weight = 8'($urandom());
                features = $urandom();
                edge_list[edge_total] = {dest, weight, features};
                edge_total++;
                lanes = '0;
                for (int lane = 0; lane < 4; lane++) begin
                    lanes[24 * lane +: 24] = product(weight, features[8 * lane +: 8]);
                end
                if (expected.exists(int'(dest))) begin
                    for (int lane = 0; lane < 4; lane++) begin
                        lanes[24 * lane +: 24] += expected[int'(dest)][24 * lane +: 24];
                    end
                end
                expected[int'(dest)] = lanes;
            end
        end
        $display("batch %0d: %0d edges, %0d destinations, high group %0d, pass end gap %0d, stalls %0d",
                 batch, edge_total, expected.num(), high_group, pass_end_gap, stall_ports);
    endfunction

    // ==================================================================
    // Core side state
    // ==================================================================

    typedef enum int {INTAKE, SPILL, REFILL, RESULT, DONE} phase_t;

    phase_t phase = INTAKE;

    logic [RESET_DELAY:0] pin_history = '0;
    int   core_samples = 0;
    int   core_low_left = 16;
    logic reset_seen = 1'b0;
    logic in_reset;
    int   last_progress = 0;
    int   finish_wait = -1;

    // Intake
    int sent_edges = 0;
    logic flush_sent = 1'b0;

    // Refill
    int refill_sent [LEAVES];
    int outstanding [LEAVES];
    int gap_left = 0;
    logic pass_end_sent = 1'b0;

    // Results
    int   result_count = 0;
    logic [15:0] last_dest;

    // Offers still waiting at the previous edge
    logic         spl_wait = 1'b0;
    logic         spl_wait_end;
    logic [113:0] spl_wait_data;
    logic         res_wait = 1'b0;
    logic         res_wait_end;
    logic [112:0] res_wait_data;

    // Set by an end token or a reset, cleared by the next input
    logic drained = 1'b1;

    // Pins applied at the falling edge
    logic         core_pin_next = 1'b0;
    logic         ing_valid_next = 1'b0;
    logic [1:0]   ing_count_next = '0;
    logic         ing_flush_next = 1'b0;
    logic [111:0] ing_data_next = '0;
    logic         spl_ready_next = 1'b0;
    logic         res_ready_next = 1'b0;
    logic         rfd_valid_next = 1'b0;
    logic [1:0]   rfd_kind_next = '0;
    logic [3:0]   rfd_leaf_next = '0;
    logic [113:0] rfd_data_next = '0;
    logic         rfd_final_next = 1'b0;

    initial begin
        core_rst_n = 1'b0;
        ing_valid = 1'b0;
        ing_count = '0;
        ing_flush = 1'b0;
        ing_data = '0;
        spl_ready = 1'b0;
        res_ready = 1'b0;
        rfd_valid = 1'b0;
        rfd_kind = '0;
        rfd_leaf = '0;
        rfd_data = '0;
        rfd_final = 1'b0;
    end

    always @(negedge core_clk) begin
        core_rst_n <= core_pin_next;
        ing_valid <= ing_valid_next;
        ing_count <= ing_count_next;
        ing_flush <= ing_flush_next;
        ing_data <= ing_data_next;
        spl_ready <= spl_ready_next;
        res_ready <= res_ready_next;
        rfd_valid <= rfd_valid_next;
        rfd_kind <= rfd_kind_next;
        rfd_leaf <= rfd_leaf_next;
        rfd_data <= rfd_data_next;
        rfd_final <= rfd_final_next;
    end

    // ==================================================================
    // Port rules
    // ==================================================================

    task automatic check_port_rules();

        // End flags only with their valid
        if (spl_end && !spl_valid) begin
            fail("spl_end high while spl_valid is low");
        end
        if (res_end && !res_valid) begin
            fail("res_end high while res_valid is low");
        end
        if (in_reset) begin
            if (ing_ready || spl_valid || res_valid || rfq_pop != '0) begin
                fail($sformatf("ing_ready %0d spl_valid %0d res_valid %0d rfq_pop %b while the reset is held",
                               ing_ready, spl_valid, res_valid, rfq_pop));
            end
            return;
        end

        // Offers held until taken
        if (spl_wait && (!spl_valid || spl_end != spl_wait_end
                         || (!spl_end && spl_data != spl_wait_data))) begin
            fail("spill offer changed before it was taken");
        end
        if (res_wait && (!res_valid || res_end != res_wait_end
                         || (!res_end && res_data != res_wait_data))) begin
            fail("result offer changed before it was taken");
        end

        // Every record of a pass leaves ahead of the pass's end token
        if (drained && ((spl_valid && !spl_end) || (res_valid && !res_end))) begin
            fail("record sent after an end token with no input since");
        end
    endtask

    // ==================================================================
    // Pass checks
    // ==================================================================

    function automatic void take_spill(logic [113:0] word);
        int run;

        run = run_count;
        if (run >= LEAVES || run_length[run] >= MAX_WORDS) begin
            fail($sformatf("batch %0d: spill word beyond %0d runs", batch, LEAVES));
            return;
        end
        if (run_length[run] > 0 && word[111:96] <= run_word[run][run_length[run] - 1][111:96]) begin
            fail($sformatf("batch %0d run %0d: key %h after %h", batch, run, word[111:96],
                           run_word[run][run_length[run] - 1][111:96]));
        end
        run_word[run][run_length[run]] = word;
        run_length[run]++;
        if (word[113]) begin
            run_count++;
        end
    endfunction

    function automatic void take_result(logic [112:0] word);
        int dest;

        dest = int'(word[111:96]);
        if (result_count > 0 && word[111:96] <= last_dest) begin
            fail($sformatf("batch %0d: result key %h after %h", batch, word[111:96], last_dest));
        end
        if (!expected.exists(dest)) begin
            fail($sformatf("batch %0d: result for destination %h, which had no edge", batch, dest));
        end else begin
            if (word[95:0] != expected[dest]) begin
                fail($sformatf("batch %0d dest %h: expected lanes %h, got %h", batch, dest,
                               expected[dest], word[95:0]));
            end
            expected.delete(dest);
        end
        // Every sum here stays far inside 24 bits
        if (word[112]) begin
            fail($sformatf("batch %0d dest %h: overflow set", batch, dest));
        end
        last_dest = word[111:96];
        result_count++;
    endfunction

    function automatic void end_batch();
        if (expected.num() != 0) begin
            fail($sformatf("batch %0d: %0d destinations without a result", batch,
                           expected.num()));
        end
        $display("batch %0d: %0d runs, %0d results at cycle %0d", batch, run_count,
                 result_count, cycle);
        batch++;
        if (batch >= BATCHES) begin
            phase = DONE;
            return;
        end
        plan_batch();
        phase = INTAKE;
        sent_edges = 0;
        flush_sent = 1'b0;
    endfunction

    // ==================================================================
    // Spill controller stand-in
    // ==================================================================

    // One transfer a cycle, only to a leaf with fewer than two entries that
    // are not yet reported on rfq_pop, so staging is never needed
    function automatic void refill_step();
        int   leaf;
        int   start;
        logic more;

        rfd_valid_next = 1'b0;
        rfd_kind_next = KIND_RECORD;
        rfd_leaf_next = 4'($urandom_range(15));
        rfd_data_next = 114'({$urandom(), $urandom(), $urandom(), $urandom()});
        if (pass_end_sent || (stall_ports && $urandom_range(3) == 0)) begin
            return;
        end

        more = 1'b0;
        start = int'($urandom_range(LEAVES - 1));
        for (int step = 0; step < LEAVES && run_count > 0; step++) begin
            leaf = (start + step) % LEAVES;
            if (refill_sent[leaf] < (leaf < run_count ? run_length[leaf] : 1)) begin
                more = 1'b1;
                if (outstanding[leaf] < 2) begin
                    rfd_valid_next = 1'b1;
                    rfd_leaf_next = 4'(leaf);
                    if (leaf < run_count) begin
                        rfd_kind_next = KIND_RECORD;
                        rfd_data_next = run_word[leaf][refill_sent[leaf]];
                    end else begin
                        rfd_kind_next = KIND_EMPTY;
                    end
                    refill_sent[leaf]++;
                    outstanding[leaf]++;
                    gap_left = pass_end_gap;
                    return;
                end
            end
        end

        if (!more) begin
            if (gap_left > 0) begin
                gap_left--;
            end else begin
                rfd_valid_next = 1'b1;
                rfd_kind_next = KIND_PASS_END;
                pass_end_sent = 1'b1;
            end
        end
    endfunction

    // ==================================================================
    // Core cycle
    // ==================================================================

    always @(posedge core_clk) begin
        logic [55:0] first;
        logic [55:0] second;

        cycle++;
        core_samples++;
        pin_history = {pin_history[RESET_DELAY-1:0], core_rst_n};
        in_reset = core_samples > RESET_DELAY && !pin_history[RESET_DELAY];
        if (in_reset) begin
            reset_seen = 1'b1;
        end

        if (reset_seen) begin
            check_port_rules();

            // Pops of a later pass return credit
            for (int leaf = 0; leaf < LEAVES; leaf++) begin
                if (phase == REFILL || phase == RESULT) begin
                    outstanding[leaf] -= int'(rfq_pop[leaf]);
                end
            end

            if (!in_reset) begin
                if (ing_valid && ing_ready) begin
                    if (ing_count != 2'd0) begin
                        drained = 1'b0;
                    end
                    last_progress = cycle;
                end
                if (rfd_valid) begin
                    drained = drained && rfd_kind != KIND_RECORD;
                    last_progress = cycle;
                end
                if (spl_valid && spl_ready) begin
                    last_progress = cycle;
                    if (spl_end) begin
                        drained = 1'b1;
                        if (phase != SPILL) begin
                            fail("spill end token outside pass 0");
                        end
                        if (run_count != (pair_total + WIDTH - 1) / WIDTH
                                || (run_count < LEAVES && run_length[run_count] != 0)) begin
                            fail($sformatf("batch %0d: %0d pairs spilled as %0d runs", batch,
                                           pair_total, run_count));
                        end
                        phase = REFILL;
                        for (int leaf = 0; leaf < LEAVES; leaf++) begin
                            refill_sent[leaf] = 0;
                            outstanding[leaf] = 0;
                        end
                        gap_left = pass_end_gap;
                        pass_end_sent = 1'b0;
                        result_count = 0;
                    end else begin
                        take_spill(spl_data);
                    end
                end
                if (res_valid && res_ready) begin
                    last_progress = cycle;
                    if (res_end) begin
                        drained = 1'b1;
                        if (!pass_end_sent) begin
                            fail("result end token before the pass end transfer");
                        end
                        end_batch();
                    end else begin
                        take_result(res_data);
                    end
                end
            end else begin
                drained = 1'b1;
            end
        end

        spl_wait = spl_valid && !spl_ready;
        spl_wait_end = spl_end;
        spl_wait_data = spl_data;
        res_wait = res_valid && !res_ready;
        res_wait_end = res_end;
        res_wait_data = res_data;

        // Reset pin
        if (core_low_left > 0 && !core_rst_n) begin
            core_low_left--;
        end
        core_pin_next = core_low_left == 0;

        // Ingress: pairs in stream order, a lone last edge, then the flush
        if (ing_valid && ing_ready) begin
            if (ing_flush) begin
                flush_sent = 1'b1;
                phase = SPILL;
            end else begin
                sent_edges += int'(ing_count);
            end
        end
        if (ing_valid && !ing_ready) begin
            ing_valid_next = 1'b1;
        end else if (phase == INTAKE && !flush_sent && !in_reset && reset_seen
                     && !(stall_ports && $urandom_range(3) == 0)) begin
            ing_valid_next = 1'b1;
            if (sent_edges == edge_total) begin
                ing_count_next = 2'd0;
                ing_flush_next = 1'b1;
                ing_data_next = 112'({$urandom(), $urandom(), $urandom(), $urandom()});
            end else begin
                first = edge_list[sent_edges];
                second = (sent_edges + 1 < edge_total) ? edge_list[sent_edges + 1]
                                                       : 56'({$urandom(), $urandom()});
                ing_count_next = (sent_edges + 1 < edge_total) ? 2'd2 : 2'd1;
                ing_flush_next = 1'b0;
                ing_data_next = {second, first};
            end
        end else begin
            ing_valid_next = 1'b0;
        end

        // Refill and the flag of the last pass
        if (phase == REFILL && !in_reset) begin
            refill_step();
            rfd_final_next = 1'b1;
            if (pass_end_sent) begin
                phase = RESULT;
            end
        end else begin
            rfd_valid_next = 1'b0;
            rfd_final_next = phase == RESULT;
        end

        spl_ready_next = !stall_ports || $urandom_range(2) != 0;
        res_ready_next = !stall_ports || $urandom_range(2) != 0;

        // Watchdogs
        if (cycle >= MAX_CYCLES) begin
            $display("BENCH FAIL watchdog: %0d cycles, batch %0d", cycle, batch);
            $finish;
        end
        if (reset_seen && phase != DONE && cycle - last_progress > STALL_LIMIT) begin
            $display("BENCH FAIL watchdog: no transfer for %0d cycles, batch %0d phase %0d",
                     STALL_LIMIT, batch, phase);
            $finish;
        end

        if (phase == DONE && finish_wait < 0) begin
            finish_wait = 20;
        end
        if (finish_wait > 0) begin
            finish_wait--;
        end else if (finish_wait == 0) begin
            $display("FIGURE cycles %0d", cycle);
            if (error_count == 0 && fabric_checks > 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL %0d errors, %0d pass-through checks", error_count,
                         fabric_checks);
            end
            $finish;
        end
    end

    // ==================================================================
    // Pass-through
    // ==================================================================

    logic [RESET_DELAY:0] fabric_history = '0;
    int           fabric_samples = 0;
    int           fabric_low_left = 16;
    logic         fabric_pin_next = 1'b0;
    logic [135:0] fbn_next = '0;
    logic [135:0] fabric_expected = '0;
    logic         fabric_known = 1'b0;
    int           fabric_checks = 0;

    initial begin
        fabric_rst_n = 1'b0;
        fbn_data = '0;
    end

    always @(negedge fabric_clk) begin
        fabric_rst_n <= fabric_pin_next;
        fbn_data <= fbn_next;
    end

    always @(posedge fabric_clk) begin
        fabric_samples++;
        fabric_history = {fabric_history[RESET_DELAY-1:0], fabric_rst_n};

        if (fabric_known) begin
            if (fbs_data != fabric_expected) begin
                fail($sformatf("pass-through: expected %h, got %h", fabric_expected, fbs_data));
            end
            fabric_checks++;
        end
        if (fabric_samples > RESET_DELAY && !fabric_history[RESET_DELAY]) begin
            fabric_expected = '0;
            fabric_known = 1'b1;
        end else begin
            fabric_expected = fbn_data;
        end

        if (fabric_low_left > 0 && !fabric_rst_n) begin
            fabric_low_left--;
        end
        fabric_pin_next = fabric_low_left == 0;
        fbn_next = 136'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    end

endmodule
