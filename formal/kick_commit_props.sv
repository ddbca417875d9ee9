// Kick commits through the crossing buffer

module kick_commit_props #(
  parameter bit REACH  = 1'b0,
  parameter bit WRITES = 1'b1
) (
  input logic             core_clk,
  input logic             core_rst_n,
  input logic             rf_rst_n,
  input logic             fill_commit,
  input logic             rf_read,
  input logic [5:0]       ingress_write_gray,
  input logic [4:0]       ingress_bunch,
  input logic             core_run,
  input logic [2:0]       core_set,
  input logic             coef_request,
  input logic             coef_hold
);

  logic             filling;
  logic             phase_ended;
  logic             started;

  logic             frame_ready;
  logic [4:0]       frame_slot;
  logic [4:0]       frame_bunch;
  logic             frame_take;
  logic             frame_release;
  logic             ingress_read;
  logic [7:0]       ingress_address;
  logic             core_quiet;
  logic             link_running;
  logic             egress_space;
  logic             egress_spare;
  logic [4:0]       egress_slot;
  logic             egress_write;
  logic [7:0]       egress_address;
  logic             egress_commit;
  logic             sequencer_commit;
  logic [4:0]       egress_bunch;
  logic             kick_drop;
  logic             step_valid;
  logic             step_phase2;
  logic [3:0]       step_index;

  logic             rf_link_hold;
  logic             rf_link_clear;
  logic             core_link_hold;
  logic             core_link_clear;
  logic             rf_link_running;
  logic             rf_clear_now;
  logic [5:0]       egress_read_gray;
  logic [5:0]       egress_write_gray;
  logic [5:0]       write_gray_seen;
  logic [5:0]       read_count;
  logic [5:0]       read_next;

  initial started = 1'b0;
  initial phase_ended = 1'b0;

  // Frames of earlier bunches are committed by the harness itself, until the
  // first phase ends. No phase 2 can issue before that edge, and the last of
  // these commits is seen by the crossing buffer's flags by then.
  always_ff @(posedge core_clk) begin
    if (step_valid && (step_index == 4'd15)) begin
      phase_ended <= 1'b1;
    end
  end

  assign filling       = !phase_ended && !(step_valid && (step_index == 4'd15));
  assign egress_commit = sequencer_commit || (filling && fill_commit);

  // Every register takes one step per core cycle. The regional gates only
  // remove edges that change nothing, so they are left open.
  ibf_sequencer u_sequencer (
    .core_clk            (core_clk),
    .seq_clk             (core_clk),
    .core_rst_n          (core_rst_n),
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
    .egress_commit       (sequencer_commit),
    .egress_bunch        (egress_bunch),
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
    .step_valid          (step_valid),
    .step_phase2         (step_phase2),
    .step_index          (step_index),
    .step_bank           (),
    .drain_load          (),
    .drain_select        (),
    .mac_enable_next     (),
    .coef_enable_next    (),
    .seq_enable_next     (),
    .xbuf_enable_next    ()
  );

  ibf_xbuf u_xbuf (
    .core_clk              (core_clk),
    .xbuf_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .rf_clk                (core_clk),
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
    .ingress_word          (),
    .egress_space          (egress_space),
    .egress_spare          (egress_spare),
    .egress_slot           (egress_slot),
    .egress_write          (egress_write),
    .egress_address        (egress_address),
    .egress_data           (32'd0),
    .egress_commit         (egress_commit),
    .egress_bunch          (egress_bunch),
    .ingress_write         (1'b0),
    .ingress_write_address (8'd0),
    .ingress_write_data    (32'd0),
    .ingress_write_gray    (ingress_write_gray),
    .ingress_slot_bunch    ({32{ingress_bunch}}),
    .ingress_read_gray     (),
    .egress_read           (1'b0),
    .egress_read_address   (8'd0),
    .egress_read_data      (),
    .egress_read_gray      (egress_read_gray),
    .egress_write_gray     (egress_write_gray),
    .egress_slot_bunch     ()
  );

  // The rf side of the egress buffer is its link and read pointer. A frame
  // is read in one step whenever rf_read allows, so stopping rf_clk is
  // rf_read held low.
  ibf_link u_rf_link (
    .clk        (core_clk),
    .rst_n      (rf_rst_n),
    .quiet      (1'b1),
    .peer_hold  (core_link_hold),
    .peer_clear (core_link_clear),
    .hold       (rf_link_hold),
    .clear      (rf_link_clear),
    .running    (rf_link_running),
    .clear_now  (rf_clear_now)
  );

  ibf_sync #(
    .WIDTH (6)
  ) u_write_gray_sync (
    .clk   (core_clk),
    .rst_n (rf_rst_n),
    .d     (egress_write_gray),
    .q     (write_gray_seen)
  );

  assign read_next = read_count + 6'd1;

  always_ff @(posedge core_clk) begin
    if (rf_clear_now) begin
      read_count       <= 6'd0;
      egress_read_gray <= 6'd0;
    end else if (rf_read && rf_link_running && (egress_read_gray != write_gray_seen)) begin
      read_count       <= read_next;
      egress_read_gray <= read_next ^ {1'b0, read_next[5:1]};
    end
  end

  // bunches that have ended phase 1 and wait for phase 2
  logic [1:0] waiting;
  logic       phase1_end;
  logic       phase2_end;
  logic       phase2_start;
  logic       one_free;

  assign phase1_end   = step_valid && !step_phase2 && (step_index == 4'd15);
  assign phase2_end   = step_valid && step_phase2 && (step_index == 4'd15);
  assign phase2_start = step_valid && step_phase2 && (step_index == 4'd0);
  assign one_free     = link_running && egress_space && !egress_spare;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      waiting <= 2'd0;
    end else begin
      waiting <= waiting + {1'b0, phase1_end} - {1'b0, phase2_start};
    end
  end

  always_ff @(posedge core_clk) begin
    started <= 1'b1;

    // start both domains in reset, every other input free in every step
    if (!started) begin
      assume (!core_rst_n && !rf_rst_n);
    end

    if (!REACH && started) begin
      // every commit enters the buffer or counts as a dropped kick
      if (sequencer_commit) begin
        assert (egress_space || kick_drop);
      end

      // kick words go only into a free slot while the link runs
      if (WRITES && egress_write && link_running) begin
        assert (egress_space);
      end
    end

    // Claim that a phase 2 never ends at one free slot with the next bunch
    // waiting, which must fail within the bounded depth.
    if (REACH && started) begin
      assert (!(phase2_end && (waiting != 2'd0) && one_free));
    end
  end

endmodule

// The kit SRAM without its array. No property reads buffer data.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  assign A_DOUT = 32'd0;
  assign B_DOUT = 32'd0;

endmodule
