// Four-state reset testbench
`timescale 1ns/1ps

module ibf_fourstate_tb;

  // Minimum reset lengths and the link settling time from the specification
  localparam real CORE_RESET_NS = 28.6;
  localparam real RF_RESET_NS   = 114.3;
  localparam real APB_RESET_NS  = 80.0;
  localparam int  LINK_CYCLES   = 20;
  localparam int  APB_TIMEOUT   = 400;

  localparam logic [13:0] ID_ADDR        = 14'h0000;
  localparam logic [13:0] STATUS_ADDR    = 14'h0004;
  localparam logic [13:0] CORE_CTRL_ADDR = 14'h0100;
  localparam logic [13:0] RF_CTRL_ADDR   = 14'h0200;

  real core_period = 7.14;
  real rf_period   = 23.8;
  real pclk_period = 20.0;

  reg core_clk = 1'b0;
  reg rf_clk   = 1'b0;
  reg pclk     = 1'b0;

  // Resets start released, so the design first runs from its unknown state
  reg core_rst_n = 1'b1;
  reg rf_rst_n   = 1'b1;
  reg presetn    = 1'b1;

  reg  [23:0] rx_data     = 24'h0;
  reg         rx_valid    = 1'b0;
  reg         rx_first    = 1'b0;
  reg  [4:0]  rx_bunch    = 5'h0;
  wire [31:0] tx_data;
  wire        tx_valid;
  wire        tx_first;
  wire [4:0]  tx_bunch;
  reg         apb_psel    = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite  = 1'b0;
  reg  [13:0] apb_paddr   = 14'h0;
  reg  [31:0] apb_pwdata  = 32'h0;
  reg  [3:0]  apb_pstrb   = 4'h0;
  reg  [2:0]  apb_pprot   = 3'h0;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [7:0]  scan_out;

  ibf dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rf_clk      (rf_clk),
    .rf_rst_n    (rf_rst_n),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .rx_first    (rx_first),
    .rx_bunch    (rx_bunch),
    .tx_data     (tx_data),
    .tx_valid    (tx_valid),
    .tx_first    (tx_first),
    .tx_bunch    (tx_bunch),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // Clocks, started apart
  initial begin
    #(3.1);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(7.7);
    forever begin
      rf_clk = 1'b1;
      #(rf_period / 2.0);
      rf_clk = 1'b0;
      #(rf_period / 2.0);
    end
  end

  initial begin
    #(11.3);
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  // Watch the control outputs once every reset has acted
  reg     checking = 1'b0;
  integer unknown_count = 0;
  integer error_count = 0;
  wire [17:0] control = {tx_valid, tx_first, tx_bunch, apb_pready, apb_pslverr, scan_out};

  task report_unknown;
    begin
      unknown_count = unknown_count + 1;
      if (unknown_count <= 20)
        $display("ERROR %0.1f ns: unknown control output: tx_valid %b tx_first %b tx_bunch %b apb_pready %b apb_pslverr %b scan_out %b",
                 $realtime, tx_valid, tx_first, tx_bunch, apb_pready, apb_pslverr, scan_out);
    end
  endtask

  always @(control or checking) begin
    if (checking && $isunknown(control))
      report_unknown();
  end

  always @(posedge core_clk or posedge rf_clk or posedge pclk) begin
    if (checking && $isunknown(control))
      report_unknown();
  end

  // APB read of one register
  task apb_read(input [13:0] address, input [255:0] name);
    integer cycles;
    begin
      @(posedge pclk);
      #(2.0);
      apb_psel = 1'b1;
      apb_pwrite = 1'b0;
      apb_paddr = address;
      @(posedge pclk);
      #(2.0);
      apb_penable = 1'b1;
      cycles = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && cycles < APB_TIMEOUT) begin
        cycles = cycles + 1;
        @(posedge pclk);
      end
      if (apb_pready !== 1'b1) begin
        $display("ERROR %0.1f ns: no PREADY for %0s after %0d pclk cycles", $realtime, name, APB_TIMEOUT);
        error_count = error_count + 1;
      end else
        $display("[%0.0f ns] read %0s: 0x%08h, PSLVERR %b", $realtime, name, apb_prdata, apb_pslverr);
      #(2.0);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // One reset alone at its minimum length
  task pulse_reset(input integer which);
    begin
      case (which)
        0: begin
          @(posedge core_clk);
          #(1.3);
          core_rst_n = 1'b0;
          #(CORE_RESET_NS);
          core_rst_n = 1'b1;
        end
        1: begin
          @(posedge rf_clk);
          #(4.1);
          rf_rst_n = 1'b0;
          #(RF_RESET_NS);
          rf_rst_n = 1'b1;
        end
        default: begin
          @(posedge pclk);
          #(6.9);
          presetn = 1'b0;
          #(APB_RESET_NS);
          presetn = 1'b1;
        end
      endcase
    end
  endtask

  task settle;
    begin
      repeat (LINK_CYCLES + 4)
        @(posedge rf_clk);
    end
  endtask

  initial begin
    // Take the core_clk period from the check
    if ($value$plusargs("period_ns=%f", core_period))
      $display("[0 ns] core_clk period %0.3f ns", core_period);
    else
      $display("[0 ns] core_clk period %0.3f ns, no +period_ns given", core_period);
    $display("[0 ns] four-state run: clocks on, resets released, every register unknown");
    #(100.0);

    // Apply the three resets together at their minimum lengths, released apart
    $display("[%0.0f ns] all resets asserted", $realtime);
    fork
      pulse_reset(0);
      pulse_reset(1);
      pulse_reset(2);
    join
    checking = 1'b1;
    $display("[%0.0f ns] all resets released, checking the control outputs", $realtime);
    if ($isunknown(control))
      report_unknown();
    settle();

    // Register reads in the three domains
    apb_read(ID_ADDR, "ID");
    apb_read(STATUS_ADDR, "STATUS");
    apb_read(CORE_CTRL_ADDR, "CORE_CTRL");
    apb_read(RF_CTRL_ADDR, "RF_CTRL");

    // A frame with the run bits clear, which ingress drops
    @(posedge rf_clk);
    #(2.0);
    rx_valid = 1'b1;
    rx_first = 1'b1;
    rx_bunch = 5'd3;
    rx_data = 24'h801_7ff;
    repeat (8) begin
      @(posedge rf_clk);
      #(2.0);
      rx_first = 1'b0;
    end
    rx_valid = 1'b0;

    // Each reset alone
    $display("[%0.0f ns] core_rst_n alone", $realtime);
    pulse_reset(0);
    settle();
    apb_read(CORE_CTRL_ADDR, "CORE_CTRL");
    $display("[%0.0f ns] rf_rst_n alone", $realtime);
    pulse_reset(1);
    settle();
    apb_read(RF_CTRL_ADDR, "RF_CTRL");
    $display("[%0.0f ns] presetn alone", $realtime);
    pulse_reset(2);
    settle();
    apb_read(STATUS_ADDR, "STATUS");
    apb_read(ID_ADDR, "ID");

    if (unknown_count == 0 && error_count == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL (%0d unknown control outputs, %0d errors)", unknown_count, error_count);
    $finish;
  end

  // Watchdog
  initial begin
    #(20000.0);
    $display("ERROR watchdog at %0.0f ns", $realtime);
    $display("FOURSTATE FAIL (watchdog)");
    $finish;
  end

endmodule
