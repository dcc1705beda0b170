// AHB-Lite register slave

module rtc_ahb_slave (
  input         clk,
  input         reset,
  input         ahb_hsel,
  input  [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  output        ahb_hreadyout,
  output        ahb_hresp,
  output [31:0] ahb_hrdata,
  input         core_reset,
  output        req_toggle,
  output        req_write,
  output [11:0] req_addr,
  output [31:0] req_wdata,
  input         ack_toggle,
  input         ack_error,
  input  [31:0] ack_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    WAIT,
    DONE,
    ERROR1,
    ERROR2
  } state_t;

  // Synchronize core reset and acknowledge
  logic core_in_reset;
  logic ack_sync;

  rtc_sync u_core_reset_sync (
    .clk (clk),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  rtc_sync u_ack_sync (
    .clk (clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  // Decode the address phase
  logic select;
  logic word_access;

  assign select = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word_access = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;

  // Track the open data phase
  // The flag follows the data phase as AHB-Lite defines it: at every edge with HREADY high
  // it takes the address phase accepted there, and otherwise it holds until this slave's
  // own HREADYOUT ends the phase. It ignores the fab reset, so an access accepted during
  // the reset or cut by it still gets its error afterwards, and it becomes known at the
  // first edge with HREADY high.
  logic open_next;
  logic open;

  assign open_next = select || (open && !ahb_hreadyout && !ahb_hready);

  always_ff @(posedge clk) begin
    open <= open_next;
  end

  // Check for an open request
  logic toggle_q;
  logic pending;

  assign pending = toggle_q != ack_sync;

  // Choose the next state and when to launch
  state_t state;
  state_t state_next;
  logic launch;
  logic launch_read;

  always_comb begin
    state_next = state;
    launch = 1'b0;
    launch_read = 1'b0;
    if (select) begin
      if (!word_access || core_in_reset) begin
        state_next = ERROR1;
      end else if (!ahb_hwrite && !pending) begin
        state_next = WAIT;
        launch = 1'b1;
        launch_read = 1'b1;
      end else begin
        state_next = LAUNCH;
      end
    end else begin
      case (state)
        LAUNCH: begin
          if (core_in_reset) begin
            state_next = ERROR1;
          end else if (!pending) begin
            state_next = WAIT;
            launch = 1'b1;
          end
        end
        WAIT: begin
          if (!pending && ack_error) begin
            state_next = ERROR1;
          end else if (!pending) begin
            state_next = DONE;
          end
        end
        ERROR1: begin
          state_next = ERROR2;
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset && open_next) begin
      state <= ERROR1;
    end else if (reset) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Hold the address phase
  logic [11:0] addr_q;
  logic write_q;

  always_ff @(posedge clk) begin
    if (select) begin
      addr_q <= ahb_haddr;
      write_q <= ahb_hwrite;
    end
  end

  // Drive the request
  // Clearing the toggle at power-up is launched as a read, so if the core has already left
  // reset it answers a harmless read and never replays the last write.
  logic power_up;
  logic write_held;
  logic [11:0] addr_held;
  logic [31:0] wdata_held;

  assign power_up = reset && core_in_reset;

  always_ff @(posedge clk) begin
    if (power_up) begin
      toggle_q <= 1'b0;
      write_held <= 1'b0;
    end else if (launch && !reset) begin
      toggle_q <= !toggle_q;
      write_held <= launch_read ? 1'b0 : write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (launch && !reset) begin
      addr_held <= launch_read ? ahb_haddr : addr_q;
    end
  end

  always_ff @(posedge clk) begin
    if (launch && !launch_read && !reset) begin
      wdata_held <= ahb_hwdata;
    end
  end

  assign req_toggle = toggle_q;
  assign req_write = write_held;
  assign req_addr = addr_held;
  assign req_wdata = wdata_held;

  // Take the read data with the acknowledge
  logic [31:0] rdata_q;

  always_ff @(posedge clk) begin
    if (state == WAIT && !pending) begin
      rdata_q <= ack_rdata;
    end
  end

  // Drive the response
  // The second ERROR cycle is shown even when the fab reset has just risen, because AHB-Lite
  // requires it to follow the first cycle directly. The reset state never holds ERROR2, so
  // the gating applies from the next edge.
  logic error_second_cycle;

  assign error_second_cycle = state == ERROR2;
  assign ahb_hreadyout = error_second_cycle || (!reset && (state == IDLE || state == DONE));
  assign ahb_hresp = error_second_cycle || (!reset && state == ERROR1);
  assign ahb_hrdata = rdata_q;

endmodule
