// Coefficient store: four SRAMs with array and APB access

module ibf_coef_store (
  input  logic         coef_clk,
  input  logic         core_rst_n,

  // array reads from the sequencer
  input  logic         coef_read,
  input  logic [7:0]   coef_read_address,
  output logic [191:0] coefficients,
  output logic         coef_hold,

  // APB access from the register file
  input  logic         coef_request,
  input  logic         coef_write,
  input  logic [10:0]  coef_address,
  input  logic [31:0]  coef_wdata,
  input  logic [3:0]   coef_strobe,
  output logic         coef_done,
  output logic [31:0]  coef_rdata,
  output logic         coef_busy
);

  logic         grant;
  logic         apb_writing;
  logic         busy_q;
  logic [1:0]   access_step_q;
  logic         done_q;
  logic [31:0]  rdata_q;
  logic [8:0]   wait_count_q;
  logic         hold_q;
  logic [3:0]   apb_select;
  logic [3:0]   select;
  logic [3:0]   write_enable;
  logic [3:0]   read_enable;
  logic [7:0]   address;
  logic [47:0]  write_data;
  logic [47:0]  write_mask;
  logic [47:0]  read_data [4];
  logic [47:0]  capture_q [4];
  logic [47:0]  accessed_word;
  logic         access_done;

  // APB takes any cycle in which the array does not read
  assign grant = coef_request && !busy_q && !coef_read;

  for (genvar sram = 0; sram < 4; sram++) begin : g_select
    assign apb_select[sram]   = grant && (coef_address[10:9] == sram);
    assign select[sram]       = coef_read || apb_select[sram];
    assign write_enable[sram] = apb_select[sram] && coef_write;
    assign read_enable[sram]  = coef_read || (apb_select[sram] && !coef_write);
  end

  assign address = coef_read ? coef_read_address : coef_address[8:1];

  // Half 0 is bits 31:0, half 1 is bits 47:32 from the low data half. The
  // byte strobes become the bit mask, so a partial write needs no read.
  // Data and mask are held at zero unless a write request is pending,
  // because the APB hold registers change on pclk while the array reads.
  assign apb_writing = coef_request && coef_write;
  assign write_data  = apb_writing ? {coef_wdata[15:0], coef_wdata} : 48'd0;
  assign write_mask  = !apb_writing  ? 48'd0
                     : coef_address[0] ? {{8{coef_strobe[1]}}, {8{coef_strobe[0]}}, 32'd0}
                                       : {16'd0, {8{coef_strobe[3]}}, {8{coef_strobe[2]}}, {8{coef_strobe[1]}}, {8{coef_strobe[0]}}};

  ibf_sram_1p_256x48 u_coef_sram0 (
    .clk          (coef_clk),
    .select       (select[0]),
    .write_enable (write_enable[0]),
    .read_enable  (read_enable[0]),
    .address      (address),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_data    (read_data[0])
  );

  ibf_sram_1p_256x48 u_coef_sram1 (
    .clk          (coef_clk),
    .select       (select[1]),
    .write_enable (write_enable[1]),
    .read_enable  (read_enable[1]),
    .address      (address),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_data    (read_data[1])
  );

  ibf_sram_1p_256x48 u_coef_sram2 (
    .clk          (coef_clk),
    .select       (select[2]),
    .write_enable (write_enable[2]),
    .read_enable  (read_enable[2]),
    .address      (address),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_data    (read_data[2])
  );

  ibf_sram_1p_256x48 u_coef_sram3 (
    .clk          (coef_clk),
    .select       (select[3]),
    .write_enable (write_enable[3]),
    .read_enable  (read_enable[3]),
    .address      (address),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_data    (read_data[3])
  );

  // capture registers at the macro pins
  always_ff @(posedge coef_clk) begin
    for (int sram = 0; sram < 4; sram++) begin
      capture_q[sram] <= read_data[sram];
    end
  end

  assign coefficients = {capture_q[3], capture_q[2], capture_q[1], capture_q[0]};

  // A write is done one edge after the grant, a read two edges after, once
  // its word is in the capture register. Busy holds through the done cycle
  // because the request falls only after the register file has seen it.
  assign access_done = coef_write ? (access_step_q == 2'd1) : (access_step_q == 2'd2);

  always_ff @(posedge coef_clk) begin
    if (!core_rst_n) begin
      busy_q        <= 1'b0;
      access_step_q <= 2'd0;
      done_q        <= 1'b0;
    end else begin
      done_q <= busy_q && access_done;
      if (grant) begin
        busy_q        <= 1'b1;
        access_step_q <= 2'd1;
      end else if (done_q) begin
        busy_q        <= 1'b0;
        access_step_q <= 2'd0;
      end else if (busy_q) begin
        access_step_q <= access_step_q + 2'd1;
      end
    end
  end

  // read data from the addressed half
  assign accessed_word = capture_q[coef_address[10:9]];

  always_ff @(posedge coef_clk) begin
    if (busy_q && access_done && !coef_write) begin
      rdata_q <= coef_address[0] ? {16'd0, accessed_word[47:32]} : accessed_word[31:0];
    end
  end

  // After 512 cycles of waiting the sequencer leaves one cycle free.
  always_ff @(posedge coef_clk) begin
    if (!core_rst_n) begin
      wait_count_q <= 9'd0;
      hold_q       <= 1'b0;
    end else if (!coef_request || grant) begin
      wait_count_q <= 9'd0;
      hold_q       <= 1'b0;
    end else if (!busy_q && !hold_q) begin
      wait_count_q <= wait_count_q + 9'd1;
      hold_q       <= (wait_count_q == 9'd511);
    end
  end

  assign coef_done  = done_q;
  assign coef_rdata = rdata_q;
  assign coef_busy  = busy_q;
  assign coef_hold  = hold_q;

endmodule
