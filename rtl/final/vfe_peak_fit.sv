// Peak fit: subpixel offsets around the peak of a normalized map, and the vector word.
// For each axis with the peak off the grid edge we read the two neighbour rho
// values from P0 and divide |num| * 64 by den with a restoring divider, one
// quotient bit per cycle. The same divider then forms the peak ratio 256c / s,
// and its comparison with the sampled threshold sets the ratio flag of the
// quality code. The word then waits in the result register for the output
// register. The module also keeps half_busy for both map halves.
module vfe_peak_fit
  import vfe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,

  input  logic                                 map_close,
  input  logic                                 map_half,

  input  logic                                 fit_start,
  input  logic                                 fit_half,
  input  logic                                 fit_error,
  input  logic [PAIR_COUNT_WIDTH-1:0]          fit_pair_count,
  input  logic [RATIO_WIDTH-1:0]               fit_ratio_threshold,
  input  logic signed [RHO_WIDTH-1:0]          peak_rho,
  input  logic [4:0]                           peak_lateral,
  input  logic [2:0]                           peak_axial,
  input  logic [8:0]                           peak_address,
  input  logic signed [RHO_WIDTH-1:0]          second_rho,
  output logic                                 fit_idle,

  output logic                                 fit_request,
  output logic [8:0]                           fit_address,
  input  logic                                 fit_grant,
  input  logic signed [RHO_WIDTH-1:0]          read_rho,

  input  logic                                 result_ready,
  output logic                                 result_valid,
  output logic [31:0]                          result_data,
  output logic [1:0]                           half_busy,
  output logic                                 normalizer_busy
);

  typedef enum logic [2:0] {
    IDLE,
    AXIS,
    REQUEST,
    LAND,
    SETUP,
    DIVIDE,
    RATIO,
    DONE
  } state_t;

  state_t state;
  logic   gated_clk;

  logic                        axis;
  logic                        side;
  logic                        axis_inside;
  logic [8:0]                  neighbour_step;
  logic                        read_flight_1;
  logic                        read_flight_2;
  logic                        read_landed;

  logic signed [RHO_WIDTH-1:0] left;
  logic signed [RHO_WIDTH-1:0] right;
  logic signed [RHO_WIDTH:0]   numerator;
  logic signed [RHO_WIDTH+2:0] curvature;

  logic                        negative;
  logic [22:0]                 remainder;
  logic [26:0]                 divisor;
  // Bits 26:23 are never needed, since a kept remainder fits 23 bits and bit 27 gives the sign
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]                 difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                        quotient_bit;
  logic [12:0]                 quotient;
  logic [12:0]                 quotient_final;
  logic [3:0]                  divide_count;
  logic signed [7:0]           offset;
  logic signed [7:0]           lateral_offset;
  logic signed [7:0]           axial_offset;

  logic                        ratio_step;
  logic                        peak_positive;
  logic                        second_positive;
  logic [RATIO_WIDTH-1:0]      ratio;
  logic                        ratio_low;

  logic [11:0]                 lateral_field;
  logic [11:0]                 axial_field;
  logic [3:0]                  quality;
  logic                        no_pair;
  logic [3:0]                  code;
  logic                        result_load;
  logic                        result_half;

  // Clock gate
  vfe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((state != IDLE) || fit_start),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  assign fit_idle = (state == IDLE);

  // Neighbour reads
  assign axis_inside = axis ? ((peak_axial >= 3'd1) && (peak_axial <= 3'(AXIAL_LAGS - 2)))
                            : ((peak_lateral >= 5'd1) && (peak_lateral <= 5'(LANES - 2)));
  assign neighbour_step = axis ? 9'(LANES) : 9'd1;
  assign fit_request = (state == REQUEST);
  assign fit_address = side ? peak_address + neighbour_step : peak_address - neighbour_step;

  // Parabola terms
  assign numerator = right - left;
  assign curvature = ((RHO_WIDTH+3)'(peak_rho) <<< 1) - (RHO_WIDTH+3)'(left) - (RHO_WIDTH+3)'(right);

  // Divider step
  assign difference = {5'b0, remainder} - {1'b0, divisor};
  assign quotient_bit = !difference[27];
  assign quotient_final = {quotient[11:0], quotient_bit};
  assign offset = negative ? -$signed({1'b0, quotient_final[6:0]}) : $signed({1'b0, quotient_final[6:0]});

  // Peak ratio, limited to 4095 by quotient bit 12
  assign peak_positive = !peak_rho[RHO_WIDTH-1] && (peak_rho != '0);
  assign second_positive = !second_rho[RHO_WIDTH-1] && (second_rho != '0);
  assign ratio = quotient[12] ? '1 : quotient[RATIO_WIDTH-1:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (fit_start && (fit_error || fit_pair_count == '0)) begin
            state <= DONE;
          end else if (fit_start) begin
            state <= AXIS;
          end
        end
        AXIS: begin
          if (axis_inside) begin
            state <= REQUEST;
          end else if (axis) begin
            state <= RATIO;
          end
        end
        REQUEST: begin
          if (fit_grant) begin
            state <= LAND;
          end
        end
        LAND: begin
          if (read_landed && side) begin
            state <= SETUP;
          end else if (read_landed) begin
            state <= REQUEST;
          end
        end
        SETUP: begin
          if (curvature != '0) begin
            state <= DIVIDE;
          end else if (axis) begin
            state <= RATIO;
          end else begin
            state <= AXIS;
          end
        end
        DIVIDE: begin
          if ((divide_count == 4'd0) && axis) begin
            state <= RATIO;
          end else if (divide_count == 4'd0) begin
            state <= AXIS;
          end
        end
        RATIO: begin
          if (!ratio_step && peak_positive && second_positive) begin
            state <= DIVIDE;
          end else begin
            state <= DONE;
          end
        end
        DONE: begin
          if (!result_valid) begin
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
      read_flight_1 <= fit_request && fit_grant;
      read_flight_2 <= read_flight_1;
      read_landed <= read_flight_2;
    end
  end

  // Axis and side
  always_ff @(posedge gated_clk) begin
    if (fit_start) begin
      axis <= 1'b0;
    end else if (((state == AXIS) && !axis_inside)
              || ((state == SETUP) && (curvature == '0))
              || ((state == DIVIDE) && (divide_count == 4'd0))) begin
      axis <= 1'b1;
    end
    if (fit_start) begin
      ratio_step <= 1'b0;
    end else if (state == RATIO) begin
      ratio_step <= 1'b1;
    end
    if (state == AXIS) begin
      side <= 1'b0;
    end else if ((state == LAND) && read_landed) begin
      side <= 1'b1;
    end
    if ((state == LAND) && read_landed) begin
      if (side) begin
        right <= read_rho;
      end else begin
        left <= read_rho;
      end
    end
  end

  // Restoring divider
  always_ff @(posedge gated_clk) begin
    if (state == SETUP) begin
      negative <= numerator[RHO_WIDTH];
      remainder <= {1'b0, (numerator[RHO_WIDTH] ? 16'(-numerator) : 16'(numerator)), 6'b0};
      divisor <= {3'b0, curvature[16:0], 7'b0};
      quotient <= '0;
      divide_count <= 4'd6;
    end else if ((state == RATIO) && !ratio_step) begin
      remainder <= {peak_rho[14:0], 8'b0};
      divisor <= {second_rho[14:0], 12'b0};
      quotient <= '0;
      divide_count <= 4'd12;
    end else if (state == DIVIDE) begin
      if (quotient_bit) begin
        remainder <= difference[22:0];
      end
      divisor <= divisor >> 1;
      quotient <= quotient_final;
      divide_count <= divide_count - 4'd1;
    end
  end

  // Ratio flag
  // RATIO is entered once to set up the division and once more after it, to
  // compare the quotient. A ratio that needs no division is 0 for a peak of 0
  // or below, which includes a map with no used pair, and 4095 for a second
  // value of 0 or below. The flag starts from the threshold on the one edge
  // that the gated clock passes in IDLE, the edge of fit_start, so fit_start
  // itself, which comes from the normalizer's far side of the die, stays out
  // of the flag's enable.
  always_ff @(posedge gated_clk) begin
    if (state == IDLE) begin
      ratio_low <= fit_ratio_threshold != '0;
    end else if ((state == RATIO) && ratio_step) begin
      ratio_low <= ratio < fit_ratio_threshold;
    end else if ((state == RATIO) && peak_positive && !second_positive) begin
      ratio_low <= 1'b0;
    end
  end

  // Offsets
  always_ff @(posedge gated_clk) begin
    if (fit_start) begin
      lateral_offset <= '0;
      axial_offset <= '0;
    end else if ((state == DIVIDE) && (divide_count == 4'd0) && !ratio_step) begin
      if (axis) begin
        axial_offset <= offset;
      end else begin
        lateral_offset <= offset;
      end
    end
  end

  // Vector word
  assign lateral_field = {6'(peak_lateral) - 6'd10, 6'b0} + 12'(lateral_offset);
  assign axial_field = {6'(peak_axial) - 6'd4, 6'b0} + 12'(axial_offset);
  assign quality = peak_rho[RHO_WIDTH-1] ? 4'd0 : (peak_rho[14] ? 4'd15 : peak_rho[13:10]);

  // Quality code: measured, pairs left out, energy low, ratio low
  assign no_pair = fit_pair_count == '0;
  assign code = {1'b1, fit_pair_count != PAIR_COUNT_WIDTH'(PAIRS), no_pair, ratio_low};

  // Result register
  // It runs on the free clock because result_ready empties it at any time.
  assign result_load = (state == DONE) && !result_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (result_load) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_load) begin
      if (fit_error) begin
        result_data <= 32'h0;
      end else if (no_pair) begin
        result_data <= {code, 28'h0};
      end else begin
        result_data <= {code, quality, axial_field, lateral_field};
      end
      result_half <= fit_half;
    end
  end

  // Map halves in use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_busy <= 2'b00;
      normalizer_busy <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (map_close && (map_half == 1'(h))) begin
          half_busy[h] <= 1'b1;
        end else if (result_valid && result_ready && (result_half == 1'(h))) begin
          half_busy[h] <= 1'b0;
        end
      end
      normalizer_busy <= |half_busy;
    end
  end

endmodule
