// Ensemble accumulator and map bank port.
// Each lane sum from the correlator is added into the partial maps P0 (products)
// and P1 (energies) with a read-modify-write, except for the first pair that the
// vector uses, whose sums are written without reading. Words of an unused pair
// are taken and dropped without touching the banks. We accept a drain word every
// other cycle, so reads fall on the cycles with drain_ready high and writes
// three cycles later on the others. The normalizer and the peak fit get the
// port in any cycle the drain leaves free, and a closed map is handed to the
// normalizer once its last writes have left the pipeline.
module vfe_ensemble
  import vfe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  drain_valid,
  output logic                                  drain_ready,
  input  logic [7:0]                            drain_address,
  input  logic                                  drain_half,
  input  logic                                  drain_use,
  input  logic                                  drain_first,
  input  logic signed [LANE_PRODUCT_WIDTH-1:0]  drain_product,
  input  logic [LANE_ENERGY_WIDTH-1:0]          drain_energy,

  input  logic                                  map_close,
  input  logic                                  map_half,
  input  logic [KERNEL_ENERGY_WIDTH-1:0]        map_kernel_energy,
  input  logic                                  map_error,
  input  logic [PAIR_COUNT_WIDTH-1:0]           map_pair_count,
  input  logic [RATIO_WIDTH-1:0]                map_ratio_threshold,

  input  logic                                  norm_idle,
  output logic                                  norm_start,
  output logic                                  norm_half,
  output logic [KERNEL_ENERGY_WIDTH-1:0]        norm_kernel_energy,
  output logic                                  norm_error,
  output logic [PAIR_COUNT_WIDTH-1:0]           norm_pair_count,
  output logic [RATIO_WIDTH-1:0]                norm_ratio_threshold,

  input  logic                                  norm_request,
  input  logic                                  norm_write,
  input  logic [8:0]                            norm_address,
  input  logic signed [RHO_WIDTH-1:0]           norm_rho,
  output logic                                  norm_grant,

  input  logic                                  fit_request,
  input  logic [8:0]                            fit_address,
  output logic                                  fit_grant,

  output logic signed [MAP_PRODUCT_WIDTH-1:0]   read_product,
  output logic [MAP_ENERGY_WIDTH-1:0]           read_energy
);

  logic                                 accept;
  logic                                 store;
  logic [8:0]                           drain_map_address;
  logic                                 write_back;
  logic signed [MAP_PRODUCT_WIDTH-1:0]  product_sum;
  logic [MAP_ENERGY_WIDTH-1:0]          energy_sum;

  logic                                 stage_a_valid;
  logic [8:0]                           stage_a_address;
  logic signed [LANE_PRODUCT_WIDTH-1:0] stage_a_product;
  logic [LANE_ENERGY_WIDTH-1:0]         stage_a_energy;
  logic                                 stage_b_valid;
  logic [8:0]                           stage_b_address;
  logic signed [LANE_PRODUCT_WIDTH-1:0] stage_b_product;
  logic [LANE_ENERGY_WIDTH-1:0]         stage_b_energy;

  logic                                 port_select_products;
  logic                                 port_select_energies;
  logic                                 port_write;
  logic [8:0]                           port_address;
  logic signed [MAP_PRODUCT_WIDTH-1:0]  port_product;
  logic [MAP_ENERGY_WIDTH-1:0]          port_energy;

  logic                                 capture_products;
  logic                                 capture_energies;
  // The upper bits of both banks only carry the sign or zero extension
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]                          products_raw;
  logic [31:0]                          energies_raw;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                                 close_pending;

  // Drain acceptance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_ready <= 1'b0;
    end else begin
      drain_ready <= !drain_ready;
    end
  end

  assign accept = drain_valid && drain_ready;
  assign store = accept && drain_use;
  assign drain_map_address = {1'b0, drain_address} + (drain_half ? 9'(LAGS) : 9'd0);

  // Read-modify-write pipeline
  // Both stages move on the accept cycles only, so stage B holds a word while its
  // read data sits in the capture registers, and the write goes out in the
  // following cycle. The word read meanwhile has another address, because every
  // lag appears once per pair.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
    end else if (drain_ready) begin
      stage_a_valid <= store && !drain_first;
      stage_b_valid <= stage_a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_ready) begin
      stage_a_address <= drain_map_address;
      stage_a_product <= drain_product;
      stage_a_energy <= drain_energy;
      stage_b_address <= stage_a_address;
      stage_b_product <= stage_a_product;
      stage_b_energy <= stage_a_energy;
    end
  end

  assign write_back = stage_b_valid && !drain_ready;
  assign product_sum = read_product + MAP_PRODUCT_WIDTH'(stage_b_product);
  assign energy_sum = read_energy + MAP_ENERGY_WIDTH'(stage_b_energy);

  // Port arbitration
  assign norm_grant = norm_request && !store && !write_back;
  assign fit_grant = fit_request && !norm_request && !store && !write_back;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_select_products <= 1'b0;
      port_select_energies <= 1'b0;
      port_write <= 1'b0;
    end else begin
      port_select_products <= store || write_back || norm_grant || fit_grant;
      port_select_energies <= store || write_back || (norm_grant && !norm_write);
      port_write <= store ? drain_first : (write_back || (norm_grant && norm_write));
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      port_address <= drain_map_address;
      port_product <= MAP_PRODUCT_WIDTH'(drain_product);
      port_energy <= MAP_ENERGY_WIDTH'(drain_energy);
    end else if (write_back) begin
      port_address <= stage_b_address;
      port_product <= product_sum;
      port_energy <= energy_sum;
    end else if (norm_grant) begin
      port_address <= norm_address;
      port_product <= MAP_PRODUCT_WIDTH'(norm_rho);
    end else if (fit_grant) begin
      port_address <= fit_address;
    end
  end

  // Map banks
  vfe_sram u_map_products (
    .clk        (clk),
    .select     (port_select_products),
    .write      (port_write),
    .write_mask (4'hF),
    .address    (port_address),
    .write_data (32'(port_product)),
    .read_data  (products_raw)
  );

  vfe_sram u_map_energies (
    .clk        (clk),
    .select     (port_select_energies),
    .write      (port_write),
    .write_mask (4'hF),
    .address    (port_address),
    .write_data (32'(port_energy)),
    .read_data  (energies_raw)
  );

  // Read capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_products <= 1'b0;
      capture_energies <= 1'b0;
    end else begin
      capture_products <= port_select_products && !port_write;
      capture_energies <= port_select_energies && !port_write;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_products) begin
      read_product <= products_raw[MAP_PRODUCT_WIDTH-1:0];
    end
    if (capture_energies) begin
      read_energy <= energies_raw[MAP_ENERGY_WIDTH-1:0];
    end
  end

  // Map hand-over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
    end else if (map_close) begin
      close_pending <= 1'b1;
    end else if (norm_start) begin
      close_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (map_close) begin
      norm_half <= map_half;
      norm_kernel_energy <= map_kernel_energy;
      norm_error <= map_error;
      norm_pair_count <= map_pair_count;
      norm_ratio_threshold <= map_ratio_threshold;
    end
  end

  assign norm_start = close_pending && norm_idle && !stage_a_valid && !stage_b_valid;

endmodule
