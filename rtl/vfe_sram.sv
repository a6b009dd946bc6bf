// Window and map bank: one 512x32 macro on its read-write port
module vfe_sram (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [3:0]  write_mask,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Read data is valid from shortly after the falling edge until just after the
  // next rising edge, so the caller captures it in a register beside the pins.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~select),
    .web0   (~write),
    .wmask0 (write_mask),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
