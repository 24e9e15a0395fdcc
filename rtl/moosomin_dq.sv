module moosomin_dq
  import dq_pkg::*;
#(
  localparam int CREDIT_BITS = $clog2(ENTRIES + 1),
  localparam int TILE_BITS = $clog2(TILES),
  localparam int WARM_BITS = $clog2(HISTORY)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  input  logic [3:0] rename_valid,
  input  logic [287:0] rename_uop,
  input  logic [255:0] rename_scoreboard,
  output logic rename_ready,
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [2:0] hburst,
  input  logic [3:0] hprot,
  input  logic hmastlock,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,
  input  logic [1:0] c0_result_valid,
  input  logic [15:0] c0_result_tag,
  output logic [1:0] c0_drain_valid,
  output logic [143:0] c0_drain_uop,
  input  logic [1:0] c1_result_valid,
  input  logic [15:0] c1_result_tag,
  output logic [1:0] c1_drain_valid,
  output logic [143:0] c1_drain_uop,
  input  logic [1:0] c2_result_valid,
  input  logic [15:0] c2_result_tag,
  output logic [1:0] c2_drain_valid,
  output logic [143:0] c2_drain_uop,
  input  logic [1:0] c3_result_valid,
  input  logic [15:0] c3_result_tag,
  output logic [1:0] c3_drain_valid,
  output logic [143:0] c3_drain_uop,
  input  logic [1:0] c4_result_valid,
  input  logic [15:0] c4_result_tag,
  output logic [1:0] c4_drain_valid,
  output logic [143:0] c4_drain_uop,
  input  logic [1:0] c5_result_valid,
  input  logic [15:0] c5_result_tag,
  output logic [1:0] c5_drain_valid,
  output logic [143:0] c5_drain_uop,
  input  logic [1:0] c6_result_valid,
  input  logic [15:0] c6_result_tag,
  output logic [1:0] c6_drain_valid,
  output logic [143:0] c6_drain_uop,
  input  logic [1:0] c7_result_valid,
  input  logic [15:0] c7_result_tag,
  output logic [1:0] c7_drain_valid,
  output logic [143:0] c7_drain_uop,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic rst_n_sync;
  logic core_rst_n;
  logic tile_rst_n;
  logic fabric_clk;
  logic block_enable;
  logic block_clk;

  logic [TILES-1:0] mask;
  logic mask_valid;
  logic mask_request;
  logic [TILES-1:0] mask_data;
  logic mask_ack;
  logic read_request;
  logic [TILE_BITS:0] read_select;
  logic read_ack;
  logic [31:0] read_data;

  logic s1_clears;
  logic s1_occupied_next;
  logic [LANES-1:0][UOP_BITS-1:0] s1_uop;
  logic [LANES-1:0][1:0] s1_lookup;
  logic next_available;
  logic [LANES-1:0] next_valid;
  // The next group stays a net of its own through synthesis, so that S1's load enable, which
  // steering decides late in its cycle, meets it only at the select of each S1 flop's load
  // multiplexer and not inside the skid buffer's read selection as well.
  (* keep *) logic [LANES-1:0][UOP_BITS-1:0] next_uop;
  logic [LANES-1:0][1:0] next_lookup;
  logic skid_occupied_next;

  logic [LANES-1:0] go;
  logic [LANES-1:0][TILE_BITS-1:0] target;
  logic [LANES-1:0][TILES-1:0] steered;
  logic [LANES-1:0] port;
  logic [LANES-1:0][1:0] lane_ready;
  logic [TILES-1:0][31:0] hold_count;
  logic [TILES-1:0][CREDIT_BITS-1:0] credits;
  logic [TILES-1:0] has_credit;
  logic [TILES-1:0] has_two_credits;

  logic [TILES-1:0] warm;
  logic [TILES-1:0] tile_warm;
  logic [TILES-1:0][WARM_BITS-1:0] warm_count;
  logic [TILES-1:0][1:0] wr_valid;
  logic [TILES-1:0][2*WAKEUP_BITS-1:0] wr_wakeup;
  logic [TILES-1:0][3:0] wr_ready;
  logic [TILES-1:0][2*PAYLOAD_BITS-1:0] wr_payload;
  logic [TILES-1:0][1:0] credit_return;
  logic [TILES-1:0][1:0] result_valid;
  logic [TILES-1:0][2*TAG_BITS-1:0] result_tag;
  logic [TILES-1:0][1:0] drain_valid;
  logic [TILES-1:0][2*UOP_BITS-1:0] drain_uop;

  // core reset
  dq_sync u_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_sync)
  );

  assign core_rst_n = test_mode ? rst_n : rst_n_sync;

  always_ff @(posedge clk) begin
    tile_rst_n <= core_rst_n;
  end

  // fabric clock
  dq_clock_mux u_fabric_clock_mux (
    .clk0(hclk),
    .clk1(clk),
    .select(test_mode),
    .clk_out(fabric_clk)
  );

  // the block gate is held open during reset so that the gated registers see the synchronous reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      block_enable <= 1'b1;
    end else begin
      block_enable <= skid_occupied_next | s1_occupied_next | (|go);
    end
  end

  dq_clock_gate u_block_gate (
    .clk(clk),
    .enable(block_enable),
    .test_enable(test_mode),
    .gated_clk(block_clk)
  );

  // input stage
  dq_input_stage u_input_stage (
    .clk(clk),
    .rst_n(core_rst_n),
    .mask_valid(mask_valid),
    .rename_valid(rename_valid),
    .rename_uop(rename_uop),
    .rename_scoreboard(rename_scoreboard),
    .rename_ready(rename_ready),
    .s1_clears(s1_clears),
    .s1_uop(s1_uop),
    .s1_lookup(s1_lookup),
    .next_available(next_available),
    .next_valid(next_valid),
    .next_uop(next_uop),
    .next_lookup(next_lookup),
    .skid_occupied_next(skid_occupied_next)
  );

  // warm copies
  // Each tile's warm flop is repeated here, on the same reset and enable, because the tile's own
  // output arrives too late for steering's cycle. The assertion below checks that both agree.
  always_ff @(posedge clk) begin
    for (int k = 0; k < TILES; k++) begin
      if (!tile_rst_n || !mask[k]) begin
        warm_count[k] <= '0;
        warm[k] <= 1'b0;
      end else begin
        if (warm_count[k] != WARM_BITS'(HISTORY - 1)) begin
          warm_count[k] <= warm_count[k] + 1'b1;
        end
        warm[k] <= warm_count[k] == WARM_BITS'(HISTORY - 1);
      end
    end
  end

  // warm copy check
  // The check starts after the first tile reset, because gate-level runs start the tile's flops
  // from random values.
  logic warm_check;
  initial warm_check = 1'b0;
  always @(posedge clk) begin
    if (!tile_rst_n) begin
      warm_check <= 1'b1;
    end
    if (warm_check && !test_mode) begin
      assert (warm === tile_warm);
    end
  end

  // steering
  dq_steering u_steering (
    .clk(clk),
    .block_clk(block_clk),
    .rst_n(core_rst_n),
    .mask_valid(mask_valid),
    .mask(mask),
    .warm(warm),
    .credits(credits),
    .has_credit(has_credit),
    .has_two_credits(has_two_credits),
    .next_available(next_available),
    .next_valid(next_valid),
    .next_uop(next_uop),
    .next_lookup(next_lookup),
    .s1_lookup(s1_lookup),
    .s1_uop(s1_uop),
    .lane_ready(lane_ready),
    .s1_clears(s1_clears),
    .s1_occupied_next(s1_occupied_next),
    .go(go),
    .target(target),
    .steered(steered),
    .port(port),
    .hold_count(hold_count)
  );

  dq_credits u_credits (
    .clk(clk),
    .rst_n(core_rst_n),
    .steered(steered),
    .credit_return(credit_return),
    .credits(credits),
    .has_credit(has_credit),
    .has_two_credits(has_two_credits)
  );

  // distribution crossbar
  dq_crossbar u_crossbar (
    .block_clk(block_clk),
    .rst_n(core_rst_n),
    .go(go),
    .target(target),
    .port(port),
    .lane_uop(s1_uop),
    .lane_ready(lane_ready),
    .wr_valid(wr_valid),
    .wr_wakeup(wr_wakeup),
    .wr_ready(wr_ready),
    .wr_payload(wr_payload)
  );

  // control
  dq_control u_control (
    .clk(fabric_clk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .core_active(rst_n_sync),
    .mask_request(mask_request),
    .mask_data(mask_data),
    .mask_ack(mask_ack),
    .read_request(read_request),
    .read_select(read_select),
    .read_ack(read_ack),
    .read_data(read_data)
  );

  dq_control_core u_control_core (
    .clk(clk),
    .rst_n(core_rst_n),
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

  // cluster ports
  assign result_valid[0] = c0_result_valid;
  assign result_tag[0] = c0_result_tag;
  assign result_valid[1] = c1_result_valid;
  assign result_tag[1] = c1_result_tag;
  assign result_valid[2] = c2_result_valid;
  assign result_tag[2] = c2_result_tag;
  assign result_valid[3] = c3_result_valid;
  assign result_tag[3] = c3_result_tag;
  assign result_valid[4] = c4_result_valid;
  assign result_tag[4] = c4_result_tag;
  assign result_valid[5] = c5_result_valid;
  assign result_tag[5] = c5_result_tag;
  assign result_valid[6] = c6_result_valid;
  assign result_tag[6] = c6_result_tag;
  assign result_valid[7] = c7_result_valid;
  assign result_tag[7] = c7_result_tag;

  assign c0_drain_valid = drain_valid[0];
  assign c0_drain_uop = drain_uop[0];
  assign c1_drain_valid = drain_valid[1];
  assign c1_drain_uop = drain_uop[1];
  assign c2_drain_valid = drain_valid[2];
  assign c2_drain_uop = drain_uop[2];
  assign c3_drain_valid = drain_valid[3];
  assign c3_drain_uop = drain_uop[3];
  assign c4_drain_valid = drain_valid[4];
  assign c4_drain_uop = drain_uop[4];
  assign c5_drain_valid = drain_valid[5];
  assign c5_drain_uop = drain_uop[5];
  assign c6_drain_valid = drain_valid[6];
  assign c6_drain_uop = drain_uop[6];
  assign c7_drain_valid = drain_valid[7];
  assign c7_drain_uop = drain_uop[7];

  // queue tiles
  for (genvar k = 0; k < TILES; k++) begin : g_tile
    dq_tile u_tile (
      .clk(clk),
      .rst_n(tile_rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(2'b00),
      .scan_out(),
      .enable(mask[k]),
      .warm(tile_warm[k]),
      .wr_valid(wr_valid[k]),
      .wr_wakeup(wr_wakeup[k]),
      .wr_ready(wr_ready[k]),
      .credit_return(credit_return[k]),
      .wr_payload(wr_payload[k]),
      .result_valid(result_valid[k]),
      .result_tag(result_tag[k]),
      .drain_valid(drain_valid[k]),
      .drain_uop(drain_uop[k])
    );
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
