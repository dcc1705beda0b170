// Event counters

module rtc_counters (
  input          clk,
  input          reset,
  input          clear,
  input  [1:0]   rays_in,
  input  [1:0]   env_rays,
  input  [1:0]   unmatched,
  input          full_waves,
  input          aged_waves,
  input          tex_batches,
  input  [1:0]   completions,
  input  [1:0]   tokens,
  input  [1:0]   dropped,
  output [287:0] values
);

  localparam int COUNTERS = 9;

  // Gather increments in register-map order
  logic [1:0] step [COUNTERS];

  assign step[0] = rays_in;
  assign step[1] = env_rays;
  assign step[2] = unmatched;
  assign step[3] = {1'b0, full_waves};
  assign step[4] = {1'b0, aged_waves};
  assign step[5] = {1'b0, tex_batches};
  assign step[6] = completions;
  assign step[7] = tokens;
  assign step[8] = dropped;

  // Count and wrap
  logic [31:0] count [COUNTERS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (reset || clear) begin
        count[i] <= '0;
      end else begin
        count[i] <= count[i] + 32'(step[i]);
      end
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_value
    assign values[32*i +: 32] = count[i];
  end

endmodule
