// ---------------------------------------------------------------
// sgt_neighbor.sv  accept, continue or allocate against the left block
// ---------------------------------------------------------------

module sgt_neighbor
  import sgt_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  score_t                     best,
  input  score_t                     second,
  input  logic                       blk_valid,
  input  block_t                     blk,

  input  config_t                    pass_cfg,
  input  logic [LABEL_BITS-1:0]      free_list [NEW_ENTRIES],
  input  logic [3:0]                 free_count,
  input  logic                       pass_start,

  output decision_t                  decision,

  output logic                       alloc_valid,
  output logic [2:0]                 alloc_index,
  output logic [LABEL_BITS-1:0]      alloc_label,
  output logic signed [VEC_BITS-1:0] alloc_vx,
  output logic signed [VEC_BITS-1:0] alloc_vy,

  output logic                       ev_allocated,
  output logic                       ev_continued,
  output logic                       ev_refused,
  output logic                       ev_unlabeled
);

  typedef struct packed {
    logic signed [VEC_BITS-1:0] vx;
    logic signed [VEC_BITS-1:0] vy;
  } vector_t;

  function automatic logic [12:0] distance(vector_t a, vector_t b);
    logic signed [VEC_BITS:0] dx;
    logic signed [VEC_BITS:0] dy;
    logic [VEC_BITS-1:0]      magnitude_x;
    logic [VEC_BITS-1:0]      magnitude_y;
    dx          = a.vx - b.vx;
    dy          = a.vy - b.vy;
    magnitude_x = dx[VEC_BITS] ? VEC_BITS'(-dx) : VEC_BITS'(dx);
    magnitude_y = dy[VEC_BITS] ? VEC_BITS'(-dy) : VEC_BITS'(dy);
    distance    = magnitude_x + magnitude_y;
  endfunction

  function automatic logic [7:0] saturate(logic [12:0] value);
    saturate = (value > 13'd255) ? 8'd255 : value[7:0];
  endfunction

  // ===============================================================
  // Loop registers
  // ===============================================================
  // Only valid blocks update the decision, so across a gap it still describes the left block.
  logic                  valid_s15;
  vector_t               vector_s15;
  vector_t               vector_s16;
  vector_t               run_vector;
  logic                  reliable_s16;
  logic [3:0]            alloc_count;
  logic [2:0]            alloc_index_s16;

  // ===============================================================
  // S14: reference vectors of the left block's new label
  // ===============================================================
  // When the left block allocated, its own vector is the model. When it continued, the model is the
  // run vector of the block before it, which is known here only if that block has left S15.
  vector_t block_vector;
  vector_t reference_new;
  vector_t reference_old;

  assign block_vector  = '{vx: blk.vx, vy: blk.vy};
  assign reference_new = valid_s15 ? vector_s15 : vector_s16;
  assign reference_old = (valid_s15 && decision.kind == KIND_ALLOCATED) ? vector_s16 : run_vector;

  // ===============================================================
  // S14: both equality cases of both candidates
  // ===============================================================
  // Index {l0 == L, l1 == L}. Adding the penalty to both costs leaves their order unchanged, so the
  // cases 00 and 11 share one compare.
  logic        has_left;
  logic [8:0]  cost0_penalty;
  logic [8:0]  cost1_penalty;
  logic [3:0]  second_cheaper;
  logic [1:0]  accept0;
  logic [1:0]  accept1;
  logic [3:0]  accept;
  logic [12:0] distance_new;
  logic [12:0] distance_old;

  assign has_left      = blk.bx != '0;
  assign cost0_penalty = best.cost + pass_cfg.penalty;
  assign cost1_penalty = second.cost + pass_cfg.penalty;

  assign second_cheaper[3] = second.valid && (second.cost < best.cost);
  assign second_cheaper[2] = second.valid && (cost1_penalty < {1'b0, best.cost});
  assign second_cheaper[1] = second.valid && ({1'b0, second.cost} < cost0_penalty);
  assign second_cheaper[0] = second_cheaper[3];

  assign accept0[1] = best.valid && (best.cost <= pass_cfg.accept);
  assign accept0[0] = best.valid && (cost0_penalty <= {1'b0, pass_cfg.accept});
  assign accept1[1] = second.cost <= pass_cfg.accept;
  assign accept1[0] = cost1_penalty <= {1'b0, pass_cfg.accept};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      accept[i] = second_cheaper[i] ? accept1[i % 2] : accept0[i / 2];
    end
  end

  assign distance_new = distance(block_vector, reference_new);
  assign distance_old = distance(block_vector, reference_old);

  // ===============================================================
  // S14 to S15
  // ===============================================================
  logic                  reliable_s15;
  logic                  head0_s15;
  logic                  head1_s15;
  logic                  valid0_s15;
  logic [LABEL_BITS-1:0] label0_s15;
  logic [LABEL_BITS-1:0] label1_s15;
  logic [7:0]            resid0_s15;
  logic [7:0]            resid1_s15;
  logic [7:0]            cost0_s15 [2];
  logic [7:0]            cost1_s15 [2];
  logic [3:0]            second_cheaper_s15;
  logic [3:0]            accept_s15;
  logic                  continue_new_s15;
  logic                  continue_old_s15;
  logic [7:0]            resid_new_s15;
  logic [7:0]            resid_old_s15;

  always_ff @(posedge clk) begin
    valid_s15          <= blk_valid;
    reliable_s15       <= blk.reliable;
    head0_s15          <= has_left && best.valid;
    head1_s15          <= has_left && second.valid;
    valid0_s15         <= best.valid;
    label0_s15         <= best.label;
    label1_s15         <= second.label;
    resid0_s15         <= best.resid;
    resid1_s15         <= second.resid;
    cost0_s15[1]       <= best.cost;
    cost0_s15[0]       <= saturate(13'(cost0_penalty));
    cost1_s15[1]       <= second.cost;
    cost1_s15[0]       <= saturate(13'(cost1_penalty));
    second_cheaper_s15 <= second_cheaper;
    accept_s15         <= accept;
    continue_new_s15   <= has_left && (distance_new <= 13'(pass_cfg.new_distance));
    continue_old_s15   <= has_left && (distance_old <= 13'(pass_cfg.new_distance));
    resid_new_s15      <= saturate(distance_new >> 2);
    resid_old_s15      <= saturate(distance_old >> 2);
    vector_s15         <= block_vector;
    if (rst) begin
      valid_s15 <= 1'b0;
    end
  end

  // ===============================================================
  // S15: decision loop
  // ===============================================================
  logic                  equal0;
  logic                  equal1;
  logic [1:0]            case_index;
  logic                  take;
  logic                  take_second;
  logic                  continue_label;
  logic                  can_allocate;
  logic [2:0]            kind;
  logic [LABEL_BITS-1:0] label;
  logic [7:0]            cost;
  logic [7:0]            resid;

  assign equal0         = head0_s15 && (label0_s15 == decision.label);
  assign equal1         = head1_s15 && (label1_s15 == decision.label);
  assign case_index     = {equal0, equal1};
  assign take           = accept_s15[case_index];
  assign take_second    = second_cheaper_s15[case_index];
  assign continue_label = (decision.kind == KIND_ALLOCATED && continue_new_s15)
                        || (decision.kind == KIND_CONTINUED && continue_old_s15);
  assign can_allocate   = reliable_s15 && (alloc_count < free_count);

  always_comb begin
    if (take) begin
      kind  = take_second ? KIND_ACCEPT_SECOND : KIND_ACCEPT_BEST;
      label = take_second ? label1_s15 : label0_s15;
      resid = take_second ? resid1_s15 : resid0_s15;
    end else if (continue_label) begin
      kind  = KIND_CONTINUED;
      label = decision.label;
      resid = (decision.kind == KIND_ALLOCATED) ? resid_new_s15 : resid_old_s15;
    end else if (can_allocate) begin
      kind  = KIND_ALLOCATED;
      label = free_list[alloc_count[2:0]];
      resid = 8'd0;
    end else if (valid0_s15) begin
      kind  = KIND_REFUSED;
      label = take_second ? label1_s15 : label0_s15;
      resid = take_second ? resid1_s15 : resid0_s15;
    end else begin
      kind  = KIND_UNLABELED;
      label = '0;
      resid = 8'd0;
    end
  end

  always_comb begin
    if (!valid0_s15) begin
      cost = 8'd255;
    end else if (take_second) begin
      cost = cost1_s15[equal1];
    end else begin
      cost = cost0_s15[equal0];
    end
  end

  // ===============================================================
  // S15 to S16
  // ===============================================================
  always_ff @(posedge clk) begin
    decision.valid <= valid_s15;
    if (valid_s15) begin
      decision.label      <= label;
      decision.kind       <= kind;
      decision.cost       <= cost;
      decision.resid      <= resid;
      decision.accumulate <= reliable_s15 && (kind != KIND_UNLABELED);
      reliable_s16        <= reliable_s15;
      vector_s16          <= vector_s15;
      alloc_index_s16     <= alloc_count[2:0];
      if (decision.kind == KIND_ALLOCATED) begin
        run_vector <= vector_s16;
      end
    end
    if (rst) begin
      decision.valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      alloc_count <= '0;
    end else if (valid_s15 && kind == KIND_ALLOCATED) begin
      alloc_count <= alloc_count + 4'd1;
    end
  end

  // ===============================================================
  // Allocation and events
  // ===============================================================
  assign alloc_valid  = decision.valid && (decision.kind == KIND_ALLOCATED);
  assign alloc_index  = alloc_index_s16;
  assign alloc_label  = decision.label;
  assign alloc_vx     = vector_s16.vx;
  assign alloc_vy     = vector_s16.vy;

  assign ev_allocated = alloc_valid;
  assign ev_continued = decision.valid && (decision.kind == KIND_CONTINUED);
  assign ev_unlabeled = decision.valid && (decision.kind == KIND_UNLABELED);
  assign ev_refused   = decision.valid && reliable_s16
                      && (decision.kind == KIND_REFUSED || decision.kind == KIND_UNLABELED);

  a_free_count_range  : assert property (@(posedge clk) disable iff (rst !== 1'b0) free_count <= 4'(NEW_ENTRIES));
  a_no_start_in_pass  : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pass_start && valid_s15));

endmodule
