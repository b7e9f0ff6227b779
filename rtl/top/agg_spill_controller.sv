// ----------------------------------------------------------------------
// agg_spill_controller.sv  Spill SRAM, run table and refill
// ----------------------------------------------------------------------

module agg_spill_controller #(
    parameter int LEAVES  = 6,
    parameter int STAGING = 8
) (
    input  logic              clk,
    input  logic              reset,
    input  logic              port_reset,
    input  logic              scan_en,

    // Configuration
    input  logic [3:0]        width,
    input  logic              forecast,

    // Tile spill port
    input  logic              spl_valid,
    output logic              spl_ready,
    input  logic              spl_end,
    input  logic [113:0]      spl_data,

    // Tile refill port
    input  logic [LEAVES-1:0] rfq_pop,
    output logic              rfd_valid,
    output logic [1:0]        rfd_kind,
    output logic [3:0]        rfd_leaf,
    output logic [113:0]      rfd_data,
    output logic              rfd_final,

    // Collector
    input  logic              grant,
    input  logic              result_done
);

    // ==================================================================
    // Sizes and codes
    // ==================================================================

    localparam int RUNS        = 8 * LEAVES;
    localparam int RUN_INDEX   = $clog2(RUNS);
    localparam int RUN_COUNT   = $clog2(RUNS + 1);
    localparam int BASE        = $clog2(RUNS + 16);
    localparam int OUTSTANDING = $clog2(STAGING + 3);
    localparam int STAGE_COUNT = $clog2(STAGING + 1);
    localparam int LEAF_INDEX  = $clog2(LEAVES);
    localparam int TREE        = 1 << LEAF_INDEX;

    localparam logic [2:0] PASS_SPILL = 3'd0;
    localparam logic [2:0] PASS_INIT  = 3'd1;
    localparam logic [2:0] PASS_GRANT = 3'd2;
    localparam logic [2:0] PASS_READ  = 3'd3;
    localparam logic [2:0] PASS_TAIL  = 3'd4;

    localparam logic [1:0] LEAF_RUN     = 2'd0;
    localparam logic [1:0] LEAF_EMPTY   = 2'd1;
    localparam logic [1:0] LEAF_ADVANCE = 2'd2;
    localparam logic [1:0] LEAF_DONE    = 2'd3;

    localparam logic [1:0] KIND_RECORD   = 2'd0;
    localparam logic [1:0] KIND_EMPTY    = 2'd1;
    localparam logic [1:0] KIND_PASS_END = 2'd2;

    // ==================================================================
    // Declarations
    // ==================================================================

    logic [2:0]             pass_state;
    logic                   last_pass;
    logic                   batch_end;

    logic [7:0]             write_pointer;
    logic [8:0]             write_count;
    logic [8:0]             occupied;
    logic [RUN_COUNT-1:0]   out_runs;
    logic                   run_open;
    logic [7:0]             run_start [RUNS];
    logic [RUN_COUNT-1:0]   run_total;
    logic [BASE-1:0]        width_base;

    logic [1:0]             leaf_state [LEAVES];
    logic [BASE-1:0]        leaf_base [LEAVES];
    logic [7:0]             leaf_pointer [LEAVES];
    logic [OUTSTANDING-1:0] outstanding [LEAVES];
    logic [15:0]            last_key [LEAVES];
    logic [LEAVES-1:0]      leaf_run;
    logic [LEAVES-1:0]      leaf_demand;
    logic [LEAVES-1:0]      leaf_release;
    logic [LEAVES-1:0]      leaf_fetched;
    logic [LEAVES-1:0]      leaf_ending;

    logic [LEAVES-1:0]      pop_q;
    logic [LEAVES-1:0]      pop_valid;

    logic                   ready_q;
    logic                   write_go;
    logic                   end_go;
    logic [127:0]           read_data;

    assign width_base = BASE'(width);

    // ==================================================================
    // Pop register
    // ==================================================================

    always_ff @(posedge clk) begin
        if (reset) begin
            pop_q <= '0;
        end else begin
            pop_q <= rfq_pop;
        end
    end

    // Pass 0 fills the leaves from the pair sorter, so its pops carry no credit
    assign pop_valid = (pass_state == PASS_SPILL) ? '0 : pop_q;

    // ==================================================================
    // Refill return
    // ==================================================================

    // The refill flops follow the SRAM read by one cycle, so rfd_data is
    // the macro output itself, which holds until 218 ps after the next edge.
    logic rfd_valid_q;

    assign rfd_valid = rfd_valid_q & ~port_reset;
    assign rfd_data  = read_data[113:0];
    assign rfd_final = last_pass;

    // Word bits above the record word
    logic unused_read_bits;

    assign unused_read_bits = ^read_data[127:114];

    // The word with run end closes the leaf's run
    for (genvar i = 0; i < LEAVES; i++) begin : g_fetch
        assign leaf_fetched[i] = rfd_valid_q & (rfd_kind == KIND_RECORD) & (rfd_leaf == 4'(i));
        assign leaf_ending[i]  = leaf_fetched[i] & read_data[113];
    end

    // ==================================================================
    // Credits
    // ==================================================================

    // Staging entries in use, counted conservatively from the registers
    logic [STAGE_COUNT-1:0] staging_used;
    logic                   staging_free;

    always_comb begin
        for (int i = 0; i < LEAVES; i++) begin
            leaf_run[i]     = (leaf_state[i] == LEAF_RUN);
            leaf_release[i] = pop_valid[i] & (outstanding[i] > OUTSTANDING'(2));
            leaf_demand[i]  = ((leaf_state[i] == LEAF_RUN) | (leaf_state[i] == LEAF_EMPTY))
                            & ((outstanding[i] < OUTSTANDING'(2)) | ((outstanding[i] == OUTSTANDING'(2)) & pop_valid[i]));
        end
    end

    assign staging_free = (staging_used < STAGE_COUNT'(STAGING));

    // ==================================================================
    // Forecast candidate
    // ==================================================================

    // Runs are ranked on the whole 16-bit key of each leaf's last fetched
    // record, and a tie goes to the lower leaf. The forecast sets the
    // read-ahead order and nothing else.
    logic [LEAF_INDEX-1:0] forecast_index;
    logic                  forecast_valid;
    logic [LEAVES-1:0]     forecast_leaf;

    // Compare as a tree of order and equal pairs rather than a carry chain
    function automatic logic not_above(logic [15:0] value, logic [15:0] limit);
        logic [15:0] less;
        logic [15:0] equal;

        less  = ~value & limit;
        equal = ~(value ^ limit);
        for (int span = 1; span < 16; span = 2 * span) begin
            for (int b = 0; b < 16; b += 2 * span) begin
                less[b]  = less[b+span] | (equal[b+span] & less[b]);
                equal[b] = equal[b+span] & equal[b];
            end
        end
        return less[0] | equal[0];
    endfunction

    // The pairs of leaves are ranked one cycle ahead of the rest of the
    // tree, so a pair choice can be one key update old.
    logic [TREE-1:TREE/2] pair_choice;
    logic [TREE-1:TREE/2] pair_first;

    // Named, so that synthesis names the leaves' key registers after
    // g_leaf[n].key rather than after this block's local array
    always_comb begin : rank_tree
        logic [15:0]           key [2*TREE];
        logic                  valid [2*TREE];
        logic [LEAF_INDEX-1:0] index [2*TREE];
        logic                  left;

        for (int n = 0; n < TREE; n++) begin
            if (n < LEAVES) begin
                key[TREE+n]   = last_key[n];
                valid[TREE+n] = leaf_run[n];
            end else begin
                key[TREE+n]   = '0;
                valid[TREE+n] = 1'b0;
            end
            index[TREE+n] = LEAF_INDEX'(n);
        end

        for (int n = TREE - 1; n >= 1; n--) begin
            if (n >= TREE / 2) begin
                pair_choice[n] = valid[2*n] & (~valid[2*n+1] | not_above(key[2*n], key[2*n+1]));
                left = pair_first[n];
            end else begin
                left = valid[2*n] & (~valid[2*n+1] | not_above(key[2*n], key[2*n+1]));
            end
            if (left) begin
                key[n]   = key[2*n];
                valid[n] = valid[2*n];
                index[n] = index[2*n];
            end else begin
                key[n]   = key[2*n+1];
                valid[n] = valid[2*n+1];
                index[n] = index[2*n+1];
            end
        end

        key[0]   = '0;
        valid[0] = 1'b0;
        index[0] = '0;

        forecast_leaf = '0;
        forecast_leaf[index[1]] = valid[1];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pair_first <= '0;
        end else begin
            pair_first <= pair_choice;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            forecast_valid <= 1'b0;
            forecast_index <= '0;
        end else begin
            forecast_valid <= |forecast_leaf;
            for (int i = 0; i < LEAVES; i++) begin
                if (forecast_leaf[i]) begin
                    forecast_index <= LEAF_INDEX'(i);
                end
            end
        end
    end

    // ==================================================================
    // Refill arbitration
    // ==================================================================

    logic [LEAVES-1:0]     demand_pick;
    logic [LEAVES-1:0]     forecast_pick;
    logic [LEAVES-1:0]     pick;
    logic                  forecast_go;
    logic [LEAF_INDEX-1:0] pick_index;
    logic                  pick_read;
    logic                  pick_empty;
    logic                  pick_ending;
    logic [7:0]            pick_pointer;
    logic [7:0]            next_pointer;

    logic                  read_go;
    logic                  fetch_go;
    logic                  empty_go;
    logic                  pass_end_go;
    logic                  all_done;

    always_comb begin
        logic found;

        found = 1'b0;
        for (int i = 0; i < LEAVES; i++) begin
            demand_pick[i] = leaf_demand[i] & ~found;
            found = found | leaf_demand[i];
        end
    end

    assign forecast_go = (pass_state == PASS_READ) & forecast & forecast_valid & staging_free & ~(|leaf_demand);

    always_comb begin
        forecast_pick = '0;
        forecast_pick[forecast_index] = forecast_go;
        forecast_pick = forecast_pick & leaf_run;
    end

    assign pick = (pass_state == PASS_READ) ? (demand_pick | forecast_pick) : '0;

    // The read pointer is chosen without the pass and staging gates, which
    // matter only to whether the read goes
    logic [LEAVES-1:0] pointer_pick;

    always_comb begin
        pointer_pick = '0;
        pointer_pick[forecast_index] = ~(|leaf_demand);
        pointer_pick = demand_pick | pointer_pick;
    end

    always_comb begin
        pick_index   = '0;
        pick_read    = 1'b0;
        pick_empty   = 1'b0;
        pick_ending  = 1'b0;
        pick_pointer = '0;
        all_done     = 1'b1;
        for (int i = 0; i < LEAVES; i++) begin
            pick_index   = pick_index | ({LEAF_INDEX{pick[i]}} & LEAF_INDEX'(i));
            pick_read    = pick_read | (pick[i] & leaf_run[i]);
            pick_empty   = pick_empty | (pick[i] & ~leaf_run[i]);
            pick_ending  = pick_ending | (pick[i] & leaf_ending[i]);
            pick_pointer = pick_pointer | ({8{pointer_pick[i]}} & leaf_pointer[i]);
            all_done     = all_done & (leaf_state[i] == LEAF_DONE);
        end
    end

    assign next_pointer = pick_pointer + 8'd1;

    // A leaf read again in the cycle its run-end word returns has that
    // second read dropped. The SRAM access still happens and is discarded.
    assign read_go     = pick_read & ~write_go;
    assign fetch_go    = read_go & ~pick_ending;
    assign empty_go    = pick_empty;
    assign pass_end_go = (pass_state == PASS_READ) & all_done;

    // Staging count, where a forecast read always goes beyond the two credits
    always_ff @(posedge clk) begin
        logic [STAGE_COUNT-1:0] released;

        released = '0;
        for (int i = 0; i < LEAVES; i++) begin
            released = released + STAGE_COUNT'(leaf_release[i]);
        end

        if (reset | batch_end) begin
            staging_used <= '0;
        end else begin
            staging_used <= staging_used - released + STAGE_COUNT'(fetch_go & (|forecast_pick));
        end
    end

    // ==================================================================
    // Write slots
    // ==================================================================

    // spl_ready promises the SRAM port for the next cycle. A write slot
    // is followed by a read slot when a read waits, so neither starves.
    // The write guard counts every input word as unread, which never binds
    // within the batch bound because a pass's output is never longer than
    // its input. A waiting end token takes no word and always passes.
    logic guard_next;

    assign write_go = spl_valid & ready_q & ~spl_end;
    assign end_go   = spl_valid & ready_q & spl_end;

    always_comb begin
        if (end_go) begin
            guard_next = ~write_count[8];
        end else begin
            guard_next = ~occupied[8] & ~(write_go & (&occupied[7:0]));
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= (guard_next | (spl_valid & spl_end & ~ready_q)) & ~(write_go & pick_read);
        end
    end

    assign spl_ready = ready_q & ~port_reset;

    // ==================================================================
    // SRAM
    // ==================================================================

    agg_spill_ram u_ram (
        .clk        (clk),
        .enable     (write_go | read_go),
        .write      (write_go),
        .address    (write_go ? write_pointer : pick_pointer),
        .write_data ({14'd0, spl_data}),
        .read_data  (read_data)
    );

    // ==================================================================
    // Refill issue
    // ==================================================================

    always_ff @(posedge clk) begin
        if (reset) begin
            rfd_valid_q <= 1'b0;
        end else begin
            rfd_valid_q <= fetch_go | empty_go | pass_end_go;
        end
    end

    always_ff @(posedge clk) begin
        rfd_kind <= pass_end_go ? KIND_PASS_END : (empty_go ? KIND_EMPTY : KIND_RECORD);
        rfd_leaf <= 4'(pick_index);
    end

    // ==================================================================
    // Pass sequence
    // ==================================================================

    logic final_next;

    assign final_next = (run_total <= RUN_COUNT'(width));

    always_ff @(posedge clk) begin
        if (reset) begin
            pass_state <= PASS_SPILL;
            last_pass  <= 1'b0;
        end else begin
            case (pass_state)
                PASS_SPILL: begin
                    if (end_go) begin
                        pass_state <= PASS_INIT;
                    end
                end
                PASS_INIT: begin
                    last_pass  <= final_next;
                    pass_state <= final_next ? PASS_GRANT : PASS_READ;
                end
                PASS_GRANT: begin
                    if (grant) begin
                        pass_state <= PASS_READ;
                    end
                end
                PASS_READ: begin
                    if (pass_end_go) begin
                        pass_state <= PASS_TAIL;
                    end
                end
                default: begin
                    if (end_go) begin
                        pass_state <= PASS_INIT;
                    end else if (last_pass & result_done) begin
                        pass_state <= PASS_SPILL;
                        last_pass  <= 1'b0;
                    end
                end
            endcase
        end
    end

    // ==================================================================
    // Output runs
    // ==================================================================

    assign batch_end = (pass_state == PASS_TAIL) & last_pass & result_done;

    always_ff @(posedge clk) begin
        if (reset | batch_end) begin
            write_pointer <= '0;
            write_count   <= '0;
            occupied      <= '0;
            out_runs      <= '0;
            run_open      <= 1'b0;
            run_total     <= '0;
        end else if (end_go) begin
            write_count <= '0;
            occupied    <= write_count;
            out_runs    <= '0;
            run_open    <= 1'b0;
            run_total   <= out_runs;
        end else if (write_go) begin
            write_pointer <= write_pointer + 8'd1;
            write_count   <= write_count + 9'd1;
            occupied      <= occupied + 9'd1;
            run_open      <= ~spl_data[113];
            out_runs      <= out_runs + RUN_COUNT'(spl_data[113]);
        end
    end

    // Run table, written with each output run's first word. The input
    // pass reads only entries above the output run being written.
    for (genvar r = 0; r < RUNS; r++) begin : g_run
        logic run_clk;
        logic run_write;

        assign run_write = write_go & ~run_open & (out_runs[RUN_INDEX-1:0] == RUN_INDEX'(r));

        agg_clock_gate u_gate (
            .clk     (clk),
            .enable  (run_write),
            .reset   (reset),
            .scan_en (scan_en),
            .gclk    (run_clk)
        );

        logic [7:0] stored;

        always_ff @(posedge run_clk) begin
            stored <= write_pointer;
        end

        assign run_start[r] = stored;
    end

    // ==================================================================
    // Leaf sequence
    // ==================================================================

    // One leaf a cycle moves on to its next group. The leaf is chosen in
    // one cycle and steps in the next, which keeps the run table read off
    // the choice.
    logic [LEAVES-1:0]     advance_pick;
    logic [LEAVES-1:0]     advance_hold;
    logic [LEAF_INDEX-1:0] advance_index;
    logic [BASE-1:0]       advance_base;
    logic [BASE-1:0]       advance_base_next;
    logic [BASE-1:0]       advance_run;
    logic                  advance_has_group;
    logic                  advance_has_run;
    logic [7:0]            advance_start;

    always_comb begin
        logic found;

        found = 1'b0;
        for (int i = 0; i < LEAVES; i++) begin
            advance_pick[i] = (leaf_state[i] == LEAF_ADVANCE) & ~advance_hold[i] & ~found;
            found = found | ((leaf_state[i] == LEAF_ADVANCE) & ~advance_hold[i]);
        end
    end

    always_ff @(posedge clk) begin
        if (reset | batch_end | (pass_state == PASS_INIT)) begin
            advance_hold <= '0;
        end else begin
            advance_hold <= advance_pick;
        end
    end

    always_comb begin
        advance_index = '0;
        advance_base  = '0;
        for (int i = 0; i < LEAVES; i++) begin
            advance_index = advance_index | ({LEAF_INDEX{advance_hold[i]}} & LEAF_INDEX'(i));
            advance_base  = advance_base | ({BASE{advance_hold[i]}} & leaf_base[i]);
        end
    end

    assign advance_base_next = advance_base + width_base;
    assign advance_run       = advance_base_next + BASE'(advance_index);
    assign advance_has_group = (advance_base_next < BASE'(run_total));
    assign advance_has_run   = (4'(advance_index) < width) & (advance_run < BASE'(run_total));
    assign advance_start     = run_start[advance_run[RUN_INDEX-1:0]];

    // A new pass sends every leaf through the advance step from one group
    // below group 0, one leaf a cycle.
    for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
        logic picked;
        logic issued;

        assign picked = pick[i] & (read_go | empty_go);
        assign issued = pick[i] & (fetch_go | empty_go);

        always_ff @(posedge clk) begin
            if (reset | batch_end) begin
                leaf_state[i]  <= LEAF_DONE;
                outstanding[i] <= '0;
            end else begin
                outstanding[i] <= outstanding[i] - OUTSTANDING'(pop_valid[i]) + OUTSTANDING'(issued);

                if (pass_state == PASS_INIT) begin
                    leaf_state[i] <= LEAF_ADVANCE;
                end else if (leaf_ending[i] | (issued & ~leaf_run[i])) begin
                    leaf_state[i] <= LEAF_ADVANCE;
                end else if (advance_hold[i]) begin
                    if (advance_has_group) begin
                        leaf_state[i] <= advance_has_run ? LEAF_RUN : LEAF_EMPTY;
                    end else begin
                        leaf_state[i] <= LEAF_DONE;
                    end
                end
            end
        end

        // Run position
        logic leaf_load;
        logic leaf_clk;

        assign leaf_load = (pass_state == PASS_INIT) | picked | advance_hold[i];

        agg_clock_gate u_leaf_gate (
            .clk     (clk),
            .enable  (leaf_load),
            .reset   (reset),
            .scan_en (scan_en),
            .gclk    (leaf_clk)
        );

        logic [BASE-1:0] base;
        logic [7:0]      pointer;

        always_ff @(posedge leaf_clk) begin
            if (pass_state == PASS_INIT) begin
                base    <= -width_base;
            end else if (picked) begin
                pointer <= next_pointer;
            end else begin
                base    <= advance_base_next;
                pointer <= advance_start;
            end
        end

        assign leaf_base[i]    = base;
        assign leaf_pointer[i] = pointer;

        // Last fetched key. It is cleared in reset, so that a leaf not yet
        // fetched since power-up ranks with a known key.
        logic key_clk;

        agg_clock_gate u_key_gate (
            .clk     (clk),
            .enable  (leaf_fetched[i]),
            .reset   (reset),
            .scan_en (scan_en),
            .gclk    (key_clk)
        );

        logic [15:0] key;

        always_ff @(posedge key_clk) begin
            if (reset) begin
                key <= '0;
            end else begin
                key <= read_data[111:96];
            end
        end

        assign last_key[i] = key;
    end

endmodule
