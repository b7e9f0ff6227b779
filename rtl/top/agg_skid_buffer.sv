// ----------------------------------------------------------------------
// agg_skid_buffer.sv     Two-entry skid buffer, ready from a flop
// ----------------------------------------------------------------------

module agg_skid_buffer #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             port_reset,
    input  logic             scan_en,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             main_valid;
    logic [WIDTH-1:0] main_data;
    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;

    logic             accept;
    logic             pop;
    logic             main_load;
    logic             spare_load;
    logic             main_clk;
    logic             spare_clk;

    // Handshake
    assign in_ready  = ~spare_valid & ~port_reset;
    assign out_valid = main_valid & ~port_reset;
    assign out_data  = main_data;

    assign accept     = in_valid & in_ready;
    assign pop        = out_valid & out_ready;
    assign main_load  = (~main_valid | pop) & (spare_valid | accept);
    assign spare_load = accept & main_valid & ~pop;

    // Valid flags
    always_ff @(posedge clk) begin
        if (reset) begin
            main_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            main_valid  <= main_load | (main_valid & ~pop);
            spare_valid <= spare_load | (spare_valid & ~main_load);
        end
    end

    // Data registers
    agg_clock_gate u_main_gate (
        .clk     (clk),
        .enable  (main_load),
        .reset   (reset),
        .scan_en (scan_en),
        .gclk    (main_clk)
    );

    agg_clock_gate u_spare_gate (
        .clk     (clk),
        .enable  (spare_load),
        .reset   (reset),
        .scan_en (scan_en),
        .gclk    (spare_clk)
    );

    always_ff @(posedge main_clk) begin
        main_data <= spare_valid ? spare_data : in_data;
    end

    always_ff @(posedge spare_clk) begin
        spare_data <= in_data;
    end

endmodule
