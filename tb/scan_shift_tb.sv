// Scan shift through every chain of the vfe gate netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_CYCLES = 128;
  localparam real PERIOD = 50.0;

  logic        clk_core = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        tile_ready;
  logic [31:0] vec_data;
  logic        vec_valid;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  vfe dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .tile_data  (32'd0),
    .tile_tag   (16'd0),
    .tile_valid (1'b0),
    .tile_ready (tile_ready),
    .vec_data   (vec_data),
    .vec_valid  (vec_valid),
    .vec_ready  (1'b0),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'b010),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  int errors [CHAINS];
  int compared [CHAINS];
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] sent;
  int total;
  int value;
  int cycles;
  int seed = 1;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] + EXTRA_CYCLES > cycles) cycles = length[chain] + EXTRA_CYCLES;
      errors[chain] = 0;
      compared[chain] = 0;
    end
    pattern = new[cycles];

    // One bit per chain before every rising edge. The bit shifted in before
    // edge n leaves scan_out just before edge n + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern[cycle] = $random(seed);
      scan_in = pattern[cycle];
      #(PERIOD * 0.4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          sent = pattern[cycle - length[chain]];
          compared[chain]++;
          if (scan_out[chain] !== sent[chain]) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], sent[chain]);
          end
        end
      end
      #(PERIOD * 0.1);
      clk_core = 1'b1;
      hclk = 1'b1;
      #(PERIOD * 0.3);
      clk_core = 1'b0;
      hclk = 1'b0;
      #(PERIOD * 0.2);
    end

    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d compared %0d errors %0d %s", chain, length[chain],
               compared[chain], errors[chain], errors[chain] == 0 ? "PASS" : "FAIL");
      total += errors[chain];
    end
    if (total == 0) $display("SCAN PASS %0d cycles", cycles);
    else $display("SCAN FAIL %0d mismatches", total);
    $finish;
  end

endmodule
