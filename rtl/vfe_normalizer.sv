// Normalizer: turns a closed correlation map into rho values and finds its peak.
// For each lag we read P and Ew, form D = Ek * Ew on the shared multiplier, scale
// D into Dn, find the reciprocal square root R bit by bit in 17 cycles, then form
// (P * R) >>> (26 - m) on the same multiplier, clamp it and write it back over P.
// The read of the next lag is issued near the end of the current root so that a
// lag takes about 23 cycles, and the last lag hands the peak to the peak fit.
module vfe_normalizer
  import vfe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,

  input  logic                                 norm_start,
  input  logic                                 norm_half,
  input  logic [KERNEL_ENERGY_WIDTH-1:0]       norm_kernel_energy,
  input  logic                                 norm_error,
  output logic                                 norm_idle,

  output logic                                 norm_request,
  output logic                                 norm_write,
  output logic [8:0]                           norm_address,
  output logic signed [RHO_WIDTH-1:0]          norm_rho,
  input  logic                                 norm_grant,
  input  logic signed [MAP_PRODUCT_WIDTH-1:0]  read_product,
  input  logic [MAP_ENERGY_WIDTH-1:0]          read_energy,

  input  logic                                 fit_idle,
  output logic                                 fit_start,
  output logic                                 fit_half,
  output logic                                 fit_error,
  output logic signed [RHO_WIDTH-1:0]          peak_rho,
  output logic [4:0]                           peak_lateral,
  output logic [2:0]                           peak_axial,
  output logic [8:0]                           peak_address
);

  localparam int PRODUCT_WIDTH = MAP_PRODUCT_WIDTH + KERNEL_ENERGY_WIDTH;
  localparam int PARTIAL_ROWS = KERNEL_ENERGY_WIDTH + 1;
  localparam int ROOT_BITS = 17;
  localparam int SLACK_WIDTH = 41;
  localparam int CROSS_WIDTH = 40;
  localparam int NORM_WIDTH = 24;
  localparam int SHIFTED_WIDTH = 40;
  localparam logic signed [SHIFTED_WIDTH-1:0] RHO_ONE = 16384;

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    LAND,
    PRODUCT,
    SCALE,
    ROOT,
    LAUNCH,
    FINISH
  } state_t;

  state_t state;
  logic   gated_clk;

  logic [KERNEL_ENERGY_WIDTH-1:0]       kernel_energy;
  logic [8:0]                           front_address;
  logic [4:0]                           front_lateral;
  logic [2:0]                           front_axial;
  logic                                 front_last;
  logic signed [MAP_PRODUCT_WIDTH-1:0]  front_product;

  logic                                 read_flight_1;
  logic                                 read_flight_2;
  logic                                 read_landed;
  logic                                 early_window;
  logic                                 read_request;
  logic                                 read_grant;

  logic                                 launch_energy;
  logic                                 launch_rho;
  logic                                 multiply_valid_0;
  logic                                 multiply_valid_1;
  logic                                 multiply_valid_2;
  logic                                 multiply_valid_3;
  logic                                 multiply_rho_0;
  logic                                 multiply_rho_1;
  logic                                 multiply_rho_2;
  logic                                 multiply_rho_3;
  logic signed [MAP_PRODUCT_WIDTH-1:0]  multiplicand;
  logic [KERNEL_ENERGY_WIDTH-1:0]       multiplier;
  logic [PRODUCT_WIDTH-1:0]             tree_rows [6];
  logic [PRODUCT_WIDTH-1:0]             tree_sum;
  logic [PRODUCT_WIDTH-1:0]             tree_carry;
  logic [PRODUCT_WIDTH-1:0]             product;

  logic [PRODUCT_WIDTH-1:0]             level_0 [PARTIAL_ROWS];
  logic [PRODUCT_WIDTH-1:0]             level_1 [18];
  logic [PRODUCT_WIDTH-1:0]             level_2 [12];
  logic [PRODUCT_WIDTH-1:0]             level_3 [8];
  logic [PRODUCT_WIDTH-1:0]             level_4 [6];
  logic [PRODUCT_WIDTH-1:0]             level_5 [4];
  logic [PRODUCT_WIDTH-1:0]             level_6 [3];

  logic [24:0]                          pair_nonzero;
  logic [4:0]                           scale_next;
  logic [4:0]                           scale;
  logic                                 scale_zero;

  logic [NORM_WIDTH-1:0]                root_norm;
  logic [SLACK_WIDTH-1:0]               root_slack;
  logic [CROSS_WIDTH-1:0]               root_cross;
  logic [ROOT_BITS-1:0]                 root_value;
  logic [4:0]                           root_bit;
  logic [SLACK_WIDTH:0]                 root_difference;
  logic                                 root_accept;

  logic                                 back_busy;
  logic [8:0]                           back_address;
  logic [4:0]                           back_lateral;
  logic [2:0]                           back_axial;
  logic [4:0]                           back_shift;
  logic                                 back_zero;
  logic                                 shifted_valid;
  logic signed [SHIFTED_WIDTH-1:0]      shifted;
  logic                                 rho_valid;

  // Clock gate
  vfe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((state != IDLE) || norm_start),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  assign norm_idle = (state == IDLE) && fit_idle;

  // Lag sequence
  assign front_last = (front_lateral == 5'(LANES - 1)) && (front_axial == 3'(AXIAL_LAGS - 1));
  assign early_window = ((state == ROOT) && (root_bit <= 5'd1)) || (state == LAUNCH);

  // The early read must land after the product P * R has left front_product and
  // the multiplier, so it opens two cycles before LAUNCH. We only open it with the
  // back end idle, so that LAUNCH can never stall with a read in flight.
  assign read_request = (state == FETCH)
                     || (early_window && !back_busy && !front_last && !read_flight_1 && !read_flight_2);
  assign read_grant = norm_grant && !rho_valid;

  assign launch_energy = (state == LAND) && read_landed;
  assign launch_rho = (state == LAUNCH) && !back_busy;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (norm_start && norm_error) begin
            state <= FINISH;
          end else if (norm_start) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          if (read_grant) begin
            state <= LAND;
          end
        end
        LAND: begin
          if (read_landed) begin
            state <= PRODUCT;
          end
        end
        PRODUCT: begin
          if (multiply_valid_3 && !multiply_rho_3) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          state <= ROOT;
        end
        ROOT: begin
          if (root_bit == 5'd0) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          if (!back_busy) begin
            if (front_last) begin
              state <= FINISH;
            end else if (read_grant || read_flight_1 || read_flight_2) begin
              state <= LAND;
            end else begin
              state <= FETCH;
            end
          end
        end
        FINISH: begin
          if (!back_busy) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_flight_1 <= 1'b0;
      read_flight_2 <= 1'b0;
      read_landed <= 1'b0;
    end else begin
      read_flight_1 <= read_grant;
      read_flight_2 <= read_flight_1;
      read_landed <= read_flight_2;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (norm_start) begin
      kernel_energy <= norm_kernel_energy;
      fit_half <= norm_half;
      fit_error <= norm_error;
      front_address <= norm_half ? 9'(LAGS) : 9'd0;
      front_lateral <= '0;
      front_axial <= '0;
    end else if (launch_rho) begin
      front_address <= front_address + 9'd1;
      if (front_lateral == 5'(LANES - 1)) begin
        front_lateral <= '0;
        front_axial <= front_axial + 3'd1;
      end else begin
        front_lateral <= front_lateral + 5'd1;
      end
    end
    if (launch_energy) begin
      front_product <= read_product;
    end
  end

  // Shared multiplier, four stages
  // Each row holds one partial product with its sign bit inverted. The constant
  // row adds back 2^50 + 2^25, the sum of the sign corrections modulo 2^51.
  // The carry-save tree is split after its fourth level, because in one cycle
  // it missed setup by 0.97 ns at the slow corner on global-route parasitics
  // (run 30). Both tree stages load on every cycle, so they map to plain scan
  // flip-flops and not to the slower ones with an enable. The operands hold
  // still between launches and the valid bits say when a stage counts.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid_0 <= 1'b0;
      multiply_valid_1 <= 1'b0;
      multiply_valid_2 <= 1'b0;
      multiply_valid_3 <= 1'b0;
    end else begin
      multiply_valid_0 <= launch_energy || launch_rho;
      multiply_valid_1 <= multiply_valid_0;
      multiply_valid_2 <= multiply_valid_1;
      multiply_valid_3 <= multiply_valid_2;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (launch_energy || launch_rho) begin
      multiplicand <= launch_rho ? front_product : MAP_PRODUCT_WIDTH'(read_energy);
      multiplier <= launch_rho ? KERNEL_ENERGY_WIDTH'(root_value) : kernel_energy;
      multiply_rho_0 <= launch_rho;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 6; k++) begin
      tree_rows[k] <= level_4[k];
    end
    multiply_rho_1 <= multiply_rho_0;
    tree_sum <= compress_sum(level_6[0], level_6[1], level_6[2]);
    tree_carry <= compress_carry(level_6[0], level_6[1], level_6[2]);
    multiply_rho_2 <= multiply_rho_1;
  end

  always_ff @(posedge gated_clk) begin
    if (multiply_valid_2) begin
      product <= tree_sum + tree_carry;
      multiply_rho_3 <= multiply_rho_2;
    end
  end

  function automatic logic [PRODUCT_WIDTH-1:0] compress_sum(
    input logic [PRODUCT_WIDTH-1:0] x,
    input logic [PRODUCT_WIDTH-1:0] y,
    input logic [PRODUCT_WIDTH-1:0] z
  );
    return x ^ y ^ z;
  endfunction

  function automatic logic [PRODUCT_WIDTH-1:0] compress_carry(
    input logic [PRODUCT_WIDTH-1:0] x,
    input logic [PRODUCT_WIDTH-1:0] y,
    input logic [PRODUCT_WIDTH-1:0] z
  );
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Partial products
  always_comb begin
    for (int k = 0; k < KERNEL_ENERGY_WIDTH; k++) begin
      level_0[k] = PRODUCT_WIDTH'({~(multiplicand[MAP_PRODUCT_WIDTH-1] & multiplier[k]),
                                   multiplicand[MAP_PRODUCT_WIDTH-2:0] & {(MAP_PRODUCT_WIDTH-1){multiplier[k]}}}) << k;
    end
    level_0[PARTIAL_ROWS-1] = (PRODUCT_WIDTH'(1) << (PRODUCT_WIDTH - 1)) | (PRODUCT_WIDTH'(1) << (MAP_PRODUCT_WIDTH - 1));
  end

  // Carry-save tree, 26 rows down to 3
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      level_1[2*g] = compress_sum(level_0[3*g], level_0[3*g+1], level_0[3*g+2]);
      level_1[2*g+1] = compress_carry(level_0[3*g], level_0[3*g+1], level_0[3*g+2]);
    end
    level_1[16] = level_0[24];
    level_1[17] = level_0[25];
  end

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      level_2[2*g] = compress_sum(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
      level_2[2*g+1] = compress_carry(level_1[3*g], level_1[3*g+1], level_1[3*g+2]);
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level_3[2*g] = compress_sum(level_2[3*g], level_2[3*g+1], level_2[3*g+2]);
      level_3[2*g+1] = compress_carry(level_2[3*g], level_2[3*g+1], level_2[3*g+2]);
    end
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      level_4[2*g] = compress_sum(level_3[3*g], level_3[3*g+1], level_3[3*g+2]);
      level_4[2*g+1] = compress_carry(level_3[3*g], level_3[3*g+1], level_3[3*g+2]);
    end
    level_4[4] = level_3[6];
    level_4[5] = level_3[7];
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      level_5[2*g] = compress_sum(tree_rows[3*g], tree_rows[3*g+1], tree_rows[3*g+2]);
      level_5[2*g+1] = compress_carry(tree_rows[3*g], tree_rows[3*g+1], tree_rows[3*g+2]);
    end
  end

  always_comb begin
    level_6[0] = compress_sum(level_5[0], level_5[1], level_5[2]);
    level_6[1] = compress_carry(level_5[0], level_5[1], level_5[2]);
    level_6[2] = level_5[3];
  end

  // Scale of D
  // m counts the leading zero bit pairs of D in a 50-bit field, which equals
  // (49 - msb) >> 1.
  always_comb begin
    for (int k = 0; k < 24; k++) begin
      pair_nonzero[k] = |product[2*k +: 2];
    end
    pair_nonzero[24] = product[48];
  end

  always_comb begin
    scale_next = '0;
    for (int k = 0; k < 25; k++) begin
      if (pair_nonzero[k]) begin
        scale_next = 5'(24 - k);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if ((state == PRODUCT) && multiply_valid_3 && !multiply_rho_3) begin
      scale <= scale_next;
      scale_zero <= !(|pair_nonzero);
    end
  end

  // Reciprocal square root
  // We keep the slack (2^54 - X) / 4^b and the cross term 2Y / 2^b instead of X
  // and Y. Both scale by a fixed shift per bit, and the bit decisions are the
  // same as those of the plain recurrence for every Dn from 2^22 to 2^24 - 1.
  assign root_difference = (SLACK_WIDTH + 1)'(root_slack) - (SLACK_WIDTH + 1)'(root_cross)
                         - (SLACK_WIDTH + 1)'(root_norm);
  assign root_accept = !root_difference[SLACK_WIDTH];

  always_ff @(posedge gated_clk) begin
    if (state == SCALE) begin
      root_norm <= NORM_WIDTH'(({1'b0, product[2*NORM_WIDTH:0]} << {scale, 1'b0}) >> 26);
      root_slack <= SLACK_WIDTH'(1) << 22;
      root_cross <= '0;
      root_value <= '0;
      root_bit <= 5'(ROOT_BITS - 1);
    end else if (state == ROOT) begin
      root_slack <= (root_accept ? root_difference[SLACK_WIDTH-1:0] : root_slack) << 2;
      root_cross <= (root_accept ? root_cross + CROSS_WIDTH'({root_norm, 1'b0}) : root_cross) << 1;
      root_value <= {root_value[ROOT_BITS-2:0], root_accept};
      root_bit <= root_bit - 5'd1;
    end
  end

  // Back end: shift, clamp, write back
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      back_busy <= 1'b0;
      shifted_valid <= 1'b0;
      rho_valid <= 1'b0;
    end else begin
      if (launch_rho) begin
        back_busy <= 1'b1;
      end else if (rho_valid && norm_grant) begin
        back_busy <= 1'b0;
      end
      shifted_valid <= multiply_valid_3 && multiply_rho_3;
      if (shifted_valid) begin
        rho_valid <= 1'b1;
      end else if (norm_grant) begin
        rho_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (launch_rho) begin
      back_address <= front_address;
      back_lateral <= front_lateral;
      back_axial <= front_axial;
      back_shift <= 5'd26 - scale;
      back_zero <= scale_zero;
    end
    if (multiply_valid_3 && multiply_rho_3) begin
      shifted <= SHIFTED_WIDTH'($signed(product[SHIFTED_WIDTH+1:0]) >>> back_shift);
    end
    if (shifted_valid) begin
      if (back_zero) begin
        norm_rho <= '0;
      end else if (shifted > RHO_ONE) begin
        norm_rho <= RHO_WIDTH'(RHO_ONE);
      end else if (shifted < -RHO_ONE) begin
        norm_rho <= -RHO_WIDTH'(RHO_ONE);
      end else begin
        norm_rho <= shifted[RHO_WIDTH-1:0];
      end
    end
  end

  // Port requests
  assign norm_request = rho_valid || read_request;
  assign norm_write = rho_valid;
  assign norm_address = rho_valid ? back_address
                      : ((state == FETCH) ? front_address : front_address + 9'd1);

  // Peak tracker
  always_ff @(posedge gated_clk) begin
    if (norm_start) begin
      peak_rho <= {1'b1, {(RHO_WIDTH-1){1'b0}}};
    end else if (rho_valid && norm_grant && (norm_rho > peak_rho)) begin
      peak_rho <= norm_rho;
      peak_lateral <= back_lateral;
      peak_axial <= back_axial;
      peak_address <= back_address;
    end
  end

  assign fit_start = (state == FINISH) && !back_busy;

endmodule
