`timescale 1ns / 1ps

module power_tb;

  dup_tb bench ();

  // the activity window ends here, ahead of the bench's own end
  realtime stop_ns;

  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER WINDOW END %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
