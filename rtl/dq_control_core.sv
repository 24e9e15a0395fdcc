module dq_control_core
  import dq_pkg::*;
#(
  localparam int CREDIT_BITS = $clog2(ENTRIES + 1),
  localparam int TILE_BITS = $clog2(TILES)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic mask_request,
  input  logic [TILES-1:0] mask_data,
  output logic mask_ack,
  output logic [TILES-1:0] mask,
  output logic mask_valid,
  input  logic read_request,
  input  logic [TILE_BITS:0] read_select,
  output logic read_ack,
  output logic [31:0] read_data,
  input  logic [TILES-1:0][CREDIT_BITS-1:0] credits,
  input  logic [TILES-1:0][31:0] hold_count
);

  logic mask_request_sync;
  logic read_request_sync;
  logic [CREDIT_BITS-1:0] occupancy;

  dq_sync u_mask_request_sync (
    .clk(clk),
    .d(mask_request),
    .q(mask_request_sync)
  );

  dq_sync u_read_request_sync (
    .clk(clk),
    .d(read_request),
    .q(read_request_sync)
  );

  // the copy resets to zero, which keeps every tile disabled until the first transfer arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
      mask_valid <= 1'b0;
      mask_ack <= 1'b0;
    end else if (mask_request_sync & !mask_ack) begin
      mask <= mask_data;
      mask_valid <= 1'b1;
      mask_ack <= 1'b1;
    end else if (!mask_request_sync) begin
      mask_ack <= 1'b0;
    end
  end

  // counter read
  assign occupancy = CREDIT_BITS'(ENTRIES) - credits[read_select[TILE_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ack <= 1'b0;
    end else if (read_request_sync & !read_ack) begin
      read_ack <= 1'b1;
    end else if (!read_request_sync) begin
      read_ack <= 1'b0;
    end
  end

  // loaded only on the edge that raises read_ack, which the reset keeps low, so the value stays
  // stable through a core reset while an acknowledge raised before it is still crossing
  always_ff @(posedge clk) begin
    if (rst_n & read_request_sync & !read_ack) begin
      if (read_select[TILE_BITS]) begin
        read_data <= hold_count[read_select[TILE_BITS-1:0]];
      end else begin
        read_data <= 32'(occupancy);
      end
    end
  end

endmodule
