// Twenty lanes each own one lateral lag and take one product and one window
// energy per cycle. When a lag ends, every lane sum moves at once into the drain
// registers, which form a chain that hands one sum per accepted transfer to the
// ensemble, lane 0 first, while the lanes go on with the next lag.
module vfe_correlator
  import vfe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 array_clk,
  input  logic                                 rst_n,
  input  logic [LANES*8-1:0]                   lane_kernel,
  input  logic [LANES*8-1:0]                   lane_window,
  input  logic                                 lag_start,
  input  logic                                 lag_done,
  input  logic [7:0]                           lag_base,
  input  logic                                 lag_half,
  input  logic                                 lag_use,
  input  logic                                 lag_first,
  input  logic                                 lag_final,
  input  logic                                 drain_ready,
  output logic                                 drain_valid,
  output logic [7:0]                           drain_address,
  output logic                                 drain_half,
  output logic                                 drain_use,
  output logic                                 drain_first,
  output logic signed [LANE_PRODUCT_WIDTH-1:0] drain_product,
  output logic [LANE_ENERGY_WIDTH-1:0]         drain_energy,
  output logic                                 vector_drained
);

  localparam int GROUP_LANES = 5;
  localparam int GROUPS = LANES / GROUP_LANES;

  logic                                 transfer;
  logic                                 dump;
  logic signed [LANE_PRODUCT_WIDTH-1:0] chain_product [LANES+1];
  logic [LANE_ENERGY_WIDTH-1:0]         chain_energy [LANES+1];

  assign transfer = drain_valid && drain_ready;

  // Every group of five lanes gets its own copy of the lag strobes. The keep
  // attribute stops synthesis from merging the copies back into one.
  for (genvar group = 0; group < GROUPS; group++) begin : lane_group
    logic accumulate_load;
    logic drain_load;

    (* keep *) always_ff @(posedge array_clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulate_load <= 1'b0;
        drain_load <= 1'b0;
      end else begin
        accumulate_load <= lag_start;
        drain_load <= lag_done;
      end
    end

    for (genvar lane = GROUP_LANES * group; lane < GROUP_LANES * (group + 1); lane++) begin : lanes
      vfe_lane u_lane (
        .clk             (array_clk),
        .kernel_sample   (lane_kernel[8*lane +: 8]),
        .window_sample   (lane_window[8*lane +: 8]),
        .accumulate_load (accumulate_load),
        .drain_load      (drain_load),
        .drain_shift     (transfer),
        .shift_product   (chain_product[lane+1]),
        .shift_energy    (chain_energy[lane+1]),
        .drain_product   (chain_product[lane]),
        .drain_energy    (chain_energy[lane])
      );
    end
  end

  assign chain_product[LANES] = '0;
  assign chain_energy[LANES] = '0;
  assign drain_product = chain_product[0];
  assign drain_energy = chain_energy[0];
  assign dump = lane_group[0].drain_load;

  // Drain head
  logic [4:0] drain_lane;
  logic       drain_final;

  always_ff @(posedge array_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_lane <= '0;
      drain_address <= '0;
      drain_half <= 1'b0;
      drain_use <= 1'b0;
      drain_first <= 1'b0;
      drain_final <= 1'b0;
    end else if (dump) begin
      drain_valid <= 1'b1;
      drain_lane <= '0;
      drain_address <= lag_base;
      drain_half <= lag_half;
      drain_use <= lag_use;
      drain_first <= lag_first;
      drain_final <= lag_final;
    end else if (transfer) begin
      drain_lane <= drain_lane + 5'd1;
      drain_address <= drain_address + 8'd1;
      if (drain_lane == 5'(LANES - 1)) begin
        drain_valid <= 1'b0;
      end
    end
  end

  // This flag runs on the free clock because the array clock stops right after the last transfer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_drained <= 1'b0;
    end else begin
      vector_drained <= transfer && drain_final && drain_lane == 5'(LANES - 1);
    end
  end

`ifndef SYNTHESIS
  // The next lag dump must find the chain empty, else sums are lost
  drain_overrun : assert property (@(posedge array_clk) !(dump && drain_valid));
`endif

endmodule
