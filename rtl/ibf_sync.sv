// Two-flop synchronizer

module ibf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
    end else begin
      stage1 <= d;
    end
  end

  // The output stage has no reset, so that it changes only at clock edges.
  // It takes the cleared first stage on the first edge of a reset.
  always_ff @(posedge clk) begin
    q <= stage1;
  end

endmodule
