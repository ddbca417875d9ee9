// Intra-bunch feedback processor

module ibf (
  // core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // slice ingress
  input  logic        rf_clk,
  input  logic        rf_rst_n,
  input  logic [23:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_first,
  input  logic [4:0]  rx_bunch,

  // kick egress
  output logic [31:0] tx_data,
  output logic        tx_valid,
  output logic        tx_first,
  output logic [4:0]  tx_bunch,

  // APB4 slave
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // local resets
  logic core_rst_local_n;
  logic rf_rst_local_n;
  logic apb_rst_local_n;

  // regional clocks
  logic mac_clk;
  logic coef_clk;
  logic seq_clk;
  logic xbuf_clk;
  logic mac_enable_next;
  logic coef_enable_next;
  logic seq_enable_next;
  logic xbuf_enable_next;

  // ingress frames
  logic        frame_ready;
  logic [4:0]  frame_slot;
  logic [4:0]  frame_bunch;
  logic        frame_take;
  logic        frame_release;
  logic        ingress_read;
  logic [7:0]  ingress_address;
  logic [31:0] ingress_word;
  logic        core_quiet;
  logic        link_running;

  // egress frames
  logic        egress_space;
  logic        egress_spare;
  logic [4:0]  egress_slot;
  logic        egress_write;
  logic [7:0]  egress_address;
  logic [31:0] egress_data;
  logic        egress_commit;
  logic [4:0]  egress_bunch;

  // core registers
  logic       core_run;
  logic [2:0] core_set;
  logic       set_settled;
  logic       bunch_done;
  logic       kick_drop;

  // coefficient access
  logic         coef_request;
  logic         coef_write;
  logic [10:0]  coef_address;
  logic [31:0]  coef_wdata;
  logic [3:0]   coef_strobe;
  logic         coef_done;
  logic [31:0]  coef_rdata;
  logic         coef_busy;
  logic         coef_hold;
  logic         coef_read;
  logic [7:0]   coef_read_address;
  logic [191:0] coefficients;

  // state and array control
  logic        state_read;
  logic [7:0]  state_read_address;
  logic        state_write;
  logic [7:0]  state_write_address;
  logic [15:0] state_word;
  logic [15:0] state_write_data;
  logic        step_valid;
  logic        step_phase2;
  logic [3:0]  step_index;
  logic        step_bank;
  logic        drain_load;
  logic [2:0]  drain_select;

  // rf side of the buffers and the core-rf link
  logic             ingress_write;
  logic [7:0]       ingress_write_address;
  logic [31:0]      ingress_write_data;
  logic [5:0]       ingress_write_gray;
  logic [31:0][4:0] ingress_slot_bunch;
  logic [5:0]       ingress_read_gray;
  logic             egress_read;
  logic [7:0]       egress_read_address;
  logic [31:0]      egress_read_data;
  logic [5:0]       egress_read_gray;
  logic [5:0]       egress_write_gray;
  logic [31:0][4:0] egress_slot_bunch;
  logic             core_link_hold;
  logic             core_link_clear;
  logic             rf_link_hold;
  logic             rf_link_clear;
  logic             rf_link_running;
  logic             rf_link_clear_now;

  // rf registers and baselines
  logic              rf_run;
  logic              frame_dropped;
  logic              framing_error;
  logic [15:0][11:0] baseline_shadow;
  logic              baseline_commit;
  logic              baseline_committed;

  // reset synchronizers
  ibf_reset_sync u_core_reset (
    .clk       (core_clk),
    .raw_rst_n (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_local_n)
  );

  ibf_reset_sync u_rf_reset (
    .clk       (rf_clk),
    .raw_rst_n (rf_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (rf_rst_local_n)
  );

  ibf_reset_sync u_apb_reset (
    .clk       (pclk),
    .raw_rst_n (presetn),
    .scan_mode (scan_mode),
    .rst_n     (apb_rst_local_n)
  );

  // regional clock gates on the core_clk trunk
  ibf_region_gate u_gate_mac (
    .clk         (core_clk),
    .rst_n       (core_rst_local_n),
    .enable_next (mac_enable_next),
    .test_enable (scan_en),
    .gated_clk   (mac_clk)
  );

  ibf_region_gate u_gate_coef (
    .clk         (core_clk),
    .rst_n       (core_rst_local_n),
    .enable_next (coef_enable_next),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  ibf_region_gate u_gate_seq (
    .clk         (core_clk),
    .rst_n       (core_rst_local_n),
    .enable_next (seq_enable_next),
    .test_enable (scan_en),
    .gated_clk   (seq_clk)
  );

  ibf_region_gate u_gate_xbuf (
    .clk         (core_clk),
    .rst_n       (core_rst_local_n),
    .enable_next (xbuf_enable_next),
    .test_enable (scan_en),
    .gated_clk   (xbuf_clk)
  );

  // slice ingress
  ibf_ingress u_ingress (
    .rf_clk                (rf_clk),
    .rf_rst_n              (rf_rst_local_n),
    .rx_data               (rx_data),
    .rx_valid              (rx_valid),
    .rx_first              (rx_first),
    .rx_bunch              (rx_bunch),
    .rf_run                (rf_run),
    .core_run              (core_run),
    .link_running          (rf_link_running),
    .link_clear_now        (rf_link_clear_now),
    .ingress_write         (ingress_write),
    .ingress_write_address (ingress_write_address),
    .ingress_write_data    (ingress_write_data),
    .ingress_write_gray    (ingress_write_gray),
    .ingress_slot_bunch    (ingress_slot_bunch),
    .ingress_read_gray     (ingress_read_gray),
    .baseline_shadow       (baseline_shadow),
    .baseline_commit       (baseline_commit),
    .baseline_committed    (baseline_committed),
    .frame_dropped         (frame_dropped),
    .framing_error         (framing_error)
  );

  // kick egress
  ibf_egress u_egress (
    .rf_clk              (rf_clk),
    .rf_rst_n            (rf_rst_local_n),
    .core_link_hold      (core_link_hold),
    .core_link_clear     (core_link_clear),
    .rf_link_hold        (rf_link_hold),
    .rf_link_clear       (rf_link_clear),
    .link_running        (rf_link_running),
    .link_clear_now      (rf_link_clear_now),
    .egress_read         (egress_read),
    .egress_read_address (egress_read_address),
    .egress_read_data    (egress_read_data),
    .egress_write_gray   (egress_write_gray),
    .egress_slot_bunch   (egress_slot_bunch),
    .egress_read_gray    (egress_read_gray),
    .tx_data             (tx_data),
    .tx_valid            (tx_valid),
    .tx_first            (tx_first),
    .tx_bunch            (tx_bunch)
  );

  // crossing buffers, core side
  ibf_xbuf u_xbuf (
    .core_clk              (core_clk),
    .xbuf_clk              (xbuf_clk),
    .core_rst_n            (core_rst_local_n),
    .rf_clk                (rf_clk),
    .rf_link_hold          (rf_link_hold),
    .rf_link_clear         (rf_link_clear),
    .core_link_hold        (core_link_hold),
    .core_link_clear       (core_link_clear),
    .link_running          (link_running),
    .core_quiet            (core_quiet),
    .frame_ready           (frame_ready),
    .frame_slot            (frame_slot),
    .frame_bunch           (frame_bunch),
    .frame_take            (frame_take),
    .frame_release         (frame_release),
    .ingress_read          (ingress_read),
    .ingress_address       (ingress_address),
    .ingress_word          (ingress_word),
    .egress_space          (egress_space),
    .egress_spare          (egress_spare),
    .egress_slot           (egress_slot),
    .egress_write          (egress_write),
    .egress_address        (egress_address),
    .egress_data           (egress_data),
    .egress_commit         (egress_commit),
    .egress_bunch          (egress_bunch),
    .ingress_write         (ingress_write),
    .ingress_write_address (ingress_write_address),
    .ingress_write_data    (ingress_write_data),
    .ingress_write_gray    (ingress_write_gray),
    .ingress_slot_bunch    (ingress_slot_bunch),
    .ingress_read_gray     (ingress_read_gray),
    .egress_read           (egress_read),
    .egress_read_address   (egress_read_address),
    .egress_read_data      (egress_read_data),
    .egress_read_gray      (egress_read_gray),
    .egress_write_gray     (egress_write_gray),
    .egress_slot_bunch     (egress_slot_bunch)
  );

  // APB register file and its handshakes
  ibf_apb_regs u_apb_regs (
    .pclk               (pclk),
    .apb_rst_n          (apb_rst_local_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_local_n),
    .rf_clk             (rf_clk),
    .rf_rst_n           (rf_rst_local_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr[13:2]),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (apb_pstrb),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .core_run           (core_run),
    .core_set           (core_set),
    .set_settled        (set_settled),
    .bunch_done         (bunch_done),
    .kick_drop          (kick_drop),
    .coef_request       (coef_request),
    .coef_write         (coef_write),
    .coef_address       (coef_address),
    .coef_wdata         (coef_wdata),
    .coef_strobe        (coef_strobe),
    .coef_done          (coef_done),
    .coef_rdata         (coef_rdata),
    .coef_busy          (coef_busy),
    .rf_run             (rf_run),
    .frame_dropped      (frame_dropped),
    .framing_error      (framing_error),
    .baseline_shadow    (baseline_shadow),
    .baseline_commit    (baseline_commit),
    .baseline_committed (baseline_committed)
  );

  // sequencer and its ungated front end
  ibf_sequencer u_sequencer (
    .core_clk            (core_clk),
    .seq_clk             (seq_clk),
    .core_rst_n          (core_rst_local_n),
    .frame_ready         (frame_ready),
    .frame_slot          (frame_slot),
    .frame_bunch         (frame_bunch),
    .frame_take          (frame_take),
    .frame_release       (frame_release),
    .ingress_read        (ingress_read),
    .ingress_address     (ingress_address),
    .core_quiet          (core_quiet),
    .link_running        (link_running),
    .egress_space        (egress_space),
    .egress_spare        (egress_spare),
    .egress_slot         (egress_slot),
    .egress_write        (egress_write),
    .egress_address      (egress_address),
    .egress_commit       (egress_commit),
    .egress_bunch        (egress_bunch),
    .core_run            (core_run),
    .core_set            (core_set),
    .set_settled         (set_settled),
    .bunch_done          (bunch_done),
    .kick_drop           (kick_drop),
    .coef_request        (coef_request),
    .coef_hold           (coef_hold),
    .coef_read           (coef_read),
    .coef_read_address   (coef_read_address),
    .state_read          (state_read),
    .state_read_address  (state_read_address),
    .state_write         (state_write),
    .state_write_address (state_write_address),
    .step_valid          (step_valid),
    .step_phase2         (step_phase2),
    .step_index          (step_index),
    .step_bank           (step_bank),
    .drain_load          (drain_load),
    .drain_select        (drain_select),
    .mac_enable_next     (mac_enable_next),
    .coef_enable_next    (coef_enable_next),
    .seq_enable_next     (seq_enable_next),
    .xbuf_enable_next    (xbuf_enable_next)
  );

  // state SRAM and valid bits
  ibf_state_store u_state_store (
    .seq_clk             (seq_clk),
    .core_rst_n          (core_rst_local_n),
    .state_read          (state_read),
    .state_read_address  (state_read_address),
    .state_write         (state_write),
    .state_write_address (state_write_address),
    .state_write_data    (state_write_data),
    .state_word          (state_word)
  );

  // coefficient SRAMs
  ibf_coef_store u_coef_store (
    .coef_clk          (coef_clk),
    .core_rst_n        (core_rst_local_n),
    .coef_read         (coef_read),
    .coef_read_address (coef_read_address),
    .coefficients      (coefficients),
    .coef_hold         (coef_hold),
    .coef_request      (coef_request),
    .coef_write        (coef_write),
    .coef_address      (coef_address),
    .coef_wdata        (coef_wdata),
    .coef_strobe       (coef_strobe),
    .coef_done         (coef_done),
    .coef_rdata        (coef_rdata),
    .coef_busy         (coef_busy)
  );

  // multiply-accumulate array
  ibf_mac_array u_mac_array (
    .mac_clk          (mac_clk),
    .core_rst_n       (core_rst_local_n),
    .step_valid       (step_valid),
    .step_phase2      (step_phase2),
    .step_index       (step_index),
    .step_bank        (step_bank),
    .ingress_word     (ingress_word),
    .state_word       (state_word),
    .coefficients     (coefficients),
    .drain_load       (drain_load),
    .drain_select     (drain_select),
    .egress_data      (egress_data),
    .state_write_data (state_write_data)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
