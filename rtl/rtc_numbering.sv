// Sequence numbering and write issue

module rtc_numbering #(
  parameter N_BINS = 32
) (
  input          clk,
  input          reset,
  input          scan_en,
  input          in0_valid,
  input  [127:0] in0_data,
  input  [4:0]   in0_bin,
  input          in1_valid,
  input  [127:0] in1_data,
  input  [4:0]   in1_bin,
  input  [7:0]   next0_wave,
  input  [7:0]   next1_wave,
  output         space,
  output         wr0_valid,
  output [7:0]   wr0_row,
  output [127:0] wr0_data,
  output [15:0][3:0] wr0_hit,
  output         wr1_valid,
  output [7:0]   wr1_row,
  output [127:0] wr1_data,
  output [15:0]  wr1_hit,
  input  [15:0]  bank_pop,
  output         issue0_valid,
  output [4:0]   issue0_bin,
  output         issue1_valid,
  output [4:0]   issue1_bin,
  input          read_valid,
  input  [4:0]   read_bin,
  input  [1:0]   read_count,
  output         env0_valid,
  output [2:0]   env0_octant,
  output [63:0]  env0_entry,
  output         env1_valid,
  output [2:0]   env1_octant,
  output [63:0]  env1_entry,
  input          env_space,
  input          env_free_valid,
  input  [2:0]   env_free_octant,
  input  [1:0]   env_free_count,
  output         open0_valid,
  output [7:0]   open0_wave,
  output         open1_valid,
  output [7:0]   open1_wave,
  output         last0_valid,
  output [7:0]   last0_wave,
  output [4:0]   last0_seq,
  output         last1_valid,
  output [7:0]   last1_wave,
  output [4:0]   last1_seq,
  output [1:0]   count_rays,
  output [1:0]   count_env,
  input          in0_unmatched,
  input          in1_unmatched,
  output [1:0]   count_unmatched,
  output         empty
);

  localparam int R = 256 / N_BINS;
  localparam int DEPTH = 16 * R;
  localparam int OCC_BITS = (DEPTH > 255) ? 9 : 8;
  localparam int INDEX_BITS = (N_BINS > 16) ? 5 : 4;
  localparam int QUEUE_PAIRS = 8;
  localparam int BANK_CREDITS = 4;
  localparam int OCTANT_CREDITS = 64;

  typedef struct packed {
    logic [4:0]   bin0;
    logic [4:0]   bin1;
    logic [3:0]   bank0;
    logic [3:0]   bank1;
    logic [7:0]   row0;
    logic [7:0]   row1;
    logic [127:0] record0;
    logic [127:0] record1;
  } pair_t;

  // Slots are marked vacant rather than valid, which keeps the stage 2 copy of the
  // control apart from s2_valid in synthesis.
  typedef struct packed {
    logic [1:0] vacant;
    logic [1:0] env;
    logic [4:0] bin0;
    logic [4:0] bin1;
    logic [3:0] bank0;
    logic [3:0] bank1;
    logic [2:0] octant0;
    logic [2:0] octant1;
  } control_t;

  // Take the fields that decide issue from a pair
  // The fields of a vacant slot read as 0.
  function automatic control_t control_of(input logic [1:0] valid, input pair_t pair);
    control_t control;
    control.vacant = ~valid;
    control.env = valid & {pair.record1[108], pair.record0[108]};
    control.bin0 = valid[0] ? pair.bin0 : 5'd0;
    control.bin1 = valid[1] ? pair.bin1 : 5'd0;
    control.bank0 = valid[0] ? pair.bank0 : 4'd0;
    control.bank1 = valid[1] ? pair.bank1 : 4'd0;
    control.octant0 = valid[0] ? pair.record0[94:92] : 3'd0;
    control.octant1 = valid[1] ? pair.record1[94:92] : 3'd0;
    return control;
  endfunction

  // Fold table bin below N_BINS
  // One subtraction is enough because N_BINS is at least 16.
  function automatic logic [4:0] fold_bin(input logic [4:0] bin);
    logic [5:0] wide;
    wide = {1'b0, bin};
    if (wide >= 6'(N_BINS)) begin
      wide = wide - 6'(N_BINS);
    end
    return wide[4:0];
  endfunction

  // Step ring slot with wrap at DEPTH
  function automatic logic [7:0] step_slot(input logic [7:0] slot, input logic [1:0] step);
    logic [8:0] sum;
    sum = {1'b0, slot} + {7'd0, step};
    if (sum >= 9'(DEPTH)) begin
      sum = sum - 9'(DEPTH);
    end
    return sum[7:0];
  endfunction

  // Check a demand of up to two against the room flags of one counter
  function automatic logic room_for(input logic [1:0] need, input logic one, input logic two);
    return need == 2'd0 || (need == 2'd1 ? one : two);
  endfunction

  // Split stage 1 fields
  logic [7:0] wave0;
  logic [7:0] wave1;
  logic last0;
  logic last1;
  logic same_wave;

  assign wave0 = in0_data[127:120];
  assign wave1 = in1_data[127:120];
  assign last0 = in0_data[109];
  assign last1 = in1_data[109];
  assign same_wave = in0_valid && in1_valid && wave0 == wave1;

  // Declare stage 2 register
  logic [1:0] s2_valid;
  pair_t s2_pair;
  logic [1:0] s2_open;
  logic [1:0] s2_last;
  logic [15:0] s2_upper0;
  logic [15:0] s2_upper1;
  logic [15:0] s2_lower0;
  logic [15:0] s2_lower1;

  // Write back sequence counts
  // Write counts back from the stage 2 register one cycle later and forward
  // them to a stage 1 record of the same wave. This keeps the 256-way read
  // and the 256-way write in separate cycles.
  logic [4:0] wave_count [256];
  logic [255:0] wave_open;
  logic [7:0] written_wave0;
  logic [7:0] written_wave1;
  logic [4:0] written_count0;
  logic [4:0] written_count1;
  logic [4:0] carried_count0;
  logic [4:0] carried_count1;

  assign written_wave0 = s2_pair.record0[127:120];
  assign written_wave1 = s2_pair.record1[127:120];
  assign written_count0 = s2_pair.record0[119:115] + 5'd1;
  assign written_count1 = s2_pair.record1[119:115] + 5'd1;
  assign carried_count0 = s2_last[0] ? 5'd0 : written_count0;
  assign carried_count1 = s2_last[1] ? 5'd0 : written_count1;

  // Decode each entry from the one-hot nibbles of stage 2
  logic [255:0] write0;
  logic [255:0] write1;

  always_comb begin
    for (int w = 0; w < 256; w++) begin
      write0[w] = s2_upper0[w / 16] && s2_lower0[w % 16];
      write1[w] = s2_upper1[w / 16] && s2_lower1[w % 16];
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 256; w++) begin
      if (write1[w]) begin
        wave_count[w] <= written_count1;
      end else if (write0[w]) begin
        wave_count[w] <= written_count0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wave_open <= '0;
    end else begin
      for (int w = 0; w < 256; w++) begin
        if (write1[w]) begin
          wave_open[w] <= !s2_last[1];
        end else if (write0[w]) begin
          wave_open[w] <= !s2_last[0];
        end
      end
    end
  end

  // Read counts one stage early
  // Read both counts for the records in the ingress input registers, a cycle before they are
  // numbered. The pair that stage 2 writes in that cycle is matched at the same time and
  // forwarded from registers in the numbering cycle, so the 256-way read fills its cycle
  // alone. The pair that stage 2 holds in the numbering cycle is forwarded again below.
  logic [4:0] stored0;
  logic [4:0] stored1;
  logic [4:0] fetched0;
  logic [4:0] fetched1;
  logic [1:0] early_hit0;
  logic [1:0] early_hit1;
  logic [4:0] early_count0;
  logic [4:0] early_count1;
  logic [4:0] early0;
  logic [4:0] early1;

  assign stored0 = wave_open[next0_wave] ? wave_count[next0_wave] : 5'd0;
  assign stored1 = wave_open[next1_wave] ? wave_count[next1_wave] : 5'd0;

  always_ff @(posedge clk) begin
    fetched0 <= stored0;
    fetched1 <= stored1;
    early_hit0 <= {s2_valid[1] && written_wave1 == next0_wave, s2_valid[0] && written_wave0 == next0_wave};
    early_hit1 <= {s2_valid[1] && written_wave1 == next1_wave, s2_valid[0] && written_wave0 == next1_wave};
    early_count0 <= carried_count0;
    early_count1 <= carried_count1;
  end

  always_comb begin
    if (early_hit0[1]) begin
      early0 = early_count1;
    end else if (early_hit0[0]) begin
      early0 = early_count0;
    end else begin
      early0 = fetched0;
    end
    if (early_hit1[1]) begin
      early1 = early_count1;
    end else if (early_hit1[0]) begin
      early1 = early_count0;
    end else begin
      early1 = fetched1;
    end
  end

  // Read counts of both waves
  logic [4:0] current0;
  logic [4:0] current1;

  always_comb begin
    if (s2_valid[1] && written_wave1 == wave0) begin
      current0 = carried_count1;
    end else if (s2_valid[0] && written_wave0 == wave0) begin
      current0 = carried_count0;
    end else begin
      current0 = early0;
    end
    if (s2_valid[1] && written_wave1 == wave1) begin
      current1 = carried_count1;
    end else if (s2_valid[0] && written_wave0 == wave1) begin
      current1 = carried_count0;
    end else begin
      current1 = early1;
    end
  end

  // Number both records
  logic [4:0] seq0;
  logic [4:0] seq1;

  assign seq0 = current0;
  assign seq1 = same_wave ? current0 + 5'd1 : current1;

  // Derive bank and row at each tail
  logic [7:0] tail [N_BINS];
  logic [7:0] tail_plus1 [N_BINS];
  logic [7:0] tail_plus2 [N_BINS];
  logic [3:0] tail_bank [N_BINS];
  logic [7:0] tail_row [N_BINS];
  logic [3:0] next_bank [N_BINS];
  logic [7:0] next_row [N_BINS];

  always_comb begin
    for (int b = 0; b < N_BINS; b++) begin
      tail_plus1[b] = step_slot(tail[b], 2'd1);
      tail_plus2[b] = step_slot(tail[b], 2'd2);
      tail_bank[b] = tail[b][3:0] + 4'(2 * b);
      tail_row[b] = 8'(b * R) + {4'd0, tail[b][7:4]};
      next_bank[b] = tail_bank[b] + 4'd1;
      next_row[b] = 8'(b * R) + {4'd0, tail_plus1[b][7:4]};
    end
  end

  // Place both records in their rings
  logic [4:0] bin0;
  logic [4:0] bin1;
  logic same_bin;
  logic [N_BINS-1:0] bin_hit0;
  logic [N_BINS-1:0] bin_hit1;

  assign bin0 = fold_bin(in0_bin);
  assign bin1 = fold_bin(in1_bin);
  assign same_bin = in0_valid && in1_valid && bin0 == bin1;

  always_comb begin
    for (int b = 0; b < N_BINS; b++) begin
      bin_hit0[b] = in0_valid && bin0 == 5'(b);
      bin_hit1[b] = in1_valid && bin1 == 5'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int b = 0; b < N_BINS; b++) begin
        tail[b] <= 8'd0;
      end
    end else begin
      for (int b = 0; b < N_BINS; b++) begin
        if (bin_hit0[b] && bin_hit1[b]) begin
          tail[b] <= tail_plus2[b];
        end else if (bin_hit0[b] || bin_hit1[b]) begin
          tail[b] <= tail_plus1[b];
        end
      end
    end
  end

  // Build the numbered pair
  logic [INDEX_BITS-1:0] index0;
  logic [INDEX_BITS-1:0] index1;
  pair_t stage2_next;

  assign index0 = bin0[INDEX_BITS-1:0];
  assign index1 = bin1[INDEX_BITS-1:0];

  always_comb begin
    stage2_next.bin0 = bin0;
    stage2_next.bin1 = bin1;
    stage2_next.bank0 = tail_bank[index0];
    stage2_next.row0 = tail_row[index0];
    stage2_next.bank1 = same_bin ? next_bank[index1] : tail_bank[index1];
    stage2_next.row1 = same_bin ? next_row[index1] : tail_row[index1];
    stage2_next.record0 = {wave0, seq0, in0_data[114:0]};
    stage2_next.record1 = {wave1, seq1, in1_data[114:0]};
  end

  // Load stage 2 register
  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 2'b00;
      s2_open <= 2'b00;
      s2_last <= 2'b00;
    end else begin
      s2_valid <= {in1_valid, in0_valid};
      s2_open[0] <= in0_valid && seq0 == 5'd0;
      s2_open[1] <= in1_valid && (same_wave ? current0 == 5'd31 : current1 == 5'd0);
      s2_last[0] <= in0_valid && last0;
      s2_last[1] <= in1_valid && last1;
    end
  end

  always_ff @(posedge clk) begin
    s2_pair <= stage2_next;
  end

  // Copy stage 2 control for issue
  // Issue reads stage 2 from a copy of its own, because s2_pair and s2_valid also load
  // the queue entries and are placed with them.
  control_t stage2_control;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_control <= control_of(2'b00, stage2_next);
    end else begin
      stage2_control <= control_of({in1_valid, in0_valid}, stage2_next);
    end
  end

  // Predecode both waves for the count write
  // Register each wave as one-hot upper and lower nibbles, with the valid bit in the
  // upper one, so that every entry of the 256-way write decodes with a single AND.
  always_ff @(posedge clk) begin
    if (reset) begin
      s2_upper0 <= 16'd0;
      s2_upper1 <= 16'd0;
    end else begin
      s2_upper0 <= in0_valid ? 16'd1 << wave0[7:4] : 16'd0;
      s2_upper1 <= in1_valid ? 16'd1 << wave1[7:4] : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    s2_lower0 <= 16'd1 << wave0[3:0];
    s2_lower1 <= 16'd1 << wave1[3:0];
  end

  // Register event counts and idle status
  // These come from stage 1 into registers of their own and not from s2_valid, whose
  // fanout would otherwise lie on the counter and status paths.
  logic [1:0] s2_rays;
  logic [1:0] s2_env;
  logic [1:0] s2_unmatched;
  logic s2_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_rays <= 2'd0;
      s2_env <= 2'd0;
      s2_unmatched <= 2'd0;
      s2_idle <= 1'b1;
    end else begin
      s2_rays <= 2'(in0_valid) + 2'(in1_valid);
      s2_env <= 2'(in0_valid && in0_data[108]) + 2'(in1_valid && in1_data[108]);
      s2_unmatched <= 2'(in0_valid && in0_unmatched) + 2'(in1_valid && in1_unmatched);
      s2_idle <= !in0_valid && !in1_valid;
    end
  end

  // Drive tracker events and counts
  assign open0_valid = s2_open[0];
  assign open0_wave = s2_pair.record0[127:120];
  assign open1_valid = s2_open[1];
  assign open1_wave = s2_pair.record1[127:120];
  assign last0_valid = s2_last[0];
  assign last0_wave = s2_pair.record0[127:120];
  assign last0_seq = s2_pair.record0[119:115];
  assign last1_valid = s2_last[1];
  assign last1_wave = s2_pair.record1[127:120];
  assign last1_seq = s2_pair.record1[119:115];

  assign count_rays = s2_rays;
  assign count_env = s2_env;
  assign count_unmatched = s2_unmatched;

  // Hold post-numbering queue
  // Use one-hot slots to keep the head select a flat AND-OR.
  logic [QUEUE_PAIRS-1:0] read_slot;
  logic [QUEUE_PAIRS-1:0] write_slot;
  logic [3:0] queue_count;
  logic queue_empty;
  logic head_queued;
  logic [1:0] queue_valid [QUEUE_PAIRS];
  pair_t queue_pair [QUEUE_PAIRS];
  logic s2_any;

  assign s2_any = s2_valid != 2'b00;

  // Write the entry at write_slot and step write_slot whenever stage 2 holds a
  // pair. A pair that issues straight from stage 2 then steps read_slot as well,
  // which keeps issue out of the clock gate enable and of write_slot.
  for (genvar i = 0; i < QUEUE_PAIRS; i++) begin : g_entry
    logic entry_clk;
    logic [1:0] entry_valid;
    pair_t entry_pair;

    rtc_clock_gate u_gate (
      .clk     (clk),
      .enable  (s2_any && write_slot[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_valid <= s2_valid;
      entry_pair <= s2_pair;
    end

    assign queue_valid[i] = entry_valid;
    assign queue_pair[i] = entry_pair;
  end

  // Select head pair
  logic [1:0] head_valid;
  pair_t head;

  always_comb begin
    head_valid = queue_empty ? s2_valid : 2'b00;
    head = queue_empty ? s2_pair : '0;
    for (int i = 0; i < QUEUE_PAIRS; i++) begin
      if (read_slot[i] && !queue_empty) begin
        head_valid = head_valid | queue_valid[i];
        head = head | queue_pair[i];
      end
    end
  end

  // Select head control
  // Issue reads its fields from queued_control, a register that holds the control of the
  // queue head, or from the stage 2 copy while the queue is empty. The select is
  // head_queued, the inverse of queue_empty in a flop of its own, so the wide head select
  // above and its large fanout stay off the issue path.
  control_t queued_control;
  control_t head_control;

  assign head_control = head_queued ? queued_control : stage2_control;

  // Check room for the head pair
  // Every counter holds registered flags for room of one and of two. The demand on each
  // counter and the room check are formed for both candidates, the queued head and the
  // stage 2 copy, and head_queued picks the result, so its select is the last gate
  // before issue.
  logic [2:0] bank_credit [16];
  logic [OCC_BITS-1:0] occupancy [N_BINS];
  logic [6:0] octant_credit [8];
  logic [15:0] bank_one;
  logic [15:0] bank_two;
  logic [N_BINS-1:0] room_one;
  logic [N_BINS-1:0] room_two;
  logic [7:0] octant_one;
  logic [7:0] octant_two;
  control_t candidate;
  logic [1:0] bank_demand [2][16];
  logic [1:0] ring_demand [2][N_BINS];
  logic [1:0] octant_demand [2][8];
  logic [1:0] fits;
  logic issue;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      candidate = (c == 1) ? queued_control : stage2_control;
      fits[c] = candidate.vacant != 2'b11 && (candidate.env == 2'b00 || env_space);
      for (int j = 0; j < 16; j++) begin
        bank_demand[c][j] = 2'(!candidate.vacant[0] && candidate.bank0 == 4'(j))
                          + 2'(!candidate.vacant[1] && candidate.bank1 == 4'(j));
        if (!room_for(bank_demand[c][j], bank_one[j], bank_two[j])) begin
          fits[c] = 1'b0;
        end
      end
      for (int b = 0; b < N_BINS; b++) begin
        ring_demand[c][b] = 2'(!candidate.vacant[0] && candidate.bin0 == 5'(b))
                          + 2'(!candidate.vacant[1] && candidate.bin1 == 5'(b));
        if (!room_for(ring_demand[c][b], room_one[b], room_two[b])) begin
          fits[c] = 1'b0;
        end
      end
      for (int o = 0; o < 8; o++) begin
        octant_demand[c][o] = 2'(candidate.env[0] && candidate.octant0 == 3'(o))
                            + 2'(candidate.env[1] && candidate.octant1 == 3'(o));
        if (!room_for(octant_demand[c][o], octant_one[o], octant_two[o])) begin
          fits[c] = 1'b0;
        end
      end
    end
  end

  assign issue = fits[head_queued];

  // Take head demand per counter
  logic [1:0] bank_need [16];
  logic [1:0] ring_need [N_BINS];
  logic [1:0] octant_need [8];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      bank_need[j] = bank_demand[head_queued][j];
    end
    for (int b = 0; b < N_BINS; b++) begin
      ring_need[b] = ring_demand[head_queued][b];
    end
    for (int o = 0; o < 8; o++) begin
      octant_need[o] = octant_demand[head_queued][o];
    end
  end

  // Load the control of the next queue head
  // After an issue the next head is the entry behind the head, or the stage 2 pair
  // when the queue held one pair. An empty queue takes the stage 2 pair, which is the
  // head once it is written.
  logic [QUEUE_PAIRS-1:0] read_after;
  logic [1:0] second_valid;
  pair_t second;

  assign read_after = {read_slot[QUEUE_PAIRS-2:0], read_slot[QUEUE_PAIRS-1]};

  always_comb begin
    second_valid = 2'b00;
    second = '0;
    for (int i = 0; i < QUEUE_PAIRS; i++) begin
      if (read_after[i]) begin
        second_valid = second_valid | queue_valid[i];
        second = second | queue_pair[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && queue_count >= 4'd2) begin
      queued_control <= control_of(second_valid, second);
    end else if (issue || queue_empty) begin
      queued_control <= stage2_control;
    end
  end

  // Advance queue slots
  // Form the count for both outcomes and let issue pick one.
  logic [3:0] count_held;
  logic [3:0] count_issued;

  assign count_held = queue_count + 4'(s2_any);
  assign count_issued = count_held - 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_slot <= QUEUE_PAIRS'(1);
      write_slot <= QUEUE_PAIRS'(1);
      queue_count <= 4'd0;
      queue_empty <= 1'b1;
      head_queued <= 1'b0;
    end else begin
      if (issue) begin
        read_slot <= read_after;
      end
      if (s2_any) begin
        write_slot <= {write_slot[QUEUE_PAIRS-2:0], write_slot[QUEUE_PAIRS-1]};
      end
      if (issue) begin
        queue_count <= count_issued;
        queue_empty <= count_issued == 4'd0;
        head_queued <= count_issued != 4'd0;
      end else begin
        queue_count <= count_held;
        queue_empty <= count_held == 4'd0;
        head_queued <= count_held != 4'd0;
      end
    end
  end

  // Update bank credits
  // Form each counter and its room flags for both outcomes from the head alone and let
  // issue pick one, to keep issue the last input of every update. Only the counters that
  // the head uses follow issue, which keeps its fanout to one gate per counter.
  logic [2:0] bank_returned [16];
  logic [2:0] bank_taken [16];
  logic [15:0] bank_take;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      bank_returned[j] = bank_credit[j] + 3'(bank_pop[j]);
      bank_taken[j] = bank_returned[j] - 3'(bank_need[j]);
      bank_take[j] = issue && bank_need[j] != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      if (reset) begin
        bank_credit[j] <= 3'(BANK_CREDITS);
        bank_one[j] <= 1'b1;
        bank_two[j] <= 1'b1;
      end else if (bank_take[j]) begin
        bank_credit[j] <= bank_taken[j];
        bank_one[j] <= bank_taken[j] != 3'd0;
        bank_two[j] <= bank_taken[j] >= 3'd2;
      end else begin
        bank_credit[j] <= bank_returned[j];
        bank_one[j] <= bank_returned[j] != 3'd0;
        bank_two[j] <= bank_returned[j] >= 3'd2;
      end
    end
  end

  // Update ring occupancy
  logic [1:0] ring_release [N_BINS];
  logic [OCC_BITS-1:0] ring_left [N_BINS];
  logic [OCC_BITS-1:0] ring_taken [N_BINS];
  logic [N_BINS-1:0] ring_take;

  always_comb begin
    for (int b = 0; b < N_BINS; b++) begin
      ring_release[b] = (read_valid && read_bin == 5'(b)) ? read_count : 2'd0;
      ring_left[b] = occupancy[b] - OCC_BITS'(ring_release[b]);
      ring_taken[b] = ring_left[b] + OCC_BITS'(ring_need[b]);
      ring_take[b] = issue && ring_need[b] != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < N_BINS; b++) begin
      if (reset) begin
        occupancy[b] <= '0;
        room_one[b] <= 1'b1;
        room_two[b] <= 1'b1;
      end else if (ring_take[b]) begin
        occupancy[b] <= ring_taken[b];
        room_one[b] <= ring_taken[b] < OCC_BITS'(DEPTH);
        room_two[b] <= ring_taken[b] < OCC_BITS'(DEPTH - 1);
      end else begin
        occupancy[b] <= ring_left[b];
        room_one[b] <= ring_left[b] < OCC_BITS'(DEPTH);
        room_two[b] <= ring_left[b] < OCC_BITS'(DEPTH - 1);
      end
    end
  end

  // Update octant credits
  logic [6:0] octant_returned [8];
  logic [6:0] octant_taken [8];
  logic [7:0] octant_take;

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      octant_returned[o] = octant_credit[o];
      if (env_free_valid && env_free_octant == 3'(o)) begin
        octant_returned[o] = octant_credit[o] + 7'(env_free_count);
      end
      octant_taken[o] = octant_returned[o] - 7'(octant_need[o]);
      octant_take[o] = issue && octant_need[o] != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      if (reset) begin
        octant_credit[o] <= 7'(OCTANT_CREDITS);
        octant_one[o] <= 1'b1;
        octant_two[o] <= 1'b1;
      end else if (octant_take[o]) begin
        octant_credit[o] <= octant_taken[o];
        octant_one[o] <= octant_taken[o] != 7'd0;
        octant_two[o] <= octant_taken[o] >= 7'd2;
      end else begin
        octant_credit[o] <= octant_returned[o];
        octant_one[o] <= octant_returned[o] != 7'd0;
        octant_two[o] <= octant_returned[o] >= 7'd2;
      end
    end
  end

  // Load stage 3 register W
  // Load the payload every cycle and gate only the valid bits with issue.
  logic [1:0] w_valid;
  logic [1:0] w_env;
  logic [127:0] w_record0;
  logic [127:0] w_record1;
  logic [4:0] w_bin0;
  logic [4:0] w_bin1;
  logic [7:0] w_row0;
  logic [7:0] w_row1;

  always_ff @(posedge clk) begin
    if (reset) begin
      w_valid <= 2'b00;
      w_env <= 2'b00;
    end else begin
      w_valid <= issue ? ~head_control.vacant : 2'b00;
      w_env <= issue ? head_control.env : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    w_record0 <= head.record0;
    w_record1 <= head.record1;
    w_bin0 <= head.bin0;
    w_bin1 <= head.bin1;
    w_row0 <= head.row0;
    w_row1 <= head.row1;
  end

  // Decode the write banks into stage 3
  // The hits load every cycle from the head control, without issue, and wr0_valid and
  // wr1_valid qualify them in the slices. The port 0 hit also selects the entry data alone,
  // so it must stay low for a vacant slot, whose bank reads as 0. Each bank gets four copies
  // of it, one for each quarter of an entry, so that no select drives a whole entry.
  for (genvar b = 0; b < 16; b++) begin : g_hit
    for (genvar c = 0; c < 4; c++) begin : g_copy
      rtc_select_copy u_hit0 (
        .clk (clk),
        .d   (!head_control.vacant[0] && head_control.bank0 == 4'(b)),
        .q   (wr0_hit[b][c])
      );
    end

    rtc_select_copy u_hit1 (
      .clk (clk),
      .d   (head_control.bank1 == 4'(b)),
      .q   (wr1_hit[b])
    );
  end

  assign wr0_valid = w_valid[0];
  assign wr0_row = w_row0;
  assign wr0_data = w_record0;
  assign wr1_valid = w_valid[1];
  assign wr1_row = w_row1;
  assign wr1_data = w_record1;

  assign issue0_valid = w_valid[0];
  assign issue0_bin = w_bin0;
  assign issue1_valid = w_valid[1];
  assign issue1_bin = w_bin1;

  assign env0_valid = w_env[0];
  assign env0_octant = w_record0[94:92];
  assign env0_entry = {w_record0[127:110], w_record0[45:0]};
  assign env1_valid = w_env[1];
  assign env1_octant = w_record1[94:92];
  assign env1_entry = {w_record1[127:110], w_record1[45:0]};

  // Grant ingress space
  // Count every pair that can still reach the queue, which is stage 2, stage
  // 1, the input registers (space two cycles back) and the ready registers
  // (space one cycle back). Space is given only while that count is below
  // QUEUE_PAIRS, and the queue then never overflows.
  logic space_d1;
  logic space_d2;
  logic [3:0] committed;

  assign committed = queue_count
                   + 4'(s2_valid != 2'b00)
                   + 4'(in0_valid || in1_valid)
                   + 4'(space_d2)
                   + 4'(space_d1);
  assign space = committed < 4'(QUEUE_PAIRS);

  always_ff @(posedge clk) begin
    if (reset) begin
      space_d1 <= 1'b0;
      space_d2 <= 1'b0;
    end else begin
      space_d1 <= space;
      space_d2 <= space_d1;
    end
  end

  // Report idle status
  // A record in W needs no term here because its bin occupancy counts it.
  logic rings_empty;

  always_comb begin
    rings_empty = 1'b1;
    for (int b = 0; b < N_BINS; b++) begin
      if (occupancy[b] != '0) begin
        rings_empty = 1'b0;
      end
    end
  end

  assign empty = s2_idle && queue_empty && rings_empty;

  // Arm the checks at the first reset
  // The queue, the counters and their room flags hold no defined state until the
  // region's reset copy has passed the reset on, so every check here waits for it.
  logic checks_armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Check queue, wave rule and counters
  queue_overflow: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !(s2_any && !issue && queue_count == 4'(QUEUE_PAIRS)));

  last_before_same_wave: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !(same_wave && last0));

  // Check head control against the head pair
  head_control_copy: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    head_control == control_of(head_valid, head));

  // Check issue against the counters themselves
  logic room_direct;

  always_comb begin
    room_direct = 1'b1;
    for (int j = 0; j < 16; j++) begin
      if (3'(bank_need[j]) > bank_credit[j]) begin
        room_direct = 1'b0;
      end
    end
    for (int b = 0; b < N_BINS; b++) begin
      if (OCC_BITS'(ring_need[b]) > OCC_BITS'(DEPTH) - occupancy[b]) begin
        room_direct = 1'b0;
      end
    end
    for (int o = 0; o < 8; o++) begin
      if (7'(octant_need[o]) > octant_credit[o]) begin
        room_direct = 1'b0;
      end
    end
  end

  issue_rule: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    issue == (head_control.vacant != 2'b11 && room_direct && (head_control.env == 2'b00 || env_space)));

  // Check the early count read against a direct one
  logic [4:0] direct0;
  logic [4:0] direct1;
  logic forward0;
  logic forward1;

  assign direct0 = wave_open[wave0] ? wave_count[wave0] : 5'd0;
  assign direct1 = wave_open[wave1] ? wave_count[wave1] : 5'd0;
  assign forward0 = (s2_valid[1] && written_wave1 == wave0) || (s2_valid[0] && written_wave0 == wave0);
  assign forward1 = (s2_valid[1] && written_wave1 == wave1) || (s2_valid[0] && written_wave0 == wave1);

  early_count_read0: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !in0_valid || forward0 || early0 == direct0);

  write_hit0: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !w_valid[0] || wr0_hit == 64'(4'b1111) << (4 * $past(head_control.bank0)));

  write_hit1: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !w_valid[1] || wr1_hit == 16'(1) << $past(head_control.bank1));

  early_count_read1: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !in1_valid || forward1 || early1 == direct1);

  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      for (int b = 0; b < N_BINS; b++) begin : ring_checks
        assert (occupancy[b] <= OCC_BITS'(DEPTH));
        assert (room_one[b] == (occupancy[b] < OCC_BITS'(DEPTH)));
        assert (room_two[b] == (occupancy[b] < OCC_BITS'(DEPTH - 1)));
        assert (OCC_BITS'(ring_release[b]) <= occupancy[b]);
      end
      for (int j = 0; j < 16; j++) begin : bank_checks
        assert (!issue || 3'(bank_need[j]) <= bank_credit[j]);
        assert (bank_credit[j] <= 3'(BANK_CREDITS));
        assert (bank_one[j] == (bank_credit[j] != 3'd0));
        assert (bank_two[j] == (bank_credit[j] >= 3'd2));
      end
      for (int o = 0; o < 8; o++) begin : octant_checks
        assert (!issue || 7'(octant_need[o]) <= octant_credit[o]);
        assert (octant_credit[o] <= 7'(OCTANT_CREDITS));
        assert (octant_one[o] == (octant_credit[o] != 7'd0));
        assert (octant_two[o] == (octant_credit[o] >= 7'd2));
      end
    end
  end

endmodule
