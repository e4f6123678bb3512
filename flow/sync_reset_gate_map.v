(* techmap_celltype = "$_SDFFE_[NP][NP][01][NP]_" *)
module sync_reset_enable_flop (
  input  C,
  input  R,
  input  E,
  input  D,
  output Q
);
  parameter _TECHMAP_CELLTYPE_ = "";

  // Polarities and reset value, from the cell type ($_SDFFE_ clock, reset, value, enable)
  localparam [0:0] CLOCK_POLARITY = _TECHMAP_CELLTYPE_[39:32] == "P";
  localparam [0:0] RESET_POLARITY = _TECHMAP_CELLTYPE_[31:24] == "P";
  localparam [0:0] RESET_VALUE = _TECHMAP_CELLTYPE_[23:16] == "1";
  localparam [0:0] ENABLE_POLARITY = _TECHMAP_CELLTYPE_[15:8] == "P";

  wire reset_active = R == RESET_POLARITY;
  wire enable_active = E == ENABLE_POLARITY;

  \$sdffce #(
    .WIDTH(1),
    .CLK_POLARITY(CLOCK_POLARITY),
    .SRST_POLARITY(RESET_POLARITY),
    .SRST_VALUE(RESET_VALUE),
    .EN_POLARITY(1'b1)
  ) _TECHMAP_REPLACE_ (
    .CLK(C),
    .SRST(R),
    .EN(enable_active | reset_active),
    .D(D),
    .Q(Q)
  );
endmodule
