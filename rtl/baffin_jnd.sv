module baffin_jnd #(
  parameter int NUM_ENGINES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cur_valid,
  output logic        cur_ready,
  input  logic [63:0] cur_data,
  input  logic [1:0]  cur_type,
  input  logic        cur_first,
  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic [63:0] ref_data,
  input  logic        ref_first,
  input  logic        state_valid,
  output logic        state_ready,
  input  logic [63:0] state_data,
  input  logic        state_first,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        res_last,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // reset leaves
  localparam int LEAF_WEST = 0;
  localparam int LEAF_NORTH = 1;
  localparam int LEAF_EAST = 2;
  localparam int LEAF_STREAMS = 3;
  localparam int LEAF_SEARCH = 4;
  localparam int LEAF_STATE = 5;
  localparam int LEAF_FILTER = 6;
  localparam int LEAF_QUEUE = 7;

  logic       reset_port;
  logic [7:0] reset_leaf;

  logic        cur_slice_valid;
  logic        cur_slice_ready;
  logic [63:0] cur_slice_data;
  logic [1:0]  cur_slice_type;
  logic        cur_slice_first;
  logic        ref_slice_valid;
  logic        ref_slice_ready;
  logic [63:0] ref_slice_data;
  logic        ref_slice_first;
  logic        state_slice_valid;
  logic        state_slice_ready;
  logic [63:0] state_slice_data;
  logic        state_slice_first;

  logic        pixel_valid;
  logic        pixel_ready;
  logic        config_valid;
  logic        config_ready;
  logic        strip_valid;
  logic        strip_ready;
  logic        word_valid;
  logic        word_ready;

  logic [7:0]       width_m1;
  logic [7:0]       height_m1;
  logic [3:0]       range_h_m1;
  logic [3:0]       range_v_m1;
  logic [4:0]       eye;
  logic [15:0][7:0] coefficient;
  logic [15:0][9:0] knot;

  logic        start_permit;
  logic [11:0] next_need_row;
  logic        block_start;
  logic        result_valid;
  logic [5:0]  result_dx;
  logic [5:0]  result_dy;
  logic [13:0] result_sad;
  logic [7:0]  result_bx;
  logic [7:0]  result_by;
  logic [11:0] result_row;
  logic        result_last;

  logic [9:0]  sensitivity;
  logic        read_request;
  logic [7:0]  read_column;
  logic [11:0] read_row;
  logic [11:0] block_row;
  logic        block_row_end;
  logic        read_done;
  logic [15:0] read_state;
  logic        push;
  logic [11:0] jnd;
  logic [15:0] filter_state;
  logic [5:0]  filter_dx;
  logic [5:0]  filter_dy;
  logic [13:0] filter_sad;
  logic        filter_last;

  logic        queue_valid;
  logic        queue_ready;
  logic [53:0] queue_fields;
  logic [53:0] res_fields;
  logic        queue_last;
  logic        slot_free;
  logic        settled;

  jnd_reset_tree #(
    .LEAVES (8)
  ) u_reset_tree (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_port (reset_port),
    .reset_leaf (reset_leaf)
  );

  // port slices
  jnd_stream_slice #(
    .WIDTH (67)
  ) u_cur_slice (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset     (reset_port),
    .hold      (reset_leaf[LEAF_WEST]),
    .in_valid  (cur_valid),
    .in_ready  (cur_ready),
    .in_data   ({cur_first, cur_type, cur_data}),
    .out_valid (cur_slice_valid),
    .out_ready (cur_slice_ready),
    .out_data  ({cur_slice_first, cur_slice_type, cur_slice_data})
  );

  jnd_stream_slice #(
    .WIDTH (65)
  ) u_ref_slice (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset     (reset_port),
    .hold      (reset_leaf[LEAF_WEST]),
    .in_valid  (ref_valid),
    .in_ready  (ref_ready),
    .in_data   ({ref_first, ref_data}),
    .out_valid (ref_slice_valid),
    .out_ready (ref_slice_ready),
    .out_data  ({ref_slice_first, ref_slice_data})
  );

  jnd_stream_slice #(
    .WIDTH (65)
  ) u_state_slice (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset     (reset_port),
    .hold      (reset_leaf[LEAF_NORTH]),
    .in_valid  (state_valid),
    .in_ready  (state_ready),
    .in_data   ({state_first, state_data}),
    .out_valid (state_slice_valid),
    .out_ready (state_slice_ready),
    .out_data  ({state_slice_first, state_slice_data})
  );

  // the zero fields of the result word are tied off after the slice, not registered, because
  // synthesis merges registers that hold one constant into a single flop
  jnd_stream_slice #(
    .WIDTH        (55),
    .CONTROL_BITS (1),
    .ENTRY_GATE   (1'b1)
  ) u_res_slice (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset     (reset_port),
    .hold      (reset_leaf[LEAF_EAST]),
    .in_valid  (queue_valid),
    .in_ready  (queue_ready),
    .in_data   ({queue_last, queue_fields}),
    .out_valid (res_valid),
    .out_ready (res_ready),
    .out_data  ({res_last, res_fields})
  );

  // result word
  assign res_data = {2'b00, res_fields[53:40], 2'b00, res_fields[39:34], 2'b00, res_fields[33:28], res_fields[27:12], 4'd0, res_fields[11:0]};

  // headers and word routing
  jnd_picture_sync u_picture_sync (
    .clk           (clk),
    .reset         (reset_leaf[LEAF_STREAMS]),
    .cur_valid     (cur_slice_valid),
    .cur_ready     (cur_slice_ready),
    .cur_first     (cur_slice_first),
    .cur_type      (cur_slice_type),
    .cur_number    (cur_slice_data[1:0]),
    .ref_valid     (ref_slice_valid),
    .ref_ready     (ref_slice_ready),
    .ref_first     (ref_slice_first),
    .ref_number    (ref_slice_data[1:0]),
    .state_valid   (state_slice_valid),
    .state_ready   (state_slice_ready),
    .state_first   (state_slice_first),
    .state_number  (state_slice_data[1:0]),
    .pixel_valid   (pixel_valid),
    .pixel_ready   (pixel_ready),
    .config_valid  (config_valid),
    .config_ready  (config_ready),
    .strip_valid   (strip_valid),
    .strip_ready   (strip_ready),
    .word_valid    (word_valid),
    .word_ready    (word_ready)
  );

  jnd_config u_config (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (reset_leaf[LEAF_STREAMS]),
    .word_valid      (config_valid),
    .word_ready      (config_ready),
    .word_next       (cur_slice_type[0]),
    .word_data       (cur_slice_data),
    .pixel_transfer  (pixel_valid & pixel_ready),
    .block_start     (block_start),
    .results_settled (settled),
    .width_m1        (width_m1),
    .height_m1       (height_m1),
    .range_h_m1      (range_h_m1),
    .range_v_m1      (range_v_m1),
    .eye             (eye),
    .coefficient     (coefficient),
    .knot            (knot)
  );

  // motion search
  jnd_search #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_search (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset          (reset_leaf[LEAF_SEARCH]),
    .cfg_width_m1   (width_m1),
    .cfg_height_m1  (height_m1),
    .cfg_range_h_m1 (range_h_m1),
    .cfg_range_v_m1 (range_v_m1),
    .pixel_valid    (pixel_valid),
    .pixel_ready    (pixel_ready),
    .pixel_data     (cur_slice_data),
    .strip_valid    (strip_valid),
    .strip_ready    (strip_ready),
    .strip_data     (ref_slice_data),
    .start_permit   (start_permit),
    .next_row       (),
    .next_need_row  (next_need_row),
    .block_start    (block_start),
    .result_valid   (result_valid),
    .result_dx      (result_dx),
    .result_dy      (result_dy),
    .result_sad     (result_sad),
    .result_bx      (result_bx),
    .result_by      (result_by),
    .result_row     (result_row),
    .result_last    (result_last),
    .search_idle    ()
  );

  // back end
  jnd_sensitivity u_sensitivity (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (reset_leaf[LEAF_FILTER]),
    .start       (result_valid),
    .dx          (result_dx),
    .dy          (result_dy),
    .eye         (eye),
    .knot        (knot),
    .sensitivity (sensitivity)
  );

  jnd_masking_filter u_masking_filter (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset            (reset_leaf[LEAF_FILTER]),
    .result_valid     (result_valid),
    .result_dx        (result_dx),
    .result_dy        (result_dy),
    .result_sad       (result_sad),
    .result_bx        (result_bx),
    .result_by        (result_by),
    .result_row       (result_row),
    .result_last      (result_last),
    .width_m1         (width_m1),
    .height_m1        (height_m1),
    .coefficient      (coefficient),
    .sensitivity      (sensitivity),
    .read_request     (read_request),
    .read_column      (read_column),
    .read_row         (read_row),
    .block_row        (block_row),
    .block_row_end    (block_row_end),
    .read_done        (read_done),
    .read_state       (read_state),
    .push             (push),
    .jnd              (jnd),
    .state            (filter_state),
    .dx               (filter_dx),
    .dy               (filter_dy),
    .sad              (filter_sad),
    .last             (filter_last)
  );

  jnd_state_store u_state_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (reset_leaf[LEAF_STATE]),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (state_slice_data),
    .width_m1      (width_m1),
    .read_request  (read_request),
    .read_column   (read_column),
    .read_row      (read_row),
    .block_row     (block_row),
    .block_row_end (block_row_end),
    .read_done     (read_done),
    .read_state    (read_state),
    .next_need_row (next_need_row),
    .slot_free     (slot_free),
    .start_permit  (start_permit)
  );

  jnd_result_queue u_result_queue (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (reset_leaf[LEAF_QUEUE]),
    .block_start (block_start),
    .push        (push),
    .jnd         (jnd),
    .state       (filter_state),
    .dx          (filter_dx),
    .dy          (filter_dy),
    .sad         (filter_sad),
    .last        (filter_last),
    .out_valid   (queue_valid),
    .out_ready   (queue_ready),
    .out_fields  (queue_fields),
    .out_last    (queue_last),
    .slot_free   (slot_free),
    .settled     (settled)
  );

  // chains are stitched in the flow
  assign scan_out = 16'd0;

  // cycles since the last block start, read by an assertion alone, so synthesis removes them
  logic [9:0] start_gap;

  always_ff @(posedge clk) begin
    if (reset_leaf[LEAF_SEARCH]) begin
      start_gap <= 10'd512;
    end else if (block_start) begin
      start_gap <= 10'd1;
    end else if (start_gap != 10'd512) begin
      start_gap <= start_gap + 10'd1;
    end
  end

  // timing that the control side relies on without a handshake
  always @(posedge clk) begin
    if (~reset_leaf[LEAF_SEARCH] & block_start) begin
      start_spacing: assert (start_gap == 10'd512);
    end
    if (~reset_leaf[LEAF_STREAMS] & config_ready) begin
      config_when_idle: assert (u_search.search_idle);
    end
    if (~reset_leaf[LEAF_FILTER]) begin
      sensitivity_before_scale: assert (u_masking_filter.phase != u_masking_filter.SCALE || u_masking_filter.step != 4'd0 || u_sensitivity.valid == 6'd0);
    end
  end

endmodule
