// One bit of the REVISION register, driven by a tie cell of the kit
// The bit's tie cell is kept through synthesis and layout, and a tie cell of
// the other value stands beside it with its output free, so that a later
// metal-only change flips the bit by moving its one connection from the one
// cell to the other (doc/specification.rst, Spare cells).
module kt_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  if (VALUE) begin : g_one
    TIEHIx1_ASAP7_75t_L u_tie (.H(value));
    // verilator lint_off PINCONNECTEMPTY
    TIELOx1_ASAP7_75t_L u_other (.L());
    // verilator lint_on PINCONNECTEMPTY
  end else begin : g_zero
    TIELOx1_ASAP7_75t_L u_tie (.L(value));
    // verilator lint_off PINCONNECTEMPTY
    TIEHIx1_ASAP7_75t_L u_other (.H());
    // verilator lint_on PINCONNECTEMPTY
  end

endmodule
