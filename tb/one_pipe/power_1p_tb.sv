// Bench of the one-pipe blit engine, stopped at the end of an activity window
`timescale 1ns/1ps
module power_1p_tb;

  blit_engine_1p_tb bench ();

  // Window end
  // The simulator records activity from the window's start to the end of
  // the run, so the run ends here and the bench gives no verdict. Its
  // verdict comes from a full run with the same seed.
  longint window_end_ns;

  initial begin
    if ($value$plusargs("window_end_ns=%d", window_end_ns)) begin
      #(window_end_ns * 1.0ns);
      $display("POWER window ends at %0d ns", window_end_ns);
      $finish;
    end
  end

endmodule
