module dq_control_core_check
  import dq_pkg::*;
#(
  localparam int CREDIT_BITS = $clog2(ENTRIES + 1),
  localparam int TILE_BITS = $clog2(TILES)
) (
  input logic clk,
  input logic rst_n,
  input logic mask_request,
  input logic [TILES-1:0] mask_data,
  input logic read_request,
  input logic [TILE_BITS:0] read_select,
  input logic [TILES-1:0][CREDIT_BITS-1:0] credits,
  input logic [TILES-1:0][31:0] hold_count
);

  logic mask_ack;
  logic [TILES-1:0] mask;
  logic mask_valid;
  logic read_ack;
  logic [31:0] read_data;

  dq_control_core u_core (
    .clk(clk),
    .rst_n(rst_n),
    .mask_request(mask_request),
    .mask_data(mask_data),
    .mask_ack(mask_ack),
    .mask(mask),
    .mask_valid(mask_valid),
    .read_request(read_request),
    .read_select(read_select),
    .read_ack(read_ack),
    .read_data(read_data),
    .credits(credits),
    .hold_count(hold_count)
  );

  // previous cycle
  logic past_valid = 1'b0;
  logic past_read_ack;
  logic [31:0] past_read_data;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_read_ack <= read_ack;
    past_read_data <= read_data;
  end

  // the fabric may still be taking read_data on any edge but the one that raises read_ack
  always_comb begin
    if (past_valid && read_data != past_read_data) begin
      read_data_stable: assert (read_ack && !past_read_ack);
    end
  end

endmodule
