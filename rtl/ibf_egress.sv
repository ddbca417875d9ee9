// Kick egress

module ibf_egress (
  input  logic             rf_clk,
  input  logic             rf_rst_n,

  // core to rf link, rf side
  input  logic             core_link_hold,
  input  logic             core_link_clear,
  output logic             rf_link_hold,
  output logic             rf_link_clear,
  output logic             link_running,
  output logic             link_clear_now,

  // read side of the egress buffer
  output logic             egress_read,
  output logic [7:0]       egress_read_address,
  input  logic [31:0]      egress_read_data,
  input  logic [5:0]       egress_write_gray,
  input  logic [31:0][4:0] egress_slot_bunch,
  output logic [5:0]       egress_read_gray,

  // kick port
  output logic [31:0]      tx_data,
  output logic             tx_valid,
  output logic             tx_first,
  output logic [4:0]       tx_bunch
);

  logic [5:0]  write_gray_seen;
  logic [5:0]  read_count;
  logic [5:0]  read_next;
  logic        reading;
  logic [2:0]  read_word;
  logic [4:0]  read_slot;
  logic        frame_start;
  logic        read_last;
  logic        fetch_valid;
  logic        fetch_first;
  logic [4:0]  fetch_bunch;
  logic [31:0] capture;
  logic        capture_valid;
  logic        capture_first;
  logic [4:0]  capture_bunch;

  // A tx frame that has started is sent to its end, so the link may clear
  // this side only between frames.
  ibf_link u_link (
    .clk        (rf_clk),
    .rst_n      (rf_rst_n),
    .quiet      (!reading),
    .peer_hold  (core_link_hold),
    .peer_clear (core_link_clear),
    .hold       (rf_link_hold),
    .clear      (rf_link_clear),
    .running    (),
    .passing    (link_running),
    .clear_now  (link_clear_now)
  );

  ibf_sync #(
    .WIDTH (6)
  ) u_write_gray_sync (
    .clk   (rf_clk),
    .rst_n (rf_rst_n),
    .d     (egress_write_gray),
    .q     (write_gray_seen)
  );

  // start a frame as soon as one is visible
  assign frame_start = link_running & !reading & (egress_read_gray != write_gray_seen);
  assign read_last   = reading & (read_word == 3'd7);

  assign egress_read         = frame_start | reading;
  assign egress_read_address = reading ? {read_slot, read_word} : {read_count[4:0], 3'd0};

  always_ff @(posedge rf_clk) begin
    if (!rf_rst_n) begin
      reading   <= 1'b0;
      read_word <= 3'd0;
    end else if (frame_start) begin
      reading   <= 1'b1;
      read_word <= 3'd1;
    end else if (reading) begin
      reading   <= !read_last;
      read_word <= read_word + 3'd1;
    end
  end

  always_ff @(posedge rf_clk) begin
    if (frame_start) begin
      read_slot   <= read_count[4:0];
      fetch_bunch <= egress_slot_bunch[read_count[4:0]];
    end
  end

  // release the slot with its last read
  assign read_next = read_count + 6'd1;

  always_ff @(posedge rf_clk) begin
    if (link_clear_now) begin
      read_count       <= 6'd0;
      egress_read_gray <= 6'd0;
    end else if (read_last) begin
      read_count       <= read_next;
      egress_read_gray <= read_next ^ {1'b0, read_next[5:1]};
    end
  end

  // read, capture and output stages
  always_ff @(posedge rf_clk) begin
    if (!rf_rst_n) begin
      fetch_valid   <= 1'b0;
      fetch_first   <= 1'b0;
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
    end else begin
      fetch_valid   <= egress_read;
      fetch_first   <= frame_start;
      capture_valid <= fetch_valid;
      capture_first <= fetch_first;
    end
  end

  always_ff @(posedge rf_clk) begin
    capture       <= egress_read_data;
    capture_bunch <= fetch_bunch;
  end

  // The tx outputs clear at once, so that no word leaves during a reset.
  always_ff @(posedge rf_clk or negedge rf_rst_n) begin
    if (!rf_rst_n) begin
      tx_data  <= 32'd0;
      tx_valid <= 1'b0;
      tx_first <= 1'b0;
      tx_bunch <= 5'd0;
    end else begin
      tx_data  <= capture_valid ? capture : 32'd0;
      tx_valid <= capture_valid;
      tx_first <= capture_first;
      tx_bunch <= capture_valid ? capture_bunch : 5'd0;
    end
  end

endmodule
