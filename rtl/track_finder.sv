module track_finder
  import track_finder_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   hit_tvalid,
  input  logic [63:0]            hit_tdata,
  input  logic [7:0]             hit_tkeep,
  input  logic                   hit_tlast,
  output logic                   hit_tready,

  output logic                   track_tvalid,
  output logic [63:0]            track_tdata,
  output logic                   track_tlast,
  input  logic                   track_tready,

  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [7:0]             ring_in_data,
  output logic                   ring_out_valid,
  output logic [7:0]             ring_out_data,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic ring_rst_n_core;
  logic core_reset_early;
  logic core_reset;
  logic handshake_reset_early;
  logic handshake_reset;
  logic ring_reset;
  logic [SECTORS-1:0] tile_rst;

  // ring handshake
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic        ack_done;
  logic        ack_refused;
  logic [31:0] ack_rdata;

  // settings and run control
  logic [1:0][6:0][7:0] set_window;
  logic [1:0][6:0][7:0] set_offset;
  logic [1:0][15:0]     set_threshold;
  logic [1:0][7:0]      set_min_hits;
  logic [1:0]           event_start;
  logic                 run_active;
  logic                 port_open;
  logic                 port_closed;
  logic                 port_idle;
  logic                 event_accepted;
  logic                 param_broadcast;
  logic                 broadcast_enable;
  logic                 merge_idle;
  logic [31:0]          event_count;
  logic [31:0]          edge_count;
  logic [31:0]          accept_count;
  logic [31:0]          dropped_count;
  logic [31:0]          candidate_count;

  // weight path
  logic [7:0]           weight_base;
  logic                 wl_valid;
  logic [7:0]           wl_row;
  logic [191:0]         wl_data;
  logic                 wl_done;
  logic                 read_valid;
  logic [4:0]           read_row;
  logic                 e1_valid;
  logic [4:0]           e1_row;
  logic [191:0]         e1_data;
  logic [COLUMNS-1:0]         column_valid;
  logic [COLUMNS-1:0][4:0]    column_row;
  logic [COLUMNS-1:0][191:0]  column_data;

  // hits and sector images
  logic [SECTORS-1:0]           wr_valid;
  logic [SECTORS-1:0][7:0]      wr_addr;
  logic [SECTORS-1:0][31:0]     wr_data;
  logic [SECTORS-1:0]           rd_valid;
  logic [SECTORS-1:0][7:0]      rd_addr;
  logic [SECTORS-1:0]           rd_granted;
  logic [SECTORS-1:0][31:0]     rd_data;
  logic [SECTORS-1:0]           event_written;
  logic [SECTORS-1:0]           written_parity;
  logic [SECTORS-1:0][7:0][4:0] bucket_count;
  logic [SECTORS-1:0]           bank_released;

  // edges, scores and merging
  logic [SECTORS-1:0]         builder_clk_en;
  logic [SECTORS-1:0]         tile_clk_en;
  logic [SECTORS-1:0]         edge_valid;
  logic [SECTORS-1:0]         edge_ready;
  logic [SECTORS-1:0][127:0]  edge_features;
  logic [SECTORS-1:0][14:0]   edge_id;
  logic [SECTORS-1:0]         score_valid;
  logic [SECTORS-1:0][15:0]   score_value;
  logic [SECTORS-1:0][14:0]   score_id;
  logic [SECTORS-1:0]         sent_valid;
  logic [SECTORS-1:0][10:0]   sent_count;
  logic [SECTORS-1:0]         sent_parity;
  logic [SECTORS-1:0]         result_credit;
  logic [1:0]                 label_released;

  // core reset
  // Clock gate enables take core_reset_early and the gated flops take core_reset, one register later,
  // so every gated flop sees two edges or more in reset. The other units get the early stage as rst
  // and add that register themselves.
  reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_sync(core_rst_n_sync)
  );

  always_ff @(posedge clk) begin
    core_reset_early <= ~core_rst_n_sync;
    core_reset <= core_reset_early;
  end

  // tile resets
  always_ff @(posedge clk) begin
    tile_rst <= {SECTORS{core_reset_early}};
  end

  // ring reset, in its own domain and for the core half of the handshake
  reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .rst_n_sync(ring_rst_n_sync)
  );

  assign ring_reset = ~ring_rst_n_sync;

  reset_sync u_ring_reset_core_sync (
    .clk(clk),
    .rst_n(ring_rst_n),
    .rst_n_sync(ring_rst_n_core)
  );

  always_ff @(posedge clk) begin
    handshake_reset_early <= ~core_rst_n_sync | ~ring_rst_n_core;
    handshake_reset <= handshake_reset_early;
  end

  // top scan chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:SECTORS * TILE_SCAN_CHAINS] = '0;

  // configuration
  config_ring u_ring (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .core_reset(core_reset),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .ack_done(ack_done),
    .ack_refused(ack_refused),
    .ack_rdata(ack_rdata)
  );

  config_regs u_regs (
    .clk(clk),
    .reset_early(core_reset_early),
    .reset(core_reset),
    .handshake_reset_early(handshake_reset_early),
    .handshake_reset(handshake_reset),
    .scan_en(scan_en),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .ack_done(ack_done),
    .ack_refused(ack_refused),
    .ack_rdata(ack_rdata),
    .event_start(event_start),
    .set_window(set_window),
    .set_offset(set_offset),
    .set_threshold(set_threshold),
    .set_min_hits(set_min_hits),
    .run_active(run_active),
    .port_open(port_open),
    .param_broadcast(param_broadcast),
    .broadcast_enable(broadcast_enable),
    .weight_base(weight_base),
    .wl_valid(wl_valid),
    .wl_row(wl_row),
    .wl_data(wl_data),
    .wl_done(wl_done),
    .tile_enable(builder_clk_en),
    .port_closed(port_closed),
    .port_idle(port_idle),
    .event_accepted(event_accepted),
    .merge_idle(merge_idle),
    .event_count(event_count),
    .edge_count(edge_count),
    .accept_count(accept_count),
    .dropped_count(dropped_count),
    .candidate_count(candidate_count)
  );

  // hit ingest and sector images
  hit_ingest u_ingest (
    .clk(clk),
    .rst(core_reset_early),
    .port_clear_n(core_rst_n_sync),
    .scan_en(scan_en),
    .hit_tvalid(hit_tvalid),
    .hit_tdata(hit_tdata),
    .hit_tkeep(hit_tkeep),
    .hit_tlast(hit_tlast),
    .hit_tready(hit_tready),
    .run_active(run_active),
    .port_open(port_open),
    .port_closed(port_closed),
    .port_idle(port_idle),
    .event_accepted(event_accepted),
    .dropped_hits(dropped_count),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .event_written(event_written),
    .written_parity(written_parity),
    .bucket_count(bucket_count),
    .bank_released(bank_released)
  );

  sector_image u_sector_image_0 (
    .clk(clk),
    .rst(core_reset_early),
    .scan_en(scan_en),
    .wr_valid(wr_valid[0]),
    .wr_addr(wr_addr[0]),
    .wr_data(wr_data[0]),
    .rd_valid(rd_valid[0]),
    .rd_addr(rd_addr[0]),
    .rd_granted(rd_granted[0]),
    .rd_data(rd_data[0])
  );

  sector_image u_sector_image_1 (
    .clk(clk),
    .rst(core_reset_early),
    .scan_en(scan_en),
    .wr_valid(wr_valid[1]),
    .wr_addr(wr_addr[1]),
    .wr_data(wr_data[1]),
    .rd_valid(rd_valid[1]),
    .rd_addr(rd_addr[1]),
    .rd_granted(rd_granted[1]),
    .rd_data(rd_data[1])
  );

  sector_image u_sector_image_2 (
    .clk(clk),
    .rst(core_reset_early),
    .scan_en(scan_en),
    .wr_valid(wr_valid[2]),
    .wr_addr(wr_addr[2]),
    .wr_data(wr_data[2]),
    .rd_valid(rd_valid[2]),
    .rd_addr(rd_addr[2]),
    .rd_granted(rd_granted[2]),
    .rd_data(rd_data[2])
  );

  sector_image u_sector_image_3 (
    .clk(clk),
    .rst(core_reset_early),
    .scan_en(scan_en),
    .wr_valid(wr_valid[3]),
    .wr_addr(wr_addr[3]),
    .wr_data(wr_data[3]),
    .rd_valid(rd_valid[3]),
    .rd_addr(rd_addr[3]),
    .rd_granted(rd_granted[3]),
    .rd_data(rd_data[3])
  );

  sector_image u_sector_image_4 (
    .clk(clk),
    .rst(core_reset_early),
    .scan_en(scan_en),
    .wr_valid(wr_valid[4]),
    .wr_addr(wr_addr[4]),
    .wr_data(wr_data[4]),
    .rd_valid(rd_valid[4]),
    .rd_addr(rd_addr[4]),
    .rd_granted(rd_granted[4]),
    .rd_data(rd_data[4])
  );

  sector_image u_sector_image_5 (
    .clk(clk),
    .rst(core_reset_early),
    .scan_en(scan_en),
    .wr_valid(wr_valid[5]),
    .wr_addr(wr_addr[5]),
    .wr_data(wr_data[5]),
    .rd_valid(rd_valid[5]),
    .rd_addr(rd_addr[5]),
    .rd_granted(rd_granted[5]),
    .rd_data(rd_data[5])
  );

  sector_image u_sector_image_6 (
    .clk(clk),
    .rst(core_reset_early),
    .scan_en(scan_en),
    .wr_valid(wr_valid[6]),
    .wr_addr(wr_addr[6]),
    .wr_data(wr_data[6]),
    .rd_valid(rd_valid[6]),
    .rd_addr(rd_addr[6]),
    .rd_granted(rd_granted[6]),
    .rd_data(rd_data[6])
  );

  sector_image u_sector_image_7 (
    .clk(clk),
    .rst(core_reset_early),
    .scan_en(scan_en),
    .wr_valid(wr_valid[7]),
    .wr_addr(wr_addr[7]),
    .wr_data(wr_data[7]),
    .rd_valid(rd_valid[7]),
    .rd_addr(rd_addr[7]),
    .rd_granted(rd_granted[7]),
    .rd_data(rd_data[7])
  );

  // edge builder
  edge_builder u_edge_builder (
    .clk(clk),
    .rst(core_reset_early),
    .scan_en(scan_en),
    .event_written(event_written),
    .written_parity(written_parity),
    .bucket_count(bucket_count),
    .bank_released(bank_released),
    .rd_valid(rd_valid),
    .rd_addr(rd_addr),
    .rd_granted(rd_granted),
    .rd_data(rd_data),
    .set_window(set_window),
    .set_offset(set_offset),
    .event_start(event_start),
    .clk_en(builder_clk_en),
    .edge_valid(edge_valid),
    .edge_features(edge_features),
    .edge_id(edge_id),
    .edge_ready(edge_ready),
    .score_valid(score_valid),
    .sent_valid(sent_valid),
    .sent_count(sent_count),
    .sent_parity(sent_parity),
    .result_credit(result_credit),
    .label_released(label_released)
  );

  // weight broadcast
  weight_sequencer u_weight_sequencer (
    .clk(clk),
    .reset_early(core_reset_early),
    .reset(core_reset),
    .scan_en(scan_en),
    .tile_enable(builder_clk_en),
    .param_broadcast(param_broadcast),
    .weight_base(weight_base),
    .wl_valid(wl_valid),
    .wl_row(wl_row),
    .wl_data(wl_data),
    .wl_done(wl_done),
    .read_valid(read_valid),
    .read_row(read_row),
    .weight_valid(e1_valid),
    .weight_row(e1_row),
    .weight_data(e1_data)
  );

  // every tile clock runs while the parameter rows pass
  assign tile_clk_en = builder_clk_en | {SECTORS{broadcast_enable}};

  weight_column u_weight_column_0 (
    .clk(clk),
    .reset_early(core_reset_early),
    .reset(core_reset),
    .scan_en(scan_en),
    .tile_enable({tile_clk_en[4], tile_clk_en[0]}),
    .in_valid(e1_valid),
    .in_row(e1_row),
    .in_data(e1_data),
    .weight_valid(column_valid[0]),
    .weight_row(column_row[0]),
    .weight_data(column_data[0])
  );

  weight_column u_weight_column_1 (
    .clk(clk),
    .reset_early(core_reset_early),
    .reset(core_reset),
    .scan_en(scan_en),
    .tile_enable({tile_clk_en[5], tile_clk_en[1]}),
    .in_valid(e1_valid),
    .in_row(e1_row),
    .in_data(e1_data),
    .weight_valid(column_valid[1]),
    .weight_row(column_row[1]),
    .weight_data(column_data[1])
  );

  weight_column u_weight_column_2 (
    .clk(clk),
    .reset_early(core_reset_early),
    .reset(core_reset),
    .scan_en(scan_en),
    .tile_enable({tile_clk_en[6], tile_clk_en[2]}),
    .in_valid(e1_valid),
    .in_row(e1_row),
    .in_data(e1_data),
    .weight_valid(column_valid[2]),
    .weight_row(column_row[2]),
    .weight_data(column_data[2])
  );

  weight_column u_weight_column_3 (
    .clk(clk),
    .reset_early(core_reset_early),
    .reset(core_reset),
    .scan_en(scan_en),
    .tile_enable({tile_clk_en[7], tile_clk_en[3]}),
    .in_valid(e1_valid),
    .in_row(e1_row),
    .in_data(e1_data),
    .weight_valid(column_valid[3]),
    .weight_row(column_row[3]),
    .weight_data(column_data[3])
  );

  // tiles, column c holds tiles c and c + 4
  classifier_tile u_tile_0 (
    .clk(clk),
    .rst(tile_rst[0]),
    .clk_en(tile_clk_en[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[0 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .weight_valid(column_valid[0]),
    .weight_row(column_row[0]),
    .weight_data(column_data[0]),
    .edge_valid(edge_valid[0]),
    .edge_ready(edge_ready[0]),
    .edge_features(edge_features[0]),
    .edge_id(edge_id[0]),
    .score_valid(score_valid[0]),
    .score_value(score_value[0]),
    .score_id(score_id[0])
  );

  classifier_tile u_tile_1 (
    .clk(clk),
    .rst(tile_rst[1]),
    .clk_en(tile_clk_en[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[1 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .weight_valid(column_valid[1]),
    .weight_row(column_row[1]),
    .weight_data(column_data[1]),
    .edge_valid(edge_valid[1]),
    .edge_ready(edge_ready[1]),
    .edge_features(edge_features[1]),
    .edge_id(edge_id[1]),
    .score_valid(score_valid[1]),
    .score_value(score_value[1]),
    .score_id(score_id[1])
  );

  classifier_tile u_tile_2 (
    .clk(clk),
    .rst(tile_rst[2]),
    .clk_en(tile_clk_en[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[2 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .weight_valid(column_valid[2]),
    .weight_row(column_row[2]),
    .weight_data(column_data[2]),
    .edge_valid(edge_valid[2]),
    .edge_ready(edge_ready[2]),
    .edge_features(edge_features[2]),
    .edge_id(edge_id[2]),
    .score_valid(score_valid[2]),
    .score_value(score_value[2]),
    .score_id(score_id[2])
  );

  classifier_tile u_tile_3 (
    .clk(clk),
    .rst(tile_rst[3]),
    .clk_en(tile_clk_en[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[3 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .weight_valid(column_valid[3]),
    .weight_row(column_row[3]),
    .weight_data(column_data[3]),
    .edge_valid(edge_valid[3]),
    .edge_ready(edge_ready[3]),
    .edge_features(edge_features[3]),
    .edge_id(edge_id[3]),
    .score_valid(score_valid[3]),
    .score_value(score_value[3]),
    .score_id(score_id[3])
  );

  classifier_tile u_tile_4 (
    .clk(clk),
    .rst(tile_rst[4]),
    .clk_en(tile_clk_en[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[4 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[4 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .weight_valid(column_valid[0]),
    .weight_row(column_row[0]),
    .weight_data(column_data[0]),
    .edge_valid(edge_valid[4]),
    .edge_ready(edge_ready[4]),
    .edge_features(edge_features[4]),
    .edge_id(edge_id[4]),
    .score_valid(score_valid[4]),
    .score_value(score_value[4]),
    .score_id(score_id[4])
  );

  classifier_tile u_tile_5 (
    .clk(clk),
    .rst(tile_rst[5]),
    .clk_en(tile_clk_en[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[5 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[5 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .weight_valid(column_valid[1]),
    .weight_row(column_row[1]),
    .weight_data(column_data[1]),
    .edge_valid(edge_valid[5]),
    .edge_ready(edge_ready[5]),
    .edge_features(edge_features[5]),
    .edge_id(edge_id[5]),
    .score_valid(score_valid[5]),
    .score_value(score_value[5]),
    .score_id(score_id[5])
  );

  classifier_tile u_tile_6 (
    .clk(clk),
    .rst(tile_rst[6]),
    .clk_en(tile_clk_en[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[6 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[6 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .weight_valid(column_valid[2]),
    .weight_row(column_row[2]),
    .weight_data(column_data[2]),
    .edge_valid(edge_valid[6]),
    .edge_ready(edge_ready[6]),
    .edge_features(edge_features[6]),
    .edge_id(edge_id[6]),
    .score_valid(score_valid[6]),
    .score_value(score_value[6]),
    .score_id(score_id[6])
  );

  classifier_tile u_tile_7 (
    .clk(clk),
    .rst(tile_rst[7]),
    .clk_en(tile_clk_en[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[7 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out(scan_out[7 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .weight_valid(column_valid[3]),
    .weight_row(column_row[3]),
    .weight_data(column_data[3]),
    .edge_valid(edge_valid[7]),
    .edge_ready(edge_ready[7]),
    .edge_features(edge_features[7]),
    .edge_id(edge_id[7]),
    .score_valid(score_valid[7]),
    .score_value(score_value[7]),
    .score_id(score_id[7])
  );

  // connected components and track output
  connected_components u_cc (
    .clk(clk),
    .rst(core_reset_early),
    .port_clear_n(core_rst_n_sync),
    .scan_en(scan_en),
    .score_valid(score_valid),
    .score_value(score_value),
    .score_id(score_id),
    .sent_valid(sent_valid),
    .sent_count(sent_count),
    .sent_parity(sent_parity),
    .result_credit(result_credit),
    .label_released(label_released),
    .set_threshold(set_threshold),
    .set_min_hits(set_min_hits),
    .run_start(param_broadcast),
    .events_closed(event_count),
    .edges_scored(edge_count),
    .edges_accepted(accept_count),
    .candidates_sent(candidate_count),
    .merge_idle(merge_idle),
    .track_tvalid(track_tvalid),
    .track_tdata(track_tdata),
    .track_tlast(track_tlast),
    .track_tready(track_tready)
  );

  // checks of the weight broadcast: E2 carries the row read two cycles earlier
  logic       reset_seen = 1'b0;
  logic       read_valid_d1;
  logic       read_valid_d2;
  logic       read_valid_d3;
  logic [4:0] read_row_d1;
  logic [4:0] read_row_d2;
  logic [4:0] read_row_d3;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen <= 1'b1;
    end
    read_valid_d1 <= read_valid;
    read_valid_d2 <= read_valid_d1;
    read_valid_d3 <= read_valid_d2;
    read_row_d1 <= read_row;
    read_row_d2 <= read_row_d1;
    read_row_d3 <= read_row_d2;
    if (reset_seen && !core_reset) begin
      for (int c = 0; c < COLUMNS; c++) begin
        e2_follows_read: assert (!column_valid[c] || (read_valid_d3 && column_row[c] == read_row_d3));
      end
    end
  end

endmodule
