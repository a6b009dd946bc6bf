// Six macros (W0 to W5) hold the two window buffers. Each bank port follows the
// eight-cycle row period: the window row is read in slots 0 and 1, the kernel
// row in slot 2, and loader writes use slots 3 to 7. The phase input names the
// slot whose request is being loaded into the port registers.
module vfe_window_banks
  import vfe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [2:0]                 phase,
  input  logic                       fetch_valid,
  input  logic [6:0]                 window_group,
  input  logic [2:0]                 window_row_mod6,
  input  logic [1:0]                 window_row_div6,
  input  logic [6:0]                 kernel_group,
  input  logic [2:0]                 kernel_row_mod6,
  input  logic [1:0]                 kernel_row_div6,
  input  logic                       write_valid,
  input  logic [6:0]                 write_group,
  input  logic [2:0]                 write_rotate,
  input  logic [2:0]                 write_word,
  input  logic [1:0]                 write_byte,
  input  logic [31:0]                write_data,
  output logic [WINDOW_BANKS*32-1:0] bank_data
);

  // (bank - start) mod 6
  function automatic logic [2:0] distance(input int bank, input logic [2:0] start);
    logic [3:0] difference;
    difference = 4'(bank + WINDOW_BANKS) - {1'b0, start};
    return difference >= 4'(WINDOW_BANKS) ? 3'(difference - 4'(WINDOW_BANKS)) : difference[2:0];
  endfunction

  function automatic logic [1:0] row_div6(input logic [4:0] row);
    if (row >= 5'd18) begin
      return 2'd3;
    end else if (row >= 5'd12) begin
      return 2'd2;
    end else if (row >= 5'd6) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  for (genvar bank = 0; bank < WINDOW_BANKS; bank++) begin : u_window_bank
    logic [2:0]  window_slot;
    logic [2:0]  kernel_slot;
    logic [2:0]  write_index;
    logic [4:0]  write_row;
    logic [6:0]  read_group;
    logic [2:0]  read_slot;
    logic [1:0]  read_row;
    logic        next_select;
    logic        next_write;
    logic [8:0]  next_address;

    logic        select;
    logic        write;
    logic [3:0]  write_mask;
    logic [8:0]  address;
    logic [7:0]  sample;
    logic [31:0] read_data;
    logic [31:0] capture;

    assign window_slot = distance(bank, window_row_mod6);
    assign kernel_slot = distance(bank, kernel_row_mod6);
    assign write_index = distance(bank, write_rotate);
    assign write_row = {write_word, 2'b00} + {3'b000, write_index[1:0]};

    // Port request for the next slot
    always_comb begin
      read_group = phase == 3'd2 ? kernel_group : window_group;
      read_row = phase == 3'd2 ? kernel_row_div6 : window_row_div6;
      case (phase)
        3'd0: read_slot = window_slot;
        3'd1: read_slot = 3'(WINDOW_SLOTS - 1);
        default: read_slot = kernel_slot;
      endcase

      next_write = 1'b0;
      next_address = {read_group + 7'(read_slot), read_row};
      case (phase)
        3'd0: next_select = fetch_valid;
        3'd1: next_select = fetch_valid && window_row_mod6 == 3'(bank);
        3'd2: next_select = fetch_valid && kernel_slot >= 3'd2 && kernel_slot <= 3'd4;
        default: begin
          next_select = write_valid && write_index < 3'd4;
          next_write = 1'b1;
          next_address = {write_group, row_div6(write_row)};
        end
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select <= 1'b0;
        write <= 1'b0;
      end else begin
        select <= next_select;
        write <= next_write;
      end
    end

    always_ff @(posedge clk) begin
      address <= next_address;
      write_mask <= 4'b0001 << write_byte;
      sample <= write_data[8*write_index[1:0] +: 8];
    end

    // The input byte is copied to all four lanes and the mask picks lane (line mod 4).
    vfe_sram u_sram (
      .clk        (clk),
      .select     (select),
      .write      (write),
      .write_mask (write_mask),
      .address    (address),
      .write_data ({4{sample}}),
      .read_data  (read_data)
    );

    // Read data is valid only after the falling edge, so this register must
    // be placed beside the macro pins.
    always_ff @(posedge clk) begin
      capture <= read_data;
    end

    assign bank_data[bank*32 +: 32] = capture;
  end

endmodule
