// 256x64 single-port SRAM behind its own clock gate
// The macro's clock passes only in the cycles in which the SRAM is enabled,
// so a disabled cycle costs no clock energy in the macro. The enable is a
// register output, and the gate passes the edge at which the macro samples
// it, so every write and read happens in the same cycle as without the gate.
// The read data stays on the output until the next enabled edge. In scan
// shift the test enable opens the gate, as it opens every other gate.
module kt_sram_256x64 (
  input  logic clk,
  input  logic test_en,
  input  logic enable,
  input  logic write,
  input  logic [7:0] addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic sram_clk;

  kt_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_en),
    .gated_clk  (sram_clk)
  );

  fakeram_256x64 u_ram (
    .clk    (sram_clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
