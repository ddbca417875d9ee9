// Lane group of three lanes beside one coefficient SRAM

module ibf_lane_group (
  input  logic        mac_clk,
  input  logic        core_rst_n,
  input  logic        read_valid,
  input  logic        read_phase2,
  input  logic [3:0]  read_index,
  input  logic        read_bank,
  input  logic [15:0] state_word,
  input  logic [31:0] ingress_word,
  input  logic [15:0] broadcast,
  input  logic [47:0] coefficients,
  output logic        corrected_write,
  output logic        corrected_odd,
  output logic        corrected_bank,
  output logic [15:0] corrected_value,
  output logic [47:0] results,
  output logic [47:0] held_results
);

  logic        load_valid_q;
  logic        load_phase2_q;
  logic [3:0]  load_index_q;
  logic        load_bank_q;
  logic        product_valid_q;
  logic        product_phase2_q;
  logic [3:0]  product_index_q;
  logic        product_bank_q;
  logic        sum_valid_q;
  logic        sum_phase2_q;
  logic [3:0]  sum_index_q;
  logic        sum_bank_q;
  logic        dump_valid_q;
  logic        dump_phase2_q;
  logic        dump_odd_q;
  logic        dump_bank_q;
  logic [47:0] phase1_operands;
  logic [39:0] dumps [3];
  logic [39:0] save_sum;
  logic [38:0] save_carry;

  // the low 14 bits only carry into the rounded part
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  // step valid bits
  always_ff @(posedge mac_clk) begin
    if (!core_rst_n) begin
      load_valid_q    <= 1'b0;
      product_valid_q <= 1'b0;
      sum_valid_q     <= 1'b0;
      dump_valid_q    <= 1'b0;
    end else begin
      load_valid_q    <= read_valid;
      product_valid_q <= load_valid_q;
      sum_valid_q     <= product_valid_q;
      dump_valid_q    <= sum_valid_q && (sum_index_q[2:0] == 3'd7);
    end
  end

  // step tags travelling with the operands
  always_ff @(posedge mac_clk) begin
    load_phase2_q    <= read_phase2;
    load_index_q     <= read_index;
    load_bank_q      <= read_bank;
    product_phase2_q <= load_phase2_q;
    product_index_q  <= load_index_q;
    product_bank_q   <= load_bank_q;
    sum_phase2_q     <= product_phase2_q;
    sum_index_q      <= product_index_q;
    sum_bank_q       <= product_bank_q;
    dump_phase2_q    <= sum_phase2_q;
    dump_odd_q       <= sum_index_q[3];
    dump_bank_q      <= sum_bank_q;
  end

  // phase 1 operands: stored state, even slice, odd slice
  assign phase1_operands = {ingress_word, state_word};

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    // lane 0 also carries the rounding half of the group sum
    localparam bit ROUNDING_LANE = (lane == 0);

    ibf_mac_lane u_lane (
      .clk          (mac_clk),
      .operand_load (load_valid_q),
      .operand      (load_phase2_q ? broadcast : phase1_operands[16 * lane +: 16]),
      .coefficient  (coefficients[16 * lane +: 16]),
      .product_load (product_valid_q),
      .accumulate   (sum_valid_q),
      .first        (sum_index_q[2:0] == 3'd0),
      .last         (sum_index_q[2:0] == 3'd7),
      .bias         (sum_phase2_q || ROUNDING_LANE),
      .result_load  (dump_valid_q && dump_phase2_q && !dump_odd_q),
      .dump         (dumps[lane]),
      .result       (results[16 * lane +: 16]),
      .held_result  (held_results[16 * lane +: 16])
    );
  end

  // add the three lane sums of phase 1 as carry-save, then one carry-propagate add
  assign save_sum   = dumps[0] ^ dumps[1] ^ dumps[2];
  assign save_carry = (dumps[0][38:0] & dumps[1][38:0]) | (dumps[0][38:0] & dumps[2][38:0]) | (dumps[1][38:0] & dumps[2][38:0]);
  assign total      = save_sum + {save_carry, 1'b0};

  // lane 0 carried the rounding half, so truncate and saturate
  ibf_saturate u_saturate (
    .value  (total[39:14]),
    .result (corrected_value)
  );

  assign corrected_write = dump_valid_q && !dump_phase2_q;
  assign corrected_odd   = dump_odd_q;
  assign corrected_bank  = dump_bank_q;

endmodule
