// Slice ingress

module ibf_ingress (
  input  logic              rf_clk,
  input  logic              rf_rst_n,

  // slice port
  input  logic [23:0]       rx_data,
  input  logic              rx_valid,
  input  logic              rx_first,
  input  logic [4:0]        rx_bunch,

  // run bits and link state
  input  logic              rf_run,
  input  logic              core_run,
  input  logic              link_running,
  input  logic              link_clear_now,

  // write side of the ingress buffer
  output logic              ingress_write,
  output logic [7:0]        ingress_write_address,
  output logic [31:0]       ingress_write_data,
  output logic [5:0]        ingress_write_gray,
  output logic [31:0][4:0]  ingress_slot_bunch,
  input  logic [5:0]        ingress_read_gray,

  // baselines
  input  logic [15:0][11:0] baseline_shadow,
  input  logic              baseline_commit,
  output logic              baseline_committed,

  // counter events
  output logic              frame_dropped,
  output logic              framing_error
);

  logic              rx_valid_q;
  logic              rx_first_q;
  logic [23:0]       rx_data_q;
  logic [4:0]        rx_bunch_q;
  logic              core_run_seen;
  logic [5:0]        read_gray_seen;
  logic [5:0]        write_count;
  logic [5:0]        write_next;
  logic              frame_open;
  logic              frame_keep;
  logic [2:0]        word_count;
  logic              word_start;
  logic              word_next;
  logic              word_stray;
  logic              word_last;
  logic              buffer_full;
  logic              start_allowed;
  logic              frame_publish;
  logic [2:0]        word_index;
  logic [15:0][11:0] baseline;
  logic [11:0]       baseline_low;
  logic [11:0]       baseline_high;
  logic [12:0]       measure_low;
  logic [12:0]       measure_high;

  // input registers at the pins
  always_ff @(posedge rf_clk) begin
    if (!rf_rst_n) begin
      rx_valid_q <= 1'b0;
      rx_first_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid;
      rx_first_q <= rx_first;
    end
  end

  always_ff @(posedge rf_clk) begin
    rx_data_q  <= rx_data;
    rx_bunch_q <= rx_bunch;
  end

  // synchronizers
  ibf_sync #(
    .WIDTH (1)
  ) u_core_run_sync (
    .clk   (rf_clk),
    .rst_n (rf_rst_n),
    .d     (core_run),
    .q     (core_run_seen)
  );

  ibf_sync #(
    .WIDTH (6)
  ) u_read_gray_sync (
    .clk   (rf_clk),
    .rst_n (rf_rst_n),
    .d     (ingress_read_gray),
    .q     (read_gray_seen)
  );

  // classify the registered word
  assign word_start = rx_valid_q & rx_first_q;
  assign word_next  = rx_valid_q & !rx_first_q & frame_open;
  assign word_stray = rx_valid_q & !rx_first_q & !frame_open;
  assign word_last  = word_next & (word_count == 3'd7);

  // frame start checks
  assign buffer_full   = ingress_write_gray == {~read_gray_seen[5:4], read_gray_seen[3:0]};
  assign start_allowed = rf_run & core_run_seen & link_running & !buffer_full;

  assign frame_dropped = word_start & !start_allowed;
  assign framing_error = (word_start & frame_open) | word_stray;

  // frame state
  always_ff @(posedge rf_clk) begin
    if (!rf_rst_n) begin
      frame_open <= 1'b0;
      frame_keep <= 1'b0;
      word_count <= 3'd0;
    end else if (word_start) begin
      frame_open <= 1'b1;
      frame_keep <= start_allowed;
      word_count <= 3'd1;
    end else if (word_next) begin
      frame_open <= !word_last;
      frame_keep <= frame_keep & link_running & !word_last;
      word_count <= word_count + 3'd1;
    end else begin
      frame_keep <= frame_keep & link_running;
    end
  end

  // buffer write, one word a cycle
  assign word_index            = word_start ? 3'd0 : word_count;
  assign ingress_write         = link_running & (word_start ? start_allowed : (word_next & frame_keep));
  assign ingress_write_address = {write_count[4:0], word_index};

  // subtract baselines
  assign baseline_low  = baseline[{word_index, 1'b0}];
  assign baseline_high = baseline[{word_index, 1'b1}];
  assign measure_low   = {1'b0, rx_data_q[11:0]} - {1'b0, baseline_low};
  assign measure_high  = {1'b0, rx_data_q[23:12]} - {1'b0, baseline_high};

  assign ingress_write_data = {{3{measure_high[12]}}, measure_high, {3{measure_low[12]}}, measure_low};

  // Publish the frame on the edge that writes its last word. The core sees
  // the pointer two core edges later at the earliest, when the write is done.
  assign frame_publish = word_last & frame_keep & link_running;
  assign write_next    = write_count + 6'd1;

  always_ff @(posedge rf_clk) begin
    if (link_clear_now) begin
      write_count        <= 6'd0;
      ingress_write_gray <= 6'd0;
    end else if (frame_publish) begin
      write_count        <= write_next;
      ingress_write_gray <= write_next ^ {1'b0, write_next[5:1]};
    end
  end

  always_ff @(posedge rf_clk) begin
    if (word_start & start_allowed) begin
      ingress_slot_bunch[write_count[4:0]] <= rx_bunch_q;
    end
  end

  // copy the shadow baselines between frames
  assign baseline_committed = baseline_commit & (word_last | (!frame_open & !word_start));

  always_ff @(posedge rf_clk) begin
    if (!rf_rst_n) begin
      baseline <= '0;
    end else if (baseline_committed) begin
      baseline <= baseline_shadow;
    end
  end

endmodule
