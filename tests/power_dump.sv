// ============================================================================
// power_dump.sv    Activity dumps of the chip over sample instants
// ============================================================================

// Windows run between the instant numbers given in +dump_instants (such as
// 123,132,138), which the bench's host counts from 0 at the first sample
// instant of a real-time case run. Window n is written to PREFIX_n.vcd.
module power_dump;

    string prefix;
    string list;
    int    bounds [$];

    initial begin : dump_windows
        int      first;
        real     open_ns;
        real     close_ns;
        integer  file;
        string   name;

        if (!$value$plusargs("dump_instants=%s", list) || !$value$plusargs("dump_prefix=%s", prefix))
            disable dump_windows;

        first = 0;
        for (int i = 0; i <= list.len(); i++)
            if (i == list.len() || list[i] == ",") begin
                bounds.push_back(list.substr(first, i - 1).atoi());
                first = i + 1;
            end

        for (int n = 1; n < bounds.size(); n++) begin
            name = $sformatf("%s_%0d.vcd", prefix, n);
            wait (camden_tb.instants_sent > bounds[n - 1]);
            $dumpfile(name);
            $dumpvars;
            open_ns = $realtime;

            // $dumpoff has no effect in Verilator, so the dump is closed by the
            // model's own call, and the next $dumpvars opens a new file.
            // Changes in the closing step are not written, so the end time is
            // added to give the reader the whole window.
            wait (camden_tb.instants_sent > bounds[n]);
            $c("vlSymsp->_traceDumpClose();");
            close_ns = $realtime;
            file = $fopen(name, "a");
            $fdisplay(file, "#%0d", longint'(close_ns * 1000.0));
            $fclose(file);
            $display("power_dump: window %0d, instants %0d to %0d, %0.3f to %0.3f ns, %s",
                     n, bounds[n - 1], bounds[n] - 1, open_ns, close_ns, name);
        end
    end

endmodule

bind camden_tb power_dump u_power_dump ();
