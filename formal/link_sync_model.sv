// Synchronizer model for the link proof

module ibf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* gclk *) logic formal_clock;

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] d_before;

  (* anyseq *) logic [WIDTH-1:0] resolve_old;

  // input one global step earlier
  always_ff @(posedge formal_clock) begin
    d_before <= d;
  end

  // A bit that changed in the last step before the edge may resolve to its
  // old value, as a metastable first stage may. Bits that changed earlier
  // are sampled as they are.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if (resolve_old[i] & (d[i] != d_before[i])) begin
          stage1[i] <= d_before[i];
        end else begin
          stage1[i] <= d[i];
        end
      end
    end
  end

  // output stage without reset, as in the RTL
  always_ff @(posedge clk) begin
    q <= stage1;
  end

endmodule
