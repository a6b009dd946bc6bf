// A free-running phase counter defines the eight-cycle row period. In every
// period we fetch the rows of one (pair, lag, row) position while the lanes
// work on the position fetched in the period before, so the first rows of a
// new vector come in during the last period of the previous one. A vector
// starts once its window buffer is complete and its map half is free, and in
// the cycles after the start we decide which of its pairs pass the energy floor.
module vfe_sequencer
  import vfe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,
  input  logic [1:0]                     half_busy,
  output logic [2:0]                     phase,
  input  logic                           window_full,
  input  logic                           window_buffer,
  output logic                           pair_select_buffer,
  output logic [2:0]                     pair_select,
  input  logic [PAIR_ENERGY_WIDTH-1:0]   pair_energy,
  input  logic                           window_error,
  input  logic [RATIO_WIDTH-1:0]         ratio_threshold,
  input  logic [PAIR_ENERGY_WIDTH-1:0]   energy_floor,
  output logic                           window_take,
  output logic                           window_release,
  output logic                           fetch_valid,
  output logic [6:0]                     window_group,
  output logic [2:0]                     window_row_mod6,
  output logic [1:0]                     window_row_div6,
  output logic [6:0]                     kernel_group,
  output logic [2:0]                     kernel_row_mod6,
  output logic [1:0]                     kernel_row_div6,
  output logic                           array_clk,
  output logic                           lag_start,
  output logic                           lag_done,
  output logic [7:0]                     lag_base,
  output logic                           lag_half,
  output logic                           lag_use,
  output logic                           lag_first,
  output logic                           lag_final,
  input  logic                           drain_valid,
  input  logic                           drain_half,
  input  logic                           vector_drained,
  output logic                           map_close,
  output logic                           map_half,
  output logic [KERNEL_ENERGY_WIDTH-1:0] map_kernel_energy,
  output logic                           map_error,
  output logic [PAIR_COUNT_WIDTH-1:0]    map_pair_count,
  output logic [RATIO_WIDTH-1:0]         map_ratio_threshold,
  output logic                           correlator_busy
);

  localparam logic [6:0] BUFFER_GROUPS = 7'(BUFFER_WORDS / 4);
  localparam logic [6:0] FRAME_GROUPS = 7'(FRAME_WORDS / 4);
  localparam logic [4:0] KERNEL_FIRST_ROW = 5'b00_100;

  // Next row as {row / 6, row mod 6}
  function automatic logic [4:0] next_row(input logic [4:0] row);
    if (row[2:0] == 3'd5) begin
      return {row[4:3] + 2'd1, 3'd0};
    end
    return {row[4:3], row[2:0] + 3'd1};
  endfunction

  // Row period
  logic boundary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  assign boundary = phase == 3'd7;

  // Fetch and compute positions
  logic [2:0] fetch_pair;
  logic [2:0] fetch_lag;
  logic [3:0] fetch_row;
  logic       fetch_half;
  logic       compute_valid;
  logic [2:0] compute_pair;
  logic [2:0] compute_lag;
  logic [3:0] compute_row;
  logic       compute_half;
  logic       next_half;

  logic       fetch_last;
  logic       start;
  logic       advance;
  logic       fetch_valid_next;
  logic       compute_valid_next;
  logic [4:0] lag_row;

  assign fetch_last = &{fetch_pair, fetch_lag, fetch_row};
  assign start = boundary && (!fetch_valid || fetch_last) && window_full && !half_busy[next_half];
  assign advance = boundary && fetch_valid && !fetch_last;
  assign fetch_valid_next = boundary ? start || advance : fetch_valid;
  assign compute_valid_next = boundary ? fetch_valid : compute_valid;

  // First window row of the next lag
  assign lag_row = fetch_lag >= 3'd5 ? {2'd1, fetch_lag - 3'd5} : {2'd0, fetch_lag + 3'd1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_pair <= '0;
      fetch_lag <= '0;
      fetch_row <= '0;
      fetch_half <= 1'b0;
      window_group <= '0;
      window_row_mod6 <= '0;
      window_row_div6 <= '0;
      kernel_group <= '0;
      kernel_row_mod6 <= '0;
      kernel_row_div6 <= '0;
      next_half <= 1'b0;
    end else begin
      fetch_valid <= fetch_valid_next;

      if (start) begin
        fetch_pair <= '0;
        fetch_lag <= '0;
        fetch_row <= '0;
        fetch_half <= next_half;
        next_half <= !next_half;
        kernel_group <= window_buffer ? BUFFER_GROUPS : 7'd0;
        window_group <= window_buffer ? BUFFER_GROUPS + FRAME_GROUPS : FRAME_GROUPS;
        {window_row_div6, window_row_mod6} <= '0;
        {kernel_row_div6, kernel_row_mod6} <= KERNEL_FIRST_ROW;
      end else if (advance) begin
        fetch_row <= fetch_row + 4'd1;
        if (fetch_row != 4'(KERNEL_ROWS - 1)) begin
          {window_row_div6, window_row_mod6} <= next_row({window_row_div6, window_row_mod6});
          {kernel_row_div6, kernel_row_mod6} <= next_row({kernel_row_div6, kernel_row_mod6});
        end else begin
          fetch_lag <= fetch_lag + 3'd1;
          {kernel_row_div6, kernel_row_mod6} <= KERNEL_FIRST_ROW;
          if (fetch_lag != 3'(AXIAL_LAGS - 1)) begin
            {window_row_div6, window_row_mod6} <= lag_row;
          end else begin
            fetch_pair <= fetch_pair + 3'd1;
            {window_row_div6, window_row_mod6} <= '0;
            window_group <= window_group + FRAME_GROUPS;
            kernel_group <= kernel_group + FRAME_GROUPS;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_valid <= 1'b0;
      compute_pair <= '0;
      compute_lag <= '0;
      compute_row <= '0;
      compute_half <= 1'b0;
    end else begin
      compute_valid <= compute_valid_next;
      if (boundary) begin
        compute_pair <= fetch_pair;
        compute_lag <= fetch_lag;
        compute_row <= fetch_row;
        compute_half <= fetch_half;
      end
    end
  end

  // Window buffer hand-over, released once its last row has been read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_take <= 1'b0;
      window_release <= 1'b0;
    end else begin
      window_take <= start;
      window_release <= boundary && fetch_valid && fetch_last;
    end
  end

  // Pair use
  // The start samples the floor and the number of the buffer it takes. In the
  // eight cycles after it, one pair per cycle is read from the loader's records
  // of that buffer, tested against the floor and its energy added in, so the
  // half holds its use flags, count and Ek_used within nine cycles, long before
  // the first drain word of pair 0. The loader fills the buffer again only
  // after its release at the end of the tile's correlation.
  logic [PAIR_ENERGY_WIDTH-1:0] gate_floor;
  logic                         gate_buffer;
  logic [3:0]                   gate_steps;
  logic                         gate_pass;

  assign pair_select_buffer = gate_buffer;
  assign pair_select = 3'(4'(PAIRS) - gate_steps);
  assign gate_pass = pair_energy >= gate_floor;

  always_ff @(posedge clk) begin
    if (start) begin
      gate_floor <= energy_floor;
      gate_buffer <= window_buffer;
    end
  end

  // Use flags, used-pair count, Ek_used, ratio threshold and error flag, kept per map half
  logic [PAIRS-1:0]               half_use [2];
  logic [PAIR_COUNT_WIDTH-1:0]    half_count [2];
  logic [KERNEL_ENERGY_WIDTH-1:0] half_energy [2];
  logic [RATIO_WIDTH-1:0]         half_threshold [2];
  logic                           half_error [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_steps <= '0;
      for (int half = 0; half < 2; half++) begin
        half_use[half] <= '0;
        half_count[half] <= '0;
        half_energy[half] <= '0;
        half_threshold[half] <= '0;
        half_error[half] <= 1'b0;
      end
    end else if (start) begin
      gate_steps <= 4'(PAIRS);
      half_use[next_half] <= '0;
      half_count[next_half] <= '0;
      half_energy[next_half] <= '0;
      half_threshold[next_half] <= ratio_threshold;
      half_error[next_half] <= window_error;
    end else if (gate_steps != '0) begin
      gate_steps <= gate_steps - 4'd1;
      half_use[fetch_half] <= {gate_pass, half_use[fetch_half][PAIRS-1:1]};
      if (gate_pass) begin
        half_count[fetch_half] <= half_count[fetch_half] + 4'd1;
        half_energy[fetch_half] <= half_energy[fetch_half] + KERNEL_ENERGY_WIDTH'(pair_energy);
      end
    end
  end

  // Lag strobes, one cycle ahead of the lanes
  logic             lag_end;
  logic [PAIRS-1:0] compute_use;
  logic [PAIRS-1:0] earlier_pairs;

  assign lag_end = boundary && compute_valid && compute_row == 4'(KERNEL_ROWS - 1);
  assign compute_use = half_use[compute_half];
  assign earlier_pairs = (PAIRS'(1) << compute_pair) - PAIRS'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_start <= 1'b0;
      lag_done <= 1'b0;
      lag_base <= '0;
      lag_half <= 1'b0;
      lag_use <= 1'b0;
      lag_first <= 1'b0;
      lag_final <= 1'b0;
    end else begin
      lag_start <= boundary && fetch_valid && fetch_row == '0;
      lag_done <= lag_end;
      if (lag_end) begin
        lag_base <= {compute_lag, 4'b0000} + {3'b000, compute_lag, 2'b00};
        lag_half <= compute_half;
        lag_use <= compute_use[compute_pair];
        lag_first <= compute_use[compute_pair] && (compute_use & earlier_pairs) == '0;
        lag_final <= compute_pair == 3'(PAIRS - 1) && compute_lag == 3'(AXIAL_LAGS - 1);
      end
    end
  end

  // Map close
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_close <= 1'b0;
      map_half <= 1'b0;
      map_kernel_energy <= '0;
      map_error <= 1'b0;
      map_pair_count <= '0;
      map_ratio_threshold <= '0;
    end else begin
      map_close <= vector_drained;
      if (vector_drained) begin
        map_half <= drain_half;
        map_kernel_energy <= half_energy[drain_half];
        map_error <= half_error[drain_half];
        map_pair_count <= half_count[drain_half];
        map_ratio_threshold <= half_threshold[drain_half];
      end
    end
  end

  // Lane array clock. The enable holds for two cycles after the last compute
  // period, which covers the final dump and the first drain transfer before
  // drain_valid can keep it on, and then for as long as the chain holds sums.
  logic [1:0] hold;
  logic       array_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
      array_enable <= 1'b0;
    end else begin
      if (compute_valid) begin
        hold <= 2'd2;
      end else if (hold != '0) begin
        hold <= hold - 2'd1;
      end
      array_enable <= fetch_valid_next || compute_valid_next || hold != '0 || drain_valid;
    end
  end

  assign correlator_busy = array_enable;

  vfe_clock_gate u_array_clock_gate (
    .clk         (clk),
    .enable      (array_enable),
    .test_enable (test_enable),
    .gated_clk   (array_clk)
  );

endmodule
