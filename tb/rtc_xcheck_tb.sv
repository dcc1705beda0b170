// Four-state reset check

`timescale 1ns / 1ps

module rtc_xcheck_tb;

  reg core_clk = 1'b0;
  reg fab_clk = 1'b0;

  // clocks: core 0.943 ns, fabric 2.0 ns
  always #0.4715 core_clk = !core_clk;
  always #1.0 fab_clk = !fab_clk;

  // one power-up from an unknown state per case
  rtc_xcheck_power_up #(.NAME("functional, IDLE parked before the falls"), .TEST_MODE(0), .PARK_IN_RESET(0)) u_func_fall (
    .core_clk(core_clk),
    .fab_clk(fab_clk)
  );

  rtc_xcheck_power_up #(.NAME("functional, IDLE parked in both resets"), .TEST_MODE(0), .PARK_IN_RESET(1)) u_func_reset (
    .core_clk(core_clk),
    .fab_clk(fab_clk)
  );

  rtc_xcheck_power_up #(.NAME("test mode, IDLE parked before the falls"), .TEST_MODE(1), .PARK_IN_RESET(0)) u_test_fall (
    .core_clk(core_clk),
    .fab_clk(fab_clk)
  );

  rtc_xcheck_power_up #(.NAME("test mode, IDLE parked in both resets"), .TEST_MODE(1), .PARK_IN_RESET(1)) u_test_reset (
    .core_clk(core_clk),
    .fab_clk(fab_clk)
  );

  integer unknown;
  integer wrong;
  integer checks;

  initial begin
    $display("XCHECK core_rst_n low for 14 core_clk edges and fab_rst_n for 6 fab_clk edges, in four power-ups");
    wait (u_func_fall.done && u_func_reset.done && u_test_fall.done && u_test_reset.done);
    unknown = u_func_fall.unknown + u_func_reset.unknown + u_test_fall.unknown + u_test_reset.unknown;
    wrong = u_func_fall.wrong + u_func_reset.wrong + u_test_fall.wrong + u_test_reset.wrong;
    checks = u_func_fall.checks + u_func_reset.checks + u_test_fall.checks + u_test_reset.checks;
    $display("XCHECK %0d samples of the 20 control outputs, the AHB slave state and the parked IDLE response", checks);
    if (unknown == 0 && wrong == 0 && checks > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d samples with an unknown control output or slave state, %0d parked IDLE cycles without a zero-wait OKAY",
               unknown, wrong);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1000;
    $display("XCHECK FAIL: a power-up did not finish by %0t", $time);
    $finish;
  end

endmodule

module rtc_xcheck_power_up #(
  parameter NAME = "",
  parameter TEST_MODE = 0,
  parameter PARK_IN_RESET = 0
) (
  input core_clk,
  input fab_clk
);

  // Core edge at which the core logic enters reset, and first fabric edge at which the fabric
  // logic is in reset. In test mode the fabric logic is in reset from the first edge that
  // sees its pin low.
  localparam CORE_ENTRY = TEST_MODE ? 1 : 4;
  localparam FAB_IN_RESET = TEST_MODE ? 1 : 3;

  // falling edge of fab_clk after fab_rst_n rises at which the first cycle is judged
  localparam FAB_FIRST_OKAY = TEST_MODE ? 1 : 3;

  reg core_rst_n = 1'b1;
  reg fab_rst_n = 1'b1;
  reg ahb_hsel = PARK_IN_RESET ? 1'b0 : 1'b1;

  wire [15:0] scan_out;
  wire ing0_ready;
  wire ing1_ready;
  wire disp_valid;
  wire [255:0] disp_data;
  wire [1:0] disp_slot_valid;
  wire disp_first;
  wire disp_last;
  wire [4:0] disp_bin;
  wire cmpl_ready;
  wire sb_valid;
  wire [1:0] sb_slot_valid;
  wire [15:0] sb_wave;
  wire [9:0] sb_seq;
  wire [1:0] sb_final;
  wire tex_valid;
  wire [127:0] tex_data;
  wire [1:0] tex_slot_valid;
  wire tex_first;
  wire tex_last;
  wire [2:0] tex_octant;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  // Data-phase multiplexor
  // Its register starts with no data phase open and has no reset. HREADY is this slave's
  // HREADYOUT in its data phases and comes from a zero-wait slave otherwise.
  reg slave_data_phase = 1'b0;

  assign ahb_hready = slave_data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge fab_clk)
    slave_data_phase <= ahb_hready ? ahb_hsel : slave_data_phase;

  // Every other input is held at 0. The master presents only IDLE transfers.
  rtc_collector dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .scan_en(1'b0),
    .test_mode(TEST_MODE[0]),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .ing0_valid(1'b0),
    .ing0_ready(ing0_ready),
    .ing0_data(128'd0),
    .ing1_valid(1'b0),
    .ing1_ready(ing1_ready),
    .ing1_data(128'd0),
    .disp_valid(disp_valid),
    .disp_ready(1'b0),
    .disp_data(disp_data),
    .disp_slot_valid(disp_slot_valid),
    .disp_first(disp_first),
    .disp_last(disp_last),
    .disp_bin(disp_bin),
    .cmpl_valid(1'b0),
    .cmpl_ready(cmpl_ready),
    .cmpl_slot_valid(2'd0),
    .cmpl_wave(16'd0),
    .cmpl_seq(10'd0),
    .sb_valid(sb_valid),
    .sb_ready(1'b0),
    .sb_slot_valid(sb_slot_valid),
    .sb_wave(sb_wave),
    .sb_seq(sb_seq),
    .sb_final(sb_final),
    .tex_valid(tex_valid),
    .tex_ready(1'b0),
    .tex_data(tex_data),
    .tex_slot_valid(tex_slot_valid),
    .tex_first(tex_first),
    .tex_last(tex_last),
    .tex_octant(tex_octant),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  wire [17:0] core_controls = {ing0_ready, ing1_ready, cmpl_ready, disp_valid, disp_slot_valid, disp_first, disp_last,
                               tex_valid, tex_slot_valid, tex_first, tex_last, sb_valid, sb_slot_valid, sb_final};
  wire [1:0] fab_controls = {ahb_hreadyout, ahb_hresp};

  integer core_edges = 0;
  integer fab_edges = 0;
  integer unknown = 0;
  integer wrong = 0;
  integer checks = 0;
  reg judged = 1'b0;
  reg done = 1'b0;

  always @(posedge core_clk)
    core_edges = core_edges + 1;

  always @(posedge fab_clk)
    fab_edges = fab_edges + 1;

  task check_controls;
    input [8*24-1:0] phase;
    begin
      checks = checks + 1;
      if (^core_controls === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("XCHECK %0s: unknown core control %0s at %0t: ready %b%b%b disp %b %b %b%b tex %b %b %b%b sb %b %b %b",
                   NAME, phase, $time, ing0_ready, ing1_ready, cmpl_ready, disp_valid, disp_slot_valid, disp_first,
                   disp_last, tex_valid, tex_slot_valid, tex_first, tex_last, sb_valid, sb_slot_valid, sb_final);
      end
      if (^fab_controls === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("XCHECK %0s: unknown AHB control %0s at %0t: hreadyout %b hresp %b", NAME, phase, $time, ahb_hreadyout,
                   ahb_hresp);
      end
    end
  endtask

  // The slave's data-phase flag ignores the fabric reset, and an if statement hides an
  // unknown condition in simulation, so the flag and the state it loads are checked directly.
  task check_slave;
    input [8*24-1:0] phase;
    begin
      checks = checks + 1;
      if (^{dut.u_ahb.open, dut.u_ahb.state} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("XCHECK %0s: unknown AHB slave state %0s at %0t: open %b state %b", NAME, phase, $time, dut.u_ahb.open,
                   dut.u_ahb.state);
      end
    end
  endtask

  task check_okay;
    input integer release_edge;
    begin
      checks = checks + 1;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        wrong = wrong + 1;
        if (wrong <= 5)
          $display("XCHECK %0s: parked IDLE not answered with a zero-wait OKAY after release edge %0d at %0t: hreadyout %b hresp %b",
                   NAME, release_edge, $time, ahb_hreadyout, ahb_hresp);
      end
    end
  endtask

  initial begin
    // drop both pins before the first edge of either clock
    #0.2 fab_rst_n = 1'b0;
    #0.1 core_rst_n = 1'b0;

    // Hold each reset for its minimum length. At power-up the core ports are known from
    // edge 4 and the AHB outputs from edge 3.
    fork
      begin
        repeat (14) @(posedge core_clk);
        #0.2 core_rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge fab_clk);
        #0.5 fab_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge core_clk);
        repeat (10) begin
          @(negedge core_clk);
          check_controls("during reset");
        end
      end
      begin
        repeat (3) @(posedge fab_clk);
        repeat (3) begin
          @(negedge fab_clk);
          check_controls("during reset");
        end
      end
      begin
        repeat (6) @(posedge fab_clk);
        @(negedge fab_clk);
        check_slave("at the release");
      end
      begin
        // park from the first fabric edge at which the logic of both domains is in reset
        if (PARK_IN_RESET) begin
          @(posedge fab_clk);
          #0.1;
          while (core_edges < CORE_ENTRY || fab_edges < FAB_IN_RESET) begin
            @(posedge fab_clk);
            #0.1;
          end
          ahb_hsel = 1'b1;
          $display("XCHECK %0s: IDLE parked after fabric edge %0d", NAME, fab_edges);
        end
      end
    join
    $display("XCHECK %0s: resets released at %0t", NAME, $time);

    fork
      begin
        // the core logic leaves reset four edges after its pin; check from there on
        repeat (5) @(posedge core_clk);
        repeat (40) begin
          @(negedge core_clk);
          check_controls("after release");
        end
      end
      begin
        repeat (20) begin
          @(negedge fab_clk);
          check_controls("after release");
          check_slave("after release");
        end
      end
    join
    wait (judged);
    done = 1'b1;
  end

  // judge the parked IDLE from the cycle after release edge 2, in test mode from the rise of the pin
  initial begin
    wait (fab_edges == 6 && fab_rst_n === 1'b1);
    #0.02;
    if (TEST_MODE)
      check_okay(0);
    repeat (FAB_FIRST_OKAY) @(negedge fab_clk);
    repeat (20) begin
      check_okay(fab_edges - 6);
      @(negedge fab_clk);
    end
    judged = 1'b1;
  end

endmodule
