// Registers with a synchronous reset over an enable, as registers with an enable
// The reset joins the enable and selects the reset value at D, so that
// clockgate can put the register behind a gate whose enable includes the
// reset. Cell type names: $_SDFFE_ <clock> <reset> <reset value> <enable>_.
(* techmap_celltype = "$_SDFFE_PP0P_ $_SDFFE_PP0N_ $_SDFFE_PP1P_ $_SDFFE_PP1N_ $_SDFFE_PN0P_ $_SDFFE_PN0N_ $_SDFFE_PN1P_ $_SDFFE_PN1N_ $_SDFFE_NP0P_ $_SDFFE_NP0N_ $_SDFFE_NP1P_ $_SDFFE_NP1N_ $_SDFFE_NN0P_ $_SDFFE_NN0N_ $_SDFFE_NN1P_ $_SDFFE_NN1N_" *)
module reset_into_enable (C, R, E, D, Q);
  input C, R, E, D;
  output Q;
  parameter _TECHMAP_CELLTYPE_ = "";
  localparam CLOCK_RISING = _TECHMAP_CELLTYPE_[39:32] == "P";
  localparam RESET_HIGH = _TECHMAP_CELLTYPE_[31:24] == "P";
  localparam RESET_VALUE = _TECHMAP_CELLTYPE_[23:16] == "1";
  localparam ENABLE_HIGH = _TECHMAP_CELLTYPE_[15:8] == "P";
  wire reset = RESET_HIGH ? R : ~R;
  wire enable = (ENABLE_HIGH ? E : ~E) | reset;
  wire data = reset ? RESET_VALUE : D;
  generate
    if (CLOCK_RISING) begin : rising
      \$_DFFE_PP_ register (.C(C), .E(enable), .D(data), .Q(Q));
    end else begin : falling
      \$_DFFE_NP_ register (.C(C), .E(enable), .D(data), .Q(Q));
    end
  endgenerate
endmodule
