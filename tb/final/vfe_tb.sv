// Self-checking top-level testbench of vfe, one run per +test=NAME
module vfe_tb;

  // Tile and vector geometry
  localparam int TILE_WORDS = 1458;
  localparam int LINE_WORDS = 6;
  localparam int FRAME_WORDS = 162;
  localparam int LINES = 27;
  localparam int TILE_COUNT = 17;
  localparam int SWEEP_COUNT = 20;
  localparam int GATE_TILE_COUNT = 25;
  localparam int GATE_CASE_COUNT = 53;
  localparam int GATE_CASE_SLOTS = 64;
  localparam int GATE_FIRST_TILE = TILE_COUNT + SWEEP_COUNT;
  localparam int VECTOR_CYCLES = 8192;
  localparam int PLAN_LENGTH = 7;
  localparam logic [15:0] START_TAG = 16'h8000;
  localparam logic [15:0] STRAY_TAG = 16'h0123;
  localparam logic [31:0] END_MARKER = 32'hE0F0_CA5E;

  // Register map
  localparam logic [11:0] CAPABILITY = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] VECTOR_COUNT = 12'h00C;
  localparam logic [11:0] TAG_ERROR_COUNT = 12'h010;
  localparam logic [11:0] LAST_VECTOR = 12'h014;
  localparam logic [11:0] RATIO_THRESHOLD = 12'h020;
  localparam logic [11:0] ENERGY_FLOOR = 12'h024;
  localparam logic [11:0] REJECT_COUNT = 12'h028;
  localparam logic [31:0] CAPABILITY_VALUE = 32'h0000_0114;

  // Quality gate
  localparam logic [31:0] MEASURED = 32'h8000_0000;
  localparam logic [31:0] THRESHOLD_BITS = 32'h0000_0FFF;
  localparam logic [31:0] FLOOR_BITS = 32'h003F_FFFF;
  localparam logic [31:0] COUNT_END = 32'hFFFF_FFFF;
  localparam logic [31:0] NO_PAIR_RATIO_LOW = 32'hF000_0000;
  localparam logic [31:0] PAIR_ENERGY_MAX = 32'h0020_0000;

  // AHB encodings
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] BYTE = 3'b000;
  localparam logic [2:0] HALFWORD = 3'b001;
  localparam logic [2:0] WORD = 3'b010;
  localparam int AHB_TIMEOUT = 200;

  // Segment kinds of the tile source, as in the tag_errors plan
  localparam int WHOLE = 0;
  localparam int SKIP_LINE = 1;
  localparam int WRONG_TAG = 2;
  localparam int TRUNCATE = 3;
  localparam int REPEAT_WORD = 4;
  localparam int STRAY = 5;
  localparam int REPEAT_RUN = 6;

  // Ports
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic [31:0] tile_data = '0;
  logic [15:0] tile_tag = '0;
  logic        tile_valid = 1'b0;
  logic        tile_ready;
  logic [31:0] vec_data;
  logic        vec_valid;
  logic        vec_ready = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = WORD;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Like a real fabric, hready is the hreadyout of the slave in its data phase,
  // and high when no slave is in one. A run can pretend that another slave is
  // holding the bus.
  logic        other_slave_busy = 1'b0;
  bit          data_phase_ours = 1'b0;
  assign hready = data_phase_ours ? hreadyout : !other_slave_busy;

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

  // Verdict
  bit finished = 1'b0;

  function automatic void fail(string reason);
    if (!finished) begin
      $display("BENCH FAIL %s", reason);
    end
    finished = 1'b1;
    $finish;
  endfunction

  function automatic void pass();
    if (!finished) begin
      $display("BENCH PASS");
    end
    finished = 1'b1;
    $finish;
  endfunction

  // Clocks
  //
  // core_period_ns stays the period of +period_ns. A run may slow clk_core
  // from the next half on through core_half_ns, and sets it back from
  // core_period_ns.
  real core_period_ns = 12.5;
  real core_half_ns = 6.25;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 12.5;
    end
    core_half_ns = core_period_ns / 2.0;
    forever #(core_half_ns) clk_core = ~clk_core;
  end

  // hclk starts 3.3 ns late to keep its edges away from those of clk_core. A
  // run moves the phase between the clocks by stretching one low half, and
  // may change the period from the next half on.
  real hclk_shift_ns = 0.0;
  real hclk_half_ns = 10.0;

  initial begin
    #3.3;
    forever begin
      #(hclk_half_ns) hclk = ~hclk;
      if (!hclk && hclk_shift_ns > 0.0) begin
        #(hclk_shift_ns);
        hclk_shift_ns = 0.0;
      end
    end
  end

  longint core_cycle = 0;
  longint watchdog_cycles = 100000;

  // Cases
  logic [31:0] tile_words [0:TILE_COUNT * TILE_WORDS];
  logic [31:0] tile_vectors [0:TILE_COUNT - 1];
  logic [63:0] tag_error_plan [0:PLAN_LENGTH - 1];
  logic [31:0] tag_error_vectors [0:PLAN_LENGTH - 1];
  logic [31:0] sweep_words [0:SWEEP_COUNT * TILE_WORDS];
  logic [31:0] sweep_vectors [0:SWEEP_COUNT - 1];
  logic [31:0] gate_words [0:GATE_TILE_COUNT * TILE_WORDS];
  logic [95:0] gate_cases [0:GATE_CASE_SLOTS - 1];

  task automatic load_cases();
    foreach (tile_vectors[index]) tile_vectors[index] = '1;
    foreach (tag_error_plan[index]) tag_error_plan[index] = '1;
    foreach (tag_error_vectors[index]) tag_error_vectors[index] = '1;
    foreach (sweep_vectors[index]) sweep_vectors[index] = '1;
    tile_words[TILE_COUNT * TILE_WORDS] = '0;
    $readmemh("tests/cases/tiles.hex", tile_words);
    $readmemh("tests/cases/vectors.hex", tile_vectors);
    $readmemh("tests/cases/tag_errors_plan.hex", tag_error_plan);
    $readmemh("tests/cases/tag_errors_vectors.hex", tag_error_vectors);

    // The sweep file lists only the nonzero words, each run after its address
    foreach (sweep_words[index]) sweep_words[index] = '0;
    $readmemh("tests/cases/sweep_tiles.hex", sweep_words);
    $readmemh("tests/cases/sweep_vectors.hex", sweep_vectors);

    // Reserved vector bits and the end marker show whether every file was read whole
    if (tile_words[TILE_COUNT * TILE_WORDS] !== END_MARKER) fail("tests/cases/tiles.hex is missing or short");
    foreach (tile_vectors[index]) begin
      if (tile_vectors[index][31:28] !== 4'h0) fail("tests/cases/vectors.hex is missing or short");
    end
    foreach (tag_error_vectors[index]) begin
      if (tag_error_vectors[index][31:28] !== 4'h0) fail("tests/cases/tag_errors_vectors.hex is missing or short");
    end
    foreach (tag_error_plan[index]) begin
      if (tag_error_plan[index][63:48] >= TILE_COUNT) fail("tests/cases/tag_errors_plan.hex is missing or short");
    end
    if (sweep_words[SWEEP_COUNT * TILE_WORDS] !== END_MARKER) fail("tests/cases/sweep_tiles.hex is missing or short");
    foreach (sweep_vectors[index]) begin
      if (sweep_vectors[index][31:28] !== 4'h0) fail("tests/cases/sweep_vectors.hex is missing or short");
    end

    // Gate tiles are listed like the sweep. Gate vectors use bits 31:28, so
    // the cases are counted instead: unread slots keep their tile of FFFF.
    foreach (gate_words[index]) gate_words[index] = '0;
    foreach (gate_cases[index]) gate_cases[index] = '1;
    $readmemh("tests/cases/final/tiles.hex", gate_words);
    $readmemh("tests/cases/final/cases.hex", gate_cases);
    if (gate_words[GATE_TILE_COUNT * TILE_WORDS] !== END_MARKER) fail("tests/cases/final/tiles.hex is missing or short");
    foreach (gate_cases[index]) begin
      if (index < GATE_CASE_COUNT && (gate_case_tile(index) >= GATE_TILE_COUNT || $isunknown(gate_cases[index]))) begin
        fail($sformatf("tests/cases/final/cases.hex is missing or short at case %0d", index));
      end
      if (index >= GATE_CASE_COUNT && gate_cases[index] !== '1) fail("tests/cases/final/cases.hex has more cases than the gate run");
    end
  endtask

  // Fields of a gate case
  function automatic int gate_case_tile(int index);
    return int'(gate_cases[index][95:80]);
  endfunction

  function automatic logic [31:0] gate_case_threshold(int index);
    return 32'(gate_cases[index][79:64]);
  endfunction

  function automatic logic [31:0] gate_case_floor(int index);
    return gate_cases[index][63:32];
  endfunction

  function automatic logic [31:0] gate_case_vector(int index);
    return gate_cases[index][31:0];
  endfunction

  // Case tiles from TILE_COUNT on are the lane sweep, then the gate tiles
  function automatic logic [31:0] case_word(int tile, int index);
    if (tile >= GATE_FIRST_TILE) return gate_words[(tile - GATE_FIRST_TILE) * TILE_WORDS + index];
    if (tile >= TILE_COUNT) return sweep_words[(tile - TILE_COUNT) * TILE_WORDS + index];
    return tile_words[tile * TILE_WORDS + index];
  endfunction

  function automatic logic [31:0] case_vector(int tile);
    if (tile >= TILE_COUNT) return sweep_vectors[tile - TILE_COUNT];
    return tile_vectors[tile];
  endfunction

  function automatic logic [15:0] stream_tag(int index);
    int frame;
    int line;
    int word;
    frame = index / FRAME_WORDS;
    line = (index / LINE_WORDS) % LINES;
    word = index % LINE_WORDS;
    return {index == 0, 3'b000, 4'(frame), 5'(line), 3'(word)};
  endfunction

  // Tile source schedule, one segment for each tile or part of a tile
  int          schedule_tile [$];
  int          schedule_kind [$];
  int          schedule_position [$];
  logic [15:0] schedule_tag [$];
  logic [31:0] schedule_vector [$];

  // Expected vectors
  //
  // The bench follows the tag rules on every word the engine takes, so that a
  // core reset or a spoiled tile needs no special expectations.
  logic [31:0] expected [$];
  bit          track_in_tile = 1'b0;
  int          track_index = 0;
  int          track_segment = 0;
  int          track_errors = 0;
  logic [11:0] track_reference = '0;
  bit          track_reference_known = 1'b0;
  logic [11:0] track_previous = '0;
  bit          track_previous_plain = 1'b0;
  bit          follow_plan = 1'b0;
  logic [31:0] planned [$];
  int          plan_outcomes = 0;

  function automatic void expect_vector(logic [31:0] vector);
    if (follow_plan) begin
      if (plan_outcomes >= planned.size() || planned[plan_outcomes] !== vector) begin
        fail($sformatf("tag rules of the bench and the planned outcome disagree at tile %0d", plan_outcomes));
      end
      plan_outcomes++;
    end
    expected.push_back(vector);
  endfunction

  // Position right after the given one in the tile format
  function automatic logic [11:0] following_position(logic [11:0] position);
    logic [3:0] frame;
    logic [4:0] line;
    logic [2:0] word;

    frame = position[11:8];
    line = position[7:3];
    word = position[2:0] + 3'd1;
    if (position[2:0] == 3'(LINE_WORDS - 1)) begin
      word = '0;
      if (position[7:3] == 5'(LINES - 1)) begin
        line = '0;
        frame = position[11:8] + 4'd1;
      end else begin
        line = position[7:3] + 5'd1;
      end
    end
    return {frame, line, word};
  endfunction

  // Lines count on across frames
  function automatic int line_number(logic [11:0] position);
    return int'(position[11:8]) * LINES + int'(position[7:3]);
  endfunction

  // A tile begins at a start word, or at the second of two words in order
  // when the first lies two lines or more behind the reference, the position
  // of the last word in order. Such a tile lost its start word and ends at
  // once with a tag error. With no tile open, any other word is dropped
  // without a vector or a count.
  //
  // The expected vector of a complete tile is that of its schedule segment,
  // since a gate tile gives another vector at other register values.
  function automatic void track_word(logic [15:0] tag, int segment);
    bit far_behind;
    bit headless;
    bit in_order;
    bit moves;

    far_behind = track_previous_plain && track_reference_known
                 && line_number(track_previous) + 2 <= line_number(track_reference);
    headless = !track_in_tile && far_behind && tag == {4'd0, following_position(track_previous)};
    in_order = track_reference_known && tag == {4'd0, following_position(track_reference)};
    moves = 1'b0;
    track_previous = tag[11:0];
    track_previous_plain = tag[15:12] == 4'd0;

    if (track_in_tile && tag == stream_tag(track_index)) begin
      if (segment != track_segment) fail("bench fault, one tile takes words of two schedule segments");
      track_index++;
      moves = 1'b1;
      if (track_index == TILE_WORDS) begin
        expect_vector(schedule_vector[track_segment]);
        track_in_tile = 1'b0;
      end
    end else if (tag == START_TAG) begin
      if (track_in_tile) begin
        track_errors++;
        expect_vector('0);
      end
      track_in_tile = 1'b1;
      track_index = 1;
      track_segment = segment;
      moves = 1'b1;
    end else if (track_in_tile) begin
      track_errors++;
      expect_vector('0);
      track_in_tile = 1'b0;
    end else if (headless) begin
      track_errors++;
      expect_vector('0);
      moves = 1'b1;
    end

    // Reference
    if (moves || in_order) begin
      track_reference = tag[11:0];
      track_reference_known = 1'b1;
    end
  endfunction

  // Tile source
  int          segment = 0;
  int          word_index = 0;
  int          pause_segment = -1;
  int          gap_percent = 0;
  bit          stray_words = 1'b0;
  int          offered_tile = 0;
  int          offered_segment = 0;
  longint      words_taken = 0;

  // A tile of the base library gives its base vector with the measured bit,
  // since every run but the gate runs keeps both gate registers at 0
  function automatic void add_case(int tile, logic [31:0] vector);
    schedule_tile.push_back(tile);
    schedule_kind.push_back(WHOLE);
    schedule_position.push_back(0);
    schedule_tag.push_back('0);
    schedule_vector.push_back(vector);
  endfunction

  function automatic void add_tile(int tile);
    if (tile >= GATE_FIRST_TILE) fail("bench fault, a gate tile needs its case vector");
    add_case(tile, case_vector(tile) | MEASURED);
  endfunction

  function automatic void add_segment(logic [63:0] entry);
    schedule_tile.push_back(int'(entry[63:48]));
    schedule_kind.push_back(int'(entry[47:32]));
    schedule_position.push_back(int'(entry[31:16]));
    schedule_tag.push_back(entry[15:0]);
    schedule_vector.push_back(entry[63:48] < GATE_FIRST_TILE ? case_vector(int'(entry[63:48])) | MEASURED : 'x);
  endfunction

  function automatic bit source_done();
    return segment >= schedule_tile.size();
  endfunction

  // Words from a to b sent again right after b, as a segment of kind
  // REPEAT_RUN with a in its word field and b in its tag field
  function automatic void add_repeat(int tile, int first, int last);
    add_segment({16'(tile), 16'(REPEAT_RUN), 16'(first), 16'(last)});
  endfunction

  function automatic int repeat_last(int index);
    return schedule_kind[index] == REPEAT_RUN ? int'(schedule_tag[index]) : schedule_position[index];
  endfunction

  function automatic int repeat_length(int index);
    if (schedule_kind[index] == REPEAT_WORD) return 1;
    if (schedule_kind[index] == REPEAT_RUN) return repeat_last(index) - schedule_position[index] + 1;
    return 0;
  endfunction

  // Repeated words make their segment longer, and a stray word is a segment
  // of its own
  function automatic int segment_words(int index);
    if (schedule_kind[index] == STRAY) return 1;
    return TILE_WORDS + repeat_length(index);
  endfunction

  function automatic int source_word(int index, int position);
    if (repeat_length(index) != 0 && position > repeat_last(index)) return position - repeat_length(index);
    return position;
  endfunction

  // Step over left-out lines, truncations and tile ends
  function automatic void settle_source();
    while (!source_done()) begin
      if (word_index >= segment_words(segment)) begin
        segment++;
        word_index = 0;
      end else if (schedule_kind[segment] == TRUNCATE && word_index >= schedule_position[segment]) begin
        segment++;
        word_index = 0;
      end else if (schedule_kind[segment] == SKIP_LINE && word_index == schedule_position[segment]) begin
        word_index += LINE_WORDS;
      end else begin
        break;
      end
    end
  endfunction

  // Core-side timing
  //
  // The bench drives inputs and samples outputs at the falling edge, and counts
  // transfers at the rising edge from those samples. In Verilator a process
  // woken by a rising edge can see registers already updated by that edge, so
  // nothing reads a design output there. Resets move 2 ns after a rising edge.
  bit          seen_tile_ready = 1'b0;
  bit          seen_vec_valid = 1'b0;
  logic [31:0] seen_vec_data = '0;
  bit          source_moved = 1'b0;

  // tile_ready shows a write of ENABLE one edge after it is done. We also
  // sample it 1 ns after the edge, because a core reset 2 ns after that edge
  // clears it before the falling edge.
  bit          watch_enable = 1'b0;
  bit          enable_shown = 1'b0;

  always @(posedge clk_core) begin
    #1;
    if (watch_enable && rst_core_n && tile_ready) enable_shown = 1'b1;
  end

  // Vector sink and scoreboard
  int          sink_percent = 100;
  bit          sink_stopped = 1'b0;
  // Raises vec_ready for exactly one transfer
  bit          sink_forced = 1'b0;
  int          vectors_received = 0;
  int          vectors_since_reset = 0;
  logic [31:0] last_vector = '0;
  longint      vector_cycle [$];

  // Gate registers as the bench has written them, and the flagged vectors
  // counted on top of the last write to REJECT_COUNT
  logic [31:0] known_threshold = '0;
  logic [31:0] known_floor = '0;
  logic [31:0] known_rejects = '0;
  int          core_resets = 0;

  function automatic void receive_vector(logic [31:0] vector);
    // A planned stream is held to its plan here as well, so that its outcome
    // does not rest on the tag rules of the bench alone
    if (follow_plan) begin
      if (vectors_received >= planned.size()) begin
        fail($sformatf("vector %0d is %08h, beyond the %0d planned", vectors_received, vector, planned.size()));
        return;
      end
      if (vector !== planned[vectors_received]) begin
        fail($sformatf("vector %0d is %08h, planned %08h", vectors_received, vector, planned[vectors_received]));
        return;
      end
    end
    if (expected.size() == 0) begin
      fail($sformatf("vector %08h arrived with none expected", vector));
      return;
    end
    if (vector !== expected[0]) begin
      fail($sformatf("vector %0d is %08h, expected %08h", vectors_received, vector, expected[0]));
      return;
    end
    void'(expected.pop_front());
    $display("vector %0d %08h at cycle %0d", vectors_received, vector, core_cycle);
    vector_cycle.push_back(core_cycle);
    vectors_received++;
    vectors_since_reset++;
    last_vector = vector;
    if (vector[29:28] != 2'b00 && known_rejects != COUNT_END) known_rejects++;
  endfunction

  // ENABLE is known to be 0 after a core reset and after a completed write of
  // 0, until the next write of 1 starts.
  bit engine_disabled = 1'b1;
  bit core_reset_seen = 1'b0;
  bit core_outputs_known = 1'b0;
  int core_reset_edges = 0;
  int release_edges = 0;

  realtime core_edge_time = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    core_edge_time = $realtime;
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d clk_core cycles", core_cycle));
    end

    if (!rst_core_n) begin
      release_edges = 0;
      core_reset_edges++;
      if (core_reset_edges >= 4) core_outputs_known = 1'b1;
    end else begin
      if (release_edges < 3) release_edges++;

      if (tile_valid && seen_tile_ready) begin
        words_taken++;
        track_word(tile_tag, offered_segment);
        source_moved = 1'b1;
        if (offered_tile >= 0) begin
          word_index++;
          settle_source();
        end
      end

      if (seen_vec_valid && vec_ready) begin
        receive_vector(seen_vec_data);
        sink_forced = 1'b0;
      end
    end
  end

  // The first reset is judged only from the fourth clock edge on. A register
  // whose reset net starts low sees no reset edge in simulation, and one behind
  // a clock gate resets only once the gate has opened.
  always @(negedge rst_core_n) begin
    bit again;

    again = core_outputs_known;
    core_reset_seen = 1'b1;
    core_reset_edges = 0;
    core_resets++;
    known_threshold = '0;
    known_floor = '0;
    known_rejects = '0;
    expected.delete();
    track_in_tile = 1'b0;
    track_reference_known = 1'b0;
    track_previous_plain = 1'b0;
    track_errors = 0;
    vectors_since_reset = 0;
    last_vector = '0;
    engine_disabled = 1'b1;
    seen_tile_ready = 1'b0;
    seen_vec_valid = 1'b0;
    #1;
    if (again && !rst_core_n) begin
      assert (!tile_ready && !vec_valid)
      else fail("tile_ready or vec_valid not cleared at once by rst_core_n");
    end
  end

  always @(negedge clk_core) begin
    int tile;
    logic [15:0] tag;

    // Output checks
    if (core_outputs_known && !rst_core_n) begin
      assert (!tile_ready && !vec_valid)
      else fail("tile_ready or vec_valid high during rst_core_n");
    end
    if (core_reset_seen && rst_core_n) begin
      if (seen_vec_valid && !vec_ready) begin
        assert (vec_valid && vec_data == seen_vec_data)
        else fail("vec_valid or vec_data moved before the vector was taken");
      end

      // The synchronizer ends the reset at the second edge after the release,
      // so no word can move before the fourth.
      if (release_edges < 3) begin
        assert (!tile_ready)
        else fail($sformatf("tile_ready high for edge %0d after rst_core_n rose", release_edges + 1));
      end
      if (engine_disabled) begin
        assert (!tile_ready)
        else fail("tile_ready high while ENABLE is 0");
      end
      assert (!$isunknown({tile_ready, vec_valid}))
      else fail("tile_ready or vec_valid unknown after reset");
      if (vec_valid) begin
        assert (!$isunknown(vec_data))
        else fail("vec_data unknown while vec_valid is high");
      end
    end

    // Tile source: a word once offered stays on the port until it is taken
    if (!tile_valid || source_moved) begin
      if (!source_done() && segment != pause_segment && $urandom_range(99) >= gap_percent) begin
        tile = schedule_tile[segment];
        tag = stream_tag(source_word(segment, word_index));
        if (schedule_kind[segment] inside {WRONG_TAG, STRAY} && word_index == schedule_position[segment]) begin
          tag = schedule_tag[segment];
        end
        tile_valid = 1'b1;
        tile_tag = tag;
        tile_data = case_word(tile, source_word(segment, word_index));
        offered_tile = tile;
        offered_segment = segment;
      end else if (source_done() && stray_words) begin
        tile_valid = 1'b1;
        tile_tag = STRAY_TAG;
        tile_data = 32'h5A5A_A5A5;
        offered_tile = -1;
        offered_segment = -1;
      end else begin
        tile_valid = 1'b0;
      end
    end
    source_moved = 1'b0;

    // Vector sink
    vec_ready = sink_forced || (!sink_stopped && ($urandom_range(99) < sink_percent));

    // Samples for the next rising edge
    seen_tile_ready = rst_core_n && tile_ready;
    seen_vec_valid = rst_core_n && vec_valid;
    seen_vec_data = vec_data;
  end

  // AHB-Lite protocol checks, on samples taken at the falling edge of hclk
  bit          host_reset_seen = 1'b0;
  bit          host_outputs_known = 1'b0;
  int          host_reset_edges = 0;
  int          host_resets = 0;
  bit          phase_transfer = 1'b0;
  bit          phase_read = 1'b0;
  bit          error_first = 1'b0;
  bit          seen_hreadyout = 1'b1;
  bit          seen_hresp = 1'b0;
  logic [31:0] seen_hrdata = '0;

  // hready as the slave samples it at a rising edge
  function automatic bit ready_at_edge();
    return data_phase_ours ? seen_hreadyout : !other_slave_busy;
  endfunction

  always @(negedge hresetn) begin
    bit again;

    again = host_outputs_known;
    host_reset_seen = 1'b1;
    host_reset_edges = 0;
    host_resets++;
    data_phase_ours = 1'b0;
    hsel = 1'b0;
    htrans = IDLE;
    #1;
    if (again && !hresetn) begin
      assert (hreadyout && !hresp)
      else fail("hreadyout or hresp not cleared at once by hresetn");
    end
  end

  always @(negedge hclk) begin
    seen_hreadyout = hreadyout;
    seen_hresp = hresp;
    seen_hrdata = hrdata;
  end

  always @(posedge hclk) begin
    if (host_reset_seen) begin
      if (!hresetn) begin
        // Nothing moves during the reset, so the live values are safe to read
        if (host_outputs_known) begin
          assert (hreadyout && !hresp && hrdata == '0)
          else fail("AHB outputs not idle during hresetn");
        end
        host_reset_edges++;
        if (host_reset_edges >= 4) host_outputs_known = 1'b1;
        phase_transfer = 1'b0;
        phase_read = 1'b0;
        error_first = 1'b0;
      end else begin
        assert (!$isunknown({seen_hreadyout, seen_hresp}))
        else fail("hreadyout or hresp unknown after reset");

        if (!(phase_read && seen_hreadyout)) begin
          assert (seen_hrdata == '0)
          else fail($sformatf("hrdata is %08h outside the last cycle of a read", seen_hrdata));
        end

        // No transfer in its data phase, after IDLE, BUSY or no select
        if (!phase_transfer) begin
          assert (seen_hreadyout && !seen_hresp)
          else fail("wait state or ERROR in a cycle without a transfer");
        end

        // ERROR is exactly two cycles, the first with hreadyout low
        if (error_first) begin
          assert (seen_hresp && seen_hreadyout)
          else fail("ERROR response without its second cycle");
        end
        if (seen_hresp && seen_hreadyout) begin
          assert (error_first)
          else fail("ERROR response without its first cycle");
        end
        error_first = seen_hresp && !seen_hreadyout;

        if (ready_at_edge()) begin
          phase_transfer = hsel && htrans[1];
          phase_read = hsel && htrans[1] && !hwrite;
        end
      end
    end
  end

  // Fabric select, moved 1 ns after the edge so that the slave samples the old hready
  always @(posedge hclk) begin
    bit select;
    bit ready;

    select = hsel;
    ready = ready_at_edge();
    #1;
    if (hresetn && ready) data_phase_ours = select;
  end

  // AHB master
  function automatic bit is_control_write(bit write, logic [11:0] address, logic [2:0] size);
    return write && size == WORD && address[11:2] == CONTROL[11:2];
  endfunction

  // Every transfer is driven at a falling edge of hclk. A phase ends at the
  // next rising edge if hready, sampled at the falling edge before it, is high.
  bit in_data_phase = 1'b0;
  realtime data_phase_time = 0;

  function automatic bit bus_ready();
    return hready;
  endfunction

  function automatic bit is_gate_register(logic [11:0] address);
    return address[11:2] inside {RATIO_THRESHOLD[11:2], ENERGY_FLOOR[11:2], REJECT_COUNT[11:2]};
  endfunction

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data,
                              output bit error, output bit aborted);
    int resets;
    int engine_resets;
    int cycles;
    bit was_disabled;

    resets = host_resets;
    engine_resets = core_resets;
    was_disabled = engine_disabled;
    if (is_control_write(write, address, size) && data[0]) engine_disabled = 1'b0;

    // Address phase
    @(negedge hclk);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = size;
    while (!bus_ready() && hresetn) @(negedge hclk);

    // Data phase
    @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = write ? data : '0;
    in_data_phase = 1'b1;
    data_phase_time = $realtime;
    cycles = 0;
    while (!hreadyout) begin
      @(negedge hclk);
      cycles++;
      if (cycles > AHB_TIMEOUT) fail($sformatf("AHB access to %03h never completes", address));
    end

    read_data = hrdata;
    error = hresp;
    aborted = host_resets != resets;
    in_data_phase = 1'b0;
    // An ERROR write of 1 changed nothing if the engine is still in reset.
    // Just after the reset ends it may have been done, so ENABLE is unknown.
    if (is_control_write(write, address, size) && !aborted) begin
      if (!data[0] && !error) engine_disabled = 1'b1;
      if (data[0] && error && !rst_core_n) engine_disabled = was_disabled;
    end

    // No run writes a gate register near a reset
    if (write && size == WORD && is_gate_register(address) && !error) begin
      if (aborted || core_resets != engine_resets) fail("bench fault, a gate register write met a reset");
      case (address[11:2])
        RATIO_THRESHOLD[11:2]: known_threshold = data & THRESHOLD_BITS;
        ENERGY_FLOOR[11:2]: known_floor = data & FLOOR_BITS;
        default: known_rejects = data;
      endcase
    end
  endtask

  // Two transfers back to back: the second address phase overlaps the first data phase
  task automatic ahb_pair(input bit first_write, input logic [11:0] first_address,
                          input logic [31:0] first_data, input bit second_write,
                          input logic [11:0] second_address, input logic [31:0] second_data,
                          output logic [31:0] first_read, output logic [31:0] second_read);
    int cycles;

    if (is_control_write(first_write, first_address, WORD) || is_control_write(second_write, second_address, WORD)) begin
      fail("bench fault, ahb_pair does not follow ENABLE");
    end
    if ((first_write && is_gate_register(first_address)) || (second_write && is_gate_register(second_address))) begin
      fail("bench fault, ahb_pair does not follow the gate registers");
    end

    @(negedge hclk);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = first_address;
    hwrite = first_write;
    hsize = WORD;
    while (!bus_ready()) @(negedge hclk);

    @(negedge hclk);
    haddr = second_address;
    hwrite = second_write;
    hwdata = first_write ? first_data : '0;
    cycles = 0;
    while (!hreadyout) begin
      @(negedge hclk);
      cycles++;
      if (cycles > AHB_TIMEOUT) fail("first access of a pair never completes");
    end
    first_read = hrdata;
    if (hresp) fail($sformatf("first access of a pair to %03h got ERROR", first_address));

    @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = second_write ? second_data : '0;
    cycles = 0;
    while (!hreadyout) begin
      @(negedge hclk);
      cycles++;
      if (cycles > AHB_TIMEOUT) fail("second access of a pair never completes");
    end
    second_read = hrdata;
    if (hresp) fail($sformatf("second access of a pair to %03h got ERROR", second_address));
  endtask

  function automatic string response_name(bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    ahb_transfer(1'b1, address, data, WORD, read_data, error, aborted);
    if (error || aborted) fail($sformatf("write of %08h to %03h failed", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_transfer(1'b0, address, '0, WORD, data, error, aborted);
    if (error || aborted) fail($sformatf("read of %03h failed", address));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) fail($sformatf("%s reads %08h, expected %08h", name, data, value));
  endtask

  // An access right after a core reset may still get ERROR, so poll CAPABILITY
  task automatic wait_for_engine();
    logic [31:0] data;
    bit error;
    bit aborted;
    repeat (40) begin
      ahb_transfer(1'b0, CAPABILITY, '0, WORD, data, error, aborted);
      if (!error && !aborted) begin
        if (data !== CAPABILITY_VALUE) fail($sformatf("CAPABILITY reads %08h", data));
        return;
      end
    end
    fail("the engine never answers after its reset");
  endtask

  // Resets
  //
  // Reset pins move a few nanoseconds after a rising edge, away from the
  // falling edges where the bench samples. Each reset ends at the second
  // rising edge of its own clock after the release.
  task automatic assert_core_reset();
    @(posedge clk_core);
    #2;
    rst_core_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge clk_core);
    #2;
    rst_core_n = 1'b1;
  endtask

  task automatic assert_host_reset();
    @(posedge hclk);
    #3;
    hresetn = 1'b0;
  endtask

  task automatic release_host_reset();
    @(posedge hclk);
    #3;
    hresetn = 1'b1;
  endtask

  // The next access then starts at the first falling edge of hclk after the end
  task automatic after_core_reset_ends();
    repeat (2) @(posedge clk_core);
  endtask

  task automatic after_host_reset_ends();
    repeat (2) @(posedge hclk);
  endtask

  // A transfer whose address phase meets the given edge after hresetn rises.
  // No slave is in a data phase there, so hready is high whatever hreadyout is.
  task automatic access_at_host_release(input int edge_number, input bit write, input logic [11:0] address,
                                        input logic [31:0] data, output logic [31:0] read_data,
                                        output bit error);
    int cycles;

    assert_host_reset();
    repeat (4) @(posedge hclk);
    release_host_reset();
    repeat (edge_number - 1) @(posedge hclk);

    @(negedge hclk);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = address;
    hwrite = write;
    hsize = WORD;
    if (!hready) fail("bench fault, hready low with no data phase after hresetn");

    @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = write ? data : '0;
    cycles = 0;
    while (!hready) begin
      @(negedge hclk);
      cycles++;
      if (cycles > AHB_TIMEOUT) fail($sformatf("access at edge %0d after hresetn rose never completes", edge_number));
    end
    read_data = hrdata;
    error = hresp;
  endtask

  task automatic wake_engine();
    repeat (8) @(posedge hclk);
    release_host_reset();
    release_core_reset();
    after_host_reset_ends();
    wait_for_engine();
  endtask

  task automatic start_engine();
    wake_engine();
    write_register(CONTROL, 32'h1);
  endtask

  task automatic pulse_core_reset(int cycles);
    assert_core_reset();
    repeat (cycles - 1) @(posedge clk_core);
    release_core_reset();
  endtask

  task automatic pulse_host_reset(int cycles);
    assert_host_reset();
    repeat (cycles - 1) @(posedge hclk);
    release_host_reset();
  endtask

  task automatic wait_cycles(longint cycles);
    longint deadline;
    deadline = core_cycle + cycles;
    while (core_cycle < deadline) @(posedge clk_core);
  endtask

  task automatic wait_vectors(int count);
    while (vectors_received < count) @(posedge clk_core);
  endtask

  // End of every run, and of each part of a run in parts
  task automatic check_counters(input logic [31:0] status);
    while (!source_done() || expected.size() != 0) @(posedge clk_core);

    // Give a repeated vector time to show
    wait_cycles(64);

    check_register(VECTOR_COUNT, vectors_since_reset, "VECTOR_COUNT");
    check_register(LAST_VECTOR, last_vector, "LAST_VECTOR");
    check_register(TAG_ERROR_COUNT, track_errors, "TAG_ERROR_COUNT");
    check_register(STATUS, status, "STATUS");
    check_register(RATIO_THRESHOLD, known_threshold, "RATIO_THRESHOLD");
    check_register(ENERGY_FLOOR, known_floor, "ENERGY_FLOOR");
    check_register(REJECT_COUNT, known_rejects, "REJECT_COUNT");
    if (follow_plan && plan_outcomes != planned.size()) begin
      fail($sformatf("%0d of %0d tiles of the tag_errors stream ended", plan_outcomes, planned.size()));
    end
  endtask

  task automatic finish_run(input logic [31:0] status);
    check_counters(status);
    $display("%0d vectors, %0d words taken, %0d cycles", vectors_received, words_taken, core_cycle);
    $display("FIGURE cycles %0d", core_cycle);
    pass();
  endtask

  // Runs

  task automatic run_workload();
    logic [31:0] capability;
    longint total;
    int intervals;

    watchdog_cycles = 100000;
    for (int tile = 0; tile < 8; tile++) add_tile(tile);
    start_engine();
    read_register(CAPABILITY, capability);
    $display("FIGURE lanes %0d", capability[7:0]);

    // STATUS in steady state, once just after a vector and once late in the
    // next period. The correlator never stops at full rate, and the next
    // vector's normalizer is busy for more than the last 1,000 cycles.
    for (int index = 2; index < 5; index++) begin
      wait_vectors(index + 1);
      wait_cycles(vector_cycle[index] + 100 - core_cycle);
      check_register(STATUS, 32'h2, "STATUS just after a vector");
      wait_cycles(vector_cycle[index] + VECTOR_CYCLES - 1000 - core_cycle);
      check_register(STATUS, 32'h6, "STATUS before the next vector");
    end

    wait_vectors(8);

    // Steady state means a later tile is still being correlated, so the last
    // vector, whose normalizer runs alone, is left out.
    total = 0;
    intervals = 0;
    for (int index = 2; index < 7; index++) begin
      longint interval;
      interval = vector_cycle[index] - vector_cycle[index - 1];
      $display("vector interval %0d: %0d cycles", index, interval);
      if (interval != VECTOR_CYCLES) fail($sformatf("vectors %0d and %0d are %0d cycles apart", index - 1, index, interval));
      total += interval;
      intervals++;
    end
    if (total % intervals == 0) begin
      $display("FIGURE vector_cycles %0d", total / intervals);
    end else begin
      $display("FIGURE vector_cycles %0.2f", real'(total) / intervals);
    end
    $display("latency of vector 0: %0d cycles", vector_cycle[0]);
    finish_run(32'h0);
  endtask

  task automatic run_backpressure();
    logic [31:0] status;
    logic [31:0] count;
    longint hold_start;
    longint stall_start;
    longint taken;
    int received_before;
    int delay;
    int old_reads;
    int new_reads;

    watchdog_cycles = 160000;
    for (int tile = 0; tile < 8; tile++) add_tile(tile);
    sink_percent = 50;
    gap_percent = 20;
    start_engine();
    wait_vectors(1);

    // vec_ready low until the queue reaches the loader. Both window buffers
    // fill at once, since the loader is faster than the correlator, but
    // without back-pressure one is freed within a vector period. A gap of one
    // and a half periods therefore means that the correlator itself waits.
    sink_stopped = 1'b1;
    gap_percent = 0;
    hold_start = core_cycle;
    received_before = vectors_received;
    while (!seen_vec_valid) @(posedge clk_core);
    read_register(STATUS, status);
    if (status[3] !== 1'b1 || status[31:4] !== '0) fail($sformatf("STATUS reads %08h while a vector waits", status));

    stall_start = core_cycle;
    taken = words_taken;
    while (core_cycle < stall_start + VECTOR_CYCLES * 3 / 2) begin
      @(posedge clk_core);
      if (words_taken != taken || !tile_valid) begin
        stall_start = core_cycle;
        taken = words_taken;
      end
      if (core_cycle > hold_start + 60000) fail("tile_ready never stayed low under back-pressure");
    end
    $display("no word taken from cycle %0d, %0d cycles into the hold, after %0d words", stall_start,
             stall_start - hold_start, words_taken);
    if (vectors_received != received_before) fail("a vector moved while vec_ready was low");
    read_register(STATUS, status);
    if (status !== 32'hC) fail($sformatf("STATUS reads %08h while the engine is stalled", status));

    // The queue holds the vector in the output register, one in the peak
    // fit, a map at the normalizer, a tile at the correlator and one in the
    // other window buffer. Only the pin register and the skid buffer may
    // hold words beyond that.
    if (words_taken < (vectors_received + 5) * TILE_WORDS || words_taken > (vectors_received + 5) * TILE_WORDS + 3) begin
      fail($sformatf("%0d words taken with %0d vectors out at the stall", words_taken, vectors_received));
    end

    // Each remaining vector is taken at a different point of a VECTOR_COUNT
    // read, so that some read meets the count as it changes.
    old_reads = 0;
    new_reads = 0;
    delay = 2;
    while (!source_done() || expected.size() != 0) begin
      int previous;

      while (!seen_vec_valid) @(posedge clk_core);
      previous = vectors_since_reset;
      fork
        read_register(VECTOR_COUNT, count);
        begin
          wait_cycles(delay);
          sink_forced = 1'b1;
          while (sink_forced) @(posedge clk_core);
        end
      join
      $display("VECTOR_COUNT %0d with the vector taken %0d cycles into the read", count, delay);
      if (count == previous) begin
        old_reads++;
      end else if (count == previous + 1) begin
        new_reads++;
      end else begin
        fail($sformatf("VECTOR_COUNT reads %0d while it moves from %0d", count, previous));
      end
      delay++;
    end
    if (old_reads == 0 || new_reads == 0) fail("no VECTOR_COUNT read met the change");
    if (words_taken != 8 * TILE_WORDS) fail($sformatf("%0d words taken for 8 tiles", words_taken));
    finish_run(32'h0);
  endtask

  logic [31:0] background_read = '0;
  bit          background_error = 1'b0;
  bit          background_aborted = 1'b0;
  bit          background_done = 1'b0;

  int answered_first_writes = 0;
  int cut_writes = 0;
  int done_before_writes = 0;
  int done_after_writes = 0;

  task automatic run_core_reset();
    logic [31:0] data;
    bit error;
    bit aborted;
    int okay_writes;

    watchdog_cycles = 100000;
    for (int tile = 0; tile < 6; tile++) add_tile(tile);
    sink_percent = 75;
    start_engine();
    wait_vectors(1);
    while (word_index < 100 || word_index > 1300) @(posedge clk_core);

    $display("core reset at cycle %0d, tile %0d word %0d", core_cycle, segment, word_index);
    pulse_core_reset(10);
    after_core_reset_ends();

    // A first-cycle write that gets OKAY must be done. One that gets ERROR
    // may or may not have been done, but CONTROL must hold 0 or 1.
    ahb_transfer(1'b1, CONTROL, 32'h1, WORD, data, error, aborted);
    $display("first write after core reset: %s", response_name(error));
    if (error) begin
      wait_for_engine();
      read_register(CONTROL, data);
      if (data !== 32'h0 && data !== 32'h1) fail($sformatf("CONTROL reads %08h after an ERROR write", data));
      write_register(CONTROL, 32'h1);
    end else begin
      check_register(CONTROL, 32'h1, "CONTROL after a first-cycle write");
    end
    check_register(VECTOR_COUNT, 32'h0, "VECTOR_COUNT after core reset");
    check_register(LAST_VECTOR, 32'h0, "LAST_VECTOR after core reset");

    // Short resets, each followed by a write started one hclk cycle later
    // than the one before, across the window in which ERROR is allowed
    okay_writes = 0;
    for (int delay = 1; delay <= 6; delay++) begin
      pulse_core_reset(4);
      after_core_reset_ends();
      repeat (delay) @(posedge hclk);
      ahb_transfer(1'b1, CONTROL, 32'h1, WORD, data, error, aborted);
      $display("write %0d hclk cycles after core reset: %s", delay, response_name(error));
      if (error) begin
        wait_for_engine();
        read_register(CONTROL, data);
        if (data !== 32'h0 && data !== 32'h1) fail($sformatf("CONTROL reads %08h after an ERROR write", data));
        write_register(CONTROL, 32'h1);
      end else begin
        if (delay <= 4) okay_writes++;
        check_register(CONTROL, 32'h1, "CONTROL after an early write");
      end
      if (delay == 6 && error) fail("a write six hclk cycles after core reset got ERROR");
    end
    if (okay_writes == 0) fail("no write within four hclk cycles of core reset got OKAY");

    // Writes cut by short core resets at every offset from the start of the
    // data phase up to the answer, in steps of 0.5 ns
    pulse_core_reset(4);
    after_core_reset_ends();
    wait_for_engine();
    for (int width = 1; width <= 3; width++) begin
      for (int step = 0; step < 160; step++) begin
        write_across_core_reset(width, 0.25 + 0.5 * step);
      end
    end
    $display("writes across a core reset: %0d answered before it, %0d ERROR, %0d OKAY done before it, %0d OKAY done after it",
             answered_first_writes, cut_writes, done_before_writes, done_after_writes);
    if (cut_writes == 0) fail("no write of ENABLE was cut by a core reset");
    write_register(CONTROL, 32'h1);
    finish_run(32'h0);
  endtask

  // A write of 1 to ENABLE, from 0, with a core reset of width cycles that
  // starts offset_ns after the edge that opens the data phase. The reset pin
  // still moves 2 ns after a clk_core edge, so hclk is stretched once to put
  // that edge where the offset needs it.
  //
  // The access did not start in the window after a reset, so an ERROR must
  // leave CONTROL at its reset value. An OKAY must show on tile_ready before
  // the reset or in CONTROL after it.
  task automatic write_across_core_reset(input int width, input real offset_ns);
    logic [31:0] control;
    bit error;
    bit aborted;
    bit answered_first;
    realtime data_phase_start;
    realtime reset_time;
    real stretch;
    string trial;

    trial = $sformatf("write of ENABLE with a %0d-cycle core reset %0.2f ns into its data phase", width, offset_ns);

    // The next falling edge of hclk is 15 ns away, the address phase ends 10 ns
    // after it plus the stretch, and the reset must fall on a clk_core edge + 2 ns
    @(negedge hclk);
    #5;
    data_phase_start = $realtime + 25.0;
    reset_time = core_edge_time + 2.0;
    while (reset_time < data_phase_start + offset_ns) reset_time += core_period_ns;
    stretch = reset_time - (data_phase_start + offset_ns);
    data_phase_start += stretch;
    hclk_shift_ns = stretch;

    enable_shown = 1'b0;
    watch_enable = 1'b1;
    background_done = 1'b0;
    fork
      begin
        ahb_transfer(1'b1, CONTROL, 32'h1, WORD, background_read, background_error, background_aborted);
        background_done = 1'b1;
      end
    join_none

    #(reset_time - $realtime);
    watch_enable = 1'b0;
    answered_first = background_done;
    rst_core_n = 1'b0;
    repeat (width - 1) @(posedge clk_core);
    release_core_reset();
    after_core_reset_ends();
    repeat (6) @(posedge hclk);
    while (!background_done) @(posedge hclk);
    if (data_phase_time < data_phase_start + 9.999 || data_phase_time > data_phase_start + 10.001) begin
      fail($sformatf("bench fault, the data phase of the write opened at %0.3f ns instead of %0.3f ns",
                     data_phase_time - 10.0, data_phase_start));
    end

    // Outside the window after the reset
    ahb_transfer(1'b0, CONTROL, '0, WORD, control, error, aborted);
    $display("%s: %s, then CONTROL %08h", trial, response_name(background_error), control);
    if (error) fail($sformatf("read of CONTROL six hclk cycles after a core reset got ERROR, after a %s", trial));
    if (control[31:1] !== '0) fail($sformatf("CONTROL reads %08h after a %s", control, trial));

    if (answered_first) begin
      if (background_error || control[0]) begin
        fail($sformatf("%s, answered %s before the reset, then CONTROL reads %08h", trial,
                       response_name(background_error), control));
      end
      answered_first_writes++;
    end else if (background_error) begin
      if (control[0]) fail($sformatf("%s got ERROR, and CONTROL then reads %08h", trial, control));
      cut_writes++;
    end else if (control[0]) begin
      done_after_writes++;
    end else if (enable_shown) begin
      done_before_writes++;
    end else begin
      fail($sformatf("%s got OKAY, but neither tile_ready before the reset nor CONTROL after it shows ENABLE", trial));
    end

    if (control[0]) write_register(CONTROL, 32'h0);
  endtask

  task automatic run_host_reset();
    logic [31:0] data;
    bit error;
    bit aborted;

    watchdog_cycles = 60000;
    for (int tile = 0; tile < 3; tile++) add_tile(tile);
    start_engine();
    while (words_taken < 2000) @(posedge clk_core);

    // hresetn in the first data-phase cycle of a write of the value CONTROL
    // already holds, where hreadyout must still be low
    background_done = 1'b0;
    fork
      begin
        ahb_transfer(1'b1, CONTROL, 32'h1, WORD, background_read, background_error, background_aborted);
        background_done = 1'b1;
      end
    join_none
    @(negedge hclk);
    while (!in_data_phase) @(negedge hclk);
    #3;
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    release_host_reset();
    while (!background_done) @(posedge hclk);
    if (!background_aborted) fail("hresetn did not reach the access in flight");
    after_host_reset_ends();
    ahb_transfer(1'b0, CONTROL, '0, WORD, data, error, aborted);
    if (error || data !== 32'h1) fail($sformatf("first read after hresetn: %s %08h", response_name(error), data));

    // hresetn while idle, vectors flowing
    wait_vectors(1);
    pulse_host_reset(8);
    after_host_reset_ends();
    ahb_transfer(1'b0, CAPABILITY, '0, WORD, data, error, aborted);
    if (error || data !== CAPABILITY_VALUE) fail($sformatf("first read after hresetn: %s %08h", response_name(error), data));
    check_register(CONTROL, 32'h1, "CONTROL after hresetn");

    // A write and a read at the first and at the second edge after hresetn
    // rises, with the engine running, must be served
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      logic [31:0] control;

      access_at_host_release(edge_number, 1'b1, CONTROL, 32'h0, data, error);
      read_register(CONTROL, control);
      $display("write of 0 to CONTROL at edge %0d after hresetn: %s, CONTROL %08h", edge_number,
               response_name(error), control);
      if (error || control !== 32'h0) begin
        fail($sformatf("write of 0 to CONTROL at edge %0d after hresetn rose gets %s, and CONTROL reads %08h",
                       edge_number, response_name(error), control));
      end
      engine_disabled = 1'b1;
      write_register(CONTROL, 32'h1);

      access_at_host_release(edge_number, 1'b0, CAPABILITY, '0, data, error);
      $display("read of CAPABILITY at edge %0d after hresetn: %s %08h", edge_number, response_name(error), data);
      if (error || data !== CAPABILITY_VALUE) begin
        fail($sformatf("read of CAPABILITY at edge %0d after hresetn rose gives %s %08h", edge_number,
                       response_name(error), data));
      end
    end
    finish_run(32'h0);
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    logic [31:0] second;
    bit error;
    bit aborted;
    logic [11:0] mapped [9];
    logic [11:0] unmapped [9];

    mapped = '{CAPABILITY, CONTROL, STATUS, VECTOR_COUNT, TAG_ERROR_COUNT, LAST_VECTOR,
               RATIO_THRESHOLD, ENERGY_FLOOR, REJECT_COUNT};
    unmapped = '{12'h018, 12'h01C, 12'h02C, 12'h030, 12'h100, 12'h404, 12'h7FC, 12'h804, 12'hFFC};
    watchdog_cycles = 40000;
    stray_words = 1'b1;

    // Host out of reset while the engine is still in reset
    repeat (8) @(posedge hclk);
    release_host_reset();
    after_host_reset_ends();
    ahb_transfer(1'b0, CAPABILITY, '0, WORD, data, error, aborted);
    if (!error) fail("read got OKAY while the engine is in reset");
    ahb_transfer(1'b1, CONTROL, 32'h1, WORD, data, error, aborted);
    if (!error) fail("write got OKAY while the engine is in reset");

    release_core_reset();
    after_core_reset_ends();
    ahb_transfer(1'b0, CAPABILITY, '0, WORD, data, error, aborted);
    if (!error && data !== CAPABILITY_VALUE) fail($sformatf("first read after core reset gives %08h", data));
    wait_for_engine();
    check_register(CONTROL, 32'h0, "CONTROL after a write during reset");
    check_register(STATUS, 32'h1, "STATUS after reset");

    // IDLE and BUSY with hsel high, dressed as a write of ENABLE
    @(negedge hclk);
    hsel = 1'b1;
    htrans = IDLE;
    haddr = CONTROL;
    hwrite = 1'b1;
    hwdata = 32'h1;
    repeat (3) @(negedge hclk);
    htrans = BUSY;
    repeat (3) @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = '0;
    check_register(CONTROL, 32'h0, "CONTROL after IDLE and BUSY");

    // NONSEQ while another slave holds hready low starts nothing
    @(negedge hclk);
    other_slave_busy = 1'b1;
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = CONTROL;
    hwrite = 1'b1;
    hwdata = 32'h1;
    repeat (3) @(negedge hclk);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    other_slave_busy = 1'b0;
    @(negedge hclk);
    hwdata = '0;
    check_register(CONTROL, 32'h0, "CONTROL after a NONSEQ with hready low");

    // Byte and halfword transfers
    ahb_transfer(1'b1, CONTROL, 32'hFFFF_FFFF, BYTE, data, error, aborted);
    if (!error) fail("byte write got OKAY");
    ahb_transfer(1'b1, CONTROL, 32'hFFFF_FFFF, HALFWORD, data, error, aborted);
    if (!error) fail("halfword write got OKAY");
    ahb_transfer(1'b0, CAPABILITY, '0, BYTE, data, error, aborted);
    if (!error) fail("byte read got OKAY");
    ahb_transfer(1'b0, CAPABILITY, '0, HALFWORD, data, error, aborted);
    if (!error) fail("halfword read got OKAY");
    ahb_transfer(1'b1, RATIO_THRESHOLD, 32'hFFFF_FFFF, BYTE, data, error, aborted);
    if (!error) fail("byte write of RATIO_THRESHOLD got OKAY");
    ahb_transfer(1'b1, REJECT_COUNT, 32'hFFFF_FFFF, HALFWORD, data, error, aborted);
    if (!error) fail("halfword write of REJECT_COUNT got OKAY");
    check_register(CONTROL, 32'h0, "CONTROL after byte and halfword writes");
    check_register(RATIO_THRESHOLD, 32'h0, "RATIO_THRESHOLD after a byte write");
    check_register(REJECT_COUNT, 32'h0, "REJECT_COUNT after a halfword write");

    // Every register, with ones and then with zeros
    foreach (mapped[index]) write_register(mapped[index], 32'hFFFF_FFFF);
    foreach (unmapped[index]) write_register(unmapped[index], 32'h0000_0000);
    check_register(CAPABILITY, CAPABILITY_VALUE, "CAPABILITY");
    check_register(CONTROL, 32'h1, "CONTROL after ones");
    check_register(STATUS, 32'h1, "STATUS");
    check_register(VECTOR_COUNT, 32'h0, "VECTOR_COUNT");
    check_register(TAG_ERROR_COUNT, 32'h0, "TAG_ERROR_COUNT");
    check_register(LAST_VECTOR, 32'h0, "LAST_VECTOR");
    check_register(RATIO_THRESHOLD, THRESHOLD_BITS, "RATIO_THRESHOLD after ones");
    check_register(ENERGY_FLOOR, FLOOR_BITS, "ENERGY_FLOOR after ones");
    check_register(REJECT_COUNT, COUNT_END, "REJECT_COUNT after ones");
    foreach (unmapped[index]) check_register(unmapped[index], 32'h0, $sformatf("unmapped %03h", unmapped[index]));

    foreach (mapped[index]) write_register(mapped[index], 32'hFFFF_FFFE);
    foreach (unmapped[index]) write_register(unmapped[index], 32'hFFFF_FFFF);
    check_register(CONTROL, 32'h0, "CONTROL after zeros");
    check_register(CAPABILITY, CAPABILITY_VALUE, "CAPABILITY after writes");
    check_register(RATIO_THRESHOLD, 32'h0000_0FFE, "RATIO_THRESHOLD after zeros");
    check_register(ENERGY_FLOOR, 32'h003F_FFFE, "ENERGY_FLOOR after zeros");
    check_register(REJECT_COUNT, 32'hFFFF_FFFE, "REJECT_COUNT after zeros");
    foreach (unmapped[index]) check_register(unmapped[index], 32'h0, $sformatf("unmapped %03h", unmapped[index]));

    // haddr[1:0] is ignored
    check_register(12'h003, CAPABILITY_VALUE, "CAPABILITY at 003");
    write_register(12'h006, 32'h1);
    check_register(CONTROL, 32'h1, "CONTROL after a write to 006");
    write_register(12'h023, 32'h0000_0A5C);
    check_register(RATIO_THRESHOLD, 32'h0000_0A5C, "RATIO_THRESHOLD after a write to 023");
    write_register(12'h025, 32'hFFEA_5A5A);
    check_register(ENERGY_FLOOR, 32'h002A_5A5A, "ENERGY_FLOOR after a write to 025");

    // Back-to-back reads, and a read behind a write
    ahb_pair(1'b0, CAPABILITY, '0, 1'b0, CONTROL, '0, data, second);
    if (data !== CAPABILITY_VALUE || second !== 32'h1) fail($sformatf("back-to-back reads give %08h %08h", data, second));
    ahb_pair(1'b0, STATUS, '0, 1'b0, STATUS, '0, data, second);
    if (data !== 32'h1 || second !== 32'h1) fail($sformatf("back-to-back STATUS reads give %08h %08h", data, second));
    ahb_pair(1'b1, 12'h018, 32'h1234_5678, 1'b0, CAPABILITY, '0, data, second);
    if (second !== CAPABILITY_VALUE) fail($sformatf("read behind a write gives %08h", second));

    // Core reset during an access and while accesses arrive
    background_done = 1'b0;
    fork
      begin
        ahb_transfer(1'b0, CAPABILITY, '0, WORD, background_read, background_error, background_aborted);
        background_done = 1'b1;
      end
    join_none
    @(negedge hclk);
    while (!in_data_phase) @(negedge hclk);
    #3;
    rst_core_n = 1'b0;
    while (!background_done) @(posedge hclk);
    if (!background_error && background_read !== CAPABILITY_VALUE) fail($sformatf("read cut by core reset gives %08h", background_read));
    repeat (4) @(posedge hclk);
    ahb_transfer(1'b1, CONTROL, 32'h1, WORD, data, error, aborted);
    if (!error) fail("write got OKAY during core reset");
    ahb_transfer(1'b0, STATUS, '0, WORD, data, error, aborted);
    if (!error) fail("read got OKAY during core reset");
    release_core_reset();
    after_core_reset_ends();
    ahb_transfer(1'b0, CONTROL, '0, WORD, data, error, aborted);
    if (!error && data !== 32'h0) fail($sformatf("first read of CONTROL after core reset gives %08h", data));
    wait_for_engine();
    check_register(CONTROL, 32'h0, "CONTROL after core reset");
    check_register(RATIO_THRESHOLD, 32'h0, "RATIO_THRESHOLD after core reset");
    check_register(ENERGY_FLOOR, 32'h0, "ENERGY_FLOOR after core reset");
    check_register(REJECT_COUNT, 32'h0, "REJECT_COUNT after core reset");

    // hresetn alone while idle keeps the engine's registers
    write_register(RATIO_THRESHOLD, 32'h0000_05A5);
    write_register(ENERGY_FLOOR, 32'h0015_A5A5);
    write_register(REJECT_COUNT, 32'h8765_4321);
    pulse_host_reset(4);
    after_host_reset_ends();
    check_register(CAPABILITY, CAPABILITY_VALUE, "CAPABILITY after hresetn");
    check_register(RATIO_THRESHOLD, 32'h0000_05A5, "RATIO_THRESHOLD after hresetn");
    check_register(ENERGY_FLOOR, 32'h0015_A5A5, "ENERGY_FLOOR after hresetn");
    check_register(REJECT_COUNT, 32'h8765_4321, "REJECT_COUNT after hresetn");

    slow_core_accesses();

    // A read whose address phase meets the first edge after hresetn rises is
    // served, through the synchronizer and with test_mode passing the pin
    read_at_host_release(1'b0);
    read_at_host_release(1'b1);
    finish_run(32'h1);
  endtask

  // Accesses back to back with clk_core four to eight times slower than hclk.
  // The acknowledge of one access then falls several hclk cycles after the
  // slave's own gap between requests has run out, and the next request must
  // still wait for it, or it takes the answer of the access before. The
  // periods are multiples of 1.25 ns, so no clk_core edge meets one of hclk.
  task automatic slow_core_accesses();
    real periods [3];
    logic [31:0] control;
    logic [31:0] threshold;
    logic [31:0] data;
    logic [31:0] second;
    string clock;

    periods = '{50.0, 75.0, 100.0};
    foreach (periods[period]) begin
      core_half_ns = periods[period] / 2.0;
      repeat (2) @(posedge clk_core);
      clock = $sformatf("at a clk_core of %0.0f ns", periods[period]);
      control = period % 2 == 0 ? 32'h1 : 32'h0;
      threshold = 32'h0000_0300 + 32'(period);

      write_register(CONTROL, control);
      check_register(CAPABILITY, CAPABILITY_VALUE, {"CAPABILITY after CONTROL ", clock});
      check_register(STATUS, 32'h1, {"STATUS ", clock});
      check_register(CAPABILITY, CAPABILITY_VALUE, {"CAPABILITY after STATUS ", clock});
      check_register(CONTROL, control, {"CONTROL ", clock});
      ahb_pair(1'b0, CAPABILITY, '0, 1'b0, STATUS, '0, data, second);
      if (data !== CAPABILITY_VALUE || second !== 32'h1) begin
        fail($sformatf("back-to-back reads %s give %08h %08h", clock, data, second));
      end

      write_register(RATIO_THRESHOLD, threshold);
      check_register(RATIO_THRESHOLD, threshold, {"RATIO_THRESHOLD ", clock});
      check_register(CAPABILITY, CAPABILITY_VALUE, {"CAPABILITY after RATIO_THRESHOLD ", clock});
    end

    core_half_ns = core_period_ns / 2.0;
    repeat (2) @(posedge clk_core);
    write_register(CONTROL, 32'h0);
    check_register(CONTROL, 32'h0, "CONTROL after the slow clk_core");
  endtask

  task automatic read_at_host_release(input bit bypass);
    logic [31:0] data;
    bit error;

    @(negedge hclk);
    test_mode = bypass;
    access_at_host_release(1, 1'b0, CAPABILITY, '0, data, error);
    if (error || data !== CAPABILITY_VALUE) begin
      fail($sformatf("a read at the first edge after hresetn rose, test_mode %0d, gives %s %08h", bypass,
                     response_name(error), data));
    end

    @(negedge hclk);
    test_mode = 1'b0;
    after_host_reset_ends();
  endtask

  // The lost-start part, then the realignment part
  task automatic run_lost_start();
    lost_start_tiles();
    realignment_tiles();
  endtask

  // Tiles that lost their start word, each behind a whole tile or one cut
  // short, and a stray word after a whole tile. Then a word from behind, a
  // core reset, and a tile from word 1 on whose first word follows position
  // 0, which must begin no tile, since a reset leaves no reference.
  task automatic lost_start_tiles();
    watchdog_cycles = 120000;
    add_tile(0);
    add_segment({16'd1, 16'(SKIP_LINE), 16'd0, 16'h0000});
    add_tile(2);
    add_segment({16'd3, 16'(TRUNCATE), 16'd1452, 16'h0000});
    add_segment({16'd4, 16'(SKIP_LINE), 16'd0, 16'h0000});
    add_tile(5);
    add_segment({16'd6, 16'(REPEAT_WORD), 16'(TILE_WORDS - 1), 16'h0000});
    add_tile(7);
    add_segment({16'd7, 16'(STRAY), 16'd0, 16'h0008});
    add_segment({16'd0, 16'(WRONG_TAG), 16'd0, 16'h0001});
    add_tile(1);
    planned = '{tile_vectors[0] | MEASURED, '0, tile_vectors[2] | MEASURED, '0, '0, tile_vectors[5] | MEASURED,
                tile_vectors[6] | MEASURED, tile_vectors[7] | MEASURED, tile_vectors[1] | MEASURED};
    follow_plan = 1'b1;
    pause_segment = 9;
    start_engine();

    while (segment < pause_segment || expected.size() != 0) @(posedge clk_core);
    wait_cycles(16);
    if (vectors_received != 8 || track_errors != 3) begin
      fail($sformatf("%0d vectors and %0d tag errors for the lost_start stream, expected 8 and 3", vectors_received,
                     track_errors));
    end
    check_register(TAG_ERROR_COUNT, 32'd3, "TAG_ERROR_COUNT before the core reset");

    pulse_core_reset(4);
    after_core_reset_ends();
    wait_for_engine();
    pause_segment = -1;
    write_register(CONTROL, 32'h1);
    check_counters(32'h0);
  endtask

  // Behind the whole tile that ended the first part: tile 8, tile 9 with the
  // tag of word 93 from ahead, tile 10, tile 11 with line 18 of frame 1 sent
  // twice in a row, tile 12 with its last line sent again after it, and tile
  // 13. Then two tiles in a row that lost their first line, and a whole tile,
  // lines sent again from one and from two lines behind, and a tile without
  // its first line right after a core reset. Arrivals are held to the plan
  // and the counts to fixed values, apart from the tag rules of the bench.
  task automatic realignment_tiles();
    int first;

    watchdog_cycles = core_cycle + 170000;
    first = vectors_received;

    // Words sent again and a tag from ahead
    planned.push_back(tile_vectors[8] | MEASURED);
    planned.push_back('0);
    planned.push_back(tile_vectors[10] | MEASURED);
    planned.push_back('0);
    planned.push_back(tile_vectors[12] | MEASURED);
    planned.push_back(tile_vectors[13] | MEASURED);
    add_tile(8);
    add_segment({16'd9, 16'(WRONG_TAG), 16'd93, 16'h017B});
    add_tile(10);
    add_repeat(11, 270, 275);
    add_repeat(12, TILE_WORDS - LINE_WORDS, TILE_WORDS - 1);
    add_tile(13);
    check_counters(32'h0);
    if (vectors_received - first != 6 || track_errors != 2) begin
      fail($sformatf("%0d vectors and %0d tag errors after the repeated words, expected 6 and 2",
                     vectors_received - first, track_errors));
    end
    check_register(TAG_ERROR_COUNT, 32'd2, "TAG_ERROR_COUNT after the repeated words");

    // Two tiles in a row without their first line
    planned.push_back('0);
    planned.push_back('0);
    planned.push_back(tile_vectors[16] | MEASURED);
    add_segment({16'd14, 16'(SKIP_LINE), 16'd0, 16'h0000});
    add_segment({16'd15, 16'(SKIP_LINE), 16'd0, 16'h0000});
    add_tile(16);

    // The source steps over a left-out line only when a word moves, and none
    // has since it ran out, so we step over the first one here
    settle_source();

    check_counters(32'h0);
    if (vectors_received - first != 9 || track_errors != 4) begin
      fail($sformatf("%0d vectors and %0d tag errors after the tiles without a first line, expected 9 and 4",
                     vectors_received - first, track_errors));
    end
    check_register(TAG_ERROR_COUNT, 32'd4, "TAG_ERROR_COUNT after the tiles without a first line");

    // Lines sent again from one line behind, across a frame end, and from
    // two lines behind. Tile 4 is cut at word 270 and its words 270 and 271
    // then begin a tile that lost its start word, so it gives two vectors of
    // 0 and two tag errors.
    planned.push_back('0);
    planned.push_back('0);
    planned.push_back('0);
    planned.push_back(tile_vectors[5] | MEASURED);
    add_repeat(3, 318, 329);
    add_repeat(4, 270, 287);
    add_tile(5);
    check_counters(32'h0);
    if (vectors_received - first != 13 || track_errors != 7) begin
      fail($sformatf("%0d vectors and %0d tag errors after the lines sent again, expected 13 and 7",
                     vectors_received - first, track_errors));
    end
    check_register(TAG_ERROR_COUNT, 32'd7, "TAG_ERROR_COUNT after the lines sent again");

    // After a core reset, tile 6 with its start word tagged 16'h0000, then
    // tile 7 without its first line. Tile 6 stores nothing, so no reference
    // is set and tile 7 begins no tile.
    pulse_core_reset(4);
    after_core_reset_ends();
    wait_for_engine();
    planned.push_back(tile_vectors[2] | MEASURED);
    add_segment({16'd6, 16'(WRONG_TAG), 16'd0, 16'h0000});
    add_segment({16'd7, 16'(SKIP_LINE), 16'd0, 16'h0000});
    add_tile(2);
    write_register(CONTROL, 32'h1);
    check_counters(32'h0);
    if (vectors_received - first != 14 || track_errors != 0) begin
      fail($sformatf("%0d vectors and %0d tag errors after the core reset, expected 14 and 0",
                     vectors_received - first, track_errors));
    end
    check_register(TAG_ERROR_COUNT, 32'd0, "TAG_ERROR_COUNT after the core reset");
    finish_run(32'h0);
  endtask

  // Engine resets too short for the slave to see, across a read of STATUS
  // and a write of RATIO_THRESHOLD back to back, with the engine idle
  int          short_trials = 0;
  int          short_write_errors = 0;
  int          short_read_errors = 0;
  int          short_late_pulses = 0;
  int          short_failures = 0;
  localparam logic [31:0] RATIO_WRITTEN = 32'h0000_0180;

  // Every trial runs, and the run fails at the end if any broke a rule
  function automatic void trial_fault(string reason);
    short_failures++;
    $display("trial fault: %s", reason);
  endfunction

  task automatic run_short_core_reset();
    real periods [3];
    real widths [3];

    periods = '{25.7, 31.28, 31.9};
    widths = '{0.19, 0.6, 2.5};
    watchdog_cycles = 700000;
    repeat (8) @(posedge hclk);
    release_host_reset();
    release_core_reset();
    after_host_reset_ends();
    wait_for_engine();

    foreach (periods[period]) begin
      foreach (widths[width]) begin
        for (real offset = 0.1; offset < 10.0 * periods[period]; offset += 0.5) begin
          pair_across_short_reset(periods[period], widths[width], offset);
        end
      end
    end
    $display("%0d pairs across a short core reset: %0d reads and %0d writes ended with ERROR, %0d resets within the write",
             short_trials, short_read_errors, short_write_errors, short_late_pulses);
    if (short_failures != 0) fail($sformatf("%0d of %0d pairs across a short core reset broke the rules", short_failures, short_trials));
    if (short_write_errors == 0) fail("no write of a pair met a core reset");

    hclk_half_ns = 10.0;
    pulse_core_reset(4);
    after_core_reset_ends();
    wait_for_engine();
    finish_run(32'h1);
  endtask

  // A read of STATUS whose address phase completes at edge h of hclk, a write
  // of 1.5 to RATIO_THRESHOLD behind it, and a core reset of width_ns that
  // starts offset_ns after h. Each trial starts from both resets with the
  // gate registers at 0.
  task automatic pair_across_short_reset(input real period_ns, input real width_ns, input real offset_ns);
    logic [31:0] status;
    logic [31:0] threshold;
    bit read_error;
    bit write_error;
    realtime pulse_time;
    realtime write_start;
    int cycles;
    string trial;

    trial = $sformatf("hclk %0.2f ns, core reset of %0.2f ns at %0.2f ns after the read", period_ns, width_ns, offset_ns);
    hclk_half_ns = period_ns / 2.0;
    pulse_host_reset(2);
    after_host_reset_ends();
    pulse_core_reset(2);
    after_core_reset_ends();
    wait_for_engine();

    @(negedge hclk);
    hsel = 1'b1;
    htrans = NONSEQ;
    haddr = STATUS;
    hwrite = 1'b0;
    hsize = WORD;
    pulse_time = $realtime + hclk_half_ns + offset_ns;
    write_start = 0;

    fork
      begin
        #(pulse_time - $realtime);
        rst_core_n = 1'b0;
        #(width_ns);
        rst_core_n = 1'b1;
      end
      begin
        @(negedge hclk);
        haddr = RATIO_THRESHOLD;
        hwrite = 1'b1;
        cycles = 0;
        while (!hreadyout) begin
          @(negedge hclk);
          if (++cycles > AHB_TIMEOUT) fail($sformatf("read of STATUS never completes, %s", trial));
        end
        status = hrdata;
        read_error = hresp;
        write_start = $realtime + hclk_half_ns;

        @(negedge hclk);
        hsel = 1'b0;
        htrans = IDLE;
        hwrite = 1'b0;
        hwdata = RATIO_WRITTEN;
        cycles = 0;
        while (!hreadyout) begin
          @(negedge hclk);
          if (++cycles > AHB_TIMEOUT) fail($sformatf("write of RATIO_THRESHOLD never completes, %s", trial));
        end
        write_error = hresp;
        @(negedge hclk);
        hwdata = '0;
      end
    join

    // Past the window after the reset
    repeat (8) @(posedge hclk);
    read_register(RATIO_THRESHOLD, threshold);
    known_threshold = threshold;
    short_trials++;
    if (read_error) short_read_errors++;
    if (write_error) short_write_errors++;

    if (!read_error && status !== 32'h1) trial_fault($sformatf("read of STATUS gives %08h, %s", status, trial));
    if (threshold !== '0 && threshold !== RATIO_WRITTEN) trial_fault($sformatf("RATIO_THRESHOLD reads %08h, %s", threshold, trial));
    if (write_error && threshold !== '0) begin
      trial_fault($sformatf("write of RATIO_THRESHOLD got ERROR, and RATIO_THRESHOLD then reads %08h, %s", threshold, trial));
    end

    // A write that the register file may have done before the reset can end
    // OKAY and still be undone by it
    if (pulse_time < write_start) begin
      if (!write_error && threshold !== RATIO_WRITTEN) begin
        trial_fault($sformatf("write of RATIO_THRESHOLD got OKAY, and RATIO_THRESHOLD then reads %08h, %s", threshold, trial));
      end
    end else begin
      short_late_pulses++;
    end
  endtask

  task automatic run_tag_errors();
    logic [31:0] count;
    int earliest;
    int latest;
    int reads;

    watchdog_cycles = 110000;
    foreach (tag_error_plan[index]) add_segment(tag_error_plan[index]);
    // A tile that ended with a tag error still gives 0, a complete one its measured vector
    foreach (tag_error_vectors[index]) begin
      planned.push_back(tag_error_vectors[index] == '0 ? '0 : tag_error_vectors[index] | MEASURED);
    end

    // Tile 5 cut after 1,000 words by the start word of a whole tile 6, then
    // tile 7. The start word ends tile 5 with a tag error and begins tile 6.
    add_segment({16'd5, 16'(TRUNCATE), 16'd1000, 16'h0000});
    add_tile(6);
    add_tile(7);
    planned.push_back('0);
    planned.push_back(tile_vectors[6] | MEASURED);
    planned.push_back(tile_vectors[7] | MEASURED);
    follow_plan = 1'b1;
    start_engine();

    // TAG_ERROR_COUNT read back to back while the spoiled tiles go in. The
    // loader checks a tag only when the word leaves its skid buffer, which
    // can be a vector period after the word was taken, so each read is only
    // bounded by the read before it and by the tag errors sent so far.
    reads = 0;
    earliest = 0;
    while (!source_done()) begin
      read_register(TAG_ERROR_COUNT, count);
      latest = track_errors;
      if (count < earliest || count > latest) begin
        fail($sformatf("TAG_ERROR_COUNT reads %0d after %0d, with %0d tag errors sent", count, earliest, latest));
      end
      earliest = count;
      reads++;
    end
    $display("%0d reads of TAG_ERROR_COUNT while tiles went in", reads);

    // Five tag errors in the plan and one at the cut
    while (expected.size() != 0) @(posedge clk_core);
    if (vectors_received != planned.size() || track_errors != 6) begin
      fail($sformatf("%0d vectors and %0d tag errors for the tag_errors stream, expected %0d and 6",
                     vectors_received, track_errors, planned.size()));
    end
    finish_run(32'h0);
  endtask

  task automatic run_extremes();
    watchdog_cycles = 110000;
    for (int tile = 8; tile < TILE_COUNT; tile++) add_tile(tile);
    sink_percent = 90;
    start_engine();
    finish_run(32'h0);
  endtask

  task automatic run_lanes();
    watchdog_cycles = 200000;
    for (int tile = 0; tile < SWEEP_COUNT; tile++) add_tile(TILE_COUNT + tile);
    start_engine();
    finish_run(32'h0);
  endtask

  // The pause part, then the enable part on tiles 0 to 2 again. The engine
  // is idle with ENABLE set between them, as after start_engine.
  task automatic run_enable();
    pause_tiles();
    stop_tiles();
  endtask

  task automatic pause_tiles();
    watchdog_cycles = core_cycle + 70000;
    for (int tile = 0; tile < 3; tile++) add_tile(tile);
    pause_segment = 2;
    start_engine();
    while (segment < 2) @(posedge clk_core);

    // Three vector periods with tile_valid low
    wait_cycles(3 * VECTOR_CYCLES);
    if (vectors_received != 2) fail($sformatf("%0d of 2 vectors came out during the pause", vectors_received));
    pause_segment = -1;
    check_counters(32'h0);
  endtask

  task automatic stop_tiles();
    int first_segment;
    int first_vector;
    longint taken;
    longint stop;

    watchdog_cycles = core_cycle + 70000;
    first_segment = schedule_tile.size();
    first_vector = vectors_received;
    for (int tile = 0; tile < 3; tile++) add_tile(tile);
    while (segment < first_segment + 1 || word_index < 200) @(posedge clk_core);

    // Short stops at varying points of the clk_core cycle, each write meeting
    // a word on the port
    for (int toggle = 0; toggle < 16; toggle++) begin
      write_register(CONTROL, 32'h0);
      repeat ($urandom_range(3)) @(posedge hclk);
      write_register(CONTROL, 32'h1);
      repeat ($urandom_range(40)) @(posedge hclk);
    end
    if (segment != first_segment + 1) fail("the short stops did not fall within tile 1");

    // The loader stops between two words, and the tile already loaded goes on
    write_register(CONTROL, 32'h0);
    taken = words_taken;
    stop = core_cycle;
    while (vectors_received < first_vector + 1) begin
      @(posedge clk_core);
      if (core_cycle > stop + 3 * VECTOR_CYCLES) fail("no vector while ENABLE is 0");
    end
    if (words_taken != taken) fail("words taken while ENABLE is 0");
    write_register(CONTROL, 32'h1);
    finish_run(32'h0);
  endtask

  // Gate register writes. Each is read back at once, since a register shows
  // its last write even while tiles in flight use older values.
  task automatic write_gate_register(input logic [11:0] address, input logic [31:0] data, input string name);
    logic [31:0] value;
    write_register(address, data);
    case (address)
      RATIO_THRESHOLD: value = data & THRESHOLD_BITS;
      ENERGY_FLOOR: value = data & FLOOR_BITS;
      default: value = data;
    endcase
    check_register(address, value, name);
  endtask

  // Cases of cases.hex at full rate. A tile samples both registers when it
  // starts to correlate, and vector k - 1 leaves after tile k has started and
  // at least 3,000 cycles before tile k + 1 starts. The values of case k + 1
  // are therefore written as vector k - 1 leaves, and must land within that
  // margin.
  task automatic gate_case_stream();
    int first_vector;
    int flagged;

    watchdog_cycles = core_cycle + 480000;
    first_vector = vectors_received;
    flagged = 0;
    for (int index = 0; index < GATE_CASE_COUNT; index++) begin
      add_case(GATE_FIRST_TILE + gate_case_tile(index), gate_case_vector(index));
      if (gate_case_vector(index)[29:28] != 2'b00) flagged++;
    end
    if (gate_case_threshold(0) != gate_case_threshold(1) || gate_case_floor(0) != gate_case_floor(1)) begin
      fail("bench fault, the first two gate cases differ in their register values");
    end

    write_gate_register(RATIO_THRESHOLD, gate_case_threshold(0), "RATIO_THRESHOLD before the first tile");
    write_gate_register(ENERGY_FLOOR, gate_case_floor(0), "ENERGY_FLOOR before the first tile");
    write_register(CONTROL, 32'h1);

    for (int index = 1; index + 1 < GATE_CASE_COUNT; index++) begin
      wait_vectors(first_vector + index);
      if (gate_case_threshold(index + 1) != gate_case_threshold(index)) begin
        write_gate_register(RATIO_THRESHOLD, gate_case_threshold(index + 1),
                            $sformatf("RATIO_THRESHOLD for case %0d", index + 1));
      end
      if (gate_case_floor(index + 1) != gate_case_floor(index)) begin
        write_gate_register(ENERGY_FLOOR, gate_case_floor(index + 1), $sformatf("ENERGY_FLOOR for case %0d", index + 1));
      end
      if (core_cycle > vector_cycle[first_vector + index - 1] + 1000) begin
        fail($sformatf("bench fault, the registers of case %0d were written %0d cycles after vector %0d", index + 1,
                       core_cycle - vector_cycle[first_vector + index - 1], index - 1));
      end
    end

    while (!source_done() || expected.size() != 0) @(posedge clk_core);
    $display("%0d of %0d gate vectors flagged", known_rejects, vectors_received - first_vector);
    if (known_rejects != flagged) fail($sformatf("%0d flagged vectors counted, %0d in the cases", known_rejects, flagged));
    finish_run(32'h0);
  endtask

  // First gate case with the given tile whose ratio alone flags it at a floor of 0
  function automatic int ratio_flagged_case(int tile);
    for (int index = 0; index < GATE_CASE_COUNT; index++) begin
      if (gate_case_tile(index) == tile && gate_case_floor(index) == '0 && gate_case_vector(index)[31:28] == 4'b1001) begin
        return index;
      end
    end
    fail($sformatf("bench fault, no gate case flags tile %0d by its ratio", tile));
    return 0;
  endfunction

  // The two clocks repeat their phase every five hclk periods (100 ns), so
  // accesses started at the same phase meet the register file at the same
  // cycle offset. We take the falling edge of hclk closest after a rising
  // edge of clk_core.
  task automatic align_with_core();
    real offset;
    real closest;

    closest = core_period_ns;
    repeat (5) begin
      @(negedge hclk);
      offset = $realtime - core_edge_time;
      if (offset < closest) closest = offset;
    end
    repeat (5) begin
      @(negedge hclk);
      offset = $realtime - core_edge_time;
      if (offset < closest + 0.01) return;
    end
    fail("bench fault, the phase of hclk to clk_core does not repeat");
  endtask

  // Writes of REJECT_COUNT, each with a flagged vector taken one cycle later
  // into the write than the one before. A count before the write acts is
  // overwritten, and one in the same cycle or after adds one, so the reads
  // must step once from the written value to one more. The first delay that
  // adds one puts the count in the cycle of the write, and there a write of
  // all ones must stay at its end.
  task automatic writes_across_count(int tile);
    localparam int DELAYS = 8;
    logic [31:0] count;
    logic [31:0] written;
    int first_late;
    bit early;

    sink_stopped = 1'b1;
    for (int index = 0; index <= DELAYS; index++) add_case(GATE_FIRST_TILE + tile, NO_PAIR_RATIO_LOW);

    first_late = -1;
    early = 1'b0;
    for (int delay = 1; delay <= DELAYS + 1; delay++) begin
      int take;

      take = delay;
      written = 32'h5A00_0000 + 32'(delay << 8);
      if (delay > DELAYS) begin
        if (first_late < 0) fail("no vector taken across a write of REJECT_COUNT was counted after it");
        if (!early) fail("every vector taken across a write of REJECT_COUNT was counted after it");
        take = first_late;
        written = COUNT_END;
      end

      while (!seen_vec_valid) @(posedge clk_core);
      align_with_core();
      fork
        write_register(REJECT_COUNT, written);
        begin
          wait_cycles(take);
          sink_forced = 1'b1;
          while (sink_forced) @(posedge clk_core);
        end
      join
      read_register(REJECT_COUNT, count);
      $display("REJECT_COUNT %08h after a write of %08h with the vector taken %0d cycles into it", count, written, take);

      if (written == COUNT_END) begin
        if (count !== COUNT_END) fail($sformatf("REJECT_COUNT reads %08h after a write of all ones met a count", count));
      end else if (count === written) begin
        early = 1'b1;
        if (first_late >= 0) fail($sformatf("REJECT_COUNT lost the count %0d cycles into a write, after counting it at %0d", take, first_late));
      end else if (count === written + 1) begin
        if (first_late < 0) first_late = take;
      end else begin
        fail($sformatf("REJECT_COUNT reads %08h after a write of %08h met a count", count, written));
      end
      known_rejects = count;
    end
    sink_stopped = 1'b0;
  endtask

  // REJECT_COUNT at its end. The run starts with a tile cut short, whose tag
  // error gives 0 and is not counted. Four tiles follow at a threshold of
  // 4095, so every vector is flagged. The first two take the floor of all ones
  // and use no pair. The all -128 tile has every pair energy at exactly 2^21:
  // at that floor it uses every pair and gives the vector of its case at a
  // floor of 0, and one above it uses none.
  task automatic reject_counter();
    localparam int FLAT_TILE = 3;
    localparam int ALTERNATING_TILE = 6;
    logic [31:0] counts [5];

    watchdog_cycles = core_cycle + 160000;
    counts = '{32'hFFFF_FFFD, 32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    add_segment({16'(GATE_FIRST_TILE + FLAT_TILE), 16'(TRUNCATE), 16'd700, 16'h0000});
    add_case(GATE_FIRST_TILE + FLAT_TILE, NO_PAIR_RATIO_LOW);
    add_case(GATE_FIRST_TILE + ALTERNATING_TILE, NO_PAIR_RATIO_LOW);
    add_case(GATE_FIRST_TILE + FLAT_TILE, gate_case_vector(ratio_flagged_case(FLAT_TILE)));
    add_case(GATE_FIRST_TILE + FLAT_TILE, NO_PAIR_RATIO_LOW);

    // Reset values and read-back
    wake_engine();
    check_register(CAPABILITY, CAPABILITY_VALUE, "CAPABILITY");
    check_register(RATIO_THRESHOLD, 32'h0, "RATIO_THRESHOLD after reset");
    check_register(ENERGY_FLOOR, 32'h0, "ENERGY_FLOOR after reset");
    check_register(REJECT_COUNT, 32'h0, "REJECT_COUNT after reset");
    write_gate_register(RATIO_THRESHOLD, 32'hFFFF_FFFF, "RATIO_THRESHOLD after ones");
    write_gate_register(ENERGY_FLOOR, 32'hFFFF_FFFF, "ENERGY_FLOOR after ones");
    write_gate_register(REJECT_COUNT, 32'hFFFF_FFFF, "REJECT_COUNT after ones");
    write_gate_register(REJECT_COUNT, 32'hFFFF_FFFD, "REJECT_COUNT preset");
    write_register(CONTROL, 32'h1);

    // The floor of tile k + 1 is written as vector k - 1 leaves
    for (int index = 0; index < 5; index++) begin
      logic [31:0] count;

      wait_vectors(index + 1);
      read_register(REJECT_COUNT, count);
      $display("REJECT_COUNT %08h after vector %0d", count, index);
      if (count !== counts[index] || count !== known_rejects) begin
        fail($sformatf("REJECT_COUNT reads %08h after vector %0d, expected %08h", count, index, counts[index]));
      end
      if (index == 1) write_gate_register(ENERGY_FLOOR, PAIR_ENERGY_MAX, "ENERGY_FLOOR at the largest pair energy");
      if (index == 2) write_gate_register(ENERGY_FLOOR, PAIR_ENERGY_MAX + 1, "ENERGY_FLOOR above the largest pair energy");
    end
    if (track_errors != 1) fail($sformatf("%0d tag errors in the gate_counter stream, expected 1", track_errors));

    // Only a write leaves the end
    write_gate_register(REJECT_COUNT, 32'h0, "REJECT_COUNT after a write of 0");
    writes_across_count(FLAT_TILE);

    // A core reset clears all three
    write_gate_register(RATIO_THRESHOLD, 32'h0000_0ABC, "RATIO_THRESHOLD before core reset");
    write_gate_register(ENERGY_FLOOR, 32'h0012_3456, "ENERGY_FLOOR before core reset");
    write_gate_register(REJECT_COUNT, 32'h7654_3210, "REJECT_COUNT before core reset");
    pulse_core_reset(4);
    after_core_reset_ends();
    wait_for_engine();
    check_register(RATIO_THRESHOLD, 32'h0, "RATIO_THRESHOLD after core reset");
    check_register(ENERGY_FLOOR, 32'h0, "ENERGY_FLOOR after core reset");
    check_register(REJECT_COUNT, 32'h0, "REJECT_COUNT after core reset");
    check_register(CONTROL, 32'h0, "CONTROL after core reset");
    check_counters(32'h1);
  endtask

  // The counter part first, since it starts from reset values. Its core
  // reset at the end leaves the engine awake with ENABLE, the counters and
  // all three gate registers at 0, which is where the cases start.
  task automatic run_gate();
    reject_counter();
    gate_case_stream();
  endtask

  initial begin
    string test;

    load_cases();
    #1;
    rst_core_n = 1'b0;
    hresetn = 1'b0;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    $display("run %s", test);
    case (test)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "host_reset": run_host_reset();
      "ahb": run_ahb();
      "tag_errors": run_tag_errors();
      "extremes": run_extremes();
      "lanes": run_lanes();
      "enable": run_enable();
      "lost_start": run_lost_start();
      "short_core_reset": run_short_core_reset();
      "gate": run_gate();
      default: fail({"unknown test ", test});
    endcase
  end

endmodule
