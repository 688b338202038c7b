module power_dump (
  input logic core_clk
);

  int    from_cycle = 0;
  int    to_cycle = -1;
  int    cycle = -1;
  string file = "activity.vcd";

  // core cycles counted from the first rising edge, as the bench counts them
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    void'($value$plusargs("power_vcd=%s", file));
    if (!$value$plusargs("power_from=%d", from_cycle) || !$value$plusargs("power_to=%d", to_cycle)
        || to_cycle <= from_cycle) begin
      $fatal(1, "power_dump: +power_from and +power_to must give a window of core cycles");
    end
    $dumpfile(file);
    $dumpvars(0, baguio_ldpc);
    $dumpoff;

    wait (cycle == from_cycle);
    $dumpon;
    $display("power_dump: window opens at core cycle %0d, %t", from_cycle, $realtime);

    wait (cycle == to_cycle);
    $dumpoff;
    $dumpflush;
    $display("power_dump: window closes at core cycle %0d, %t", to_cycle, $realtime);
  end

endmodule

// Bound into the block, so that the bench is compiled as it stands.
bind baguio_ldpc power_dump u_power_dump (.core_clk(core_clk));
