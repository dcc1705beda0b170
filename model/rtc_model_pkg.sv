// Collector reference model

package rtc_model_pkg;

  localparam int WAVES = 256;
  localparam int TABLE_ENTRIES = 32;
  localparam int MAX_BINS = 32;
  localparam int OCTANTS = 8;
  localparam int COUNTERS = 9;
  localparam int WAVE_RAYS = 32;
  localparam int READABLE_DELAY = 11;
  localparam int REQUEST_DELAY = 16;
  localparam int READ_CYCLES = 6;
  localparam int LEAVE_DELAY = REQUEST_DELAY + READ_CYCLES;
  localparam int LIMIT_RESET = 1024;
  localparam logic [31:0] ID_VALUE = 32'h5254_4301;

  // register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_DEFAULT_BIN = 12'h00C;
  localparam logic [11:0] ADDR_ENV_AGE_LIMIT = 12'h010;
  localparam logic [11:0] ADDR_COUNTERS = 12'h020;
  localparam logic [11:0] ADDR_BIN_TABLE = 12'h100;
  localparam logic [11:0] ADDR_AGE_LIMIT = 12'h200;

  // counter order in the register map
  localparam int RAYS_IN = 0;
  localparam int ENV_RAYS = 1;
  localparam int UNMATCHED = 2;
  localparam int FULL_WAVES = 3;
  localparam int AGED_WAVES = 4;
  localparam int TEX_BATCHES = 5;
  localparam int COMPLETIONS = 6;
  localparam int TOKENS = 7;
  localparam int DROPPED = 8;

  function automatic string counter_name(int index);
    case (index)
      RAYS_IN: return "RAYS_IN";
      ENV_RAYS: return "ENV_RAYS";
      UNMATCHED: return "UNMATCHED";
      FULL_WAVES: return "FULL_WAVES";
      AGED_WAVES: return "AGED_WAVES";
      TEX_BATCHES: return "TEX_BATCHES";
      COMPLETIONS: return "COMPLETIONS";
      TOKENS: return "TOKENS";
      default: return "DROPPED";
    endcase
  endfunction

  // record fields
  function automatic logic [7:0] record_wave(logic [127:0] record);
    return record[127:120];
  endfunction

  function automatic logic [4:0] record_seq(logic [127:0] record);
    return record[119:115];
  endfunction

  function automatic logic record_last(logic [127:0] record);
    return record[109];
  endfunction

  function automatic logic record_env(logic [127:0] record);
    return record[108];
  endfunction

  function automatic logic [9:0] record_shader(logic [127:0] record);
    return record[107:98];
  endfunction

  function automatic logic [2:0] record_layout(logic [127:0] record);
    return record[97:95];
  endfunction

  function automatic logic [2:0] record_octant(logic [127:0] record);
    return record[94:92];
  endfunction

  function automatic logic [127:0] make_record(logic [7:0] wave, logic [4:0] seq, logic [4:0] lane, logic last, logic env,
                                               logic [9:0] shader, logic [2:0] layout, logic [2:0] sign, logic [91:0] payload);
    return {wave, seq, lane, last, env, shader, layout, sign, payload};
  endfunction

  function automatic logic [127:0] with_seq(logic [127:0] record, logic [4:0] seq);
    logic [127:0] numbered;
    numbered = record;
    numbered[119:115] = seq;
    return numbered;
  endfunction

  function automatic logic [63:0] lookup_entry(logic [127:0] record);
    return {record[127:110], record[45:0]};
  endfunction

  function automatic logic [31:0] table_word(logic valid, logic [4:0] bin, logic [2:0] layout, logic [9:0] shader);
    return {valid, 10'd0, bin, 1'b0, layout, 2'd0, shader};
  endfunction

  function automatic string describe_record(logic [127:0] record);
    return $sformatf("wave %0d seq %0d lane %0d last %0d env %0d key %0h/%0d", record[127:120], record[119:115],
                     record[114:110], record[109], record[108], record[107:98], record[97:95]);
  endfunction

  typedef struct {
    logic [127:0] record;
    longint accepted;
    int bin;
    int index;
  } ray_t;

  typedef struct {
    logic [63:0] entry;
    longint accepted;
  } entry_t;

  typedef struct {
    int bin;
    int rays;
    int first_index;
    longint first_accepted;
    longint last_accepted;
    longint registered;
    longint finished;
  } wave_log_t;

  typedef struct {
    int octant;
    int entries;
    longint first_accepted;
    longint registered;
  } batch_log_t;

  // A new limit may act from the address phase of its write, and the old one lasts to the end of the data phase.
  typedef struct {
    longint from_edge;
    longint settled_edge;
    int value;
  } limit_step_t;

  // Own generator, so that a seed gives the same run in every simulator.
  class rtc_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E37_79B9, seed} ^ 64'hD1B5_4A32_D192_ED03;
      if (state == 64'd0)
        state = 64'd1;
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  class rtc_model;
    int n_bins;
    int depth;

    // configuration
    bit enable;
    bit flush;
    logic [4:0] default_bin;
    logic [14:0] env_age_limit;
    logic [31:0] bin_table[TABLE_ENTRIES];
    logic [14:0] age_limit[MAX_BINS];
    logic [31:0] alternate[logic [11:0]];
    logic [31:0] counter[COUNTERS];

    // numbering and completions
    int seq_next[WAVES];
    bit open[WAVES];
    bit last_seen[WAVES];
    int last_seq[WAVES];
    logic [31:0] done[WAVES];
    int next_token[WAVES];
    int uses[WAVES];

    // bins and octants
    ray_t bin_queue[MAX_BINS][$];
    int bin_accepted[MAX_BINS];
    int bin_dispatched[MAX_BINS];
    longint dispatched_accept[MAX_BINS][64];
    int group_base[MAX_BINS];
    limit_step_t bin_limit_steps[MAX_BINS][$];
    entry_t octant_queue[OCTANTS][$];
    limit_step_t env_limit_steps[$];

    // dispatch port state
    bit wave_open;
    int wave_bin;
    int wave_rays;
    int wave_first_index;
    longint wave_first_accepted;
    longint wave_last_accepted;
    longint wave_registered;
    wave_log_t wave_log[$];

    // texture port state
    bit batch_open;
    int batch_octant;
    int batch_entries;
    longint batch_first_accepted;
    longint batch_registered;
    batch_log_t batch_log[$];

    function new(int bin_count);
      n_bins = bin_count;
      depth = 16 * (256 / bin_count);
      reset(0);
    endfunction

    function void reset(longint cycle);
      enable = 1'b1;
      flush = 1'b0;
      default_bin = '0;
      env_age_limit = 15'(LIMIT_RESET);
      alternate.delete();
      for (int i = 0; i < TABLE_ENTRIES; i++)
        bin_table[i] = '0;
      for (int i = 0; i < COUNTERS; i++)
        counter[i] = '0;
      for (int w = 0; w < WAVES; w++) begin
        seq_next[w] = 0;
        open[w] = 1'b0;
        last_seen[w] = 1'b0;
        last_seq[w] = 0;
        done[w] = '0;
        next_token[w] = 0;
      end
      for (int b = 0; b < MAX_BINS; b++) begin
        age_limit[b] = 15'(LIMIT_RESET);
        bin_queue[b].delete();
        bin_accepted[b] = 0;
        bin_dispatched[b] = 0;
        group_base[b] = 0;
        bin_limit_steps[b].delete();
        bin_limit_steps[b].push_back('{cycle, cycle, LIMIT_RESET});
      end
      for (int o = 0; o < OCTANTS; o++)
        octant_queue[o].delete();
      env_limit_steps.delete();
      env_limit_steps.push_back('{cycle, cycle, LIMIT_RESET});
      wave_open = 1'b0;
      batch_open = 1'b0;
    endfunction

    // look up the bin table
    function int lookup(logic [9:0] shader, logic [2:0] layout, output bit unmatched);
      unmatched = 1'b0;
      for (int i = 0; i < TABLE_ENTRIES; i++)
        if (bin_table[i][31] && bin_table[i][9:0] == shader && bin_table[i][14:12] == layout)
          return int'(bin_table[i][20:16]) % n_bins;
      unmatched = 1'b1;
      return int'(default_bin) % n_bins;
    endfunction

    function void count(int index, int amount = 1);
      counter[index] = counter[index] + 32'(amount);
    endfunction

    // accept a record, port 0 first
    function string accept(logic [127:0] record, longint cycle, output logic [127:0] numbered, output int bin);
      int wave;
      int seq;
      bit unmatched;
      string problem;
      problem = "";
      wave = int'(record_wave(record));
      if (open[wave] && last_seen[wave])
        problem = $sformatf("wave %0d used again before its final token", wave);
      if (seq_next[wave] >= WAVE_RAYS)
        problem = $sformatf("wave %0d has more than 32 rays", wave);
      seq = seq_next[wave] % WAVE_RAYS;
      numbered = with_seq(record, 5'(seq));
      if (!open[wave]) begin
        open[wave] = 1'b1;
        done[wave] = '0;
        next_token[wave] = 0;
        uses[wave]++;
      end
      if (record_last(record)) begin
        last_seen[wave] = 1'b1;
        last_seq[wave] = seq;
        seq_next[wave] = 0;
      end else begin
        seq_next[wave] = seq + 1;
      end

      bin = lookup(record_shader(record), record_layout(record), unmatched);
      bin_queue[bin].push_back('{numbered, cycle, bin, bin_accepted[bin]});
      bin_accepted[bin]++;
      count(RAYS_IN);
      if (unmatched)
        count(UNMATCHED);
      if (record_env(record)) begin
        count(ENV_RAYS);
        octant_queue[record_octant(record)].push_back('{lookup_entry(numbered), cycle});
      end
      return problem;
    endfunction

    // find the lowest limit in force over an interval
    function int lowest_limit(ref limit_step_t steps[$], input longint from_edge, input longint to_edge);
      int lowest;
      lowest = 32'h7FFF_FFFF;
      for (int i = 0; i < steps.size(); i++) begin
        longint step_end;
        step_end = (i + 1 < steps.size()) ? steps[i + 1].settled_edge : to_edge;
        if (steps[i].from_edge <= to_edge && step_end >= from_edge && steps[i].value < lowest)
          lowest = steps[i].value;
      end
      return lowest;
    endfunction

    function void step_bin_limit(int bin, longint started, longint cycle);
      bin_limit_steps[bin].push_back('{started, cycle, flush ? 0 : int'(age_limit[bin])});
      if (bin_limit_steps[bin].size() > 64)
        void'(bin_limit_steps[bin].pop_front());
    endfunction

    function void step_env_limit(longint started, longint cycle);
      env_limit_steps.push_back('{started, cycle, flush ? 0 : int'(env_age_limit)});
      if (env_limit_steps.size() > 64)
        void'(env_limit_steps.pop_front());
    endfunction

    // check a dispatch beat at its transfer
    function string dispatch_beat(logic [255:0] data, logic [1:0] slots, logic first, logic last, int bin,
                                  longint cycle, longint registered);
      string problem;
      problem = "";
      if (slots != 2'b11 && slots != 2'b01)
        problem = {problem, $sformatf("disp_slot_valid %b; ", slots)};
      if (bin >= n_bins)
        problem = {problem, $sformatf("disp_bin %0d beyond N_BINS; ", bin)};
      if (first) begin
        if (wave_open)
          problem = {problem, "disp_first inside a wave; "};
        wave_open = 1'b1;
        wave_bin = bin;
        wave_rays = 0;
        wave_registered = registered;
        wave_first_index = bin_dispatched[bin % MAX_BINS];
        wave_first_accepted = bin_queue[bin % MAX_BINS].size() > 0 ? bin_queue[bin % MAX_BINS][0].accepted : cycle;
      end else begin
        if (!wave_open)
          problem = {problem, "beat without disp_first; "};
        if (bin != wave_bin)
          problem = {problem, $sformatf("disp_bin changed from %0d to %0d inside a wave; ", wave_bin, bin)};
      end
      if (slots == 2'b01 && !last)
        problem = {problem, "half beat before disp_last; "};
      for (int slot = 0; slot < 2; slot++) begin
        logic [127:0] seen;
        ray_t expected;
        if (!slots[slot])
          continue;
        seen = data[slot * 128 +: 128];
        if (bin_queue[bin % MAX_BINS].size() == 0) begin
          problem = {problem, $sformatf("slot %0d carries %s but bin %0d holds no ray; ", slot, describe_record(seen), bin)};
          continue;
        end
        expected = bin_queue[bin % MAX_BINS].pop_front();
        dispatched_accept[bin % MAX_BINS][bin_dispatched[bin % MAX_BINS] % 64] = expected.accepted;
        bin_dispatched[bin % MAX_BINS]++;
        wave_rays++;
        wave_last_accepted = expected.accepted;
        if (seen !== expected.record)
          problem = {problem, $sformatf("bin %0d slot %0d carries %s, expected %s; ", bin, slot, describe_record(seen),
                                        describe_record(expected.record))};
        if (expected.accepted + READABLE_DELAY + READ_CYCLES > wave_registered)
          problem = {problem, $sformatf("ray accepted at %0d left in a wave registered at %0d, inside its fixed delay; ",
                                        expected.accepted, wave_registered)};
      end
      if (wave_rays > WAVE_RAYS)
        problem = {problem, "wave longer than 32 rays; "};
      if (last && wave_open) begin
        int limit;
        int group_start;
        longint reference;
        wave_open = 1'b0;
        if (wave_rays == WAVE_RAYS) begin
          count(FULL_WAVES);
          group_base[wave_bin] = bin_dispatched[wave_bin];
        end else begin
          count(AGED_WAVES);
          group_start = group_base[wave_bin] + ((wave_first_index - group_base[wave_bin]) / WAVE_RAYS) * WAVE_RAYS;
          reference = group_start == wave_first_index ? wave_first_accepted : dispatched_accept[wave_bin][group_start % 64];
          limit = lowest_limit(bin_limit_steps[wave_bin], reference, wave_registered);
          if (wave_registered < reference + LEAVE_DELAY + limit)
            problem = {problem, $sformatf("wave of %0d rays from bin %0d registered at %0d, before its age limit %0d (oldest ray accepted at %0d); ",
                                          wave_rays, wave_bin, wave_registered, limit, reference)};
        end
        wave_log.push_back('{wave_bin, wave_rays, wave_first_index, wave_first_accepted, wave_last_accepted, wave_registered, cycle});
      end
      return problem;
    endfunction

    // check a texture beat
    function string texture_beat(logic [127:0] data, logic [1:0] slots, logic first, logic last, int octant,
                                 longint cycle, longint registered);
      string problem;
      problem = "";
      if (slots != 2'b11 && slots != 2'b01)
        problem = {problem, $sformatf("tex_slot_valid %b; ", slots)};
      if (first) begin
        if (batch_open)
          problem = {problem, "tex_first inside a batch; "};
        batch_open = 1'b1;
        batch_octant = octant;
        batch_entries = 0;
        batch_registered = registered;
        batch_first_accepted = octant_queue[octant].size() > 0 ? octant_queue[octant][0].accepted : cycle;
      end else begin
        if (!batch_open)
          problem = {problem, "beat without tex_first; "};
        if (octant != batch_octant)
          problem = {problem, $sformatf("tex_octant changed from %0d to %0d inside a batch; ", batch_octant, octant)};
      end
      if (slots == 2'b01 && !last)
        problem = {problem, "half beat before tex_last; "};
      for (int slot = 0; slot < 2; slot++) begin
        logic [63:0] seen;
        entry_t expected;
        if (!slots[slot])
          continue;
        seen = data[slot * 64 +: 64];
        if (octant_queue[octant].size() == 0) begin
          problem = {problem, $sformatf("slot %0d carries entry %h but octant %0d holds none; ", slot, seen, octant)};
          continue;
        end
        expected = octant_queue[octant].pop_front();
        batch_entries++;
        if (seen !== expected.entry)
          problem = {problem, $sformatf("octant %0d slot %0d carries entry %h, expected %h; ", octant, slot, seen, expected.entry)};
        if (expected.accepted >= registered)
          problem = {problem, $sformatf("entry accepted at %0d sent in a beat registered at %0d; ", expected.accepted, registered)};
      end
      if (batch_entries > WAVE_RAYS)
        problem = {problem, "batch longer than 32 entries; "};
      if (last && batch_open) begin
        int limit;
        batch_open = 1'b0;
        count(TEX_BATCHES);
        if (batch_entries < WAVE_RAYS) begin
          limit = lowest_limit(env_limit_steps, batch_first_accepted, batch_registered);
          if (batch_registered < batch_first_accepted + limit)
            problem = {problem, $sformatf("batch of %0d entries from octant %0d registered at %0d, before its age limit %0d (oldest accepted at %0d); ",
                                          batch_entries, batch_octant, batch_registered, limit, batch_first_accepted)};
        end
        batch_log.push_back('{batch_octant, batch_entries, batch_first_accepted, batch_registered});
      end
      return problem;
    endfunction

    // take a completion slot, 1 when it is dropped
    function bit completion(int wave, int seq);
      bit drop;
      count(COMPLETIONS);
      drop = 1'b0;
      if (!open[wave])
        drop = 1'b1;
      else if (last_seen[wave] && done[wave] == 32'((64'd1 << (last_seq[wave] + 1)) - 1))
        drop = 1'b1;
      else if (done[wave][seq] || seq < next_token[wave])
        drop = 1'b1;
      else if (last_seen[wave] && seq > last_seq[wave])
        drop = 1'b1;
      if (drop)
        count(DROPPED);
      else
        done[wave][seq] = 1'b1;
      return drop;
    endfunction

    // Check a token slot. Tokens of an edge are taken before its completions.
    function string token(int wave, int seq, logic final_flag, output bit closed);
      bit expect_final;
      closed = 1'b0;
      count(TOKENS);
      if (!open[wave])
        return $sformatf("token %0d.%0d for a wave that is not open", wave, seq);
      if (seq != next_token[wave])
        return $sformatf("token %0d.%0d out of order, expected seq %0d", wave, seq, next_token[wave]);
      if (!done[wave][seq])
        return $sformatf("token %0d.%0d before its completion was accepted", wave, seq);
      expect_final = last_seen[wave] && seq == last_seq[wave];
      next_token[wave]++;
      if (expect_final) begin
        open[wave] = 1'b0;
        last_seen[wave] = 1'b0;
        done[wave] = '0;
        next_token[wave] = 0;
        closed = 1'b1;
      end
      if (final_flag != expect_final)
        return $sformatf("token %0d.%0d has sb_final %0d, expected %0d", wave, seq, final_flag, expect_final);
      return "";
    endfunction

    // quiet-state queries
    function int rays_held();
      int total;
      total = 0;
      for (int b = 0; b < MAX_BINS; b++)
        total += bin_queue[b].size();
      return total;
    endfunction

    function int entries_held();
      int total;
      total = 0;
      for (int o = 0; o < OCTANTS; o++)
        total += octant_queue[o].size();
      return total;
    endfunction

    function int waves_open();
      int total;
      total = 0;
      for (int w = 0; w < WAVES; w++)
        total += int'(open[w]);
      return total;
    endfunction

    function int tokens_waiting();
      int total;
      total = 0;
      for (int w = 0; w < WAVES; w++)
        if (open[w] && done[w][next_token[w] % 32])
          total++;
      return total;
    endfunction

    function logic [31:0] status();
      return {29'd0, waves_open() == 0, entries_held() == 0, rays_held() == 0};
    endfunction

    // register map
    function bit mapped(logic [11:0] address);
      if (address[1:0] != 2'b00)
        return 1'b0;
      if (address <= ADDR_ENV_AGE_LIMIT)
        return 1'b1;
      if (address >= ADDR_COUNTERS && address <= ADDR_COUNTERS + 12'(4 * (COUNTERS - 1)))
        return 1'b1;
      if (address >= ADDR_BIN_TABLE && address < ADDR_BIN_TABLE + 12'(4 * TABLE_ENTRIES))
        return 1'b1;
      if (address >= ADDR_AGE_LIMIT && address < ADDR_AGE_LIMIT + 12'(4 * n_bins))
        return 1'b1;
      return 1'b0;
    endfunction

    function bit is_counter(logic [11:0] address);
      return address >= ADDR_COUNTERS && address <= ADDR_COUNTERS + 12'(4 * (COUNTERS - 1));
    endfunction

    function logic [31:0] writable_bits(logic [11:0] address);
      if (address == ADDR_CONTROL)
        return 32'h0000_0003;
      if (address == ADDR_DEFAULT_BIN)
        return 32'h0000_001F;
      if (address == ADDR_ENV_AGE_LIMIT || (address >= ADDR_AGE_LIMIT && mapped(address)))
        return 32'h0000_7FFF;
      if (address >= ADDR_BIN_TABLE && address < ADDR_BIN_TABLE + 12'(4 * TABLE_ENTRIES))
        return 32'h801F_73FF;
      return '0;
    endfunction

    function logic [31:0] reset_value(logic [11:0] address);
      if (address == ADDR_ID)
        return ID_VALUE;
      if (address == ADDR_CONTROL)
        return 32'd1;
      if (address == ADDR_STATUS)
        return 32'd7;
      if (address == ADDR_ENV_AGE_LIMIT || (address >= ADDR_AGE_LIMIT && mapped(address)))
        return 32'(LIMIT_RESET);
      return '0;
    endfunction

    function logic [31:0] read_value(logic [11:0] address);
      if (address == ADDR_ID)
        return ID_VALUE;
      if (address == ADDR_CONTROL)
        return {30'd0, flush, enable};
      if (address == ADDR_STATUS)
        return status();
      if (address == ADDR_DEFAULT_BIN)
        return {27'd0, default_bin};
      if (address == ADDR_ENV_AGE_LIMIT)
        return {17'd0, env_age_limit};
      if (is_counter(address))
        return counter[(address - ADDR_COUNTERS) >> 2];
      if (address >= ADDR_BIN_TABLE && address < ADDR_BIN_TABLE + 12'(4 * TABLE_ENTRIES))
        return bin_table[(address - ADDR_BIN_TABLE) >> 2];
      if (address >= ADDR_AGE_LIMIT && mapped(address))
        return {17'd0, age_limit[(address - ADDR_AGE_LIMIT) >> 2]};
      return '0;
    endfunction

    // announce a limit write at its address phase
    function void announce_write(logic [11:0] address, logic [31:0] data, longint started);
      if (address == ADDR_CONTROL && data[1] && !flush) begin
        for (int b = 0; b < n_bins; b++)
          bin_limit_steps[b].push_back('{started, started, 0});
        env_limit_steps.push_back('{started, started, 0});
      end else if (address == ADDR_ENV_AGE_LIMIT && int'(data[14:0]) < int'(env_age_limit)) begin
        env_limit_steps.push_back('{started, started, int'(data[14:0])});
      end else if (address >= ADDR_AGE_LIMIT && mapped(address)) begin
        int bin;
        bin = (address - ADDR_AGE_LIMIT) >> 2;
        if (int'(data[14:0]) < int'(age_limit[bin]))
          bin_limit_steps[bin].push_back('{started, started, int'(data[14:0])});
      end
    endfunction

    // apply a write that ended at edge cycle
    function void write(logic [11:0] address, logic [31:0] data, longint started, longint cycle);
      alternate.delete(address);
      if (address == ADDR_CONTROL) begin
        enable = data[0];
        if (flush != data[1]) begin
          flush = data[1];
          for (int b = 0; b < n_bins; b++)
            step_bin_limit(b, started, cycle);
          step_env_limit(started, cycle);
        end
        if (data[2])
          for (int i = 0; i < COUNTERS; i++)
            counter[i] = '0;
      end else if (address == ADDR_DEFAULT_BIN) begin
        default_bin = data[4:0];
      end else if (address == ADDR_ENV_AGE_LIMIT) begin
        env_age_limit = data[14:0];
        step_env_limit(started, cycle);
      end else if (address >= ADDR_BIN_TABLE && address < ADDR_BIN_TABLE + 12'(4 * TABLE_ENTRIES)) begin
        bin_table[(address - ADDR_BIN_TABLE) >> 2] = data & 32'h801F_73FF;
      end else if (address >= ADDR_AGE_LIMIT && mapped(address)) begin
        age_limit[(address - ADDR_AGE_LIMIT) >> 2] = data[14:0];
        step_bin_limit((address - ADDR_AGE_LIMIT) >> 2, started, cycle);
      end
    endfunction

    // keep an interrupted write as a possible value
    function void write_maybe(logic [11:0] address, logic [31:0] data);
      logic [31:0] value;
      value = data & writable_bits(address);
      if (writable_bits(address) != '0 && address != ADDR_CONTROL && value != read_value(address))
        alternate[address] = value;
    endfunction

    // check a read, settling a possible value
    function bit read_matches(logic [11:0] address, logic [31:0] value, longint cycle);
      if (value == read_value(address)) begin
        alternate.delete(address);
        return 1'b1;
      end
      if (alternate.exists(address) && value == alternate[address]) begin
        write(address, value, cycle, cycle);
        return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

endpackage
