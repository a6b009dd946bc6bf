// Peak fit: subpixel offsets around the peak of a normalized map, and the vector word.
// For each axis with the peak off the grid edge we read the two neighbour rho
// values from P0 and divide |num| * 64 by den with a restoring divider, one
// quotient bit per cycle. The word then waits in the result register for the
// output register. The module also keeps half_busy for both map halves.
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
  input  logic signed [RHO_WIDTH-1:0]          peak_rho,
  input  logic [4:0]                           peak_lateral,
  input  logic [2:0]                           peak_axial,
  input  logic [8:0]                           peak_address,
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
  logic [21:0]                 remainder;
  logic [23:0]                 divisor;
  // Bits 23:22 are never needed, since a kept remainder fits 22 bits and bit 24 gives the sign
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0]                 difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                        quotient_bit;
  logic [5:0]                  quotient;
  logic [6:0]                  quotient_final;
  logic [2:0]                  divide_count;
  logic signed [7:0]           offset;
  logic signed [7:0]           lateral_offset;
  logic signed [7:0]           axial_offset;

  logic [11:0]                 lateral_field;
  logic [11:0]                 axial_field;
  logic [3:0]                  quality;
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
  assign difference = {3'b0, remainder} - {1'b0, divisor};
  assign quotient_bit = !difference[24];
  assign quotient_final = {quotient, quotient_bit};
  assign offset = negative ? -$signed({1'b0, quotient_final}) : $signed({1'b0, quotient_final});

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (fit_start && fit_error) begin
            state <= DONE;
          end else if (fit_start) begin
            state <= AXIS;
          end
        end
        AXIS: begin
          if (axis_inside) begin
            state <= REQUEST;
          end else if (axis) begin
            state <= DONE;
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
            state <= DONE;
          end else begin
            state <= AXIS;
          end
        end
        DIVIDE: begin
          if ((divide_count == 3'd0) && axis) begin
            state <= DONE;
          end else if (divide_count == 3'd0) begin
            state <= AXIS;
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
              || ((state == DIVIDE) && (divide_count == 3'd0))) begin
      axis <= 1'b1;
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
      remainder <= {(numerator[RHO_WIDTH] ? 16'(-numerator) : 16'(numerator)), 6'b0};
      divisor <= {curvature[16:0], 7'b0};
      quotient <= '0;
      divide_count <= 3'd6;
    end else if (state == DIVIDE) begin
      if (quotient_bit) begin
        remainder <= difference[21:0];
      end
      divisor <= divisor >> 1;
      quotient <= {quotient[4:0], quotient_bit};
      divide_count <= divide_count - 3'd1;
    end
  end

  // Offsets
  always_ff @(posedge gated_clk) begin
    if (fit_start) begin
      lateral_offset <= '0;
      axial_offset <= '0;
    end else if ((state == DIVIDE) && (divide_count == 3'd0)) begin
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
      result_data <= fit_error ? 32'h0 : {4'h0, quality, axial_field, lateral_field};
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
