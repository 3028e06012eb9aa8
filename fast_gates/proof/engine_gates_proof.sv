module engine_gates_proof (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic         select_valid,
  input  logic         segment_valid,
  input  logic [183:0] segment,
  input  logic         segment_first,
  input  logic         segment_last,
  input  logic [63:0]  current_row
);

  logic        first_cycle = 1'b1;
  logic [15:0] restarted;
  logic [15:0] sad_differs;

  // Yosys ties each of these to the signal of that name in the instance when it flattens the
  // design (hierconn). The aligner and the current buffer are taken out of both searches, so their
  // outputs are driven from here and both copies get the same rows.
  (* hierconn *) logic          recovery.select_valid;
  (* hierconn *) logic          recovery.segment_valid;
  (* hierconn *) logic [183:0]  recovery.segment;
  (* hierconn *) logic          recovery.segment_first;
  (* hierconn *) logic          recovery.segment_last;
  (* hierconn *) logic [63:0]   recovery.current_row;
  (* hierconn *) logic          gates.select_valid;
  (* hierconn *) logic          gates.segment_valid;
  (* hierconn *) logic [183:0]  gates.segment;
  (* hierconn *) logic          gates.segment_first;
  (* hierconn *) logic          gates.segment_last;
  (* hierconn *) logic [63:0]   gates.current_row;

  // what the minimum select reads
  (* hierconn *) logic          recovery.sad_pending;
  (* hierconn *) logic          recovery.sad_valid;
  (* hierconn *) logic [223:0]  recovery.sad;
  (* hierconn *) logic          gates.sad_pending;
  (* hierconn *) logic          gates.sad_valid;
  (* hierconn *) logic [223:0]  gates.sad;
  (* hierconn *) logic [15:0]   recovery.accumulate;
  (* hierconn *) logic [15:0]   recovery.restart;

  // group registers
  (* hierconn *) logic          \recovery.u_distribution.g_group[0].gate_open ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[0].group_valid ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[0].group_first ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[0].group_last ;
  (* hierconn *) logic [87:0]   \recovery.u_distribution.g_group[0].group_segment ;
  (* hierconn *) logic [63:0]   \recovery.u_distribution.g_group[0].group_current ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[0].engines_open ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[0].operand_valid ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[0].operand_first ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[0].operand_last ;
  (* hierconn *) logic [87:0]   \recovery.u_distribution.g_group[0].operand_segment ;
  (* hierconn *) logic [63:0]   \recovery.u_distribution.g_group[0].operand_row ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[0].difference_valid ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[0].difference_first ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[0].difference_last ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[0].partial_valid ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[0].partial_first ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[0].partial_last ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[1].gate_open ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[1].group_valid ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[1].group_first ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[1].group_last ;
  (* hierconn *) logic [87:0]   \recovery.u_distribution.g_group[1].group_segment ;
  (* hierconn *) logic [63:0]   \recovery.u_distribution.g_group[1].group_current ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[1].engines_open ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[1].operand_valid ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[1].operand_first ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[1].operand_last ;
  (* hierconn *) logic [87:0]   \recovery.u_distribution.g_group[1].operand_segment ;
  (* hierconn *) logic [63:0]   \recovery.u_distribution.g_group[1].operand_row ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[1].difference_valid ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[1].difference_first ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[1].difference_last ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[1].partial_valid ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[1].partial_first ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[1].partial_last ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[2].gate_open ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[2].group_valid ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[2].group_first ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[2].group_last ;
  (* hierconn *) logic [87:0]   \recovery.u_distribution.g_group[2].group_segment ;
  (* hierconn *) logic [63:0]   \recovery.u_distribution.g_group[2].group_current ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[2].engines_open ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[2].operand_valid ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[2].operand_first ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[2].operand_last ;
  (* hierconn *) logic [87:0]   \recovery.u_distribution.g_group[2].operand_segment ;
  (* hierconn *) logic [63:0]   \recovery.u_distribution.g_group[2].operand_row ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[2].difference_valid ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[2].difference_first ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[2].difference_last ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[2].partial_valid ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[2].partial_first ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[2].partial_last ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[3].gate_open ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[3].group_valid ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[3].group_first ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[3].group_last ;
  (* hierconn *) logic [87:0]   \recovery.u_distribution.g_group[3].group_segment ;
  (* hierconn *) logic [63:0]   \recovery.u_distribution.g_group[3].group_current ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[3].engines_open ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[3].operand_valid ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[3].operand_first ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[3].operand_last ;
  (* hierconn *) logic [87:0]   \recovery.u_distribution.g_group[3].operand_segment ;
  (* hierconn *) logic [63:0]   \recovery.u_distribution.g_group[3].operand_row ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[3].difference_valid ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[3].difference_first ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[3].difference_last ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[3].partial_valid ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[3].partial_first ;
  (* hierconn *) logic          \recovery.u_distribution.g_group[3].partial_last ;
  (* hierconn *) logic          \gates.u_distribution.g_group[0].gate_open ;
  (* hierconn *) logic          \gates.u_distribution.g_group[0].group_valid ;
  (* hierconn *) logic          \gates.u_distribution.g_group[0].group_first ;
  (* hierconn *) logic          \gates.u_distribution.g_group[0].group_last ;
  (* hierconn *) logic [87:0]   \gates.u_distribution.g_group[0].group_segment ;
  (* hierconn *) logic [63:0]   \gates.u_distribution.g_group[0].group_current ;
  (* hierconn *) logic          \gates.u_distribution.g_group[0].engines_open ;
  (* hierconn *) logic          \gates.u_distribution.g_group[0].operand_valid ;
  (* hierconn *) logic          \gates.u_distribution.g_group[0].operand_first ;
  (* hierconn *) logic          \gates.u_distribution.g_group[0].operand_last ;
  (* hierconn *) logic [87:0]   \gates.u_distribution.g_group[0].operand_segment ;
  (* hierconn *) logic [63:0]   \gates.u_distribution.g_group[0].operand_row ;
  (* hierconn *) logic          \gates.u_distribution.g_group[0].difference_valid ;
  (* hierconn *) logic          \gates.u_distribution.g_group[0].difference_first ;
  (* hierconn *) logic          \gates.u_distribution.g_group[0].difference_last ;
  (* hierconn *) logic          \gates.u_distribution.g_group[0].partial_valid ;
  (* hierconn *) logic          \gates.u_distribution.g_group[0].partial_first ;
  (* hierconn *) logic          \gates.u_distribution.g_group[0].partial_last ;
  (* hierconn *) logic          \gates.u_distribution.g_group[1].gate_open ;
  (* hierconn *) logic          \gates.u_distribution.g_group[1].group_valid ;
  (* hierconn *) logic          \gates.u_distribution.g_group[1].group_first ;
  (* hierconn *) logic          \gates.u_distribution.g_group[1].group_last ;
  (* hierconn *) logic [87:0]   \gates.u_distribution.g_group[1].group_segment ;
  (* hierconn *) logic [63:0]   \gates.u_distribution.g_group[1].group_current ;
  (* hierconn *) logic          \gates.u_distribution.g_group[1].engines_open ;
  (* hierconn *) logic          \gates.u_distribution.g_group[1].operand_valid ;
  (* hierconn *) logic          \gates.u_distribution.g_group[1].operand_first ;
  (* hierconn *) logic          \gates.u_distribution.g_group[1].operand_last ;
  (* hierconn *) logic [87:0]   \gates.u_distribution.g_group[1].operand_segment ;
  (* hierconn *) logic [63:0]   \gates.u_distribution.g_group[1].operand_row ;
  (* hierconn *) logic          \gates.u_distribution.g_group[1].difference_valid ;
  (* hierconn *) logic          \gates.u_distribution.g_group[1].difference_first ;
  (* hierconn *) logic          \gates.u_distribution.g_group[1].difference_last ;
  (* hierconn *) logic          \gates.u_distribution.g_group[1].partial_valid ;
  (* hierconn *) logic          \gates.u_distribution.g_group[1].partial_first ;
  (* hierconn *) logic          \gates.u_distribution.g_group[1].partial_last ;
  (* hierconn *) logic          \gates.u_distribution.g_group[2].gate_open ;
  (* hierconn *) logic          \gates.u_distribution.g_group[2].group_valid ;
  (* hierconn *) logic          \gates.u_distribution.g_group[2].group_first ;
  (* hierconn *) logic          \gates.u_distribution.g_group[2].group_last ;
  (* hierconn *) logic [87:0]   \gates.u_distribution.g_group[2].group_segment ;
  (* hierconn *) logic [63:0]   \gates.u_distribution.g_group[2].group_current ;
  (* hierconn *) logic          \gates.u_distribution.g_group[2].engines_open ;
  (* hierconn *) logic          \gates.u_distribution.g_group[2].operand_valid ;
  (* hierconn *) logic          \gates.u_distribution.g_group[2].operand_first ;
  (* hierconn *) logic          \gates.u_distribution.g_group[2].operand_last ;
  (* hierconn *) logic [87:0]   \gates.u_distribution.g_group[2].operand_segment ;
  (* hierconn *) logic [63:0]   \gates.u_distribution.g_group[2].operand_row ;
  (* hierconn *) logic          \gates.u_distribution.g_group[2].difference_valid ;
  (* hierconn *) logic          \gates.u_distribution.g_group[2].difference_first ;
  (* hierconn *) logic          \gates.u_distribution.g_group[2].difference_last ;
  (* hierconn *) logic          \gates.u_distribution.g_group[2].partial_valid ;
  (* hierconn *) logic          \gates.u_distribution.g_group[2].partial_first ;
  (* hierconn *) logic          \gates.u_distribution.g_group[2].partial_last ;
  (* hierconn *) logic          \gates.u_distribution.g_group[3].gate_open ;
  (* hierconn *) logic          \gates.u_distribution.g_group[3].group_valid ;
  (* hierconn *) logic          \gates.u_distribution.g_group[3].group_first ;
  (* hierconn *) logic          \gates.u_distribution.g_group[3].group_last ;
  (* hierconn *) logic [87:0]   \gates.u_distribution.g_group[3].group_segment ;
  (* hierconn *) logic [63:0]   \gates.u_distribution.g_group[3].group_current ;
  (* hierconn *) logic          \gates.u_distribution.g_group[3].engines_open ;
  (* hierconn *) logic          \gates.u_distribution.g_group[3].operand_valid ;
  (* hierconn *) logic          \gates.u_distribution.g_group[3].operand_first ;
  (* hierconn *) logic          \gates.u_distribution.g_group[3].operand_last ;
  (* hierconn *) logic [87:0]   \gates.u_distribution.g_group[3].operand_segment ;
  (* hierconn *) logic [63:0]   \gates.u_distribution.g_group[3].operand_row ;
  (* hierconn *) logic          \gates.u_distribution.g_group[3].difference_valid ;
  (* hierconn *) logic          \gates.u_distribution.g_group[3].difference_first ;
  (* hierconn *) logic          \gates.u_distribution.g_group[3].difference_last ;
  (* hierconn *) logic          \gates.u_distribution.g_group[3].partial_valid ;
  (* hierconn *) logic          \gates.u_distribution.g_group[3].partial_first ;
  (* hierconn *) logic          \gates.u_distribution.g_group[3].partial_last ;

  // engine registers
  (* hierconn *) logic [63:0]   \recovery.g_engine[0].u_engine.difference ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[0].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[0].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \recovery.g_engine[1].u_engine.difference ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[1].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[1].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \recovery.g_engine[2].u_engine.difference ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[2].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[2].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \recovery.g_engine[3].u_engine.difference ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[3].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[3].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \recovery.g_engine[4].u_engine.difference ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[4].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[4].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \recovery.g_engine[5].u_engine.difference ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[5].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[5].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \recovery.g_engine[6].u_engine.difference ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[6].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[6].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \recovery.g_engine[7].u_engine.difference ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[7].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[7].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \recovery.g_engine[8].u_engine.difference ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[8].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[8].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \recovery.g_engine[9].u_engine.difference ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[9].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[9].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \recovery.g_engine[10].u_engine.difference ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[10].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[10].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \recovery.g_engine[11].u_engine.difference ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[11].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[11].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \recovery.g_engine[12].u_engine.difference ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[12].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[12].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \recovery.g_engine[13].u_engine.difference ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[13].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[13].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \recovery.g_engine[14].u_engine.difference ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[14].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[14].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \recovery.g_engine[15].u_engine.difference ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[15].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \recovery.g_engine[15].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \gates.g_engine[0].u_engine.difference ;
  (* hierconn *) logic [9:0]    \gates.g_engine[0].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \gates.g_engine[0].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \gates.g_engine[1].u_engine.difference ;
  (* hierconn *) logic [9:0]    \gates.g_engine[1].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \gates.g_engine[1].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \gates.g_engine[2].u_engine.difference ;
  (* hierconn *) logic [9:0]    \gates.g_engine[2].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \gates.g_engine[2].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \gates.g_engine[3].u_engine.difference ;
  (* hierconn *) logic [9:0]    \gates.g_engine[3].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \gates.g_engine[3].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \gates.g_engine[4].u_engine.difference ;
  (* hierconn *) logic [9:0]    \gates.g_engine[4].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \gates.g_engine[4].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \gates.g_engine[5].u_engine.difference ;
  (* hierconn *) logic [9:0]    \gates.g_engine[5].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \gates.g_engine[5].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \gates.g_engine[6].u_engine.difference ;
  (* hierconn *) logic [9:0]    \gates.g_engine[6].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \gates.g_engine[6].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \gates.g_engine[7].u_engine.difference ;
  (* hierconn *) logic [9:0]    \gates.g_engine[7].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \gates.g_engine[7].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \gates.g_engine[8].u_engine.difference ;
  (* hierconn *) logic [9:0]    \gates.g_engine[8].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \gates.g_engine[8].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \gates.g_engine[9].u_engine.difference ;
  (* hierconn *) logic [9:0]    \gates.g_engine[9].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \gates.g_engine[9].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \gates.g_engine[10].u_engine.difference ;
  (* hierconn *) logic [9:0]    \gates.g_engine[10].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \gates.g_engine[10].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \gates.g_engine[11].u_engine.difference ;
  (* hierconn *) logic [9:0]    \gates.g_engine[11].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \gates.g_engine[11].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \gates.g_engine[12].u_engine.difference ;
  (* hierconn *) logic [9:0]    \gates.g_engine[12].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \gates.g_engine[12].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \gates.g_engine[13].u_engine.difference ;
  (* hierconn *) logic [9:0]    \gates.g_engine[13].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \gates.g_engine[13].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \gates.g_engine[14].u_engine.difference ;
  (* hierconn *) logic [9:0]    \gates.g_engine[14].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \gates.g_engine[14].u_engine.partial_high ;
  (* hierconn *) logic [63:0]   \gates.g_engine[15].u_engine.difference ;
  (* hierconn *) logic [9:0]    \gates.g_engine[15].u_engine.partial_low ;
  (* hierconn *) logic [9:0]    \gates.g_engine[15].u_engine.partial_high ;

  recovery_search recovery (
    .clk     (clk),
    .scan_en (scan_en),
    .reset   (reset)
  );

  jnd_search gates (
    .clk     (clk),
    .scan_en (scan_en),
    .reset   (reset)
  );

  assign recovery.select_valid = select_valid;
  assign recovery.segment_valid = segment_valid;
  assign recovery.segment = segment;
  assign recovery.segment_first = segment_first;
  assign recovery.segment_last = segment_last;
  assign recovery.current_row = current_row;
  assign gates.select_valid = select_valid;
  assign gates.segment_valid = segment_valid;
  assign gates.segment = segment;
  assign gates.segment_first = segment_first;
  assign gates.segment_last = segment_last;
  assign gates.current_row = current_row;

  // reset in the first cycle only
  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (reset);
    end
  end

  // The accumulators have no reset and add to what they hold until a first row restarts them, so
  // each engine's SAD is compared from its first restart on.
  always_ff @(posedge clk) begin
    if (reset) begin
      restarted <= 16'd0;
    end else begin
      restarted <= restarted | (recovery.accumulate & recovery.restart);
    end
  end

  // group registers of the two releases
  // The data registers have no reset, so they are compared while their row is valid.
  always_comb begin
    if (!first_cycle) begin
      group_0_same: assert (\gates.u_distribution.g_group[0].gate_open == \recovery.u_distribution.g_group[0].gate_open
        && \gates.u_distribution.g_group[0].engines_open == \recovery.u_distribution.g_group[0].engines_open
        && \gates.u_distribution.g_group[0].group_valid == \recovery.u_distribution.g_group[0].group_valid
        && \gates.u_distribution.g_group[0].operand_valid == \recovery.u_distribution.g_group[0].operand_valid
        && \gates.u_distribution.g_group[0].difference_valid == \recovery.u_distribution.g_group[0].difference_valid
        && \gates.u_distribution.g_group[0].partial_valid == \recovery.u_distribution.g_group[0].partial_valid
        && (!\recovery.u_distribution.g_group[0].group_valid || \gates.u_distribution.g_group[0].group_first == \recovery.u_distribution.g_group[0].group_first && \gates.u_distribution.g_group[0].group_last == \recovery.u_distribution.g_group[0].group_last && \gates.u_distribution.g_group[0].group_segment == \recovery.u_distribution.g_group[0].group_segment && \gates.u_distribution.g_group[0].group_current == \recovery.u_distribution.g_group[0].group_current )
        && (!\recovery.u_distribution.g_group[0].operand_valid || \gates.u_distribution.g_group[0].operand_first == \recovery.u_distribution.g_group[0].operand_first && \gates.u_distribution.g_group[0].operand_last == \recovery.u_distribution.g_group[0].operand_last && \gates.u_distribution.g_group[0].operand_segment == \recovery.u_distribution.g_group[0].operand_segment && \gates.u_distribution.g_group[0].operand_row == \recovery.u_distribution.g_group[0].operand_row )
        && (!\recovery.u_distribution.g_group[0].difference_valid || \gates.u_distribution.g_group[0].difference_first == \recovery.u_distribution.g_group[0].difference_first && \gates.u_distribution.g_group[0].difference_last == \recovery.u_distribution.g_group[0].difference_last )
        && (!\recovery.u_distribution.g_group[0].partial_valid || \gates.u_distribution.g_group[0].partial_first == \recovery.u_distribution.g_group[0].partial_first && \gates.u_distribution.g_group[0].partial_last == \recovery.u_distribution.g_group[0].partial_last )
      );
      group_1_same: assert (\gates.u_distribution.g_group[1].gate_open == \recovery.u_distribution.g_group[1].gate_open
        && \gates.u_distribution.g_group[1].engines_open == \recovery.u_distribution.g_group[1].engines_open
        && \gates.u_distribution.g_group[1].group_valid == \recovery.u_distribution.g_group[1].group_valid
        && \gates.u_distribution.g_group[1].operand_valid == \recovery.u_distribution.g_group[1].operand_valid
        && \gates.u_distribution.g_group[1].difference_valid == \recovery.u_distribution.g_group[1].difference_valid
        && \gates.u_distribution.g_group[1].partial_valid == \recovery.u_distribution.g_group[1].partial_valid
        && (!\recovery.u_distribution.g_group[1].group_valid || \gates.u_distribution.g_group[1].group_first == \recovery.u_distribution.g_group[1].group_first && \gates.u_distribution.g_group[1].group_last == \recovery.u_distribution.g_group[1].group_last && \gates.u_distribution.g_group[1].group_segment == \recovery.u_distribution.g_group[1].group_segment && \gates.u_distribution.g_group[1].group_current == \recovery.u_distribution.g_group[1].group_current )
        && (!\recovery.u_distribution.g_group[1].operand_valid || \gates.u_distribution.g_group[1].operand_first == \recovery.u_distribution.g_group[1].operand_first && \gates.u_distribution.g_group[1].operand_last == \recovery.u_distribution.g_group[1].operand_last && \gates.u_distribution.g_group[1].operand_segment == \recovery.u_distribution.g_group[1].operand_segment && \gates.u_distribution.g_group[1].operand_row == \recovery.u_distribution.g_group[1].operand_row )
        && (!\recovery.u_distribution.g_group[1].difference_valid || \gates.u_distribution.g_group[1].difference_first == \recovery.u_distribution.g_group[1].difference_first && \gates.u_distribution.g_group[1].difference_last == \recovery.u_distribution.g_group[1].difference_last )
        && (!\recovery.u_distribution.g_group[1].partial_valid || \gates.u_distribution.g_group[1].partial_first == \recovery.u_distribution.g_group[1].partial_first && \gates.u_distribution.g_group[1].partial_last == \recovery.u_distribution.g_group[1].partial_last )
      );
      group_2_same: assert (\gates.u_distribution.g_group[2].gate_open == \recovery.u_distribution.g_group[2].gate_open
        && \gates.u_distribution.g_group[2].engines_open == \recovery.u_distribution.g_group[2].engines_open
        && \gates.u_distribution.g_group[2].group_valid == \recovery.u_distribution.g_group[2].group_valid
        && \gates.u_distribution.g_group[2].operand_valid == \recovery.u_distribution.g_group[2].operand_valid
        && \gates.u_distribution.g_group[2].difference_valid == \recovery.u_distribution.g_group[2].difference_valid
        && \gates.u_distribution.g_group[2].partial_valid == \recovery.u_distribution.g_group[2].partial_valid
        && (!\recovery.u_distribution.g_group[2].group_valid || \gates.u_distribution.g_group[2].group_first == \recovery.u_distribution.g_group[2].group_first && \gates.u_distribution.g_group[2].group_last == \recovery.u_distribution.g_group[2].group_last && \gates.u_distribution.g_group[2].group_segment == \recovery.u_distribution.g_group[2].group_segment && \gates.u_distribution.g_group[2].group_current == \recovery.u_distribution.g_group[2].group_current )
        && (!\recovery.u_distribution.g_group[2].operand_valid || \gates.u_distribution.g_group[2].operand_first == \recovery.u_distribution.g_group[2].operand_first && \gates.u_distribution.g_group[2].operand_last == \recovery.u_distribution.g_group[2].operand_last && \gates.u_distribution.g_group[2].operand_segment == \recovery.u_distribution.g_group[2].operand_segment && \gates.u_distribution.g_group[2].operand_row == \recovery.u_distribution.g_group[2].operand_row )
        && (!\recovery.u_distribution.g_group[2].difference_valid || \gates.u_distribution.g_group[2].difference_first == \recovery.u_distribution.g_group[2].difference_first && \gates.u_distribution.g_group[2].difference_last == \recovery.u_distribution.g_group[2].difference_last )
        && (!\recovery.u_distribution.g_group[2].partial_valid || \gates.u_distribution.g_group[2].partial_first == \recovery.u_distribution.g_group[2].partial_first && \gates.u_distribution.g_group[2].partial_last == \recovery.u_distribution.g_group[2].partial_last )
      );
      group_3_same: assert (\gates.u_distribution.g_group[3].gate_open == \recovery.u_distribution.g_group[3].gate_open
        && \gates.u_distribution.g_group[3].engines_open == \recovery.u_distribution.g_group[3].engines_open
        && \gates.u_distribution.g_group[3].group_valid == \recovery.u_distribution.g_group[3].group_valid
        && \gates.u_distribution.g_group[3].operand_valid == \recovery.u_distribution.g_group[3].operand_valid
        && \gates.u_distribution.g_group[3].difference_valid == \recovery.u_distribution.g_group[3].difference_valid
        && \gates.u_distribution.g_group[3].partial_valid == \recovery.u_distribution.g_group[3].partial_valid
        && (!\recovery.u_distribution.g_group[3].group_valid || \gates.u_distribution.g_group[3].group_first == \recovery.u_distribution.g_group[3].group_first && \gates.u_distribution.g_group[3].group_last == \recovery.u_distribution.g_group[3].group_last && \gates.u_distribution.g_group[3].group_segment == \recovery.u_distribution.g_group[3].group_segment && \gates.u_distribution.g_group[3].group_current == \recovery.u_distribution.g_group[3].group_current )
        && (!\recovery.u_distribution.g_group[3].operand_valid || \gates.u_distribution.g_group[3].operand_first == \recovery.u_distribution.g_group[3].operand_first && \gates.u_distribution.g_group[3].operand_last == \recovery.u_distribution.g_group[3].operand_last && \gates.u_distribution.g_group[3].operand_segment == \recovery.u_distribution.g_group[3].operand_segment && \gates.u_distribution.g_group[3].operand_row == \recovery.u_distribution.g_group[3].operand_row )
        && (!\recovery.u_distribution.g_group[3].difference_valid || \gates.u_distribution.g_group[3].difference_first == \recovery.u_distribution.g_group[3].difference_first && \gates.u_distribution.g_group[3].difference_last == \recovery.u_distribution.g_group[3].difference_last )
        && (!\recovery.u_distribution.g_group[3].partial_valid || \gates.u_distribution.g_group[3].partial_first == \recovery.u_distribution.g_group[3].partial_first && \gates.u_distribution.g_group[3].partial_last == \recovery.u_distribution.g_group[3].partial_last )
      );
    end
  end

  // gates open while their stages hold a row
  always_comb begin
    if (!first_cycle) begin
      group_0_open: assert ((\recovery.u_distribution.g_group[0].gate_open || !\recovery.u_distribution.g_group[0].group_valid )
        && (\recovery.u_distribution.g_group[0].engines_open || !(\recovery.u_distribution.g_group[0].group_valid || \recovery.u_distribution.g_group[0].operand_valid || \recovery.u_distribution.g_group[0].difference_valid || \recovery.u_distribution.g_group[0].partial_valid ))
      );
      group_1_open: assert ((\recovery.u_distribution.g_group[1].gate_open || !\recovery.u_distribution.g_group[1].group_valid )
        && (\recovery.u_distribution.g_group[1].engines_open || !(\recovery.u_distribution.g_group[1].group_valid || \recovery.u_distribution.g_group[1].operand_valid || \recovery.u_distribution.g_group[1].difference_valid || \recovery.u_distribution.g_group[1].partial_valid ))
      );
      group_2_open: assert ((\recovery.u_distribution.g_group[2].gate_open || !\recovery.u_distribution.g_group[2].group_valid )
        && (\recovery.u_distribution.g_group[2].engines_open || !(\recovery.u_distribution.g_group[2].group_valid || \recovery.u_distribution.g_group[2].operand_valid || \recovery.u_distribution.g_group[2].difference_valid || \recovery.u_distribution.g_group[2].partial_valid ))
      );
      group_3_open: assert ((\recovery.u_distribution.g_group[3].gate_open || !\recovery.u_distribution.g_group[3].group_valid )
        && (\recovery.u_distribution.g_group[3].engines_open || !(\recovery.u_distribution.g_group[3].group_valid || \recovery.u_distribution.g_group[3].operand_valid || \recovery.u_distribution.g_group[3].difference_valid || \recovery.u_distribution.g_group[3].partial_valid ))
      );
    end
  end

  // engine registers of the two releases
  always_comb begin
    if (!first_cycle) begin
      engine_0_same: assert ((!\recovery.u_distribution.g_group[0].difference_valid || \gates.g_engine[0].u_engine.difference == \recovery.g_engine[0].u_engine.difference )
        && (!\recovery.u_distribution.g_group[0].partial_valid || \gates.g_engine[0].u_engine.partial_low == \recovery.g_engine[0].u_engine.partial_low && \gates.g_engine[0].u_engine.partial_high == \recovery.g_engine[0].u_engine.partial_high )
      );
      engine_1_same: assert ((!\recovery.u_distribution.g_group[0].difference_valid || \gates.g_engine[1].u_engine.difference == \recovery.g_engine[1].u_engine.difference )
        && (!\recovery.u_distribution.g_group[0].partial_valid || \gates.g_engine[1].u_engine.partial_low == \recovery.g_engine[1].u_engine.partial_low && \gates.g_engine[1].u_engine.partial_high == \recovery.g_engine[1].u_engine.partial_high )
      );
      engine_2_same: assert ((!\recovery.u_distribution.g_group[0].difference_valid || \gates.g_engine[2].u_engine.difference == \recovery.g_engine[2].u_engine.difference )
        && (!\recovery.u_distribution.g_group[0].partial_valid || \gates.g_engine[2].u_engine.partial_low == \recovery.g_engine[2].u_engine.partial_low && \gates.g_engine[2].u_engine.partial_high == \recovery.g_engine[2].u_engine.partial_high )
      );
      engine_3_same: assert ((!\recovery.u_distribution.g_group[0].difference_valid || \gates.g_engine[3].u_engine.difference == \recovery.g_engine[3].u_engine.difference )
        && (!\recovery.u_distribution.g_group[0].partial_valid || \gates.g_engine[3].u_engine.partial_low == \recovery.g_engine[3].u_engine.partial_low && \gates.g_engine[3].u_engine.partial_high == \recovery.g_engine[3].u_engine.partial_high )
      );
      engine_4_same: assert ((!\recovery.u_distribution.g_group[1].difference_valid || \gates.g_engine[4].u_engine.difference == \recovery.g_engine[4].u_engine.difference )
        && (!\recovery.u_distribution.g_group[1].partial_valid || \gates.g_engine[4].u_engine.partial_low == \recovery.g_engine[4].u_engine.partial_low && \gates.g_engine[4].u_engine.partial_high == \recovery.g_engine[4].u_engine.partial_high )
      );
      engine_5_same: assert ((!\recovery.u_distribution.g_group[1].difference_valid || \gates.g_engine[5].u_engine.difference == \recovery.g_engine[5].u_engine.difference )
        && (!\recovery.u_distribution.g_group[1].partial_valid || \gates.g_engine[5].u_engine.partial_low == \recovery.g_engine[5].u_engine.partial_low && \gates.g_engine[5].u_engine.partial_high == \recovery.g_engine[5].u_engine.partial_high )
      );
      engine_6_same: assert ((!\recovery.u_distribution.g_group[1].difference_valid || \gates.g_engine[6].u_engine.difference == \recovery.g_engine[6].u_engine.difference )
        && (!\recovery.u_distribution.g_group[1].partial_valid || \gates.g_engine[6].u_engine.partial_low == \recovery.g_engine[6].u_engine.partial_low && \gates.g_engine[6].u_engine.partial_high == \recovery.g_engine[6].u_engine.partial_high )
      );
      engine_7_same: assert ((!\recovery.u_distribution.g_group[1].difference_valid || \gates.g_engine[7].u_engine.difference == \recovery.g_engine[7].u_engine.difference )
        && (!\recovery.u_distribution.g_group[1].partial_valid || \gates.g_engine[7].u_engine.partial_low == \recovery.g_engine[7].u_engine.partial_low && \gates.g_engine[7].u_engine.partial_high == \recovery.g_engine[7].u_engine.partial_high )
      );
      engine_8_same: assert ((!\recovery.u_distribution.g_group[2].difference_valid || \gates.g_engine[8].u_engine.difference == \recovery.g_engine[8].u_engine.difference )
        && (!\recovery.u_distribution.g_group[2].partial_valid || \gates.g_engine[8].u_engine.partial_low == \recovery.g_engine[8].u_engine.partial_low && \gates.g_engine[8].u_engine.partial_high == \recovery.g_engine[8].u_engine.partial_high )
      );
      engine_9_same: assert ((!\recovery.u_distribution.g_group[2].difference_valid || \gates.g_engine[9].u_engine.difference == \recovery.g_engine[9].u_engine.difference )
        && (!\recovery.u_distribution.g_group[2].partial_valid || \gates.g_engine[9].u_engine.partial_low == \recovery.g_engine[9].u_engine.partial_low && \gates.g_engine[9].u_engine.partial_high == \recovery.g_engine[9].u_engine.partial_high )
      );
      engine_10_same: assert ((!\recovery.u_distribution.g_group[2].difference_valid || \gates.g_engine[10].u_engine.difference == \recovery.g_engine[10].u_engine.difference )
        && (!\recovery.u_distribution.g_group[2].partial_valid || \gates.g_engine[10].u_engine.partial_low == \recovery.g_engine[10].u_engine.partial_low && \gates.g_engine[10].u_engine.partial_high == \recovery.g_engine[10].u_engine.partial_high )
      );
      engine_11_same: assert ((!\recovery.u_distribution.g_group[2].difference_valid || \gates.g_engine[11].u_engine.difference == \recovery.g_engine[11].u_engine.difference )
        && (!\recovery.u_distribution.g_group[2].partial_valid || \gates.g_engine[11].u_engine.partial_low == \recovery.g_engine[11].u_engine.partial_low && \gates.g_engine[11].u_engine.partial_high == \recovery.g_engine[11].u_engine.partial_high )
      );
      engine_12_same: assert ((!\recovery.u_distribution.g_group[3].difference_valid || \gates.g_engine[12].u_engine.difference == \recovery.g_engine[12].u_engine.difference )
        && (!\recovery.u_distribution.g_group[3].partial_valid || \gates.g_engine[12].u_engine.partial_low == \recovery.g_engine[12].u_engine.partial_low && \gates.g_engine[12].u_engine.partial_high == \recovery.g_engine[12].u_engine.partial_high )
      );
      engine_13_same: assert ((!\recovery.u_distribution.g_group[3].difference_valid || \gates.g_engine[13].u_engine.difference == \recovery.g_engine[13].u_engine.difference )
        && (!\recovery.u_distribution.g_group[3].partial_valid || \gates.g_engine[13].u_engine.partial_low == \recovery.g_engine[13].u_engine.partial_low && \gates.g_engine[13].u_engine.partial_high == \recovery.g_engine[13].u_engine.partial_high )
      );
      engine_14_same: assert ((!\recovery.u_distribution.g_group[3].difference_valid || \gates.g_engine[14].u_engine.difference == \recovery.g_engine[14].u_engine.difference )
        && (!\recovery.u_distribution.g_group[3].partial_valid || \gates.g_engine[14].u_engine.partial_low == \recovery.g_engine[14].u_engine.partial_low && \gates.g_engine[14].u_engine.partial_high == \recovery.g_engine[14].u_engine.partial_high )
      );
      engine_15_same: assert ((!\recovery.u_distribution.g_group[3].difference_valid || \gates.g_engine[15].u_engine.difference == \recovery.g_engine[15].u_engine.difference )
        && (!\recovery.u_distribution.g_group[3].partial_valid || \gates.g_engine[15].u_engine.partial_low == \recovery.g_engine[15].u_engine.partial_low && \gates.g_engine[15].u_engine.partial_high == \recovery.g_engine[15].u_engine.partial_high )
      );
    end
  end

  // SAD marks and SADs of all engines
  for (genvar e = 0; e < 16; e++) begin : g_engine
    assign sad_differs[e] = restarted[e] && gates.sad[14 * e +: 14] != recovery.sad[14 * e +: 14];
  end

  always_comb begin
    if (!first_cycle) begin
      sad_pending_same: assert (gates.sad_pending == recovery.sad_pending);
      sad_valid_same: assert (gates.sad_valid == recovery.sad_valid);
      sad_same: assert (sad_differs == 16'd0);
    end
  end

  // a SAD of every engine after a group
  always_comb begin
    if (!first_cycle) begin
      group_done: cover (gates.sad_valid && restarted == 16'hffff);
    end
  end

endmodule
