// ---------------------------------------------------------------
// sgt_field_in.sv  motion field input, positions and admission
// ---------------------------------------------------------------

module sgt_field_in
  import sgt_pkg::*;
#(
  parameter int LF_CREDITS  = 33,
  parameter int LMO_CREDITS = 3
) (
  input  logic        clk,
  input  logic        rst_port,
  input  logic        rst,

  input  logic        mf_valid,
  input  logic [63:0] mf_data,
  output logic        mf_ready,

  input  config_t     cfg,
  input  logic        streams_open,
  input  logic        seq_ready,
  input  logic        cand_ready,
  input  logic        lf_free,
  input  logic        lmo_ok,

  output logic        blk_valid,
  output block_t      blk,
  output config_t     pass_cfg,
  output logic        pass_start,
  output logic        pass_pass,
  output logic        pass_dir,
  output logic        ev_sof_error,
  output logic        ev_unreliable
);

  localparam int LF_BITS  = $clog2(LF_CREDITS + 1);
  localparam int LMO_BITS = $clog2(LMO_CREDITS + 1);

  // ===============================================================
  // Input buffer
  // ===============================================================
  // Two words behind the pins, so that the registered mf_ready can stay high at one word per cycle.
  logic [63:0] entry [2];
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  held;
  logic [1:0]  held_next;
  logic        take;
  logic        admit;

  assign take      = mf_valid & mf_ready;
  assign held_next = held + {1'b0, take} - {1'b0, admit};

  always_ff @(posedge clk) begin
    if (take) begin
      entry[write_slot] <= mf_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      held       <= 2'd0;
    end else begin
      write_slot <= write_slot ^ take;
      read_slot  <= read_slot ^ admit;
      held       <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      mf_ready <= 1'b0;
    end else begin
      mf_ready <= streams_open & (held_next != 2'd2);
    end
  end

  // ===============================================================
  // Head word
  // ===============================================================
  logic [63:0]                head;
  logic                       head_valid;
  logic signed [VEC_BITS-1:0] head_vx;
  logic signed [VEC_BITS-1:0] head_vy;
  logic [7:0]                 head_match;
  logic                       head_sof;
  logic [TAG_BITS-1:0]        head_tag;
  logic                       head_reliable;

  function automatic logic signed [VEC_BITS-1:0] clamp_vector(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      return 12'sd2047;
    end else if (value < -16'sd2048) begin
      return -12'sd2048;
    end
    return value[VEC_BITS-1:0];
  endfunction

  assign head       = entry[read_slot];
  assign head_valid = held != 2'd0;
  assign head_vx    = clamp_vector(head[15:0]);
  assign head_vy    = clamp_vector(head[31:16]);
  assign head_match = head[39:32];
  assign head_sof   = head[40];
  assign head_tag   = head[63:43];

  assign head_reliable = head_match < pass_cfg.match_limit;

  // ===============================================================
  // Pass start
  // ===============================================================
  logic                         field_start;
  logic                         busy;
  logic                         start_now;
  logic [COORD_BITS-1:0]        width_m1;
  logic [COORD_BITS-1:0]        height_m1;
  logic signed [COORD_BITS-1:0] x_start;

  assign start_now = head_valid & field_start & ~busy & seq_ready;

  // Loading during reset gives every unit a defined configuration before the first pass.
  always_ff @(posedge clk) begin
    if (rst | start_now) begin
      pass_cfg  <= cfg;
      width_m1  <= cfg.width - 11'd1;
      height_m1 <= cfg.height - 11'd1;
      x_start   <= -$signed({1'b0, cfg.width[10:1]});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_pass <= 1'b0;
      pass_dir  <= 1'b0;
    end else if (start_now) begin
      pass_pass <= head[41];
      pass_dir  <= head[42];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_start <= 1'b0;
    end else begin
      pass_start <= start_now;
    end
  end

  // ===============================================================
  // Position
  // ===============================================================
  logic [20:0]                  index;
  logic [COORD_BITS-1:0]        bx;
  logic [COORD_BITS-1:0]        by;
  logic signed [COORD_BITS-1:0] x;
  logic signed [COORD_BITS-1:0] y;
  logic                         row_last;
  logic                         field_last;
  logic                         word_last;

  assign row_last   = bx == width_m1;
  assign field_last = row_last & (by == height_m1);
  assign word_last  = ((bx[5:0] == 6'h3f) | row_last) & ((by[1:0] == 2'b11) | (by == height_m1));

  always_ff @(posedge clk) begin
    if (start_now) begin
      index <= '0;
      bx    <= '0;
      by    <= '0;
      x     <= -$signed({1'b0, cfg.width[10:1]});
      y     <= -$signed({1'b0, cfg.height[10:1]});
    end else if (admit) begin
      index <= index + 21'd1;
      if (row_last) begin
        bx <= '0;
        x  <= x_start;
        by <= by + 11'd1;
        y  <= y + 11'sd1;
      end else begin
        bx <= bx + 11'd1;
        x  <= x + 11'sd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      field_start <= 1'b1;
      busy        <= 1'b0;
    end else if (start_now) begin
      busy <= 1'b1;
    end else if (admit) begin
      field_start <= field_last;
      busy        <= ~field_last;
    end
  end

  // ===============================================================
  // Credits and column parity
  // ===============================================================
  // Every admitted block owns a place in the lf queue, and every block that closes a decided-row word owns a
  // place in the lmo queue, so the pipeline never has to stop once a block is in.
  logic [LF_BITS-1:0]  lf_credits;
  logic [LMO_BITS-1:0] lmo_credits;
  logic                phase;
  logic                lmo_need;

  assign lmo_need = admit & word_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      lf_credits  <= LF_BITS'(LF_CREDITS);
      lmo_credits <= LMO_BITS'(LMO_CREDITS);
      phase       <= 1'b0;
    end else begin
      lf_credits  <= lf_credits - LF_BITS'(admit) + LF_BITS'(lf_free);
      lmo_credits <= lmo_credits - LMO_BITS'(lmo_need) + LMO_BITS'(lmo_ok);
      phase       <= ~phase;
    end
  end

  // ===============================================================
  // Admission
  // ===============================================================
  // Column bx enters only on a cycle of parity bx mod 2, which keeps decisions for one moment pair an even
  // number of cycles apart. At the start of a row of odd width this costs one cycle. In the cycle of
  // pass_start cand_ready still belongs to the pass before, so no block enters then.
  assign admit = head_valid & busy & ~pass_start & (bx[0] == phase) & cand_ready & (lf_credits != '0) &
                 (~word_last | (lmo_credits != '0));

  // ===============================================================
  // Block record
  // ===============================================================
  always_ff @(posedge clk) begin
    blk.index       <= index;
    blk.bx          <= bx;
    blk.by          <= by;
    blk.x           <= x;
    blk.y           <= y;
    blk.vx          <= head_vx;
    blk.vy          <= head_vy;
    blk.match       <= head_match;
    blk.reliable    <= head_reliable;
    blk.tag         <= head_tag;
    blk.row_first   <= bx == '0;
    blk.row_last    <= row_last;
    blk.field_first <= field_start;
    blk.field_last  <= field_last;
    blk.pass        <= pass_pass;
    blk.dir         <= pass_dir;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      blk_valid     <= 1'b0;
      ev_sof_error  <= 1'b0;
      ev_unreliable <= 1'b0;
    end else begin
      blk_valid     <= admit;
      ev_sof_error  <= admit & (head_sof != field_start);
      ev_unreliable <= admit & ~head_reliable;
    end
  end

  // ===============================================================
  // Checks
  // ===============================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(take && held == 2'd2));
      assert (!(lf_free && !admit && lf_credits == LF_BITS'(LF_CREDITS)));
      assert (!(lmo_ok && !lmo_need && lmo_credits == LMO_BITS'(LMO_CREDITS)));
    end
  end

endmodule
