`timescale 1ns/1ps

// SAIF of the design under test from a given time, 17,000 ns unless told, to the end of the run
module frames_dump;

  string   saif_path;
  real     from_ns;
  bit      dumping;
  realtime opened;

  initial begin
    if (!$value$plusargs("frames_saif=%s", saif_path)) begin
      $display("frames_dump: no +frames_saif=FILE, nothing dumped");
    end else begin
      if (!$value$plusargs("frames_from_ns=%f", from_ns))
        from_ns = 17000.0;
      #(from_ns * 1ns);
      $dumpfile(saif_path);
      $dumpvars(0, alwar_scc_tb.dut);
      opened = $realtime;
      dumping = 1'b1;
      $display("frames_dump: %s opened at %0.3f ns", saif_path, opened);
    end
  end

  // Bounds of the window
  // The simulator's SAIF counts time from zero, not from the $dumpvars, so
  // we print both ends for the power script, which moves the origin.
  final begin
    if (dumping)
      $display("frames_dump: window %0.3f to %0.3f ns", opened, $realtime);
  end

endmodule

bind alwar_scc_tb frames_dump u_frames_dump();
