module range_mask_proof (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic [3:0]   range_h_m1,
  input  logic [3:0]   range_v_m1,
  input  logic         sad_pending,
  input  logic         sad_valid,
  input  logic [223:0] sad
);

  logic        grade_valid;
  logic [5:0]  grade_dx;
  logic [5:0]  grade_dy;
  logic [13:0] grade_sad;

  logic        release_valid;
  logic [5:0]  release_dx;
  logic [5:0]  release_dy;
  logic [13:0] release_sad;

  logic        first_cycle = 1'b1;
  logic        best_written;

  // Yosys ties each of these to the register of that name in the instance when it flattens the
  // design (hierconn), which lets the induction below compare the two copies' state.
  (* hierconn *) logic        grade_select.gate_open;
  (* hierconn *) logic [3:0]  grade_select.level_valid;
  (* hierconn *) logic [5:0]  grade_select.group_count;
  (* hierconn *) logic [14:0] grade_select.best_key;
  (* hierconn *) logic [3:0]  grade_select.best_engine;
  (* hierconn *) logic [5:0]  grade_select.best_group;
  (* hierconn *) logic        release_select.gate_open;
  (* hierconn *) logic [3:0]  release_select.level_valid;
  (* hierconn *) logic [5:0]  release_select.group_count;
  (* hierconn *) logic [14:0] release_select.best_key;
  (* hierconn *) logic [3:0]  release_select.best_engine;
  (* hierconn *) logic [5:0]  release_select.best_group;

  jnd_min_select grade_select (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset          (reset),
    .cfg_range_h_m1 (range_h_m1),
    .cfg_range_v_m1 (range_v_m1),
    .sad_pending    (sad_pending),
    .sad_valid      (sad_valid),
    .sad            (sad),
    .result_valid   (grade_valid),
    .result_dx      (grade_dx),
    .result_dy      (grade_dy),
    .result_sad     (grade_sad)
  );

  release_min_select release_select (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset          (reset),
    .cfg_range_h_m1 (range_h_m1),
    .cfg_range_v_m1 (range_v_m1),
    .sad_pending    (sad_pending),
    .sad_valid      (sad_valid),
    .sad            (sad),
    .result_valid   (release_valid),
    .result_dx      (release_dx),
    .result_dy      (release_dy),
    .result_sad     (release_sad)
  );

  // reset in the first cycle only
  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (reset);
    end
  end

  // engine 0 and the configuration
  // A group follows its pending flag as in the engine's own sad_valid register. Configuration
  // words are accepted only while no block is in flight, so the ranges never change in the
  // cycle before a group.
  always_ff @(posedge clk) begin
    if (!first_cycle && sad_valid) begin
      assume ($past(sad_pending) && !$past(reset));
      assume (range_h_m1 == $past(range_h_m1) && range_v_m1 == $past(range_v_m1));
    end
  end

  // induction invariants
  // The running minimum is written first by group 0 after reset, which always replaces it, so
  // the copies agree on it from then on. Until then no group has left the tree.
  always_ff @(posedge clk) begin
    if (reset) begin
      best_written <= 1'b0;
    end else if (release_select.level_valid[3]) begin
      best_written <= 1'b1;
    end
  end

  always_comb begin
    if (!first_cycle) begin
      gate_same: assert (grade_select.gate_open == release_select.gate_open);
      tree_same: assert (grade_select.level_valid == release_select.level_valid && grade_select.group_count == release_select.group_count);
      minimum_same: assert (!best_written || grade_select.best_key == release_select.best_key && grade_select.best_engine == release_select.best_engine && grade_select.best_group == release_select.best_group);
      groups_in_tree: assert (best_written || release_select.group_count == 6'(release_select.level_valid[0]) + 6'(release_select.level_valid[1]) + 6'(release_select.level_valid[2]) + 6'(release_select.level_valid[3]));
    end
  end

  // results
  always_comb begin
    if (!first_cycle) begin
      result_valid_same: assert (grade_valid == release_valid);
      result_same: assert (!grade_valid || grade_dx == release_dx && grade_dy == release_dy && grade_sad == release_sad);
    end
  end

  // a block searched in a reduced range
  always_comb begin
    if (!first_cycle) begin
      narrow_result: cover (grade_valid && range_h_m1 < 4'd15 && range_v_m1 < 4'd15);
    end
  end

endmodule
