// ======================================================================
// handoff_dump.sv     Bench with its activity dumped to a file
// ======================================================================

// The bench writes no files, so this top holds it and opens the dump.

module handoff_dump;

    agg_cluster_tb bench ();

    string path;
    real   until_ns;

    initial begin
        if ($value$plusargs("dump=%s", path)) begin
            $dumpfile(path);
            $dumpvars(0, bench.dut);
        end
    end

    // The simulator's SAIF ignores $dumpoff and counts from time 0 to the
    // end of the run, so a window is taken as the difference of two runs
    // stopped here at its two ends.
    initial begin
        if ($value$plusargs("dump_until_ns=%f", until_ns)) begin
            #(until_ns);
            $display("dump stopped at %0.3f ns", $realtime);
            $finish;
        end
    end

endmodule
