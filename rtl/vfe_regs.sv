// Register file of the host window, on clk_core
module vfe_regs
  import vfe_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_settled,

  // Access from the bridge
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [9:0]  reg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_read_data,

  // Engine
  output logic        enable,
  input  logic        loader_out_of_step,
  input  logic        correlator_busy,
  input  logic        normalizer_busy,
  input  logic        tag_error,
  input  logic        vec_valid,
  input  logic        vec_ready,
  input  logic [31:0] vec_data
);

  localparam logic [31:0] CAPABILITY = {16'd0, 8'(REVISION), 8'(LANES)};

  logic        vector_taken;
  logic        vector_moved;
  logic        control_write;
  logic [31:0] vector_count;
  logic [31:0] tag_error_count;
  logic [31:0] last_vector;

  assign vector_taken = vec_valid && vec_ready;
  assign control_write = reg_access && reg_write && reg_address == REG_CONTROL;

  // Control and counters
  // These registers have no asynchronous reset. An engine reset that reached
  // some of their bits before the bridge's handshake flip-flops could hand the
  // bridge a value that the register never held. They are cleared at clock
  // edges while core_settled is low instead, and at such an edge the bridge
  // acts on no access, so it reads them only whole.
  always_ff @(posedge clk_core) begin
    if (!core_settled) begin
      enable <= 1'b0;
      vector_moved <= 1'b0;
      vector_count <= '0;
      tag_error_count <= '0;
      last_vector <= '0;
    end else begin
      if (control_write) begin
        enable <= reg_write_data[0];
      end

      // vec_ready has little time left inside the block, so it only drives
      // enables here. The count follows one cycle after the transfer.
      vector_moved <= vector_taken;
      if (vector_taken) begin
        last_vector <= vec_data;
      end

      if (vector_moved) begin
        vector_count <= vector_count + 32'd1;
      end

      if (tag_error) begin
        tag_error_count <= tag_error_count + 32'd1;
      end
    end
  end

  // Read mux
  always_comb begin
    case (reg_address)
      REG_CAPABILITY: reg_read_data = CAPABILITY;
      REG_CONTROL: reg_read_data = {31'd0, enable};
      REG_STATUS: reg_read_data = {28'd0, vec_valid, normalizer_busy, correlator_busy, loader_out_of_step};
      REG_VECTOR_COUNT: reg_read_data = vector_count;
      REG_TAG_ERROR_COUNT: reg_read_data = tag_error_count;
      REG_LAST_VECTOR: reg_read_data = last_vector;

      // Reserved for the final revision
      REG_RATIO_THRESHOLD: reg_read_data = '0;
      REG_ENERGY_FLOOR: reg_read_data = '0;
      REG_REJECT_COUNT: reg_read_data = '0;

      default: reg_read_data = '0;
    endcase
  end

endmodule
