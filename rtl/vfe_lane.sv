// Correlator lane: one lateral lag, multiply-accumulate and one drain stage
module vfe_lane
  import vfe_pkg::*;
(
  input  logic                                 clk,
  input  logic [7:0]                           kernel_sample,
  input  logic [7:0]                           window_sample,
  input  logic                                 accumulate_load,
  input  logic                                 drain_load,
  input  logic                                 drain_shift,
  input  logic signed [LANE_PRODUCT_WIDTH-1:0] shift_product,
  input  logic [LANE_ENERGY_WIDTH-1:0]         shift_energy,
  output logic signed [LANE_PRODUCT_WIDTH-1:0] drain_product,
  output logic [LANE_ENERGY_WIDTH-1:0]         drain_energy
);

  logic signed [15:0]                   product;
  logic [14:0]                          square;
  logic signed [LANE_PRODUCT_WIDTH-1:0] product_sum;
  logic [LANE_ENERGY_WIDTH-1:0]         energy_sum;

  // Multiplier and squarer
  always_ff @(posedge clk) begin
    product <= $signed(kernel_sample) * $signed(window_sample);
    square <= 15'($signed(window_sample) * $signed(window_sample));
  end

  // Accumulators, loaded by the first product of a lag
  always_ff @(posedge clk) begin
    if (accumulate_load) begin
      product_sum <= LANE_PRODUCT_WIDTH'(product);
      energy_sum <= LANE_ENERGY_WIDTH'(square);
    end else begin
      product_sum <= product_sum + LANE_PRODUCT_WIDTH'(product);
      energy_sum <= energy_sum + LANE_ENERGY_WIDTH'(square);
    end
  end

  // Drain stage
  always_ff @(posedge clk) begin
    if (drain_load) begin
      drain_product <= product_sum;
      drain_energy <= energy_sum;
    end else if (drain_shift) begin
      drain_product <= shift_product;
      drain_energy <= shift_energy;
    end
  end

endmodule
