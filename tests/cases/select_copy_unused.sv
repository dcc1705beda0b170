// Select copy that drives nothing

module rtc_collector #(
  parameter int N_BINS = 16
) (
  input  logic core_clk,
  input  logic go,
  output logic busy
);

  logic used_select;
  logic spare_select;

  rtc_select_copy u_select_used (
    .clk (core_clk),
    .d   (go),
    .q   (used_select)
  );

  // Nothing reads this copy, so synthesis removes its flop
  rtc_select_copy u_select_spare (
    .clk (core_clk),
    .d   (go),
    .q   (spare_select)
  );

  always_ff @(posedge core_clk) begin
    busy <= used_select;
  end

endmodule
