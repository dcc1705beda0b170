// Ray-termination collector

module rtc_collector #(
  parameter N_BINS = 16
) (
  input          core_clk,
  input          fab_clk,
  input          core_rst_n,
  input          fab_rst_n,
  input          scan_en,
  input          test_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,

  input          ing0_valid,
  output         ing0_ready,
  input  [127:0] ing0_data,
  input          ing1_valid,
  output         ing1_ready,
  input  [127:0] ing1_data,

  output         disp_valid,
  input          disp_ready,
  output [255:0] disp_data,
  output [1:0]   disp_slot_valid,
  output         disp_first,
  output         disp_last,
  output [4:0]   disp_bin,

  input          cmpl_valid,
  output         cmpl_ready,
  input  [1:0]   cmpl_slot_valid,
  input  [15:0]  cmpl_wave,
  input  [9:0]   cmpl_seq,

  output         sb_valid,
  input          sb_ready,
  output [1:0]   sb_slot_valid,
  output [15:0]  sb_wave,
  output [9:0]   sb_seq,
  output [1:0]   sb_final,

  output         tex_valid,
  input          tex_ready,
  output [127:0] tex_data,
  output [1:0]   tex_slot_valid,
  output         tex_first,
  output         tex_last,
  output [2:0]   tex_octant,

  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output         ahb_hreadyout,
  output         ahb_hresp,
  output [31:0]  ahb_hrdata
);

  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = '0;

  // Resets
  logic core_reset;
  logic fab_reset;

  rtc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  rtc_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .test_mode (test_mode),
    .reset     (fab_reset)
  );

  // Copy the core reset per region
  // The synchronizer feeds a port copy in each region, and the port copy feeds the copy that
  // resets the region's logic. Each port valid and ready is gated from the port copy, one
  // stage ahead, so that it drops at the edge at which the logic behind it enters reset.
  // Test mode bypasses only the port copies. The region copies stay flip-flops, so that the
  // logic still enters reset one edge after its ports drop.
  logic port_reset_ingress;
  logic reset_ingress;
  logic port_reset_builder;
  logic reset_builder;
  logic port_reset_dispatch;
  logic reset_dispatch;
  logic port_reset_coalescer;
  logic reset_coalescer;
  logic port_reset_tracker;
  logic reset_tracker;
  logic port_reset_registers;
  logic reset_registers;

  // Ingress and numbering share a region
  rtc_reset_copy u_reset_port_ingress (
    .clk       (core_clk),
    .reset_in  (core_reset),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (port_reset_ingress)
  );

  rtc_reset_copy #(
    .TEST_BYPASS (1'b0)
  ) u_reset_ingress (
    .clk       (core_clk),
    .reset_in  (port_reset_ingress),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (reset_ingress)
  );

  rtc_reset_copy u_reset_port_builder (
    .clk       (core_clk),
    .reset_in  (core_reset),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (port_reset_builder)
  );

  rtc_reset_copy #(
    .TEST_BYPASS (1'b0)
  ) u_reset_builder (
    .clk       (core_clk),
    .reset_in  (port_reset_builder),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (reset_builder)
  );

  rtc_reset_copy u_reset_port_dispatch (
    .clk       (core_clk),
    .reset_in  (core_reset),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (port_reset_dispatch)
  );

  rtc_reset_copy #(
    .TEST_BYPASS (1'b0)
  ) u_reset_dispatch (
    .clk       (core_clk),
    .reset_in  (port_reset_dispatch),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (reset_dispatch)
  );

  rtc_reset_copy u_reset_port_coalescer (
    .clk       (core_clk),
    .reset_in  (core_reset),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (port_reset_coalescer)
  );

  rtc_reset_copy #(
    .TEST_BYPASS (1'b0)
  ) u_reset_coalescer (
    .clk       (core_clk),
    .reset_in  (port_reset_coalescer),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (reset_coalescer)
  );

  rtc_reset_copy u_reset_port_tracker (
    .clk       (core_clk),
    .reset_in  (core_reset),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (port_reset_tracker)
  );

  rtc_reset_copy #(
    .TEST_BYPASS (1'b0)
  ) u_reset_tracker (
    .clk       (core_clk),
    .reset_in  (port_reset_tracker),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (reset_tracker)
  );

  rtc_reset_copy u_reset_port_registers (
    .clk       (core_clk),
    .reset_in  (core_reset),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (port_reset_registers)
  );

  rtc_reset_copy #(
    .TEST_BYPASS (1'b0)
  ) u_reset_registers (
    .clk       (core_clk),
    .reset_in  (port_reset_registers),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (reset_registers)
  );

  // Copy the core reset per bank pair
  logic [7:0] port_reset_slices;
  logic [7:0] reset_slices;

  for (genvar p = 0; p < 8; p++) begin : g_pair
    rtc_reset_copy u_reset_port_slices (
      .clk       (core_clk),
      .reset_in  (core_reset),
      .rst_n     (core_rst_n),
      .test_mode (test_mode),
      .reset     (port_reset_slices[p])
    );

    rtc_reset_copy #(
      .TEST_BYPASS (1'b0)
    ) u_reset_slices (
      .clk       (core_clk),
      .reset_in  (port_reset_slices[p]),
      .rst_n     (core_rst_n),
      .test_mode (test_mode),
      .reset     (reset_slices[p])
    );
  end

  // Configuration
  logic         enable;
  logic         flush;
  logic         counter_clear;
  logic [4:0]   default_bin;
  logic [14:0]  env_age_limit;
  logic [31:0]  table_valid;
  logic [319:0] table_shader;
  logic [95:0]  table_layout;
  logic [159:0] table_bin;
  logic [N_BINS*15-1:0] age_limit;
  logic [287:0] counter_values;
  logic [2:0]   status;

  // Register crossing
  logic         req_toggle;
  logic         req_write;
  logic [11:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         ack_toggle;
  logic         ack_error;
  logic [31:0]  ack_rdata;

  rtc_ahb_slave u_ahb (
    .clk           (fab_clk),
    .reset         (fab_reset),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .core_reset    (reset_registers),
    .req_toggle    (req_toggle),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata)
  );

  rtc_config #(
    .N_BINS (N_BINS)
  ) u_config (
    .clk            (core_clk),
    .reset          (reset_registers),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_toggle     (ack_toggle),
    .ack_error      (ack_error),
    .ack_rdata      (ack_rdata),
    .enable         (enable),
    .flush          (flush),
    .counter_clear  (counter_clear),
    .default_bin    (default_bin),
    .env_age_limit  (env_age_limit),
    .table_valid    (table_valid),
    .table_shader   (table_shader),
    .table_layout   (table_layout),
    .table_bin      (table_bin),
    .age_limit      (age_limit),
    .counter_values (counter_values),
    .status         (status)
  );

  // Ingress
  logic         space;
  logic         s1_valid [2];
  logic [127:0] s1_data [2];
  logic [4:0]   s1_bin [2];
  logic         s1_unmatched [2];
  logic [7:0]   next_wave [2];

  rtc_ingress u_ingress0 (
    .clk          (core_clk),
    .reset        (reset_ingress),
    .port_reset   (port_reset_ingress),
    .in_valid     (ing0_valid),
    .in_ready     (ing0_ready),
    .in_data      (ing0_data),
    .enable       (enable),
    .space        (space),
    .table_valid  (table_valid),
    .table_shader (table_shader),
    .table_layout (table_layout),
    .table_bin    (table_bin),
    .default_bin  (default_bin),
    .s1_valid     (s1_valid[0]),
    .s1_data      (s1_data[0]),
    .s1_bin       (s1_bin[0]),
    .s1_unmatched (s1_unmatched[0]),
    .next_wave    (next_wave[0])
  );

  rtc_ingress u_ingress1 (
    .clk          (core_clk),
    .reset        (reset_ingress),
    .port_reset   (port_reset_ingress),
    .in_valid     (ing1_valid),
    .in_ready     (ing1_ready),
    .in_data      (ing1_data),
    .enable       (enable),
    .space        (space),
    .table_valid  (table_valid),
    .table_shader (table_shader),
    .table_layout (table_layout),
    .table_bin    (table_bin),
    .default_bin  (default_bin),
    .s1_valid     (s1_valid[1]),
    .s1_data      (s1_data[1]),
    .s1_bin       (s1_bin[1]),
    .s1_unmatched (s1_unmatched[1]),
    .next_wave    (next_wave[1])
  );

  // Numbering
  logic         wr0_valid;
  logic [7:0]   wr0_row;
  logic [127:0] wr0_data;
  logic [15:0][3:0] wr0_hit;
  logic         wr1_valid;
  logic [7:0]   wr1_row;
  logic [127:0] wr1_data;
  logic [15:0]  wr1_hit;
  logic [15:0]  bank_pop;
  logic         issue0_valid;
  logic [4:0]   issue0_bin;
  logic         issue1_valid;
  logic [4:0]   issue1_bin;
  logic         read_valid;
  logic [4:0]   read_bin;
  logic [1:0]   read_count;
  logic         env0_valid;
  logic [2:0]   env0_octant;
  logic [63:0]  env0_entry;
  logic         env1_valid;
  logic [2:0]   env1_octant;
  logic [63:0]  env1_entry;
  logic         env_space;
  logic         env_free_valid;
  logic [2:0]   env_free_octant;
  logic [1:0]   env_free_count;
  logic         open0_valid;
  logic [7:0]   open0_wave;
  logic         open1_valid;
  logic [7:0]   open1_wave;
  logic         last0_valid;
  logic [7:0]   last0_wave;
  logic [4:0]   last0_seq;
  logic         last1_valid;
  logic [7:0]   last1_wave;
  logic [4:0]   last1_seq;
  logic [1:0]   count_rays;
  logic [1:0]   count_env;
  logic [1:0]   count_unmatched;
  logic         numbering_empty;

  rtc_numbering #(
    .N_BINS (N_BINS)
  ) u_numbering (
    .clk             (core_clk),
    .reset           (reset_ingress),
    .scan_en         (scan_en),
    .in0_valid       (s1_valid[0]),
    .in0_data        (s1_data[0]),
    .in0_bin         (s1_bin[0]),
    .in1_valid       (s1_valid[1]),
    .in1_data        (s1_data[1]),
    .in1_bin         (s1_bin[1]),
    .next0_wave      (next_wave[0]),
    .next1_wave      (next_wave[1]),
    .space           (space),
    .wr0_valid       (wr0_valid),
    .wr0_row         (wr0_row),
    .wr0_data        (wr0_data),
    .wr0_hit         (wr0_hit),
    .wr1_valid       (wr1_valid),
    .wr1_row         (wr1_row),
    .wr1_data        (wr1_data),
    .wr1_hit         (wr1_hit),
    .bank_pop        (bank_pop),
    .issue0_valid    (issue0_valid),
    .issue0_bin      (issue0_bin),
    .issue1_valid    (issue1_valid),
    .issue1_bin      (issue1_bin),
    .read_valid      (read_valid),
    .read_bin        (read_bin),
    .read_count      (read_count),
    .env0_valid      (env0_valid),
    .env0_octant     (env0_octant),
    .env0_entry      (env0_entry),
    .env1_valid      (env1_valid),
    .env1_octant     (env1_octant),
    .env1_entry      (env1_entry),
    .env_space       (env_space),
    .env_free_valid  (env_free_valid),
    .env_free_octant (env_free_octant),
    .env_free_count  (env_free_count),
    .open0_valid     (open0_valid),
    .open0_wave      (open0_wave),
    .open1_valid     (open1_valid),
    .open1_wave      (open1_wave),
    .last0_valid     (last0_valid),
    .last0_wave      (last0_wave),
    .last0_seq       (last0_seq),
    .last1_valid     (last1_valid),
    .last1_wave      (last1_wave),
    .last1_seq       (last1_seq),
    .count_rays      (count_rays),
    .count_env       (count_env),
    .in0_unmatched   (s1_unmatched[0]),
    .in1_unmatched   (s1_unmatched[1]),
    .count_unmatched (count_unmatched),
    .empty           (numbering_empty)
  );

  // Wave builder
  logic       rd_even_valid;
  logic [2:0] rd_even_pair;
  logic [7:0] rd_even_row;
  logic       rd_odd_valid;
  logic [2:0] rd_odd_pair;
  logic [7:0] rd_odd_row;
  logic       rd_beat_valid;
  logic       rd_swap;
  logic       rd_first;
  logic       rd_last;
  logic [4:0] rd_bin;
  logic       dispatch_space;
  logic       count_full_wave;
  logic       count_aged_wave;
  logic       builder_empty;

  rtc_wave_builder #(
    .N_BINS (N_BINS)
  ) u_wave_builder (
    .clk             (core_clk),
    .reset           (reset_builder),
    .issue0_valid    (issue0_valid),
    .issue0_bin      (issue0_bin),
    .issue1_valid    (issue1_valid),
    .issue1_bin      (issue1_bin),
    .age_limit       (age_limit),
    .flush           (flush),
    .dispatch_space  (dispatch_space),
    .rd_even_valid   (rd_even_valid),
    .rd_even_pair    (rd_even_pair),
    .rd_even_row     (rd_even_row),
    .rd_odd_valid    (rd_odd_valid),
    .rd_odd_pair     (rd_odd_pair),
    .rd_odd_row      (rd_odd_row),
    .rd_beat_valid   (rd_beat_valid),
    .rd_swap         (rd_swap),
    .rd_first        (rd_first),
    .rd_last         (rd_last),
    .rd_bin          (rd_bin),
    .read_valid      (read_valid),
    .read_bin        (read_bin),
    .read_count      (read_count),
    .count_full_wave (count_full_wave),
    .count_aged_wave (count_aged_wave),
    .empty           (builder_empty)
  );

  // Bank slices
  // Each chain starts at its outermost bank and runs toward the centre, so chain[i] feeds
  // the slice two banks nearer the centre. Banks 0 and 1 start the west chains, banks 14
  // and 15 the east chains.
  logic [127:0] chain [16];

  for (genvar i = 0; i < 16; i++) begin : g_bank
    localparam bit ODD = i % 2 == 1;
    localparam bit WEST = i < 8;
    localparam bit FIRST = i < 2 || i > 13;

    logic [127:0] chain_in;

    if (FIRST) begin : g_start
      assign chain_in = '0;
    end else if (WEST) begin : g_west
      assign chain_in = chain[i - 2];
    end else begin : g_east
      assign chain_in = chain[i + 2];
    end

    rtc_bank_slice #(
      .BANK (i)
    ) u_slice (
      .clk       (core_clk),
      .reset     (reset_slices[i / 2]),
      .scan_en   (scan_en),
      .wr0_valid (wr0_valid),
      .wr0_hit   (wr0_hit[i]),
      .wr0_row   (wr0_row),
      .wr0_data  (wr0_data),
      .wr1_valid (wr1_valid),
      .wr1_hit   (wr1_hit[i]),
      .wr1_row   (wr1_row),
      .wr1_data  (wr1_data),
      .pop       (bank_pop[i]),
      .rd_valid  (ODD ? rd_odd_valid : rd_even_valid),
      .rd_pair   (ODD ? rd_odd_pair : rd_even_pair),
      .rd_row    (ODD ? rd_odd_row : rd_even_row),
      .chain_in  (chain_in),
      .chain_out (chain[i])
    );
  end

  // Dispatch
  rtc_dispatch u_dispatch (
    .clk             (core_clk),
    .reset           (reset_dispatch),
    .port_reset      (port_reset_dispatch),
    .scan_en         (scan_en),
    .rd_beat_valid   (rd_beat_valid),
    .rd_even_valid   (rd_even_valid),
    .rd_odd_valid    (rd_odd_valid),
    .rd_swap         (rd_swap),
    .rd_first        (rd_first),
    .rd_last         (rd_last),
    .rd_bin          (rd_bin),
    .even_west       (chain[6]),
    .even_east       (chain[8]),
    .odd_west        (chain[7]),
    .odd_east        (chain[9]),
    .space           (dispatch_space),
    .disp_valid      (disp_valid),
    .disp_ready      (disp_ready),
    .disp_data       (disp_data),
    .disp_slot_valid (disp_slot_valid),
    .disp_first      (disp_first),
    .disp_last       (disp_last),
    .disp_bin        (disp_bin)
  );

  // Environment coalescer
  logic count_batch;
  logic coalescer_empty;

  rtc_env_coalescer u_coalescer (
    .clk             (core_clk),
    .reset           (reset_coalescer),
    .port_reset      (port_reset_coalescer),
    .scan_en         (scan_en),
    .env0_valid      (env0_valid),
    .env0_octant     (env0_octant),
    .env0_entry      (env0_entry),
    .env1_valid      (env1_valid),
    .env1_octant     (env1_octant),
    .env1_entry      (env1_entry),
    .env_space       (env_space),
    .env_free_valid  (env_free_valid),
    .env_free_octant (env_free_octant),
    .env_free_count  (env_free_count),
    .env_age_limit   (env_age_limit),
    .flush           (flush),
    .tex_valid       (tex_valid),
    .tex_ready       (tex_ready),
    .tex_data        (tex_data),
    .tex_slot_valid  (tex_slot_valid),
    .tex_first       (tex_first),
    .tex_last        (tex_last),
    .tex_octant      (tex_octant),
    .count_batch     (count_batch),
    .empty           (coalescer_empty)
  );

  // Completion tracker
  logic [1:0] count_completions;
  logic [1:0] count_tokens;
  logic [1:0] count_dropped;
  logic       tracker_idle;

  rtc_completion_tracker u_tracker (
    .clk               (core_clk),
    .reset             (reset_tracker),
    .port_reset        (port_reset_tracker),
    .scan_en           (scan_en),
    .open0_valid       (open0_valid),
    .open0_wave        (open0_wave),
    .open1_valid       (open1_valid),
    .open1_wave        (open1_wave),
    .last0_valid       (last0_valid),
    .last0_wave        (last0_wave),
    .last0_seq         (last0_seq),
    .last1_valid       (last1_valid),
    .last1_wave        (last1_wave),
    .last1_seq         (last1_seq),
    .cmpl_valid        (cmpl_valid),
    .cmpl_ready        (cmpl_ready),
    .cmpl_slot_valid   (cmpl_slot_valid),
    .cmpl_wave         (cmpl_wave),
    .cmpl_seq          (cmpl_seq),
    .sb_valid          (sb_valid),
    .sb_ready          (sb_ready),
    .sb_slot_valid     (sb_slot_valid),
    .sb_wave           (sb_wave),
    .sb_seq            (sb_seq),
    .sb_final          (sb_final),
    .count_completions (count_completions),
    .count_tokens      (count_tokens),
    .count_dropped     (count_dropped),
    .idle              (tracker_idle)
  );

  // Counters and status
  rtc_counters u_counters (
    .clk         (core_clk),
    .reset       (reset_registers),
    .clear       (counter_clear),
    .rays_in     (count_rays),
    .env_rays    (count_env),
    .unmatched   (count_unmatched),
    .full_waves  (count_full_wave),
    .aged_waves  (count_aged_wave),
    .tex_batches (count_batch),
    .completions (count_completions),
    .tokens      (count_tokens),
    .dropped     (count_dropped),
    .values      (counter_values)
  );

  // A ray in the stage 1 registers or in the dispatch output register is still held.
  assign status = {
    tracker_idle,
    coalescer_empty,
    numbering_empty && builder_empty && !s1_valid[0] && !s1_valid[1] && !disp_valid
  };

endmodule
