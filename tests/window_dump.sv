// ============================================================================
// window_dump.sv    Activity dump of the chip between two times
// ============================================================================

// The dump opens at +dump_from_ns and closes at +dump_to_ns, both in ns with
// up to three decimals, and is written to +dump_file.
module window_dump;

    real   open_ns;
    real   close_ns;
    string name;

    initial begin : dump_window
        integer file;

        if (!$value$plusargs("dump_from_ns=%f", open_ns) || !$value$plusargs("dump_to_ns=%f", close_ns)
            || !$value$plusargs("dump_file=%s", name))
            disable dump_window;

        #(open_ns - $realtime);
        $dumpfile(name);
        $dumpvars;

        // $dumpoff has no effect in Verilator, so the model's own call closes
        // the dump. Changes in the closing step are not written, so the end
        // time is added to give the reader the whole window.
        #(close_ns - $realtime);
        $c("vlSymsp->_traceDumpClose();");
        file = $fopen(name, "a");
        $fdisplay(file, "#%0d", longint'(close_ns * 1000.0));
        $fclose(file);
        $display("window_dump: %0.3f to %0.3f ns, %s", open_ns, $realtime, name);
    end

endmodule

bind camden_tb window_dump u_window_dump ();
