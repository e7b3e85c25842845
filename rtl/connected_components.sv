module connected_components
  import track_finder_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      port_clear_n,
  input  logic                      scan_en,

  input  logic [SECTORS-1:0]        score_valid,
  input  logic [SECTORS-1:0][15:0]  score_value,
  input  logic [SECTORS-1:0][14:0]  score_id,

  input  logic [SECTORS-1:0]        sent_valid,
  input  logic [SECTORS-1:0][10:0]  sent_count,
  input  logic [SECTORS-1:0]        sent_parity,
  output logic [SECTORS-1:0]        result_credit,
  output logic [1:0]                label_released,

  input  logic [1:0][15:0]          set_threshold,
  input  logic [1:0][7:0]           set_min_hits,
  input  logic                      run_start,

  output logic [31:0]               events_closed,
  output logic [31:0]               edges_scored,
  output logic [31:0]               edges_accepted,
  output logic [31:0]               candidates_sent,
  output logic                      merge_idle,

  output logic                      track_tvalid,
  output logic [63:0]               track_tdata,
  output logic                      track_tlast,
  input  logic                      track_tready
);

  logic reset_q;
  logic front_enable;
  logic front_clk;

  // input registers and result queues
  logic [SECTORS-1:0]        score_valid_q;
  logic [SECTORS-1:0][14:0]  score_id_q;
  logic [SECTORS-1:0]        accepted;
  logic [SECTORS-1:0]        accepted_q;
  logic [SECTORS-1:0][15:0]  queue_head;
  logic [SECTORS-1:0]        queue_valid;
  logic [SECTORS-1:0]        queue_full;
  logic [SECTORS-1:0][15:0]  head;
  logic [SECTORS-1:0]        head_valid;
  logic [SECTORS-1:0]        reject_pop;
  logic [SECTORS-1:0]        request_valid;
  logic [SECTORS-1:0]        request_take;
  logic [SECTORS-1:0]        queue_pop;

  // engines
  logic [1:0]       retire_valid;
  logic [1:0][1:0]  retire_sector;
  logic [1:0]       retire_parity;
  logic [1:0]       close_request;
  logic [1:0]       close_done;
  logic [1:0]       candidate_valid;
  logic [1:0][1:0]  candidate_sector;
  logic [1:0][6:0]  candidate_root;
  logic [1:0][7:0]  candidate_size;
  logic [1:0]       engine_busy;

  // event accounting
  logic [SECTORS-1:0]        sent_valid_q;
  logic [SECTORS-1:0][10:0]  sent_count_q;
  logic [SECTORS-1:0]        sent_parity_q;
  logic [1:0][SECTORS-1:0]   sent_flag;
  logic [1:0][SECTORS-1:0][11:0] outstanding;
  logic [1:0][SECTORS-1:0][1:0]  retired;
  logic [1:0][SECTORS-1:0][1:0]  retired_last;
  logic [1:0][SECTORS-1:0][11:0] reported;
  logic [1:0][SECTORS-1:0]   outstanding_zero;

  // close order
  logic             closing_parity;
  logic             close_owner;
  logic             end_pending;
  logic [SECTORS-1:0] sector_done;
  logic [1:0]       engine_ready;
  logic [1:0]       close_start;
  logic             end_step;

  // event words
  logic             owner_valid;
  logic [2:0]       owner_sector;
  logic [6:0]       owner_root;
  logic [7:0]       owner_size;
  logic             assembler_ready;
  logic             candidate_accept;
  logic             pending_valid;
  logic [2:0]       pending_sector;
  logic [6:0]       pending_root;
  logic [7:0]       pending_size;
  logic             word_valid;
  logic             word_last;
  logic             word_empty;
  logic [2:0]       word_sector;
  logic [6:0]       word_root;
  logic [7:0]       word_size;
  logic             word_ready;
  logic             output_empty;

  // counters
  logic [3:0]       scored_now;
  logic [3:0]       accepted_now;
  logic [3:0]       scored_last;
  logic [3:0]       accepted_last;
  logic             candidate_last;

  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // front clock gate
  assign front_enable = rst || (|score_valid) || (|score_valid_q) || (|queue_valid);

  clock_gate u_front_gate (
    .clk(clk),
    .enable(front_enable),
    .test_enable(scan_en),
    .gated_clk(front_clk)
  );

  // tile results are never stalled, so each one is registered as it arrives
  always_ff @(posedge front_clk) begin
    if (reset_q) begin
      score_valid_q <= '0;
    end else begin
      score_valid_q <= score_valid;
    end
  end

  // threshold of the event's set, compared as the result arrives
  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      accepted[s] = $signed(score_value[s]) >= $signed(set_threshold[score_id[s][14]]);
    end
  end

  always_ff @(posedge front_clk) begin
    for (int s = 0; s < SECTORS; s++) begin
      if (score_valid[s]) begin
        score_id_q[s] <= score_id[s];
        accepted_q[s] <= accepted[s];
      end
    end
  end

  // a result that meets an empty queue is offered at once, which saves a cycle of credit latency.
  // It is written all the same and popped in the same cycle if taken.
  for (genvar s = 0; s < SECTORS; s++) begin : g_queue
    cc_fifo #(
      .WIDTH(16),
      .DEPTH(RESULT_CREDITS)
    ) u_results (
      .clk(front_clk),
      .rst(reset_q),
      .push(score_valid_q[s]),
      .push_data({accepted_q[s], score_id_q[s]}),
      .pop(queue_pop[s]),
      .head(queue_head[s]),
      .nonempty(queue_valid[s]),
      .full(queue_full[s])
    );

    assign head[s] = queue_valid[s] ? queue_head[s] : {accepted_q[s], score_id_q[s]};
    assign head_valid[s] = queue_valid[s] || score_valid_q[s];
    assign reject_pop[s] = head_valid[s] && !head[s][15];
    assign request_valid[s] = head_valid[s] && head[s][15];
    assign queue_pop[s] = reject_pop[s] || request_take[s];
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      result_credit <= '0;
    end else begin
      result_credit <= queue_pop;
    end
  end

  // union engines, sectors 0..3 and 4..7
  for (genvar e = 0; e < 2; e++) begin : g_engine
    logic [3:0]       engine_parity;
    logic [3:0][13:0] engine_nodes;

    for (genvar k = 0; k < 4; k++) begin : g_port
      assign engine_parity[k] = head[4 * e + k][14];
      assign engine_nodes[k] = head[4 * e + k][13:0];
    end

    union_find u_engine (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .request_valid(request_valid[4 * e +: 4]),
      .request_parity(engine_parity),
      .request_nodes(engine_nodes),
      .request_take(request_take[4 * e +: 4]),
      .retire_valid(retire_valid[e]),
      .retire_sector(retire_sector[e]),
      .retire_parity(retire_parity[e]),
      .close_request(close_request[e]),
      .close_parity(closing_parity),
      .close_min_hits(set_min_hits[closing_parity]),
      .close_done(close_done[e]),
      .candidate_valid(candidate_valid[e]),
      .candidate_sector(candidate_sector[e]),
      .candidate_root(candidate_root[e]),
      .candidate_size(candidate_size[e]),
      .candidate_ready(assembler_ready),
      .busy(engine_busy[e])
    );
  end

  // sent counts from the edge builder
  always_ff @(posedge clk) begin
    if (reset_q) begin
      sent_valid_q <= '0;
    end else begin
      sent_valid_q <= sent_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SECTORS; s++) begin
      if (sent_valid[s]) begin
        sent_count_q[s] <= sent_count[s];
        sent_parity_q[s] <= sent_parity[s];
      end
    end
  end

  // results outstanding per bank and sector, negative until the sent count arrives. Retirements
  // are registered once to keep the queue heads off the counter adders.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < SECTORS; s++) begin
        retired[p][s] = 2'(reject_pop[s] && (head[s][14] == p[0]));
        if (retire_valid[s / 4] && (retire_sector[s / 4] == 2'(s % 4)) && (retire_parity[s / 4] == p[0])) begin
          retired[p][s] = retired[p][s] + 2'd1;
        end
        reported[p][s] = (sent_valid_q[s] && (sent_parity_q[s] == p[0])) ? {1'b0, sent_count_q[s]} : 12'd0;
        outstanding_zero[p][s] = outstanding[p][s] == '0;
      end
    end
  end

  assign closing_parity = events_closed[0];

  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      sector_done[s] = sent_flag[closing_parity][s] && outstanding_zero[closing_parity][s];
    end
  end

  assign engine_ready[0] = &sector_done[3:0];
  assign engine_ready[1] = &sector_done[7:4];
  assign close_start[0] = !close_owner && engine_ready[0] && !close_request[0];
  assign close_start[1] = close_owner && !end_pending && engine_ready[1] && !close_request[1];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      sent_flag <= '0;
      outstanding <= '0;
      retired_last <= '0;
    end else begin
      retired_last <= retired;
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < SECTORS; s++) begin
          outstanding[p][s] <= outstanding[p][s] + reported[p][s] - 12'(retired_last[p][s]);
          if (sent_valid_q[s] && (sent_parity_q[s] == p[0])) begin
            sent_flag[p][s] <= 1'b1;
          end else if (close_start[s / 4] && (closing_parity == p[0])) begin
            sent_flag[p][s] <= 1'b0;
          end
        end
      end
    end
  end

  // engine 0 closes an event, then engine 1, then the last word goes out and the bank is released
  always_ff @(posedge clk) begin
    if (reset_q) begin
      close_request <= '0;
      close_owner <= 1'b0;
      end_pending <= 1'b0;
      label_released <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (close_start[e]) begin
          close_request[e] <= 1'b1;
        end else if (close_done[e]) begin
          close_request[e] <= 1'b0;
        end
      end
      if (close_done[0] && close_request[0]) begin
        close_owner <= 1'b1;
      end
      if (close_done[1] && close_request[1]) begin
        end_pending <= 1'b1;
      end
      if (end_step) begin
        close_owner <= 1'b0;
        end_pending <= 1'b0;
      end
      label_released <= {end_step && closing_parity, end_step && !closing_parity};
      if (run_start) begin
        close_owner <= 1'b0;
      end
    end
  end

  // one candidate is held back so that the last word of the event can carry tlast
  assign owner_valid = candidate_valid[close_owner];
  assign owner_sector = {close_owner, candidate_sector[close_owner]};
  assign owner_root = candidate_root[close_owner];
  assign owner_size = candidate_size[close_owner];
  assign assembler_ready = !pending_valid || word_ready;
  assign candidate_accept = owner_valid && assembler_ready;
  assign end_step = end_pending && word_ready;

  assign word_valid = (candidate_accept && pending_valid) || end_step;
  assign word_last = end_step;
  assign word_empty = end_step && !pending_valid;
  assign word_sector = word_empty ? 3'd0 : pending_sector;
  assign word_root = word_empty ? 7'd0 : pending_root;
  assign word_size = word_empty ? 8'd0 : pending_size;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pending_valid <= 1'b0;
    end else if (candidate_accept) begin
      pending_valid <= 1'b1;
    end else if (end_step) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_accept) begin
      pending_sector <= owner_sector;
      pending_root <= owner_root;
      pending_size <= owner_size;
    end
  end

  track_output u_output (
    .clk(clk),
    .rst(rst),
    .port_clear_n(port_clear_n),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_last(word_last),
    .word_empty(word_empty),
    .word_event(events_closed[15:0]),
    .word_sector(word_sector),
    .word_root(word_root),
    .word_size(word_size),
    .word_ready(word_ready),
    .empty(output_empty),
    .track_tvalid(track_tvalid),
    .track_tdata(track_tdata),
    .track_tlast(track_tlast),
    .track_tready(track_tready)
  );

  // per-cycle counts
  always_comb begin
    scored_now = '0;
    accepted_now = '0;
    for (int s = 0; s < SECTORS; s++) begin
      scored_now = scored_now + 4'(score_valid_q[s]);
      accepted_now = accepted_now + 4'(score_valid_q[s] && accepted_q[s]);
    end
  end

  // counters since the run start, fed from registered per-cycle counts
  always_ff @(posedge clk) begin
    if (reset_q || run_start) begin
      scored_last <= '0;
      accepted_last <= '0;
      candidate_last <= 1'b0;
      events_closed <= '0;
      edges_scored <= '0;
      edges_accepted <= '0;
      candidates_sent <= '0;
    end else begin
      scored_last <= scored_now;
      accepted_last <= accepted_now;
      candidate_last <= candidate_accept;
      events_closed <= events_closed + 32'(end_step);
      edges_scored <= edges_scored + 32'(scored_last);
      edges_accepted <= edges_accepted + 32'(accepted_last);
      candidates_sent <= candidates_sent + 32'(candidate_last);
    end
  end

  // nothing queued, merging, closing or counting
  assign merge_idle = !(|head_valid) && !(|engine_busy) && !(|close_request) && !end_pending && !pending_valid && output_empty && !(|sent_flag) && (&outstanding_zero) && (retired_last == '0) && (scored_last == '0) && !candidate_last;

  // Checks start once a reset has been seen: gate-level runs start from random
  // register states, which no assertion may judge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (reset_seen && !reset_q) begin
      for (int s = 0; s < SECTORS; s++) begin
        assert (!(score_valid_q[s] && queue_full[s]));
      end
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < SECTORS; s++) begin
          if (sent_flag[p][s]) begin
            assert (!outstanding[p][s][11]);
            assert (!(sent_valid_q[s] && (sent_parity_q[s] == p[0])));
          end
        end
      end
      assert (!(candidate_valid[!close_owner]));
      assert (!(candidate_accept && end_step));
    end
  end

endmodule
