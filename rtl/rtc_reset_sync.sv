// Reset synchronizer

module rtc_reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output reset
);

  logic first_stage;
  logic second_stage;

  // Sample the pin twice
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  // Bypass the flops in test mode so the tester owns the reset
  assign reset = test_mode ? !rst_n : !second_stage;

endmodule
