// Multiply-accumulate array with broadcast banks

module ibf_mac_array (
  input  logic         mac_clk,
  input  logic         core_rst_n,
  input  logic         step_valid,
  input  logic         step_phase2,
  input  logic [3:0]   step_index,
  input  logic         step_bank,
  input  logic [31:0]  ingress_word,
  input  logic [15:0]  state_word,
  input  logic [191:0] coefficients,
  input  logic         drain_load,
  input  logic [2:0]   drain_select,
  output logic [31:0]  egress_data,
  output logic [15:0]  state_write_data
);

  logic         read_valid_q;
  logic         read_phase2_q;
  logic [3:0]   read_index_q;
  logic         read_bank_q;
  logic [2:0]   corrected_index;
  logic [15:0]  broadcast_q;
  logic [15:0]  bank_q [2][8];
  logic [3:0]   corrected_write;
  logic [3:0]   corrected_odd;
  logic [3:0]   corrected_bank;
  logic [15:0]  corrected_value [4];
  logic [191:0] results;
  logic [191:0] held_results;
  logic [15:0]  result [12];
  logic [15:0]  held_result [12];
  logic [3:0]   kick_lane;
  logic [3:0]   state_lane;
  logic [31:0]  egress_data_q;
  logic [15:0]  state_write_data_q;

  // step in the SRAM read cycle
  always_ff @(posedge mac_clk) begin
    if (!core_rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= step_valid;
    end
  end

  always_ff @(posedge mac_clk) begin
    read_phase2_q <= step_phase2;
    read_index_q  <= step_index;
    read_bank_q   <= step_bank;
  end

  // phase 2 takes the even corrected states first: 0 2 4 6 1 3 5 7
  assign corrected_index = {read_index_q[1:0], read_index_q[2]};

  // broadcast register at the banks
  always_ff @(posedge mac_clk) begin
    if (read_valid_q && read_phase2_q) begin
      broadcast_q <= bank_q[read_bank_q][corrected_index];
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_group
    ibf_lane_group u_group (
      .mac_clk         (mac_clk),
      .core_rst_n      (core_rst_n),
      .read_valid      (read_valid_q),
      .read_phase2     (read_phase2_q),
      .read_index      (read_index_q),
      .read_bank       (read_bank_q),
      .state_word      (state_word),
      .ingress_word    (ingress_word),
      .broadcast       (broadcast_q),
      .coefficients    (coefficients[48 * group +: 48]),
      .corrected_write (corrected_write[group]),
      .corrected_odd   (corrected_odd[group]),
      .corrected_bank  (corrected_bank[group]),
      .corrected_value (corrected_value[group]),
      .results         (results[48 * group +: 48]),
      .held_results    (held_results[48 * group +: 48])
    );
  end

  // group g writes corrected states 2g and 2g+1 of the bunch's bank
  always_ff @(posedge mac_clk) begin
    for (int group = 0; group < 4; group++) begin
      if (corrected_write[group]) begin
        bank_q[corrected_bank[group]][2 * group + int'(corrected_odd[group])] <= corrected_value[group];
      end
    end
  end

  // phase 2 outputs by lane
  always_comb begin
    for (int lane = 0; lane < 12; lane++) begin
      result[lane]      = results[16 * lane +: 16];
      held_result[lane] = held_results[16 * lane +: 16];
    end
  end

  // Kick word w is {u[2w+1], u[2w]} from lane w, and state word k comes from
  // lane 8 + k/2. The odd outputs are read straight from the dump registers.
  // A following phase dumps no earlier than the edge of the last load here,
  // so they hold long enough.
  assign kick_lane  = {1'b0, drain_select};
  assign state_lane = 4'd8 + {2'd0, drain_select[2:1]};

  always_ff @(posedge mac_clk) begin
    if (drain_load) begin
      egress_data_q      <= {result[kick_lane], held_result[kick_lane]};
      state_write_data_q <= drain_select[0] ? result[state_lane] : held_result[state_lane];
    end
  end

  assign egress_data      = egress_data_q;
  assign state_write_data = state_write_data_q;

endmodule
