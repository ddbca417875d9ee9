// Frame scheduler and phase sequencer

module ibf_sequencer (
  input  logic       core_clk,
  input  logic       seq_clk,
  input  logic       core_rst_n,

  // ingress frames
  input  logic       frame_ready,
  input  logic [4:0] frame_slot,
  input  logic [4:0] frame_bunch,
  output logic       frame_take,
  output logic       frame_release,
  output logic       ingress_read,
  output logic [7:0] ingress_address,
  output logic       core_quiet,
  input  logic       link_running,

  // egress frames
  input  logic       egress_space,
  input  logic       egress_spare,
  input  logic [4:0] egress_slot,
  output logic       egress_write,
  output logic [7:0] egress_address,
  output logic       egress_commit,
  output logic [4:0] egress_bunch,

  // core registers
  input  logic       core_run,
  input  logic [2:0] core_set,
  output logic       set_settled,
  output logic       bunch_done,
  output logic       kick_drop,

  // coefficient store
  input  logic       coef_request,
  input  logic       coef_hold,
  output logic       coef_read,
  output logic [7:0] coef_read_address,

  // state store
  output logic       state_read,
  output logic [7:0] state_read_address,
  output logic       state_write,
  output logic [7:0] state_write_address,

  // array
  output logic       step_valid,
  output logic       step_phase2,
  output logic [3:0] step_index,
  output logic       step_bank,
  output logic       drain_load,
  output logic [2:0] drain_select,

  // regional gates
  output logic       mac_enable_next,
  output logic       coef_enable_next,
  output logic       seq_enable_next,
  output logic       xbuf_enable_next
);

  // Front end on the free-running core_clk: schedule, step issue, read
  // addresses, bunches in flight and gate enables. The read addresses are
  // here because step 0 is launched before the regional gates have opened.

  logic       active_q;
  logic       phase2_q;
  logic [3:0] step_q;
  logic       bank_q;
  logic       ingress_read_q;
  logic [7:0] ingress_address_q;
  logic       state_read_q;
  logic [7:0] state_read_address_q;
  logic       coef_read_q;
  logic [7:0] coef_read_address_q;
  logic       frame_take_q;
  logic       frame_release_q;
  logic       core_quiet_q;
  logic       set_settled_q;
  logic       stalled_q;
  logic [1:0] context_valid_q;
  logic [1:0] context_phase1_done_q;
  logic [1:0] context_discard_q;
  logic [4:0] context_bunch_q [2];
  logic [2:0] context_set_q [2];
  logic       older_q;

  logic       phase_end;
  logic       boundary;
  logic       phase1_ending;
  logic       phase2_ending;
  logic [1:0] context_leaving;
  logic [1:0] context_free;
  logic [1:0] context_ready;
  logic [1:0] context_match;
  logic [1:0] context_mismatch;
  logic       drain_match;
  logic       drain_mismatch;
  logic       stall;
  logic       start_phase1;
  logic       start_phase2;
  logic       phase1_bank;
  logic       phase2_bank;
  logic       egress_ok;
  logic       runnable;
  logic       in_flight;
  logic [3:0] next_step;

  // Back end on seq_clk: results leaving the array
  logic       drain_busy_q;
  logic [3:0] drain_count_q;
  logic [4:0] drain_bunch_q;
  logic [2:0] drain_set_q;
  logic       drain_discard_q;
  logic       drain_load_q;
  logic [2:0] drain_select_q;
  logic       egress_write_q;
  logic [7:0] egress_address_q;
  logic       state_write_q;
  logic [7:0] state_write_address_q;
  logic       egress_commit_q;
  logic       commit_guard_q;
  logic       bunch_done_q;
  logic       kick_drop_q;
  logic       discard_now;
  logic       drain_last;
  logic       egress_hold;

  // phase end and the bunch contexts it changes
  assign phase_end     = active_q && (step_q == 4'd15);
  assign boundary      = !active_q || phase_end;
  assign phase1_ending = phase_end && !phase2_q;
  assign phase2_ending = phase_end && phase2_q;

  for (genvar index = 0; index < 2; index++) begin : g_context_state
    assign context_leaving[index]  = phase2_ending && (bank_q == index);
    assign context_free[index]     = !context_valid_q[index] || context_leaving[index];
    assign context_ready[index]    = context_valid_q[index] && !context_leaving[index] && (context_phase1_done_q[index] || (phase1_ending && (bank_q == index)));
    assign context_match[index]    = context_valid_q[index] && (context_bunch_q[index] == frame_bunch);
    assign context_mismatch[index] = context_valid_q[index] && (context_set_q[index] != core_set);
  end

  assign drain_match    = drain_busy_q && (drain_bunch_q == frame_bunch);
  assign drain_mismatch = drain_busy_q && (drain_set_q != core_set);

  // give a waiting coefficient access one free cycle at a phase boundary
  assign stall = coef_hold && !stalled_q;

  // phase 1 of the oldest complete frame first
  assign phase1_bank  = !context_free[0];
  assign start_phase1 = boundary && !stall && frame_ready && core_run && link_running && (|context_free) && !(|context_match) && !drain_match;

  // else phase 2 of the oldest bunch that has finished phase 1
  assign phase2_bank  = (&context_ready) ? older_q : context_ready[1];
  // A phase 2 that follows another at the phase end issues before the first
  // one's kick frame is committed, so it needs a second free slot.
  assign egress_ok    = context_discard_q[phase2_bank] || !link_running ||
                        (egress_space && !egress_hold && (egress_spare || !phase2_ending));
  assign start_phase2 = boundary && !stall && !start_phase1 && (|context_ready) && egress_ok;

  assign next_step = step_q + 4'd1;

  // step issue
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      active_q  <= 1'b0;
      phase2_q  <= 1'b0;
      step_q    <= 4'd0;
      bank_q    <= 1'b0;
      stalled_q <= 1'b0;
    end else begin
      stalled_q <= boundary && stall;
      if (boundary) begin
        active_q <= start_phase1 || start_phase2;
        phase2_q <= start_phase2;
        step_q   <= 4'd0;
        bank_q   <= start_phase1 ? phase1_bank : phase2_bank;
      end else begin
        step_q <= next_step;
      end
    end
  end

  // Read addresses. Phase 1 reads buffer word i and state word i in steps i
  // and 8 + i, and coefficient word {set, phase, step} in every step.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ingress_read_q <= 1'b0;
      state_read_q   <= 1'b0;
      coef_read_q    <= 1'b0;
    end else if (boundary) begin
      ingress_read_q <= start_phase1;
      state_read_q   <= start_phase1;
      coef_read_q    <= start_phase1 || start_phase2;
    end
  end

  // The SRAM addresses have no reset, so that a reset never moves them
  // while a select is high.
  always_ff @(posedge core_clk) begin
    if (boundary) begin
      if (start_phase1) begin
        ingress_address_q    <= {frame_slot, 3'd0};
        state_read_address_q <= {frame_bunch, 3'd0};
        coef_read_address_q  <= {core_set, 5'd0};
      end else if (start_phase2) begin
        coef_read_address_q <= {context_set_q[phase2_bank], 5'b10000};
      end
    end else begin
      ingress_address_q[2:0]    <= next_step[2:0];
      state_read_address_q[2:0] <= next_step[2:0];
      coef_read_address_q[3:0]  <= next_step;
    end
  end

  // Frame handshake. The buffer stays in use from the take until the edge
  // after the release, so the link never clears it under a reading phase 1.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      frame_take_q    <= 1'b0;
      frame_release_q <= 1'b0;
      core_quiet_q    <= 1'b1;
    end else begin
      frame_take_q    <= start_phase1;
      frame_release_q <= phase1_ending;
      core_quiet_q    <= !(start_phase1 || (active_q && !phase2_q));
    end
  end

  // bunch contexts, one for each broadcast bank
  for (genvar index = 0; index < 2; index++) begin : g_context
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        context_valid_q[index]       <= 1'b0;
        context_phase1_done_q[index] <= 1'b0;
        context_discard_q[index]     <= 1'b0;
      end else if (start_phase1 && (phase1_bank == index)) begin
        context_valid_q[index]       <= 1'b1;
        context_phase1_done_q[index] <= 1'b0;
        context_discard_q[index]     <= 1'b0;
      end else begin
        if (context_leaving[index]) begin
          context_valid_q[index] <= 1'b0;
        end
        if (phase1_ending && (bank_q == index)) begin
          context_phase1_done_q[index] <= 1'b1;
        end

        // kicks of a bunch in flight while the link is down are dropped
        if (!link_running) begin
          context_discard_q[index] <= 1'b1;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (start_phase1 && (phase1_bank == index)) begin
        context_bunch_q[index] <= frame_bunch;
        context_set_q[index]   <= core_set;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      older_q <= 1'b0;
    end else if (start_phase1) begin
      older_q <= !phase1_bank;
    end
  end

  // set switch acknowledge
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      set_settled_q <= 1'b1;
    end else begin
      set_settled_q <= !(|context_mismatch) && !drain_mismatch;
    end
  end

  // Gate enables, one cycle ahead of the gated edge. The back-end terms keep
  // the sequencer and buffer regions clocked until their last pulses fall.
  assign runnable  = frame_ready && core_run;
  assign in_flight = (|context_valid_q) || drain_busy_q;

  assign seq_enable_next  = frame_ready || in_flight || egress_commit_q || commit_guard_q;
  assign xbuf_enable_next = frame_ready || in_flight || egress_commit_q || commit_guard_q;
  assign mac_enable_next  = runnable || in_flight;
  assign coef_enable_next = runnable || (|context_valid_q) || coef_request;

  // Back end. The odd phase 2 outputs reach the dump registers four edges
  // into the drain, so the array loads word w at edge 5 + w and the buffer
  // and state writes are launched with it.
  assign discard_now = drain_discard_q || !link_running;
  assign drain_last  = drain_busy_q && (drain_count_q == 4'd12);

  always_ff @(posedge seq_clk) begin
    if (!core_rst_n) begin
      drain_busy_q    <= 1'b0;
      drain_count_q   <= 4'd0;
      drain_discard_q <= 1'b0;
    end else if (phase2_ending) begin
      drain_busy_q    <= 1'b1;
      drain_count_q   <= 4'd0;
      drain_discard_q <= context_discard_q[bank_q] || !link_running;
    end else if (drain_busy_q) begin
      drain_count_q <= drain_count_q + 4'd1;
      if (drain_last) begin
        drain_busy_q <= 1'b0;
      end
      if (!link_running) begin
        drain_discard_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge seq_clk) begin
    if (phase2_ending) begin
      drain_bunch_q <= context_bunch_q[bank_q];
      drain_set_q   <= context_set_q[bank_q];
    end
  end

  // word select for the array's data registers
  always_ff @(posedge seq_clk) begin
    if (!core_rst_n) begin
      drain_load_q   <= 1'b0;
      drain_select_q <= 3'd0;
    end else begin
      drain_load_q   <= drain_busy_q && (drain_count_q >= 4'd3) && (drain_count_q <= 4'd10);
      drain_select_q <= 3'(drain_count_q - 4'd3);
    end
  end

  // buffer and state writes, with the egress slot latched at word 0
  always_ff @(posedge seq_clk) begin
    if (!core_rst_n) begin
      egress_write_q <= 1'b0;
      state_write_q  <= 1'b0;
    end else begin
      egress_write_q <= drain_load_q && !discard_now;
      state_write_q  <= drain_load_q;
    end
  end

  always_ff @(posedge seq_clk) begin
    if (drain_load_q) begin
      egress_address_q      <= {(drain_select_q == 3'd0) ? egress_slot : egress_address_q[7:3], drain_select_q};
      state_write_address_q <= {drain_bunch_q, drain_select_q};
    end
  end

  // frame commit or drop, and the bunch count
  always_ff @(posedge seq_clk) begin
    if (!core_rst_n) begin
      egress_commit_q <= 1'b0;
      commit_guard_q  <= 1'b0;
      bunch_done_q    <= 1'b0;
      kick_drop_q     <= 1'b0;
    end else begin
      egress_commit_q <= drain_last && !discard_now;
      commit_guard_q  <= egress_commit_q;
      bunch_done_q    <= drain_last;
      kick_drop_q     <= drain_last && discard_now;
    end
  end

  // Hold phase 2 until the previous kick frame is committed and the buffer
  // has had two edges to show the next free slot.
  assign egress_hold = drain_busy_q || egress_commit_q || commit_guard_q;

  // outputs
  assign frame_take          = frame_take_q;
  assign frame_release       = frame_release_q;
  assign ingress_read        = ingress_read_q;
  assign ingress_address     = ingress_address_q;
  assign core_quiet          = core_quiet_q;
  assign egress_write        = egress_write_q;
  assign egress_address      = egress_address_q;
  assign egress_commit       = egress_commit_q;
  assign egress_bunch        = drain_bunch_q;
  assign set_settled         = set_settled_q;
  assign bunch_done          = bunch_done_q;
  // A commit in the cycle that the core-rf link stops is refused by the
  // crossing buffer, so that bunch's kick counts as discarded.
  assign kick_drop           = kick_drop_q || (egress_commit_q && !link_running);
  assign coef_read           = coef_read_q;
  assign coef_read_address   = coef_read_address_q;
  assign state_read          = state_read_q;
  assign state_read_address  = state_read_address_q;
  assign state_write         = state_write_q;
  assign state_write_address = state_write_address_q;
  assign step_valid          = active_q;
  assign step_phase2         = phase2_q;
  assign step_index          = step_q;
  assign step_bank           = bank_q;
  assign drain_load          = drain_load_q;
  assign drain_select        = drain_select_q;

endmodule
