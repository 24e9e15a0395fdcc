module dq_input_stage
  import dq_pkg::*;
#(
  localparam int REGISTERS = 1 << TAG_BITS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic mask_valid,
  input  logic [LANES-1:0] rename_valid,
  input  logic [LANES*UOP_BITS-1:0] rename_uop,
  input  logic [REGISTERS-1:0] rename_scoreboard,
  output logic rename_ready,
  input  logic s1_clears,
  input  logic [LANES-1:0][UOP_BITS-1:0] s1_uop,
  output logic [LANES-1:0][1:0] s1_lookup,
  output logic next_available,
  output logic [LANES-1:0] next_valid,
  output logic [LANES-1:0][UOP_BITS-1:0] next_uop,
  output logic [LANES-1:0][1:0] next_lookup,
  output logic skid_occupied_next
);

  localparam int DEST_TAG = 64;
  localparam int SOURCE0_TAG = 56;
  localparam int SOURCE1_TAG = 48;
  localparam int DEST_USED = 47;
  localparam int SOURCE0_USED = 46;
  localparam int SOURCE1_USED = 45;

  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic skid_write_pointer;
  logic skid_read_pointer;
  logic [1:0][LANES-1:0] skid_valid;
  logic [1:0][LANES-1:0][UOP_BITS-1:0] skid_uop;

  logic skid_empty;
  logic push;
  logic pop;

  // port transfer and skid buffer
  // every transfer is pushed so that no rename input reaches S1 within the cycle. The pop needs no
  // block clock term, because the block gate is open in every cycle that starts with a group here
  assign skid_empty = skid_count == 2'd0;
  assign push = rename_ready & (|rename_valid);
  assign pop = s1_clears & !skid_empty;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};
  assign skid_occupied_next = skid_count_next != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      rename_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_write_pointer <= skid_write_pointer ^ push;
      skid_read_pointer <= skid_read_pointer ^ pop;
      rename_ready <= mask_valid & (skid_count_next != 2'd2);
    end
  end

  // slot load
  // The free slot loads in every cycle in which rename_ready is high, so that its enables come from
  // flops and not from rename_valid, which arrives with 750 ps left for a fan-out of 584 flops. A slot
  // loaded without a transfer stays free. Slot valids are read only while the slot is counted, so
  // they carry no reset.
  always_ff @(posedge clk) begin
    if (rename_ready) begin
      skid_valid[skid_write_pointer] <= rename_valid;
      skid_uop[skid_write_pointer] <= rename_uop;
    end
  end

  // next group for S1
  assign next_available = !skid_empty;
  assign next_valid = skid_valid[skid_read_pointer];
  assign next_uop = skid_uop[skid_read_pointer];

  // a predecoded AND-OR in two levels of sixteen replaces the mux tree, so that no tag bit drives more than
  // sixteen gates and the late scoreboard passes through the OR trees alone
  function automatic logic lookup(input logic [REGISTERS-1:0] scoreboard, input logic [TAG_BITS-1:0] tag);
    logic [15:0] high;
    logic [15:0] low;
    logic [15:0] group;

    high = 16'd1 << tag[TAG_BITS-1:4];
    low = 16'd1 << tag[3:0];
    for (int index = 0; index < 16; index++) begin
      group[index] = |(scoreboard[16*index +: 16] & low);
    end
    return |(group & high);
  endfunction

  // scoreboard look-ups
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lookup
    logic [TAG_BITS-1:0] tag0;
    logic [TAG_BITS-1:0] tag1;
    logic written0;
    logic written1;

    assign s1_lookup[lane][0] = !s1_uop[lane][SOURCE0_USED] | lookup(rename_scoreboard, s1_uop[lane][SOURCE0_TAG +: TAG_BITS]);
    assign s1_lookup[lane][1] = !s1_uop[lane][SOURCE1_USED] | lookup(rename_scoreboard, s1_uop[lane][SOURCE1_TAG +: TAG_BITS]);

    // a source written by an older lane of the same group is forced unready. The scoreboard reads that tag
    // as 0 by the time the group leaves the skid buffer, so this matters only for a clear that comes a cycle late
    assign tag0 = next_uop[lane][SOURCE0_TAG +: TAG_BITS];
    assign tag1 = next_uop[lane][SOURCE1_TAG +: TAG_BITS];

    always_comb begin
      written0 = 1'b0;
      written1 = 1'b0;
      for (int older = 0; older < lane; older++) begin
        logic [UOP_BITS-1:0] older_uop;

        older_uop = next_uop[older];
        written0 |= older_uop[DEST_USED] & (older_uop[DEST_TAG +: TAG_BITS] == tag0);
        written1 |= older_uop[DEST_USED] & (older_uop[DEST_TAG +: TAG_BITS] == tag1);
      end
    end

    assign next_lookup[lane][0] = !next_uop[lane][SOURCE0_USED] | (lookup(rename_scoreboard, tag0) & !written0);
    assign next_lookup[lane][1] = !next_uop[lane][SOURCE1_USED] | (lookup(rename_scoreboard, tag1) & !written1);
  end

endmodule
