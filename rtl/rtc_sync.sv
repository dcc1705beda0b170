// Two-flop synchronizer

module rtc_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clk) begin
    first_stage <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
