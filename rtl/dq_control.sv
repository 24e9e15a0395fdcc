module dq_control
  import dq_pkg::*;
#(
  localparam int TILE_BITS = $clog2(TILES)
) (
  input  logic clk,
  input  logic hresetn,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,
  input  logic core_active,
  output logic mask_request,
  output logic [TILES-1:0] mask_data,
  input  logic mask_ack,
  output logic read_request,
  output logic [TILE_BITS:0] read_select,
  input  logic read_ack,
  input  logic [31:0] read_data
);

  logic core_active_sync;
  logic mask_ack_sync;
  logic read_ack_sync;

  logic [TILES-1:0] cluster_enable;
  logic mask_dirty;
  logic mask_start;
  logic core_active_last;
  logic core_in_reset;

  logic transfer;
  logic enable_hit;
  logic status_hit;
  logic core_hit;
  logic enable_write;
  logic read_waiting;
  logic error_first;
  logic handshake_idle;
  logic [1:0] late_ack_guard;
  logic mask_pending;

  // crossings from the core domain
  dq_sync u_core_active_sync (
    .clk(clk),
    .d(core_active),
    .q(core_active_sync)
  );

  dq_sync u_mask_ack_sync (
    .clk(clk),
    .d(mask_ack),
    .q(mask_ack_sync)
  );

  dq_sync u_read_ack_sync (
    .clk(clk),
    .d(read_ack),
    .q(read_ack_sync)
  );

  assign core_in_reset = !core_active_sync;

  // address decode
  assign transfer = hsel & htrans[1] & hready;
  assign enable_hit = haddr[11:2] == 10'h000;
  assign status_hit = haddr[11:2] == 10'h001;
  assign core_hit = (haddr[11:5] == 7'h02) | (haddr[11:5] == 7'h04);

  // mask register and transfer
  assign mask_start = mask_dirty & !mask_request & !mask_ack_sync & (late_ack_guard == 2'd0);

  // STATUS[1]: from the data phase of a write (enable_write) and from the cycle in which the fabric
  // sees the core domain leave reset, until the transfer that carries the register has been
  // acknowledged
  assign mask_pending = enable_write | (core_active_sync & !core_active_last) | mask_dirty | mask_request;

  always_ff @(posedge clk) begin
    if (!hresetn) begin
      cluster_enable <= '1;
      mask_dirty <= 1'b1;
      mask_request <= 1'b0;
      core_active_last <= 1'b0;
    end else begin
      core_active_last <= core_active_sync;
      if (enable_write) begin
        cluster_enable <= hwdata[TILES-1:0];
      end
      mask_dirty <= enable_write | (core_active_sync & !core_active_last) | (mask_dirty & !mask_start);
      if (mask_start) begin
        mask_request <= 1'b1;
      end else if (mask_ack_sync) begin
        mask_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mask_start) begin
      mask_data <= cluster_enable;
    end
  end

  // bus response
  // A request that the fabric drops unanswered, at a fabric reset or at an ERROR when the core
  // enters reset, can still be acknowledged: the core's synchronized request stays high for up to
  // 2 core cycles after the request fell, and an acknowledge raised then is low again one core
  // cycle later. At the nominal rates that acknowledge has left the fabric's synchronizer by the
  // third fabric edge after the request fell. late_ack_guard keeps every new read request and mask
  // transfer back until then: it holds 2 through a fabric reset and from an ERROR that drops the
  // request, and a new start needs it at 0, two edges later.
  assign error_first = hresp & !hreadyout;
  assign handshake_idle = !read_request & !read_ack_sync & (late_ack_guard == 2'd0);

  always_ff @(posedge clk) begin
    if (!hresetn) begin
      hrdata <= '0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      enable_write <= 1'b0;
      read_waiting <= 1'b0;
      read_request <= 1'b0;
      late_ack_guard <= 2'd2;
    end else begin
      hrdata <= '0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      enable_write <= 1'b0;
      if (late_ack_guard != 2'd0) begin
        late_ack_guard <= late_ack_guard - 2'd1;
      end
      if (read_request & read_ack_sync) begin
        read_request <= 1'b0;
      end

      if (error_first) begin
        hresp <= 1'b1;
      end else if (read_waiting) begin
        if (read_request & read_ack_sync) begin
          hrdata <= read_data;
          read_waiting <= 1'b0;
        end else if (core_in_reset) begin
          hreadyout <= 1'b0;
          hresp <= 1'b1;
          read_waiting <= 1'b0;
          read_request <= 1'b0;
          late_ack_guard <= 2'd2;
        end else begin
          hreadyout <= 1'b0;
          read_request <= read_request | handshake_idle;
        end
      end else if (transfer) begin
        enable_write <= hwrite & enable_hit;
        if (core_hit & core_in_reset) begin
          hreadyout <= 1'b0;
          hresp <= 1'b1;
        end else if (core_hit & !hwrite) begin
          hreadyout <= 1'b0;
          read_waiting <= 1'b1;
          read_request <= read_request | handshake_idle;
        end else if (enable_hit & !hwrite) begin
          hrdata <= 32'(enable_write ? hwdata[TILES-1:0] : cluster_enable);
        end else if (status_hit & !hwrite) begin
          hrdata <= {30'd0, mask_pending, core_in_reset};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer & core_hit & !hwrite) begin
      read_select <= {haddr[7], haddr[4:2]};
    end
  end

endmodule
