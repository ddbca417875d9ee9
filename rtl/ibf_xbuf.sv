// Core side of the crossing buffers

module ibf_xbuf (
  input  logic             core_clk,
  input  logic             xbuf_clk,
  input  logic             core_rst_n,
  input  logic             rf_clk,

  // core to rf link
  input  logic             rf_link_hold,
  input  logic             rf_link_clear,
  output logic             core_link_hold,
  output logic             core_link_clear,
  output logic             link_running,
  input  logic             core_quiet,

  // ingress frames to the sequencer
  output logic             frame_ready,
  output logic [4:0]       frame_slot,
  output logic [4:0]       frame_bunch,
  input  logic             frame_take,
  input  logic             frame_release,
  input  logic             ingress_read,
  input  logic [7:0]       ingress_address,
  output logic [31:0]      ingress_word,

  // egress frames from the sequencer
  output logic             egress_space,
  output logic             egress_spare,
  output logic [4:0]       egress_slot,
  input  logic             egress_write,
  input  logic [7:0]       egress_address,
  input  logic [31:0]      egress_data,
  input  logic             egress_commit,
  input  logic [4:0]       egress_bunch,

  // rf side of the ingress buffer
  input  logic             ingress_write,
  input  logic [7:0]       ingress_write_address,
  input  logic [31:0]      ingress_write_data,
  input  logic [5:0]       ingress_write_gray,
  input  logic [31:0][4:0] ingress_slot_bunch,
  output logic [5:0]       ingress_read_gray,

  // rf side of the egress buffer
  input  logic             egress_read,
  input  logic [7:0]       egress_read_address,
  output logic [31:0]      egress_read_data,
  input  logic [5:0]       egress_read_gray,
  output logic [5:0]       egress_write_gray,
  output logic [31:0][4:0] egress_slot_bunch
);

  logic             clear_now;
  logic             link_quiet;
  logic [5:0]       write_gray_seen;
  logic [5:0]       read_gray_seen;
  logic [5:0]       issue_count;
  logic [5:0]       issue_next;
  logic [5:0]       issue_next_gray;
  logic [5:0]       release_count;
  logic [5:0]       release_next;
  logic             frame_waiting;
  logic             frame_next;
  logic             take_now;
  logic             release_now;
  logic [5:0]       egress_count;
  logic [5:0]       egress_next;
  logic [5:0]       egress_next_gray;
  logic             egress_free;
  logic [5:0]       egress_after;
  logic             egress_full;
  logic             egress_last;
  logic             commit_now;
  logic [31:0]      ingress_read_data;
  logic [31:0]      unused_ingress_a_data;
  logic [31:0]      unused_egress_a_data;

  // link side
  assign link_quiet = core_quiet & !frame_take;

  ibf_link u_link (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .quiet      (link_quiet),
    .peer_hold  (rf_link_hold),
    .peer_clear (rf_link_clear),
    .hold       (core_link_hold),
    .clear      (core_link_clear),
    .running    (),
    .passing    (link_running),
    .clear_now  (clear_now)
  );

  // pointer synchronizers
  ibf_sync #(
    .WIDTH (6)
  ) u_ingress_write_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ingress_write_gray),
    .q     (write_gray_seen)
  );

  ibf_sync #(
    .WIDTH (6)
  ) u_egress_read_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (egress_read_gray),
    .q     (read_gray_seen)
  );

  // ingress issue and release
  assign take_now        = frame_take & frame_waiting;
  assign release_now     = frame_release & (release_count != issue_count);
  assign issue_next      = issue_count + {5'd0, take_now};
  assign issue_next_gray = issue_next ^ {1'b0, issue_next[5:1]};
  assign release_next    = release_count + 6'd1;
  assign frame_next      = issue_next_gray != write_gray_seen;

  // Pointers keep their value through a reset and are cleared only by the
  // link, so that the rf side never sees them jump while it runs.
  always_ff @(posedge core_clk) begin
    if (clear_now) begin
      issue_count       <= 6'd0;
      release_count     <= 6'd0;
      ingress_read_gray <= 6'd0;
    end else begin
      if (take_now) begin
        issue_count <= issue_next;
      end
      if (release_now) begin
        release_count     <= release_next;
        ingress_read_gray <= release_next ^ {1'b0, release_next[5:1]};
      end
    end
  end

  // oldest frame not yet taken
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      frame_waiting <= 1'b0;
    end else begin
      frame_waiting <= frame_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (frame_next) begin
      frame_bunch <= ingress_slot_bunch[issue_next[4:0]];
    end
  end

  assign frame_ready = frame_waiting & link_running;
  assign frame_slot  = issue_count[4:0];

  // egress commit
  assign egress_next      = egress_count + 6'd1;
  assign egress_next_gray = egress_next ^ {1'b0, egress_next[5:1]};
  assign commit_now       = egress_commit & egress_free & link_running;

  always_ff @(posedge core_clk) begin
    if (clear_now) begin
      egress_count      <= 6'd0;
      egress_write_gray <= 6'd0;
    end else if (commit_now) begin
      egress_count      <= egress_next;
      egress_write_gray <= egress_next_gray;
    end
  end

  always_ff @(posedge core_clk) begin
    if (commit_now) begin
      egress_slot_bunch[egress_count[4:0]] <= egress_bunch;
    end
  end

  // free slot after this cycle's commit
  assign egress_after = commit_now ? egress_next_gray : egress_write_gray;
  assign egress_full  = egress_after == {~read_gray_seen[5:4], read_gray_seen[3:0]};

  // A second free slot is shown only after a cycle without a commit, so that
  // the flag never counts the slot that this cycle's commit takes.
  assign egress_last = egress_next_gray == {~read_gray_seen[5:4], read_gray_seen[3:0]};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      egress_free  <= 1'b0;
      egress_spare <= 1'b0;
    end else begin
      egress_free  <= !egress_full;
      egress_spare <= !egress_full && !egress_last && !commit_now;
    end
  end

  assign egress_space = egress_free & link_running;
  assign egress_slot  = egress_count[4:0];

  // buffers
  ibf_sram_2p_256x32 u_ingress_buf (
    .a_clk          (rf_clk),
    .a_select       (ingress_write),
    .a_write_enable (ingress_write),
    .a_read_enable  (1'b0),
    .a_address      (ingress_write_address),
    .a_write_data   (ingress_write_data),
    .a_write_mask   ({32{1'b1}}),
    .a_read_data    (unused_ingress_a_data),
    .b_clk          (xbuf_clk),
    .b_select       (ingress_read),
    .b_write_enable (1'b0),
    .b_read_enable  (ingress_read),
    .b_address      (ingress_address),
    .b_write_data   (32'd0),
    .b_write_mask   (32'd0),
    .b_read_data    (ingress_read_data)
  );

  ibf_sram_2p_256x32 u_egress_buf (
    .a_clk          (xbuf_clk),
    .a_select       (egress_write),
    .a_write_enable (egress_write),
    .a_read_enable  (1'b0),
    .a_address      (egress_address),
    .a_write_data   (egress_data),
    .a_write_mask   ({32{1'b1}}),
    .a_read_data    (unused_egress_a_data),
    .b_clk          (rf_clk),
    .b_select       (egress_read),
    .b_write_enable (1'b0),
    .b_read_enable  (egress_read),
    .b_address      (egress_read_address),
    .b_write_data   (32'd0),
    .b_write_mask   (32'd0),
    .b_read_data    (egress_read_data)
  );

  // capture beside the read pins
  always_ff @(posedge xbuf_clk) begin
    ingress_word <= ingress_read_data;
  end

endmodule
