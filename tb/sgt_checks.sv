// ---------------------------------------------------------------
// sgt_checks.sv  projector lead check at the ports
// ---------------------------------------------------------------

module sgt_checks (
  input logic         clk,
  input logic         rst_n,
  input logic         mf_valid,
  input logic [63:0]  mf_data,
  input logic         mf_ready,
  input logic         lf_valid,
  input logic         lf_ready,
  input logic         lmi_valid,
  input logic         lmi_ready,
  input logic         lmo_valid,
  input logic         lmo_ready,
  input logic         pclk,
  input logic         presetn,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [11:0]  apb_paddr,
  input logic [31:0]  apb_pwdata,
  input logic         apb_pready,
  input logic         apb_pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] SIZE_RESET = 32'h0438_0780;
  localparam logic [31:0] SIZE_MASK  = 32'h07FF_07FF;
  localparam logic [9:0]  SIZE_WORD  = 10'h003;

  // Lead bound of a pass with pass bit 1, per lead row and in all
  localparam int unsigned LEAD_ROWS       = 16;
  localparam int unsigned CYCLES_PER_CELL = 2;
  localparam int unsigned CYCLES_PER_ROW  = 16;
  localparam int unsigned CYCLES_FIXED    = 32;

  // ===============================================================
  // Field size
  // ===============================================================
  // The core copies FIELD_SIZE on every accepted write and when its own reset ends, and keeps its copy
  // through an APB reset.
  logic [31:0] size_register = SIZE_RESET;
  logic [31:0] size_core     = SIZE_RESET;
  logic        size_written;

  assign size_written = apb_psel && apb_penable && apb_pready && apb_pwrite && !apb_pslverr &&
                        apb_paddr[11:2] == SIZE_WORD;

  always @(posedge pclk) begin
    if (!presetn)
      size_register <= SIZE_RESET;
    else if (size_written)
      size_register <= apb_pwdata & SIZE_MASK;
  end

  always @(posedge pclk) begin
    if (size_written)
      size_core <= apb_pwdata & SIZE_MASK;
    else if (!rst_n)
      size_core <= size_register;
  end

  int unsigned width_blocks;
  int unsigned height_blocks;
  int unsigned grid_width;
  int unsigned lead_rows;

  assign width_blocks  = size_core[10:0];
  assign height_blocks = size_core[26:16];
  assign grid_width    = (width_blocks + 3) / 4;
  assign lead_rows     = ((height_blocks + 3) / 4 < LEAD_ROWS) ? (height_blocks + 3) / 4 : LEAD_ROWS;

  // ===============================================================
  // Position in the field
  // ===============================================================
  int unsigned field_index  = 0;
  int unsigned field_blocks = 0;
  logic        mf_taken;

  assign mf_taken = mf_valid && mf_ready;

  always @(posedge clk) begin
    int unsigned blocks;
    if (!rst_n) begin
      field_index <= 0;
    end else if (mf_taken) begin
      blocks = (field_index == 0) ? width_blocks * height_blocks : field_blocks;
      field_blocks <= blocks;
      field_index  <= (field_index + 1 == blocks) ? 0 : field_index + 1;
    end
  end

  // ===============================================================
  // Lead of a pass with pass bit 1
  // ===============================================================
  // The lead runs from the first edge with lmi_ready high, the cycle after the pass starts, to the first
  // edge with mf_ready high, the cycle after the first block is admitted. mf_ready marks that admission
  // only while both first words of the pass wait in the input buffer, so it must be low at the start.
  // Every sample is taken at the rising edge, before the design's registers change.
  typedef enum logic [1:0] {
    LEAD_IDLE,
    LEAD_ARMED,
    LEAD_COUNTING
  } lead_state_t;

  lead_state_t lead_state  = LEAD_IDLE;
  int unsigned lead_cycles = 0;
  int unsigned lead_bound  = 0;
  logic        lead_held;

  assign lead_held = (lmi_ready && !lmi_valid) || (lf_valid && !lf_ready) || (lmo_valid && !lmo_ready);

  always @(posedge clk) begin
    if (!rst_n) begin
      lead_state <= LEAD_IDLE;
    end else begin
      case (lead_state)
        LEAD_IDLE: begin
          if (mf_taken && field_index == 0 && mf_data[41])
            lead_state <= LEAD_ARMED;
        end

        LEAD_ARMED: begin
          if (lmi_ready) begin
            if (mf_ready)
              $error("lead not measurable: mf_ready already high when the pass started");
            lead_state  <= LEAD_COUNTING;
            lead_cycles <= lead_held ? 0 : 1;
            lead_bound  <= lead_rows * (CYCLES_PER_CELL * grid_width + CYCLES_PER_ROW) + CYCLES_FIXED;
          end
        end

        default: begin
          if (mf_ready) begin
            lead_state <= LEAD_IDLE;
            $display("NOTE lead of a second pass %0d cycles, bound %0d", lead_cycles, lead_bound);
            if (lead_cycles > lead_bound)
              $error("lead of a second pass took %0d cycles, more than %0d", lead_cycles, lead_bound);
          end else if (!lead_held) begin
            lead_cycles <= lead_cycles + 1;
          end
        end
      endcase
    end
  end

endmodule
