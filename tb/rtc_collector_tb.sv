// Collector testbench

module rtc_collector_tb;

  import rtc_model_pkg::*;

  // clocks, resets and test pins
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // ingress
  logic ing0_valid;
  logic ing1_valid;
  wire ing0_ready;
  wire ing1_ready;
  logic [127:0] ing0_data;
  logic [127:0] ing1_data;

  // dispatch, completions and tokens
  wire disp_valid;
  logic disp_ready;
  wire [255:0] disp_data;
  wire [1:0] disp_slot_valid;
  wire disp_first;
  wire disp_last;
  wire [4:0] disp_bin;
  logic cmpl_valid;
  wire cmpl_ready;
  logic [1:0] cmpl_slot_valid;
  logic [15:0] cmpl_wave;
  logic [9:0] cmpl_seq;
  wire sb_valid;
  logic sb_ready;
  wire [1:0] sb_slot_valid;
  wire [15:0] sb_wave;
  wire [9:0] sb_seq;
  wire [1:0] sb_final;

  // texture requests
  wire tex_valid;
  logic tex_ready;
  wire [127:0] tex_data;
  wire [1:0] tex_slot_valid;
  wire tex_first;
  wire tex_last;
  wire [2:0] tex_octant;

  // AHB-Lite
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  logic slave_data_phase;

  // Data-phase multiplexor
  // The register starts with no data phase open and has no reset, so HREADY is this slave's
  // HREADYOUT in its data phases, in reset too. Otherwise a zero-wait slave drives it.
  assign ahb_hready = slave_data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge fab_clk) begin
    if (ahb_hready)
      slave_data_phase <= ahb_hsel;
  end

  rtc_collector dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ing0_valid(ing0_valid),
    .ing0_ready(ing0_ready),
    .ing0_data(ing0_data),
    .ing1_valid(ing1_valid),
    .ing1_ready(ing1_ready),
    .ing1_data(ing1_data),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .disp_slot_valid(disp_slot_valid),
    .disp_first(disp_first),
    .disp_last(disp_last),
    .disp_bin(disp_bin),
    .cmpl_valid(cmpl_valid),
    .cmpl_ready(cmpl_ready),
    .cmpl_slot_valid(cmpl_slot_valid),
    .cmpl_wave(cmpl_wave),
    .cmpl_seq(cmpl_seq),
    .sb_valid(sb_valid),
    .sb_ready(sb_ready),
    .sb_slot_valid(sb_slot_valid),
    .sb_wave(sb_wave),
    .sb_seq(sb_seq),
    .sb_final(sb_final),
    .tex_valid(tex_valid),
    .tex_ready(tex_ready),
    .tex_data(tex_data),
    .tex_slot_valid(tex_slot_valid),
    .tex_first(tex_first),
    .tex_last(tex_last),
    .tex_octant(tex_octant),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // run settings
  string test_name;
  int seed;
  int trace_wave;
  real core_period;
  real core_high;
  real fab_period;
  real fab_phase;
  rtc_model model;
  rtc_random random;
  int errors;
  int error_limit;
  real deadline_ns;

  // reset timing in rising edges of each domain's clock
  localparam int CORE_PORT_EDGES = 4;
  localparam int CORE_LOGIC_EDGES = 4;
  localparam int FAB_PORT_EDGES = 2;
  localparam int FAB_LOGIC_EDGES = 2;
  localparam int CORE_RESET_MIN = 14;
  localparam int FAB_RESET_MIN = 6;
  localparam int CORE_LATE_FAB_CYCLES = 4;
  localparam int ACCESS_LEAD = 4;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h0FC;

  // STATUS sample edges and bit lags in core edges
  localparam int STATUS_SAMPLE_EDGE = 5;
  localparam int STATUS_LATE_EDGE = 6;
  localparam int STATUS_END_FAB_CYCLES = 3;
  localparam int RAY_SET_LAG = 2;
  localparam int RAY_CLEAR_LAG = 1;
  localparam int ISSUE_DELAY = 3;
  localparam int ENTRY_SET_LAG = 2;
  localparam int ENTRY_CLEAR_LAG = 2;
  localparam int WAVE_SET_LAG = 5;
  localparam int WAVE_CLEAR_LAG = 2;
  localparam int STATUS_LOG = 512;
  localparam int STATUS_HISTORY = 64;
  localparam int STATUS_AGES = 28;

  // Room in the numbering queue. Each octant is charged 16 entries more than it holds,
  // because it may free its room a few edges after the texture beat leaves.
  localparam int BANK_QUEUE = 4;
  localparam int OCTANT_ENTRIES = 64;
  localparam int OCTANT_MARGIN = 16;

  // edge counts and reset views
  longint core_edge;
  longint fab_edge;
  bit [15:0] core_pin_seen;
  bit [15:0] fab_pin_seen;
  bit core_in_reset;
  bit fab_in_reset;
  longint fab_reset_enter_edge;
  longint fab_reset_leave_edge;
  realtime core_reset_enter_time;
  realtime core_reset_leave_time;
  longint core_release_edge;
  int core_resets;
  int fab_resets;
  int core_releases;
  int first_ingress_taken;
  int first_cmpl_taken;
  bit stray_pending;
  bit stray_after_reset;
  bit fab_ready_pending;
  longint fab_first_ready_edge;

  // core state at each edge, as a STATUS read may return it
  typedef struct {
    realtime at;
    logic [2:0] value;
    logic [2:0] care;
  } status_step_t;

  // running totals of STATUS items, entries split by whether their issue edge is known
  typedef struct {
    longint rays_in;
    longint rays_out;
    longint entries_in;
    longint entries_out;
    longint unsure_in;
    longint unsure_out;
    longint waves_in;
    longint waves_out;
  } status_totals_t;

  status_step_t status_log[STATUS_LOG];
  status_totals_t status_totals;
  status_totals_t status_history[STATUS_HISTORY];
  bit entry_sure[OCTANTS][$];
  longint last_accept_edge;
  int status_reads_judged;
  int status_reads_busy;
  int status_reads_unsure;
  int status_reads_late;
  int error_second_cycles;
  bit fab_was_gated;

  // run figures
  longint total_rays_in;
  longint total_rays_out;
  longint total_completions;
  longint total_tokens;
  longint total_entries;
  int bank_read_min;
  int bank_read_max;
  int bank_reads_measured;
  int bank_read_by_bank[16];

  // progress and failures
  function automatic void note(string message);
    $display("[%0t core %0d] %s", $realtime, core_edge, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR [%0t core %0d] %s", $realtime, core_edge, message);
    if (errors == error_limit) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  // clocks
  initial begin
    core_clk = 1'b0;
    #(1.0);
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_period - core_high);
    end
  end

  initial begin
    fab_clk = 1'b0;
    #(1.0 + fab_phase);
    forever begin
      fab_clk = 1'b1;
      #(fab_period / 2.0);
      fab_clk = 1'b0;
      #(fab_period / 2.0);
    end
  end

  // watchdog
  initial begin
    #(2.0);
    forever begin
      #(100.0);
      if ($realtime > deadline_ns) begin
        $display("ERROR watchdog: test %s still running at %0t ns", test_name, $realtime);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

  task automatic core_step(int cycles = 1);
    repeat (cycles) @(posedge core_clk);
    #(0.1);
  endtask

  task automatic fab_step(int cycles = 1);
    repeat (cycles) @(posedge fab_clk);
    #(0.1);
  endtask

  // AHB access records
  typedef struct {
    int id;
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [1:0] trans;
    logic [31:0] wdata;
    int check;
    bit pipelined;
  } ahb_request_t;

  typedef struct {
    ahb_request_t request;
    bit error;
    logic [31:0] rdata;
    realtime started;
    longint start_edge;
    longint end_edge;
    longint start_core_edge;
    bit fab_interrupted;
    bit core_void;
    bit core_late;
    bit must_error;
    logic [31:0] prior;
    logic [31:0] counter_low;
  } ahb_access_t;

  ahb_request_t ahb_requests[$];
  ahb_request_t ahb_presented;
  bit ahb_presenting;
  bit ahb_address_taken;
  bit ahb_active;
  bit ahb_error_first;
  bit ahb_idle_check;
  ahb_access_t ahb_current;
  ahb_access_t ahb_results[int];
  int ahb_next_id;
  int ahb_idle_percent;
  int ahb_errors_seen;
  int ahb_interrupted;
  bit ahb_park_check;
  int park_edges_checked;
  int park_first_edges;

  // Ingress stimulus

  typedef enum int {INGRESS_OFF, INGRESS_RANDOM, INGRESS_STREAM, INGRESS_DIRECTED} ingress_mode_t;

  typedef struct {
    logic [9:0] shader;
    logic [2:0] layout;
  } key_t;

  typedef struct {
    logic [127:0] record;
    bit together;
  } directed_ray_t;

  ingress_mode_t ingress_mode;
  bit ingress_pause;
  bit ingress_finish;
  int offer_percent;
  int gap_percent;
  int active_limit;
  int size_min;
  int size_max;
  int env_percent;
  int unmatched_percent;
  int together_percent;
  int octant_pick;
  key_t keys[$];

  bit offer_busy[2];
  bit offer_taken[2];
  bit offer_together[2];
  bit offer_directed[2];
  logic [127:0] offer_record[2];
  directed_ray_t directed[2][$];

  int use_size[WAVES];
  int use_offered[WAVES];
  int use_accepted[WAVES];
  int active_waves[$];
  int wave_pool[$];
  bit wave_taken[WAVES];
  int wave_hold[WAVES];
  int pool_limit;

  // key stream, ray k on port k mod 2 with stream key k mod its count
  key_t stream_keys[$];
  int stream_count;
  int stream_total;
  int stream_wave;
  int stream_env_slot;
  int stream_wave_size;
  int stream_starved;
  bit stream_random_keys;

  function automatic void pool_reset();
    wave_pool.delete();
    for (int w = 0; w < WAVES; w++) begin
      wave_pool.push_back(w);
      wave_taken[w] = 1'b0;
      wave_hold[w] = 0;
      use_size[w] = 0;
      use_offered[w] = 0;
      use_accepted[w] = 0;
    end
    active_waves.delete();
  endfunction

  // take the longest-free wave number
  function automatic int take_wave();
    int tries;
    tries = wave_pool.size();
    while (tries > 0) begin
      int wave;
      wave = wave_pool.pop_front();
      if (wave_hold[wave] == 0 && (pool_limit == 0 || wave < pool_limit)) begin
        wave_taken[wave] = 1'b1;
        return wave;
      end
      wave_pool.push_back(wave);
      tries--;
    end
    return -1;
  endfunction

  function automatic void release_wave(int wave);
    if (wave_taken[wave]) begin
      wave_taken[wave] = 1'b0;
      use_size[wave] = 0;
      wave_pool.push_back(wave);
    end
  endfunction

  function automatic key_t pick_key();
    key_t key;
    if (keys.size() == 0 || random.chance(unmatched_percent)) begin
      key.shader = 10'h3C0 + 10'(random.below(32));
      key.layout = 3'(random.below(8));
    end else begin
      key = keys[random.below(keys.size())];
    end
    return key;
  endfunction

  function automatic logic [2:0] pick_octant();
    return octant_pick >= 0 ? 3'(octant_pick) : 3'(random.below(8));
  endfunction

  function automatic logic [127:0] build_ray(int wave, bit last, key_t key, bit env);
    return make_record(8'(wave), 5'(random.next()), 5'(random.next()), last, env, key.shader, key.layout,
                       pick_octant(), 92'(random.wide()));
  endfunction

  function automatic logic [127:0] random_ray(int wave, bit last);
    return build_ray(wave, last, pick_key(), random.chance(env_percent));
  endfunction

  // pick the next legal ray for a port
  function automatic bit next_random_ray(int port, output logic [127:0] record, output bit together);
    int count;
    int start;
    together = 1'b0;
    count = active_waves.size();
    start = random.below(count > 0 ? count : 1);
    if (port == 1 && offer_busy[0] && !offer_directed[0] && random.chance(together_percent)) begin
      int wave;
      wave = int'(record_wave(offer_record[0]));
      if (!record_last(offer_record[0]) && use_offered[wave] == use_size[wave] - 1 && use_accepted[wave] == use_size[wave] - 2) begin
        use_offered[wave]++;
        record = random_ray(wave, 1'b1);
        together = 1'b1;
        return 1'b1;
      end
    end
    for (int i = 0; i < count; i++) begin
      int wave;
      wave = active_waves[(start + i) % count];
      if (use_offered[wave] < use_size[wave] - 1) begin
        use_offered[wave]++;
        record = random_ray(wave, 1'b0);
        return 1'b1;
      end
      if (use_offered[wave] == use_size[wave] - 1 && use_accepted[wave] == use_size[wave] - 1) begin
        use_offered[wave]++;
        record = random_ray(wave, 1'b1);
        return 1'b1;
      end
    end
    if (!ingress_finish && count < active_limit) begin
      int wave;
      wave = take_wave();
      if (wave >= 0) begin
        use_size[wave] = random.range(size_min, size_max);
        use_offered[wave] = 1;
        use_accepted[wave] = 0;
        active_waves.push_back(wave);
        record = random_ray(wave, use_size[wave] == 1);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void fill_stream_offers();
    int wave;
    key_t key;
    logic [127:0] pair[2];
    if (offer_busy[0] || offer_busy[1] || stream_count >= stream_total)
      return;
    if (stream_count % stream_wave_size == 0) begin
      wave = take_wave();
      if (wave < 0) begin
        stream_starved++;
        return;
      end
      stream_wave = wave;
      use_size[wave] = stream_wave_size;
      use_offered[wave] = 0;
      use_accepted[wave] = 0;
      active_waves.push_back(wave);
    end
    for (int port = 0; port < 2; port++) begin
      int k;
      k = stream_count + port;
      if (k % 4 == 0)
        stream_env_slot = random.below(4);
      key = stream_keys[stream_random_keys ? random.below(stream_keys.size()) : k % stream_keys.size()];
      pair[port] = build_ray(stream_wave, (k % stream_wave_size) == stream_wave_size - 1, key, (k % 4) == stream_env_slot);
      offer_busy[port] = 1'b1;
      offer_record[port] = pair[port];
      offer_together[port] = port == 1;
      offer_directed[port] = 1'b0;
    end
    use_offered[stream_wave] += 2;
    stream_count += 2;
  endfunction

  task automatic drive_ingress();
    bit valid[2];
    bit ready[2];
    ready[0] = ing0_ready;
    ready[1] = ing1_ready;
    for (int port = 0; port < 2; port++)
      if (offer_taken[port]) begin
        offer_taken[port] = 1'b0;
        offer_busy[port] = 1'b0;
        offer_together[port] = 1'b0;
        offer_directed[port] = 1'b0;
      end

    // fill idle ports
    if (!ingress_pause) begin
      if (ingress_mode == INGRESS_STREAM)
        fill_stream_offers();
      for (int port = 0; port < 2; port++) begin
        if (offer_busy[port])
          continue;
        if (ingress_mode == INGRESS_RANDOM && random.chance(offer_percent)) begin
          logic [127:0] record;
          bit together;
          if (next_random_ray(port, record, together)) begin
            offer_busy[port] = 1'b1;
            offer_record[port] = record;
            offer_together[port] = together;
            offer_directed[port] = 1'b0;
          end
        end else if (ingress_mode == INGRESS_DIRECTED && directed[port].size() > 0) begin
          directed_ray_t next;
          next = directed[port].pop_front();
          offer_busy[port] = 1'b1;
          offer_record[port] = next.record;
          offer_together[port] = next.together;
          offer_directed[port] = 1'b1;
        end
      end
    end

    // A last offered beside its wave on port 0 is legal only when both ports take it at one edge.
    for (int port = 0; port < 2; port++)
      valid[port] = offer_busy[port] && !ingress_pause && !(ingress_mode == INGRESS_RANDOM && random.chance(gap_percent));
    if (offer_together[1]) begin
      int wave;
      wave = int'(record_wave(offer_record[1]));
      if (!offer_directed[1] && use_accepted[wave] == use_size[wave] - 1)
        offer_together[1] = 1'b0;
      else if (!(valid[0] && ready[0] && ready[1] && offer_busy[0] && record_wave(offer_record[0]) == record_wave(offer_record[1])))
        valid[1] = 1'b0;
    end
    if (ingress_mode == INGRESS_STREAM && offer_busy[0] && offer_busy[1] && !(ready[0] && ready[1])) begin
      valid[0] = 1'b0;
      valid[1] = 1'b0;
    end

    ing0_valid <= valid[0];
    ing1_valid <= valid[1];
    ing0_data <= valid[0] ? offer_record[0] : random.wide();
    ing1_data <= valid[1] ? offer_record[1] : random.wide();
  endtask

  // Wave launcher

  typedef enum int {RETURN_HOLD, RETURN_PAIRS, RETURN_RANDOM, RETURN_DIRECTED} return_mode_t;

  typedef struct {
    int wave;
    int seq;
    longint due;
    longint beat;
  } completion_t;

  typedef struct {
    logic [1:0] slots;
    int wave[2];
    int seq[2];
  } completion_beat_t;

  return_mode_t return_mode;
  int return_delay_min;
  int return_delay_max;
  int return_percent;
  int duplicate_percent;
  int single_percent;
  completion_t launcher[$];
  completion_t returned[$];
  completion_beat_t cmpl_directed[$];
  longint beats_received;

  bit cmpl_busy;
  bit cmpl_taken;
  completion_beat_t cmpl_offer;
  bit cmpl_duplicate[2];

  function automatic void launcher_reset();
    launcher.delete();
    returned.delete();
    cmpl_directed.delete();
    cmpl_busy = 1'b0;
    cmpl_taken = 1'b0;
  endfunction

  function automatic bit due_now(int index);
    return launcher[index].due <= core_edge;
  endfunction

  // pick a completion to repeat
  function automatic bit pick_duplicate(output int wave, output int seq);
    for (int tries = 0; tries < 4 && returned.size() > 0; tries++) begin
      int index;
      index = random.below(returned.size());
      if (model.open[returned[index].wave] && model.uses[returned[index].wave] == int'(returned[index].beat)) begin
        wave = returned[index].wave;
        seq = returned[index].seq;
        return 1'b1;
      end
      returned.delete(index);
    end
    return 1'b0;
  endfunction

  task automatic drive_completions();
    if (cmpl_taken) begin
      cmpl_taken = 1'b0;
      cmpl_busy = 1'b0;
    end

    if (!cmpl_busy) begin
      cmpl_duplicate[0] = 1'b0;
      cmpl_duplicate[1] = 1'b0;

      // offer a completion of a wave the reset closed, so that it meets the first ready edge
      if (stray_pending) begin
        stray_pending = 1'b0;
        cmpl_offer.slots = 2'b01;
        cmpl_offer.wave[0] = random.below(WAVES);
        while (wave_taken[cmpl_offer.wave[0]])
          cmpl_offer.wave[0] = (cmpl_offer.wave[0] + 1) % WAVES;
        cmpl_offer.seq[0] = random.below(WAVE_RAYS);
        cmpl_duplicate[0] = 1'b1;
        wave_hold[cmpl_offer.wave[0]]++;
        cmpl_busy = 1'b1;
      end else if (return_mode == RETURN_PAIRS && launcher.size() > 0 && due_now(0)) begin
        completion_t head;
        head = launcher.pop_front();
        cmpl_offer.slots = 2'b01;
        cmpl_offer.wave[0] = head.wave;
        cmpl_offer.seq[0] = head.seq;
        if (launcher.size() > 0 && launcher[0].beat == head.beat) begin
          head = launcher.pop_front();
          cmpl_offer.slots = 2'b11;
          cmpl_offer.wave[1] = head.wave;
          cmpl_offer.seq[1] = head.seq;
        end
        cmpl_busy = 1'b1;
      end else if (return_mode == RETURN_RANDOM && random.chance(return_percent)) begin
        int picked;
        picked = 0;
        cmpl_offer.slots = 2'b00;
        for (int slot = 0; slot < 2; slot++) begin
          int wave;
          int seq;
          if (slot == 1 && random.chance(single_percent))
            break;
          if (random.chance(duplicate_percent) && pick_duplicate(wave, seq)) begin
            cmpl_duplicate[slot] = 1'b1;
            wave_hold[wave]++;
          end else if (slot == 1 && picked == 1 && random.chance(duplicate_percent)) begin
            wave = cmpl_offer.wave[0];
            seq = cmpl_offer.seq[0];
          end else begin
            int index;
            bit found;
            found = 1'b0;
            for (int tries = 0; tries < 6 && launcher.size() > 0 && !found; tries++) begin
              index = random.below(launcher.size() < 24 ? launcher.size() : 24);
              found = due_now(index);
            end
            if (!found)
              continue;
            wave = launcher[index].wave;
            seq = launcher[index].seq;
            launcher.delete(index);
          end
          cmpl_offer.slots[slot] = 1'b1;
          cmpl_offer.wave[slot] = wave;
          cmpl_offer.seq[slot] = seq;
          picked++;
        end
        // move a lone completion to slot 1
        if (cmpl_offer.slots == 2'b01 && random.chance(30)) begin
          cmpl_offer.slots = 2'b10;
          cmpl_offer.wave[1] = cmpl_offer.wave[0];
          cmpl_offer.seq[1] = cmpl_offer.seq[0];
          cmpl_duplicate[1] = cmpl_duplicate[0];
          cmpl_duplicate[0] = 1'b0;
        end
        cmpl_busy = cmpl_offer.slots != 2'b00;
      end else if (return_mode == RETURN_DIRECTED && cmpl_directed.size() > 0) begin
        cmpl_offer = cmpl_directed.pop_front();
        cmpl_busy = 1'b1;
      end
    end

    cmpl_valid <= cmpl_busy;
    cmpl_slot_valid <= cmpl_busy ? cmpl_offer.slots : 2'(random.next());
    cmpl_wave <= cmpl_busy ? {8'(cmpl_offer.wave[1]), 8'(cmpl_offer.wave[0])} : 16'(random.next());
    cmpl_seq <= cmpl_busy ? {5'(cmpl_offer.seq[1]), 5'(cmpl_offer.seq[0])} : 10'(random.next());
  endtask

  // Output back-pressure

  int disp_ready_percent;
  int tex_ready_percent;
  int sb_ready_percent;
  int ready_burst;
  int ready_run[3];
  bit ready_state[3];
  int disp_drop_every;

  function automatic bit ready_draw(int which, int percent);
    if (percent >= 100)
      return 1'b1;
    if (percent <= 0)
      return 1'b0;
    if (ready_run[which] <= 0) begin
      ready_state[which] = random.chance(percent);
      ready_run[which] = random.range(1, ready_burst);
    end
    ready_run[which]--;
    return ready_state[which];
  endfunction

  always @(negedge core_clk) begin
    drive_ingress();
    drive_completions();
    disp_ready <= ready_draw(0, disp_ready_percent) && !(disp_drop_every > 0 && core_edge % disp_drop_every == 0);
    tex_ready <= ready_draw(1, tex_ready_percent);
    sb_ready <= ready_draw(2, sb_ready_percent);
  end

  // Core monitor and scoreboard

  bit disp_was_valid;
  bit disp_was_taken;
  logic [264:0] disp_was;
  longint disp_registered;
  longint disp_stall_edge;
  longint disp_last_first;
  bit tex_was_valid;
  bit tex_was_taken;
  logic [134:0] tex_was;
  longint tex_registered;
  bit sb_was_valid;
  bit sb_was_taken;
  logic [29:0] sb_was;
  longint ingress_stall_cycles;
  int ingress_stall_run;
  longint bank_pairs;
  int bank_pair_run;
  int bank_pair_longest;
  int bank_pair_last;
  bit enable_early;
  longint enable_early_edge;
  int cmpl_ready_low_cycles;
  int cmpl_ready_stuck;
  longint cmpl_ready_fell;

  function automatic void report(string problem);
    if (problem != "")
      fail(problem);
  endfunction

  // check ingress and the bench's own rules
  function automatic void watch_ingress();
    bit taken[2];
    logic [127:0] data[2];
    int bank[2];
    bit sure;
    int pair;
    taken[0] = ing0_valid && ing0_ready;
    taken[1] = ing1_valid && ing1_ready;
    data[0] = ing0_data;
    data[1] = ing1_data;

    // A ray can wait in the numbering queue only for a full bank queue, ring or octant, so its
    // issue edge is known when the rays held with it could not fill any of them.
    pair = int'(taken[0]) + int'(taken[1]);
    sure = model.rays_held() + pair <= BANK_QUEUE;
    for (int o = 0; o < OCTANTS; o++)
      if (model.octant_queue[o].size() + pair + OCTANT_MARGIN > OCTANT_ENTRIES)
        sure = 1'b0;
    if ((ing0_valid && !ing0_ready) || (ing1_valid && !ing1_ready)) begin
      ingress_stall_cycles++;
      ingress_stall_run++;
    end else begin
      ingress_stall_run = 0;
    end
    if (taken[0] && taken[1] && record_wave(data[0]) == record_wave(data[1]) && record_last(data[0]))
      fail("bench rule: port 0 carried last while port 1 carried a ray of the same wave");
    for (int port = 0; port < 2; port++) begin
      logic [127:0] numbered;
      int bin;
      int wave;
      if (!taken[port])
        continue;
      if (!model.enable) begin
        if (!enable_early)
          enable_early_edge = core_edge;
        enable_early = 1'b1;
      end
      if (!offer_busy[port] || data[port] !== offer_record[port])
        fail($sformatf("port %0d accepted data that the bench did not offer", port));
      report(model.accept(data[port], core_edge, numbered, bin));
      bank[port] = ((model.bin_accepted[bin] - 1) % model.depth + 2 * bin) % 16;
      wave = int'(record_wave(data[port]));
      status_totals.rays_in++;
      if (record_seq(numbered) == 5'd0)
        status_totals.waves_in++;
      if (record_env(data[port])) begin
        entry_sure[record_octant(data[port])].push_back(sure);
        if (sure)
          status_totals.entries_in++;
        else
          status_totals.unsure_in++;
      end
      if (wave == trace_wave)
        note($sformatf("trace: port %0d accepted seq %0d last %0d into bin %0d", port, record_seq(numbered), record_last(numbered), bin));
      if (offer_busy[port] && !offer_directed[port]) begin
        use_accepted[wave]++;
        if (record_last(data[port])) begin
          if (use_accepted[wave] != use_size[wave])
            fail($sformatf("bench rule: last of wave %0d accepted after %0d of %0d rays", wave, use_accepted[wave], use_size[wave]));
          foreach (active_waves[i])
            if (active_waves[i] == wave) begin
              active_waves.delete(i);
              break;
            end
        end
      end
      offer_taken[port] = 1'b1;
      last_accept_edge = core_edge;
      total_rays_in++;
    end

    // count pairs whose two rays share a bank, and runs of them on one bank
    if (taken[0] && taken[1] && bank[0] == bank[1]) begin
      bank_pairs++;
      bank_pair_run = bank[0] == bank_pair_last ? bank_pair_run + 1 : 1;
      bank_pair_last = bank[0];
      if (bank_pair_run > bank_pair_longest)
        bank_pair_longest = bank_pair_run;
    end else if (taken[0] || taken[1]) begin
      bank_pair_last = -1;
    end
  endfunction

  function automatic void watch_dispatch();
    logic [264:0] now;
    bit taken;
    now = {disp_data, disp_slot_valid, disp_first, disp_last, disp_bin};
    if (disp_was_valid && !disp_was_taken && (!disp_valid || now !== disp_was))
      fail("disp_valid dropped or its beat changed before the transfer");
    if (disp_valid && (!disp_was_valid || disp_was_taken)) begin
      disp_registered = core_edge - 1;
      if (disp_first) begin
        if (disp_stall_edge < disp_last_first - 24 && disp_registered - disp_last_first < 4)
          fail($sformatf("waves started %0d cycles apart", disp_registered - disp_last_first));
        disp_last_first = disp_registered;
      end
    end
    taken = disp_valid && disp_ready;
    if (disp_valid && !disp_ready)
      disp_stall_edge = core_edge;
    if (taken) begin
      report(model.dispatch_beat(disp_data, disp_slot_valid, disp_first, disp_last, int'(disp_bin), core_edge, disp_registered));
      for (int slot = 0; slot < 2; slot++)
        if (disp_slot_valid[slot]) begin
          int delay;
          delay = random.range(return_delay_min, return_delay_max);
          launcher.push_back('{int'(disp_data[slot * 128 + 120 +: 8]), int'(disp_data[slot * 128 + 115 +: 5]),
                               core_edge + delay, beats_received});
          total_rays_out++;
          status_totals.rays_out++;
        end
      beats_received++;
    end
    disp_was_valid = disp_valid;
    disp_was_taken = taken;
    disp_was = now;
  endfunction

  function automatic void watch_texture();
    logic [134:0] now;
    bit taken;
    now = {tex_data, tex_slot_valid, tex_first, tex_last, tex_octant};
    if (tex_was_valid && !tex_was_taken && (!tex_valid || now !== tex_was))
      fail("tex_valid dropped or its beat changed before the transfer");
    if (tex_valid && (!tex_was_valid || tex_was_taken))
      tex_registered = core_edge - 1;
    taken = tex_valid && tex_ready;
    if (taken) begin
      report(model.texture_beat(tex_data, tex_slot_valid, tex_first, tex_last, int'(tex_octant), core_edge, tex_registered));
      total_entries += tex_slot_valid == 2'b11 ? 2 : 1;
      for (int slot = 0; slot < 2; slot++)
        if (tex_slot_valid[slot] && entry_sure[tex_octant].size() > 0) begin
          if (entry_sure[tex_octant].pop_front())
            status_totals.entries_out++;
          else
            status_totals.unsure_out++;
        end
    end
    tex_was_valid = tex_valid;
    tex_was_taken = taken;
    tex_was = now;
  endfunction

  function automatic void watch_tokens();
    logic [29:0] now;
    bit taken;
    now = {sb_slot_valid, sb_wave, sb_seq, sb_final};
    if (sb_was_valid && !sb_was_taken && (!sb_valid || now !== sb_was))
      fail("sb_valid dropped or its beat changed before the transfer");
    taken = sb_valid && sb_ready;
    if (taken) begin
      if (sb_slot_valid != 2'b01 && sb_slot_valid != 2'b11)
        fail($sformatf("sb_slot_valid %b", sb_slot_valid));
      for (int slot = 0; slot < 2; slot++) begin
        bit closed;
        int wave;
        if (!sb_slot_valid[slot])
          continue;
        wave = int'(sb_wave[slot * 8 +: 8]);
        if (wave == trace_wave)
          note($sformatf("trace: token seq %0d final %0d in slot %0d", sb_seq[slot * 5 +: 5], sb_final[slot], slot));
        report(model.token(wave, int'(sb_seq[slot * 5 +: 5]), sb_final[slot], closed));
        total_tokens++;
        if (closed) begin
          release_wave(wave);
          status_totals.waves_out++;
        end
      end
    end
    sb_was_valid = sb_valid;
    sb_was_taken = taken;
    sb_was = now;
  endfunction

  // cmpl_ready may stay low only while tokens back up
  function automatic void watch_completions();
    if (!cmpl_ready)
      cmpl_ready_low_cycles++;
    if (!cmpl_ready && sb_ready) begin
      if (cmpl_ready_stuck == 0)
        cmpl_ready_fell = core_edge;
      cmpl_ready_stuck++;
      if (cmpl_ready_stuck == 500)
        fail($sformatf("cmpl_ready low since core edge %0d with sb_ready high (%0d tokens waiting in the model, sb_valid %b)",
                       cmpl_ready_fell, model.tokens_waiting(), sb_valid));
    end else begin
      cmpl_ready_stuck = 0;
    end
    if (!(cmpl_valid && cmpl_ready))
      return;
    if (!cmpl_busy)
      fail("a completion was accepted that the bench did not offer");
    for (int slot = 0; slot < 2; slot++) begin
      int wave;
      int seq;
      if (!cmpl_slot_valid[slot])
        continue;
      wave = int'(cmpl_wave[slot * 8 +: 8]);
      seq = int'(cmpl_seq[slot * 5 +: 5]);
      if (wave == trace_wave)
        note($sformatf("trace: completion seq %0d in slot %0d of %b, repeat %0d", seq, slot, cmpl_slot_valid, cmpl_duplicate[slot]));
      if (!model.completion(wave, seq))
        returned.push_back('{wave, seq, core_edge, longint'(model.uses[wave])});
      if (cmpl_duplicate[slot])
        wave_hold[wave]--;
      total_completions++;
    end
    if (returned.size() > 512)
      returned = returned[256:$];
    cmpl_taken = 1'b1;
  endfunction

  // clear the core-side view at reset
  function automatic void core_state_reset();
    model.reset(core_edge);
    pool_reset();
    launcher_reset();
    for (int port = 0; port < 2; port++) begin
      offer_busy[port] = 1'b0;
      offer_taken[port] = 1'b0;
      offer_together[port] = 1'b0;
      directed[port].delete();
    end
    stream_count = stream_total;
    disp_was_valid = 1'b0;
    tex_was_valid = 1'b0;
    sb_was_valid = 1'b0;

    // drop every STATUS item
    status_totals.rays_out = status_totals.rays_in;
    status_totals.entries_out = status_totals.entries_in;
    status_totals.unsure_out = status_totals.unsure_in;
    status_totals.waves_out = status_totals.waves_in;
    for (int o = 0; o < OCTANTS; o++)
      entry_sure[o].delete();
  endfunction

  function automatic status_totals_t totals_at(longint edge_number);
    status_totals_t none;
    none = '{0, 0, 0, 0, 0, 0, 0, 0};
    if (edge_number < 1 || edge_number <= core_edge - STATUS_HISTORY)
      return none;
    return status_history[edge_number % STATUS_HISTORY];
  endfunction

  // Log the STATUS value that a read sampling this edge must return. An item counts from its
  // start plus the set lag up to its end plus the clear lag. Bit 1 is not judged where an
  // entry whose issue edge is unknown may count and no known entry does.
  function automatic void log_status();
    status_step_t step;
    longint rays;
    longint entries;
    longint unsure;
    longint waves;
    status_history[core_edge % STATUS_HISTORY] = status_totals;
    rays = totals_at(core_edge - RAY_SET_LAG).rays_in - totals_at(core_edge - RAY_CLEAR_LAG).rays_out;
    entries = totals_at(core_edge - ISSUE_DELAY - ENTRY_SET_LAG).entries_in - totals_at(core_edge - ENTRY_CLEAR_LAG).entries_out;
    unsure = totals_at(core_edge - ISSUE_DELAY - ENTRY_SET_LAG).unsure_in - totals_at(core_edge - ENTRY_CLEAR_LAG).unsure_out;
    waves = totals_at(core_edge - WAVE_SET_LAG).waves_in - totals_at(core_edge - WAVE_CLEAR_LAG).waves_out;
    step.at = $realtime;
    step.value = {waves <= 0, entries <= 0, rays <= 0};
    step.care = {1'b1, !(entries <= 0 && unsure > 0), 1'b1};
    status_log[core_edge % STATUS_LOG] = step;
  endfunction

  always @(posedge core_clk) begin
    bit gated;
    bit entering;
    bit coming;
    core_edge++;

    // follow the pin through the synchronizer and the reset copies
    if (test_mode) begin
      gated = !core_pin_seen[0];
      entering = !core_rst_n;
    end else begin
      gated = !core_pin_seen[CORE_PORT_EDGES - 1];
      entering = !core_pin_seen[CORE_LOGIC_EDGES - 2];
    end
    coming = !core_rst_n || core_pin_seen[CORE_PORT_EDGES - 1:0] != '1;
    core_pin_seen = {core_pin_seen[14:0], core_rst_n};

    // check ports of a core in reset
    if (gated) begin
      if (core_edge > CORE_PORT_EDGES && (ing0_ready || ing1_ready || cmpl_ready || disp_valid || tex_valid || sb_valid))
        fail($sformatf("core port active while the core logic is in reset: ready %b%b%b valid %b%b%b",
                       ing0_ready, ing1_ready, cmpl_ready, disp_valid, tex_valid, sb_valid));
      if (core_edge > CORE_PORT_EDGES && (disp_slot_valid != 2'b00 || disp_first || disp_last || tex_slot_valid != 2'b00 || tex_first
                                          || tex_last || sb_slot_valid != 2'b00 || sb_final != 2'b00))
        fail($sformatf("framing output high while the core logic is in reset: disp %b %b%b tex %b %b%b sb %b %b", disp_slot_valid,
                       disp_first, disp_last, tex_slot_valid, tex_first, tex_last, sb_slot_valid, sb_final));
      disp_was_valid = 1'b0;
      tex_was_valid = 1'b0;
      sb_was_valid = 1'b0;
    end else begin
      if (coming) begin
        disp_was_valid = 1'b0;
        tex_was_valid = 1'b0;
        sb_was_valid = 1'b0;
      end
      watch_ingress();
      watch_dispatch();
      watch_texture();
      watch_tokens();
      watch_completions();
    end

    // check the first edge after release
    if (core_release_edge > 0 && core_edge == core_release_edge + 1) begin
      if (!ing0_ready || !ing1_ready || !cmpl_ready)
        fail($sformatf("ready %b%b%b at the first edge after the core logic left reset, expected 111", ing0_ready, ing1_ready,
                       cmpl_ready));
      if (core_resets > 0 && ((ing0_valid && ing0_ready) || (ing1_valid && ing1_ready)))
        first_ingress_taken++;
      if (core_resets > 0 && cmpl_valid && cmpl_ready)
        first_cmpl_taken++;
    end

    if (entering) begin
      if (!core_in_reset) begin
        core_reset_enter_time = $realtime;
        if (ahb_active)
          ahb_current.core_void = 1'b1;
      end
      core_in_reset = 1'b1;
      core_state_reset();
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_reset_leave_time = $realtime;
      core_release_edge = core_edge;
      if (core_resets > 0) begin
        core_releases++;
        stray_pending = stray_after_reset;
      end
    end
    log_status();
  end

  // AHB master and monitor

  always @(negedge fab_clk) begin
    if (ahb_address_taken) begin
      ahb_address_taken = 1'b0;
      ahb_presenting = 1'b0;
    end
    if (!ahb_presenting && ahb_requests.size() > 0 && (!ahb_active || ahb_requests[0].pipelined)) begin
      ahb_presented = ahb_requests.pop_front();
      ahb_presenting = 1'b1;
    end
    if (ahb_presenting) begin
      ahb_hsel <= 1'b1;
      ahb_htrans <= ahb_presented.trans;
      ahb_haddr <= ahb_presented.address;
      ahb_hwrite <= ahb_presented.write;
      ahb_hsize <= ahb_presented.size;
    end else begin
      bit idle_select;
      idle_select = random.chance(ahb_idle_percent);
      ahb_hsel <= idle_select;
      ahb_htrans <= 2'b00;
      ahb_haddr <= 12'(random.next());
      ahb_hwrite <= 1'(random.next());
      ahb_hsize <= 3'b010;
    end
    ahb_hwdata <= ahb_active ? ahb_current.request.wdata : random.next();
  end

  function automatic bit counter_in_range(logic [31:0] value, logic [31:0] low, logic [31:0] high);
    return int'(value - low) >= -16 && int'(high - value) >= -16;
  endfunction

  // Judge a STATUS read against core edges 5 and 6 after its address phase. Either edge
  // counts only when it comes more than three fabric cycles before the data phase ends.
  function automatic string status_judge(realtime started, logic [31:0] rdata);
    longint first_after;
    realtime last_at;
    string seen;
    string nearest;
    bit in_time;
    bit matched[2];
    bit unsure;
    first_after = 0;
    for (longint e = core_edge - STATUS_LOG + 1; e <= core_edge && first_after == 0; e++)
      if (e >= 1 && status_log[e % STATUS_LOG].at > started)
        first_after = e;
    if (first_after == 0 || first_after + STATUS_SAMPLE_EDGE - 1 > core_edge)
      return $sformatf("STATUS read of %0.1f ns ended before core edge %0d after its address phase", $realtime - started,
                       STATUS_SAMPLE_EDGE);

    // compare with both sample edges
    last_at = $realtime - STATUS_END_FAB_CYCLES * fab_period;
    in_time = 1'b0;
    unsure = 1'b0;
    seen = "";
    for (int k = STATUS_SAMPLE_EDGE; k <= STATUS_LATE_EDGE; k++) begin
      status_step_t step;
      matched[k - STATUS_SAMPLE_EDGE] = 1'b0;
      if (first_after + k - 1 > core_edge)
        continue;
      step = status_log[(first_after + k - 1) % STATUS_LOG];
      seen = {seen, $sformatf(" %0d:%b/%b", k, step.value, step.care)};
      if (step.at >= last_at)
        continue;
      in_time = 1'b1;
      if (rdata[31:3] == '0 && ((rdata[2:0] ^ step.value) & step.care) == 3'b000) begin
        matched[k - STATUS_SAMPLE_EDGE] = 1'b1;
        unsure |= step.care[1] == 1'b0;
      end
    end
    if (!in_time)
      return $sformatf("STATUS read ended %0.2f ns after core edge %0d of its address phase, not more than three fabric cycles",
                       $realtime - status_log[(first_after + STATUS_SAMPLE_EDGE - 1) % STATUS_LOG].at, STATUS_SAMPLE_EDGE);
    if (matched[0] || matched[1]) begin
      status_reads_judged++;
      if (rdata[2:0] != 3'b111)
        status_reads_busy++;
      if (unsure)
        status_reads_unsure++;
      if (!matched[0])
        status_reads_late++;
      return "";
    end

    // name the nearby edges whose state the read does match
    nearest = "";
    for (longint e = first_after - 24; e <= core_edge; e++) begin
      status_step_t step;
      if (e < 1 || e <= core_edge - STATUS_LOG)
        continue;
      step = status_log[e % STATUS_LOG];
      if (rdata[31:3] == '0 && ((rdata[2:0] ^ step.value) & step.care) == 3'b000)
        nearest = {nearest, $sformatf(" %0d", e - first_after + 1)};
    end
    return $sformatf("STATUS read %08h matches neither sample edge (edge after the address phase:value/care%s; last ray accepted at edge %0d; the read matches edges%s)",
                     rdata, seen, last_accept_edge - first_after + 1, nearest == "" ? " none" : nearest);
  endfunction

  // judge a finished access
  function automatic void finish_access(bit error, logic [31:0] rdata);
    ahb_access_t access;
    logic [11:0] address;
    bit word;
    access = ahb_current;
    access.error = error;
    access.rdata = rdata;
    access.end_edge = fab_edge;
    address = access.request.address;
    word = model.mapped(address) && access.request.size == 3'b010 && access.request.trans[1];
    if (error)
      ahb_errors_seen++;
    if (access.request.check < 0) begin
      // skip discovery accesses
    end else if (!word) begin
      if (!error)
        fail($sformatf("access to %03h size %0d ended OKAY, expected ERROR", address, access.request.size));
    end else if (access.fab_interrupted) begin
      ahb_interrupted++;
      if (!error)
        fail($sformatf("access to %03h interrupted by the fabric reset ended OKAY: address phase at fabric edge %0d, reset from %0d to %0d, ended at %0d",
                       address, access.start_edge, fab_reset_enter_edge, fab_reset_leave_edge, fab_edge));
      if (access.request.write && !access.core_void)
        model.write_maybe(address, access.request.wdata);
    end else if (access.core_void) begin
      if (access.must_error && !error)
        fail($sformatf("access to %03h with its address phase in the core reset ended OKAY", address));
      if (!error && !access.request.write && access.request.check > 0 && address != ADDR_STATUS
          && rdata != access.prior && rdata != model.reset_value(address) && !model.is_counter(address))
        fail($sformatf("read of %03h across a core reset returned %08h", address, rdata));

      // A write that ends OKAY may have been served after the reset.
      if (!error && access.request.write)
        model.write_maybe(address, access.request.wdata);
    end else if (access.core_late && error) begin
      // an ERROR right after the core reset has no effect
    end else if (error) begin
      fail($sformatf("access to %03h (%s) ended with ERROR", address, access.request.write ? "write" : "read"));
    end else if (access.request.write) begin
      model.write(address, access.request.wdata, access.start_core_edge, core_edge);
      if (address == ADDR_CONTROL) begin
        if (enable_early && (!model.enable || enable_early_edge < core_edge - 4))
          fail($sformatf("a ray was accepted at core edge %0d while CONTROL.enable was 0 (write ended at %0d)",
                         enable_early_edge, core_edge));
        enable_early = 1'b0;
      end
    end else if (access.request.check > 0) begin
      if (address == ADDR_STATUS) begin
        report(status_judge(access.started, rdata));
      end else if (model.is_counter(address)) begin
        int index;
        index = (address - ADDR_COUNTERS) >> 2;
        if (access.request.check > 1 && rdata != model.counter[index])
          fail($sformatf("%s read %0d, expected %0d", counter_name(index), rdata, model.counter[index]));
        else if (!counter_in_range(rdata, access.counter_low, model.counter[index]))
          fail($sformatf("%s read %0d during traffic, outside %0d to %0d", counter_name(index), rdata, access.counter_low,
                         model.counter[index]));
      end else if (!model.read_matches(address, rdata, core_edge)) begin
        fail($sformatf("read of %03h returned %08h, expected %08h", address, rdata, model.read_value(address)));
      end
    end
    ahb_results[access.request.id] = access;
  endfunction

  always @(posedge fab_clk) begin
    bit gated;
    bit entering;
    int release_edge;
    fab_edge++;
    if (test_mode) begin
      gated = !fab_rst_n;
      entering = !fab_rst_n;
    end else begin
      gated = !fab_pin_seen[FAB_PORT_EDGES - 1];
      entering = !fab_pin_seen[FAB_LOGIC_EDGES - 2];
    end
    fab_pin_seen = {fab_pin_seen[14:0], fab_rst_n};

    // At power-up the AHB outputs are known only from edge 3. An ERROR response whose first
    // cycle was shown before edge 2 keeps its second cycle, one edge into the gated time.
    if (gated && fab_edge > FAB_PORT_EDGES + 1 && (ahb_hreadyout || ahb_hresp)) begin
      if (!test_mode && !fab_was_gated && ahb_active && ahb_error_first && ahb_hreadyout && ahb_hresp)
        error_second_cycles++;
      else
        fail($sformatf("ahb_hreadyout %b, ahb_hresp %b while the fabric logic is in reset", ahb_hreadyout, ahb_hresp));
    end
    fab_was_gated = gated;

    // check the data phase of a parked IDLE
    if (ahb_park_check && !gated && !ahb_active && fab_edge > FAB_PORT_EDGES + 1) begin
      release_edge = 0;
      while (release_edge < 16 && fab_pin_seen[release_edge])
        release_edge++;
      park_edges_checked++;
      if (release_edge == (test_mode ? 1 : FAB_LOGIC_EDGES + 1))
        park_first_edges++;
      if (!ahb_hreadyout || ahb_hresp)
        fail($sformatf("parked IDLE not answered with a zero-wait OKAY: hreadyout %b, hresp %b at fabric edge %0d%s (test mode %0d)",
                       ahb_hreadyout, ahb_hresp, fab_edge,
                       release_edge < 16 ? $sformatf(", release edge %0d", release_edge) : "", test_mode));
    end

    if (!gated && fab_ready_pending && ahb_hreadyout) begin
      fab_first_ready_edge = fab_edge;
      fab_ready_pending = 1'b0;
    end

    // end the data phase
    if (ahb_active && fab_edge > 2) begin
      if (ahb_error_first && !test_mode && !(ahb_hreadyout && ahb_hresp))
        fail($sformatf("first ERROR cycle followed by hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));
      if (ahb_hreadyout) begin
        if (ahb_hresp && !ahb_error_first)
          fail("ERROR response without its first cycle");
        ahb_active = 1'b0;
        finish_access(ahb_hresp, ahb_hrdata);
        ahb_error_first = 1'b0;
      end else begin
        ahb_error_first = ahb_hresp;
      end
    end else if (ahb_idle_check) begin
      if (!gated && (!ahb_hreadyout || ahb_hresp))
        fail("IDLE transfer not answered with a zero-wait OKAY");
    end
    ahb_idle_check = 1'b0;

    // take the address phase
    if (ahb_hsel && ahb_hready && fab_edge > 2) begin
      if (ahb_htrans[1] && ahb_presenting) begin
        logic [11:0] address;
        address = ahb_presented.address;
        ahb_current.request = ahb_presented;
        ahb_current.started = $realtime;
        ahb_current.start_edge = fab_edge;
        ahb_current.start_core_edge = core_edge;
        if (ahb_presented.write && ahb_presented.size == 3'b010)
          model.announce_write(address, ahb_presented.wdata, core_edge);
        ahb_current.fab_interrupted = fab_in_reset;
        ahb_current.core_void = core_in_reset;
        ahb_current.must_error = core_in_reset;
        ahb_current.core_late = core_resets > 0 && !core_in_reset
                                && $realtime <= core_reset_leave_time + CORE_LATE_FAB_CYCLES * fab_period + 0.001;
        ahb_current.prior = model.read_value(address);
        ahb_current.counter_low = model.is_counter(address) ? model.counter[(address - ADDR_COUNTERS) >> 2] : 32'd0;
        ahb_active = 1'b1;
        ahb_error_first = 1'b0;
        ahb_address_taken = 1'b1;
      end else if (!ahb_htrans[1]) begin
        ahb_idle_check = 1'b1;
      end
    end

    if (entering) begin
      if (ahb_active)
        ahb_current.fab_interrupted = 1'b1;
      if (!fab_in_reset)
        fab_reset_enter_edge = fab_edge;
      fab_in_reset = 1'b1;
    end else begin
      if (fab_in_reset) begin
        fab_reset_leave_edge = fab_edge;
        fab_ready_pending = 1'b1;
      end
      fab_in_reset = 1'b0;
    end
  end

  task automatic ahb_issue(bit write, logic [11:0] address, logic [31:0] wdata, output int id,
                           input logic [2:0] size = 3'b010, input int check = 1, input bit pipelined = 1'b0,
                           input logic [1:0] trans = 2'b10);
    ahb_request_t request;
    id = ahb_next_id++;
    request = '{id, write, address, size, trans, wdata, check, pipelined};
    ahb_requests.push_back(request);
  endtask

  task automatic ahb_wait(int id, output ahb_access_t access);
    int cycles;
    cycles = 0;
    while (!ahb_results.exists(id)) begin
      @(posedge fab_clk);
      #(0.1);
      cycles++;
      if (cycles == 4000) begin
        fail($sformatf("AHB access %0d never ended", id));
        $display("BENCH FAIL: AHB hang");
        $finish;
      end
    end
    access = ahb_results[id];
    ahb_results.delete(id);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    int id;
    ahb_access_t access;
    ahb_issue(1'b1, address, data, id);
    ahb_wait(id, access);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input int check = 1);
    int id;
    ahb_access_t access;
    ahb_issue(1'b0, address, 32'd0, id, 3'b010, check);
    ahb_wait(id, access);
    data = access.rdata;
  endtask

  task automatic reg_check(logic [11:0] address);
    logic [31:0] data;
    reg_read(address, data, 2);
  endtask

  // Hold ingress around a binning write so that no record can take either value.
  task automatic config_write(logic [11:0] address, logic [31:0] data);
    ingress_pause = 1'b1;
    core_step(2);
    reg_write(address, data);
    core_step(1);
    ingress_pause = 1'b0;
  endtask

  task automatic set_flush(bit flush);
    reg_write(ADDR_CONTROL, {30'd0, flush, model.enable});
  endtask

  // Resets

  // hold a reset pin low for exactly `edges` rising edges
  task automatic pulse_core_reset(int edges, real offset);
    @(posedge core_clk);
    #(offset);
    core_rst_n = 1'b0;
    core_resets++;
    repeat (edges) @(posedge core_clk);
    #(offset);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fab_reset(int edges, real offset);
    @(posedge fab_clk);
    #(offset);
    fab_rst_n = 1'b0;
    fab_resets++;
    repeat (edges) @(posedge fab_clk);
    #(offset);
    fab_rst_n = 1'b1;
  endtask

  function automatic real core_offset();
    return core_period * (0.05 + 0.85 * real'(random.below(1000)) / 1000.0);
  endfunction

  function automatic real fab_offset();
    return fab_period * (0.05 + 0.85 * real'(random.below(1000)) / 1000.0);
  endfunction

  // When both pins fall, each length counts from the later fall.
  task automatic pulse_reset(string kind, int core_edges = CORE_RESET_MIN, int fab_edges = FAB_RESET_MIN);
    real core_fall;
    real fab_fall;
    real core_rise;
    real fab_rise;
    if (kind == "core") begin
      pulse_core_reset(core_edges, core_offset());
    end else if (kind == "fab") begin
      pulse_fab_reset(fab_edges, fab_offset());
    end else begin
      core_fall = core_offset();
      fab_fall = fab_offset();
      core_rise = core_offset();
      fab_rise = fab_offset();
      fork
        begin
          @(posedge core_clk);
          #(core_fall);
          core_rst_n = 1'b0;
          core_resets++;
        end
        begin
          @(posedge fab_clk);
          #(fab_fall);
          fab_rst_n = 1'b0;
          fab_resets++;
        end
      join
      fork
        begin
          repeat (core_edges) @(posedge core_clk);
          #(core_rise);
          core_rst_n = 1'b1;
        end
        begin
          repeat (fab_edges) @(posedge fab_clk);
          #(fab_rise);
          fab_rst_n = 1'b1;
        end
      join
    end
  endtask

  // Resets with the master parked

  // distance from t to the nearest rising edge of a clock
  function automatic real edge_distance(real t, real first_edge, real period);
    real phase;
    phase = t - first_edge - period * $floor((t - first_edge) / period);
    return phase < period - phase ? phase : period - phase;
  endfunction

  // Check that the logic of both domains is in reset at the fabric edge just passed. In test
  // mode the fabric logic is in reset already at the edge that first sees its pin low.
  function automatic bit both_in_reset();
    return fab_in_reset && core_in_reset && fab_edge > fab_reset_enter_edge - longint'(test_mode)
           && core_reset_enter_time < $realtime - 0.1;
  endfunction

  // park IDLE transfers from the first fabric edge with both domains in reset
  task automatic park_in_reset();
    do
      fab_step();
    while (!both_in_reset());
    note($sformatf("IDLE parked on the slave after fabric edge %0d, both domains in reset", fab_edge));
    ahb_idle_percent = 100;
  endtask

  // Raise both pins after their low lengths, counted from now.
  task automatic park_release(int core_edges, int fab_edges);
    int checked;
    bit access_open;
    checked = park_first_edges;
    access_open = 1'b0;
    fork
      begin
        repeat (core_edges) @(posedge core_clk);
        #(core_offset());
        core_rst_n = 1'b1;
      end
      begin
        repeat (fab_edges) @(posedge fab_clk);
        #(fab_offset());
        fab_rst_n = 1'b1;
        #(0.02);
        access_open = ahb_active;
        if (test_mode && !ahb_active && (!ahb_hreadyout || ahb_hresp))
          fail($sformatf("test mode: hreadyout %b, hresp %b just after fab_rst_n rose, expected 1 and 0", ahb_hreadyout,
                         ahb_hresp));
      end
    join
    while (core_in_reset || fab_in_reset)
      core_step();
    fab_step(CORE_LATE_FAB_CYCLES + 1);
    if (!access_open && park_first_edges != checked + 1)
      fail("no parked IDLE was judged at the first edge after the fabric reset");
  endtask

  // Power up with the master parked on the slave. The shape is minimum, long_core,
  // long_fab or test_mode, the last at the minimum lengths. The master parks from before the
  // pins fall (park_from=fall) or from the first fabric edge at which both domains are in
  // reset (park_from=reset).
  task automatic park_power_up(string default_shape);
    string shape;
    string park_from;
    int core_edges;
    int fab_edges;
    if (!$value$plusargs("power_up=%s", shape))
      shape = default_shape;
    if (!$value$plusargs("park_from=%s", park_from))
      park_from = "fall";
    core_edges = CORE_RESET_MIN;
    fab_edges = FAB_RESET_MIN;
    if (shape == "long_core")
      core_edges += random.range(10, 40);
    else if (shape == "long_fab")
      fab_edges += random.range(6, 16);
    else if (shape == "test_mode")
      test_mode = 1'b1;
    else if (shape != "minimum")
      fail($sformatf("unknown power-up shape %s", shape));
    if (park_from != "fall" && park_from != "reset")
      fail($sformatf("unknown park start %s", park_from));
    ahb_park_check = 1'b1;

    // drop both pins before the first edge of either clock
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    if (park_from == "fall") begin
      ahb_hsel = 1'b1;
      ahb_idle_percent = 100;
    end
    fork
      #(0.1 + 0.8 * real'(random.below(1000)) / 1000.0) core_rst_n = 1'b0;
      #(0.1 + 0.8 * real'(random.below(1000)) / 1000.0) fab_rst_n = 1'b0;
    join

    // The logic of each domain enters reset at its latency edge, whatever its state before.
    core_reset_enter_time = 1.0 + real'((test_mode ? 1 : CORE_LOGIC_EDGES) - 1) * core_period;
    fab_reset_enter_edge = test_mode ? 1 : FAB_LOGIC_EDGES;
    note($sformatf("power-up %s: pins low across %0d core and %0d fabric edges, IDLE parked from %0s", shape, core_edges,
                   fab_edges, park_from == "fall" ? "before the falls" : "both resets"));
    fork
      park_release(core_edges, fab_edges);
      if (park_from == "reset")
        park_in_reset();
    join
    test_mode = 1'b0;
    ahb_park_check = 1'b0;
    ahb_idle_percent = 0;
    core_step(4);
  endtask

  // Drop both pins within 600 ps, the core pin first unless fab_first, and hold each low for
  // its length from the later fall. Keep the second fall at least 30 ps off the edges of its
  // own clock, because the synchronizer and this bench may sample a pin that changes in the
  // same time step differently. With late_park the master leaves the slave before the falls
  // and parks again once both domains are in reset.
  task automatic park_reset(bit fab_first, bit late_park = 1'b0, int core_edges = CORE_RESET_MIN,
                            int fab_edges = FAB_RESET_MIN);
    real gap;
    gap = 0.05 + 0.45 * real'(random.below(1000)) / 1000.0;
    if (late_park) begin
      ahb_idle_percent = 0;
      fab_step(2);
    end
    if (fab_first) begin
      @(posedge fab_clk);
      #(fab_offset());
      fab_rst_n = 1'b0;
      if (edge_distance($realtime + gap, 1.0, core_period) < 0.03)
        gap += 0.06;
      #(gap);
      core_rst_n = 1'b0;
    end else begin
      @(posedge core_clk);
      #(core_offset());
      core_rst_n = 1'b0;
      if (edge_distance($realtime + gap, 1.0 + fab_phase, fab_period) < 0.03)
        gap += 0.06;
      #(gap);
      fab_rst_n = 1'b0;
    end
    core_resets++;
    fab_resets++;
    note($sformatf("reset park: %0s pin first, the other %0.3f ns later, low across %0d core and %0d fabric edges, IDLE parked from %0s (test mode %0d)",
                   fab_first ? "fabric" : "core", gap, core_edges, fab_edges, late_park ? "both resets" : "before the falls",
                   test_mode));
    fork
      park_release(core_edges, fab_edges);
      if (late_park)
        park_in_reset();
    join
  endtask

  // Common procedures

  task automatic set_readies(int disp, int tex, int sb, int burst = 1);
    disp_ready_percent = disp;
    tex_ready_percent = tex;
    sb_ready_percent = sb;
    ready_burst = burst;
  endtask

  task automatic program_key(int entry, int bin, key_t key);
    config_write(ADDR_BIN_TABLE + 12'(4 * entry), table_word(1'b1, 5'(bin), key.layout, key.shader));
  endtask

  function automatic key_t key_of(int shader, int layout);
    key_t key;
    key.shader = 10'(shader);
    key.layout = 3'(layout);
    return key;
  endfunction

  // map table entries to bins
  task automatic program_bins(int bin_list[$]);
    keys.delete();
    foreach (bin_list[i]) begin
      key_t key;
      key = key_of(16 * i + 5, i % 8);
      program_key(i, bin_list[i] % model.n_bins, key);
      keys.push_back(key);
    end
  endtask

  task automatic set_age_limit(int bin, int limit);
    reg_write(ADDR_AGE_LIMIT + 12'(4 * bin), 32'(limit));
  endtask

  function automatic bit quiet();
    return model.rays_held() == 0 && model.entries_held() == 0 && model.waves_open() == 0 && launcher.size() == 0
           && !cmpl_busy && !offer_busy[0] && !offer_busy[1] && directed[0].size() == 0 && directed[1].size() == 0
           && cmpl_directed.size() == 0 && !disp_valid && !tex_valid && !sb_valid;
  endfunction

  task automatic wait_quiet(int timeout, string what);
    int settled;
    settled = 0;
    for (int cycle = 0; settled < 8; cycle++) begin
      core_step();
      settled = quiet() ? settled + 1 : 0;
      if (cycle == timeout) begin
        fail($sformatf("%s: not quiet after %0d cycles (%0d rays, %0d entries, %0d open waves, %0d completions waiting)",
                       what, timeout, model.rays_held(), model.entries_held(), model.waves_open(), launcher.size()));
        return;
      end
    end
  endtask

  task automatic wait_directed(int timeout);
    for (int cycle = 0; cycle < timeout; cycle++) begin
      if (directed[0].size() == 0 && directed[1].size() == 0 && !offer_busy[0] && !offer_busy[1])
        return;
      core_step();
    end
    fail("directed rays not accepted in time");
  endtask

  // Wait for every held ray to leave
  task automatic wait_dispatched(int timeout);
    for (int cycle = 0; cycle < timeout; cycle++) begin
      if (model.rays_held() == 0 && !disp_valid && !offer_busy[0] && !offer_busy[1])
        return;
      core_step();
    end
    fail("held rays not dispatched in time");
  endtask

  // withdraw rays not yet accepted
  task automatic withdraw_offers();
    for (int port = 0; port < 2; port++) begin
      foreach (directed[port][i])
        release_wave(int'(record_wave(directed[port][i].record)));
      directed[port].delete();
      if (offer_busy[port] && !offer_taken[port]) begin
        release_wave(int'(record_wave(offer_record[port])));
        offer_busy[port] = 1'b0;
      end
    end
  endtask

  function automatic int take_wave_parity(int parity);
    foreach (wave_pool[i])
      if (wave_pool[i] % 2 == parity && wave_hold[wave_pool[i]] == 0) begin
        int wave;
        wave = wave_pool[i];
        wave_pool.delete(i);
        wave_taken[wave] = 1'b1;
        return wave;
      end
    return -1;
  endfunction

  // finish open uses, then flush
  task automatic drain(string what, int timeout = 6000);
    ingress_finish = 1'b1;
    for (int cycle = 0; cycle < timeout && (active_waves.size() > 0 || offer_busy[0] || offer_busy[1]); cycle++)
      core_step();
    ingress_mode = INGRESS_DIRECTED;
    set_flush(1'b1);
    wait_quiet(timeout, what);
    set_flush(1'b0);
    ingress_finish = 1'b0;
  endtask

  task automatic check_counters(string what);
    note($sformatf("%s: counters %0d rays, %0d env, %0d unmatched, %0d full, %0d aged, %0d batches, %0d completions, %0d tokens, %0d dropped",
                   what, model.counter[RAYS_IN], model.counter[ENV_RAYS], model.counter[UNMATCHED], model.counter[FULL_WAVES],
                   model.counter[AGED_WAVES], model.counter[TEX_BATCHES], model.counter[COMPLETIONS], model.counter[TOKENS],
                   model.counter[DROPPED]));
    for (int i = 0; i < COUNTERS; i++)
      reg_check(ADDR_COUNTERS + 12'(4 * i));
    reg_check(ADDR_STATUS);
  endtask

  task automatic send_ray(int port, logic [127:0] record, bit together = 1'b0);
    directed[port].push_back('{record, together});
  endtask

  // send a one-ray wave
  task automatic send_single(int port, key_t key, bit env = 1'b0, output int wave);
    wave = take_wave();
    send_ray(port, build_ray(wave, 1'b1, key, env));
  endtask

  // measure the bank read from every start bank
  task automatic measure_bank_reads(string what);
    int bin;
    logic [31:0] saved_entry;
    logic [31:0] saved_limit;
    key_t probe_key;
    ingress_mode = INGRESS_DIRECTED;
    return_mode = RETURN_PAIRS;
    return_delay_min = 2;
    return_delay_max = 2;
    set_readies(100, 100, 100);
    disp_drop_every = 0;
    wait_quiet(3000, {what, " before the bank reads"});
    bin = random.below(model.n_bins);
    probe_key = key_of(10'h3FF, 7);
    saved_entry = model.bin_table[31];
    saved_limit = 32'(model.age_limit[bin]);
    program_key(31, bin, probe_key);
    set_age_limit(bin, 0);
    note($sformatf("%s: bank reads through bin %0d", what, bin));
    for (int probe = 0; probe < 16; probe++) begin
      int wave;
      int logged;
      int slot;
      int bank;
      int cycles;
      wave_log_t entry;
      wait_quiet(500, "bank read probe");
      slot = model.bin_accepted[bin] % model.depth;
      bank = (slot + 2 * bin) % 16;
      logged = model.wave_log.size();
      send_single(random.below(2), probe_key, 1'b0, wave);
      for (int cycle = 0; cycle < 200 && model.wave_log.size() == logged; cycle++)
        core_step();
      if (model.wave_log.size() == logged) begin
        fail($sformatf("probe ray to bin %0d never dispatched", bin));
        return;
      end
      entry = model.wave_log[logged];
      cycles = int'(entry.registered - entry.first_accepted) - REQUEST_DELAY;
      bank_read_by_bank[bank] = cycles;
      if (bank_reads_measured == 0 || cycles < bank_read_min)
        bank_read_min = cycles;
      if (bank_reads_measured == 0 || cycles > bank_read_max)
        bank_read_max = cycles;
      bank_reads_measured++;
      if (cycles != READ_CYCLES)
        fail($sformatf("bank %0d (slot %0d of bin %0d): read took %0d cycles, expected %0d", bank, slot, bin, cycles, READ_CYCLES));
    end
    begin
      string line;
      line = "";
      for (int bank = 0; bank < 16; bank++)
        line = {line, $sformatf(" %0d", bank_read_by_bank[bank])};
      note($sformatf("%s: bank read cycles by bank:%s", what, line));
    end
    wait_quiet(500, "bank read probe");
    config_write(ADDR_BIN_TABLE + 12'(4 * 31), saved_entry);
    set_age_limit(bin, int'(saved_limit));
  endtask

  // set random traffic
  task automatic random_traffic(int offer, int gap, int active, int smallest, int largest, int env, int unmatched);
    offer_percent = offer;
    gap_percent = gap;
    active_limit = active;
    size_min = smallest;
    size_max = largest;
    env_percent = env;
    unmatched_percent = unmatched;
    together_percent = 40;
    octant_pick = -1;
    ingress_finish = 1'b0;
    ingress_mode = INGRESS_RANDOM;
  endtask

  task automatic random_returns(int percent, int delay_min, int delay_max, int duplicates, int singles);
    return_percent = percent;
    return_delay_min = delay_min;
    return_delay_max = delay_max;
    duplicate_percent = duplicates;
    single_percent = singles;
    return_mode = RETURN_RANDOM;
  endtask

  task automatic run_cycles(int cycles, string what);
    for (int done = 0; done < cycles; done += 500) begin
      core_step(cycles - done < 500 ? cycles - done : 500);
      note($sformatf("%s: %0d cycles, %0d rays in, %0d out, %0d entries, %0d tokens", what, done + 500 < cycles ? done + 500 : cycles,
                     total_rays_in, total_rays_out, total_entries, total_tokens));
    end
  endtask

  // release both resets after power-up
  task automatic power_up();
    fab_step(10);
    fork
      begin
        #(core_offset());
        core_rst_n = 1'b1;
      end
      begin
        @(posedge fab_clk);
        #(fab_offset());
        fab_rst_n = 1'b1;
      end
    join
    fab_step(4);
    core_step(4);
  endtask

  // read the bin count from the map
  task automatic start_run();
    logic [31:0] data;
    reg_read(ADDR_ID, data, 2);
    for (int count = MAX_BINS; count >= 16; count--) begin
      int id;
      ahb_access_t access;
      ahb_issue(1'b0, ADDR_AGE_LIMIT + 12'(4 * (count - 1)), 32'd0, id, 3'b010, -1);
      ahb_wait(id, access);
      if (!access.error) begin
        model.n_bins = count;
        model.depth = 16 * (256 / count);
        break;
      end
    end
    note($sformatf("test %s, seed %0d, N_BINS %0d, ring depth %0d, core period %0.3f ns", test_name, seed, model.n_bins,
                   model.depth, core_period));
  endtask

  // Runs

  task automatic test_workload();
    string bin_order;
    int bin_list[$];
    int uses_min;
    longint start_edge;
    longint start_in;
    longint start_out;
    longint start_completions;
    longint start_tokens;
    longint window;
    real ingress_rate;
    real dispatch_rate;
    real completion_rate;
    real token_rate;
    deadline_ns = 60000.0;
    if (!$value$plusargs("bins=%s", bin_order))
      bin_order = "turn";
    if (bin_order != "turn" && bin_order != "random")
      fail($sformatf("unknown bin order %s", bin_order));

    bin_list = '{3, 4, 9, 12, 17, 22, 26, 31};
    foreach (bin_list[i])
      bin_list[i] = bin_list[i] % model.n_bins;
    program_bins(bin_list);
    stream_keys.delete();
    for (int i = 0; i < 8; i++)
      stream_keys.push_back(keys[i]);
    set_readies(100, 100, 100);
    return_mode = RETURN_PAIRS;
    return_delay_min = 8;
    return_delay_max = 8;
    stream_wave_size = 16;
    stream_total = 16 * 4 * WAVES;
    stream_count = 0;
    stream_random_keys = bin_order == "random";
    note($sformatf("workload: %0d rays in waves of %0d, 8 bins %0s, 25%% env, completions as returned beats",
                   stream_total, stream_wave_size, bin_order == "random" ? "at random" : "in turn"));
    ingress_mode = INGRESS_STREAM;

    // measure from a quarter of the stream to its end
    while (stream_count < stream_total / 4)
      core_step();
    start_edge = core_edge;
    start_in = total_rays_in;
    start_out = total_rays_out;
    start_completions = total_completions;
    start_tokens = total_tokens;
    stream_starved = 0;
    cmpl_ready_low_cycles = 0;
    ingress_stall_cycles = 0;
    // End a window of random bins at the edge that takes the last ray, since a refused offer
    // can push that edge just past a step of 256 cycles.
    if (stream_random_keys) begin
      while ((stream_count < stream_total || offer_busy[0] || offer_busy[1]) && $realtime < deadline_ns - 5000.0)
        core_step();
      note($sformatf("workload: bins at random, the last ray was taken at core edge %0d", last_accept_edge));
    end
    while (stream_count < stream_total) begin
      core_step(256);
      if (stream_count % 2048 < 512)
        note($sformatf("workload: %0d of %0d rays offered, %0d dispatched, %0d tokens", stream_count, stream_total,
                       total_rays_out, total_tokens));
      if ($realtime > deadline_ns - 5000.0)
        break;
    end
    window = stream_random_keys ? last_accept_edge - start_edge : core_edge - start_edge;
    ingress_rate = real'(total_rays_in - start_in) / real'(window);
    dispatch_rate = real'(total_rays_out - start_out) / real'(window);
    completion_rate = real'(total_completions - start_completions) / real'(window);
    token_rate = real'(total_tokens - start_tokens) / real'(window);
    note($sformatf("workload: steady window of %0d cycles from core edge %0d", window, start_edge));
    note($sformatf("workload: in the window ingress was not ready in %0d cycles, no wave number was free in %0d, cmpl_ready was low in %0d",
                   ingress_stall_cycles, stream_starved, cmpl_ready_low_cycles));
    $display("FIGURE ingress_rays_per_cycle %0.4f", ingress_rate);
    $display("FIGURE dispatch_rays_per_cycle %0.4f", dispatch_rate);
    $display("FIGURE completions_per_cycle %0.4f", completion_rate);
    $display("FIGURE tokens_per_cycle %0.4f", token_rate);
    $display("FIGURE steady_start_ns %0.1f", real'(start_edge) * core_period);
    $display("FIGURE steady_end_ns %0.1f", real'(core_edge) * core_period);

    // The rate is stated for bins in turn, so random bins are only measured.
    if (stream_random_keys) begin
      note("workload: bins at random, the ingress and dispatch bars are not applied");
    end else begin
      if (ingress_rate < 2.0)
        fail($sformatf("ingress sustained %0.4f rays per cycle, below 2", ingress_rate));
      if (dispatch_rate < 1.99)
        fail($sformatf("dispatch sustained %0.4f rays per cycle, below 2", dispatch_rate));
    end

    ingress_mode = INGRESS_DIRECTED;
    drain("workload drain");
    $display("FIGURE cycles %0d", core_edge);
    uses_min = 1 << 30;
    for (int w = 0; w < WAVES; w++)
      if (model.uses[w] < uses_min)
        uses_min = model.uses[w];
    $display("FIGURE wave_uses_min %0d", uses_min);
    if (uses_min < 3)
      fail($sformatf("some wave number was used only %0d times", uses_min));
    check_counters("workload");
    measure_bank_reads("workload");
  endtask

  // Line up the next ring slot of bins 0 to 15 on one bank, then stream pairs whose two rays
  // share a bank. Each round of eight pairs gives every one of these bins a ray and fills one
  // bank, which writes one record per cycle and none while a wave reads it, so its write
  // queue is nearly full whenever the next pair for it comes up.
  task automatic bank_pair_stream(string what, int rays);
    int bin_list[$];
    int target;
    longint start_in;
    longint start_edge;

    // map one key to each of bins 0 to 15
    for (int b = 0; b < 16; b++)
      bin_list.push_back(b);
    program_bins(bin_list);
    for (int b = 0; b < 16; b++)
      set_age_limit(b, random.range(0, 24));

    // pad each bin up to a slot on the target bank
    target = random.below(16);
    ingress_mode = INGRESS_DIRECTED;
    for (int b = 0; b < 16; b++) begin
      int need;
      need = (target + 16 - (model.bin_accepted[b] % model.depth + 2 * b) % 16) % 16;
      if (need > 0)
        send_use(b % 2, keys[b], need);
    end
    wait_directed(2000);
    note($sformatf("%s: bins 0 to 15 lined up on bank %0d, %0d rays in rounds of 8 pairs", what, target, rays));

    // stream the pairs, first with dispatch free, then stalled at random
    stream_keys.delete();
    foreach (keys[i])
      stream_keys.push_back(keys[i]);
    stream_wave_size = WAVE_RAYS;
    stream_total = rays;
    stream_count = 0;
    bank_pairs = 0;
    bank_pair_longest = 0;
    bank_pair_last = -1;
    start_in = total_rays_in;
    start_edge = core_edge;
    set_readies(100, 100, 100);
    ingress_mode = INGRESS_STREAM;
    while (stream_count < stream_total / 2)
      core_step();
    set_readies(random.range(50, 90), 100, 100, random.range(1, 8));
    note($sformatf("%s: disp_ready now %0d%% in bursts up to %0d", what, disp_ready_percent, ready_burst));
    while (stream_count < stream_total || offer_busy[0] || offer_busy[1])
      core_step();
    set_readies(100, 100, 100);
    note($sformatf("%s: %0d pairs on one bank, runs up to %0d, %0.3f rays per cycle in", what, bank_pairs,
                   bank_pair_longest, real'(total_rays_in - start_in) / real'(core_edge - start_edge)));
    if (bank_pairs != rays / 2 || bank_pair_longest < 8)
      fail($sformatf("%s: %0d of %0d pairs shared a bank, longest run %0d", what, bank_pairs, rays / 2, bank_pair_longest));
    drain({what, " drain"});
  endtask

  task automatic test_backpressure();
    int bin_list[$];
    deadline_ns = 40000.0;
    note("backpressure: random bins and wave sizes, random ready on every output");

    // program a random table with a repeated key
    for (int i = 0; i < 16; i++)
      bin_list.push_back(random.below(model.n_bins));
    program_bins(bin_list);
    program_key(16, (bin_list[3] + 1) % model.n_bins, keys[3]);
    config_write(ADDR_DEFAULT_BIN, 32'(random.below(32)));
    for (int b = 0; b < model.n_bins; b++)
      set_age_limit(b, random.chance(30) ? random.range(0, 3) : random.range(20, 400));
    reg_write(ADDR_ENV_AGE_LIMIT, 32'(random.range(40, 300)));

    random_traffic(85, 10, random.range(2, 8), 1, 32, 30, 10);
    random_returns(80, 2, 80, 5, 25);
    for (int phase = 0; phase < 6; phase++) begin
      if (phase == 4) begin
        note("backpressure: full flow with a one-cycle disp_ready drop every 37 cycles");
        set_readies(100, 100, 100);
        disp_drop_every = 37;
        random_traffic(100, 0, 8, 32, 32, 20, 0);
      end else begin
        set_readies(random.range(30, 95), random.range(30, 95), random.range(30, 95), random.range(1, 12));
        disp_drop_every = 0;
        note($sformatf("backpressure phase %0d: ready %0d%% disp, %0d%% tex, %0d%% sb, bursts up to %0d", phase,
                       disp_ready_percent, tex_ready_percent, sb_ready_percent, ready_burst));
      end
      run_cycles(700, "backpressure");
      if (phase == 4)
        random_traffic(85, 10, 6, 1, 32, 30, 10);
    end
    disp_drop_every = 0;
    set_readies(100, 100, 100);
    drain("backpressure drain");
    check_counters("backpressure");
    bank_pair_stream("pairs on one bank", 2048);
    check_counters("pairs on one bank");
    measure_bank_reads("after back-pressure");
  endtask

  // time one wave on a fresh bin
  task automatic exact_wave(int bin, int limit, int rays, string what);
    key_t key;
    int logged;
    int wave;
    longint expected;
    wave_log_t entry;
    key = key_of(10'h100 + bin, 3);
    program_key(8 + bin % 16, bin, key);
    set_age_limit(bin, limit);
    wait_quiet(500, what);
    logged = model.wave_log.size();
    wave = take_wave();
    for (int i = 0; i < rays; i++)
      send_ray(i % 2, build_ray(wave, i == rays - 1, key, 1'b0), i == rays - 1 && i % 2 == 1);
    for (int cycle = 0; cycle < limit + 200 && model.wave_log.size() == logged; cycle++)
      core_step();
    if (model.wave_log.size() == logged) begin
      fail($sformatf("%s: no wave left bin %0d", what, bin));
      return;
    end
    entry = model.wave_log[logged];
    expected = rays == WAVE_RAYS ? entry.last_accepted + LEAVE_DELAY : entry.first_accepted + LEAVE_DELAY + limit;
    note($sformatf("%s: bin %0d limit %0d: %0d rays registered %0d cycles after the first was accepted", what, bin, limit,
                   entry.rays, entry.registered - entry.first_accepted));
    if (entry.bin != bin || entry.rays != rays || entry.registered != expected)
      fail($sformatf("%s: expected %0d rays of bin %0d at +%0d, got %0d rays of bin %0d at +%0d", what, rays, bin,
                     expected - entry.first_accepted, entry.rays, entry.bin, entry.registered - entry.first_accepted));
    wait_quiet(500, what);
  endtask

  // fill a bin with one-ray waves
  task automatic fill_bin(int port, key_t key, int count);
    for (int i = 0; i < count; i++) begin
      int wave;
      send_single(port, key, 1'b0, wave);
    end
  endtask

  function automatic int wave_order(int first, int bin);
    for (int i = first; i < model.wave_log.size(); i++)
      if (model.wave_log[i].bin == bin)
        return i;
    return -1;
  endfunction

  // send one use of a wave on one port
  task automatic send_use(int port, key_t key, int count);
    int wave;
    wave = take_wave();
    for (int i = 0; i < count; i++)
      send_ray(port, build_ray(wave, i == count - 1, key, 1'b0));
  endtask

  // Fill bins with full waves while dispatch is stalled, then check that they leave oldest
  // first. A pair filled in the same cycles is equally old, so the lower bin must go first.
  task automatic pick_order_groups();
    int lead[$];
    int pair[$];
    int expected[$];
    int seen[$];
    int entries[$];
    int logged;
    key_t order_keys[MAX_BINS];
    note("aging: pick order across every group of four bins");
    lead = '{7, 13, 9, 14, 5, 12, 1, 4, 3, 0, 6, 8};
    pair = '{-1, 10, -1, -1, 2, -1, -1, 11, -1, 15, -1, -1};
    entries = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 17, 18, 19, 20, 21, 22, 23};
    foreach (lead[i])
      for (int k = 0; k < 2; k++) begin
        int bin;
        bin = k == 0 ? lead[i] : pair[i];
        if (bin < 0 || bin >= model.n_bins)
          continue;
        order_keys[bin] = key_of(10'h140 + bin, 5);
        program_key(entries.pop_front(), bin, order_keys[bin]);
        set_age_limit(bin, 30000);
      end
    wait_quiet(500, "pick order across groups");
    set_readies(0, 100, 100);
    logged = model.wave_log.size();
    foreach (lead[i]) begin
      if (pair[i] < 0) begin
        send_use(0, order_keys[lead[i]], 16);
        send_use(1, order_keys[lead[i]], 16);
        expected.push_back(lead[i]);
      end else begin
        send_use(0, order_keys[lead[i]], 32);
        send_use(1, order_keys[pair[i]], 32);
        expected.push_back(lead[i] < pair[i] ? lead[i] : pair[i]);
        expected.push_back(lead[i] < pair[i] ? pair[i] : lead[i]);
      end
      wait_directed(200);
      core_step(2);
    end
    core_step(40);
    set_readies(100, 100, 100);
    wait_quiet(3000, "pick order across groups");
    for (int i = logged; i < model.wave_log.size(); i++)
      seen.push_back(model.wave_log[i].bin);
    note($sformatf("aging: bins left in order %p", seen));
    if (seen != expected)
      fail($sformatf("bins left in order %p, expected %p", seen, expected));
    for (int b = 0; b < model.n_bins; b++)
      set_age_limit(b, LIMIT_RESET);
  endtask

  // Hold three full groups of a bin behind a started wave, then send one more ray close to
  // the start of the next wave. The lone ray must leave exactly at its own age limit.
  task automatic group_after_full_groups(int bin);
    key_t key;
    int limit;
    longint start_registered;
    limit = 120;
    key = key_of(10'h160, 6);
    note($sformatf("aging: a lone ray behind three full groups of bin %0d", bin));
    program_key(24, bin, key);
    set_age_limit(bin, limit);
    start_registered = -1;
    for (int trial = 0; trial < 10; trial++) begin
      int logged;
      longint released;
      longint target;
      wait_quiet(1000, "lone ray behind full groups");
      logged = model.wave_log.size();
      set_readies(0, 100, 100);
      send_use(0, key, 16);
      send_use(1, key, 16);
      wait_directed(100);
      core_step(30);
      for (int group = 0; group < 3; group++) begin
        send_use(0, key, 16);
        send_use(1, key, 16);
      end
      wait_directed(200);
      core_step(30);
      set_readies(100, 100, 100);
      released = core_edge;

      // The first trial finds when the second wave starts, the others aim the ray at it.
      if (trial > 0) begin
        target = released + start_registered - READ_CYCLES - READABLE_DELAY + trial - 5;
        while (core_edge < target - 1)
          core_step();
        send_use(0, key, 1);
      end
      wait_quiet(1000, "lone ray behind full groups");
      if (trial == 0) begin
        if (model.wave_log.size() < logged + 2) begin
          fail("lone ray: the second full wave never left");
          return;
        end
        start_registered = model.wave_log[logged + 1].registered - released;
        note($sformatf("aging: second wave registered %0d cycles after disp_ready rose", start_registered));
        continue;
      end
      if (model.wave_log.size() != logged + 5) begin
        fail($sformatf("lone ray trial %0d: %0d waves left, expected 5", trial, model.wave_log.size() - logged));
        continue;
      end
      begin
        wave_log_t entry;
        entry = model.wave_log[logged + 4];
        if (entry.rays != 1 || entry.registered != entry.first_accepted + LEAVE_DELAY + limit)
          fail($sformatf("lone ray trial %0d: accepted at %0d, left with %0d rays at +%0d, expected +%0d", trial,
                         entry.first_accepted, entry.rays, entry.registered - entry.first_accepted, LEAVE_DELAY + limit));
      end
    end
    set_age_limit(bin, LIMIT_RESET);
  endtask

  task automatic test_aging();
    key_t key_a;
    key_t key_b;
    key_t key_c;
    key_t key_d;
    key_t key_e;
    int logged;
    int order[5];
    int bin_list[5];
    deadline_ns = 40000.0;
    ingress_mode = INGRESS_DIRECTED;
    return_mode = RETURN_PAIRS;
    return_delay_min = 3;
    return_delay_max = 3;
    set_readies(100, 100, 100);

    // time single waves on fresh bins
    note("aging: single rays, pairs and odd waves on fresh bins");
    exact_wave(1, 0, 1, "limit 0, one ray");
    exact_wave(2, 1, 1, "limit 1, one ray");
    exact_wave(3, 7, 1, "limit 7, one ray");
    exact_wave(4, 0, 2, "limit 0, two rays in one cycle");
    exact_wave(5, 1, 2, "limit 1, two rays in one cycle");
    exact_wave(6, 40, 5, "limit 40, five rays");
    exact_wave(7, 40, 31, "limit 40, 31 rays");
    exact_wave(8, 500, 32, "full wave before its limit");

    // run limits 0 and 1 under a trickle
    note("aging: limits 0 and 1 under a steady trickle");
    keys.delete();
    keys.push_back(key_of(10'h101, 3));
    keys.push_back(key_of(10'h102, 3));
    keys.push_back(key_of(10'h105, 3));
    set_age_limit(1, 0);
    set_age_limit(2, 1);
    set_age_limit(5, 1);
    random_traffic(60, 20, 3, 1, 7, 0, 0);
    run_cycles(600, "aging trickle");
    random_traffic(100, 0, 4, 1, 32, 0, 0);
    run_cycles(400, "aging burst");
    ingress_finish = 1'b1;
    wait_quiet(2000, "aging trickle");
    ingress_mode = INGRESS_DIRECTED;

    // send one-ray waves back to back
    note("aging: one-ray waves in consecutive cycles");
    for (int b = 10; b < 16; b++) begin
      program_key(b, b, key_of(10'h100 + b, 3));
      set_age_limit(b, 0);
    end
    for (int i = 0; i < 24; i++) begin
      int wave;
      send_single(i % 2, key_of(10'h100 + 10 + i % 6, 3), 1'b0, wave);
    end
    wait_quiet(1000, "one-ray waves");

    // check pick order with dispatch stalled
    note("aging: pick order with the dispatch port stalled");
    bin_list = '{20, 5, 12, 14, 13};
    key_a = key_of(10'h120, 1);
    key_b = key_of(10'h121, 1);
    key_c = key_of(10'h122, 1);
    key_d = key_of(10'h123, 1);
    key_e = key_of(10'h124, 1);
    program_key(20, bin_list[0] % model.n_bins, key_a);
    program_key(21, bin_list[1] % model.n_bins, key_b);
    program_key(22, bin_list[2] % model.n_bins, key_c);
    program_key(23, bin_list[3] % model.n_bins, key_d);
    program_key(24, bin_list[4] % model.n_bins, key_e);
    foreach (bin_list[i])
      set_age_limit(bin_list[i] % model.n_bins, 30000);
    wait_quiet(500, "pick order");
    set_readies(0, 100, 100);
    logged = model.wave_log.size();
    fill_bin(0, key_c, 1);
    wait_directed(100);
    core_step(3);
    fill_bin(0, key_a, 16);
    fill_bin(1, key_a, 16);
    wait_directed(200);
    fill_bin(0, key_b, 16);
    fill_bin(1, key_b, 16);
    wait_directed(200);
    fill_bin(0, key_c, 16);
    fill_bin(1, key_c, 15);
    wait_directed(200);
    fill_bin(0, key_d, 32);
    fill_bin(1, key_e, 32);
    wait_directed(200);
    core_step(40);
    set_readies(100, 100, 100);
    wait_quiet(2000, "pick order");
    foreach (bin_list[i])
      order[i] = wave_order(logged, bin_list[i] % model.n_bins);
    note($sformatf("aging: waves left in log order %0d %0d %0d %0d %0d for bins %0d %0d %0d %0d %0d", order[0], order[1],
                   order[2], order[3], order[4], bin_list[0], bin_list[1], bin_list[2], bin_list[3], bin_list[4]));
    if (!(order[0] < order[2] && order[2] < order[1] && order[1] < order[4] && order[4] < order[3]))
      fail("bins did not leave oldest first with ties to the lower bin number");

    pick_order_groups();
    group_after_full_groups(1);

    // hold bins and octants, then flush
    note("aging: held bins and octants, then flush");
    reg_write(ADDR_ENV_AGE_LIMIT, 32'd30000);
    logged = model.wave_log.size();
    begin
      int batches;
      int held[3];
      held = '{21, 22, 23};
      batches = model.batch_log.size();
      foreach (held[i]) begin
        program_key(25 + i, held[i] % model.n_bins, key_of(10'h130 + i, 2));
        set_age_limit(held[i] % model.n_bins, 30000);
      end
      for (int i = 0; i < 3; i++) begin
        for (int ray = 0; ray < 3 + 2 * i; ray++) begin
          int wave;
          wave = take_wave();
          send_ray(ray % 2, build_ray(wave, 1'b1, key_of(10'h130 + 2 - i, 2), ray % 2 == 0));
        end
        wait_directed(100);
        core_step(5);
      end
      core_step(200);
      if (model.wave_log.size() != logged || model.batch_log.size() != batches)
        fail("a bin or octant left before its age limit without flush");
      reg_check(ADDR_STATUS);
      set_flush(1'b1);
      wait_quiet(1000, "flush");
      set_flush(1'b0);
      if (model.wave_log.size() != logged + 3)
        fail($sformatf("flush sent %0d waves, expected 3", model.wave_log.size() - logged));
      else if (!(model.wave_log[logged].first_accepted < model.wave_log[logged + 1].first_accepted
                 && model.wave_log[logged + 1].first_accepted < model.wave_log[logged + 2].first_accepted))
        fail("flushed bins did not leave oldest first");
    end
    reg_write(ADDR_ENV_AGE_LIMIT, 32'd1024);
    check_counters("aging");
    measure_bank_reads("aging");
  endtask

  task automatic test_octants();
    key_t key;
    int batches;
    int wave;
    longint start_edge;
    longint start_in;
    int order[3];
    deadline_ns = 40000.0;
    ingress_mode = INGRESS_DIRECTED;
    return_mode = RETURN_PAIRS;
    return_delay_min = 3;
    return_delay_max = 3;
    set_readies(100, 100, 100);
    key = key_of(10'h150, 4);
    program_key(0, 7 % model.n_bins, key);
    set_age_limit(7 % model.n_bins, 0);
    keys.delete();
    keys.push_back(key);

    // send a full batch
    note("octants: a full batch of 32 from octant 3");
    reg_write(ADDR_ENV_AGE_LIMIT, 32'd5000);
    batches = model.batch_log.size();
    octant_pick = 3;
    for (int i = 0; i < 32; i++) begin
      send_single(i % 2, key, 1'b1, wave);
    end
    wait_quiet(1000, "full batch");
    if (model.batch_log.size() != batches + 1 || model.batch_log[batches].entries != 32 || model.batch_log[batches].octant != 3)
      fail("32 entries of octant 3 did not leave as one batch");

    // send an aged odd batch
    note("octants: an aged batch of 5 from octant 6");
    reg_write(ADDR_ENV_AGE_LIMIT, 32'd30);
    batches = model.batch_log.size();
    octant_pick = 6;
    for (int i = 0; i < 5; i++)
      send_single(i % 2, key, 1'b1, wave);
    wait_quiet(1000, "aged batch");
    if (model.batch_log.size() != batches + 1 || model.batch_log[batches].entries != 5)
      fail("5 entries of octant 6 did not leave as one aged batch");
    else if (model.batch_log[batches].registered > model.batch_log[batches].first_accepted + 30 + 40)
      fail($sformatf("aged batch registered %0d cycles after its first entry, limit 30",
                     model.batch_log[batches].registered - model.batch_log[batches].first_accepted));

    // check order under random traffic
    note("octants: mixed traffic, order within each octant");
    reg_write(ADDR_ENV_AGE_LIMIT, 32'd60);
    random_traffic(90, 5, 6, 1, 32, 50, 0);
    random_returns(90, 2, 30, 0, 10);
    set_readies(100, 60, 100, 6);
    run_cycles(800, "octant order");
    drain("octant order");

    // check oldest octant first
    note("octants: oldest first with tex_ready low");
    reg_write(ADDR_ENV_AGE_LIMIT, 32'd5000);
    set_readies(100, 0, 100);
    return_mode = RETURN_PAIRS;
    batches = model.batch_log.size();
    octant_pick = 7;
    send_single(0, key, 1'b1, wave);
    wait_directed(100);
    core_step(3);
    octant_pick = 2;
    for (int i = 0; i < 32; i++)
      send_single(i % 2, key, 1'b1, wave);
    wait_directed(300);
    octant_pick = 5;
    for (int i = 0; i < 32; i++)
      send_single(i % 2, key, 1'b1, wave);
    wait_directed(300);
    octant_pick = 7;
    for (int i = 0; i < 31; i++)
      send_single(i % 2, key, 1'b1, wave);
    wait_directed(300);
    core_step(40);
    set_readies(100, 100, 100);
    wait_quiet(2000, "octant order");
    order = '{-1, -1, -1};
    for (int i = batches; i < model.batch_log.size(); i++)
      for (int j = 0; j < 3; j++)
        if (order[j] < 0 && model.batch_log[i].octant == (j == 0 ? 2 : j == 1 ? 7 : 5))
          order[j] = i;
    if (!(order[0] >= 0 && order[0] < order[1] && order[1] < order[2]))
      fail($sformatf("octant batches left in order %0d %0d %0d, expected octant 2, then 7, then 5", order[0], order[1], order[2]));

    // Port 0 feeds the lower octant, so either reading of the tie rule sends it first.
    note("octants: equally old octants 1 and 4");
    set_readies(100, 0, 100);
    batches = model.batch_log.size();
    for (int i = 0; i < 32; i++) begin
      octant_pick = 1;
      send_single(0, key, 1'b1, wave);
      octant_pick = 4;
      send_single(1, key, 1'b1, wave);
    end
    wait_directed(300);
    core_step(40);
    set_readies(100, 100, 100);
    wait_quiet(2000, "octant tie");
    if (model.batch_log.size() != batches + 2 || model.batch_log[batches].octant != 1)
      fail("of two equally old octants, octant 1 did not leave first");

    // fill octant 1 with tex_ready low
    note("octants: octant 1 full with tex_ready low");
    set_readies(100, 0, 100);
    random_traffic(100, 0, 4, 8, 32, 100, 0);
    octant_pick = 1;
    ingress_stall_cycles = 0;
    core_step(400);
    if (ingress_stall_cycles < 100)
      fail($sformatf("ingress stalled only %0d cycles with octant 1 full", ingress_stall_cycles));
    note($sformatf("octants: ingress stalled %0d of 400 cycles, %0d entries held", ingress_stall_cycles, model.entries_held()));
    set_readies(100, 100, 100);
    octant_pick = -1;
    drain("octant full");

    // send every ray with env
    note("octants: every ray with env");
    random_traffic(100, 0, 8, 16, 32, 100, 0);
    return_mode = RETURN_PAIRS;
    start_edge = core_edge;
    start_in = total_rays_in;
    core_step(600);
    note($sformatf("octants: %0.3f rays per cycle with every ray carrying env",
                   real'(total_rays_in - start_in) / real'(core_edge - start_edge)));
    drain("env share");
    check_counters("octants");
    measure_bank_reads("octants");
  endtask

  task automatic wait_tokens(int wave, int next, int timeout, string what);
    for (int cycle = 0; cycle < timeout; cycle++) begin
      if (next < 0 ? !model.open[wave] : model.next_token[wave] >= next)
        return;
      core_step();
    end
    fail($sformatf("%s: tokens of wave %0d did not reach %0d (next token %0d, done %08h, %0d completion beats waiting, cmpl_ready %b, sb_valid %b)",
                   what, wave, next, model.next_token[wave], model.done[wave], cmpl_directed.size() + int'(cmpl_busy), cmpl_ready, sb_valid));
  endtask

  task automatic send_completion(int wave0, int seq0, int wave1 = -1, int seq1 = 0);
    completion_beat_t beat;
    beat.slots = wave1 < 0 ? 2'b01 : 2'b11;
    beat.wave[0] = wave0;
    beat.seq[0] = seq0;
    beat.wave[1] = wave1 < 0 ? 0 : wave1;
    beat.seq[1] = seq1;
    cmpl_directed.push_back(beat);
  endtask

  // send one use of a wave
  task automatic directed_use(int count, key_t key, int wave);
    for (int i = 0; i < count; i++)
      send_ray(i % 2, build_ray(wave, i == count - 1, key, 1'b0), i == count - 1 && i % 2 == 1);
    wait_directed(200);
  endtask

  // take over the completions of held rays
  task automatic hold_returns();
    wait_dispatched(500);
    launcher.delete();
    return_mode = RETURN_DIRECTED;
  endtask

  task automatic test_completions();
    key_t key;
    int first;
    int second;
    int stray;
    int dropped;
    int bin_list[$];
    deadline_ns = 40000.0;
    set_readies(100, 100, 100);
    bin_list = '{2, 6, 11, 19};
    program_bins(bin_list);
    for (int b = 0; b < model.n_bins; b++)
      set_age_limit(b, 20);
    reg_write(ADDR_ENV_AGE_LIMIT, 32'd100);
    key = keys[0];

    // return completions at random
    note("completions: random order, duplicates and single-slot beats");
    random_traffic(80, 10, 8, 1, 32, 20, 5);
    random_returns(85, 1, 120, 8, 30);
    run_cycles(1500, "completions random");
    note("completions: tokens stalled, completion queues fill");
    cmpl_ready_low_cycles = 0;
    set_readies(100, 100, 0);
    run_cycles(500, "completions stalled");
    note($sformatf("completions: cmpl_ready low for %0d of 500 cycles with sb_ready low", cmpl_ready_low_cycles));
    set_readies(100, 100, 100);
    drain("completions random");

    // send stale and out-of-range completions
    note("completions: directed stale cases");
    ingress_mode = INGRESS_DIRECTED;
    return_mode = RETURN_HOLD;
    dropped = int'(model.counter[DROPPED]);
    stray = take_wave();
    first = take_wave();
    directed_use(4, key, first);
    hold_returns();
    send_completion(stray, 3);
    send_completion(first, 2);
    send_completion(first, 0);
    wait_tokens(first, 1, 100, "release of seq 0");
    send_completion(first, 0);
    send_completion(first, 1, first, 1);
    wait_tokens(first, 3, 100, "release of seq 1 and 2");
    send_completion(first, 5);
    send_completion(first, 3);
    wait_tokens(first, -1, 100, "final token");
    send_completion(first, 0);
    core_step(20);
    release_wave(stray);
    if (int'(model.counter[DROPPED]) - dropped != 5)
      fail($sformatf("stale cases dropped %0d completions, expected 5", int'(model.counter[DROPPED]) - dropped));

    // use the stale wave again
    note("completions: wave used again after a stale completion");
    foreach (wave_pool[i])
      if (wave_pool[i] == first) begin
        wave_pool.delete(i);
        break;
      end
    wave_taken[first] = 1'b1;
    return_mode = RETURN_HOLD;
    directed_use(2, key, first);
    hold_returns();
    send_completion(first, 1);
    core_step(60);
    if (!model.open[first] || model.next_token[first] != 0)
      fail("a token of the reused wave left before its seq 0 completed");
    send_completion(first, 0);
    wait_tokens(first, -1, 100, "reused wave");

    // repeat seq 0 while the final token waits
    note("completions: duplicate of seq 0 while the final token waits");
    return_mode = RETURN_HOLD;
    second = take_wave();
    directed_use(3, key, second);
    hold_returns();
    set_readies(100, 100, 0);
    send_completion(second, 0, second, 1);
    send_completion(second, 2);
    core_step(30);
    send_completion(second, 0);
    core_step(30);
    dropped = int'(model.counter[DROPPED]);
    set_readies(100, 100, 100);
    wait_tokens(second, -1, 100, "final token after sb_ready");

    // mix wave parities in a beat
    note("completions: same-parity and alternating-parity completions");
    return_mode = RETURN_HOLD;
    begin
      int even[$];
      int odd[$];
      for (int i = 0; i < 8; i++) begin
        int wave;
        wave = take_wave_parity(0);
        directed_use(4, key, wave);
        even.push_back(wave);
        wave = take_wave_parity(1);
        directed_use(4, key, wave);
        odd.push_back(wave);
      end
      hold_returns();
      for (int seq = 0; seq < 4; seq++)
        for (int i = 0; i < 8; i += 2)
          send_completion(even[i], seq, even[i + 1], seq);
      for (int seq = 0; seq < 4; seq++)
        for (int i = 0; i < 8; i++)
          send_completion(i % 2 == 0 ? odd[i] : even[i], seq, i % 2 == 0 ? even[i] : odd[i], seq);
    end
    wait_quiet(1000, "parity");
    check_counters("completions");
    measure_bank_reads("completions");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int id;
    ahb_access_t access;
    logic [11:0] unmapped[$];
    deadline_ns = 40000.0;

    // read reset values
    note("registers: reset values");
    for (logic [11:0] address = 0; address <= ADDR_ENV_AGE_LIMIT; address += 4)
      reg_check(address);
    for (int i = 0; i < COUNTERS; i++)
      reg_check(ADDR_COUNTERS + 12'(4 * i));
    for (int i = 0; i < TABLE_ENTRIES; i++)
      reg_check(ADDR_BIN_TABLE + 12'(4 * i));
    for (int b = 0; b < model.n_bins; b++)
      reg_check(ADDR_AGE_LIMIT + 12'(4 * b));

    // write and read every register
    note("registers: write and read back every register");
    for (int pass = 0; pass < 3; pass++) begin
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        logic [31:0] value;
        value = pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'd0 : random.next();
        reg_write(ADDR_BIN_TABLE + 12'(4 * i), value);
      end
      for (int b = 0; b < model.n_bins; b++)
        reg_write(ADDR_AGE_LIMIT + 12'(4 * b), pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'd0 : random.next());
      reg_write(ADDR_DEFAULT_BIN, pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'd0 : random.next());
      reg_write(ADDR_ENV_AGE_LIMIT, pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'd0 : random.next());
      reg_write(ADDR_CONTROL, pass == 0 ? 32'hFFFF_FFFB : pass == 1 ? 32'd0 : 32'h3);
      for (int i = 0; i < TABLE_ENTRIES; i++)
        reg_check(ADDR_BIN_TABLE + 12'(4 * i));
      for (int b = 0; b < model.n_bins; b++)
        reg_check(ADDR_AGE_LIMIT + 12'(4 * b));
      reg_check(ADDR_DEFAULT_BIN);
      reg_check(ADDR_ENV_AGE_LIMIT);
      reg_check(ADDR_CONTROL);
    end
    reg_write(ADDR_CONTROL, 32'd1);
    reg_write(ADDR_DEFAULT_BIN, 32'd0);
    for (int i = 0; i < TABLE_ENTRIES; i++)
      reg_write(ADDR_BIN_TABLE + 12'(4 * i), 32'd0);
    for (int b = 0; b < model.n_bins; b++)
      reg_write(ADDR_AGE_LIMIT + 12'(4 * b), 32'd1024);
    reg_write(ADDR_ENV_AGE_LIMIT, 32'd1024);

    // write read-only registers
    note("registers: writes to read-only registers");
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'h0);
    for (int i = 0; i < COUNTERS; i++)
      reg_write(ADDR_COUNTERS + 12'(4 * i), random.next());
    reg_check(ADDR_ID);
    reg_check(ADDR_STATUS);
    for (int i = 0; i < COUNTERS; i++)
      reg_check(ADDR_COUNTERS + 12'(4 * i));

    // provoke ERROR responses
    note("registers: wrong sizes, unaligned and unmapped offsets");
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb_issue(1'b1, ADDR_DEFAULT_BIN, 32'h1F, id, 3'(size));
        ahb_wait(id, access);
        ahb_issue(1'b0, ADDR_ID, 32'h0, id, 3'(size));
        ahb_wait(id, access);
      end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_issue(1'b1, ADDR_DEFAULT_BIN + 12'(offset), 32'h1F, id);
      ahb_wait(id, access);
      ahb_issue(1'b0, ADDR_ID + 12'(offset), 32'h0, id);
      ahb_wait(id, access);
    end
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h044, 12'h048, 12'h0FC, 12'h180, 12'h1FC, 12'h2FC, 12'h300, 12'h7FC, 12'h800, 12'hFFC};
    unmapped.push_back(ADDR_AGE_LIMIT + 12'(4 * model.n_bins));
    foreach (unmapped[i]) begin
      ahb_issue(1'b1, unmapped[i], 32'hFFFF_FFFF, id);
      ahb_wait(id, access);
      ahb_issue(1'b0, unmapped[i], 32'h0, id);
      ahb_wait(id, access);
    end
    reg_check(ADDR_DEFAULT_BIN);
    reg_check(ADDR_CONTROL);

    // mix IDLE and pipelined transfers
    note("registers: IDLE transfers and pipelined accesses");
    ahb_idle_percent = 30;
    for (int i = 0; i < 8; i++) begin
      ahb_issue(1'b1, ADDR_BIN_TABLE + 12'(4 * (30 - i % 2)), random.next(), id, 3'b010, 1, 1'b1);
      ahb_issue(1'b0, ADDR_BIN_TABLE + 12'(4 * (30 - i % 2)), 32'h0, id, 3'b010, 1, 1'b1);
      ahb_issue(1'b0, 12'h0FC, 32'h0, id, 3'b010, 1, 1'b1);
      ahb_issue(1'b0, ADDR_ID, 32'h0, id, 3'b010, 2, 1'b1);
    end
    ahb_wait(id, access);
    ahb_results.delete();
    ahb_idle_percent = 0;
    reg_write(ADDR_BIN_TABLE + 12'(4 * 30), 32'd0);
    reg_write(ADDR_BIN_TABLE + 12'(4 * 29), 32'd0);

    // check table matching
    note("registers: bin table matching and the default bin");
    set_readies(100, 100, 100);
    return_mode = RETURN_PAIRS;
    return_delay_min = 4;
    return_delay_max = 4;
    config_write(ADDR_BIN_TABLE + 12'(4 * 5), table_word(1'b1, 5'(9 % model.n_bins), 3'd2, 10'h2A0));
    config_write(ADDR_BIN_TABLE + 12'(4 * 3), table_word(1'b1, 5'(7 % model.n_bins), 3'd2, 10'h2A0));
    config_write(ADDR_BIN_TABLE + 12'(4 * 4), table_word(1'b0, 5'(11 % model.n_bins), 3'd3, 10'h2A0));
    config_write(ADDR_BIN_TABLE + 12'(4 * 6), table_word(1'b1, 5'(31), 3'd5, 10'h2A1));
    config_write(ADDR_DEFAULT_BIN, 32'd29);
    keys.delete();
    keys.push_back(key_of(10'h2A0, 2));
    keys.push_back(key_of(10'h2A0, 3));
    keys.push_back(key_of(10'h2A1, 5));
    keys.push_back(key_of(10'h2A1, 2));
    random_traffic(90, 10, 6, 1, 32, 25, 20);
    random_returns(90, 2, 40, 0, 20);
    run_cycles(400, "binning");
    config_write(ADDR_BIN_TABLE + 12'(4 * 3), table_word(1'b0, 5'(7 % model.n_bins), 3'd2, 10'h2A0));
    config_write(ADDR_DEFAULT_BIN, 32'd3);
    run_cycles(400, "binning after table change");

    // access during traffic
    note("registers: accesses during traffic");
    for (int i = 0; i < 6; i++) begin
      for (int c = 0; c < COUNTERS; c++)
        reg_read(ADDR_COUNTERS + 12'(4 * c), data);
      reg_read(ADDR_STATUS, data);
      reg_write(ADDR_COUNTERS + 12'(4 * i), 32'h0);
      reg_write(ADDR_ID, 32'h0);
      reg_write(ADDR_BIN_TABLE + 12'(4 * 20), table_word(1'b1, 5'(random.below(32)), 3'(i), 10'h250));
      reg_check(ADDR_BIN_TABLE + 12'(4 * 20));
      reg_write(ADDR_AGE_LIMIT + 12'(4 * (7 % model.n_bins)), 32'(random.range(0, 200)));
      reg_check(ADDR_ID);
    end

    // stop ingress with enable
    note("registers: CONTROL.enable");
    reg_write(ADDR_CONTROL, 32'd0);
    core_step(100);
    reg_check(ADDR_CONTROL);
    reg_write(ADDR_CONTROL, 32'd1);
    run_cycles(200, "enabled again");
    drain("registers");
    check_counters("registers");

    // clear counters
    note("registers: CONTROL.clear");
    reg_write(ADDR_CONTROL, 32'd5);
    reg_check(ADDR_CONTROL);
    check_counters("after clear");
    measure_bank_reads("registers");
  endtask

  task automatic test_sequence();
    key_t key;
    key_t other;
    int wave;
    int follower;
    int bin_list[$];
    deadline_ns = 40000.0;
    set_readies(100, 100, 100);
    bin_list = '{4, 8, 15, 23};
    program_bins(bin_list);
    key = keys[0];
    other = keys[1];
    for (int b = 0; b < model.n_bins; b++)
      set_age_limit(b, 10);
    reg_write(ADDR_ENV_AGE_LIMIT, 32'd20);
    ingress_mode = INGRESS_DIRECTED;
    return_mode = RETURN_PAIRS;
    return_delay_min = 5;
    return_delay_max = 5;

    // put one wave and bin on both ports
    note("sequence: both ports on one wave and one bin");
    wave = take_wave();
    for (int i = 0; i < 6; i++)
      send_ray(i % 2, build_ray(wave, i == 5, key, i == 2), i == 5);
    wait_quiet(500, "same wave and bin");

    // idle port 1 during a last on port 0
    note("sequence: one port idle while the other carries the last");
    wave = take_wave();
    follower = take_wave();
    send_ray(1, build_ray(follower, 1'b0, other, 1'b0));
    for (int i = 0; i < 5; i++)
      send_ray(0, build_ray(wave, i == 4, key, 1'b0));
    wait_directed(100);
    send_ray(1, build_ray(follower, 1'b1, other, 1'b0));
    wait_quiet(500, "one port idle");

    // stall with a last on port 0
    note("sequence: stall with the last of a wave on port 0");
    wave = take_wave();
    follower = take_wave();
    send_ray(0, build_ray(wave, 1'b0, key, 1'b0));
    send_ray(1, build_ray(follower, 1'b0, other, 1'b0));
    wait_directed(100);
    reg_write(ADDR_CONTROL, 32'd0);
    send_ray(0, build_ray(wave, 1'b1, key, 1'b0));
    send_ray(1, build_ray(follower, 1'b0, key, 1'b0));
    core_step(20);
    reg_write(ADDR_CONTROL, 32'd1);
    wait_directed(100);
    send_ray(0, build_ray(follower, 1'b0, other, 1'b0));
    send_ray(1, build_ray(follower, 1'b1, other, 1'b0), 1'b1);
    wait_quiet(500, "stall with last");

    // stall with a last on port 1
    note("sequence: stall with the last on port 1 beside its wave on port 0");
    wave = take_wave();
    send_ray(0, build_ray(wave, 1'b0, key, 1'b0));
    wait_directed(100);
    reg_write(ADDR_CONTROL, 32'd0);
    send_ray(0, build_ray(wave, 1'b0, other, 1'b0));
    send_ray(1, build_ray(wave, 1'b1, key, 1'b0), 1'b1);
    core_step(20);
    reg_write(ADDR_CONTROL, 32'd1);
    wait_quiet(500, "stall with last on port 1");

    // stall from a full octant
    note("sequence: stall from a full octant");
    reg_write(ADDR_ENV_AGE_LIMIT, 32'd5000);
    set_readies(100, 0, 100);
    octant_pick = 5;
    for (int i = 0; i < 160; i++)
      send_single(i % 2, key, 1'b1, wave);
    for (int cycle = 0; cycle < 400 && ingress_stall_run < 20; cycle++)
      core_step();
    if (ingress_stall_run < 20)
      fail("ingress did not stall with octant 5 full");
    withdraw_offers();
    wave = take_wave();
    send_ray(0, build_ray(wave, 1'b0, key, 1'b0));
    send_ray(1, build_ray(wave, 1'b1, other, 1'b1), 1'b1);
    core_step(50);
    if (model.seq_next[wave] != 0 || model.open[wave])
      fail("a ray was accepted while the octant was full");
    set_readies(100, 100, 100);
    octant_pick = -1;
    reg_write(ADDR_ENV_AGE_LIMIT, 32'd20);
    wait_quiet(2000, "octant stall");

    // send waves of 1 and 32 rays
    note("sequence: waves of 1 and of 32 rays");
    wave = take_wave();
    for (int i = 0; i < 32; i++)
      send_ray(i % 2, build_ray(wave, i == 31, i % 3 == 0 ? key : other, 1'b0), i == 31);
    send_single(0, key, 1'b0, wave);
    wait_quiet(500, "waves of 1 and 32");

    // Number every wave on one port at a time. Rays of a wave are 256 offers apart, so each
    // number comes from the stored count and not from the pair just numbered.
    for (int port = 0; port < 2; port++) begin
      int waves[$];
      note($sformatf("sequence: every wave number, three spaced rays each on port %0d", port));
      for (int i = 0; i < WAVES; i++) begin
        wave = take_wave();
        if (wave >= 0)
          waves.push_back(wave);
      end
      if (waves.size() != WAVES)
        note($sformatf("sequence: only %0d wave numbers free", waves.size()));
      for (int ray = 0; ray < 3; ray++)
        foreach (waves[i])
          send_ray(port, build_ray(waves[i], ray == 2, keys[i % keys.size()], 1'b0));
      wait_directed(4000);
      wait_quiet(2000, "every wave number");
    end

    // reuse four wave numbers
    note("sequence: four wave numbers in quick reuse, both ports on one wave");
    pool_limit = 4;
    random_traffic(100, 15, 2, 1, 32, 10, 0);
    random_returns(100, 1, 20, 5, 20);
    run_cycles(1500, "quick reuse");
    drain("quick reuse");
    pool_limit = 0;
    check_counters("sequence");
    measure_bank_reads("sequence");
  endtask

  // Read STATUS from a fabric edge while an event lands a given number of core edges after it.
  // The judge in finish_access compares the read with every core edge it may sample.
  task automatic status_trial(int lead, int delay, string event_name, key_t key, bit env = 1'b0);
    logic [31:0] data;
    int wave;
    fab_step();
    fork
      begin
        fab_step(lead);
        reg_read(ADDR_STATUS, data, 2);
      end
      begin
        core_step(delay);
        case (event_name)
          "ray": begin
            wave = take_wave();
            send_ray(random.below(2), build_ray(wave, 1'b1, key, env));
          end
          "dispatch": disp_ready_percent = 100;
          "texture": tex_ready_percent = 100;
          "token": sb_ready_percent = 100;
          default: fail($sformatf("unknown STATUS event %s", event_name));
        endcase
      end
    join
  endtask

  // hold one ray until an output is stalled with it
  task automatic status_hold(key_t key, bit env, string what);
    int wave;
    wave = take_wave();
    send_ray(0, build_ray(wave, 1'b1, key, env));
    for (int cycle = 0; cycle < 300; cycle++) begin
      core_step();
      if (what == "dispatch" && disp_valid && model.rays_held() == 1)
        return;
      if (what == "token" && sb_valid && model.rays_held() == 0)
        return;
      if (what == "texture" && tex_valid && model.rays_held() == 0 && model.waves_open() == 0)
        return;
    end
    fail($sformatf("STATUS: the ray was not held at the %s port", what));
  endtask

  task automatic test_status();
    key_t bin_keys[MAX_BINS];
    logic [31:0] data;
    int id;
    int duration;
    int lead;
    int first_edge;
    int judged;
    ahb_access_t access;
    deadline_ns = 120000.0;
    ingress_mode = INGRESS_DIRECTED;
    return_mode = RETURN_PAIRS;
    return_delay_min = 2;
    return_delay_max = 2;
    set_readies(100, 100, 100);
    for (int b = 0; b < model.n_bins; b++) begin
      bin_keys[b] = key_of(10'h180 + b, 2);
      program_key(b, b, bin_keys[b]);
      set_age_limit(b, 30);
    end
    reg_write(ADDR_ENV_AGE_LIMIT, 32'd0);
    wait_quiet(500, "STATUS setup");

    // time a STATUS read
    ahb_issue(1'b0, ADDR_STATUS, 32'd0, id, 3'b010, 2);
    ahb_wait(id, access);
    duration = int'(access.end_edge - access.start_edge);
    note($sformatf("STATUS: a read takes %0d fabric cycles, %0.1f ns", duration, duration * fab_period));

    // Walk a lone ray of each bin across the read, every other one with env. A ray accepted
    // early sits in its bin ring for the whole read, with ingress, octants and outputs empty.
    lead = 13;
    first_edge = int'((lead + 1) * fab_period / core_period) + STATUS_SAMPLE_EDGE;
    note($sformatf("STATUS: a lone ray of each bin accepted from %0d core edges before the sample edge to 2 after it",
                   STATUS_AGES));
    for (int b = 0; b < model.n_bins; b++) begin
      judged = status_reads_busy;
      for (int delay = first_edge - STATUS_AGES; delay <= first_edge + 1; delay++) begin
        status_trial(lead, delay, "ray", bin_keys[b], delay % 2 == 1);
        wait_quiet(500, "STATUS lone ray");
      end
      note($sformatf("STATUS: bin %0d, %0d of %0d reads sampled a held ray", b, status_reads_busy - judged, STATUS_AGES + 2));
    end

    // stall each output with one thing held and release it across the read
    lead = 2;
    first_edge = int'((lead + 1) * fab_period / core_period) + STATUS_SAMPLE_EDGE;
    for (int b = 0; b < model.n_bins; b++)
      set_age_limit(b, 0);
    note("STATUS: a ray at the stalled dispatch port, released across the read");
    for (int delay = first_edge - 4; delay <= first_edge + int'(duration * fab_period / core_period); delay++) begin
      set_readies(0, 100, 100);
      status_hold(bin_keys[delay % model.n_bins], 1'b0, "dispatch");
      status_trial(lead, delay, "dispatch", bin_keys[0]);
      wait_quiet(500, "STATUS dispatch");
    end
    note("STATUS: a token at the stalled scatter-back port, released across the read");
    for (int delay = first_edge - 4; delay <= first_edge + int'(duration * fab_period / core_period); delay++) begin
      set_readies(100, 100, 0);
      status_hold(bin_keys[delay % model.n_bins], 1'b0, "token");
      status_trial(lead, delay, "token", bin_keys[0]);
      wait_quiet(500, "STATUS token");
    end
    note("STATUS: an entry at the stalled texture port, released across the read");
    for (int delay = first_edge - 4; delay <= first_edge + int'(duration * fab_period / core_period); delay++) begin
      set_readies(100, 0, 100);
      octant_pick = delay % OCTANTS;
      status_hold(bin_keys[delay % model.n_bins], 1'b1, "texture");
      status_trial(lead, delay, "texture", bin_keys[0]);
      wait_quiet(500, "STATUS texture");
    end
    octant_pick = -1;
    set_readies(100, 100, 100);

    check_counters("STATUS");
  endtask

  // set up reset-run traffic
  task automatic reset_setup(bit reprogram);
    int bin_list[$];
    bin_list = '{1, 10, 14, 27};
    if (reprogram) begin
      program_bins(bin_list);
      foreach (bin_list[i])
        set_age_limit(bin_list[i] % model.n_bins, random.range(5, 60));
      reg_write(ADDR_ENV_AGE_LIMIT, 32'd80);
    end
    random_traffic(85, 10, 6, 1, 32, 25, 5);
    random_returns(85, 1, 40, 3, 20);
    set_readies(random.range(60, 100), random.range(60, 100), random.range(60, 100), 4);
  endtask

  // read back the configuration
  task automatic check_configuration();
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_DEFAULT_BIN);
    reg_check(ADDR_ENV_AGE_LIMIT);
    for (int i = 0; i < 4; i++)
      reg_check(ADDR_BIN_TABLE + 12'(4 * i));
    for (int i = 24; i < TABLE_ENTRIES; i++)
      reg_check(ADDR_BIN_TABLE + 12'(4 * i));
    reg_check(ADDR_AGE_LIMIT + 12'(4 * (1 % model.n_bins)));
    reg_check(ADDR_AGE_LIMIT + 12'(4 * (27 % model.n_bins)));
    reg_check(ADDR_AGE_LIMIT + 12'(4 * (model.n_bins - 1)));
  endtask

  // Land a reset at one edge of a register access, counted in edges of the reset's own clock
  // after the edge that is to accept the address phase. The pin falls early enough for the
  // logic to enter reset at exactly that edge, so negative targets land before the access.
  task automatic reset_in_access(string kind, int target, bit write, logic [11:0] address, output longint enter_offset);
    int id;
    int follow;
    int second;
    realtime address_at;
    longint first_after;
    longint issued_edge;
    ahb_access_t access;
    ahb_access_t after;
    ahb_access_t later;
    logic [31:0] value;
    value = table_word(1'b1, 5'(random.below(32)), 3'(random.below(8)), 10'h240 + 10'(target + 8));
    follow = -1;
    second = -1;
    fab_step();
    address_at = $realtime - 0.1 + (ACCESS_LEAD + 1) * fab_period;
    first_after = longint'($floor((address_at - 1.0) / core_period)) + 1;
    fork
      begin
        fab_step(ACCESS_LEAD);
        issued_edge = fab_edge;
        ahb_issue(write, address, value, id);
      end
      begin
        // wait for the edge after which pulse_reset drops the pin
        if (kind == "fab")
          repeat (ACCESS_LEAD + target - 2) @(posedge fab_clk);
        else
          #(1.0 + real'(first_after + target - CORE_LOGIC_EDGES - 2) * core_period + 0.01 - $realtime);
        pulse_reset(kind);
      end
      begin
        // Queue two reads in the fabric reset. The bus takes the first in the reset when the
        // data phase before it is on another slave, and then the second meets the first ready
        // edge after the release.
        if (kind != "core") begin
          while (fab_rst_n)
            fab_step();
          fab_step(2);
          ahb_issue(1'b0, address, 32'h0, follow, 3'b010, 1, 1'b1);
          ahb_issue(1'b0, address, 32'h0, second, 3'b010, 1, 1'b1);
        end
      end
    join

    // read as soon as the core logic is out of reset
    if (kind == "core") begin
      while (core_in_reset || !core_rst_n)
        core_step();
      ahb_issue(1'b0, address, 32'h0, follow);
    end
    ahb_wait(id, access);
    ahb_wait(follow, after);
    if (second >= 0)
      ahb_wait(second, later);

    // report where the reset landed against the edge meant for the address phase
    if (kind == "fab")
      enter_offset = fab_reset_enter_edge - (issued_edge + 1);
    else
      enter_offset = longint'((core_reset_enter_time - 1.0) / core_period) - first_after + 1;
    if (enter_offset != target)
      fail($sformatf("reset %s meant for edge %0d of the access entered at edge %0d", kind, target, enter_offset));
    if (kind != "core") begin
      longint first;
      first = later.start_edge;
      if (after.start_edge > fab_reset_leave_edge)
        first = after.start_edge;
      if (access.start_edge > fab_reset_leave_edge)
        first = access.start_edge;
      if (first != fab_first_ready_edge)
        fail($sformatf("first access after the fabric reset took its address phase at fabric edge %0d, the port was ready at %0d",
                       first, fab_first_ready_edge));
    end
  endtask

  // read every configuration register
  task automatic check_all_registers();
    reg_check(ADDR_CONTROL);
    reg_check(ADDR_DEFAULT_BIN);
    reg_check(ADDR_ENV_AGE_LIMIT);
    for (int i = 0; i < TABLE_ENTRIES; i++)
      reg_check(ADDR_BIN_TABLE + 12'(4 * i));
    for (int b = 0; b < model.n_bins; b++)
      reg_check(ADDR_AGE_LIMIT + 12'(4 * b));
  endtask

  // set every register away from its reset value, then reset
  task automatic reset_all_registers(string kind);
    note($sformatf("reset %s: every register set away from its reset value, then reset", kind));
    ingress_mode = INGRESS_DIRECTED;
    wait_quiet(1000, "before the register reset");
    for (int i = 0; i < TABLE_ENTRIES; i++)
      reg_write(ADDR_BIN_TABLE + 12'(4 * i), 32'h8000_0000 | random.next());
    for (int b = 0; b < model.n_bins; b++)
      reg_write(ADDR_AGE_LIMIT + 12'(4 * b), 32'(random.range(1, 1023)));
    reg_write(ADDR_DEFAULT_BIN, 32'(random.range(1, 31)));
    reg_write(ADDR_ENV_AGE_LIMIT, 32'(random.range(1, 1023)));
    reg_write(ADDR_CONTROL, 32'h2);
    check_all_registers();
    pulse_reset(kind);
    while (core_in_reset || fab_in_reset || !core_rst_n || !fab_rst_n)
      core_step();
    fab_step(CORE_LATE_FAB_CYCLES + 1);
    check_all_registers();
    reg_check(ADDR_STATUS);

    // restore the reset values the fabric reset left alone
    reg_write(ADDR_CONTROL, 32'h1);
    reg_write(ADDR_DEFAULT_BIN, 32'd0);
    reg_write(ADDR_ENV_AGE_LIMIT, 32'(LIMIT_RESET));
    for (int i = 0; i < TABLE_ENTRIES; i++)
      reg_write(ADDR_BIN_TABLE + 12'(4 * i), 32'd0);
    for (int b = 0; b < model.n_bins; b++)
      reg_write(ADDR_AGE_LIMIT + 12'(4 * b), 32'(LIMIT_RESET));
  endtask

  function automatic bit core_ports_ready();
    return ing0_ready && ing1_ready && cmpl_ready;
  endfunction

  function automatic bit core_ports_low();
    return !ing0_ready && !ing1_ready && !cmpl_ready;
  endfunction

  // Drop a pin while idle and watch the ports on both sides of the latency. In test mode the
  // pin is the reset, so the core port registers follow it at the next edge and
  // ahb_hreadyout follows it at once.
  task automatic pulse_idle_reset(string kind, bit direct);
    real offset;
    int latency;
    if (kind == "core") begin
      offset = 0.15 + 0.8 * core_offset();
      latency = direct ? 1 : CORE_PORT_EDGES;
      if (!core_ports_ready())
        fail($sformatf("idle core ports not ready before the reset: ready %b%b%b", ing0_ready, ing1_ready, cmpl_ready));
      @(posedge core_clk);
      #(offset);
      core_rst_n = 1'b0;
      core_resets++;
      for (int edge_count = 1; edge_count <= CORE_RESET_MIN; edge_count++) begin
        @(posedge core_clk);
        #(0.1);
        if (edge_count < latency && !core_ports_ready())
          fail($sformatf("core ports dropped at edge %0d after core_rst_n fell (test mode %0d): ready %b%b%b", edge_count,
                         direct, ing0_ready, ing1_ready, cmpl_ready));
        if (edge_count >= latency && !core_ports_low())
          fail($sformatf("core ports still ready at edge %0d after core_rst_n fell (test mode %0d): ready %b%b%b", edge_count,
                         direct, ing0_ready, ing1_ready, cmpl_ready));
      end
      #(offset - 0.1);
      core_rst_n = 1'b1;
      for (int edge_count = 1; edge_count <= latency; edge_count++) begin
        @(posedge core_clk);
        #(0.1);
        if (edge_count < latency && !core_ports_low())
          fail($sformatf("core ports ready at edge %0d after core_rst_n rose (test mode %0d): ready %b%b%b", edge_count, direct,
                         ing0_ready, ing1_ready, cmpl_ready));
        if (edge_count == latency && !core_ports_ready())
          fail($sformatf("core ports not ready at edge %0d after core_rst_n rose (test mode %0d): ready %b%b%b", edge_count,
                         direct, ing0_ready, ing1_ready, cmpl_ready));
      end
      core_step(16);
    end else begin
      offset = 0.15 + 0.8 * fab_offset();
      latency = FAB_PORT_EDGES;
      if (!ahb_hreadyout)
        fail("ahb_hreadyout low on an idle bus before the reset");
      @(posedge fab_clk);
      #(offset);
      fab_rst_n = 1'b0;
      fab_resets++;
      #(0.02);
      if (direct && ahb_hreadyout)
        fail("test mode: ahb_hreadyout still high after fab_rst_n fell");
      for (int edge_count = 1; edge_count <= FAB_RESET_MIN; edge_count++) begin
        @(posedge fab_clk);
        #(0.1);
        if (!direct && edge_count < latency && !ahb_hreadyout)
          fail($sformatf("ahb_hreadyout fell at edge %0d after fab_rst_n fell", edge_count));
        if ((direct || edge_count >= latency) && ahb_hreadyout)
          fail($sformatf("ahb_hreadyout still high at edge %0d after fab_rst_n fell (test mode %0d)", edge_count, direct));
      end
      #(offset - 0.1);
      fab_rst_n = 1'b1;
      #(0.02);
      if (direct && !ahb_hreadyout)
        fail("test mode: ahb_hreadyout still low after fab_rst_n rose");
      fab_step(4);
    end
  endtask

  // compare the reset path with and without test mode
  task automatic check_reset_bypass(string kind);
    logic [31:0] data;
    int releases;
    note($sformatf("reset %s: reset timing at the ports, functional and test mode", kind));
    ingress_mode = INGRESS_DIRECTED;
    wait_quiet(1000, "before the reset timing");
    if (kind != "fab")
      pulse_idle_reset("core", 1'b0);
    if (kind != "core")
      pulse_idle_reset("fab", 1'b0);
    reg_check(ADDR_ID);

    // run a register access and a pin reset in test mode
    test_mode = 1'b1;
    core_step(4);
    reg_check(ADDR_ID);
    reg_check(ADDR_CONTROL);
    if (kind != "fab")
      pulse_idle_reset("core", 1'b1);
    if (kind != "core")
      pulse_idle_reset("fab", 1'b1);
    reg_check(ADDR_ID);
    reg_read(ADDR_STATUS, data, 2);

    // In test mode the logic takes the last transfer at the edge that sees the pin low and
    // the first one at the edge after the pin is seen high.
    note($sformatf("reset %s: resets in mid-traffic in test mode", kind));
    releases = core_releases;
    reset_setup(1'b1);
    for (int round = 0; round < 3; round++) begin
      run_cycles(random.range(60, 300), $sformatf("reset %s test mode round %0d", kind, round));
      pulse_reset(kind);
      while (core_in_reset || fab_in_reset || !core_rst_n || !fab_rst_n)
        core_step();
      if (kind != "fab") begin
        fab_step(CORE_LATE_FAB_CYCLES + 1);
        reset_setup(1'b1);
      end
    end
    set_readies(100, 100, 100);
    drain($sformatf("reset %s test mode", kind));
    if (kind != "fab")
      note($sformatf("reset %s: %0d core releases in test mode", kind, core_releases - releases));
    test_mode = 1'b0;
    core_step(4);
    reg_check(ADDR_ID);
  endtask

  task automatic test_reset(string kind);
    logic [31:0] data;
    int id;
    int duration;
    int first_target;
    int last_target;
    int releases;
    int landed[$];
    string offsets;
    ahb_access_t access;
    deadline_ns = 80000.0;
    reset_setup(1'b1);
    stray_after_reset = kind != "fab";
    releases = core_releases;
    note($sformatf("reset %s: resets of %0d core and %0d fabric edges in mid-traffic from random states", kind, CORE_RESET_MIN,
                   FAB_RESET_MIN));

    // reset from random traffic states
    for (int round = 0; round < 5; round++) begin
      run_cycles(random.range(60, 500), $sformatf("reset %s round %0d", kind, round));
      note($sformatf("reset %s: reset %0d at core edge %0d", kind, round, core_edge));
      if (round == 4)
        pulse_reset(kind, CORE_RESET_MIN + random.below(8), FAB_RESET_MIN + random.below(8));
      else
        pulse_reset(kind);
      while (core_in_reset || fab_in_reset || !core_rst_n || !fab_rst_n)
        core_step();
      if (kind != "fab") begin
        fab_step(CORE_LATE_FAB_CYCLES + 1);
        reset_setup(1'b1);
      end
      check_configuration();
      for (int c = 0; c < COUNTERS; c++)
        reg_read(ADDR_COUNTERS + 12'(4 * c), data);
    end

    // walk the reset through an access
    ahb_issue(1'b0, ADDR_CONTROL, 32'd0, id);
    ahb_wait(id, access);
    duration = int'(access.end_edge - access.start_edge);
    if (kind == "fab") begin
      first_target = -1;
      last_target = duration + 2;
    end else begin
      first_target = -3;
      last_target = int'($ceil(duration * fab_period / core_period)) + 3;
    end
    note($sformatf("reset %s: a register access takes %0d fabric cycles; landing the reset at each %0s edge from %0d to %0d",
                   kind, duration, kind == "fab" ? "fabric" : "core", first_target, last_target));
    for (int target = first_target; target <= last_target; target++) begin
      logic [11:0] address;
      longint offset;
      address = ADDR_BIN_TABLE + 12'(4 * (28 + (target + 8) % 3));
      reset_in_access(kind, target, (target + 8) % 4 != 3, address, offset);
      landed.push_back(int'(offset));
      if (kind != "fab")
        reset_setup(1'b1);
      // A replay would overwrite this write, so read it back twice.
      reg_write(address, table_word(1'b1, 5'(target + 8), 3'd1, 10'h260));
      core_step(random.range(1, 30));
      reg_check(address);
      core_step(40);
      reg_check(address);
    end

    // check that the walk covered the access
    offsets = "";
    for (int offset = -8; offset <= 64; offset++)
      if (offset inside {landed})
        offsets = {offsets, $sformatf(" %0d", offset)};
    note($sformatf("reset %s: the logic entered reset at these %0s edges after the address phase:%s", kind,
                   kind == "fab" ? "fabric" : "core", offsets));
    for (int offset = -1; offset <= int'(kind == "fab" ? duration + 1 : $ceil(duration * fab_period / core_period) + 1); offset++)
      if (!(offset inside {landed}))
        fail($sformatf("reset %s: no step landed the reset at offset %0d of the access", kind, offset));

    // walk a fabric reset through an ERROR response
    if (kind != "core") begin
      int second_cycles;
      ahb_issue(1'b0, ADDR_UNMAPPED, 32'd0, id);
      ahb_wait(id, access);
      duration = int'(access.end_edge - access.start_edge);
      second_cycles = error_second_cycles;
      note($sformatf("reset %s: an access to unmapped %03h takes %0d fabric cycles; landing a fabric reset at each edge from -1 to %0d",
                     kind, ADDR_UNMAPPED, duration, duration + 2));
      for (int target = -1; target <= duration + 2; target++) begin
        longint offset;
        reset_in_access("fab", target, target % 2 == 0, ADDR_UNMAPPED, offset);
      end

      // The core answers a cycle earlier or later with the phase of the two clocks, so land
      // more resets around the end of the response until one meets its first cycle.
      for (int round = 0; round < 9 && error_second_cycles == second_cycles; round++) begin
        longint offset;
        reset_in_access("fab", duration - 2 + round % 3, round % 2 == 0, ADDR_UNMAPPED, offset);
      end
      note($sformatf("reset %s: %0d ERROR responses kept their second cycle past the fabric reset", kind,
                     error_second_cycles - second_cycles));
      if (error_second_cycles == second_cycles)
        fail("no fabric reset of the walk landed on the first cycle of an ERROR response");
    end

    // issue an address phase during the fabric reset
    if (kind != "core") begin
      note($sformatf("reset %s: address phase during the fabric reset, the data phase before it on another slave", kind));
      for (int round = 0; round < 3; round++) begin
        int issued;
        logic [11:0] address;
        address = ADDR_BIN_TABLE + 12'(4 * (25 + round));
        fork
          pulse_reset(kind);
          begin
            fab_step(4);
            ahb_issue(round != 1, address, table_word(1'b1, 5'(round), 3'd6, 10'h270), issued);
          end
        join
        ahb_wait(issued, access);
        if (access.start_edge <= fab_reset_enter_edge || access.start_edge > fab_reset_leave_edge)
          fail($sformatf("address phase at fabric edge %0d, outside the fabric reset from %0d to %0d", access.start_edge,
                         fab_reset_enter_edge, fab_reset_leave_edge));
        if (!access.error)
          fail("address phase taken during the fabric reset did not end with ERROR");
        reg_check(address);
        reg_write(address, 32'd0);
        core_step(30);
        reg_check(address);
      end
    end

    // drain and count
    run_cycles(600, $sformatf("reset %s final traffic", kind));
    set_readies(100, 100, 100);
    drain($sformatf("reset %s", kind));
    reset_all_registers(kind);
    check_reset_bypass(kind);
    check_configuration();
    check_counters($sformatf("reset %s", kind));
    note($sformatf("reset %s: %0d core resets, %0d fabric resets, %0d refused accesses, %0d interrupted accesses", kind,
                   core_resets, fab_resets, ahb_errors_seen, ahb_interrupted));
    if (kind != "fab") begin
      note($sformatf("reset %s: %0d core releases, ingress transfer at the first ready edge after %0d, completion after %0d",
                     kind, core_releases - releases, first_ingress_taken, first_cmpl_taken));
      if (first_cmpl_taken != core_releases - releases)
        fail($sformatf("a completion offered at the first ready edge was taken after %0d of %0d core resets", first_cmpl_taken,
                       core_releases - releases));
      if (first_ingress_taken == 0)
        fail("no ray met the first ready edge after a core reset");
    end
    measure_bank_reads($sformatf("reset %s", kind));
  endtask

  task automatic test_reset_park();
    int resets;
    deadline_ns = $realtime + 60000.0;
    ahb_idle_percent = 100;
    ahb_park_check = 1'b1;

    // both resets from idle, one pin held longer
    note("reset park: resets of both domains from idle, IDLE parked on the slave");
    park_reset(1'b0, 1'b0, CORE_RESET_MIN + random.range(10, 40), FAB_RESET_MIN);
    park_reset(1'b1, 1'b1, CORE_RESET_MIN, FAB_RESET_MIN + random.range(6, 16));
    resets = 2;

    reset_setup(1'b1);
    note($sformatf("reset park: resets of both domains from traffic at %0d core and %0d fabric edges", CORE_RESET_MIN,
                   FAB_RESET_MIN));
    for (int mode = 0; mode < 2; mode++) begin
      int id;
      logic [11:0] address;
      ahb_access_t access;
      test_mode = 1'(mode);
      core_step(4);

      // reset from traffic, both orders, parked before the falls and from both resets
      for (int round = 0; round < 4; round++) begin
        run_cycles(random.range(60, 400), $sformatf("reset park test mode %0d round %0d", mode, round));
        park_reset(round % 2 == 1, round >= 2);
        resets++;
        reset_setup(1'b1);
        check_configuration();
      end

      // take an address phase in both resets, the data phase before it on another slave
      address = ADDR_BIN_TABLE + 12'(4 * (29 + mode));
      run_cycles(random.range(60, 400), $sformatf("reset park test mode %0d access", mode));
      note($sformatf("reset park: address phase in both resets (test mode %0d)", mode));
      ahb_idle_percent = 0;
      fab_step(2);
      fork
        park_reset(mode == 1);
        begin
          while (core_rst_n || fab_rst_n)
            fab_step();
          fab_step(3);
          ahb_issue(mode == 0, address, table_word(1'b1, 5'(mode), 3'd5, 10'h280), id);
        end
      join
      resets++;
      ahb_wait(id, access);
      if (access.start_edge > fab_reset_leave_edge)
        fail($sformatf("address phase meant for both resets (test mode %0d) taken at fabric edge %0d, after the reset", mode,
                       access.start_edge));
      if (!access.error)
        fail($sformatf("address phase taken in both resets (test mode %0d) did not end with ERROR", mode));
      ahb_idle_percent = 100;
      reset_setup(1'b1);
      check_configuration();
      reg_check(address);
    end
    test_mode = 1'b0;
    core_step(4);

    // drain and count
    run_cycles(400, "reset park final traffic");
    set_readies(100, 100, 100);
    drain("reset park");
    check_counters("reset park");
    note($sformatf("reset park: %0d resets of both domains after power-up, %0d parked IDLE data phases judged, %0d refused accesses",
                   resets, park_edges_checked, ahb_errors_seen));
  endtask

  // Main

  initial begin
    // set inputs and state
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ing0_valid = 1'b0;
    ing1_valid = 1'b0;
    ing0_data = '0;
    ing1_data = '0;
    disp_ready = 1'b0;
    cmpl_valid = 1'b0;
    cmpl_slot_valid = '0;
    cmpl_wave = '0;
    cmpl_seq = '0;
    sb_ready = 1'b0;
    tex_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    slave_data_phase = 1'b0;
    errors = 0;
    deadline_ns = 20000.0;
    core_edge = 0;
    fab_edge = 0;
    core_pin_seen = '0;
    fab_pin_seen = '0;
    core_in_reset = 1'b1;
    fab_in_reset = 1'b1;
    fab_reset_enter_edge = 0;
    fab_reset_leave_edge = 0;
    core_reset_enter_time = 0.0;
    core_reset_leave_time = 0.0;
    core_release_edge = 0;
    core_releases = 0;
    first_ingress_taken = 0;
    first_cmpl_taken = 0;
    stray_pending = 1'b0;
    stray_after_reset = 1'b0;
    fab_ready_pending = 1'b0;
    fab_first_ready_edge = 0;
    last_accept_edge = 0;
    status_reads_judged = 0;
    status_reads_busy = 0;
    status_reads_unsure = 0;
    status_reads_late = 0;
    error_second_cycles = 0;
    fab_was_gated = 1'b0;
    status_totals = '{0, 0, 0, 0, 0, 0, 0, 0};
    foreach (status_history[i])
      status_history[i] = status_totals;
    foreach (status_log[i])
      status_log[i] = '{0.0, 3'b111, 3'b000};
    core_resets = 0;
    fab_resets = 0;
    total_rays_in = 0;
    total_rays_out = 0;
    total_completions = 0;
    total_tokens = 0;
    total_entries = 0;
    bank_read_min = 0;
    bank_read_max = 0;
    bank_reads_measured = 0;
    foreach (bank_read_by_bank[i])
      bank_read_by_bank[i] = -1;
    ingress_mode = INGRESS_OFF;
    ingress_pause = 1'b0;
    ingress_finish = 1'b0;
    offer_percent = 0;
    gap_percent = 0;
    active_limit = 1;
    size_min = 1;
    size_max = 1;
    env_percent = 0;
    unmatched_percent = 0;
    together_percent = 0;
    octant_pick = -1;
    pool_limit = 0;
    stream_count = 0;
    stream_total = 0;
    stream_wave = 0;
    stream_env_slot = 0;
    stream_wave_size = 16;
    stream_starved = 0;
    stream_random_keys = 1'b0;
    bank_pairs = 0;
    bank_pair_run = 0;
    bank_pair_longest = 0;
    bank_pair_last = -1;
    for (int port = 0; port < 2; port++) begin
      offer_busy[port] = 1'b0;
      offer_taken[port] = 1'b0;
      offer_together[port] = 1'b0;
      offer_directed[port] = 1'b0;
      offer_record[port] = '0;
    end
    return_mode = RETURN_HOLD;
    return_delay_min = 1;
    return_delay_max = 1;
    return_percent = 0;
    duplicate_percent = 0;
    single_percent = 0;
    beats_received = 0;
    cmpl_busy = 1'b0;
    cmpl_taken = 1'b0;
    cmpl_duplicate[0] = 1'b0;
    cmpl_duplicate[1] = 1'b0;
    disp_ready_percent = 100;
    tex_ready_percent = 100;
    sb_ready_percent = 100;
    ready_burst = 1;
    disp_drop_every = 0;
    foreach (ready_run[i]) begin
      ready_run[i] = 0;
      ready_state[i] = 1'b1;
    end
    disp_was_valid = 1'b0;
    disp_was_taken = 1'b0;
    disp_was = '0;
    disp_registered = 0;
    disp_stall_edge = 0;
    disp_last_first = -100;
    tex_was_valid = 1'b0;
    tex_was_taken = 1'b0;
    tex_was = '0;
    tex_registered = 0;
    sb_was_valid = 1'b0;
    sb_was_taken = 1'b0;
    sb_was = '0;
    ingress_stall_cycles = 0;
    ingress_stall_run = 0;
    enable_early = 1'b0;
    enable_early_edge = 0;
    cmpl_ready_low_cycles = 0;
    cmpl_ready_stuck = 0;
    cmpl_ready_fell = 0;
    ahb_presenting = 1'b0;
    ahb_address_taken = 1'b0;
    ahb_active = 1'b0;
    ahb_error_first = 1'b0;
    ahb_idle_check = 1'b0;
    ahb_next_id = 0;
    ahb_idle_percent = 0;
    ahb_errors_seen = 0;
    ahb_interrupted = 0;
    ahb_park_check = 1'b0;
    park_edges_checked = 0;
    park_first_edges = 0;

    // read plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace_wave=%d", trace_wave))
      trace_wave = -1;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 25;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.943;
    core_high = real'(int'(core_period * 500.0)) / 1000.0;
    fab_period = 2.0;
    random = new(seed);
    fab_phase = real'(random.below(2000)) / 1000.0;
    model = new(MAX_BINS);
    pool_reset();
    launcher_reset();

    if (test_name == "reset_both")
      park_power_up("test_mode");
    else if (test_name == "reset_park")
      park_power_up("minimum");
    else
      power_up();
    start_run();
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "aging": test_aging();
      "octants": test_octants();
      "completions": test_completions();
      "registers": test_registers();
      "sequence": test_sequence();
      "reset_core": test_reset("core");
      "reset_fab": test_reset("fab");
      "reset_both": begin
        test_reset("both");
        test_reset_park();
      end
      "reset_park": test_reset_park();
      "status": test_status();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (enable_early)
      fail($sformatf("a ray was accepted at core edge %0d while CONTROL.enable was 0", enable_early_edge));
    if (bank_reads_measured > 0) begin
      $display("FIGURE bank_read_cycles_max %0d", bank_read_max);
      $display("FIGURE bank_read_cycles_min %0d", bank_read_min);
    end
    note($sformatf("%s: %0d STATUS reads matched a sample edge, %0d with a bit at 0, %0d only at edge %0d, %0d with bit 1 undecided",
                   test_name, status_reads_judged, status_reads_busy, status_reads_late, STATUS_LATE_EDGE, status_reads_unsure));
    note($sformatf("%s done: %0d rays in, %0d dispatched, %0d entries, %0d completions, %0d tokens, %0d failed checks", test_name,
                   total_rays_in, total_rays_out, total_entries, total_completions, total_tokens, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
