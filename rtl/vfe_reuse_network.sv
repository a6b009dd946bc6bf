// Captured bank words pass one 6:1 crossbar into the row and kernel registers,
// and the row moves on into the lane shadow register. At the start of each row
// period the shadow is copied into the shift chain, which moves the row one
// lane down every cycle, while the kernel row is broadcast one sample a cycle.
module vfe_reuse_network
  import vfe_pkg::*;
(
  input  logic                       clk,
  input  logic [2:0]                 phase,
  input  logic [2:0]                 window_row_mod6,
  input  logic [2:0]                 kernel_row_mod6,
  input  logic [WINDOW_BANKS*32-1:0] bank_data,
  output logic [LANES*8-1:0]         lane_window,
  output logic [LANES*8-1:0]         lane_kernel
);

  localparam int ROW_SAMPLES = LINES;
  localparam int LOW_SAMPLES = 4 * WINDOW_BANKS;
  localparam int GROUP_LANES = 5;
  localparam int GROUPS = LANES / GROUP_LANES;

  logic [WINDOW_BANKS-1:0]       bank_select;
  logic [31:0]                   crossbar [WINDOW_BANKS];
  logic [LOW_SAMPLES*8-1:0]      row_low;
  logic [(ROW_SAMPLES-LOW_SAMPLES)*8-1:0] row_high;
  logic [KERNEL_COLUMNS*8-1:0]   kernel_row;
  logic [ROW_SAMPLES*8-1:0]      shadow;
  logic [ROW_SAMPLES*8-1:0]      chain;
  logic [KERNEL_COLUMNS*8-1:0]   kernel_shift;

  // Crossbar select, one-hot on row mod 6. It switches to the kernel row for
  // the one cycle in which the kernel words sit in the capture registers.
  always_ff @(posedge clk) begin
    bank_select <= WINDOW_BANKS'(1) << (phase == 3'd4 ? kernel_row_mod6 : window_row_mod6);
  end

  // Crossbar, slot q from bank (q + row) mod 6
  always_comb begin
    for (int slot = 0; slot < WINDOW_BANKS; slot++) begin
      crossbar[slot] = '0;
      for (int bank = 0; bank < WINDOW_BANKS; bank++) begin
        crossbar[slot] = crossbar[slot]
                       | ({32{bank_select[(bank - slot + WINDOW_BANKS) % WINDOW_BANKS]}} & bank_data[32*bank +: 32]);
      end
    end
  end

  // Row and kernel registers
  always_ff @(posedge clk) begin
    if (phase == 3'd3) begin
      for (int slot = 0; slot < WINDOW_BANKS; slot++) begin
        row_low[32*slot +: 32] <= crossbar[slot];
      end
    end

    // Slot 6 comes from bank (row mod 6), the bank of slot 0, so it reuses that crossbar word a cycle later.
    if (phase == 3'd4) begin
      row_high <= crossbar[0][$bits(row_high)-1:0];
    end

    // Kernel lines 10 to 17 are bytes 2 and 3 of slot 2, all of slot 3 and bytes 0 and 1 of slot 4.
    if (phase == 3'd5) begin
      kernel_row <= {crossbar[4][15:0], crossbar[3], crossbar[2][31:16]};
      shadow <= {row_high, row_low};
    end
  end

  // Shift chain and kernel broadcast
  always_ff @(posedge clk) begin
    if (phase == 3'd7) begin
      chain <= shadow;
    end else begin
      chain <= chain >> 8;
    end

    if (phase == 3'd6) begin
      kernel_shift <= kernel_row;
    end else begin
      kernel_shift <= kernel_shift >> 8;
    end
  end

  assign lane_window = chain[LANES*8-1:0];

  // Every group of five lanes gets its own broadcast register to split the
  // fan-out. The keep attribute stops synthesis from merging the copies.
  for (genvar group = 0; group < GROUPS; group++) begin : broadcast
    logic [7:0] sample;

    (* keep *) always_ff @(posedge clk) begin
      sample <= kernel_shift[7:0];
    end

    assign lane_kernel[8*GROUP_LANES*group +: 8*GROUP_LANES] = {GROUP_LANES{sample}};
  end

endmodule
