module picture_compare_proof (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        cur_reset,
  input  logic        ref_reset,
  input  logic        state_reset,
  input  logic        sync_reset,
  input  logic        cur_hold,
  input  logic        ref_hold,
  input  logic        state_hold,
  input  logic        cur_valid,
  input  logic        cur_first,
  input  logic [1:0]  cur_type,
  input  logic [63:0] cur_data,
  input  logic        ref_valid,
  input  logic        ref_first,
  input  logic [63:0] ref_data,
  input  logic        state_valid,
  input  logic        state_first,
  input  logic [63:0] state_data,
  input  logic        pixel_ready,
  input  logic        config_ready,
  input  logic        strip_ready,
  input  logic        word_ready
);

  logic        grade_cur_ready;
  logic        grade_ref_ready;
  logic        grade_state_ready;
  logic        grade_cur_slice_valid;
  logic        grade_cur_slice_ready;
  logic [66:0] grade_cur_slice_word;
  logic        grade_cur_slice_loading;
  logic [66:0] grade_cur_slice_entry;
  logic        grade_ref_slice_valid;
  logic        grade_ref_slice_ready;
  logic [64:0] grade_ref_slice_word;
  logic        grade_ref_slice_loading;
  logic [64:0] grade_ref_slice_entry;
  logic        grade_state_slice_valid;
  logic        grade_state_slice_ready;
  logic [64:0] grade_state_slice_word;
  logic        grade_state_slice_loading;
  logic [64:0] grade_state_slice_entry;
  logic        grade_pixel_valid;
  logic        grade_config_valid;
  logic        grade_strip_valid;
  logic        grade_word_valid;

  logic        release_cur_ready;
  logic        release_ref_ready;
  logic        release_state_ready;
  logic        release_cur_slice_valid;
  logic        release_cur_slice_ready;
  logic [66:0] release_cur_slice_word;
  logic        release_ref_slice_valid;
  logic        release_ref_slice_ready;
  logic [64:0] release_ref_slice_word;
  logic        release_state_slice_valid;
  logic        release_state_slice_ready;
  logic [64:0] release_state_slice_word;
  logic        release_pixel_valid;
  logic        release_config_valid;
  logic        release_strip_valid;
  logic        release_word_valid;

  logic        first_cycle = 1'b1;

  // grade slices and synchroniser
  jnd_stream_slice #(
    .WIDTH (67)
  ) grade_cur_slice (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset      (cur_reset),
    .hold       (cur_hold),
    .in_valid   (cur_valid),
    .in_ready   (grade_cur_ready),
    .in_data    ({cur_first, cur_type, cur_data}),
    .out_valid  (grade_cur_slice_valid),
    .out_ready  (grade_cur_slice_ready),
    .out_data   (grade_cur_slice_word),
    .loading    (grade_cur_slice_loading),
    .entry_word (grade_cur_slice_entry)
  );

  jnd_stream_slice #(
    .WIDTH (65)
  ) grade_ref_slice (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset      (ref_reset),
    .hold       (ref_hold),
    .in_valid   (ref_valid),
    .in_ready   (grade_ref_ready),
    .in_data    ({ref_first, ref_data}),
    .out_valid  (grade_ref_slice_valid),
    .out_ready  (grade_ref_slice_ready),
    .out_data   (grade_ref_slice_word),
    .loading    (grade_ref_slice_loading),
    .entry_word (grade_ref_slice_entry)
  );

  jnd_stream_slice #(
    .WIDTH (65)
  ) grade_state_slice (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset      (state_reset),
    .hold       (state_hold),
    .in_valid   (state_valid),
    .in_ready   (grade_state_ready),
    .in_data    ({state_first, state_data}),
    .out_valid  (grade_state_slice_valid),
    .out_ready  (grade_state_slice_ready),
    .out_data   (grade_state_slice_word),
    .loading    (grade_state_slice_loading),
    .entry_word (grade_state_slice_entry)
  );

  jnd_picture_sync grade_sync (
    .clk           (clk),
    .reset         (sync_reset),
    .cur_valid     (grade_cur_slice_valid),
    .cur_ready     (grade_cur_slice_ready),
    .cur_first     (grade_cur_slice_word[66]),
    .cur_type      (grade_cur_slice_word[65:64]),
    .cur_number    (grade_cur_slice_word[1:0]),
    .cur_loading   (grade_cur_slice_loading),
    .cur_entry     (grade_cur_slice_entry[1:0]),
    .ref_valid     (grade_ref_slice_valid),
    .ref_ready     (grade_ref_slice_ready),
    .ref_first     (grade_ref_slice_word[64]),
    .ref_number    (grade_ref_slice_word[1:0]),
    .ref_loading   (grade_ref_slice_loading),
    .ref_entry     (grade_ref_slice_entry[1:0]),
    .state_valid   (grade_state_slice_valid),
    .state_ready   (grade_state_slice_ready),
    .state_first   (grade_state_slice_word[64]),
    .state_number  (grade_state_slice_word[1:0]),
    .state_loading (grade_state_slice_loading),
    .state_entry   (grade_state_slice_entry[1:0]),
    .pixel_valid   (grade_pixel_valid),
    .pixel_ready   (pixel_ready),
    .config_valid  (grade_config_valid),
    .config_ready  (config_ready),
    .strip_valid   (grade_strip_valid),
    .strip_ready   (strip_ready),
    .word_valid    (grade_word_valid),
    .word_ready    (word_ready)
  );

  // release 1.1 slices and synchroniser
  release_stream_slice #(
    .WIDTH (67)
  ) release_cur_slice (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset     (cur_reset),
    .hold      (cur_hold),
    .in_valid  (cur_valid),
    .in_ready  (release_cur_ready),
    .in_data   ({cur_first, cur_type, cur_data}),
    .out_valid (release_cur_slice_valid),
    .out_ready (release_cur_slice_ready),
    .out_data  (release_cur_slice_word)
  );

  release_stream_slice #(
    .WIDTH (65)
  ) release_ref_slice (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset     (ref_reset),
    .hold      (ref_hold),
    .in_valid  (ref_valid),
    .in_ready  (release_ref_ready),
    .in_data   ({ref_first, ref_data}),
    .out_valid (release_ref_slice_valid),
    .out_ready (release_ref_slice_ready),
    .out_data  (release_ref_slice_word)
  );

  release_stream_slice #(
    .WIDTH (65)
  ) release_state_slice (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset     (state_reset),
    .hold      (state_hold),
    .in_valid  (state_valid),
    .in_ready  (release_state_ready),
    .in_data   ({state_first, state_data}),
    .out_valid (release_state_slice_valid),
    .out_ready (release_state_slice_ready),
    .out_data  (release_state_slice_word)
  );

  release_picture_sync release_sync (
    .clk          (clk),
    .reset        (sync_reset),
    .cur_valid    (release_cur_slice_valid),
    .cur_ready    (release_cur_slice_ready),
    .cur_first    (release_cur_slice_word[66]),
    .cur_type     (release_cur_slice_word[65:64]),
    .cur_number   (release_cur_slice_word[1:0]),
    .ref_valid    (release_ref_slice_valid),
    .ref_ready    (release_ref_slice_ready),
    .ref_first    (release_ref_slice_word[64]),
    .ref_number   (release_ref_slice_word[1:0]),
    .state_valid  (release_state_slice_valid),
    .state_ready  (release_state_slice_ready),
    .state_first  (release_state_slice_word[64]),
    .state_number (release_state_slice_word[1:0]),
    .pixel_valid  (release_pixel_valid),
    .pixel_ready  (pixel_ready),
    .config_valid (release_config_valid),
    .config_ready (config_ready),
    .strip_valid  (release_strip_valid),
    .strip_ready  (strip_ready),
    .word_valid   (release_word_valid),
    .word_ready   (word_ready)
  );

  // reset in the first cycle only
  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (cur_reset & ref_reset & state_reset & sync_reset);
    end
  end

  // port readies
  always_comb begin
    if (!first_cycle) begin
      cur_ready_same: assert (grade_cur_ready == release_cur_ready);
      ref_ready_same: assert (grade_ref_ready == release_ref_ready);
      state_ready_same: assert (grade_state_ready == release_state_ready);
    end
  end

  // words behind the slices
  // The slice data registers have no reset, so the two copies differ while a slice is empty.
  // Their words, and the synchroniser's ready that a slice reads only when it holds a word, are
  // compared with a word present.
  always_comb begin
    if (!first_cycle) begin
      cur_slice_word_same: assert (grade_cur_slice_valid == release_cur_slice_valid && (!grade_cur_slice_valid || grade_cur_slice_word == release_cur_slice_word));
      ref_slice_word_same: assert (grade_ref_slice_valid == release_ref_slice_valid && (!grade_ref_slice_valid || grade_ref_slice_word == release_ref_slice_word));
      state_slice_word_same: assert (grade_state_slice_valid == release_state_slice_valid && (!grade_state_slice_valid || grade_state_slice_word == release_state_slice_word));
      cur_slice_ready_same: assert (!grade_cur_slice_valid || grade_cur_slice_ready == release_cur_slice_ready);
      ref_slice_ready_same: assert (!grade_ref_slice_valid || grade_ref_slice_ready == release_ref_slice_ready);
      state_slice_ready_same: assert (!grade_state_slice_valid || grade_state_slice_ready == release_state_slice_ready);
    end
  end

  // words to the search, configuration and state store
  always_comb begin
    if (!first_cycle) begin
      pixel_valid_same: assert (grade_pixel_valid == release_pixel_valid);
      config_valid_same: assert (grade_config_valid == release_config_valid);
      strip_valid_same: assert (grade_strip_valid == release_strip_valid);
      word_valid_same: assert (grade_word_valid == release_word_valid);
    end
  end

  // words passed after a picture start
  always_comb begin
    if (!first_cycle) begin
      pixel_passed: cover (grade_pixel_valid && pixel_ready);
      strip_passed: cover (grade_strip_valid && strip_ready);
      state_passed: cover (grade_word_valid && word_ready);
    end
  end

endmodule
