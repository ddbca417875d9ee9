// Crossing link side

module ibf_link (
  input  logic clk,
  input  logic rst_n,
  input  logic quiet,
  input  logic peer_hold,
  input  logic peer_clear,
  output logic hold,
  output logic clear,
  output logic running,
  output logic passing,
  output logic clear_now
);

  logic       peer_hold_seen;
  logic       peer_clear_seen;
  logic       reset_seen;
  logic [1:0] age;
  logic       settled;
  logic       stop_now;
  logic       back_now;
  logic       release_now;
  logic       open_now;

  // peer flags
  ibf_sync #(
    .WIDTH (2)
  ) u_peer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({peer_hold, peer_clear}),
    .q     ({peer_hold_seen, peer_clear_seen})
  );

  // Act on peer flags only once they were sampled after the own flags last
  // changed. Older samples can belong to an exchange that a reset cut short.
  assign settled = age != 2'd0;

  // exchange steps
  assign stop_now    = running & peer_hold_seen;
  assign back_now    = !hold & !clear & !running & peer_hold_seen;
  assign clear_now   = settled & hold & !clear & (peer_hold_seen | peer_clear_seen) & quiet;
  assign release_now = settled & hold & clear & peer_clear_seen;
  assign open_now    = settled & !hold & clear & !peer_hold_seen;

  // mark the first edge of a reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= 1'b0;
    end
  end

  // hold at once on reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold    <= 1'b1;
      age     <= 2'd0;
      running <= 1'b0;
    end else if (reset_seen | clear_now | open_now | back_now) begin
      age <= 2'd0;
    end else if (stop_now) begin
      hold    <= 1'b1;
      age     <= 2'd0;
      running <= 1'b0;
    end else if (release_now) begin
      hold <= 1'b0;
      age  <= 2'd0;
    end else begin
      age     <= age + {1'b0, age != 2'd3};
      running <= !hold & !clear & age[1];
    end
  end

  // Copy of running for the traffic behind the link. It takes the reset on
  // the next clock edge, so that no SRAM input behind it moves between edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passing <= 1'b0;
    end else if (!(reset_seen | clear_now | open_now | back_now)) begin
      if (stop_now) begin
        passing <= 1'b0;
      end else if (!release_now) begin
        passing <= !hold & !clear & age[1];
      end
    end
  end

  // The clear flag drops on the first edge of a reset, one edge after hold
  // rose, so that the peer never sees both flags change together.
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      clear <= 1'b0;
    end else if (clear_now | back_now) begin
      clear <= 1'b1;
    end else if (open_now) begin
      clear <= 1'b0;
    end
  end

endmodule
