// Regional clock gate with its enable register

module ibf_region_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable_next,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_q;

  // register the enable beside the gate, on the trunk net
  // The gate opens from the first edge of a reset, so that every register
  // behind it sees clock edges during reset and starts from a known state.
  // The enable takes the reset on an edge, never near the latch's closing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= enable_next;
    end
  end

  ibf_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

endmodule
