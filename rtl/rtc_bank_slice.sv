// Bank slice

module rtc_bank_slice #(
  parameter BANK = 0
) (
  input          clk,
  input          reset,
  input          scan_en,
  input          wr0_valid,
  input  [3:0]   wr0_hit,
  input  [7:0]   wr0_row,
  input  [127:0] wr0_data,
  input          wr1_valid,
  input          wr1_hit,
  input  [7:0]   wr1_row,
  input  [127:0] wr1_data,
  output         pop,
  input          rd_valid,
  input  [2:0]   rd_pair,
  input  [7:0]   rd_row,
  input  [127:0] chain_in,
  output [127:0] chain_out
);

  localparam logic [3:0] BANK_ID = 4'(BANK);
  localparam logic [2:0] PAIR_ID = BANK_ID[3:1];

  // Write queue
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic [7:0] entry_row [4];
  logic [127:0] entry_data [4];

  logic take0;
  logic take1;
  logic [1:0] tail1;

  assign take0 = wr0_valid && wr0_hit[0];
  assign take1 = wr1_valid && wr1_hit;
  assign tail1 = queue_tail + 2'(take0);

  // Keep a one-hot copy of the queue tail for the entry data selects
  logic [3:0] tail_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_select <= 4'b0001;
    end else begin
      case (2'(take0) + 2'(take1))
        2'd1: tail_select <= {tail_select[2:0], tail_select[3]};
        2'd2: tail_select <= {tail_select[1:0], tail_select[3:2]};
        default: tail_select <= tail_select;
      endcase
    end
  end

  // Select R1 operation
  logic read_hit;
  logic write_go;

  assign read_hit = rd_valid && (rd_pair == PAIR_ID);
  assign write_go = !read_hit && (queue_count != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_head <= queue_head + 2'(write_go);
      queue_tail <= queue_tail + 2'(take0) + 2'(take1);
      queue_count <= queue_count + 3'(take0) + 3'(take1) - 3'(write_go);
    end
  end

  // Load queue entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic load0;
    logic load1;
    logic entry_clk;
    logic [7:0] row;
    logic [127:0] data;

    assign load0 = take0 && tail_select[i];
    assign load1 = take1 && (tail1 == 2'(i));

    rtc_clock_gate u_gate (
      .clk     (clk),
      .enable  (load0 || load1),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    // Select port 0 by quarters, each from its own copy of the bank hit. The hit alone stands
    // in for take0 here because an entry loads only in a cycle that issued, when the hit is exact.
    logic [3:0] select0;

    for (genvar q = 0; q < 4; q++) begin : g_quarter
      assign select0[q] = wr0_hit[q] && tail_select[i];

      always_ff @(posedge entry_clk) begin
        data[32 * q +: 32] <= select0[q] ? wr0_data[32 * q +: 32] : wr1_data[32 * q +: 32];
      end
    end

    always_ff @(posedge entry_clk) begin
      row <= select0[0] ? wr0_row : wr1_row;
    end

    assign entry_row[i] = row;
    assign entry_data[i] = data;
  end

  // Address register R1
  logic r1_ce;
  logic r1_we;
  logic [3:0][3:0] r1_select;
  logic [7:0] r1_addr;
  logic [127:0] r1_wdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      r1_ce <= 1'b0;
      r1_we <= 1'b0;
    end else begin
      r1_ce <= read_hit || write_go;
      r1_we <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    r1_addr <= read_hit ? rd_row : entry_row[queue_head];
  end

  // Register the popped entry as one-hot copies, one for each quarter of the write data
  for (genvar q = 0; q < 4; q++) begin : g_pop_quarter
    for (genvar i = 0; i < 4; i++) begin : g_pop_entry
      rtc_select_copy u_select (
        .clk (clk),
        .d   (queue_head == 2'(i)),
        .q   (r1_select[q][i])
      );
    end
  end

  // Drive the write data straight from the popped entry. The entry cannot be loaded
  // again before the SRAM samples it, because its credit returns only after the pop.
  for (genvar q = 0; q < 4; q++) begin : g_pop_data
    assign r1_wdata[32 * q +: 32] = entry_data[0][32 * q +: 32] & {32{r1_select[q][0]}}
                                  | entry_data[1][32 * q +: 32] & {32{r1_select[q][1]}}
                                  | entry_data[2][32 * q +: 32] & {32{r1_select[q][2]}}
                                  | entry_data[3][32 * q +: 32] & {32{r1_select[q][3]}};
  end

  assign pop = r1_we;

  // Bank SRAM
  logic [127:0] sram_rdata;

  rtc_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (r1_ce),
    .we    (r1_we),
    .addr  (r1_addr),
    .wdata (r1_wdata),
    .rdata (sram_rdata)
  );

  // Capture register R3
  logic sram_read;
  logic r3_valid;
  logic [127:0] r3_data;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_read <= 1'b0;
      r3_valid <= 1'b0;
    end else begin
      sram_read <= r1_ce && !r1_we;
      r3_valid <= sram_read;
    end
  end

  rtc_clock_gate u_gate_capture (
    .clk     (clk),
    .enable  (sram_read),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    r3_data <= sram_rdata;
  end

  assign chain_out = chain_in | (r3_data & {128{r3_valid}});

  // Check queue room and read hazards
  logic [3:0] queue_after;
  logic [3:0] entry_live;
  logic [3:0] queued_match;

  assign queue_after = 4'(queue_count) + 4'(take0) + 4'(take1) - 4'(write_go);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_live[i] = 3'(2'(i - int'(queue_head))) < queue_count;
      queued_match[i] = entry_live[i] && (entry_row[i] == rd_row);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      queue_room: assert (queue_after <= 4'd4);
      reload_while_popped: assert (!(write_go && ((take0 && queue_tail == queue_head) || (take1 && tail1 == queue_head))));
      if (read_hit) begin
        read_after_queue: assert (queued_match == 4'd0);
        read_after_bus: assert (!(take0 && wr0_row == rd_row) && !(take1 && wr1_row == rd_row));
        read_after_write: assert (!(r1_we && r1_addr == rd_row));
      end
    end
  end

  // Check the select copies once the slice has been reset
  logic checks_armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      tail_one_hot: assert (tail_select == 4'(1) << queue_tail);
      entry_select: assert (!take0 || wr0_hit == 4'b1111);
    end
  end

  pop_one_hot: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    r1_select == {4{4'(1) << $past(queue_head)}});

endmodule
