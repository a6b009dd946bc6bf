// Batur-VFE speckle-tracking vector flow engine
module vfe
  import vfe_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [31:0] tile_data,
  input  logic [15:0] tile_tag,
  input  logic        tile_valid,
  output logic        tile_ready,

  output logic [31:0] vec_data,
  output logic        vec_valid,
  input  logic        vec_ready,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic rst_core_sync;
  logic hresetn_sync;

  vfe_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_sync)
  );

  vfe_reset_sync u_host_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hresetn_sync)
  );

  // Loader and window banks
  logic                           enable;
  logic [2:0]                     phase;
  logic                           write_valid;
  logic [6:0]                     write_group;
  logic [2:0]                     write_rotate;
  logic [2:0]                     write_word;
  logic [1:0]                     write_byte;
  logic [31:0]                    write_data;
  logic                           window_take;
  logic                           window_release;
  logic                           window_full;
  logic                           window_buffer;
  logic                           pair_select_buffer;
  logic [2:0]                     pair_select;
  logic [PAIR_ENERGY_WIDTH-1:0]   pair_energy;
  logic                           window_error;
  logic                           loader_out_of_step;
  logic                           tag_error;

  vfe_tile_loader u_tile_loader (
    .clk                (clk_core),
    .rst_n              (rst_core_sync),
    .enable             (enable),
    .tile_data          (tile_data),
    .tile_tag           (tile_tag),
    .tile_valid         (tile_valid),
    .tile_ready         (tile_ready),
    .phase              (phase),
    .write_valid        (write_valid),
    .write_group        (write_group),
    .write_rotate       (write_rotate),
    .write_word         (write_word),
    .write_byte         (write_byte),
    .write_data         (write_data),
    .window_take        (window_take),
    .window_release     (window_release),
    .window_full        (window_full),
    .window_buffer      (window_buffer),
    .pair_select_buffer (pair_select_buffer),
    .pair_select        (pair_select),
    .pair_energy        (pair_energy),
    .window_error       (window_error),
    .loader_out_of_step (loader_out_of_step),
    .tag_error          (tag_error)
  );

  logic                       fetch_valid;
  logic [6:0]                 window_group;
  logic [2:0]                 window_row_mod6;
  logic [1:0]                 window_row_div6;
  logic [6:0]                 kernel_group;
  logic [2:0]                 kernel_row_mod6;
  logic [1:0]                 kernel_row_div6;
  logic [WINDOW_BANKS*32-1:0] bank_data;

  vfe_window_banks u_window_banks (
    .clk             (clk_core),
    .rst_n           (rst_core_sync),
    .phase           (phase),
    .fetch_valid     (fetch_valid),
    .window_group    (window_group),
    .window_row_mod6 (window_row_mod6),
    .window_row_div6 (window_row_div6),
    .kernel_group    (kernel_group),
    .kernel_row_mod6 (kernel_row_mod6),
    .kernel_row_div6 (kernel_row_div6),
    .write_valid     (write_valid),
    .write_group     (write_group),
    .write_rotate    (write_rotate),
    .write_word      (write_word),
    .write_byte      (write_byte),
    .write_data      (write_data),
    .bank_data       (bank_data)
  );

  // Reuse network and lane array on the gated array clock
  logic                 array_clk;
  logic [LANES*8-1:0]   lane_window;
  logic [LANES*8-1:0]   lane_kernel;

  vfe_reuse_network u_reuse_network (
    .clk             (array_clk),
    .phase           (phase),
    .window_row_mod6 (window_row_mod6),
    .kernel_row_mod6 (kernel_row_mod6),
    .bank_data       (bank_data),
    .lane_window     (lane_window),
    .lane_kernel     (lane_kernel)
  );

  logic                                 lag_start;
  logic                                 lag_done;
  logic [7:0]                           lag_base;
  logic                                 lag_half;
  logic                                 lag_use;
  logic                                 lag_first;
  logic                                 lag_final;
  logic                                 drain_valid;
  logic                                 drain_ready;
  logic [7:0]                           drain_address;
  logic                                 drain_half;
  logic                                 drain_use;
  logic                                 drain_first;
  logic signed [LANE_PRODUCT_WIDTH-1:0] drain_product;
  logic [LANE_ENERGY_WIDTH-1:0]         drain_energy;
  logic                                 vector_drained;

  vfe_correlator u_correlator (
    .clk            (clk_core),
    .array_clk      (array_clk),
    .rst_n          (rst_core_sync),
    .lane_kernel    (lane_kernel),
    .lane_window    (lane_window),
    .lag_start      (lag_start),
    .lag_done       (lag_done),
    .lag_base       (lag_base),
    .lag_half       (lag_half),
    .lag_use        (lag_use),
    .lag_first      (lag_first),
    .lag_final      (lag_final),
    .drain_ready    (drain_ready),
    .drain_valid    (drain_valid),
    .drain_address  (drain_address),
    .drain_half     (drain_half),
    .drain_use      (drain_use),
    .drain_first    (drain_first),
    .drain_product  (drain_product),
    .drain_energy   (drain_energy),
    .vector_drained (vector_drained)
  );

  // Sequencer
  logic [1:0]                     half_busy;
  logic                           map_close;
  logic                           map_half;
  logic [KERNEL_ENERGY_WIDTH-1:0] map_kernel_energy;
  logic                           map_error;
  logic [PAIR_COUNT_WIDTH-1:0]    map_pair_count;
  logic [RATIO_WIDTH-1:0]         map_ratio_threshold;
  logic                           correlator_busy;
  logic [RATIO_WIDTH-1:0]         ratio_threshold;
  logic [PAIR_ENERGY_WIDTH-1:0]   energy_floor;

  vfe_sequencer u_sequencer (
    .clk               (clk_core),
    .rst_n             (rst_core_sync),
    .test_enable       (scan_en),
    .half_busy         (half_busy),
    .phase             (phase),
    .window_full       (window_full),
    .window_buffer     (window_buffer),
    .pair_select_buffer (pair_select_buffer),
    .pair_select       (pair_select),
    .pair_energy       (pair_energy),
    .window_error      (window_error),
    .ratio_threshold   (ratio_threshold),
    .energy_floor      (energy_floor),
    .window_take       (window_take),
    .window_release    (window_release),
    .fetch_valid       (fetch_valid),
    .window_group      (window_group),
    .window_row_mod6   (window_row_mod6),
    .window_row_div6   (window_row_div6),
    .kernel_group      (kernel_group),
    .kernel_row_mod6   (kernel_row_mod6),
    .kernel_row_div6   (kernel_row_div6),
    .array_clk         (array_clk),
    .lag_start         (lag_start),
    .lag_done          (lag_done),
    .lag_base          (lag_base),
    .lag_half          (lag_half),
    .lag_use           (lag_use),
    .lag_first         (lag_first),
    .lag_final         (lag_final),
    .drain_valid       (drain_valid),
    .drain_half        (drain_half),
    .vector_drained    (vector_drained),
    .map_close         (map_close),
    .map_half          (map_half),
    .map_kernel_energy (map_kernel_energy),
    .map_error         (map_error),
    .map_pair_count    (map_pair_count),
    .map_ratio_threshold (map_ratio_threshold),
    .correlator_busy   (correlator_busy)
  );

  // Ensemble, normalizer and peak fit
  logic                                norm_idle;
  logic                                norm_start;
  logic                                norm_half;
  logic [KERNEL_ENERGY_WIDTH-1:0]      norm_kernel_energy;
  logic                                norm_error;
  logic [PAIR_COUNT_WIDTH-1:0]         norm_pair_count;
  logic [RATIO_WIDTH-1:0]              norm_ratio_threshold;
  logic                                norm_request;
  logic                                norm_write;
  logic [8:0]                          norm_address;
  logic signed [RHO_WIDTH-1:0]         norm_rho;
  logic                                norm_grant;
  logic                                fit_request;
  logic [8:0]                          fit_address;
  logic                                fit_grant;
  logic signed [MAP_PRODUCT_WIDTH-1:0] read_product;
  logic [MAP_ENERGY_WIDTH-1:0]         read_energy;

  vfe_ensemble u_ensemble (
    .clk                (clk_core),
    .rst_n              (rst_core_sync),
    .drain_valid        (drain_valid),
    .drain_ready        (drain_ready),
    .drain_address      (drain_address),
    .drain_half         (drain_half),
    .drain_use          (drain_use),
    .drain_first        (drain_first),
    .drain_product      (drain_product),
    .drain_energy       (drain_energy),
    .map_close          (map_close),
    .map_half           (map_half),
    .map_kernel_energy  (map_kernel_energy),
    .map_error          (map_error),
    .map_pair_count     (map_pair_count),
    .map_ratio_threshold (map_ratio_threshold),
    .norm_idle          (norm_idle),
    .norm_start         (norm_start),
    .norm_half          (norm_half),
    .norm_kernel_energy (norm_kernel_energy),
    .norm_error         (norm_error),
    .norm_pair_count    (norm_pair_count),
    .norm_ratio_threshold (norm_ratio_threshold),
    .norm_request       (norm_request),
    .norm_write         (norm_write),
    .norm_address       (norm_address),
    .norm_rho           (norm_rho),
    .norm_grant         (norm_grant),
    .fit_request        (fit_request),
    .fit_address        (fit_address),
    .fit_grant          (fit_grant),
    .read_product       (read_product),
    .read_energy        (read_energy)
  );

  logic                        fit_idle;
  logic                        fit_start;
  logic                        fit_half;
  logic                        fit_error;
  logic [PAIR_COUNT_WIDTH-1:0] fit_pair_count;
  logic [RATIO_WIDTH-1:0]      fit_ratio_threshold;
  logic signed [RHO_WIDTH-1:0] peak_rho;
  logic [4:0]                  peak_lateral;
  logic [2:0]                  peak_axial;
  logic [8:0]                  peak_address;
  logic signed [RHO_WIDTH-1:0] second_rho;

  vfe_normalizer u_normalizer (
    .clk                (clk_core),
    .rst_n              (rst_core_sync),
    .test_enable        (scan_en),
    .norm_start         (norm_start),
    .norm_half          (norm_half),
    .norm_kernel_energy (norm_kernel_energy),
    .norm_error         (norm_error),
    .norm_pair_count    (norm_pair_count),
    .norm_ratio_threshold (norm_ratio_threshold),
    .norm_idle          (norm_idle),
    .norm_request       (norm_request),
    .norm_write         (norm_write),
    .norm_address       (norm_address),
    .norm_rho           (norm_rho),
    .norm_grant         (norm_grant),
    .read_product       (read_product),
    .read_energy        (read_energy),
    .fit_idle           (fit_idle),
    .fit_start          (fit_start),
    .fit_half           (fit_half),
    .fit_error          (fit_error),
    .fit_pair_count     (fit_pair_count),
    .fit_ratio_threshold (fit_ratio_threshold),
    .peak_rho           (peak_rho),
    .peak_lateral       (peak_lateral),
    .peak_axial         (peak_axial),
    .peak_address       (peak_address),
    .second_rho         (second_rho)
  );

  logic        result_valid;
  logic        result_ready;
  logic [31:0] result_data;
  logic        normalizer_busy;

  // Rho is stored sign-extended, so its low bits are the whole value
  vfe_peak_fit u_peak_fit (
    .clk             (clk_core),
    .rst_n           (rst_core_sync),
    .test_enable     (scan_en),
    .map_close       (map_close),
    .map_half        (map_half),
    .fit_start       (fit_start),
    .fit_half        (fit_half),
    .fit_error       (fit_error),
    .fit_pair_count  (fit_pair_count),
    .fit_ratio_threshold (fit_ratio_threshold),
    .peak_rho        (peak_rho),
    .peak_lateral    (peak_lateral),
    .peak_axial      (peak_axial),
    .peak_address    (peak_address),
    .second_rho      (second_rho),
    .fit_idle        (fit_idle),
    .fit_request     (fit_request),
    .fit_address     (fit_address),
    .fit_grant       (fit_grant),
    .read_rho        (read_product[RHO_WIDTH-1:0]),
    .result_ready    (result_ready),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .half_busy       (half_busy),
    .normalizer_busy (normalizer_busy)
  );

  // Vector output
  vfe_vector_out u_vector_out (
    .clk          (clk_core),
    .rst_n        (rst_core_sync),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_ready (result_ready),
    .vec_ready    (vec_ready),
    .vec_valid    (vec_valid),
    .vec_data     (vec_data)
  );

  // Host interface
  logic        request_start;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        handshake_idle;
  logic        core_in_reset;
  logic        response_valid;
  logic        response_refused;
  logic [31:0] response_read_data;

  vfe_ahb_slave u_ahb_slave (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .request_start      (request_start),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .handshake_idle     (handshake_idle),
    .core_in_reset      (core_in_reset),
    .response_valid     (response_valid),
    .response_refused   (response_refused),
    .response_read_data (response_read_data)
  );

  logic        reg_access;
  logic        reg_write;
  logic [9:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        core_settled;

  vfe_reg_bridge u_bridge (
    .hclk               (hclk),
    .hresetn_sync       (hresetn_sync),
    .clk_core           (clk_core),
    .rst_core_sync      (rst_core_sync),
    .request_start      (request_start),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .handshake_idle     (handshake_idle),
    .core_in_reset      (core_in_reset),
    .response_valid     (response_valid),
    .response_refused   (response_refused),
    .response_read_data (response_read_data),
    .reg_access         (reg_access),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_read_data      (reg_read_data),
    .core_settled       (core_settled)
  );

  vfe_regs u_regs (
    .clk_core           (clk_core),
    .core_settled       (core_settled),
    .reg_access         (reg_access),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_read_data      (reg_read_data),
    .enable             (enable),
    .ratio_threshold    (ratio_threshold),
    .energy_floor       (energy_floor),
    .loader_out_of_step (loader_out_of_step),
    .correlator_busy    (correlator_busy),
    .normalizer_busy    (normalizer_busy),
    .tag_error          (tag_error),
    .vec_valid          (vec_valid),
    .vec_ready          (vec_ready),
    .vec_data           (vec_data)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
