module sequencer_gate_proof (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       reset,
  input  logic [7:0] width_m1,
  input  logic [7:0] height_m1,
  input  logic       start_permit,
  input  logic [1:0] buffer_full,
  input  logic       buffer_empty_next,
  input  logic       strips_written,
  input  logic       result_valid
);

  logic        grade_block_start;
  logic [11:0] grade_next_row;
  logic [11:0] grade_next_need_row;
  logic        grade_search_idle;
  logic        grade_sequence_valid;
  logic        grade_search_valid;
  logic [2:0]  grade_search_bank;
  logic [2:0]  grade_search_words;
  logic [5:0]  grade_search_window_row;
  logic [5:0]  grade_search_column_high;
  logic        grade_search_right;
  logic        grade_search_half;
  logic [2:0]  grade_search_row;
  logic        grade_search_first;
  logic        grade_search_last;
  logic        grade_search_block_last;
  logic [7:0]  grade_result_bx;
  logic [7:0]  grade_result_by;
  logic [11:0] grade_result_row;
  logic        grade_result_last;

  logic        recovery_block_start;
  logic [11:0] recovery_next_row;
  logic [11:0] recovery_next_need_row;
  logic        recovery_search_idle;
  logic        recovery_sequence_valid;
  logic        recovery_search_valid;
  logic [2:0]  recovery_search_bank;
  logic [2:0]  recovery_search_words;
  logic [5:0]  recovery_search_window_row;
  logic [5:0]  recovery_search_column_high;
  logic        recovery_search_right;
  logic        recovery_search_half;
  logic [2:0]  recovery_search_row;
  logic        recovery_search_first;
  logic        recovery_search_last;
  logic        recovery_search_block_last;
  logic [7:0]  recovery_result_bx;
  logic [7:0]  recovery_result_by;
  logic [11:0] recovery_result_row;
  logic        recovery_result_last;

  logic        first_cycle = 1'b1;
  logic        read_issued;
  logic        block_loaded;

  // Yosys ties each of these to the signal of that name in the instance when it flattens the
  // design (hierconn), which lets the induction below compare the two copies' state.
  (* hierconn *) logic        grade_sequencer.start;
  (* hierconn *) logic        grade_sequencer.next_half;
  (* hierconn *) logic [7:0]  grade_sequencer.next_column;
  (* hierconn *) logic [7:0]  grade_sequencer.next_block_row;
  (* hierconn *) logic [4:0]  grade_sequencer.next_base;
  (* hierconn *) logic [8:0]  grade_sequencer.step;
  (* hierconn *) logic [1:0]  grade_sequencer.in_flight;
  (* hierconn *) logic [12:0] grade_sequencer.line;
  (* hierconn *) logic        grade_sequencer.block_half;
  (* hierconn *) logic [7:0]  grade_sequencer.block_column;
  (* hierconn *) logic [7:0]  grade_sequencer.block_row;
  (* hierconn *) logic [11:0] grade_sequencer.block_running_row;
  (* hierconn *) logic        grade_sequencer.block_last;
  (* hierconn *) logic [9:0]  grade_sequencer.column_high;
  (* hierconn *) logic [2:0]  grade_sequencer.left_low;
  (* hierconn *) logic [2:0]  grade_sequencer.middle_low;
  (* hierconn *) logic [1:0]  grade_sequencer.left_words;
  (* hierconn *) logic [1:0]  grade_sequencer.right_words;
  (* hierconn *) logic        recovery_sequencer.gate_open;
  (* hierconn *) logic        recovery_sequencer.next_half;
  (* hierconn *) logic [7:0]  recovery_sequencer.next_column;
  (* hierconn *) logic [7:0]  recovery_sequencer.next_block_row;
  (* hierconn *) logic [4:0]  recovery_sequencer.next_base;
  (* hierconn *) logic [8:0]  recovery_sequencer.step;
  (* hierconn *) logic [1:0]  recovery_sequencer.in_flight;
  (* hierconn *) logic [12:0] recovery_sequencer.line;
  (* hierconn *) logic        recovery_sequencer.block_half;
  (* hierconn *) logic [7:0]  recovery_sequencer.block_column;
  (* hierconn *) logic [7:0]  recovery_sequencer.block_row;
  (* hierconn *) logic [11:0] recovery_sequencer.block_running_row;
  (* hierconn *) logic        recovery_sequencer.block_last;
  (* hierconn *) logic [9:0]  recovery_sequencer.column_high;
  (* hierconn *) logic [2:0]  recovery_sequencer.left_low;
  (* hierconn *) logic [2:0]  recovery_sequencer.middle_low;
  (* hierconn *) logic [1:0]  recovery_sequencer.left_words;
  (* hierconn *) logic [1:0]  recovery_sequencer.right_words;

  grade_search_sequencer grade_sequencer (
    .clk                (clk),
    .reset              (reset),
    .cfg_width_m1       (width_m1),
    .cfg_height_m1      (height_m1),
    .start_permit       (start_permit),
    .buffer_full        (buffer_full),
    .buffer_empty_next  (buffer_empty_next),
    .strips_written     (strips_written),
    .result_valid       (result_valid),
    .block_start        (grade_block_start),
    .next_row           (grade_next_row),
    .next_need_row      (grade_next_need_row),
    .search_idle        (grade_search_idle),
    .sequence_valid     (grade_sequence_valid),
    .search_valid       (grade_search_valid),
    .search_bank        (grade_search_bank),
    .search_words       (grade_search_words),
    .search_window_row  (grade_search_window_row),
    .search_column_high (grade_search_column_high),
    .search_right       (grade_search_right),
    .search_half        (grade_search_half),
    .search_row         (grade_search_row),
    .search_first       (grade_search_first),
    .search_last        (grade_search_last),
    .search_block_last  (grade_search_block_last),
    .result_bx          (grade_result_bx),
    .result_by          (grade_result_by),
    .result_row         (grade_result_row),
    .result_last        (grade_result_last)
  );

  jnd_search_sequencer recovery_sequencer (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset              (reset),
    .cfg_width_m1       (width_m1),
    .cfg_height_m1      (height_m1),
    .start_permit       (start_permit),
    .buffer_full        (buffer_full),
    .buffer_empty_next  (buffer_empty_next),
    .strips_written     (strips_written),
    .result_valid       (result_valid),
    .block_start        (recovery_block_start),
    .next_row           (recovery_next_row),
    .next_need_row      (recovery_next_need_row),
    .search_idle        (recovery_search_idle),
    .sequence_valid     (recovery_sequence_valid),
    .search_valid       (recovery_search_valid),
    .search_bank        (recovery_search_bank),
    .search_words       (recovery_search_words),
    .search_window_row  (recovery_search_window_row),
    .search_column_high (recovery_search_column_high),
    .search_right       (recovery_search_right),
    .search_half        (recovery_search_half),
    .search_row         (recovery_search_row),
    .search_first       (recovery_search_first),
    .search_last        (recovery_search_last),
    .search_block_last  (recovery_search_block_last),
    .result_bx          (recovery_result_bx),
    .result_by          (recovery_result_by),
    .result_row         (recovery_result_row),
    .result_last        (recovery_result_last)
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

  // The read address registers have no reset and load with each read, so they are compared from
  // the cycle after the first read.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
    end else if (grade_sequence_valid) begin
      read_issued <= 1'b1;
    end
  end

  // induction invariants
  // The block registers and the line counter have no reset and load at a start, so they agree
  // from the first start on. The new gate is shut only during reads 1 to 510.
  always_ff @(posedge clk) begin
    if (reset) begin
      block_loaded <= 1'b0;
    end else if (grade_sequencer.start) begin
      block_loaded <= 1'b1;
    end
  end

  always_comb begin
    if (!first_cycle) begin
      next_block_same: assert (grade_sequencer.next_half == recovery_sequencer.next_half && grade_sequencer.next_column == recovery_sequencer.next_column && grade_sequencer.next_block_row == recovery_sequencer.next_block_row && grade_sequencer.next_base == recovery_sequencer.next_base);
      step_same: assert (grade_sequencer.step == recovery_sequencer.step && grade_sequencer.in_flight == recovery_sequencer.in_flight);
      reads_after_start: assert (block_loaded || !grade_sequence_valid && !read_issued);
      block_same: assert (!block_loaded || grade_sequencer.line == recovery_sequencer.line && grade_sequencer.block_half == recovery_sequencer.block_half && grade_sequencer.block_column == recovery_sequencer.block_column && grade_sequencer.block_row == recovery_sequencer.block_row && grade_sequencer.block_running_row == recovery_sequencer.block_running_row && grade_sequencer.block_last == recovery_sequencer.block_last);
      window_same: assert (!block_loaded || grade_sequencer.column_high == recovery_sequencer.column_high && grade_sequencer.left_low == recovery_sequencer.left_low && grade_sequencer.middle_low == recovery_sequencer.middle_low && grade_sequencer.left_words == recovery_sequencer.left_words && grade_sequencer.right_words == recovery_sequencer.right_words);
      gate_shut_in_reads: assert (recovery_sequencer.gate_open || recovery_sequence_valid && recovery_sequencer.step >= 9'd1 && recovery_sequencer.step <= 9'd510);
    end
  end

  // block starts and results
  always_comb begin
    if (!first_cycle) begin
      block_start_same: assert (grade_block_start == recovery_block_start);
      next_row_same: assert (grade_next_row == recovery_next_row && grade_next_need_row == recovery_next_need_row);
      search_idle_same: assert (grade_search_idle == recovery_search_idle);
      result_same: assert (grade_result_bx == recovery_result_bx && grade_result_by == recovery_result_by && grade_result_row == recovery_result_row && grade_result_last == recovery_result_last);
    end
  end

  // reads
  always_comb begin
    if (!first_cycle) begin
      read_valid_same: assert (grade_sequence_valid == recovery_sequence_valid && grade_search_valid == recovery_search_valid && grade_search_words == recovery_search_words);
      read_address_same: assert (!read_issued || grade_search_bank == recovery_search_bank && grade_search_window_row == recovery_search_window_row && grade_search_column_high == recovery_search_column_high && grade_search_right == recovery_search_right);
      read_row_same: assert (!read_issued || grade_search_half == recovery_search_half && grade_search_row == recovery_search_row && grade_search_first == recovery_search_first && grade_search_last == recovery_search_last && grade_search_block_last == recovery_search_block_last);
    end
  end

  // reads issued behind a shut gate
  always_comb begin
    if (!first_cycle) begin
      reads_with_gate_shut: cover (recovery_search_valid && read_issued && !recovery_sequencer.gate_open);
    end
  end

endmodule
