module resync_source #(
  parameter int PICTURE_BITS = 4,
  parameter int WORDS = 3
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    restart_window,
  input  logic                    offer,
  input  logic                    restart,
  input  logic                    back,
  input  logic [1:0]              length,
  input  logic [1:0]              kind,
  input  logic                    ready,
  output logic                    valid,
  output logic                    first,
  output logic [1:0]              word_type,
  output logic [PICTURE_BITS-1:0] picture,
  output logic [PICTURE_BITS-1:0] last,
  output logic                    held,
  output logic                    restarted
);

  logic                    header = 1'b1;
  logic [1:0]              left = 2'd0;
  logic                    transfer;
  logic [PICTURE_BITS-1:0] sent;

  initial picture = '0;
  initial last = '1;
  initial held = 1'b0;
  initial word_type = 2'd0;

  always_comb begin
    valid = enable & offer;
    first = header;
    transfer = valid & ready;
    sent = transfer & header ? picture : last;
    restarted = restart_window & restart;
  end

  // a word once offered stays until it is taken or the source restarts
  always_comb begin
    if (held) begin
      assume (offer);
    end
    assume (length < WORDS);
  end

  always_ff @(posedge clk) begin
    held <= valid & ~ready & ~restarted;
    last <= sent;
  end

  // header, then 1 to WORDS data words of the same picture
  // A restart goes back to the last header taken or on to the one after it, which covers the
  // header that the source was about to send.
  always_ff @(posedge clk) begin
    if (restarted) begin
      header <= 1'b1;
      picture <= back ? sent : sent + 1'b1;
    end else if (transfer) begin
      word_type <= kind;
      if (header) begin
        header <= 1'b0;
        left <= length;
      end else if (left == 2'd0) begin
        header <= 1'b1;
        picture <= picture + 1'b1;
      end else begin
        left <= left - 2'd1;
      end
    end
  end

endmodule
