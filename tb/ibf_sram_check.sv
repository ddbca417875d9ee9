// Kit SRAM pin timing check
`timescale 1ns/1ps

package ibf_sram_check_pkg;

  // stamp the root clock edges
  realtime core_rise_time = -1.0;
  realtime rf_rise_time   = -1.0;
  longint  core_rises     = 0;
  longint  rf_rises       = 0;

  // count over every checked port
  int ports       = 0;
  int armed_ports = 0;
  int open_ports  = 0;
  int violations  = 0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic string parent(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".")
        return path.substr(0, i - 1);
    return path;
  endfunction

  // Only the rf side of the two crossing buffers runs on rf_clk. A port
  // given the wrong root fails at its first clock edge with pin CLK.
  function automatic bit rf_rooted(string macro, string port);
    return (port == "A" && contains(macro, "u_ingress_buf.u_macro")) ||
           (port == "B" && contains(macro, "u_egress_buf.u_macro"));
  endfunction

  function automatic void port_done(bit armed, int port_violations);
    violations += port_violations;
    if (armed)
      armed_ports++;
    open_ports--;
    if (open_ports == 0)
      $display("SRAM CHECK: %0d ports, %0d armed, %0d violations", ports, armed_ports, violations);
  endfunction

endpackage

// Root clock edges, bound into ibf
module ibf_sram_check_roots (
  input logic core_clk,
  input logic rf_clk
);

  always @(posedge core_clk) begin
    ibf_sram_check_pkg::core_rise_time = $realtime;
    ibf_sram_check_pkg::core_rises++;
  end

  always @(posedge rf_clk) begin
    ibf_sram_check_pkg::rf_rise_time = $realtime;
    ibf_sram_check_pkg::rf_rises++;
  end

endmodule

// One port of a kit SRAM, bound into the macro
module ibf_sram_port_check #(
  parameter string PORT          = "A",
  parameter int    ADDRESS_WIDTH = 8,
  parameter int    DATA_WIDTH    = 32
) (
  input logic                     clk,
  input logic                     select,
  input logic                     write_enable,
  input logic                     read_enable,
  input logic [ADDRESS_WIDTH-1:0] address,
  input logic [DATA_WIDTH-1:0]    write_data,
  input logic [DATA_WIDTH-1:0]    write_mask
);

  localparam int CLOCK_PIN = 6;

  string   macro;
  bit      on_rf;
  bit      armed      = 1'b0;
  int      violations = 0;
  realtime clock_time = -1.0;
  realtime root_time  = -1.0;

  // hold the step's changes until an edge matches them
  logic [6:0] pending      = '0;
  realtime    pending_time = -1.0;

  // keep the pin values of the last change
  logic                     select_seen;
  logic                     write_enable_seen;
  logic                     read_enable_seen;
  logic [ADDRESS_WIDTH-1:0] address_seen;
  logic [DATA_WIDTH-1:0]    write_data_seen;
  logic [DATA_WIDTH-1:0]    write_mask_seen;

  function automatic string pin_name(int pin);
    case (pin)
      0:       return {PORT, "_MEN"};
      1:       return {PORT, "_WEN"};
      2:       return {PORT, "_REN"};
      3:       return {PORT, "_ADDR"};
      4:       return {PORT, "_DIN"};
      5:       return {PORT, "_BM"};
      default: return {PORT, "_CLK"};
    endcase
  endfunction

  // Report the step's unmatched changes once the step is over. The edge
  // that makes a change legal can be scheduled after it in the same step.
  function automatic void flush(bit at_end);
    if (pending == '0 || (!at_end && $realtime == pending_time))
      return;
    for (int pin = 0; pin <= CLOCK_PIN; pin++) begin
      if (pending[pin]) begin
        violations++;
        $error("SRAM VIOLATION %s port %s pin %s at %0.3f ns", macro, PORT, pin_name(pin), pending_time);
      end
    end
    pending = '0;
  endfunction

  function automatic void root_rise();
    flush(1'b0);
    if (!armed)
      armed = 1'b1;
    if (pending_time == $realtime)
      pending[CLOCK_PIN] = 1'b0;
    if (clk !== 1'b1 || clock_time == $realtime) begin
      root_time = $realtime;
      if (pending_time == $realtime)
        pending[CLOCK_PIN-1:0] = '0;
    end
  endfunction

  // register the port and pick its root
  initial begin
    macro = ibf_sram_check_pkg::parent($sformatf("%m"));
    on_rf = ibf_sram_check_pkg::rf_rooted(macro, PORT);
    ibf_sram_check_pkg::ports++;
    ibf_sram_check_pkg::open_ports++;
  end

  // follow the root clock
  always @(ibf_sram_check_pkg::core_rises)
    if (!on_rf)
      root_rise();

  always @(ibf_sram_check_pkg::rf_rises)
    if (on_rf)
      root_rise();

  // Check that the clock pin rises with its root, which guards the root pick.
  always @(posedge clk) begin
    realtime root_rise_time;
    flush(1'b0);
    clock_time = $realtime;
    if (pending_time == $realtime)
      pending[CLOCK_PIN-1:0] = '0;
    root_rise_time = on_rf ? ibf_sram_check_pkg::rf_rise_time : ibf_sram_check_pkg::core_rise_time;
    if (armed && root_rise_time != $realtime) begin
      pending[CLOCK_PIN] = 1'b1;
      pending_time       = $realtime;
    end
  end

  // Flag a change of the select, and of any other pin while the select is
  // high before or after it, unless this step has a legal edge.
  always @(select or write_enable or read_enable or address or write_data or write_mask) begin
    logic       selected;
    logic [6:0] moved;
    selected = select_seen !== 1'b0 || select !== 1'b0;
    moved    = '0;
    moved[0] = select !== select_seen;
    moved[1] = selected && write_enable !== write_enable_seen;
    moved[2] = selected && read_enable !== read_enable_seen;
    moved[3] = selected && address !== address_seen;
    moved[4] = selected && write_data !== write_data_seen;
    moved[5] = selected && write_mask !== write_mask_seen;

    select_seen       = select;
    write_enable_seen = write_enable;
    read_enable_seen  = read_enable;
    address_seen      = address;
    write_data_seen   = write_data;
    write_mask_seen   = write_mask;

    if (armed && moved != '0) begin
      flush(1'b0);
      if (clock_time != $realtime && root_time != $realtime) begin
        pending      |= moved;
        pending_time  = $realtime;
      end
    end
  end

  // A change in the step of $finish is left unjudged, because its edge may
  // not have run yet.
  final begin
    if (pending_time < $realtime)
      flush(1'b1);
    ibf_sram_check_pkg::port_done(armed, violations);
  end

endmodule

// bind the root stamps
bind ibf ibf_sram_check_roots u_sram_check_roots (
  .core_clk (core_clk),
  .rf_clk   (rf_clk)
);

// bind the coefficient SRAMs
bind RM_IHPSG13_1P_256x48_c2_bm_bist ibf_sram_port_check #(
  .PORT       ("A"),
  .DATA_WIDTH (48)
) u_sram_check_a (
  .clk          (A_CLK),
  .select       (A_MEN),
  .write_enable (A_WEN),
  .read_enable  (A_REN),
  .address      (A_ADDR),
  .write_data   (A_DIN),
  .write_mask   (A_BM)
);

// bind the crossing buffers
bind RM_IHPSG13_2P_256x32_c2_bm_bist ibf_sram_port_check #(
  .PORT       ("A"),
  .DATA_WIDTH (32)
) u_sram_check_a (
  .clk          (A_CLK),
  .select       (A_MEN),
  .write_enable (A_WEN),
  .read_enable  (A_REN),
  .address      (A_ADDR),
  .write_data   (A_DIN),
  .write_mask   (A_BM)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist ibf_sram_port_check #(
  .PORT       ("B"),
  .DATA_WIDTH (32)
) u_sram_check_b (
  .clk          (B_CLK),
  .select       (B_MEN),
  .write_enable (B_WEN),
  .read_enable  (B_REN),
  .address      (B_ADDR),
  .write_data   (B_DIN),
  .write_mask   (B_BM)
);

// bind the state SRAM
bind RM_IHPSG13_2P_256x16_c2_bm_bist ibf_sram_port_check #(
  .PORT       ("A"),
  .DATA_WIDTH (16)
) u_sram_check_a (
  .clk          (A_CLK),
  .select       (A_MEN),
  .write_enable (A_WEN),
  .read_enable  (A_REN),
  .address      (A_ADDR),
  .write_data   (A_DIN),
  .write_mask   (A_BM)
);

bind RM_IHPSG13_2P_256x16_c2_bm_bist ibf_sram_port_check #(
  .PORT       ("B"),
  .DATA_WIDTH (16)
) u_sram_check_b (
  .clk          (B_CLK),
  .select       (B_MEN),
  .write_enable (B_WEN),
  .read_enable  (B_REN),
  .address      (B_ADDR),
  .write_data   (B_DIN),
  .write_mask   (B_BM)
);
