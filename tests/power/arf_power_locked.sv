// the locked testbench's run, measured as one window from time 0 to its end
module arf_power_locked;

  import "DPI-C" function void arf_power_mark(input string name, input int open);
  import "DPI-C" function void arf_power_finish(input int passed);

  arf_tb tb ();

  initial arf_power_mark("workload", 1);

  // the run's own last line says whether it passed; the script reads it
  final begin
    arf_power_mark("workload", 0);
    arf_power_finish(1);
  end

endmodule
