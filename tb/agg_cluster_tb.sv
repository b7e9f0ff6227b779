// ----------------------------------------------------------------------
// agg_cluster_tb.sv      Self-checking testbench of agg_cluster
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module agg_cluster_tb;

    localparam int TILES       = 8;
    localparam int MAX_BEATS   = 2048;
    localparam int MAX_BATCHES = 64;
    localparam int MAX_RECORDS = 8192;
    localparam int MAX_ERRORS  = 10;
    localparam int MAX_CYCLES  = 200000;
    localparam int STALL_LIMIT = 4000;

    // The cluster registers each reset pin once ahead of the two-flop
    // pipeline, so outputs are cleared from the third edge after the first
    // low sample and may rise again from the third edge after the first
    // high sample.
    localparam int RESET_DELAY = 3;

    // Batch flags in the batch line
    localparam int FLAG_DUAL         = 48;
    localparam int FLAG_RANDOM_GAPS  = 49;
    localparam int FLAG_RANDOM_READY = 50;
    localparam int FLAG_RESET        = 51;
    localparam int FLAG_TILE_RATE    = 52;
    localparam int FLAG_STEADY_RATE  = 53;
    localparam int FLAG_TWIN         = 54;

    // Steady window of a last pass: its 16th to its 16th-last record
    localparam int WINDOW_MARGIN     = 16;
    localparam int MAX_TILE_RECORDS  = 256;

    localparam logic [3:0] TYPE_EDGE  = 4'h1;
    localparam logic [3:0] TYPE_FLUSH = 4'h2;

    // ==================================================================
    // Design under test
    // ==================================================================

    logic         core_clk;
    logic         fabric_clk;
    logic         core_rst_n;
    logic         fabric_rst_n;
    logic         edge_valid;
    logic         edge_ready;
    logic [511:0] edge_data;
    logic         wb_valid;
    logic         wb_ready;
    logic [255:0] wb_data;
    logic [135:0] fbus_l_in;
    logic [135:0] fbus_r_in;
    logic [135:0] fbus_l_out;
    logic [135:0] fbus_r_out;
    logic         scan_en;
    logic [43:0]  scan_in;
    logic [43:0]  scan_out;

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
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    assign scan_en = 1'b0;
    assign scan_in = '0;

    // ==================================================================
    // Run settings and case files
    // ==================================================================

    string test_name;
    int    seed;
    real   core_period_ns;
    real   fabric_period_ns;

    logic [527:0] beat_memory   [MAX_BEATS];
    logic [319:0] batch_memory  [MAX_BATCHES + 1];
    logic [127:0] record_memory [MAX_RECORDS];

    int beat_total;
    int batch_total;
    int record_total;

    function automatic int batch_first(int batch);
        return int'(batch_memory[batch + 1][15:0]);
    endfunction

    function automatic int batch_beats(int batch);
        return int'(batch_memory[batch + 1][31:16]);
    endfunction

    function automatic int batch_edges(int batch);
        return int'(batch_memory[batch + 1][47:32]);
    endfunction

    function automatic logic batch_flag(int batch, int flag);
        return batch_memory[batch + 1][flag];
    endfunction

    function automatic int record_start(int batch, int tile);
        return int'(batch_memory[batch + 1][64 + 32 * tile +: 16]);
    endfunction

    function automatic int record_count(int batch, int tile);
        return int'(batch_memory[batch + 1][80 + 32 * tile +: 16]);
    endfunction

    // Least records a cycle for each tile's last pass or its steady window,
    // in hundredths
    function automatic int batch_tile_rate(int batch);
        return int'(batch_memory[batch + 1][63:56]);
    endfunction

    function automatic int batch_of_beat(int beat);
        for (int batch = 0; batch < batch_total; batch++) begin
            if (beat < batch_first(batch) + batch_beats(batch)) begin
                return batch;
            end
        end
        return batch_total;
    endfunction

    initial begin
        test_name = "peak";
        seed = 1;
        core_period_ns = 0.943;
        fabric_period_ns = 0.833;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", core_period_ns));
        void'($urandom(seed));
        $timeformat(-9, 3, " ns", 10);

        $readmemh({"tests/cases/", test_name, "/beats.hex"}, beat_memory);
        $readmemh({"tests/cases/", test_name, "/batches.hex"}, batch_memory);
        $readmemh({"tests/cases/", test_name, "/records.hex"}, record_memory);
        batch_total = int'(batch_memory[0][31:0]);
        beat_total = int'(batch_memory[0][63:32]);
        record_total = int'(batch_memory[0][95:64]);
        if (batch_total == 0 || batch_total > MAX_BATCHES || beat_total > MAX_BEATS
                || record_total > MAX_RECORDS) begin
            $display("BENCH FAIL case files of %s unreadable or too large", test_name);
            $finish;
        end
        $display("run %s: %0d beats, %0d batches, %0d records, core %0.3f ns, fabric %0.3f ns",
                 test_name, beat_total, batch_total, record_total, core_period_ns,
                 fabric_period_ns);
    end

    // ==================================================================
    // Clocks
    // ==================================================================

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
    // Core side state
    // ==================================================================

    // Pin values applied at the falling edge
    logic         core_pin_next = 1'b0;
    logic         edge_valid_next = 1'b0;
    logic [511:0] edge_data_next = '0;
    logic         wb_ready_next = 1'b0;

    // Reset pin history, bit j is the sample j edges ago
    logic [RESET_DELAY:0] core_pin_history = '0;
    int         core_samples = 0;
    int         core_low_left = 20;
    logic       in_abort = 1'b0;

    // Driver
    int  drive_beat = 0;
    int  drive_gap = 0;
    int  accept_cycle [MAX_BEATS];
    real accept_time  [MAX_BEATS];

    // Checker
    int   check_batch = 0;
    int   received [TILES];
    int   tile_first_record [TILES];
    int   tile_last_record  [TILES];
    int   record_cycle [TILES][MAX_TILE_RECORDS];
    int   open_flushes = 0;
    logic wb_pending = 1'b0;
    logic [255:0] wb_pending_data = '0;
    int   end_beat_cycle = -1;
    int   closed_checks = 0;
    int   reopen_checks = 0;

    // Per-batch timing
    int first_edge_cycle [MAX_BATCHES];
    int flush_cycle      [MAX_BATCHES];
    int end_cycle        [MAX_BATCHES];
    int first_record_cycle [MAX_BATCHES];
    int last_record_cycle  [MAX_BATCHES];
    int batch_records    [MAX_BATCHES];
    real steady_least    [MAX_BATCHES];
    logic reset_done     [MAX_BATCHES];

    // Reset triggers
    int  trigger_countdown = -1;
    int  trigger_length = 16;
    logic trigger_core = 1'b0;
    logic trigger_fabric = 1'b0;
    int  stall_streak = 0;
    int  ready_streak = 0;
    logic ready_state = 1'b1;
    int  last_progress = 0;
    int  finish_wait = -1;

    // Fabric reset request from the core side
    int  fabric_request = 0;

    initial begin
        for (int beat = 0; beat < MAX_BEATS; beat++) begin
            accept_cycle[beat] = 0;
            accept_time[beat] = 0.0;
        end
        for (int batch = 0; batch < MAX_BATCHES; batch++) begin
            first_edge_cycle[batch] = -1;
            flush_cycle[batch] = -1;
            end_cycle[batch] = -1;
            first_record_cycle[batch] = -1;
            last_record_cycle[batch] = -1;
            batch_records[batch] = 0;
            steady_least[batch] = 0.0;
            reset_done[batch] = 1'b0;
        end
        for (int tile = 0; tile < TILES; tile++) begin
            received[tile] = 0;
        end
    end

    // ==================================================================
    // Core pins, driven at the falling edge
    // ==================================================================

    initial begin
        core_rst_n = 1'b0;
        edge_valid = 1'b0;
        edge_data = '0;
        wb_ready = 1'b0;
    end

    always @(negedge core_clk) begin
        core_rst_n <= core_pin_next;
        edge_valid <= edge_valid_next;
        edge_data <= edge_data_next;
        wb_ready <= wb_ready_next;
    end

    // ==================================================================
    // Writeback checks
    // ==================================================================

    function automatic int tiles_in_last_pass(int batch, int tile);
        int count = 0;
        for (int other = 0; other < TILES; other++) begin
            if (other == tile || record_count(batch, other) == 0) begin
                continue;
            end
            if (received[other] >= record_count(batch, other)) begin
                continue;
            end
            if (received[other] > 0 || other < tile) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic void check_slot(int slot_index, logic [127:0] slot);
        int tile;
        int index;
        logic [127:0] expected;
        int limit;
        int others;

        tile = int'(slot[115:113]);
        if (slot[126] || slot[125:116] != '0) begin
            fail($sformatf("batch %0d slot %0d: reserved bits set in a record slot %h",
                           check_batch, slot_index, slot));
        end
        if (received[tile] >= record_count(check_batch, tile)) begin
            fail($sformatf("batch %0d tile %0d: extra record dest %h, all %0d expected already seen",
                           check_batch, tile, slot[111:96], record_count(check_batch, tile)));
            return;
        end

        // At most two tiles (one without DUAL) in their last pass, in tile order
        if (received[tile] == 0) begin
            limit = batch_flag(check_batch, FLAG_DUAL) ? 2 : 1;
            others = tiles_in_last_pass(check_batch, tile);
            if (others + 1 > limit) begin
                fail($sformatf("batch %0d: tile %0d starts its writeback while %0d other tiles are in their last pass (limit %0d)",
                               check_batch, tile, others, limit));
            end
        end

        index = record_start(check_batch, tile) + received[tile];
        expected = record_memory[index];
        if (slot[111:0] != expected[111:0]) begin
            fail($sformatf("batch %0d tile %0d record %0d: expected dest %h lanes %h, got dest %h lanes %h",
                           check_batch, tile, received[tile], expected[111:96], expected[95:0],
                           slot[111:96], slot[95:0]));
        end else if (expected[113] && slot[112] != expected[112]) begin
            fail($sformatf("batch %0d tile %0d dest %h: overflow expected %0d, got %0d",
                           check_batch, tile, slot[111:96], expected[112], slot[112]));
        end
        if (received[tile] == 0) begin
            tile_first_record[tile] = cycle;
        end
        tile_last_record[tile] = cycle;
        if (received[tile] < MAX_TILE_RECORDS) begin
            record_cycle[tile][received[tile]] = cycle;
        end
        received[tile]++;
        batch_records[check_batch]++;
        if (first_record_cycle[check_batch] < 0) begin
            first_record_cycle[check_batch] = cycle;
        end
        last_record_cycle[check_batch] = cycle;
    endfunction

    // Each tile's last pass from its first to its last record
    function automatic void check_tile_rates();
        int  cycles;
        real rate;
        real least;

        least = real'(batch_tile_rate(check_batch)) / 100.0;
        for (int tile = 0; tile < TILES; tile++) begin
            if (received[tile] < 16) begin
                continue;
            end
            cycles = tile_last_record[tile] - tile_first_record[tile] + 1;
            rate = real'(received[tile]) / real'(cycles);
            $display("batch %0d tile %0d: last pass %0d records in %0d cycles, %0.3f a cycle",
                     check_batch, tile, received[tile], cycles, rate);
            if (rate < least) begin
                fail($sformatf("batch %0d tile %0d: last pass at %0.3f records a cycle, below %0.2f",
                               check_batch, tile, rate, least));
            end
        end
    endfunction

    // The record that opens the window is not counted, as in the edge window
    function automatic void check_steady_rates();
        int first;
        int last;
        int cycles;
        int least;
        real rate;

        least = batch_tile_rate(check_batch);
        steady_least[check_batch] = 0.0;

        for (int tile = 0; tile < TILES; tile++) begin
            if (received[tile] < 2 * WINDOW_MARGIN + 1) begin
                continue;
            end
            if (received[tile] > MAX_TILE_RECORDS) begin
                fail($sformatf("batch %0d tile %0d: %0d records, more than the window can hold",
                               check_batch, tile, received[tile]));
                continue;
            end
            first = WINDOW_MARGIN - 1;
            last = received[tile] - WINDOW_MARGIN;
            cycles = record_cycle[tile][last] - record_cycle[tile][first];
            rate = real'(last - first) / real'(cycles);
            $display("batch %0d tile %0d: steady window records %0d to %0d, %0d records in %0d cycles, %0.3f a cycle",
                     check_batch, tile, first, last, last - first, cycles, rate);
            if (steady_least[check_batch] == 0.0 || rate < steady_least[check_batch]) begin
                steady_least[check_batch] = rate;
            end
            if (100 * (last - first) < least * cycles) begin
                fail($sformatf("batch %0d tile %0d: steady window at %0d records in %0d cycles, below %0d.%02d a cycle",
                               check_batch, tile, last - first, cycles, least / 100, least % 100));
            end
        end
    endfunction

    function automatic void check_end_of_batch();
        if (batch_flag(check_batch, FLAG_TILE_RATE)) begin
            check_tile_rates();
        end
        if (batch_flag(check_batch, FLAG_STEADY_RATE)) begin
            check_steady_rates();
        end
        for (int tile = 0; tile < TILES; tile++) begin
            if (received[tile] != record_count(check_batch, tile)) begin
                fail($sformatf("batch %0d tile %0d: end beat after %0d of %0d records",
                               check_batch, tile, received[tile], record_count(check_batch, tile)));
            end
            received[tile] = 0;
        end
        if (open_flushes == 0) begin
            fail($sformatf("batch %0d: end beat before its FLUSH was accepted", check_batch));
        end else begin
            open_flushes--;
        end
        end_cycle[check_batch] = cycle;
        end_beat_cycle = cycle;
        check_batch++;
    endfunction

    function automatic void check_wb_beat(logic [255:0] beat);
        logic [127:0] slot0;
        logic [127:0] slot1;

        slot0 = beat[127:0];
        slot1 = beat[255:128];
        if (check_batch >= batch_total) begin
            fail($sformatf("writeback beat %h after the last batch ended", beat));
            return;
        end
        if (!slot0[127] && !slot1[127]) begin
            if (!slot0[126] || slot1[126]) begin
                fail($sformatf("batch %0d: beat without a record and without the end mark %h",
                               check_batch, beat));
                return;
            end
            check_end_of_batch();
            return;
        end
        if (slot1[126]) begin
            fail($sformatf("batch %0d: end mark in slot 1 %h", check_batch, beat));
        end

        // Twin tiles granted together send in the same cycles, so each beat
        // carries the same record number of both
        if (batch_flag(check_batch, FLAG_TWIN)) begin
            if (!slot0[127] || !slot1[127]) begin
                fail($sformatf("batch %0d: twin tiles out of step, tile %0d record %0d alone in a beat",
                               check_batch, slot0[127] ? slot0[115:113] : slot1[115:113],
                               received[slot0[127] ? slot0[115:113] : slot1[115:113]]));
            end else if (slot0[115:113] == slot1[115:113]
                    || received[slot0[115:113]] != received[slot1[115:113]]) begin
                fail($sformatf("batch %0d: twin tiles out of step, tile %0d record %0d beside tile %0d record %0d",
                               check_batch, slot0[115:113], received[slot0[115:113]], slot1[115:113],
                               received[slot1[115:113]]));
            end
        end

        // A tile that is already writing back goes first, since tiles may share a beat freely
        if (slot0[127] && slot1[127] && slot0[115:113] != slot1[115:113]
                && received[slot0[115:113]] == 0 && received[slot1[115:113]] > 0) begin
            check_slot(1, slot1);
            check_slot(0, slot0);
            return;
        end
        if (slot0[127]) begin
            check_slot(0, slot0);
        end
        if (slot1[127]) begin
            check_slot(1, slot1);
        end
    endfunction

    // ==================================================================
    // Reset triggers by run
    // ==================================================================

    function automatic void start_reset(logic core, logic fabric, int length);
        if (core) begin
            core_low_left = length;
        end
        if (fabric) begin
            fabric_request = length;
        end
        $display("reset at cycle %0d: core %0d fabric %0d, %0d cycles, batch %0d",
                 cycle, core, fabric, length, check_batch);
    endfunction

    function automatic void arm_trigger(int countdown, logic core, logic fabric, int length);
        trigger_countdown = countdown;
        trigger_core = core;
        trigger_fabric = fabric;
        trigger_length = length;
    endfunction

    // Called for every accepted beat
    function automatic void trigger_on_accept(int beat, int batch);
        int position;
        int ordinal;

        if (batch >= batch_total || !batch_flag(batch, FLAG_RESET) || reset_done[batch]) begin
            return;
        end
        position = beat - batch_first(batch);
        ordinal = 0;
        for (int earlier = 0; earlier < batch; earlier++) begin
            ordinal += int'(batch_flag(earlier, FLAG_RESET));
        end

        case (test_name)
            "core_reset", "fabric_reset": begin
                if (ordinal % 2 == 0 && position == batch_beats(batch) / 2) begin
                    reset_done[batch] = 1'b1;
                    arm_trigger(0, test_name == "core_reset", test_name == "fabric_reset",
                                ordinal == 0 ? 16 : 23);
                end
            end
            "both_resets": begin
                // Pin falls 0 to 11 cycles after the second beat's transfer
                if (position == 0) begin
                    reset_done[batch] = 1'b1;
                    arm_trigger(ordinal % 12, 1'b1, 1'b1, 16);
                end
            end
            default: ;
        endcase
    endfunction

    // Called for every writeback transfer
    function automatic void trigger_on_writeback();
        int ordinal;

        if (check_batch >= batch_total || !batch_flag(check_batch, FLAG_RESET)
                || reset_done[check_batch]) begin
            return;
        end
        ordinal = 0;
        for (int earlier = 0; earlier < check_batch; earlier++) begin
            ordinal += int'(batch_flag(earlier, FLAG_RESET));
        end
        if ((test_name == "core_reset" || test_name == "fabric_reset") && ordinal % 2 == 1) begin
            reset_done[check_batch] = 1'b1;
            arm_trigger(3, test_name == "core_reset", test_name == "fabric_reset", 23);
        end
    endfunction

    // Called every cycle
    function automatic void trigger_on_cycle();
        if (test_name == "backpressure" && check_batch < batch_total
                && batch_flag(check_batch, FLAG_RESET) && !reset_done[check_batch]) begin
            if (wb_valid && !wb_ready) begin
                stall_streak++;
            end else begin
                stall_streak = 0;
            end
            if (stall_streak == 200) begin
                reset_done[check_batch] = 1'b1;
                arm_trigger(0, 1'b1, 1'b0, 16);
            end
        end
        if (trigger_countdown == 0) begin
            start_reset(trigger_core, trigger_fabric, trigger_length);
        end
        if (trigger_countdown >= 0) begin
            trigger_countdown--;
        end
    endfunction

    // ==================================================================
    // Core cycle
    // ==================================================================

    function automatic int random_gap(int batch);
        if (batch < batch_total && batch_flag(batch, FLAG_RANDOM_GAPS) && $urandom_range(3) == 0) begin
            return int'($urandom_range(4));
        end
        return 0;
    endfunction

    function automatic logic next_wb_ready();
        if (check_batch >= batch_total || !batch_flag(check_batch, FLAG_RANDOM_READY)) begin
            return 1'b1;
        end
        if (test_name != "backpressure") begin
            return $urandom_range(9) < 7;
        end

        // Long stalls with short bursts
        if (ready_streak == 0) begin
            ready_state = ~ready_state;
            ready_streak = ready_state ? int'($urandom_range(30, 1)) : int'($urandom_range(300, 1));
        end
        ready_streak--;
        return ready_state;
    endfunction

    always @(posedge core_clk) begin
        logic edge_transfer;
        logic wb_transfer;
        logic [527:0] entry;
        int batch;

        cycle++;
        core_samples++;
        core_pin_history = {core_pin_history[RESET_DELAY-1:0], core_rst_n};
        edge_transfer = edge_valid && edge_ready;
        wb_transfer = wb_valid && wb_ready;

        // Outputs cleared while the pipelined reset is asserted
        if (core_samples > RESET_DELAY && !core_pin_history[RESET_DELAY]) begin
            if (edge_ready || wb_valid) begin
                fail($sformatf("edge_ready %0d wb_valid %0d while the core reset is held",
                               edge_ready, wb_valid));
            end
        end

        if (core_samples > RESET_DELAY) begin

            // Writeback valid held with stable data
            if (wb_pending && core_pin_history[RESET_DELAY]) begin
                if (!wb_valid) begin
                    fail("wb_valid fell before the beat was taken");
                end else if (wb_data != wb_pending_data) begin
                    fail("wb_data changed while wb_valid waited for wb_ready");
                end
            end
            wb_pending = wb_valid && !wb_ready;
            wb_pending_data = wb_data;

            // Stream reopens in the second cycle after an end beat. The rise is
            // not checked when a core reset has taken hold or a FLUSH accepted
            // since the end beat keeps the stream closed.
            if (end_beat_cycle >= 0 && core_pin_history[RESET_DELAY]) begin
                if (cycle == end_beat_cycle + 1) begin
                    if (edge_ready) begin
                        fail($sformatf("edge_ready 1 in the cycle after the end beat of batch %0d",
                                       check_batch - 1));
                    end
                    closed_checks++;
                end else if (cycle == end_beat_cycle + 2 && open_flushes == 0) begin
                    if (!edge_ready) begin
                        fail($sformatf("edge_ready 0 in the second cycle after the end beat of batch %0d",
                                       check_batch - 1));
                    end
                    reopen_checks++;
                end
            end
            if (end_beat_cycle >= 0 && cycle == end_beat_cycle + 2) begin
                end_beat_cycle = -1;
            end

            // Edge stream transfer
            if (edge_transfer) begin
                entry = beat_memory[drive_beat];
                batch = batch_of_beat(drive_beat);
                if (drive_beat >= beat_total || edge_data != entry[511:0]) begin
                    fail("edge beat accepted that the driver did not offer");
                end
                if (entry[511:508] == TYPE_EDGE) begin
                    if (open_flushes > 0) begin
                        fail($sformatf("EDGE beat %0d accepted before the end beat of batch %0d",
                                       drive_beat, check_batch));
                    end
                    if (first_edge_cycle[batch] < 0) begin
                        first_edge_cycle[batch] = cycle;
                    end
                end
                if (entry[511:508] == TYPE_FLUSH) begin
                    open_flushes++;
                    flush_cycle[batch] = cycle;
                end
                accept_cycle[drive_beat] = cycle;
                accept_time[drive_beat] = $realtime;
                trigger_on_accept(drive_beat, batch);
                drive_beat++;
                if (drive_beat < beat_total) begin
                    entry = beat_memory[drive_beat];
                    drive_gap = int'(entry[527:512]) + random_gap(batch_of_beat(drive_beat));
                end
                last_progress = cycle;
            end

            // Writeback transfer
            if (wb_transfer) begin
                trigger_on_writeback();
                check_wb_beat(wb_data);
                last_progress = cycle;
            end
        end

        // Core reset has taken hold: restart the oldest unfinished batch
        if (core_samples > RESET_DELAY && !core_pin_history[RESET_DELAY]) begin
            if (!in_abort) begin
                in_abort = 1'b1;
                wb_pending = 1'b0;
                open_flushes = 0;
                for (int tile = 0; tile < TILES; tile++) begin
                    received[tile] = 0;
                end
                if (check_batch < batch_total) begin
                    drive_beat = batch_first(check_batch);
                    batch_records[check_batch] = 0;
                    first_record_cycle[check_batch] = -1;
                    first_edge_cycle[check_batch] = -1;
                end else begin
                    drive_beat = beat_total;
                end
                drive_gap = 0;
            end
        end else if (in_abort && core_pin_history[RESET_DELAY]) begin
            in_abort = 1'b0;
            if (core_samples > 8) begin
                $display("core reset ends at cycle %0d: edge beat offered %0d, accepted %0d",
                         cycle, edge_valid, edge_transfer);
            end

            // First cycle after the reset ends
            if (edge_valid && !edge_transfer) begin
                fail("edge beat offered in the first cycle after the core reset was not accepted");
            end
            last_progress = cycle;
        end

        trigger_on_cycle();

        // Reset pin
        if (core_low_left > 0 && !core_rst_n) begin
            core_low_left--;
        end
        core_pin_next = core_low_left == 0;

        // Next beat offer
        if (core_samples >= 2 && drive_beat < beat_total && drive_gap == 0) begin
            edge_valid_next = 1'b1;
            entry = beat_memory[drive_beat];
            edge_data_next = entry[511:0];
        end else begin
            edge_valid_next = 1'b0;
            edge_data_next = {16{$urandom()}};
            if (drive_gap > 0 && !in_abort) begin
                drive_gap--;
            end
        end

        wb_ready_next = next_wb_ready();

        // Watchdogs
        if (cycle >= MAX_CYCLES) begin
            $display("BENCH FAIL watchdog: %0d cycles, batch %0d of %0d", cycle, check_batch,
                     batch_total);
            $finish;
        end
        if (cycle - last_progress > STALL_LIMIT) begin
            $display("BENCH FAIL watchdog: no transfer for %0d cycles, batch %0d of %0d, beat %0d",
                     STALL_LIMIT, check_batch, batch_total, drive_beat);
            $finish;
        end

        // Done when every batch ended and the port stayed quiet
        if (check_batch >= batch_total && core_low_left == 0 && fabric_request == 0
                && !in_abort && finish_wait < 0) begin
            finish_wait = 40;
        end
        if (finish_wait > 0) begin
            finish_wait--;
        end else if (finish_wait == 0) begin
            report_figures();
            $display("stream closed after %0d end beats, reopened after %0d", closed_checks,
                     reopen_checks);
            if (error_count == 0 && fabric_checks > 0 && reopen_checks > 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL %0d errors, %0d pass-through checks, %0d reopening checks",
                         error_count, fabric_checks, reopen_checks);
            end
            $finish;
        end
    end

    // ==================================================================
    // Figures
    // ==================================================================

    // Intake from the first edge, or from the previous end beat if a beat waited for it
    function automatic real intake_rate(int batch);
        int start;
        int cycles;
        start = first_edge_cycle[batch];
        if (batch > 0 && end_cycle[batch - 1] > start) begin
            start = end_cycle[batch - 1];
        end
        cycles = flush_cycle[batch] - start;
        if (cycles <= 0) begin
            return 0.0;
        end
        return real'(batch_edges(batch)) / real'(cycles);
    endfunction

    function automatic real writeback_rate(int batch);
        int cycles;
        cycles = last_record_cycle[batch] - first_record_cycle[batch] + 1;
        if (cycles <= 0) begin
            return 0.0;
        end
        return real'(batch_records[batch]) / real'(cycles);
    endfunction

    // Steady window: edge beats 16 to 112 of the peak batch
    localparam int STEADY_FIRST = 16;
    localparam int STEADY_LAST  = 112;

    function automatic real steady_rate(int batch);
        int first_beat;
        int last_beat;
        int edges;
        logic [527:0] entry;

        first_beat = batch_first(batch) + STEADY_FIRST;
        last_beat = batch_first(batch) + STEADY_LAST;
        edges = 0;
        for (int beat = first_beat + 1; beat <= last_beat; beat++) begin
            entry = beat_memory[beat];
            edges += $countones(entry[431:416]);
        end
        return real'(edges) / real'(accept_cycle[last_beat] - accept_cycle[first_beat]);
    endfunction

    function automatic int flush_to_record(int batch);
        return first_record_cycle[batch] - flush_cycle[batch];
    endfunction

    function automatic void report_figures();
        int extra;

        case (test_name)
            "peak": begin
                $display("FIGURE edges_per_cycle %0.3f", steady_rate(0));
                $display("FIGURE batch_edges_per_cycle %0.3f",
                         real'(batch_edges(0)) / real'(end_cycle[0] - first_edge_cycle[0]));
                $display("FIGURE intake_edges_per_cycle %0.3f", intake_rate(0));
                $display("FIGURE batch_cycles %0d", end_cycle[0] - first_edge_cycle[0]);
                $display("FIGURE flush_to_first_record_cycles %0d", flush_to_record(0));
                $display("FIGURE writeback_records_per_cycle %0.3f", writeback_rate(0));
                $display("FIGURE steady_start_ns %0.3f", accept_time[STEADY_FIRST]);
                $display("FIGURE steady_end_ns %0.3f", accept_time[STEADY_LAST]);
            end
            "random_beats": begin
                $display("FIGURE random_beats_edges_per_cycle %0.3f", intake_rate(0));
                $display("FIGURE random_keys_edges_per_cycle %0.3f", intake_rate(1));
            end
            "middle_pass": begin
                // Batch 1 has no middle pass, so its latency is taken off
                extra = flush_to_record(0) - flush_to_record(1);
                $display("FIGURE middle_pass_records_per_cycle %0.3f",
                         extra > 0 ? real'(batch_records[0]) / real'(extra) : 0.0);
                extra = flush_to_record(2) - flush_to_record(1);
                $display("FIGURE forecast_off_middle_pass_records_per_cycle %0.3f",
                         extra > 0 ? real'(batch_records[0]) / real'(extra) : 0.0);
                $display("FIGURE last_pass_records_per_cycle %0.3f", writeback_rate(0));
                $display("FIGURE forecast_off_last_pass_records_per_cycle %0.3f",
                         writeback_rate(2));
            end
            "order": begin
                $display("FIGURE dual_last_pass_records_per_cycle %0.3f", writeback_rate(0));
                $display("FIGURE single_last_pass_records_per_cycle %0.3f", writeback_rate(1));
            end
            "forecast": begin
                // Last batch: two runs whose keys share the upper byte
                $display("FIGURE shared_byte_last_pass_records_per_cycle %0.3f",
                         steady_least[batch_total - 1]);
            end
            default: ;
        endcase
        $display("FIGURE cycles %0d", cycle);
    endfunction

    // ==================================================================
    // Fabric side: pass-through stimulus, reset and check
    // ==================================================================

    logic         fabric_pin_next = 1'b0;
    logic [135:0] fbus_l_next = '0;
    logic [135:0] fbus_r_next = '0;
    logic [RESET_DELAY:0] fabric_pin_history = '0;
    logic [135:0] left_stage  [4];
    logic [135:0] right_stage [4];
    logic         stages_known = 1'b0;
    int           fabric_samples = 0;
    int           fabric_low_left = 20;
    int           fabric_checks = 0;

    initial begin
        fabric_rst_n = 1'b0;
        fbus_l_in = '0;
        fbus_r_in = '0;
        for (int stage = 0; stage < 4; stage++) begin
            left_stage[stage] = '0;
            right_stage[stage] = '0;
        end
    end

    always @(negedge fabric_clk) begin
        fabric_rst_n <= fabric_pin_next;
        fbus_l_in <= fbus_l_next;
        fbus_r_in <= fbus_r_next;
    end

    always @(posedge fabric_clk) begin
        fabric_samples++;
        fabric_pin_history = {fabric_pin_history[RESET_DELAY-1:0], fabric_rst_n};

        // Every output bit in every cycle once the first reset has cleared the stages
        if (stages_known) begin
            if (fbus_l_out != left_stage[3] || fbus_r_out != right_stage[3]) begin
                fail($sformatf("pass-through: expected l %h r %h, got l %h r %h",
                               left_stage[3], right_stage[3], fbus_l_out, fbus_r_out));
            end
            fabric_checks++;
        end

        // Four registers, cleared while the pipelined reset is asserted
        if (fabric_samples > RESET_DELAY && !fabric_pin_history[RESET_DELAY]) begin
            for (int stage = 0; stage < 4; stage++) begin
                left_stage[stage] = '0;
                right_stage[stage] = '0;
            end
            stages_known = 1'b1;
        end else begin
            for (int stage = 3; stage > 0; stage--) begin
                left_stage[stage] = left_stage[stage - 1];
                right_stage[stage] = right_stage[stage - 1];
            end
            left_stage[0] = fbus_l_in;
            right_stage[0] = fbus_r_in;
        end

        // Reset pin
        if (fabric_request > 0 && fabric_low_left == 0) begin
            fabric_low_left = fabric_request;
            fabric_request = 0;
        end
        if (fabric_low_left > 0 && !fabric_rst_n) begin
            fabric_low_left--;
        end
        fabric_pin_next = fabric_low_left == 0;

        // Random bus traffic every fabric cycle
        fbus_l_next = 136'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
        fbus_r_next = 136'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
    end

endmodule

