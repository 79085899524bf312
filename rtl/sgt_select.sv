// ---------------------------------------------------------------
// sgt_select.sv  two cheapest lanes of eight
// ---------------------------------------------------------------

module sgt_select
  import sgt_pkg::*;
(
  input  logic   clk,
  input  logic   rst,

  input  score_t lane_score [LANES],

  output score_t best,
  output score_t second
);

  // The network is built for eight slots, and slots above LANES hold constant invalid entries.
  localparam int SLOTS  = 8;
  localparam int PAIRS  = SLOTS / 2;
  localparam int GROUPS = SLOTS / 4;

  typedef struct packed {
    score_t     score;
    logic [2:0] lane;
  } entry_t;

  // Keys are unique through the lane index, and an invalid lane sorts last whatever its cost.
  function automatic logic [11:0] sort_key(entry_t entry);
    sort_key = {~entry.score.valid, entry.score.cost | {8{~entry.score.valid}}, entry.lane};
  endfunction

  function automatic logic sorts_before(entry_t a, entry_t b);
    sorts_before = sort_key(a) < sort_key(b);
  endfunction

  // ===============================================================
  // Merge of two ordered pairs
  // ===============================================================
  // The lower half of a bitonic merge of (a0, a1, b1, b0), with its last compare-exchange taken in the
  // same cycle. All three key compares run in parallel.
  function automatic entry_t [1:0] merge_low(entry_t a0, entry_t a1, entry_t b0, entry_t b1);
    logic a_first;
    a_first      = sorts_before(a0, b0);
    merge_low[0] = a_first ? a0 : b0;
    merge_low[1] = a_first ? (sorts_before(a1, b0) ? a1 : b0) : (sorts_before(b1, a0) ? b1 : a0);
  endfunction

  // ===============================================================
  // S11 to S12: ordered pairs
  // ===============================================================
  entry_t lane_entry [SLOTS];
  entry_t [PAIRS-1:0][1:0] pair_s12;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      lane_entry[i] = '{score: '0, lane: 3'(i)};
      if (i < LANES) begin
        lane_entry[i].score = lane_score[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      if (sorts_before(lane_entry[2*p], lane_entry[2*p+1])) begin
        pair_s12[p][0] <= lane_entry[2*p];
        pair_s12[p][1] <= lane_entry[2*p+1];
      end else begin
        pair_s12[p][0] <= lane_entry[2*p+1];
        pair_s12[p][1] <= lane_entry[2*p];
      end
    end
    if (rst) begin
      for (int p = 0; p < PAIRS; p++) begin
        pair_s12[p][0].score.valid <= 1'b0;
        pair_s12[p][1].score.valid <= 1'b0;
      end
    end
  end

  // ===============================================================
  // S12 to S13: two cheapest of each four
  // ===============================================================
  entry_t group_s13 [GROUPS][2];

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      {group_s13[g][1], group_s13[g][0]} <= merge_low(pair_s12[2*g][0], pair_s12[2*g][1],
                                                      pair_s12[2*g+1][0], pair_s12[2*g+1][1]);
    end
    if (rst) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_s13[g][0].score.valid <= 1'b0;
        group_s13[g][1].score.valid <= 1'b0;
      end
    end
  end

  // ===============================================================
  // S13 to S14: two cheapest of eight
  // ===============================================================
  entry_t final_s14 [2];

  always_ff @(posedge clk) begin
    {final_s14[1], final_s14[0]} <= merge_low(group_s13[0][0], group_s13[0][1], group_s13[1][0], group_s13[1][1]);
    if (rst) begin
      final_s14[0].score.valid <= 1'b0;
      final_s14[1].score.valid <= 1'b0;
    end
  end

  assign best   = final_s14[0].score;
  assign second = final_s14[1].score;

  a_second_needs_best : assert property (@(posedge clk) disable iff (rst !== 1'b0) second.valid |-> best.valid);

endmodule
