// Kick drop at the sequencer

module kick_drop_props (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic       gate_enable,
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

  logic seq_clk;
  logic gate_open;
  logic egress_commit;
  logic kick_drop;
  logic started;
  logic core_clk_before;
  logic seq_clk_before;
  logic reset_before;
  logic [1:0] core_edges;
  logic [1:0] seq_edges;
  logic reset_done;

  initial started = 1'b0;
  initial core_edges = 2'd0;
  initial seq_edges = 2'd0;
  initial reset_done = 1'b0;

  // The enable is free, and it is latched while core_clk is low as in the
  // regional gate, so seq_clk is core_clk with any of its pulses removed.
  always_ff @(posedge formal_clock) begin
    if (!core_clk) begin
      gate_open <= gate_enable;
    end
  end

  assign seq_clk = core_clk & gate_open;

  ibf_sequencer u_sequencer (
    .core_clk            (core_clk),
    .seq_clk             (seq_clk),
    .core_rst_n          (core_rst_n),
    .frame_ready         (frame_ready),
    .frame_slot          (frame_slot),
    .frame_bunch         (frame_bunch),
    .frame_take          (),
    .frame_release       (),
    .ingress_read        (),
    .ingress_address     (),
    .core_quiet          (),
    .link_running        (link_running),
    .egress_space        (egress_space),
    .egress_spare        (egress_spare),
    .egress_slot         (egress_slot),
    .egress_write        (),
    .egress_address      (),
    .egress_commit       (egress_commit),
    .egress_bunch        (),
    .core_run            (core_run),
    .core_set            (core_set),
    .set_settled         (),
    .bunch_done          (),
    .kick_drop           (kick_drop),
    .coef_request        (coef_request),
    .coef_hold           (coef_hold),
    .coef_read           (),
    .coef_read_address   (),
    .state_read          (),
    .state_read_address  (),
    .state_write         (),
    .state_write_address (),
    .step_valid          (),
    .step_phase2         (),
    .step_index          (),
    .step_bank           (),
    .drain_load          (),
    .drain_select        (),
    .mac_enable_next     (),
    .coef_enable_next    (),
    .seq_enable_next     (),
    .xbuf_enable_next    ()
  );

  always_ff @(posedge formal_clock) begin
    started <= 1'b1;

    // Start in reset. Every other input, link_running among them, is left
    // free in every step.
    if (!started) begin
      assume (!core_rst_n);
    end

    // The registers take the reset on a clock edge, so hold each reset until
    // core_clk and seq_clk have risen twice in it, as the minimum reset length
    // and the regional gates, which open in reset, ensure in the block.
    core_clk_before <= core_clk;
    seq_clk_before  <= seq_clk;
    reset_before    <= !core_rst_n;
    if (core_rst_n) begin
      core_edges <= 2'd0;
      seq_edges  <= 2'd0;
    end else begin
      if (core_clk && !core_clk_before && (core_edges != 2'd2)) begin
        core_edges <= core_edges + 2'd1;
      end
      if (seq_clk && !seq_clk_before && (seq_edges != 2'd2)) begin
        seq_edges <= seq_edges + 2'd1;
      end
    end
    if (started && reset_before && ((core_edges != 2'd2) || (seq_edges != 2'd2))) begin
      assume (!core_rst_n);
    end

    // judge the outputs once the first reset has acted
    if ((core_edges == 2'd2) && (seq_edges == 2'd2)) begin
      reset_done <= 1'b1;
    end

    if (reset_done) begin
      // count a commit that the buffer refuses
      if (egress_commit && !link_running) begin
        assert (kick_drop);
      end

      // never count a commit that the buffer takes
      assert (!(kick_drop && egress_commit && link_running));
    end
  end

  // reachability
  always_ff @(posedge formal_clock) begin
    if (reset_done) begin
      cover (egress_commit && link_running);
      cover (egress_commit && !link_running);
      cover (kick_drop && !egress_commit);
    end
  end

endmodule
