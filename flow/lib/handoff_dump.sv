// ======================================================================
// handoff_dump.sv     Bench with its activity dumped to a file
// ======================================================================

// The bench writes no files, so this top holds it and opens the dump.

module handoff_dump;

    agg_cluster_tb bench ();

    string path;

    initial begin
        if (!$value$plusargs("dump=%s", path)) begin
            $display("BENCH FAIL no +dump= file given");
            $finish;
        end
        $dumpfile(path);
        $dumpvars(0, bench.dut);
    end

endmodule
