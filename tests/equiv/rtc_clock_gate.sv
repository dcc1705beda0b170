// Clock gate, formal model

module rtc_clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gclk
);

  // Latch the enable while the clock is low, as the ICGx1 cell does. Yosys
  // formalff -declockgate recognises this latch and AND as a clock gate.
  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | scan_en;
    end
  end

  assign gclk = clk & enable_latched;

endmodule
