module resync_proof #(
  parameter bit TREE = 1'b0,
  parameter bit EARLY_RESTART = 1'b0,
  parameter int PICTURE_BITS = 4,
  parameter int WORDS = 3,
  parameter int STALL_LIMIT = 13
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       rst_n,
  input  logic       cur_offer,
  input  logic       cur_restart,
  input  logic       cur_back,
  input  logic [1:0] cur_length,
  input  logic [1:0] cur_kind,
  input  logic       ref_offer,
  input  logic       ref_restart,
  input  logic       ref_back,
  input  logic [1:0] ref_length,
  input  logic       state_offer,
  input  logic       state_restart,
  input  logic       state_back,
  input  logic [1:0] state_length,
  input  logic       pixel_ready,
  input  logic       config_ready,
  input  logic       strip_ready,
  input  logic       word_ready
);

  localparam int P = PICTURE_BITS;

  logic         slice_reset;
  logic         west_hold;
  logic         north_hold;
  logic         sync_reset;
  logic         restart_window;
  logic         sources_on = 1'b0;
  logic         checking = 1'b0;
  logic         stale = 1'b0;
  logic         settled;

  logic         cur_valid;
  logic         cur_ready;
  logic         cur_first;
  logic [1:0]   cur_type;
  logic [P-1:0] cur_picture;
  logic [P-1:0] cur_last;
  logic         cur_held;
  logic         cur_restarted;
  logic         ref_valid;
  logic         ref_ready;
  logic         ref_first;
  logic [P-1:0] ref_picture;
  logic [P-1:0] ref_last;
  logic         ref_held;
  logic         ref_restarted;
  logic         state_valid;
  logic         state_ready;
  logic         state_first;
  logic [P-1:0] state_picture;
  logic [P-1:0] state_last;
  logic         state_held;
  logic         state_restarted;

  logic         cur_slice_valid;
  logic         cur_slice_ready;
  logic [P+2:0] cur_slice_word;
  logic         ref_slice_valid;
  logic         ref_slice_ready;
  logic [P:0]   ref_slice_word;
  logic         state_slice_valid;
  logic         state_slice_ready;
  logic [P:0]   state_slice_word;

  logic         cur_offered;
  logic [1:0]   cur_number;
  logic         cur_taken;
  logic         cur_inside;
  logic         cur_take;
  logic         ref_offered;
  logic [1:0]   ref_number;
  logic         ref_taken;
  logic         ref_inside;
  logic         ref_take;
  logic         state_offered;
  logic [1:0]   state_number;
  logic         state_taken;
  logic         state_inside;
  logic         state_take;

  logic         pixel_valid;
  logic         config_valid;
  logic         strip_valid;
  logic         word_valid;

  (* hierconn *) logic         u_sync.synchronized;
  (* hierconn *) logic         u_sync.ref_credit;
  (* hierconn *) logic         u_sync.state_credit;
  (* hierconn *) logic         u_sync.cur_active;
  (* hierconn *) logic         u_sync.ref_active;
  (* hierconn *) logic         u_sync.state_active;
  (* hierconn *) logic         u_cur_slice.entry_valid;
  (* hierconn *) logic [P+2:0] u_cur_slice.entry_data;
  (* hierconn *) logic         u_ref_slice.entry_valid;
  (* hierconn *) logic [P:0]   u_ref_slice.entry_data;
  (* hierconn *) logic         u_state_slice.entry_valid;
  (* hierconn *) logic [P:0]   u_state_slice.entry_data;

  // reset
  if (TREE) begin : tree
    logic       first_cycle = 1'b1;
    logic [2:0] low_cycles = 3'd0;
    logic [3:0] reset_leaf;

    jnd_reset_tree #(
      .LEAVES (4)
    ) u_reset_tree (
      .clk        (clk),
      .rst_n      (rst_n),
      .reset_port (slice_reset),
      .reset_leaf (reset_leaf)
    );

    // rst_n low for at least five cycles
    always_ff @(posedge clk) begin
      first_cycle <= 1'b0;
      low_cycles <= rst_n ? 3'd0 : low_cycles == 3'd5 ? 3'd5 : low_cycles + 3'd1;
    end

    always_comb begin
      if (first_cycle || low_cycles != 3'd0 && low_cycles < 3'd5) begin
        assume (!rst_n);
      end
    end

    // A source restarts while the slices are reset. EARLY_RESTART also lets it restart in the first
    // cycle of rst_n, when a port's ready can still be high. A restart after the slices have left
    // reset is never allowed, because a port may already have looked at the old word.
    always_comb begin
      west_hold = reset_leaf[0];
      north_hold = reset_leaf[1];
      sync_reset = reset_leaf[3];
      restart_window = slice_reset | EARLY_RESTART & ~rst_n;
    end
  end else begin : flat
    logic first_cycle = 1'b1;

    always_ff @(posedge clk) begin
      first_cycle <= 1'b0;
    end

    always_comb begin
      if (first_cycle) begin
        assume (reset);
      end
    end

    always_comb begin
      slice_reset = reset;
      west_hold = reset;
      north_hold = reset;
      sync_reset = reset;
      restart_window = reset;
    end
  end

  // The slices and the synchroniser start in any state, so the sources offer nothing before the
  // slices have been reset, and nothing is checked before the synchroniser has been reset too.
  always_ff @(posedge clk) begin
    if (slice_reset) begin
      sources_on <= 1'b1;
    end
    if (sync_reset & (sources_on | slice_reset)) begin
      checking <= 1'b1;
    end
  end

  // The reset tree clears the slices two cycles before the synchroniser, so the synchroniser's
  // state does not match the slices in between.
  always_ff @(posedge clk) begin
    stale <= (slice_reset | stale) & ~sync_reset;
  end

  always_comb begin
    settled = checking & ~stale;
  end

  // sources
  resync_source #(
    .PICTURE_BITS (P),
    .WORDS        (WORDS)
  ) u_cur_source (
    .clk            (clk),
    .enable         (sources_on),
    .restart_window (restart_window),
    .offer          (cur_offer),
    .restart        (cur_restart),
    .back           (cur_back),
    .length         (cur_length),
    .kind           (cur_kind),
    .ready          (cur_ready),
    .valid          (cur_valid),
    .first          (cur_first),
    .word_type      (cur_type),
    .picture        (cur_picture),
    .last           (cur_last),
    .held           (cur_held),
    .restarted      (cur_restarted)
  );

  resync_source #(
    .PICTURE_BITS (P),
    .WORDS        (WORDS)
  ) u_ref_source (
    .clk            (clk),
    .enable         (sources_on),
    .restart_window (restart_window),
    .offer          (ref_offer),
    .restart        (ref_restart),
    .back           (ref_back),
    .length         (ref_length),
    .kind           (2'd0),
    .ready          (ref_ready),
    .valid          (ref_valid),
    .first          (ref_first),
    .word_type      (),
    .picture        (ref_picture),
    .last           (ref_last),
    .held           (ref_held),
    .restarted      (ref_restarted)
  );

  resync_source #(
    .PICTURE_BITS (P),
    .WORDS        (WORDS)
  ) u_state_source (
    .clk            (clk),
    .enable         (sources_on),
    .restart_window (restart_window),
    .offer          (state_offer),
    .restart        (state_restart),
    .back           (state_back),
    .length         (state_length),
    .kind           (2'd0),
    .ready          (state_ready),
    .valid          (state_valid),
    .first          (state_first),
    .word_type      (),
    .picture        (state_picture),
    .last           (state_last),
    .held           (state_held),
    .restarted      (state_restarted)
  );

  // port slices, each word carrying its picture in full and the number in bits [1:0]
  jnd_stream_slice #(
    .WIDTH (P + 3),
    .LOOK  (1'b1)
  ) u_cur_slice (
    .clk            (clk),
    .scan_en        (1'b0),
    .reset          (slice_reset),
    .hold           (west_hold),
    .in_valid       (cur_valid),
    .in_ready       (cur_ready),
    .in_data        ({cur_first, cur_type, cur_picture}),
    .out_valid      (cur_slice_valid),
    .out_ready      (cur_slice_ready),
    .out_data       (cur_slice_word),
    .take_header    (cur_take),
    .header_offered (cur_offered),
    .header_number  (cur_number),
    .header_taken   (cur_taken),
    .header_inside  (cur_inside)
  );

  jnd_stream_slice #(
    .WIDTH (P + 1),
    .LOOK  (1'b1)
  ) u_ref_slice (
    .clk            (clk),
    .scan_en        (1'b0),
    .reset          (slice_reset),
    .hold           (west_hold),
    .in_valid       (ref_valid),
    .in_ready       (ref_ready),
    .in_data        ({ref_first, ref_picture}),
    .out_valid      (ref_slice_valid),
    .out_ready      (ref_slice_ready),
    .out_data       (ref_slice_word),
    .take_header    (ref_take),
    .header_offered (ref_offered),
    .header_number  (ref_number),
    .header_taken   (ref_taken),
    .header_inside  (ref_inside)
  );

  jnd_stream_slice #(
    .WIDTH (P + 1),
    .LOOK  (1'b1)
  ) u_state_slice (
    .clk            (clk),
    .scan_en        (1'b0),
    .reset          (slice_reset),
    .hold           (north_hold),
    .in_valid       (state_valid),
    .in_ready       (state_ready),
    .in_data        ({state_first, state_picture}),
    .out_valid      (state_slice_valid),
    .out_ready      (state_slice_ready),
    .out_data       (state_slice_word),
    .take_header    (state_take),
    .header_offered (state_offered),
    .header_number  (state_number),
    .header_taken   (state_taken),
    .header_inside  (state_inside)
  );

  jnd_picture_sync u_sync (
    .clk           (clk),
    .reset         (sync_reset),
    .cur_offered   (cur_offered),
    .cur_number    (cur_number),
    .cur_taken     (cur_taken),
    .cur_inside    (cur_inside),
    .cur_take      (cur_take),
    .ref_offered   (ref_offered),
    .ref_number    (ref_number),
    .ref_taken     (ref_taken),
    .ref_inside    (ref_inside),
    .ref_take      (ref_take),
    .state_offered (state_offered),
    .state_number  (state_number),
    .state_taken   (state_taken),
    .state_inside  (state_inside),
    .state_take    (state_take),
    .cur_valid     (cur_slice_valid),
    .cur_ready     (cur_slice_ready),
    .cur_first     (cur_slice_word[P+2]),
    .cur_type      (cur_slice_word[P+1:P]),
    .ref_valid     (ref_slice_valid),
    .ref_ready     (ref_slice_ready),
    .ref_first     (ref_slice_word[P]),
    .state_valid   (state_slice_valid),
    .state_ready   (state_slice_ready),
    .state_first   (state_slice_word[P]),
    .pixel_valid   (pixel_valid),
    .pixel_ready   (pixel_ready),
    .config_valid  (config_valid),
    .config_ready  (config_ready),
    .strip_valid   (strip_valid),
    .strip_ready   (strip_ready),
    .word_valid    (word_valid),
    .word_ready    (word_ready)
  );

  // pictures started since the synchroniser's last reset
  logic         cur_leaving;
  logic         ref_leaving;
  logic         state_leaving;
  logic         cur_started = 1'b0;
  logic         ref_started = 1'b0;
  logic         state_started = 1'b0;
  logic [P-1:0] cur_start;
  logic [P-1:0] ref_start;
  logic [P-1:0] state_start;

  always_comb begin
    cur_leaving = cur_slice_valid & cur_slice_ready & cur_slice_word[P+2];
    ref_leaving = ref_slice_valid & ref_slice_ready & ref_slice_word[P];
    state_leaving = state_slice_valid & state_slice_ready & state_slice_word[P];
  end

  always_ff @(posedge clk) begin
    if (sync_reset) begin
      cur_started <= 1'b0;
      ref_started <= 1'b0;
      state_started <= 1'b0;
    end else begin
      if (cur_leaving & u_sync.synchronized) begin
        cur_started <= 1'b1;
        cur_start <= cur_slice_word[P-1:0];
      end
      if (ref_leaving & u_sync.synchronized) begin
        ref_started <= 1'b1;
        ref_start <= ref_slice_word[P-1:0];
      end
      if (state_leaving & u_sync.synchronized) begin
        state_started <= 1'b1;
        state_start <= state_slice_word[P-1:0];
      end
    end
  end

  // streams start on one picture and stay paired
  always_comb begin
    if (checking && !sync_reset) begin
      if (ref_leaving && u_sync.synchronized) begin
        ref_paired: assert (cur_started && ref_slice_word[P-1:0] == cur_start);
      end
      if (state_leaving && u_sync.synchronized) begin
        state_paired: assert (cur_started && state_slice_word[P-1:0] == cur_start);
      end
      if (cur_leaving && u_sync.synchronized && cur_started) begin
        cur_next: assert (cur_slice_word[P-1:0] == cur_start + 1'b1 && ref_started && ref_start == cur_start
          && state_started && state_start == cur_start);
      end
      if (pixel_valid && pixel_ready) begin
        pixel_picture: assert (cur_started && cur_slice_word[P-1:0] == cur_start);
      end
      if (strip_valid && strip_ready) begin
        strip_picture: assert (ref_started && ref_slice_word[P-1:0] == ref_start);
      end
      if (word_valid && word_ready) begin
        word_picture: assert (state_started && state_slice_word[P-1:0] == state_start);
      end
    end
  end

  // headers enter a slice only when the synchroniser asks
  // A word taken while the slice is reset is discarded, so those cycles are left out.
  always_comb begin
    if (checking && !slice_reset) begin
      cur_look: assert (!(cur_valid && cur_ready && cur_first) || cur_take);
      ref_look: assert (!(ref_valid && ref_ready && ref_first) || ref_take);
      state_look: assert (!(state_valid && state_ready && state_first) || state_take);
    end
  end

  // no deadlock
  // While every source offers a word and every consumer is ready, some header must leave a slice
  // within the limit. In the search every header that leaves is dropped, and the drops after a
  // reset are bounded, so the search ends.
  logic       fair;
  logic [5:0] stall = 6'd0;
  logic [1:0] cur_drops = 2'd0;
  logic [1:0] ref_drops = 2'd0;
  logic [1:0] state_drops = 2'd0;

  always_comb begin
    fair = cur_valid & ref_valid & state_valid & pixel_ready & config_ready & strip_ready & word_ready
         & ~slice_reset & ~west_hold & ~north_hold & ~sync_reset & (~TREE | rst_n);
  end

  always_ff @(posedge clk) begin
    if (!fair || cur_leaving || ref_leaving || state_leaving) begin
      stall <= 6'd0;
    end else if (stall != 6'h3f) begin
      stall <= stall + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sync_reset) begin
      cur_drops <= 2'd0;
      ref_drops <= 2'd0;
      state_drops <= 2'd0;
    end else if (!u_sync.synchronized) begin
      cur_drops <= cur_drops + (cur_leaving && cur_drops != 2'd3);
      ref_drops <= ref_drops + (ref_leaving && ref_drops != 2'd3);
      state_drops <= state_drops + (state_leaving && state_drops != 2'd3);
    end
  end

  always_comb begin
    if (checking) begin
      progress: assert (stall < STALL_LIMIT);
      cur_drop_count: assert (cur_drops <= 2'd1);
      ref_drop_count: assert (ref_drops <= 2'd2);
      state_drop_count: assert (state_drops <= 2'd2);
    end
  end

  // Lemmas for induction. Every header taken moves a stream's last picture, and the search keeps
  // the current stream's last picture at most one ahead.
  logic [P-1:0] cur_header;
  logic [P-1:0] ref_lead;
  logic [P-1:0] state_lead;
  logic [P-1:0] ref_drop_lead;
  logic [P-1:0] state_drop_lead;

  resync_stream_check #(
    .PICTURE_BITS (P)
  ) u_cur_check (
    .checking      (settled),
    .header        (cur_first),
    .picture       (cur_picture),
    .last          (cur_last),
    .held          (cur_held),
    .in_ready      (cur_ready),
    .entry_valid   (u_cur_slice.entry_valid),
    .entry_first   (u_cur_slice.entry_data[P+2]),
    .entry_picture (u_cur_slice.entry_data[P-1:0]),
    .out_valid     (cur_slice_valid),
    .out_first     (cur_slice_word[P+2]),
    .out_picture   (cur_slice_word[P-1:0]),
    .offered       (cur_offered),
    .number        (cur_number),
    .take          (cur_take),
    .taken         (cur_taken)
  );

  resync_stream_check #(
    .PICTURE_BITS (P)
  ) u_ref_check (
    .checking      (settled),
    .header        (ref_first),
    .picture       (ref_picture),
    .last          (ref_last),
    .held          (ref_held),
    .in_ready      (ref_ready),
    .entry_valid   (u_ref_slice.entry_valid),
    .entry_first   (u_ref_slice.entry_data[P]),
    .entry_picture (u_ref_slice.entry_data[P-1:0]),
    .out_valid     (ref_slice_valid),
    .out_first     (ref_slice_word[P]),
    .out_picture   (ref_slice_word[P-1:0]),
    .offered       (ref_offered),
    .number        (ref_number),
    .take          (ref_take),
    .taken         (ref_taken)
  );

  resync_stream_check #(
    .PICTURE_BITS (P)
  ) u_state_check (
    .checking      (settled),
    .header        (state_first),
    .picture       (state_picture),
    .last          (state_last),
    .held          (state_held),
    .in_ready      (state_ready),
    .entry_valid   (u_state_slice.entry_valid),
    .entry_first   (u_state_slice.entry_data[P]),
    .entry_picture (u_state_slice.entry_data[P-1:0]),
    .out_valid     (state_slice_valid),
    .out_first     (state_slice_word[P]),
    .out_picture   (state_slice_word[P-1:0]),
    .offered       (state_offered),
    .number        (state_number),
    .take          (state_take),
    .taken         (state_taken)
  );

  always_comb begin
    cur_header = cur_inside ? cur_last : cur_picture;
    ref_lead = cur_last - ref_last;
    state_lead = cur_last - state_last;
    ref_drop_lead = cur_last - ref_picture;
    state_drop_lead = cur_last - state_picture;
  end

  always_comb begin
    sources_checked: assert (!sources_on || checking || slice_reset);
    stale_cleared: assert (!stale || slice_reset && !cur_ready && !ref_ready && !state_ready
      && !u_cur_slice.entry_valid && !u_ref_slice.entry_valid && !u_state_slice.entry_valid
      && !cur_slice_valid && !ref_slice_valid && !state_slice_valid && !cur_offered && !ref_offered && !state_offered);
    ref_behind_cur: assert (ref_lead <= 1);
    state_behind_cur: assert (state_lead <= 1);
  end

  always_comb begin
    if (settled) begin
      active_started: assert (u_sync.cur_active == cur_started && u_sync.ref_active == ref_started
        && u_sync.state_active == state_started);

      // search
      if (!u_sync.synchronized) begin
        search_idle: assert (!u_sync.ref_credit && !u_sync.state_credit && !cur_started && !ref_started
          && !state_started);
        cur_drop: assert (!cur_take || cur_picture == cur_last);
        ref_drop: assert (!ref_take || ref_drop_lead <= 1);
        state_drop: assert (!state_take || state_drop_lead <= 1);
      end

      // synchronized, before the current header has left
      if (u_sync.synchronized && !cur_started) begin
        first_wait: assert (!u_sync.ref_credit && !u_sync.state_credit && !ref_started && !state_started && !ref_take && !state_take
          && !ref_inside && !state_inside && ref_offered && state_offered && (cur_inside || cur_offered));
        first_equal: assert (ref_picture == cur_header && state_picture == cur_header);
      end

      // synchronized, pictures in flight
      if (u_sync.synchronized && cur_started) begin
        cur_inside_next: assert (!cur_inside || cur_last == cur_start + 1'b1 && !u_sync.ref_credit
          && !u_sync.state_credit);
        cur_outside: assert (cur_inside || cur_last == cur_start);
        cur_take_next: assert (!cur_take || cur_picture == cur_start + 1'b1 && !u_sync.ref_credit
          && !u_sync.state_credit);
        cur_ahead: assert (!cur_first || cur_picture == cur_last + 1'b1);

        ref_credit_last: assert (!(u_sync.ref_credit && ref_started) || ref_start == cur_start - 1'b1);
        ref_credit_inside: assert (!(u_sync.ref_credit && ref_inside) || ref_last == cur_start);
        ref_credit_outside: assert (!(u_sync.ref_credit && !ref_inside)
          || (ref_first ? ref_picture == cur_start : ref_last == cur_start - 1'b1));
        ref_caught_up: assert (u_sync.ref_credit || ref_started && ref_start == cur_start && ref_last == cur_start
          && !ref_inside && !ref_take && (!ref_first || ref_picture == cur_start + 1'b1));

        state_credit_last: assert (!(u_sync.state_credit && state_started) || state_start == cur_start - 1'b1);
        state_credit_inside: assert (!(u_sync.state_credit && state_inside) || state_last == cur_start);
        state_credit_outside: assert (!(u_sync.state_credit && !state_inside)
          || (state_first ? state_picture == cur_start : state_last == cur_start - 1'b1));
        state_caught_up: assert (u_sync.state_credit || state_started && state_start == cur_start
          && state_last == cur_start && !state_inside && !state_take && (!state_first || state_picture == cur_start + 1'b1));
      end
    end
  end

  // a picture starts after resets in mid-traffic
  logic [1:0] resets = 2'd0;
  logic       restarted = 1'b0;
  logic       started;

  always_ff @(posedge clk) begin
    if (checking && sync_reset && cur_started && ref_started && state_started && resets != 2'd3) begin
      resets <= resets + 2'd1;
    end
    if (checking && (cur_restarted || ref_restarted || state_restarted)) begin
      restarted <= 1'b1;
    end
  end

  always_comb begin
    started = checking && !sync_reset && ref_started && state_started;
  end

  always_comb begin
    start_after_reset: cover (started && resets != 2'd0);
    start_after_restart: cover (started && resets != 2'd0 && restarted);
    start_after_two_resets: cover (started && resets == 2'd2 && restarted);
    start_after_cur_drop: cover (started && resets != 2'd0 && cur_drops == 2'd1);
    start_after_two_ref_drops: cover (started && resets != 2'd0 && ref_drops == 2'd2);
    start_after_two_state_drops: cover (started && resets != 2'd0 && state_drops == 2'd2);
  end

endmodule
