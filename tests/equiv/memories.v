// Memory wrappers as black boxes

(* blackbox *)
module rtc_sram_256x128 (
  input          clk,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [127:0] wdata,
  output [127:0] rdata
);
endmodule

(* blackbox *)
module rtc_sram_256x64 (
  input         clk,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
);
endmodule

(* blackbox *)
module rtc_regfile_128x64 (
  input         clk,
  input         rd_en,
  input  [6:0]  rd_addr,
  output [63:0] rd_data,
  input         wr_en,
  input  [6:0]  wr_addr,
  input  [63:0] wr_data
);
endmodule
