// Reset edge and egress backlog testbench
`timescale 1ns/1ps

module ibf_reset_edges_tb;

  // Register map
  localparam logic [13:0] STATUS_ADDR        = 14'h0004;
  localparam logic [13:0] BASELINE_ADDR      = 14'h0040;
  localparam logic [13:0] COMMIT_ADDR        = 14'h0080;
  localparam logic [13:0] CORE_CTRL_ADDR     = 14'h0100;
  localparam logic [13:0] SET_SELECT_ADDR    = 14'h0104;
  localparam logic [13:0] BUNCH_COUNT_ADDR   = 14'h0108;
  localparam logic [13:0] KICK_DROP_ADDR     = 14'h010C;
  localparam logic [13:0] RF_CTRL_ADDR       = 14'h0200;
  localparam logic [13:0] DROP_COUNT_ADDR    = 14'h0204;
  localparam logic [13:0] FRAMING_COUNT_ADDR = 14'h0208;
  localparam logic [13:0] COEF_BASE          = 14'h2000;

  // Limits from the interface specification
  localparam int  LINK_CYCLES       = 20;
  localparam int  STALE_START_EDGES = 6;
  localparam int  EGRESS_SLOTS      = 32;
  localparam real CORE_RESET_NS     = 36.0;
  localparam real APB_RESET_NS      = 200.0;
  localparam real RF_STOP_NS        = 12000.0;

  // Bench settings
  localparam real INPUT_DELAY_NS = 2.0;
  localparam int  APB_TIMEOUT    = 2000;
  localparam int  STOP_FRAMES_MAX = 400;

  // Clocks and resets
  real  core_period = 7.14;
  real  rf_period   = 23.8;
  real  pclk_period = 20.0;
  real  rf_pause_ns = 0.0;
  logic core_clk    = 1'b0;
  logic rf_clk      = 1'b0;
  logic pclk        = 1'b0;
  logic core_rst_n  = 1'b1;
  logic rf_rst_n    = 1'b1;
  logic presetn     = 1'b1;

  // Ports
  logic [23:0] rx_data     = '0;
  logic        rx_valid    = 1'b0;
  logic        rx_first    = 1'b0;
  logic [4:0]  rx_bunch    = '0;
  logic [31:0] tx_data;
  logic        tx_valid;
  logic        tx_first;
  logic [4:0]  tx_bunch;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [13:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [3:0]  apb_pstrb   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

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
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // Run status
  string test_name   = "apb_in_reset";
  int    seed        = 1;
  int    error_count = 0;
  real   watchdog_ns = 400.0e3;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void progress(string message);
    $display("[%0.0f ns] %s", $realtime, message);
  endfunction

  // Clocks
  task automatic drive_core_clock(real phase);
    #(phase);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  endtask

  task automatic drive_pclk(real phase);
    #(phase);
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  endtask

  // A pause holds rf_clk low after a falling edge, as a slice receiver that
  // has lost lock would.
  task automatic drive_rf_clock(real phase);
    #(phase);
    forever begin
      rf_clk = 1'b1;
      #(rf_period / 2.0);
      rf_clk = 1'b0;
      #(rf_period / 2.0);
      if (rf_pause_ns > 0.0) begin
        #(rf_pause_ns);
        rf_pause_ns = 0.0;
      end
    end
  endtask

  int      rf_edge_count = 0;

  always @(posedge rf_clk) begin
    rf_edge_count++;
  end

  // Reference model of the test coefficient set. C adds x_p[j] and y[2j],
  // K gives u[2j] = x_c[j] and u[2j+1] = x_c[j] / 2, and A keeps x_c.

  logic [11:0] baselines [16];
  logic [15:0] states [32][8];

  function automatic logic [15:0] coefficient(int g, int s, int l);
    int order [8] = '{0, 2, 4, 6, 1, 3, 5, 7};
    if (s < 16) begin
      int j = 2 * g + s / 8;
      int i = s % 8;
      return (l < 2 && i == j) ? 16'h4000 : 16'h0000;
    end else begin
      int t = s - 16;
      int o = 2 * (3 * g + l) + t / 8;
      int k = order[t % 8];
      if (o < 16)
        return k == o / 2 ? (o % 2 == 0 ? 16'h4000 : 16'h2000) : 16'h0000;
      return k == o - 16 ? 16'h4000 : 16'h0000;
    end
  endfunction

  function automatic logic [15:0] saturate(int value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  function automatic logic [255:0] model_bunch(logic [4:0] bunch, logic [191:0] slices);
    logic [255:0] kicks;
    for (int j = 0; j < 8; j++) begin
      int measurement = int'(slices[24 * j +: 12]) - int'(baselines[2 * j]);
      logic [15:0] value = saturate(int'($signed(states[bunch][j])) + measurement);
      int corrected = int'($signed(value));
      kicks[32 * j +: 16] = value;
      kicks[32 * j + 16 +: 16] = 16'((corrected + 1) >>> 1);
      states[bunch][j] = value;
    end
    return kicks;
  endfunction

  function automatic void clear_states();
    for (int b = 0; b < 32; b++)
      for (int j = 0; j < 8; j++)
        states[b][j] = 16'h0000;
  endfunction

  // Expected kick frames in arrival order
  typedef struct {
    int           number;
    logic [4:0]   bunch;
    logic [255:0] kicks;
    bit           stale;
  } expected_t;

  expected_t expected [$];
  int        frames_sent   = 0;
  int        frame_done_edge = 0;

  // stale frames may start only shortly after a core reset
  int        core_reset_edge = -1000;

  // Egress monitor, sampled half a cycle after the launching edge
  int           tx_word_count  = 0;
  int           tx_frames_seen = 0;
  int           tx_start_edge  = 0;
  logic [4:0]   tx_frame_bunch = '0;
  logic [255:0] tx_frame_data  = '0;
  bit           monitor_on     = 0;

  function automatic void check_tx_frame();
    expected_t front;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected tx frame for bunch %0d", tx_frame_bunch));
      return;
    end
    front = expected.pop_front();
    if (front.stale && tx_start_edge - core_reset_edge > STALE_START_EDGES)
      fail($sformatf("frame %0d started %0d rf_clk edges after the core reset", front.number,
                     tx_start_edge - core_reset_edge));
    if (tx_frame_bunch !== front.bunch)
      fail($sformatf("tx frame for bunch %0d, expected frame %0d of bunch %0d", tx_frame_bunch, front.number,
                     front.bunch));
    else if (tx_frame_data !== front.kicks)
      fail($sformatf("frame %0d of bunch %0d: kicks 0x%064h, expected 0x%064h", front.number, front.bunch,
                     tx_frame_data, front.kicks));
  endfunction

  always @(negedge rf_clk) begin
    if (monitor_on) begin
      if (tx_valid === 1'b1) begin
        if (tx_word_count == 0) begin
          if (tx_first !== 1'b1)
            fail("tx word without tx_first outside a frame");
          tx_start_edge = rf_edge_count;
          tx_frame_bunch = tx_bunch;
        end else begin
          if (tx_first !== 1'b0)
            fail($sformatf("tx_first on word %0d of a frame", tx_word_count));
          if (tx_bunch !== tx_frame_bunch)
            fail("tx_bunch changed inside a frame");
        end
        tx_frame_data[32 * tx_word_count +: 32] = tx_data;
        tx_word_count++;
        if (tx_word_count == 8) begin
          tx_word_count = 0;
          tx_frames_seen++;
          check_tx_frame();
        end
      end else begin
        if (tx_valid !== 1'b0)
          fail("tx_valid unknown");
        if (tx_word_count != 0)
          fail($sformatf("tx frame for bunch %0d stopped after %0d words", tx_frame_bunch, tx_word_count));
        tx_word_count = 0;
        if (tx_first !== 1'b0 || tx_bunch !== 5'h0 || tx_data !== 32'h0)
          fail("tx outputs not zero between frames");
      end
    end
  end

  // APB master
  task automatic apb_access(input bit write, input logic [13:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int cycles = 0;
    rdata = '0;
    error = 1;
    @(posedge pclk);
    #(INPUT_DELAY_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'h0;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #(INPUT_DELAY_NS);
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      cycles++;
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        @(posedge pclk);
        break;
      end
      if (apb_pready !== 1'b0)
        fail("PREADY unknown");
      if (cycles >= APB_TIMEOUT) begin
        fail($sformatf("APB transfer to 0x%04h never completed", address));
        break;
      end
    end
    #(INPUT_DELAY_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb_access(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%04h failed", data, address));
  endtask

  task automatic expect_register(input logic [13:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    bit          error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("read of %s failed", name));
    else if (data !== value)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, value));
  endtask

  // Poll STATUS until the given link bits are set
  task automatic wait_links(input logic [1:0] links, input realtime released);
    logic [31:0] data;
    bit          error;
    real         limit = LINK_CYCLES * rf_period + 8 * pclk_period;
    for (int poll = 0; poll < 100; poll++) begin
      apb_access(1'b0, STATUS_ADDR, 32'h0, data, error);
      if (!error && (data[1:0] & links) == links) begin
        if ($realtime - released > limit)
          fail($sformatf("links running %0.1f ns after release, limit %0.1f ns", $realtime - released, limit));
        return;
      end
    end
    fail("links never reported running in STATUS");
  endtask

  // Reset all three domains and wait for the links
  task automatic bring_up();
    realtime released;
    #(1.0);
    core_rst_n = 1'b0;
    rf_rst_n = 1'b0;
    presetn = 1'b0;
    #(250.0 + 10.0 * (seed % 5));
    core_rst_n = 1'b1;
    rf_rst_n = 1'b1;
    presetn = 1'b1;
    released = $realtime;
    wait_links(2'b11, released);
    monitor_on = 1;
    progress("resets released, links running");
  endtask

  // Coefficient set 0, baselines, commit, then both run bits
  task automatic configure();
    logic [47:0] word;
    logic [31:0] data;
    bit          error;
    for (int g = 0; g < 4; g++)
      for (int s = 0; s < 32; s++) begin
        for (int l = 0; l < 3; l++)
          word[16 * l +: 16] = coefficient(g, s, l);
        write_register(COEF_BASE | 14'(g << 11) | 14'(s << 3), word[31:0]);
        write_register(COEF_BASE | 14'(g << 11) | 14'(s << 3) | 14'h4, {16'h0, word[47:32]});
      end
    for (int n = 0; n < 16; n++) begin
      baselines[n] = 12'h780 + 12'($urandom_range(255));
      write_register(BASELINE_ADDR + 14'(4 * n), {20'h0, baselines[n]});
    end
    write_register(COMMIT_ADDR, 32'h1);
    for (int poll = 0; poll < 50; poll++) begin
      apb_access(1'b0, STATUS_ADDR, 32'h0, data, error);
      if (!data[2])
        break;
    end
    if (data[2])
      fail("baseline commit still pending");
    write_register(SET_SELECT_ADDR, 32'h0);
    write_register(CORE_CTRL_ADDR, 32'h1);
    write_register(RF_CTRL_ADDR, 32'h1);
    repeat (4)
      @(posedge rf_clk);
    clear_states();
    progress("coefficients, baselines and run bits set");
  endtask

  // Slice ingress driver
  task automatic rx_word(input bit valid, input bit first, input logic [4:0] bunch, input logic [23:0] data);
    @(posedge rf_clk);
    #(INPUT_DELAY_NS);
    rx_valid = valid;
    rx_first = first;
    rx_bunch = bunch;
    rx_data = data;
  endtask

  task automatic rx_idle(input int cycles);
    repeat (cycles)
      rx_word(1'b0, 1'b0, 5'h0, 24'h0);
  endtask

  // Send one frame and queue its expected kicks once its last word is sampled
  task automatic send_frame(input logic [4:0] bunch);
    logic [191:0] slices;
    for (int n = 0; n < 16; n++)
      slices[12 * n +: 12] = 12'($urandom);
    for (int w = 0; w < 8; w++)
      rx_word(1'b1, w == 0, bunch, slices[24 * w +: 24]);
    expected.push_back('{frames_sent, bunch, model_bunch(bunch, slices), 1'b0});
    frames_sent++;
    frame_done_edge = rf_edge_count + 1;
  endtask

  task automatic wait_drain(input real timeout_ns);
    realtime limit = $realtime + timeout_ns;
    while ((expected.size() > 0 || tx_word_count > 0) && $realtime < limit)
      @(negedge rf_clk);
    if (expected.size() > 0) begin
      fail($sformatf("frame %0d of bunch %0d never left tx, %0d outstanding", expected[0].number,
                     expected[0].bunch, expected.size()));
      expected.delete();
    end
  endtask

  task automatic check_counters(input int bunches, input string when);
    expect_register(BUNCH_COUNT_ADDR, 32'(bunches), {"BUNCH_COUNT ", when});
    expect_register(KICK_DROP_ADDR, 32'h0, {"KICK_DROP_COUNT ", when});
    expect_register(DROP_COUNT_ADDR, 32'h0, {"DROP_COUNT ", when});
    expect_register(FRAMING_COUNT_ADDR, 32'h0, {"FRAMING_COUNT ", when});
  endtask

  // APB writes while presetn is low must not take effect, and the slave's
  // registered outputs stay cleared through the reset.

  bit presetn_watch = 0;

  always @(negedge pclk) begin
    if (presetn_watch && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0))
      fail($sformatf("APB outputs while presetn is low: PREADY %b PSLVERR %b PRDATA 0x%08h", apb_pready,
                     apb_pslverr, apb_prdata));
  end

  // Drive a whole transfer without waiting for PREADY, as a master that
  // presetn does not reset may do
  task automatic blind_write(input logic [13:0] address, input logic [31:0] data, input int access_cycles);
    @(posedge pclk);
    #(INPUT_DELAY_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = 4'hF;
    @(posedge pclk);
    #(INPUT_DELAY_NS);
    apb_penable = 1'b1;
    repeat (access_cycles)
      @(posedge pclk);
    #(INPUT_DELAY_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic test_apb_in_reset();
    logic [11:0] shadow [16];
    realtime     released;

    // Set known baselines, run bits and set select
    for (int n = 0; n < 16; n++) begin
      shadow[n] = 12'h100 + 12'(n * 17) + 12'(seed);
      write_register(BASELINE_ADDR + 14'(4 * n), {20'h0, shadow[n]});
    end
    write_register(CORE_CTRL_ADDR, 32'h1);
    write_register(SET_SELECT_ADDR, 32'h5);
    write_register(RF_CTRL_ADDR, 32'h1);

    // Assert presetn between pclk edges and hold the bus through it
    @(posedge pclk);
    #(pclk_period / 4.0);
    presetn = 1'b0;
    @(posedge pclk);
    presetn_watch = 1;
    progress("presetn asserted, writing while it is low");

    // Write baselines, run bits and set select while presetn is low
    blind_write(BASELINE_ADDR + 14'h0C, 32'h0000_0ABC, 1);
    blind_write(BASELINE_ADDR + 14'h00, 32'h0000_0FFF, 3);
    blind_write(CORE_CTRL_ADDR, 32'h0, 8);
    blind_write(SET_SELECT_ADDR, 32'h2, 8);
    blind_write(RF_CTRL_ADDR, 32'h0, 12);
    blind_write(COMMIT_ADDR, 32'h1, 2);
    blind_write(BASELINE_ADDR + 14'h3C, 32'h0000_0123, 1);

    // Release presetn with the bus idle
    repeat (2)
      @(posedge pclk);
    presetn_watch = 0;
    #(pclk_period / 3.0);
    presetn = 1'b1;
    released = $realtime;
    progress("presetn released");

    // Read back after the links run again
    wait_links(2'b11, released);
    for (int n = 0; n < 16; n++)
      expect_register(BASELINE_ADDR + 14'(4 * n), {20'h0, shadow[n]}, $sformatf("BASELINE%0d", n));
    expect_register(CORE_CTRL_ADDR, 32'h1, "CORE_CTRL");
    expect_register(SET_SELECT_ADDR, 32'h5, "SET_SELECT");
    expect_register(RF_CTRL_ADDR, 32'h1, "RF_CTRL");
    expect_register(STATUS_ADDR, 32'h3, "STATUS");

    // Check that a write after the release still works
    write_register(BASELINE_ADDR + 14'h0C, 32'h0000_0321);
    expect_register(BASELINE_ADDR + 14'h0C, 32'h0000_0321, "BASELINE3 after the release");
  endtask

  // Kicks right after a core reset use zero states, and no kick frame that
  // was incomplete at the reset appears.
  task automatic test_core_reset_kicks();
    int      early_frames;
    int      late_frames = 0;
    realtime released;

    // Check the model against a few frames first
    configure();
    for (int b = 0; b < 6; b++)
      send_frame(5'(b));
    for (int b = 0; b < 6; b++)
      send_frame(5'(b));
    rx_idle(2);
    wait_drain(20000.0);
    check_counters(12, "before the core reset");
    progress($sformatf("%0d frames matched before the core reset", tx_frames_seen));

    // Send a burst and reset the core while it is in the array
    early_frames = 4 + seed % 4;
    for (int b = 0; b < early_frames; b++)
      send_frame(5'(b + 8));
    rx_idle(1);
    #(10.0 * (seed % 8) + 1.0);
    foreach (expected[i])
      expected[i].stale = 1;
    core_reset_edge = rf_edge_count;
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    released = $realtime;
    progress($sformatf("core reset with %0d frames outstanding", expected.size()));

    // Drop stale frames once their start window and any frame under way are over
    while (rf_edge_count - core_reset_edge <= STALE_START_EDGES + 1 || tx_word_count > 0)
      @(negedge rf_clk);
    progress($sformatf("%0d stale frames never sent", expected.size()));
    expected.delete();
    clear_states();

    // Core registers start from their reset values
    wait_links(2'b01, released);
    expect_register(CORE_CTRL_ADDR, 32'h0, "CORE_CTRL after the core reset");
    expect_register(SET_SELECT_ADDR, 32'h0, "SET_SELECT after the core reset");
    expect_register(BUNCH_COUNT_ADDR, 32'h0, "BUNCH_COUNT after the core reset");
    expect_register(KICK_DROP_ADDR, 32'h0, "KICK_DROP_COUNT after the core reset");
    if (tx_word_count != 0 || expected.size() != 0)
      fail("tx frame after the core reset with no frame sent");

    // Restart and send every bunch touched before the reset, twice
    write_register(CORE_CTRL_ADDR, 32'h1);
    repeat (4)
      @(posedge rf_clk);
    for (int round = 0; round < 2; round++)
      for (int b = 0; b < 8 + early_frames; b++) begin
        send_frame(5'(b));
        late_frames++;
      end
    rx_idle(2);
    wait_drain(40000.0);
    check_counters(late_frames, "after the core reset");
    progress($sformatf("%0d frames after the core reset matched zero states", late_frames));
  endtask

  // Stop rf_clk with the block holding one frame more than the egress
  // buffer has slots. No kick frame may be lost or overwritten.
  task automatic test_rf_stop_full();
    int  held_target = EGRESS_SLOTS + 1;
    bit  reached = 0;
    bit  stopped = 0;
    int  sent = 0;
    int  bunch = 0;

    configure();

    // Back-to-back frames at 42 MHz outrun the core's 32 cycles a bunch
    fork
      begin
        while (!reached && sent < STOP_FRAMES_MAX) begin
          @(negedge rf_clk);
          #(1.0);
          reached = rf_edge_count == frame_done_edge + 1 &&
                    frames_sent - tx_frames_seen - (tx_word_count >= 6 ? 1 : 0) == held_target;
        end
        if (reached)
          rf_pause_ns = RF_STOP_NS;
        stopped = 1;
      end
      while (!stopped) begin
        send_frame(5'(bunch));
        bunch = (bunch + 1) % 32;
        sent++;
      end
    join
    rx_idle(2);
    if (!reached) begin
      fail($sformatf("%0d frames never held after %0d frames", held_target, sent));
      return;
    end
    progress($sformatf("rf_clk stopped for %0.0f ns with %0d frames held, %0d frames sent", RF_STOP_NS,
                       held_target, sent));

    // Every bunch leaves tx once, in order, with its own kicks
    wait_drain(60000.0);
    check_counters(sent, "after the rf_clk stop");
    progress($sformatf("%0d tx frames after the rf_clk stop", tx_frames_seen));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    progress($sformatf("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period));
    fork
      drive_core_clock(1.3);
      drive_rf_clock(4.1 + 0.7 * (seed % 5));
      drive_pclk(2.9);
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    bring_up();
    case (test_name)
      "apb_in_reset":     test_apb_in_reset();
      "core_reset_kicks": test_core_reset_kicks();
      "rf_stop_full":     test_rf_stop_full();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
