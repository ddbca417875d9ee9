// Bunch state store with valid bits

module ibf_state_store (
  input  logic        seq_clk,
  input  logic        core_rst_n,
  input  logic        state_read,
  input  logic [7:0]  state_read_address,
  input  logic        state_write,
  input  logic [7:0]  state_write_address,
  input  logic [15:0] state_write_data,
  output logic [15:0] state_word
);

  logic [31:0] valid_q;
  logic        lookup_valid_q;
  logic        word_valid_q;
  logic [15:0] capture_q;
  logic [15:0] read_data;

  // Port B read data is never used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] write_port_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // port A reads, port B writes
  ibf_sram_2p_256x16 u_state_sram (
    .a_clk          (seq_clk),
    .a_select       (state_read),
    .a_write_enable (1'b0),
    .a_read_enable  (state_read),
    .a_address      (state_read_address),
    .a_write_data   (16'd0),
    .a_write_mask   (16'd0),
    .a_read_data    (read_data),
    .b_clk          (seq_clk),
    .b_select       (state_write),
    .b_write_enable (state_write),
    .b_read_enable  (1'b0),
    .b_address      (state_write_address),
    .b_write_data   (state_write_data),
    .b_write_mask   (16'hFFFF),
    .b_read_data    (write_port_data)
  );

  // a bunch becomes valid with its first state write
  always_ff @(posedge seq_clk) begin
    if (!core_rst_n) begin
      valid_q <= 32'd0;
    end else if (state_write) begin
      valid_q[state_write_address[7:3]] <= 1'b1;
    end
  end

  // look the bunch up with the read and keep it beside the captured word
  always_ff @(posedge seq_clk) begin
    if (!core_rst_n) begin
      lookup_valid_q <= 1'b0;
      word_valid_q   <= 1'b0;
    end else begin
      if (state_read) begin
        lookup_valid_q <= valid_q[state_read_address[7:3]];
      end
      word_valid_q <= lookup_valid_q;
    end
  end

  // capture register at the macro pins
  always_ff @(posedge seq_clk) begin
    capture_q <= read_data;
  end

  // a bunch not written since reset reads as zero
  assign state_word = word_valid_q ? capture_q : 16'd0;

endmodule
