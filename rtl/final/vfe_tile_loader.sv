// Tile words come in through plain pin registers and a two-entry skid buffer.
// Each tag is compared with the next expected position, and a good word goes
// out as one write request that the window banks spread over four banks. We sum
// the kernel energy of each frame pair on the way and hand every finished tile,
// or one cut short by a tag error, to the sequencer with its error flag. The
// sequencer reads the pair energies of a taken buffer one at a time; they stay
// until that buffer is released.
module vfe_tile_loader
  import vfe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           enable,
  input  logic [31:0]                    tile_data,
  input  logic [15:0]                    tile_tag,
  input  logic                           tile_valid,
  output logic                           tile_ready,
  input  logic [2:0]                     phase,
  output logic                           write_valid,
  output logic [6:0]                     write_group,
  output logic [2:0]                     write_rotate,
  output logic [2:0]                     write_word,
  output logic [1:0]                     write_byte,
  output logic [31:0]                    write_data,
  input  logic                           window_take,
  input  logic                           window_release,
  output logic                           window_full,
  output logic                           window_buffer,
  input  logic                           pair_select_buffer,
  input  logic [2:0]                     pair_select,
  output logic [PAIR_ENERGY_WIDTH-1:0]   pair_energy,
  output logic                           window_error,
  output logic                           loader_out_of_step,
  output logic                           tag_error
);

  localparam logic [15:0] START_TAG = 16'h8000;
  localparam logic [6:0] BUFFER_GROUPS = 7'(BUFFER_WORDS / 4);

  // Pin registers
  logic [31:0] pin_data;
  logic [15:0] pin_tag;
  logic        pin_valid;
  logic        pin_ready;
  logic        taken;

  always_ff @(posedge clk) begin
    pin_data <= tile_data;
    pin_tag <= tile_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= tile_valid;
      pin_ready <= tile_ready;
    end
  end

  assign taken = pin_valid && pin_ready;

  // Skid buffer
  logic [31:0] skid_data [2];
  logic [15:0] skid_tag [2];
  logic        push_index;
  logic        pop_index;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        pop;
  logic        head_valid;
  logic [31:0] head_data;
  logic [15:0] head_tag;

  always_ff @(posedge clk) begin
    if (taken) begin
      skid_data[push_index] <= pin_data;
      skid_tag[push_index] <= pin_tag;
    end
  end

  assign skid_count_next = skid_count + {1'b0, taken} - {1'b0, pop};

  // A word taken at the pins lands in the skid buffer two edges later, so
  // tile_ready is raised only if the buffer could still absorb this word and
  // the one the pins may take while it is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_index <= 1'b0;
      pop_index <= 1'b0;
      skid_count <= 2'd0;
      tile_ready <= 1'b0;
    end else begin
      push_index <= push_index ^ taken;
      pop_index <= pop_index ^ pop;
      skid_count <= skid_count_next;
      tile_ready <= enable && (skid_count_next + {1'b0, tile_ready} <= 2'd1);
    end
  end

  assign head_valid = skid_count != 2'd0;
  assign head_data = skid_data[pop_index];
  assign head_tag = skid_tag[pop_index];

  // Expected position
  logic [3:0] frame;
  logic [4:0] line;
  logic [2:0] word;
  logic       tile_open;
  logic [6:0] group;
  logic       fill;
  logic [1:0] full;
  logic       take_index;
  logic       release_index;
  logic       out_of_step;

  logic [15:0] expected_tag;
  logic        write_slot;
  logic        tag_match;
  logic        start_word;
  logic        tile_end;
  logic        kernel_word;
  logic        pair_first;
  logic        store;
  logic        cut;
  logic        drop;
  logic        close;
  logic        error_close;
  logic [2:0]  word_offset;
  logic [3:0]  rotate_sum;
  logic [2:0]  rotate;

  assign expected_tag = {!tile_open, 3'b000, frame, line, word};
  assign tag_match = head_tag == expected_tag;
  assign start_word = head_tag == START_TAG;
  assign tile_end = frame == 4'(FRAMES - 1) && line == 5'(LINES - 1) && word == 3'(WORDS_PER_LINE - 1);
  assign kernel_word = !frame[3] && line >= 5'd10 && line <= 5'd17 && word >= 3'd1 && word <= 3'd4;
  assign pair_first = line == 5'd10 && word == 3'd1;

  // We issue in phases 2 to 6 so that the request register holds writes only in slots 3 to 7.
  assign write_slot = phase >= 3'd2 && phase <= 3'd6;

  // Tiles that lost their start word
  //
  // The reference is the position of the last word in order: the last word
  // stored, the word that closed a tile that lost its start word, or a dropped
  // word that follows the reference in order, so that the rest of a tile cut
  // short, or closed at once, moves it on. A word at least two lines behind
  // the reference's line may be the first word that survives of a new tile,
  // whose first line, start word included, was lost. A word less far behind is
  // a repeat, and a word ahead of the reference is the rest of a tile after a
  // wrong tag. Only when the next word follows a word that lay far behind do we
  // count a tile that lost its start word, and close that tile at once with a
  // tag error.
  logic [3:0]  next_frame;
  logic [4:0]  next_line;
  logic [2:0]  next_word;
  logic [9:0]  head_next_line;
  logic [11:0] reference_next;
  logic [8:0]  reference_line;
  logic        reference_known;
  logic        reference_moves;
  logic [11:0] previous_next;
  logic        previous_far;
  logic        far_behind;
  logic        in_order;
  logic        headless;
  logic        headless_close;

  // Position after the head word's, and the line after the head word's line
  always_comb begin
    next_frame = head_tag[11:8];
    next_line = head_tag[7:3];
    next_word = head_tag[2:0] + 3'd1;
    if (head_tag[2:0] == 3'(WORDS_PER_LINE - 1)) begin
      next_word = '0;
      if (head_tag[7:3] == 5'(LINES - 1)) begin
        next_line = '0;
        next_frame = head_tag[11:8] + 4'd1;
      end else begin
        next_line = head_tag[7:3] + 5'd1;
      end
    end
    if (head_tag[7:3] >= 5'(LINES - 1)) begin
      head_next_line = {1'b0, head_tag[11:8], 5'd0} + 10'd32;
    end else begin
      head_next_line = {1'b0, head_tag[11:8], head_tag[7:3] + 5'd1};
    end
  end

  assign far_behind = reference_known && head_tag[15:12] == 4'd0 && head_next_line < {1'b0, reference_line};
  assign in_order = head_tag == {4'd0, reference_next};
  assign headless = !tile_open && previous_far && head_tag == {4'd0, previous_next};

  // Decision on the head word
  assign store = head_valid && tag_match && write_slot && !full[fill];
  assign cut = head_valid && tile_open && !tag_match;
  assign headless_close = head_valid && headless && !full[fill];
  assign drop = head_valid && !tag_match && !(tile_open && start_word) && !headless;
  assign pop = store || drop || headless_close;
  assign error_close = cut || headless_close;
  assign close = error_close || (store && tile_end);
  assign reference_moves = store || headless_close || (drop && reference_known && in_order);

  // First bank of the word, (line / 4 + 4 x word) mod 6
  always_comb begin
    case (word)
      3'd1, 3'd4: word_offset = 3'd4;
      3'd2, 3'd5: word_offset = 3'd2;
      default: word_offset = 3'd0;
    endcase
    rotate_sum = {1'b0, line[4:2]} + {1'b0, word_offset};
    rotate = rotate_sum >= 4'd6 ? 3'(rotate_sum - 4'd6) : rotate_sum[2:0];
  end

  // Position and buffer ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
      line <= '0;
      word <= '0;
      tile_open <= 1'b0;
      group <= '0;
      fill <= 1'b0;
      out_of_step <= 1'b1;
      reference_next <= '0;
      reference_line <= '0;
      reference_known <= 1'b0;
      previous_next <= '0;
      previous_far <= 1'b0;
    end else begin
      if (close) begin
        frame <= '0;
        line <= '0;
        word <= '0;
        tile_open <= 1'b0;
        fill <= !fill;
        group <= fill ? 7'd0 : BUFFER_GROUPS;
      end else if (store) begin
        tile_open <= 1'b1;
        if (word == 3'(WORDS_PER_LINE - 1)) begin
          word <= '0;
          if (line == 5'(LINES - 1)) begin
            line <= '0;
            frame <= frame + 4'd1;
          end else begin
            line <= line + 5'd1;
          end
          if (line[1:0] == 2'd3 || line == 5'(LINES - 1)) begin
            group <= group + 7'd1;
          end
        end else begin
          word <= word + 3'd1;
        end
      end

      if (store) begin
        out_of_step <= 1'b0;
      end else if (drop) begin
        out_of_step <= 1'b1;
      end

      if (pop) begin
        previous_next <= {next_frame, next_line, next_word};
        previous_far <= drop && far_behind;
      end
      if (reference_moves) begin
        reference_next <= {next_frame, next_line, next_word};
        reference_line <= head_tag[11:3];
      end
      if (store) begin
        reference_known <= 1'b1;
      end
    end
  end

  assign loader_out_of_step = out_of_step;

  // Write request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      write_valid <= store;
      tag_error <= error_close;
    end
  end

  always_ff @(posedge clk) begin
    write_group <= group;
    write_rotate <= rotate;
    write_word <= word;
    write_byte <= line[1:0];
    write_data <= head_data;
  end

  // Kernel energy pipeline
  logic        energy_kernel [3];
  logic        energy_first [3];
  logic [2:0]  energy_pair [3];
  logic        energy_close [3];
  logic        energy_error [3];
  logic        energy_buffer [3];
  logic [14:0] square [4];
  logic [16:0] square_sum;
  logic [PAIR_ENERGY_WIDTH-1:0] energy;
  logic [PAIR_ENERGY_WIDTH-1:0] energy_next;
  logic [PAIRS-1:0][PAIR_ENERGY_WIDTH-1:0] energy_record [2];
  logic        error_record [2];
  logic [1:0]  complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        energy_kernel[stage] <= 1'b0;
        energy_first[stage] <= 1'b0;
        energy_pair[stage] <= '0;
        energy_close[stage] <= 1'b0;
        energy_error[stage] <= 1'b0;
        energy_buffer[stage] <= 1'b0;
      end
    end else begin
      energy_kernel[0] <= store && kernel_word;
      energy_first[0] <= pair_first;
      energy_pair[0] <= frame[2:0];
      energy_close[0] <= close;
      energy_error[0] <= error_close;
      energy_buffer[0] <= fill;
      for (int stage = 1; stage < 3; stage++) begin
        energy_kernel[stage] <= energy_kernel[stage-1];
        energy_first[stage] <= energy_first[stage-1];
        energy_pair[stage] <= energy_pair[stage-1];
        energy_close[stage] <= energy_close[stage-1];
        energy_error[stage] <= energy_error[stage-1];
        energy_buffer[stage] <= energy_buffer[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int sample = 0; sample < 4; sample++) begin
      square[sample] <= 15'($signed(write_data[8*sample +: 8]) * $signed(write_data[8*sample +: 8]));
    end
    square_sum <= 17'(square[0]) + 17'(square[1]) + 17'(square[2]) + 17'(square[3]);
  end

  // The first kernel word of a pair restarts the sum, and every kernel word
  // leaves the running sum in the record of its buffer and pair. The buffer
  // being filled is never the one the sequencer takes.
  assign energy_next = (energy_first[2] ? '0 : energy) + PAIR_ENERGY_WIDTH'(square_sum);

  always_ff @(posedge clk) begin
    if (energy_kernel[2]) begin
      energy <= energy_next;
    end
  end

  // Hand-over to the sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 2'b00;
      complete <= 2'b00;
      take_index <= 1'b0;
      release_index <= 1'b0;
      energy_record[0] <= '0;
      energy_record[1] <= '0;
      error_record[0] <= 1'b0;
      error_record[1] <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (close && fill == 1'(buffer)) begin
          full[buffer] <= 1'b1;
        end else if (window_release && release_index == 1'(buffer)) begin
          full[buffer] <= 1'b0;
        end

        for (int pair = 0; pair < PAIRS; pair++) begin
          if (energy_kernel[2] && energy_buffer[2] == 1'(buffer) && energy_pair[2] == 3'(pair)) begin
            energy_record[buffer][pair] <= energy_next;
          end
        end

        if (energy_close[2] && energy_buffer[2] == 1'(buffer)) begin
          complete[buffer] <= 1'b1;
          error_record[buffer] <= energy_error[2];
        end else if (window_release && release_index == 1'(buffer)) begin
          complete[buffer] <= 1'b0;
        end
      end
      take_index <= take_index ^ window_take;
      release_index <= release_index ^ window_release;
    end
  end

  assign window_buffer = take_index;
  assign window_full = complete[take_index];
  // A taken buffer is not filled again before its release, so its records
  // hold while the sequencer reads them.
  assign pair_energy = energy_record[pair_select_buffer][pair_select];
  assign window_error = error_record[take_index];

endmodule
