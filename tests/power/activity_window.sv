`timescale 1ns/1ps

module activity_window;

    tusker_pcc_tb bench ();

    real from_ns;
    real to_ns;
    string saif_file;

    // The simulator's SAIF counts toggles and high time from the moment
    // tracing starts, but its DURATION and T0 run from time 0. The window
    // length is therefore taken from the plusargs, not from the file.
    initial begin
        if ($value$plusargs("activity_from_ns=%f", from_ns)) begin
            if (!$value$plusargs("activity_to_ns=%f", to_ns) || to_ns <= from_ns) begin
                $display("ACTIVITY FAIL window end missing or not after its start");
                $finish;
            end
            if (!$value$plusargs("activity_saif=%s", saif_file)) begin
                saif_file = "activity.saif";
            end
            #(from_ns);
            $dumpfile(saif_file);
            $dumpvars(0, bench.dut);
            $display("ACTIVITY from_ns %0.1f", $realtime);
            #(to_ns - from_ns);
            $display("ACTIVITY to_ns %0.1f", $realtime);
            $finish;
        end
    end

endmodule
