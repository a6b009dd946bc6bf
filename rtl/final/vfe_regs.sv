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
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,

  // Engine
  output logic        enable,
  output logic [11:0] ratio_threshold,
  output logic [21:0] energy_floor,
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
  logic        threshold_write;
  logic        floor_write;
  logic        reject_write;
  logic        reject;
  logic [31:0] reject_base;
  logic [31:0] vector_count;
  logic [31:0] tag_error_count;
  logic [31:0] last_vector;
  logic [31:0] reject_count;

  assign vector_taken = vec_valid && vec_ready;
  assign control_write = reg_access && reg_write && reg_address == REG_CONTROL;
  assign threshold_write = reg_access && reg_write && reg_address == REG_RATIO_THRESHOLD;
  assign floor_write = reg_access && reg_write && reg_address == REG_ENERGY_FLOOR;
  assign reject_write = reg_access && reg_write && reg_address == REG_REJECT_COUNT;

  // Control and counters
  // These registers have no asynchronous reset. An engine reset that reached
  // some of their bits before the bridge's handshake flip-flops could hand the
  // bridge a value that the register never held. They are cleared at clock
  // edges while core_settled is low instead, and at such an edge the bridge
  // acts on no access, so it reads them only whole.
  always_ff @(posedge clk_core) begin
    if (!core_settled) begin
      enable <= 1'b0;
      ratio_threshold <= '0;
      energy_floor <= '0;
      vector_moved <= 1'b0;
      vector_count <= '0;
      tag_error_count <= '0;
      last_vector <= '0;
    end else begin
      if (control_write) begin
        enable <= reg_write_data[0];
      end
      if (threshold_write) begin
        ratio_threshold <= reg_write_data[11:0];
      end
      if (floor_write) begin
        energy_floor <= reg_write_data[21:0];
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

  // Reject count
  // A flagged vector counts one cycle after its transfer, from last_vector. A
  // count in the cycle of a write adds one to the written value, and the count
  // stops at all ones.
  assign reject = vector_moved && (last_vector[28] || last_vector[29]);
  assign reject_base = reject_write ? reg_write_data : reject_count;

  always_ff @(posedge clk_core) begin
    if (!core_settled) begin
      reject_count <= '0;
    end else if (reject && reject_base != '1) begin
      reject_count <= reject_base + 32'd1;
    end else if (reject_write) begin
      reject_count <= reject_base;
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
      REG_RATIO_THRESHOLD: reg_read_data = 32'(ratio_threshold);
      REG_ENERGY_FLOOR: reg_read_data = 32'(energy_floor);
      REG_REJECT_COUNT: reg_read_data = reject_count;

      default: reg_read_data = '0;
    endcase
  end

endmodule
