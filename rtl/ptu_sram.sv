module ptu_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic macro_csb0;
  logic macro_web0;
  logic macro_csb1;

  // Both ports are held idle while scan_en is high, because the selects and
  // the write enable come from scan flops and would otherwise read and write
  // the macro at random during shift.
  assign macro_csb0 = csb0 | scan_en;
  assign macro_web0 = web0 | scan_en;
  assign macro_csb1 = csb1 | scan_en;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (macro_csb0),
    .web0   (macro_web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (macro_csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
