// Sequencer against a copy without the commit guard

module guard_miter #(
  parameter bit EQUAL = 1'b0
) (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       frame_ready,
  input logic [4:0] frame_slot,
  input logic [4:0] frame_bunch,
  input logic       link_running,
  input logic       egress_space,
  input logic       egress_spare,
  input logic [4:0] egress_slot,
  input logic       core_run,
  input logic [2:0] core_set,
  input logic       coef_request,
  input logic       coef_hold
);

  (* gclk *) logic formal_clock;

  logic       frame_take_real;
  logic       frame_release_real;
  logic       ingress_read_real;
  logic [7:0] ingress_address_real;
  logic       core_quiet_real;
  logic       egress_write_real;
  logic [7:0] egress_address_real;
  logic       egress_commit_real;
  logic [4:0] egress_bunch_real;
  logic       set_settled_real;
  logic       bunch_done_real;
  logic       kick_drop_real;
  logic       coef_read_real;
  logic [7:0] coef_read_address_real;
  logic       state_read_real;
  logic [7:0] state_read_address_real;
  logic       state_write_real;
  logic [7:0] state_write_address_real;
  logic       step_valid_real;
  logic       step_phase2_real;
  logic [3:0] step_index_real;
  logic       step_bank_real;
  logic       drain_load_real;
  logic [2:0] drain_select_real;
  logic       mac_enable_next_real;
  logic       coef_enable_next_real;
  logic       seq_enable_next_real;
  logic       xbuf_enable_next_real;
  logic       frame_take_mutant;
  logic       frame_release_mutant;
  logic       ingress_read_mutant;
  logic [7:0] ingress_address_mutant;
  logic       core_quiet_mutant;
  logic       egress_write_mutant;
  logic [7:0] egress_address_mutant;
  logic       egress_commit_mutant;
  logic [4:0] egress_bunch_mutant;
  logic       set_settled_mutant;
  logic       bunch_done_mutant;
  logic       kick_drop_mutant;
  logic       coef_read_mutant;
  logic [7:0] coef_read_address_mutant;
  logic       state_read_mutant;
  logic [7:0] state_read_address_mutant;
  logic       state_write_mutant;
  logic [7:0] state_write_address_mutant;
  logic       step_valid_mutant;
  logic       step_phase2_mutant;
  logic [3:0] step_index_mutant;
  logic       step_bank_mutant;
  logic       drain_load_mutant;
  logic [2:0] drain_select_mutant;
  logic       mac_enable_next_mutant;
  logic       coef_enable_next_mutant;
  logic       seq_enable_next_mutant;
  logic       xbuf_enable_next_mutant;

  logic enable_real;
  logic enable_mutant;
  logic open_real;
  logic open_mutant;
  logic seq_clk_real;
  logic seq_clk_mutant;
  logic started;
  logic core_clk_before;
  logic seq_real_before;
  logic seq_mutant_before;
  logic core_rst_n_before;
  logic [1:0] core_edges;
  logic [1:0] seq_real_edges;
  logic [1:0] seq_mutant_edges;

  initial started = 1'b0;
  initial core_edges = 2'd0;
  initial seq_real_edges = 2'd0;
  initial seq_mutant_edges = 2'd0;

  // Each copy has its own regional gate, because the guard is also a term of
  // the gate enable. The enable register opens on the first edge of a reset
  // and the latch is transparent while core_clk is low, as in ibf_region_gate.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enable_real   <= 1'b1;
      enable_mutant <= 1'b1;
    end else begin
      enable_real   <= seq_enable_next_real;
      enable_mutant <= seq_enable_next_mutant;
    end
  end

  always_ff @(posedge formal_clock) begin
    if (!core_clk) begin
      open_real   <= enable_real;
      open_mutant <= enable_mutant;
    end
  end

  assign seq_clk_real   = core_clk & open_real;
  assign seq_clk_mutant = core_clk & open_mutant;

  // sequencer as written, and the mutated copy
  ibf_sequencer u_real (
    .core_clk            (core_clk),
    .seq_clk             (seq_clk_real),
    .core_rst_n          (core_rst_n),
    .frame_ready         (frame_ready),
    .frame_slot          (frame_slot),
    .frame_bunch         (frame_bunch),
    .link_running        (link_running),
    .egress_space        (egress_space),
    .egress_spare        (egress_spare),
    .egress_slot         (egress_slot),
    .core_run            (core_run),
    .core_set            (core_set),
    .coef_request        (coef_request),
    .coef_hold           (coef_hold),
    .frame_take          (frame_take_real),
    .frame_release       (frame_release_real),
    .ingress_read        (ingress_read_real),
    .ingress_address     (ingress_address_real),
    .core_quiet          (core_quiet_real),
    .egress_write        (egress_write_real),
    .egress_address      (egress_address_real),
    .egress_commit       (egress_commit_real),
    .egress_bunch        (egress_bunch_real),
    .set_settled         (set_settled_real),
    .bunch_done          (bunch_done_real),
    .kick_drop           (kick_drop_real),
    .coef_read           (coef_read_real),
    .coef_read_address   (coef_read_address_real),
    .state_read          (state_read_real),
    .state_read_address  (state_read_address_real),
    .state_write         (state_write_real),
    .state_write_address (state_write_address_real),
    .step_valid          (step_valid_real),
    .step_phase2         (step_phase2_real),
    .step_index          (step_index_real),
    .step_bank           (step_bank_real),
    .drain_load          (drain_load_real),
    .drain_select        (drain_select_real),
    .mac_enable_next     (mac_enable_next_real),
    .coef_enable_next    (coef_enable_next_real),
    .seq_enable_next     (seq_enable_next_real),
    .xbuf_enable_next    (xbuf_enable_next_real)
  );

  ibf_sequencer_mutant u_mutant (
    .core_clk            (core_clk),
    .seq_clk             (seq_clk_mutant),
    .core_rst_n          (core_rst_n),
    .frame_ready         (frame_ready),
    .frame_slot          (frame_slot),
    .frame_bunch         (frame_bunch),
    .link_running        (link_running),
    .egress_space        (egress_space),
    .egress_spare        (egress_spare),
    .egress_slot         (egress_slot),
    .core_run            (core_run),
    .core_set            (core_set),
    .coef_request        (coef_request),
    .coef_hold           (coef_hold),
    .frame_take          (frame_take_mutant),
    .frame_release       (frame_release_mutant),
    .ingress_read        (ingress_read_mutant),
    .ingress_address     (ingress_address_mutant),
    .core_quiet          (core_quiet_mutant),
    .egress_write        (egress_write_mutant),
    .egress_address      (egress_address_mutant),
    .egress_commit       (egress_commit_mutant),
    .egress_bunch        (egress_bunch_mutant),
    .set_settled         (set_settled_mutant),
    .bunch_done          (bunch_done_mutant),
    .kick_drop           (kick_drop_mutant),
    .coef_read           (coef_read_mutant),
    .coef_read_address   (coef_read_address_mutant),
    .state_read          (state_read_mutant),
    .state_read_address  (state_read_address_mutant),
    .state_write         (state_write_mutant),
    .state_write_address (state_write_address_mutant),
    .step_valid          (step_valid_mutant),
    .step_phase2         (step_phase2_mutant),
    .step_index          (step_index_mutant),
    .step_bank           (step_bank_mutant),
    .drain_load          (drain_load_mutant),
    .drain_select        (drain_select_mutant),
    .mac_enable_next     (mac_enable_next_mutant),
    .coef_enable_next    (coef_enable_next_mutant),
    .seq_enable_next     (seq_enable_next_mutant),
    .xbuf_enable_next    (xbuf_enable_next_mutant)
  );

  // Compare every output except the two gate enables that the guard drives.
  // The crossing-buffer gate has no access to serve in the guard cycle.
  logic [69:0] outputs_real;
  logic [69:0] outputs_mutant;

  assign outputs_real   = {frame_take_real, frame_release_real, ingress_read_real, ingress_address_real,
                           core_quiet_real, egress_write_real, egress_address_real, egress_commit_real,
                           egress_bunch_real, set_settled_real, bunch_done_real, kick_drop_real, coef_read_real,
                           coef_read_address_real, state_read_real, state_read_address_real, state_write_real,
                           state_write_address_real, step_valid_real, step_phase2_real, step_index_real,
                           step_bank_real, drain_load_real, drain_select_real, mac_enable_next_real,
                           coef_enable_next_real};
  assign outputs_mutant = {frame_take_mutant, frame_release_mutant, ingress_read_mutant, ingress_address_mutant,
                           core_quiet_mutant, egress_write_mutant, egress_address_mutant, egress_commit_mutant,
                           egress_bunch_mutant, set_settled_mutant, bunch_done_mutant, kick_drop_mutant,
                           coef_read_mutant, coef_read_address_mutant, state_read_mutant, state_read_address_mutant,
                           state_write_mutant, state_write_address_mutant, step_valid_mutant, step_phase2_mutant,
                           step_index_mutant, step_bank_mutant, drain_load_mutant, drain_select_mutant,
                           mac_enable_next_mutant, coef_enable_next_mutant};

  // commits of the real copy, one and two core cycles back
  logic commit_before;
  logic commit_before_that;
  logic diverged;

  always_ff @(posedge core_clk) begin
    commit_before      <= egress_commit_real;
    commit_before_that <= commit_before;
  end

  always_ff @(posedge formal_clock) begin
    started <= 1'b1;

    // Start in reset, with every other input free in every step
    if (!started) begin
      assume (!core_rst_n);
    end

    // The registers take the reset on a clock edge, so hold each reset until
    // core_clk and both copies of seq_clk have risen twice in it.
    core_clk_before   <= core_clk;
    seq_real_before   <= seq_clk_real;
    seq_mutant_before <= seq_clk_mutant;
    if (core_rst_n) begin
      core_edges       <= 2'd0;
      seq_real_edges   <= 2'd0;
      seq_mutant_edges <= 2'd0;
    end else begin
      if (core_clk && !core_clk_before && (core_edges != 2'd2)) begin
        core_edges <= core_edges + 2'd1;
      end
      if (seq_clk_real && !seq_real_before && (seq_real_edges != 2'd2)) begin
        seq_real_edges <= seq_real_edges + 2'd1;
      end
      if (seq_clk_mutant && !seq_mutant_before && (seq_mutant_edges != 2'd2)) begin
        seq_mutant_edges <= seq_mutant_edges + 2'd1;
      end
    end
    if (started && !core_rst_n_before &&
        ((core_edges != 2'd2) || (seq_real_edges != 2'd2) || (seq_mutant_edges != 2'd2))) begin
      assume (!core_rst_n);
    end
    core_rst_n_before <= core_rst_n;

    if (!started) begin
      diverged <= 1'b0;
    end else if (outputs_real != outputs_mutant) begin
      diverged <= 1'b1;
    end

    // The first difference is a phase 2 that the mutant starts while the real
    // copy still holds it, two cycles after a commit.
    if (started && !diverged && (outputs_real != outputs_mutant)) begin
      assert (step_valid_mutant && step_phase2_mutant && (step_index_mutant == 4'd0) && !step_valid_real);
      assert (commit_before_that);
    end
  end

  // Claim that the copies never differ, which must fail, to reach the early
  // phase 2 with a prove engine. A cover is too deep for smtbmc.
  always_ff @(posedge formal_clock) begin
    if (EQUAL && started) begin
      assert (outputs_real == outputs_mutant);
    end
  end

endmodule
