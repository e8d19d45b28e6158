`timescale 1ns/1ps

// Top that runs the unchanged testbench and records the switching activity of its dut up to a given time.
module power_activity_tb;

  aveiro_tsu_tb bench ();

  real   stop_ns;
  string file_name;

  // The simulator's SAIF writer counts from time 0 whenever the dump starts, so every record starts at 0 and a
  // window is the difference of two records.
  initial begin
    if ($value$plusargs("activity_stop_ns=%f", stop_ns)) begin
      if (!$value$plusargs("activity_file=%s", file_name))
        file_name = "activity.saif";
      $dumpfile(file_name);
      $dumpvars(0, bench.dut);
      #(stop_ns);
      $display("ACTIVITY %s %0.3f", file_name, $realtime);
      $finish;
    end
  end

endmodule
