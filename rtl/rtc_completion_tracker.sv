// Completion tracker

module rtc_completion_tracker (
  input clk,
  input reset,
  input port_reset,
  input scan_en,
  input open0_valid,
  input [7:0] open0_wave,
  input open1_valid,
  input [7:0] open1_wave,
  input last0_valid,
  input [7:0] last0_wave,
  input [4:0] last0_seq,
  input last1_valid,
  input [7:0] last1_wave,
  input [4:0] last1_seq,
  input cmpl_valid,
  output cmpl_ready,
  input [1:0] cmpl_slot_valid,
  input [15:0] cmpl_wave,
  input [9:0] cmpl_seq,
  output sb_valid,
  input sb_ready,
  output [1:0] sb_slot_valid,
  output [15:0] sb_wave,
  output [9:0] sb_seq,
  output [1:0] sb_final,
  output [1:0] count_completions,
  output [1:0] count_tokens,
  output [1:0] count_dropped,
  output idle
);

  localparam int QUEUE_DEPTH = 6;
  // Size the run queue for the token backlog of out-of-order returns. Runs of one token
  // queue up behind long runs, and the top-level workload peaks at 29 runs plus three in flight.
  localparam int RUN_DEPTH = 32;
  localparam int STORE_DEPTH = RUN_DEPTH - 1;
  localparam int RUN_INDEX_BITS = $clog2(STORE_DEPTH);
  localparam int RUN_COUNT_BITS = $clog2(RUN_DEPTH + 1);
  localparam int PENDING_BITS = 8;

  // Count trailing ones in log depth. A group that is all ones adds its width to the next group.
  function automatic logic [5:0] trailing_ones(input logic [31:0] bits);
    logic [5:0] count [32];
    logic full [32];
    for (int i = 0; i < 32; i++) begin
      full[i] = bits[i];
      count[i] = {5'd0, bits[i]};
    end
    for (int width = 1; width < 32; width = width * 2) begin
      for (int i = 0; i < 32; i = i + 2 * width) begin
        if (full[i]) begin
          count[i] = full[i + width] ? 6'(2 * width) : (6'(width) | count[i + width]);
        end
        full[i] = full[i] & full[i + width];
      end
    end
    return count[0];
  endfunction

  // Count ones in a tree
  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [5:0] sum [32];
    for (int i = 0; i < 32; i++) begin
      sum[i] = {5'd0, bits[i]};
    end
    for (int width = 1; width < 32; width = width * 2) begin
      for (int i = 0; i < 32; i = i + 2 * width) begin
        sum[i] = sum[i] + sum[i + width];
      end
    end
    return sum[0];
  endfunction

  // Mask bits 0 to seq
  function automatic logic [31:0] up_to(input logic [4:0] seq);
    return ~(32'hffff_fffe << seq);
  endfunction

  function automatic logic [2:0] next_entry(input logic [2:0] index);
    return (index == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  function automatic logic [RUN_INDEX_BITS-1:0] next_run(input logic [RUN_INDEX_BITS-1:0] index);
    return (index == RUN_INDEX_BITS'(STORE_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // Register the ingress events
  logic [1:0] open_valid_q;
  logic [1:0][7:0] open_wave_q;
  logic [1:0] last_valid_q;
  logic [1:0][7:0] last_wave_q;
  logic [1:0][4:0] last_number_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      open_valid_q <= 2'b00;
      last_valid_q <= 2'b00;
    end else begin
      open_valid_q <= {open1_valid, open0_valid};
      last_valid_q <= {last1_valid, last0_valid};
    end
  end

  always_ff @(posedge clk) begin
    open_wave_q <= {open1_wave, open0_wave};
    last_wave_q <= {last1_wave, last0_wave};
    last_number_q <= {last1_seq, last0_seq};
  end

  // Keep the per-wave state
  logic [255:0] open_q;
  logic [255:0] closed_q;
  logic [255:0] fresh_q;
  logic [255:0] last_seen_q;
  logic [4:0] last_seq_q [256];

  logic [255:0] open_set;
  logic [255:0] last_set0;
  logic [255:0] last_set1;
  logic [255:0] closed_set;
  logic [255:0] fresh_clear;
  logic [255:0] release_wave;

  // Register the completion beat
  logic ready_q;
  logic [1:0] input_valid_q;
  logic [7:0] input_wave_q [2];
  logic [4:0] input_seq_q [2];
  logic [255:0] accepting;
  logic [1:0] live;
  logic [1:0] checked_valid_q;
  logic [7:0] checked_wave_q [2];
  logic [4:0] checked_seq_q [2];
  logic [1:0] live_drops_q;

  assign cmpl_ready = ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid_q <= 2'b00;
    end else if (cmpl_valid && cmpl_ready) begin
      input_valid_q <= cmpl_slot_valid;
    end else begin
      input_valid_q <= 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    input_wave_q[0] <= cmpl_wave[7:0];
    input_wave_q[1] <= cmpl_wave[15:8];
    input_seq_q[0] <= cmpl_seq[4:0];
    input_seq_q[1] <= cmpl_seq[9:5];
  end

  // Check that the wave is open and not closed
  assign accepting = open_q & ~closed_q;
  assign live[0] = accepting[input_wave_q[0]];
  assign live[1] = accepting[input_wave_q[1]];

  always_ff @(posedge clk) begin
    if (reset) begin
      checked_valid_q <= 2'b00;
      live_drops_q <= 2'd0;
    end else begin
      checked_valid_q <= input_valid_q & live;
      live_drops_q <= 2'(input_valid_q[0] && !live[0]) + 2'(input_valid_q[1] && !live[1]);
    end
  end

  always_ff @(posedge clk) begin
    checked_wave_q[0] <= input_wave_q[0];
    checked_wave_q[1] <= input_wave_q[1];
    checked_seq_q[0] <= input_seq_q[0];
    checked_seq_q[1] <= input_seq_q[1];
  end

  // Decode the checked slots
  logic [6:0] slot_row [2];
  logic [31:0] slot_bit [2];
  logic same_row;
  logic to_memory [2][2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      slot_row[k] = checked_wave_q[k][7:1];
      slot_bit[k] = 32'd1 << checked_seq_q[k];
      for (int m = 0; m < 2; m++) begin
        to_memory[m][k] = checked_valid_q[k] && checked_wave_q[k][0] == m[0];
      end
    end
    same_row = checked_wave_q[0] == checked_wave_q[1];
  end

  // Merge the checked slots into one completion queue per memory
  logic [QUEUE_DEPTH-1:0] entry_valid_q [2];
  logic [6:0] entry_row [2][QUEUE_DEPTH];
  logic [31:0] entry_mask [2][QUEUE_DEPTH];
  logic [2:0] queue_head_q [2];
  // One-hot copy of the head, for the issue and the entry clock enables
  logic [QUEUE_DEPTH-1:0] head_select_q [2];
  logic [2:0] queue_tail_q [2];
  logic [2:0] queue_count_q [2];

  logic [1:0] pop;
  logic [QUEUE_DEPTH-1:0] match [2][2];
  logic hit [2][2];
  logic [31:0] target_mask [2][2];
  logic [1:0] new0;
  logic [1:0] new1;
  logic [1:0] duplicate0;
  logic [1:0] duplicate1;
  logic [2:0] tail1 [2];
  logic [QUEUE_DEPTH-1:0] alloc0 [2];
  logic [QUEUE_DEPTH-1:0] alloc1 [2];
  logic [QUEUE_DEPTH-1:0] entry_load [2];
  logic [6:0] entry_row_next [2][QUEUE_DEPTH];
  logic [31:0] entry_mask_next [2][QUEUE_DEPTH];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < 2; k++) begin
        target_mask[m][k] = 32'd0;
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
          match[m][k][e] = entry_valid_q[m][e] && !(pop[m] && head_select_q[m][e]) && entry_row[m][e] == slot_row[k];
          if (match[m][k][e]) begin
            target_mask[m][k] = target_mask[m][k] | entry_mask[m][e];
          end
        end
        hit[m][k] = to_memory[m][k] && |match[m][k];
      end

      // Slot 1 joins a new entry of slot 0 when both carry one wave
      new0[m] = to_memory[m][0] && !hit[m][0];
      new1[m] = to_memory[m][1] && !hit[m][1] && !(same_row && new0[m]);
      duplicate0[m] = hit[m][0] && |(target_mask[m][0] & slot_bit[0]);
      duplicate1[m] = to_memory[m][1] && ((same_row && to_memory[m][0] && checked_seq_q[0] == checked_seq_q[1])
                                          || (hit[m][1] && |(target_mask[m][1] & slot_bit[1])));
      tail1[m] = new0[m] ? next_entry(queue_tail_q[m]) : queue_tail_q[m];

      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        logic [31:0] set_bits;
        alloc0[m][e] = new0[m] && queue_tail_q[m] == 3'(e);
        alloc1[m][e] = new1[m] && tail1[m] == 3'(e);
        set_bits = 32'd0;
        if ((to_memory[m][0] && match[m][0][e]) || alloc0[m][e]) begin
          set_bits = set_bits | slot_bit[0];
        end
        if ((to_memory[m][1] && match[m][1][e]) || alloc1[m][e] || (alloc0[m][e] && same_row && to_memory[m][1])) begin
          set_bits = set_bits | slot_bit[1];
        end
        entry_load[m][e] = alloc0[m][e] || alloc1[m][e] || |set_bits;
        if (alloc0[m][e]) begin
          entry_row_next[m][e] = slot_row[0];
        end else if (alloc1[m][e]) begin
          entry_row_next[m][e] = slot_row[1];
        end else begin
          entry_row_next[m][e] = entry_row[m][e];
        end
        entry_mask_next[m][e] = ((alloc0[m][e] || alloc1[m][e]) ? 32'd0 : entry_mask[m][e]) | set_bits;
      end
    end
  end

  // Store entries on gated clocks
  for (genvar m = 0; m < 2; m++) begin : g_memory
    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      logic entry_clock;
      logic [6:0] row_q;
      logic [31:0] mask_q;

      rtc_clock_gate u_gate (
        .clk(clk),
        .enable(entry_load[m][e]),
        .scan_en(scan_en),
        .gclk(entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        row_q <= entry_row_next[m][e];
        mask_q <= entry_mask_next[m][e];
      end

      assign entry_row[m][e] = row_q;
      assign entry_mask[m][e] = mask_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (reset) begin
        entry_valid_q[m] <= '0;
        queue_head_q[m] <= 3'd0;
        head_select_q[m] <= QUEUE_DEPTH'(1);
        queue_tail_q[m] <= 3'd0;
        queue_count_q[m] <= 3'd0;
      end else begin
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
          entry_valid_q[m][e] <= (entry_valid_q[m][e] && !(pop[m] && head_select_q[m][e])) || alloc0[m][e] || alloc1[m][e];
        end
        if (pop[m]) begin
          queue_head_q[m] <= next_entry(queue_head_q[m]);
          head_select_q[m] <= {head_select_q[m][QUEUE_DEPTH-2:0], head_select_q[m][QUEUE_DEPTH-1]};
        end
        if (new1[m]) begin
          queue_tail_q[m] <= next_entry(tail1[m]);
        end else if (new0[m]) begin
          queue_tail_q[m] <= tail1[m];
        end
        queue_count_q[m] <= queue_count_q[m] + 3'(new0[m]) + 3'(new1[m]) - 3'(pop[m]);
      end
    end
  end

  // Run the read-modify-write stages
  logic [1:0] a_valid_q;
  logic [6:0] a_row_q [2];
  logic [31:0] a_mask_q [2];

  logic [1:0] b_valid_q;
  logic [6:0] b_row_q [2];
  logic [31:0] b_mask_q [2];
  logic [1:0] b_fresh_q;
  logic [1:0] b_last_seen_q;
  logic [4:0] b_last_seq_q [2];
  logic [1:0] b_match_c_q;
  logic [1:0] b_match_d_q;

  logic [1:0] c_valid_q;
  logic [6:0] c_row_q [2];
  logic [31:0] c_old_q [2];
  logic [31:0] c_new_q [2];
  logic [1:0] c_write_q;
  logic [1:0] c_final_q;
  logic [4:0] c_last_seq_q [2];
  logic [31:0] c_drops_q [2];

  logic [1:0] d_valid_q;
  logic [31:0] d_new_q [2];
  logic [5:0] d_drop_count_q [2];

  logic [RUN_COUNT_BITS-1:0] run_count_q [2];
  logic [1:0] read_enable;
  logic [63:0] read_data [2];
  logic [1:0] write_enable;

  logic [31:0] old_row [2];
  logic [31:0] limit [2];
  logic [31:0] accepted [2];
  logic [31:0] new_row [2];
  logic [1:0] final_run;

  logic [5:0] run_from [2];
  logic [5:0] run_upto [2];
  logic [4:0] run_last [2];
  logic [5:0] run_end [2];
  logic [1:0] run_push;
  logic [5:0] drop_count [2];

  // Issue the head while the run queue has room for every run in flight
  logic [1:0] run_full_q;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      pop[m] = |(entry_valid_q[m] & head_select_q[m]) && !run_full_q[m];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid_q <= 2'b00;
      b_valid_q <= 2'b00;
      c_valid_q <= 2'b00;
      d_valid_q <= 2'b00;
    end else begin
      a_valid_q <= pop;
      b_valid_q <= a_valid_q;
      c_valid_q <= b_valid_q;
      d_valid_q <= c_valid_q;
    end
  end

  // Read the register file and the per-wave flags in stage A
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      a_row_q[m] <= entry_row[m][queue_head_q[m]];
      a_mask_q[m] <= entry_mask[m][queue_head_q[m]];
      b_row_q[m] <= a_row_q[m];
      b_mask_q[m] <= a_mask_q[m];
      b_fresh_q[m] <= fresh_q[{a_row_q[m], m[0]}];
      b_last_seen_q[m] <= last_seen_q[{a_row_q[m], m[0]}];
      b_last_seq_q[m] <= last_seq_q[{a_row_q[m], m[0]}];
      b_match_c_q[m] <= b_valid_q[m] && b_row_q[m] == a_row_q[m];
      b_match_d_q[m] <= c_valid_q[m] && c_row_q[m] == a_row_q[m];
    end
  end

  // Skip the read when stage C writes the same row, because the macro result is undefined
  // then. Stage D forwards the row instead.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write_enable[m] = c_valid_q[m] && c_write_q[m];
      read_enable[m] = a_valid_q[m] && !(write_enable[m] && c_row_q[m] == a_row_q[m]);
    end
  end

  rtc_regfile_128x64 u_regfile0 (
    .clk(clk),
    .rd_en(read_enable[0]),
    .rd_addr(a_row_q[0]),
    .rd_data(read_data[0]),
    .wr_en(write_enable[0]),
    .wr_addr(c_row_q[0]),
    .wr_data({32'd0, c_new_q[0]})
  );

  rtc_regfile_128x64 u_regfile1 (
    .clk(clk),
    .rd_en(read_enable[1]),
    .rd_addr(a_row_q[1]),
    .rd_data(read_data[1]),
    .wr_en(write_enable[1]),
    .wr_addr(c_row_q[1]),
    .wr_data({32'd0, c_new_q[1]})
  );

  // Merge the bits into the newest copy of the row in stage B
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (b_match_c_q[m]) begin
        old_row[m] = c_new_q[m];
      end else if (b_match_d_q[m]) begin
        old_row[m] = d_new_q[m];
      end else if (b_fresh_q[m]) begin
        old_row[m] = 32'd0;
      end else begin
        old_row[m] = read_data[m][31:0];
      end
      limit[m] = b_last_seen_q[m] ? up_to(b_last_seq_q[m]) : 32'hffff_ffff;
      accepted[m] = b_mask_q[m] & ~old_row[m] & limit[m];
      new_row[m] = old_row[m] | accepted[m];
      final_run[m] = |accepted[m] && b_last_seen_q[m] && &(new_row[m] | ~limit[m]);
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      c_row_q[m] <= b_row_q[m];
      c_old_q[m] <= old_row[m];
      c_new_q[m] <= new_row[m];
      c_write_q[m] <= |accepted[m];
      c_final_q[m] <= final_run[m];
      c_last_seq_q[m] <= b_last_seq_q[m];
      c_drops_q[m] <= b_mask_q[m] & ~accepted[m];
    end
  end

  // Write back, release the run and count drops in stage C. Bits beyond the last ray that
  // were accepted before its last event are counted with the final run.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      run_from[m] = trailing_ones(c_old_q[m]);
      run_upto[m] = trailing_ones(c_new_q[m]);
      run_end[m] = trailing_ones({1'b0, c_new_q[m][31:1]});
      run_last[m] = c_final_q[m] ? c_last_seq_q[m] : run_end[m][4:0];
      run_push[m] = c_valid_q[m] && (c_final_q[m] || run_upto[m] != run_from[m]);
      if (c_final_q[m]) begin
        drop_count[m] = count_ones(c_drops_q[m] | (c_new_q[m] & ~up_to(c_last_seq_q[m])));
      end else begin
        drop_count[m] = count_ones(c_drops_q[m]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      d_new_q[m] <= c_new_q[m];
      d_drop_count_q[m] <= drop_count[m];
    end
  end

  // Queue the released runs. The oldest run sits in its own head register, so the token
  // stage never waits on the read multiplexer of the 31-entry store behind it.
  logic [6:0] run_row_q [2][STORE_DEPTH];
  logic [4:0] run_from_q [2][STORE_DEPTH];
  logic [4:0] run_last_q [2][STORE_DEPTH];
  logic run_final_q [2][STORE_DEPTH];
  logic [RUN_INDEX_BITS-1:0] store_head_q [2];
  logic [RUN_INDEX_BITS-1:0] store_tail_q [2];

  logic [6:0] head_row_q [2];
  logic [4:0] head_next_q [2];
  logic [4:0] head_last_q [2];
  logic [1:0] head_final_q;

  logic [1:0] head_valid;
  logic [6:0] head_row [2];
  logic [4:0] head_next [2];
  logic [4:0] head_last [2];
  logic [1:0] head_final;
  logic [1:0] head_load;
  logic [1:0] store_empty;
  logic [1:0] store_pop;
  logic [1:0] store_push;
  logic [1:0] hold;
  logic [1:0] eligible;
  logic [1:0] take [2];
  logic [1:0] run_done;
  logic [1:0] release_run;

  // Build the token beat
  logic out0_valid_q;
  logic [1:0] out0_slot_valid_q;
  logic [1:0][7:0] out0_wave_q;
  logic [1:0][4:0] out0_seq_q;
  logic [1:0] out0_final_q;
  logic out1_valid_q;
  logic [1:0] out1_slot_valid_q;
  logic [1:0][7:0] out1_wave_q;
  logic [1:0][4:0] out1_seq_q;
  logic [1:0] out1_final_q;

  logic beat_push;
  logic [1:0] beat_slot_valid;
  logic [1:0][7:0] beat_wave;
  logic [1:0][4:0] beat_seq;
  logic [1:0] beat_final;
  logic transfer;
  logic stay0;

  // Hold the final token while a completion of its wave is checked or queued. That completion
  // passed the live check before the wave closed and must still find the wave's bits in the row.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      head_valid[m] = run_count_q[m] != '0;
      head_row[m] = head_row_q[m];
      head_next[m] = head_next_q[m];
      head_last[m] = head_last_q[m];
      head_final[m] = head_final_q[m];
      hold[m] = head_final[m] && ((to_memory[m][0] && slot_row[0] == head_row[m])
                                  || (to_memory[m][1] && slot_row[1] == head_row[m]));
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (entry_valid_q[m][e] && entry_row[m][e] == head_row[m] && head_final[m]) begin
          hold[m] = 1'b1;
        end
      end
      eligible[m] = head_valid[m] && !hold[m];
    end
  end

  // Take one token from each memory, or two of one run
  always_comb begin
    take[0] = 2'd0;
    take[1] = 2'd0;
    beat_slot_valid = 2'b00;
    beat_wave[0] = {head_row[0], 1'b0};
    beat_seq[0] = head_next[0];
    beat_final[0] = head_final[0] && head_next[0] == head_last[0];
    beat_wave[1] = {head_row[0], 1'b0};
    beat_seq[1] = head_next[0] + 5'd1;
    beat_final[1] = head_final[0] && head_next[0] + 5'd1 == head_last[0];
    if (!out1_valid_q) begin
      if (eligible[0] && eligible[1]) begin
        take[0] = 2'd1;
        take[1] = 2'd1;
        beat_slot_valid = 2'b11;
        beat_wave[1] = {head_row[1], 1'b1};
        beat_seq[1] = head_next[1];
        beat_final[1] = head_final[1] && head_next[1] == head_last[1];
      end else if (eligible[0]) begin
        take[0] = (head_next[0] == head_last[0]) ? 2'd1 : 2'd2;
        beat_slot_valid = (head_next[0] == head_last[0]) ? 2'b01 : 2'b11;
      end else if (eligible[1]) begin
        take[1] = (head_next[1] == head_last[1]) ? 2'd1 : 2'd2;
        beat_slot_valid = (head_next[1] == head_last[1]) ? 2'b01 : 2'b11;
        beat_wave[0] = {head_row[1], 1'b1};
        beat_seq[0] = head_next[1];
        beat_final[0] = head_final[1] && head_next[1] == head_last[1];
        beat_wave[1] = {head_row[1], 1'b1};
        beat_seq[1] = head_next[1] + 5'd1;
        beat_final[1] = head_final[1] && head_next[1] + 5'd1 == head_last[1];
      end
    end
    for (int m = 0; m < 2; m++) begin
      run_done[m] = (take[m] == 2'd1 && head_next[m] == head_last[m])
                    || (take[m] == 2'd2 && head_next[m] + 5'd1 == head_last[m]);
      release_run[m] = run_done[m] && head_final[m];
    end
    beat_push = |beat_slot_valid;
  end

  // Refill the head from the store, or straight from stage C when the store is empty
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      store_empty[m] = run_count_q[m] <= RUN_COUNT_BITS'(1);
      head_load[m] = !head_valid[m] || run_done[m];
      store_pop[m] = head_load[m] && !store_empty[m];
      store_push[m] = run_push[m] && !(head_load[m] && store_empty[m]);
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (reset) begin
        store_head_q[m] <= '0;
        store_tail_q[m] <= '0;
        run_count_q[m] <= '0;
      end else begin
        if (store_pop[m]) begin
          store_head_q[m] <= next_run(store_head_q[m]);
        end
        if (store_push[m]) begin
          store_tail_q[m] <= next_run(store_tail_q[m]);
        end
        run_count_q[m] <= run_count_q[m] + RUN_COUNT_BITS'(run_push[m]) - RUN_COUNT_BITS'(run_done[m]);
      end
    end
  end

  // Register the full test one cycle ahead, from the next run count and the next valids of
  // stages A to C, so that the issue and the entry clock enables behind it start at a flop.
  // It resets to zero, the value that the test has with every count at zero.
  logic [RUN_COUNT_BITS-1:0] run_count_next [2];
  logic [1:0] run_room_next;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      run_count_next[m] = run_count_q[m] + RUN_COUNT_BITS'(run_push[m]) - RUN_COUNT_BITS'(run_done[m]);
      run_room_next[m] = {1'b0, run_count_next[m]} + (RUN_COUNT_BITS + 1)'(pop[m]) + (RUN_COUNT_BITS + 1)'(a_valid_q[m])
                         + (RUN_COUNT_BITS + 1)'(b_valid_q[m]) < (RUN_COUNT_BITS + 1)'(RUN_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      run_full_q <= 2'b00;
    end else begin
      run_full_q <= ~run_room_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (store_pop[m]) begin
        head_row_q[m] <= run_row_q[m][store_head_q[m]];
        head_next_q[m] <= run_from_q[m][store_head_q[m]];
        head_last_q[m] <= run_last_q[m][store_head_q[m]];
        head_final_q[m] <= run_final_q[m][store_head_q[m]];
      end else if (head_load[m] && run_push[m]) begin
        head_row_q[m] <= c_row_q[m];
        head_next_q[m] <= run_from[m][4:0];
        head_last_q[m] <= run_last[m];
        head_final_q[m] <= c_final_q[m];
      end else if (take[m] != 2'd0) begin
        head_next_q[m] <= head_next[m] + 5'(take[m]);
      end
      if (store_push[m]) begin
        run_row_q[m][store_tail_q[m]] <= c_row_q[m];
        run_from_q[m][store_tail_q[m]] <= run_from[m][4:0];
        run_last_q[m][store_tail_q[m]] <= run_last[m];
        run_final_q[m][store_tail_q[m]] <= c_final_q[m];
      end
    end
  end

  // Drive the sb_ port from the head of the output queue
  assign sb_valid = out0_valid_q;
  assign transfer = sb_valid && sb_ready;
  assign stay0 = out0_valid_q && !transfer;

  // Clear the head valid from the port copy of the reset, one stage ahead of reset, so that
  // no token is offered from the edge at which this logic enters reset.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      out0_valid_q <= 1'b0;
    end else begin
      out0_valid_q <= stay0 || out1_valid_q || beat_push;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out1_valid_q <= 1'b0;
    end else begin
      out1_valid_q <= stay0 ? (out1_valid_q || beat_push) : (out1_valid_q && beat_push);
    end
  end

  // Clear the slot flags with the head valid, so that sb_slot_valid and sb_final drop with it
  always_ff @(posedge clk) begin
    if (port_reset) begin
      out0_slot_valid_q <= 2'b00;
    end else if (!stay0 && out1_valid_q) begin
      out0_slot_valid_q <= out1_slot_valid_q;
    end else if (!stay0) begin
      out0_slot_valid_q <= beat_slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stay0) begin
      if (out1_valid_q) begin
        out0_wave_q <= out1_wave_q;
        out0_seq_q <= out1_seq_q;
        out0_final_q <= out1_final_q;
      end else begin
        out0_wave_q <= beat_wave;
        out0_seq_q <= beat_seq;
        out0_final_q <= beat_final;
      end
    end
    if (beat_push && (stay0 || out1_valid_q)) begin
      out1_slot_valid_q <= beat_slot_valid;
      out1_wave_q <= beat_wave;
      out1_seq_q <= beat_seq;
      out1_final_q <= beat_final;
    end
  end

  assign sb_slot_valid = out0_slot_valid_q;
  assign sb_wave = out0_wave_q;
  assign sb_seq = out0_seq_q;
  assign sb_final = out0_final_q & out0_slot_valid_q;

  // Decode the per-wave set and clear events from two 16-way predecoders
  function automatic logic [255:0] decode_wave(input logic valid, input logic [7:0] wave);
    logic [15:0] high;
    logic [15:0] low;
    logic [255:0] lines;
    high = valid ? 16'd1 << wave[7:4] : 16'd0;
    low = 16'd1 << wave[3:0];
    for (int w = 0; w < 256; w++) begin
      lines[w] = high[w / 16] & low[w % 16];
    end
    return lines;
  endfunction

  always_comb begin
    open_set = decode_wave(open_valid_q[0], open_wave_q[0]) | decode_wave(open_valid_q[1], open_wave_q[1]);
    last_set0 = decode_wave(last_valid_q[0], last_wave_q[0]);
    last_set1 = decode_wave(last_valid_q[1], last_wave_q[1]);
    closed_set = decode_wave(c_valid_q[0] && c_final_q[0], {c_row_q[0], 1'b0})
                 | decode_wave(c_valid_q[1] && c_final_q[1], {c_row_q[1], 1'b1});
    fresh_clear = decode_wave(write_enable[0], {c_row_q[0], 1'b0})
                  | decode_wave(write_enable[1], {c_row_q[1], 1'b1});
    release_wave = decode_wave(release_run[0], {head_row[0], 1'b0})
                   | decode_wave(release_run[1], {head_row[1], 1'b1});
  end

  // Update the per-wave flags
  always_ff @(posedge clk) begin
    if (reset) begin
      open_q <= '0;
      closed_q <= '0;
      fresh_q <= '1;
      last_seen_q <= '0;
    end else begin
      open_q <= (open_q | open_set) & ~release_wave;
      closed_q <= (closed_q | closed_set) & ~release_wave;
      fresh_q <= (fresh_q & ~fresh_clear) | release_wave;
      last_seen_q <= (last_seen_q | last_set0 | last_set1) & ~release_wave;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 256; w++) begin
      if (last_set0[w]) begin
        last_seq_q[w] <= last_number_q[0];
      end else if (last_set1[w]) begin
        last_seq_q[w] <= last_number_q[1];
      end
    end
  end

  // Keep room for the checked slots, the input register, a beat at this edge and one at the next
  logic [4:0] queue_need [2];
  logic merge_ready;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic [1:0] input_to_memory;
      input_to_memory[0] = input_valid_q[0] && input_wave_q[0][0] == m[0];
      input_to_memory[1] = input_valid_q[1] && input_wave_q[1][0] == m[0];
      queue_need[m] = 5'(queue_count_q[m])
                      + 5'(to_memory[m][0]) + 5'(to_memory[m][1]) - 5'(to_memory[m][0] && to_memory[m][1] && same_row)
                      + 5'(input_to_memory[0]) + 5'(input_to_memory[1])
                      - 5'(input_to_memory[0] && input_to_memory[1] && input_wave_q[0] == input_wave_q[1])
                      - 5'(pop[m])
                      + (ready_q ? 5'd2 : 5'd0) + 5'd2;
    end
    merge_ready = queue_need[0] <= 5'(QUEUE_DEPTH) && queue_need[1] <= 5'(QUEUE_DEPTH);
  end

  // Gate ready from the port copy of the reset, one stage ahead of reset, so that the port
  // drops at the edge at which this logic enters reset and rises at the edge at which it leaves.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= merge_ready;
    end
  end

  // Count completions, tokens and drops
  logic [1:0] merge_drops_q;
  logic [PENDING_BITS-1:0] pending_drops_q;
  logic [PENDING_BITS-1:0] drops_in;
  logic [1:0] drops_out;
  logic [1:0] tokens_q;
  logic idle_q;

  assign drops_out = (pending_drops_q >= PENDING_BITS'(2)) ? 2'd2 : pending_drops_q[1:0];
  assign drops_in = PENDING_BITS'(live_drops_q) + PENDING_BITS'(merge_drops_q)
                    + (d_valid_q[0] ? PENDING_BITS'(d_drop_count_q[0]) : '0)
                    + (d_valid_q[1] ? PENDING_BITS'(d_drop_count_q[1]) : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_drops_q <= 2'd0;
      pending_drops_q <= '0;
      tokens_q <= 2'd0;
      idle_q <= 1'b1;
    end else begin
      merge_drops_q <= 2'(duplicate0[0]) + 2'(duplicate1[0]) + 2'(duplicate0[1]) + 2'(duplicate1[1]);
      pending_drops_q <= pending_drops_q + drops_in - PENDING_BITS'(drops_out);
      tokens_q <= transfer ? 2'(out0_slot_valid_q[0]) + 2'(out0_slot_valid_q[1]) : 2'd0;
      idle_q <= !(|open_q) && !(|open_valid_q) && !out0_valid_q;
    end
  end

  assign count_completions = 2'(input_valid_q[0]) + 2'(input_valid_q[1]);
  assign count_tokens = tokens_q;
  assign count_dropped = drops_out;
  assign idle = idle_q;

  // Check the protocol
  always @(posedge clk) begin
    if (!reset) begin
      assert ((open_set & open_q & ~release_wave) == '0);
      assert ((open_set & release_wave) == '0);
      assert (((last_set0 | last_set1) & ~(open_q | open_set)) == '0);
      assert ((fresh_clear & release_wave) == '0);
      assert ((release_wave & ~closed_q) == '0);
      for (int m = 0; m < 2; m++) begin
        assert (32'(queue_count_q[m]) + 32'(new0[m]) + 32'(new1[m]) - 32'(pop[m]) <= QUEUE_DEPTH);
        assert (!(run_push[m] && run_count_q[m] == RUN_COUNT_BITS'(RUN_DEPTH) && !run_done[m]));
        assert (head_select_q[m] == QUEUE_DEPTH'(1) << queue_head_q[m] || (head_select_q[m] == '0 && queue_head_q[m] == '0));
        assert (run_full_q[m] == !({1'b0, run_count_q[m]} + (RUN_COUNT_BITS + 1)'(a_valid_q[m])
                                    + (RUN_COUNT_BITS + 1)'(b_valid_q[m]) + (RUN_COUNT_BITS + 1)'(c_valid_q[m])
                                    < (RUN_COUNT_BITS + 1)'(RUN_DEPTH)));
      end
      assert ({1'b0, pending_drops_q} + {1'b0, drops_in} < (1 << PENDING_BITS));
    end
  end

endmodule
