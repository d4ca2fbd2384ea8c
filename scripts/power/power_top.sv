// ----------------------------------------------------------------------------
// power_top.sv  Testbench wrapper ending a run with its power window
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module power_top;

  conv_tb u_tb ();

  real window_end_ns;

  // The bench's own checks stop at this point, so the run that records the
  // activity is only trusted after a full run of the same case has passed.
  initial begin
    if ($value$plusargs("power_end_ns=%f", window_end_ns)) begin
      #(window_end_ns);
      $display("POWER WINDOW END %0.3f ns cycle %0d", $realtime, u_tb.cyc);
      $finish;
    end
  end

endmodule
