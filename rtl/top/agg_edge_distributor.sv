// ----------------------------------------------------------------------
// agg_edge_distributor.sv  Shared beat buffer and tile row stages
// ----------------------------------------------------------------------

module agg_edge_distributor #(
    parameter int DEPTH = 2
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         port_reset,
    input  logic         scan_en,

    // Edge stream
    input  logic         edge_valid,
    output logic         edge_ready,
    input  logic [511:0] edge_data,
    output logic         edge_flush,
    input  logic         stream_closed,
    input  logic         open_next,

    // Decoder
    output logic         head_valid,
    output logic [3:0]   head_type,
    output logic [7:0]   head_address,
    output logic [15:0]  head_write,
    input  logic         head_pop,
    output logic         stage_ready,
    input  logic         beat_load,
    input  logic         beat_flush,
    input  logic [127:0] bound,

    // Tile ingress
    output logic [7:0]   ing_valid,
    input  logic [7:0]   ing_ready,
    output logic [15:0]  ing_count,
    output logic [7:0]   ing_flush,
    output logic [895:0] ing_data
);

    localparam int ITEMS   = 17;
    localparam int POINTER = (DEPTH > 1) ? $clog2(DEPTH) : 1;

    localparam logic [3:0] TYPE_FLUSH = 4'h2;

    // ==================================================================
    // Head register
    // ==================================================================

    // edge_ready comes from flops. It is set only when the head register
    // is empty next cycle or is sure to leave then, which needs a free beat
    // entry and a decoder that takes every packet type. The case of an
    // entry emptied by this cycle's takes has a flop per entry, so that
    // the entry choice stays off the end of the take path.
    logic             ready_q;
    logic [DEPTH-1:0] ready_entry;
    logic             accept;
    logic             head_clk;
    logic [435:0]     head_data;
    logic             entry_free_next;
    logic [DEPTH-1:0] entry_empty_next;

    assign edge_ready = (ready_q | (|ready_entry)) & ~stream_closed & ~port_reset;
    assign accept     = edge_valid & edge_ready;
    assign edge_flush = accept & (edge_data[511:508] == TYPE_FLUSH);

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
        end else begin
            head_valid <= accept | (head_valid & ~head_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            ready_q     <= 1'b1;
            ready_entry <= '0;
        end else begin
            ready_q     <= ~(accept | (head_valid & ~head_pop)) | (entry_free_next & open_next);
            ready_entry <= entry_empty_next & {DEPTH{open_next}};
        end
    end

    agg_clock_gate u_head_gate (
        .clk     (clk),
        .enable  (accept),
        .reset   (reset),
        .scan_en (scan_en),
        .gclk    (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head_data <= {edge_data[511:508], edge_data[431:0]};
    end

    // Packet bits outside every field
    logic unused_edge_bits;

    assign unused_edge_bits = ^edge_data[507:432];

    assign head_type    = head_data[435:432];
    assign head_address = head_data[7:0];
    assign head_write   = head_data[47:32];

    // ==================================================================
    // Slot decode
    // ==================================================================

    // The live bounds never fall from tile to tile, so a slot belongs to
    // tile t when it lies above bound t-1 and not above bound t.
    logic [15:0] share [8];

    // Written as a carry chain, which maps smaller than the adder form
    function automatic logic above(logic [15:0] value, logic [15:0] limit);
        logic greater;

        greater = 1'b0;
        for (int b = 0; b < 16; b++) begin
            greater = (value[b] & ~limit[b]) | (~(value[b] ^ limit[b]) & greater);
        end
        return greater;
    endfunction

    always_comb begin
        logic [8:0] beyond;
        logic       present;

        for (int i = 0; i < 16; i++) begin
            present   = head_data[416+i] & ~beat_flush;
            beyond[0] = 1'b1;
            for (int t = 0; t < 8; t++) begin
                beyond[t+1] = above(head_data[24*i+8 +: 16], bound[16*t +: 16]);
            end
            for (int t = 0; t < 8; t++) begin
                share[t][i] = present & beyond[t] & ~beyond[t+1];
            end
        end
    end

    // ==================================================================
    // Beat buffer
    // ==================================================================

    // Item 16 of an entry is the flush marker, ordered behind the slots
    logic [DEPTH-1:0]   entry_valid;
    logic [ITEMS-1:0]   pending [DEPTH][8];
    logic [ITEMS-1:0]   taken [DEPTH][8];
    logic [383:0]       entry_slot [DEPTH];
    logic [31:0]        entry_feature [DEPTH];
    logic [POINTER-1:0] read_pointer;
    logic [POINTER-1:0] write_pointer;

    logic               full;
    logic               allocate;
    logic               retire;

    // An EDGE beat without a slot for any tile retires in the next cycle
    assign allocate = beat_load;

    // The oldest entry retires once its registered share masks are empty,
    // one cycle after its last item leaves. This keeps the takes of the
    // cycle off the path to the decode stage and the entry clock gates.
    logic [DEPTH-1:0] entry_busy;

    always_comb begin
        for (int e = 0; e < DEPTH; e++) begin
            entry_busy[e] = 1'b0;
            for (int t = 0; t < 8; t++) begin
                entry_busy[e] = entry_busy[e] | (|pending[e][t]);
            end
        end
    end

    assign full        = &entry_valid;
    assign retire      = entry_valid[read_pointer] & ~entry_busy[read_pointer];
    assign stage_ready = ~full | retire;

    // The head register can leave next cycle when an entry is free then, or
    // when next cycle's oldest entry is emptied by this cycle's takes. A
    // beat written this cycle counts as busy.
    logic [DEPTH-1:0] entry_left;
    logic [7:0]       tile_left [DEPTH];

    always_comb begin
        for (int e = 0; e < DEPTH; e++) begin
            entry_left[e] = |tile_left[e];
        end
    end

    always_comb begin
        logic [DEPTH-1:0]   valid_next;
        logic [POINTER-1:0] oldest_next;

        valid_next  = entry_valid;
        oldest_next = read_pointer;
        if (retire) begin
            valid_next[read_pointer] = 1'b0;
            oldest_next = (32'(read_pointer) == DEPTH - 1) ? '0 : read_pointer + POINTER'(1);
        end
        if (allocate) begin
            valid_next[write_pointer] = 1'b1;
        end
        entry_free_next = ~(&valid_next);
        for (int e = 0; e < DEPTH; e++) begin
            entry_empty_next[e] = ~entry_left[e] & (oldest_next == POINTER'(e))
                                & ~(allocate & (write_pointer == POINTER'(e)));
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            entry_valid   <= '0;
            read_pointer  <= '0;
            write_pointer <= '0;
            for (int e = 0; e < DEPTH; e++) begin
                for (int t = 0; t < 8; t++) begin
                    pending[e][t] <= '0;
                end
            end
        end else begin
            for (int e = 0; e < DEPTH; e++) begin
                for (int t = 0; t < 8; t++) begin
                    pending[e][t] <= pending[e][t] & ~taken[e][t];
                end
            end

            if (retire) begin
                entry_valid[read_pointer] <= 1'b0;
                read_pointer <= (32'(read_pointer) == DEPTH - 1) ? '0 : read_pointer + POINTER'(1);
            end

            if (allocate) begin
                entry_valid[write_pointer] <= 1'b1;
                write_pointer <= (32'(write_pointer) == DEPTH - 1) ? '0 : write_pointer + POINTER'(1);
                for (int t = 0; t < 8; t++) begin
                    pending[write_pointer][t] <= {beat_flush, share[t]};
                end
            end
        end
    end

    // An entry payload loads from every held beat while the entry is free
    // or retiring, which covers each allocation without waiting for the
    // decode stage. A load that is not an allocation is never read.
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic entry_clk;
        logic entry_open;

        assign entry_open = ~entry_valid[e] | ((read_pointer == POINTER'(e)) & ~entry_busy[e]);

        agg_clock_gate u_gate (
            .clk     (clk),
            .enable  (head_valid & entry_open),
            .reset   (reset),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        logic [383:0] slot;
        logic [31:0]  feature;

        always_ff @(posedge entry_clk) begin
            slot    <= head_data[383:0];
            feature <= head_data[415:384];
        end

        assign entry_slot[e]    = slot;
        assign entry_feature[e] = feature;
    end

    // ==================================================================
    // Tile share selection and row stages
    // ==================================================================

    // Entry j is older than entry e when it is fewer steps from the read pointer
    logic [DEPTH-1:0] older [DEPTH];

    always_comb begin
        int age_e;
        int age_j;

        for (int e = 0; e < DEPTH; e++) begin
            age_e = e - 32'(read_pointer);
            if (age_e < 0) begin
                age_e = age_e + DEPTH;
            end
            for (int j = 0; j < DEPTH; j++) begin
                age_j = j - 32'(read_pointer);
                if (age_j < 0) begin
                    age_j = age_j + DEPTH;
                end
                older[e][j] = (age_j < age_e);
            end
        end
    end

    // Lowest and second lowest item of a share mask, as a parallel prefix
    // of "one below" and "two below" rather than a borrow chain
    function automatic logic [2*ITEMS+2:0] lowest_two(logic [ITEMS-1:0] items);
        logic [ITEMS-1:0] one;
        logic [ITEMS-1:0] two;
        logic [ITEMS-1:0] one_step;
        logic [ITEMS-1:0] two_step;
        logic [ITEMS-1:0] first;
        logic [ITEMS-1:0] second;
        logic             three;

        one = items;
        two = '0;
        for (int span = 1; span < ITEMS; span = 2 * span) begin
            one_step = one;
            two_step = two;
            for (int i = span; i < ITEMS; i++) begin
                two_step[i] = two[i] | two[i-span] | (one[i] & one[i-span]);
                one_step[i] = one[i] | one[i-span];
            end
            one = one_step;
            two = two_step;
        end

        first[0]  = items[0];
        second[0] = 1'b0;
        three     = 1'b0;
        for (int i = 1; i < ITEMS; i++) begin
            first[i]  = items[i] & ~one[i-1];
            second[i] = items[i] & one[i-1] & ~two[i-1];
            three     = three | (items[i] & two[i-1]);
        end
        return {three, one[ITEMS-1], two[ITEMS-1], second, first};
    endfunction

    for (genvar t = 0; t < 8; t++) begin : g_tile
        logic [ITEMS-1:0] first_item [DEPTH];
        logic [ITEMS-1:0] second_item [DEPTH];
        logic [ITEMS-1:0] data_item [DEPTH];
        logic [DEPTH-1:0] has_one;
        logic [DEPTH-1:0] has_two;
        logic [DEPTH-1:0] has_three;
        logic [DEPTH-1:0] earlier_one;
        logic [DEPTH-1:0] earlier_two;
        logic [DEPTH-1:0] first_entry;
        logic [DEPTH-1:0] second_entry;
        logic [DEPTH-1:0] data_entry;

        logic             first_any;
        logic             second_any;
        logic             first_edge;
        logic             first_flush;
        logic             second_edge;
        logic             second_flush;
        logic [55:0]      first_data;
        logic [55:0]      second_data;

        logic             take_first;
        logic             take_second;

        logic             row_valid;
        logic             row_half;
        logic [1:0]       row_count;
        logic             row_flush;
        logic [55:0]      row_edge0;
        logic [55:0]      row_edge1;
        logic             row_free;

        // First and second pending items, each entry on its own and then
        // placed behind the items of older entries. A FLUSH entry holds
        // item 16 alone and an EDGE entry never holds it, so the flush
        // marker can only be the lowest item of its entry.
        always_comb begin
            logic [ITEMS-1:0] lowest [DEPTH];
            logic [ITEMS-1:0] next [DEPTH];
            logic [DEPTH-1:0] flush_only;
            logic             ahead_one;
            logic             ahead_two;

            for (int e = 0; e < DEPTH; e++) begin
                {has_three[e], has_one[e], has_two[e], next[e], lowest[e]} = lowest_two(pending[e][t]);
                flush_only[e] = pending[e][t][16];
            end

            first_any    = 1'b0;
            second_any   = 1'b0;
            first_flush  = 1'b0;
            second_flush = 1'b0;
            for (int e = 0; e < DEPTH; e++) begin
                ahead_one = |(older[e] & has_one);
                ahead_two = |(older[e] & has_two);
                for (int j = 0; j < DEPTH; j++) begin
                    for (int k = 0; k < DEPTH; k++) begin
                        ahead_two = ahead_two | (older[e][j] & older[e][k] & (j != k) & has_one[j] & has_one[k]);
                    end
                end

                earlier_one[e] = ahead_one;
                earlier_two[e] = ahead_two;

                first_item[e]  = {ITEMS{~ahead_one}} & lowest[e];
                second_item[e] = ({ITEMS{~ahead_one}} & next[e])
                               | ({ITEMS{ahead_one & ~ahead_two}} & lowest[e]);

                // A parked half pair takes the first item as its partner
                data_item[e] = ({ITEMS{~row_half & ~ahead_one}} & next[e])
                             | ({ITEMS{row_half ? ~ahead_one : (ahead_one & ~ahead_two)}} & lowest[e]);

                // Flags from the share masks alone, off the item selection
                first_entry[e]  = ~ahead_one & has_one[e];
                second_entry[e] = (~ahead_one & has_two[e]) | (ahead_one & ~ahead_two & has_one[e]);
                data_entry[e]   = row_half ? first_entry[e] : second_entry[e];

                first_any    = first_any | has_one[e];
                second_any   = second_any | second_entry[e];
                first_flush  = first_flush | (~ahead_one & flush_only[e]);
                second_flush = second_flush | (ahead_one & ~ahead_two & flush_only[e]);
            end
        end

        // Edge data, one-hot AND-OR over every slot of every entry
        always_comb begin
            logic [23:0] first_slot;
            logic [23:0] second_slot;
            logic [31:0] first_feature;
            logic [31:0] second_feature;

            first_slot     = '0;
            second_slot    = '0;
            first_feature  = '0;
            second_feature = '0;
            for (int e = 0; e < DEPTH; e++) begin
                for (int i = 0; i < 16; i++) begin
                    first_slot  = first_slot | ({24{first_item[e][i]}} & entry_slot[e][24*i +: 24]);
                    second_slot = second_slot | ({24{data_item[e][i]}} & entry_slot[e][24*i +: 24]);
                end
                first_feature  = first_feature | ({32{first_entry[e]}} & entry_feature[e]);
                second_feature = second_feature | ({32{data_entry[e]}} & entry_feature[e]);
            end
            first_data  = {first_slot, first_feature};
            second_data = {second_slot, second_feature};
        end

        assign first_edge  = first_any & ~first_flush;
        assign second_edge = second_any & ~second_flush;

        // Row stage control
        //
        // A lone edge with nothing behind it waits for its partner, except
        // when the buffer is full. It is then parked in the row stage as a
        // half pair, so that the entry can retire and the next beat enter.
        assign row_free = ~row_valid | ing_ready[t];

        always_comb begin
            take_first  = 1'b0;
            take_second = 1'b0;
            if (row_half) begin
                take_first = first_edge;
            end else if (row_free) begin
                take_first  = first_flush | first_edge & (second_edge | second_flush | full);
                take_second = first_edge & second_edge;
            end
        end

        always_comb begin
            for (int e = 0; e < DEPTH; e++) begin
                taken[e][t] = ({ITEMS{take_first}} & first_item[e]) | ({ITEMS{take_second}} & second_item[e]);
            end
        end

        // Items left in each entry after this cycle, from the item counts
        // and the take flags rather than through the taken masks
        always_comb begin
            for (int e = 0; e < DEPTH; e++) begin
                tile_left[e][t] = has_three[e]
                                | (earlier_two[e] & has_one[e])
                                | (earlier_one[e] & ~earlier_two[e] & (has_two[e] | (has_one[e] & ~take_second)))
                                | (~earlier_one[e] & has_one[e] & (~take_first | (has_two[e] & ~take_second)));
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                row_valid <= 1'b0;
                row_half  <= 1'b0;
                row_count <= '0;
                row_flush <= 1'b0;
            end else if (row_half) begin
                if (first_edge | first_flush) begin
                    row_valid <= 1'b1;
                    row_half  <= 1'b0;
                    row_count <= first_edge ? 2'd2 : 2'd1;
                end
            end else if (row_free) begin
                row_valid <= take_first & ~(first_edge & ~second_edge & ~second_flush);
                row_half  <= first_edge & ~second_edge & ~second_flush & full;
                row_count <= first_flush ? 2'd0 : (second_edge ? 2'd2 : 2'd1);
                row_flush <= first_flush;
            end
        end

        // Row data
        //
        // The edge registers load whenever the row is free and the tile has
        // an item, whether or not the item is taken. An edge register that
        // is not loaded with a taken edge is never sent, and this keeps the
        // item selection off the clock gate enables.
        logic edge0_clk;
        logic edge1_clk;

        agg_clock_gate u_edge0_gate (
            .clk     (clk),
            .enable  (row_free & ~row_half & first_any),
            .reset   (reset),
            .scan_en (scan_en),
            .gclk    (edge0_clk)
        );

        agg_clock_gate u_edge1_gate (
            .clk     (clk),
            .enable  (row_free & first_any),
            .reset   (reset),
            .scan_en (scan_en),
            .gclk    (edge1_clk)
        );

        always_ff @(posedge edge0_clk) begin
            row_edge0 <= first_data;
        end

        always_ff @(posedge edge1_clk) begin
            row_edge1 <= second_data;
        end

        assign ing_valid[t]           = row_valid & ~port_reset;
        assign ing_count[2*t +: 2]    = row_count;
        assign ing_flush[t]           = row_flush;
        assign ing_data[112*t +: 112] = {row_edge1, row_edge0};
    end

endmodule
