// Four-state reset check of vfe for Icarus
`timescale 1ns/1ps

module xprop_tb;

  localparam int IDLE_CYCLES = 400;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'bx;
  logic        hclk = 1'b0;
  logic        hresetn = 1'bx;
  logic [31:0] tile_data = '0;
  logic [15:0] tile_tag = '0;
  logic        tile_valid = 1'b0;
  logic        tile_ready;
  logic [31:0] vec_data;
  logic        vec_valid;
  logic        vec_ready = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  vfe dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .tile_data  (tile_data),
    .tile_tag   (tile_tag),
    .tile_valid (tile_valid),
    .tile_ready (tile_ready),
    .vec_data   (vec_data),
    .vec_valid  (vec_valid),
    .vec_ready  (vec_ready),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
  always #6.25 clk_core = ~clk_core;

  initial begin
    #3.3;
    forever #10.0 hclk = ~hclk;
  end

  // Checks
  int  failures = 0;
  bit  core_checked = 1'b0;
  bit  host_checked = 1'b0;
  bit  read_last = 1'b0;
  int  core_samples = 0;
  int  host_samples = 0;

  function automatic void report(string reason);
    if (failures < 10) $display("XPROP %0t ns: %s", $realtime, reason);
    failures++;
  endfunction

  always @(negedge clk_core) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(tile_ready)) report($sformatf("tile_ready is %b", tile_ready));
      if ($isunknown(vec_valid)) report($sformatf("vec_valid is %b", vec_valid));
      if ($isunknown(scan_out)) report($sformatf("scan_out is %b", scan_out));
      if (vec_valid === 1'b1 && $isunknown(vec_data)) report($sformatf("vec_data is %h while valid", vec_data));
    end
  end

  always @(negedge hclk) begin
    if (host_checked) begin
      host_samples++;
      if ($isunknown(hreadyout)) report($sformatf("hreadyout is %b", hreadyout));
      if ($isunknown(hresp)) report($sformatf("hresp is %b", hresp));
      if (read_last && hreadyout === 1'b1 && $isunknown(hrdata)) report($sformatf("hrdata is %h in a read", hrdata));
    end
  end

  // One word read, driven at falling edges of hclk
  task automatic read_register(input logic [11:0] address);
    int wait_cycles;

    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;

    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    read_last = 1'b1;
    wait_cycles = 0;
    while (hreadyout !== 1'b1 && wait_cycles < 200) begin
      @(negedge hclk);
      wait_cycles++;
    end
    $display("read %03h: hresp %b hrdata %h", address, hresp, hrdata);

    @(negedge hclk);
    read_last = 1'b0;
  endtask

  initial begin
    // All-X start, then both resets with the clocks running
    #19;
    if (!$isunknown({tile_ready, vec_valid, hreadyout, hresp})) report("outputs known before any reset");
    #1;
    rst_core_n = 1'b0;
    hresetn = 1'b0;

    // The asynchronous resets must act at once, before any clock edge
    #1;
    core_checked = 1'b1;
    host_checked = 1'b1;
    repeat (8) @(posedge hclk);

    #3;
    hresetn = 1'b1;
    @(posedge clk_core);
    #2;
    rst_core_n = 1'b1;

    // Idle inputs
    repeat (IDLE_CYCLES) @(posedge clk_core);

    read_register(12'h000);
    read_register(12'h008);
    read_register(12'h00C);
    read_register(12'h014);
    repeat (20) @(posedge clk_core);

    if (core_samples == 0 || host_samples == 0) report("no samples taken");
    if (failures == 0) begin
      $display("XPROP PASS %0d core and %0d host samples", core_samples, host_samples);
    end else begin
      $display("XPROP FAIL %0d unknown samples", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("XPROP FAIL watchdog");
    $finish;
  end

endmodule
