// ======================================================================
// handoff_cells.v     Sequential cell models for the activity run
// ======================================================================

// The kit's models of these cells are built on UDP tables, which the
// simulator of the activity run does not read, so it takes these.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input      D, SE, SI, CLK;

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input      D, SE, SI, CLK;

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input      D, SE, SI, CLK;

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input      D, SE, SI, CLK;

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end
endmodule

// Latch open while the clock is low
module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    enabled;

    always_latch begin
        if (!CLK) begin
            enabled = ENA | SE;
        end
    end

    assign GCLK = CLK & enabled;
endmodule
