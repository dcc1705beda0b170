// Four-state reset check

`timescale 1ns / 1ps

module rtc_xcheck_tb;

  reg core_clk = 1'b0;
  reg fab_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg fab_rst_n = 1'b0;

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
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  // Every input other than clocks and resets is held at 0, except the AHB master, which parks
  // IDLE transfers on the slave with HREADY high as a bus does while its master is in reset.
  rtc_collector dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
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
    .ahb_hsel(1'b1),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // clocks: core 0.943 ns, fabric 2.0 ns
  always #0.4715 core_clk = !core_clk;
  always #1.0 fab_clk = !fab_clk;

  wire [17:0] core_controls = {ing0_ready, ing1_ready, cmpl_ready, disp_valid, disp_slot_valid, disp_first, disp_last,
                               tex_valid, tex_slot_valid, tex_first, tex_last, sb_valid, sb_slot_valid, sb_final};
  wire [1:0] fab_controls = {ahb_hreadyout, ahb_hresp};

  integer unknown;
  integer checks;

  task check_controls;
    input [8*24-1:0] phase;
    begin
      checks = checks + 1;
      if (^core_controls === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("XCHECK unknown core control %0s at %0t: ready %b%b%b disp %b %b %b%b tex %b %b %b%b sb %b %b %b",
                 phase, $time, ing0_ready, ing1_ready, cmpl_ready, disp_valid, disp_slot_valid, disp_first, disp_last,
                 tex_valid, tex_slot_valid, tex_first, tex_last, sb_valid, sb_slot_valid, sb_final);
      end
      if (^fab_controls === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("XCHECK unknown AHB control %0s at %0t: hreadyout %b hresp %b", phase, $time, ahb_hreadyout, ahb_hresp);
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
          $display("XCHECK unknown AHB slave state %0s at %0t: open %b state %b", phase, $time, dut.u_ahb.open,
                   dut.u_ahb.state);
      end
    end
  endtask

  initial begin
    unknown = 0;
    checks = 0;
    $display("XCHECK core_rst_n low for 14 core_clk edges and fab_rst_n for 6 fab_clk edges");

    // Hold each reset for its minimum length, both counted from time 0. At power-up the core
    // ports are known from edge 4 and the AHB outputs from edge 3.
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
    join
    $display("XCHECK resets released at %0t", $time);

    // the core logic leaves reset four edges after its pin; check from there on
    repeat (5) @(posedge core_clk);
    repeat (40) begin
      @(negedge core_clk);
      check_controls("after release");
    end
    repeat (20) begin
      @(negedge fab_clk);
      check_controls("after release");
      check_slave("after release");
    end

    $display("XCHECK %0d samples of the 20 control outputs and the AHB slave state", checks);
    if (unknown == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d samples with an unknown control output or slave state", unknown);
    end
    $finish;
  end

endmodule
