// ======================================================================
// reset_x_tb.sv       Control outputs through reset from unknown state
// ======================================================================

`timescale 1ns/1ps

module reset_x_tb;

    parameter int RESET_CYCLES = 16;
    parameter int IDLE_CYCLES  = 50;
    parameter int FIRST_CYCLE  = 2;

    reg core_clk     = 1'b0;
    reg fabric_clk   = 1'b0;
    reg core_rst_n   = 1'b0;
    reg fabric_rst_n = 1'b0;

    always #0.4715 core_clk   = ~core_clk;
    always #0.4165 fabric_clk = ~fabric_clk;

    // Idle inputs
`ifdef CLUSTER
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
        .edge_valid   (1'b0),
        .edge_ready   (edge_ready),
        .edge_data    (512'b0),
        .wb_valid     (wb_valid),
        .wb_ready     (1'b1),
        .wb_data      (wb_data),
        .fbus_l_in    (136'b0),
        .fbus_r_in    (136'b0),
        .fbus_l_out   (fbus_l_out),
        .fbus_r_out   (fbus_r_out),
        .scan_en      (1'b0),
        .scan_in      (44'b0),
        .scan_out     (scan_out)
    );
`else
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

    // Fabric reset
    initial begin
        repeat (RESET_CYCLES) @(posedge fabric_clk);
        #0.1 fabric_rst_n = 1'b1;
    end

    // Core reset and sampling
    int cycle;

    initial begin
        for (cycle = 1; cycle <= RESET_CYCLES + IDLE_CYCLES; cycle++) begin
            @(posedge core_clk);
            #0.1;
            if (cycle == RESET_CYCLES) core_rst_n = 1'b1;

            // Outputs settle within the cycle, so they are read just before the next edge.
            #0.3;
            if (cycle >= FIRST_CYCLE) begin
`ifdef CLUSTER
                $display("value %0d edge_ready %b", cycle, edge_ready);
                $display("value %0d wb_valid %b",   cycle, wb_valid);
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
        end
        $display("finished %0d", cycle - 1);
        $finish;
    end

endmodule
