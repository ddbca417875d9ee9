// Egress against a copy with capture_first never reset

module capture_miter #(
  parameter bit BARE = 1'b0
) (
  input logic             rf_clk,
  input logic             raw_rf_rst_n,
  input logic             core_link_hold,
  input logic             core_link_clear,
  input logic [31:0]      egress_read_data,
  input logic [5:0]       egress_write_gray,
  input logic [31:0][4:0] egress_slot_bunch
);

  (* gclk *) logic formal_clock;

  logic        rf_rst_n;
  logic        synced_rst_n;
  logic [57:0] ports_real;
  logic [57:0] ports_mutant;
  logic        started;

  initial started = 1'b0;

  // shared reset synchronizer, functional mode
  ibf_reset_sync u_reset (
    .clk       (rf_clk),
    .raw_rst_n (raw_rf_rst_n),
    .scan_mode (1'b0),
    .rst_n     (synced_rst_n)
  );

  // Without the synchronizer a reset can be released before any rf_clk edge
  assign rf_rst_n = BARE ? raw_rf_rst_n : synced_rst_n;

  // egress as written, and the mutated copy
  ibf_egress u_real (
    .rf_clk              (rf_clk),
    .rf_rst_n            (rf_rst_n),
    .core_link_hold      (core_link_hold),
    .core_link_clear     (core_link_clear),
    .rf_link_hold        (ports_real[0]),
    .rf_link_clear       (ports_real[1]),
    .link_running        (ports_real[2]),
    .link_clear_now      (ports_real[3]),
    .egress_read         (ports_real[4]),
    .egress_read_address (ports_real[12:5]),
    .egress_read_data    (egress_read_data),
    .egress_write_gray   (egress_write_gray),
    .egress_slot_bunch   (egress_slot_bunch),
    .egress_read_gray    (ports_real[18:13]),
    .tx_data             (ports_real[50:19]),
    .tx_valid            (ports_real[51]),
    .tx_first            (ports_real[52]),
    .tx_bunch            (ports_real[57:53])
  );

  ibf_egress_mutant u_mutant (
    .rf_clk              (rf_clk),
    .rf_rst_n            (rf_rst_n),
    .core_link_hold      (core_link_hold),
    .core_link_clear     (core_link_clear),
    .rf_link_hold        (ports_mutant[0]),
    .rf_link_clear       (ports_mutant[1]),
    .link_running        (ports_mutant[2]),
    .link_clear_now      (ports_mutant[3]),
    .egress_read         (ports_mutant[4]),
    .egress_read_address (ports_mutant[12:5]),
    .egress_read_data    (egress_read_data),
    .egress_write_gray   (egress_write_gray),
    .egress_slot_bunch   (egress_slot_bunch),
    .egress_read_gray    (ports_mutant[18:13]),
    .tx_data             (ports_mutant[50:19]),
    .tx_valid            (ports_mutant[51]),
    .tx_first            (ports_mutant[52]),
    .tx_bunch            (ports_mutant[57:53])
  );

  // Both copies start from zeros, and every input is free in every step
  always_ff @(posedge formal_clock) begin
    started <= 1'b1;
    if (started) begin
      assert (ports_real == ports_mutant);
    end
  end

  // reach a tx frame
  always_ff @(posedge formal_clock) begin
    cover (started && ports_real[52]);
  end

endmodule
