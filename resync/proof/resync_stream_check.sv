module resync_stream_check #(
  parameter int PICTURE_BITS = 4
) (
  input  logic                    checking,
  input  logic                    header,
  input  logic [PICTURE_BITS-1:0] picture,
  input  logic [PICTURE_BITS-1:0] last,
  input  logic                    held,
  input  logic                    in_ready,
  input  logic                    entry_valid,
  input  logic                    entry_first,
  input  logic [PICTURE_BITS-1:0] entry_picture,
  input  logic                    out_valid,
  input  logic                    out_first,
  input  logic [PICTURE_BITS-1:0] out_picture,
  input  logic                    offered,
  input  logic [1:0]              number,
  input  logic                    take,
  input  logic                    taken
);

  logic newest_valid;
  logic newest_first;
  logic inside;

  always_comb begin
    newest_valid = entry_valid | out_valid;
    newest_first = entry_valid ? entry_first : out_first;
    inside = entry_valid & entry_first | out_valid & out_first;
  end

  // source position
  always_comb begin
    source_data: assert (header || picture == last);
    source_header: assert (!header || picture == last || picture == last + 1'b1);
  end

  // The slice holds the newest words taken, so their pictures follow from the last header taken.
  always_comb begin
    if (checking) begin
      entry_newest: assert (!entry_valid || entry_picture == last);
      out_newest: assert (!out_valid || entry_valid || out_picture == last);
      out_before_header: assert (!(out_valid && entry_valid && entry_first) || !out_first && out_picture == last - 1'b1);
      out_before_data: assert (!(out_valid && entry_valid && !entry_first) || out_picture == last);
      past_header: assert (!(newest_valid && newest_first) || !header);
      past_data: assert (!(newest_valid && !newest_first && header) || picture == last + 1'b1);
      room: assert (!(in_ready && entry_valid && out_valid));
      ready_held: assert (!in_ready || held);
      ready_header: assert (!(in_ready && header) || take);
      offered_header: assert (!offered || held && header && number == picture[1:0]);
      take_offered: assert (!take || offered || taken);
      take_outside: assert (!(take && inside) || taken);
      taken_entry: assert (!taken || take && entry_valid && entry_first);
    end
  end

endmodule
