module hit_ingest
  import track_finder_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_clear_n,
  input  logic scan_en,

  input  logic hit_tvalid,
  input  logic [63:0] hit_tdata,
  input  logic [7:0] hit_tkeep,
  input  logic hit_tlast,
  output logic hit_tready,

  input  logic run_active,
  input  logic port_open,
  output logic port_closed,
  output logic port_idle,
  output logic event_accepted,
  output logic [31:0] dropped_hits,

  output logic [SECTORS-1:0] wr_valid,
  output logic [SECTORS-1:0][7:0] wr_addr,
  output logic [SECTORS-1:0][31:0] wr_data,

  output logic [SECTORS-1:0] event_written,
  output logic [SECTORS-1:0] written_parity,
  output logic [SECTORS-1:0][7:0][4:0] bucket_count,
  input  logic [SECTORS-1:0] bank_released
);

  localparam int COLUMN_COUNT = SECTORS / 2;

  // reset stage and unit clock
  logic reset;
  logic core_enable;
  logic core_clk;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  clock_gate u_core_gate (
    .clk(clk),
    .enable(core_enable | rst),
    .test_enable(scan_en),
    .gated_clk(core_clk)
  );

  // port register
  logic accept;
  logic port_clk;
  logic port_valid;
  logic [63:0] port_data;
  logic [7:0] port_keep;
  logic port_last;

  assign accept = hit_tvalid & hit_tready;

  clock_gate u_port_gate (
    .clk(clk),
    .enable(accept | rst),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= hit_tdata;
    port_keep <= hit_tkeep;
    port_last <= hit_tlast;
  end

  // run boundary and discard after reset
  logic closed;
  logic event_open;
  logic discard;
  logic run_active_seen;
  logic reopen;
  logic run_beat;
  logic close_now;
  logic closed_next;
  logic hit0_present;
  logic hit1_present;
  logic push_beat;
  logic push_held;

  assign hit0_present = port_keep[3:0] == 4'hf;
  assign hit1_present = port_keep[7:4] == 4'hf;
  assign reopen = closed & port_open;
  assign run_beat = !closed & (port_open | event_open);
  assign push_beat = port_valid & !discard & (hit0_present | hit1_present | port_last);
  assign push_held = !run_beat & !reopen;

  // a stop closes the port after the tlast of an open event, else at once
  assign close_now = !closed & !port_open & (!event_open | (port_valid & port_last));
  assign closed_next = reopen ? 1'b0 : (closed | close_now);
  assign port_closed = closed;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      closed <= 1'b1;
      event_open <= 1'b0;
      discard <= 1'b1;
      run_active_seen <= 1'b0;
    end
    else begin
      port_valid <= accept;
      closed <= closed_next;
      if (port_valid)
        event_open <= !port_last;
      if (port_valid && port_last)
        discard <= 1'b0;
      run_active_seen <= run_active;
    end
  end

  // sectors that a beat writes to, decoded before the FIFO to keep the head decision short
  logic [SECTORS-1:0] port_need;

  always_comb begin
    for (int s = 0; s < SECTORS; s++)
      port_need[s] = (hit0_present & (port_data[31:29] == 3'(s))) | (hit1_present & (port_data[63:61] == 3'(s))) | port_last;
  end

  // beat FIFO, entry = {tlast, hit 1 present, hit 0 present, data}
  logic [66:0] beats [4];
  logic [1:0] beat_write_pointer;
  logic [1:0] beat_read_pointer;
  logic [2:0] beat_count;
  logic [66:0] beat_head;
  logic head_run;
  logic drain_beat;

  // the sectors written and the held flag of each beat shift towards entry 0, so the head decision
  // starts from flops and not from the read pointer, which loads the whole data multiplexer
  logic [3:0][SECTORS-1:0] control_need;
  logic [3:0] control_held;
  logic [2:0] control_write;

  assign beat_head = beats[beat_read_pointer];
  assign head_run = (beat_count != 3'd0) & !control_held[0];
  assign control_write = drain_beat ? beat_count - 3'd1 : beat_count;

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push_beat && control_write == 3'(i))
        control_need[i] <= port_need;
      else if (drain_beat)
        control_need[i] <= (i < 3) ? control_need[(i + 1) % 4] : '0;
      if (reset)
        control_held[i] <= 1'b0;
      else if (push_beat && control_write == 3'(i))
        control_held[i] <= push_held;
      else if (drain_beat)
        control_held[i] <= (i < 3) ? control_held[(i + 1) % 4] & !reopen : 1'b0;
      else
        control_held[i] <= control_held[i] & !reopen;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_beat
    logic beat_clk;
    logic [66:0] beat;

    clock_gate u_gate (
      .clk(clk),
      .enable((push_beat & (beat_write_pointer == 2'(i))) | rst),
      .test_enable(scan_en),
      .gated_clk(beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat <= {port_last, hit1_present, hit0_present, port_data};
    end

    assign beats[i] = beat;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      beat_write_pointer <= 2'd0;
      beat_read_pointer <= 2'd0;
      beat_count <= 3'd0;
    end
    else begin
      beat_write_pointer <= beat_write_pointer + 2'(push_beat);
      beat_read_pointer <= beat_read_pointer + 2'(drain_beat);
      beat_count <= beat_count + 3'(push_beat) - 3'(drain_beat);
    end
  end

  // ready: the FIFO holds every beat in the port register and two more
  logic ready_next;

  assign ready_next = !closed_next & (4'(beat_count) + 4'(port_valid) + 4'(hit_tready) <= 4'd3);

  // Ready is a scan flop with a synchronous clear. The synchronized reset (port_clear_n) is asserted
  // asynchronously and gates the port, so no beat is taken from the moment it is asserted; the flop
  // is cleared on every edge while port_clear_n is low, and the release stays synchronous, behind rst.
  logic hit_tready_q;

  always_ff @(posedge clk) begin
    if (!port_clear_n || rst)
      hit_tready_q <= 1'b0;
    else
      hit_tready_q <= ready_next;
  end

  assign hit_tready = hit_tready_q & port_clear_n;

  // split the head beat over the sector FIFOs
  logic head_last;
  logic head_hit0;
  logic head_hit1;
  logic [2:0] head_sector0;
  logic [2:0] head_sector1;
  logic [SECTORS-1:0] take0;
  logic [SECTORS-1:0] take1;
  logic [SECTORS-1:0] need;
  logic [SECTORS-1:0] room;
  logic [SECTORS-1:0] sector_room;
  logic [SECTORS-1:0] push;

  assign need = control_need[0];
  assign head_last = beat_head[66];
  assign head_hit1 = beat_head[65];
  assign head_hit0 = beat_head[64];
  assign head_sector0 = beat_head[31:29];
  assign head_sector1 = beat_head[63:61];

  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      take0[s] = head_hit0 & (head_sector0 == 3'(s));
      take1[s] = head_hit1 & (head_sector1 == 3'(s));
      room[s] = !need[s] | sector_room[s];
      push[s] = drain_beat & need[s];
    end
  end

  assign drain_beat = head_run & (&room);

  // sector FIFOs, fill counters and bank state
  logic [SECTORS-1:0] request;
  logic [SECTORS-1:0] grant;
  logic [SECTORS-1:0] drain_parity;
  logic [SECTORS-1:0][3:0] drain_slot;
  logic [SECTORS-1:0][28:0] drain_hit;
  logic [SECTORS-1:0] dropped;
  logic [SECTORS-1:0] sector_busy;

  for (genvar s = 0; s < SECTORS; s++) begin : g_sector
    ingest_sector u_sector (
      .clk(clk),
      .core_clk(core_clk),
      .rst(rst),
      .reset(reset),
      .scan_en(scan_en),
      .push(push[s]),
      .take0(take0[s]),
      .take1(take1[s]),
      .push_end(head_last),
      .hit0(beat_head[28:0]),
      .hit1(beat_head[60:32]),
      .room(sector_room[s]),
      .request(request[s]),
      .grant(grant[s]),
      .drain_parity(drain_parity[s]),
      .drain_slot(drain_slot[s]),
      .drain_hit(drain_hit[s]),
      .dropped(dropped[s]),
      .restart(reopen),
      .bank_released(bank_released[s]),
      .event_written(event_written[s]),
      .written_parity(written_parity[s]),
      .bucket_count(bucket_count[s]),
      .busy(sector_busy[s])
    );
  end

  // two bus slots a cycle: the first request at or above a rotating start and the last one below it
  logic [SECTORS-1:0] start_mask;
  logic [SECTORS-1:0] upper;
  logic [SECTORS-1:0] lower;
  logic [SECTORS-1:0] lower_reversed;
  logic [SECTORS-1:0] request_reversed;
  logic [SECTORS-1:0] first_pick;
  logic [SECTORS-1:0] last_pick_reversed;
  logic [SECTORS-1:0] second_pick;
  logic [SECTORS-1:0] first_grant;
  logic [SECTORS-1:0] second_grant;

  // lowest set bit by x & -x, highest on the reversed vector
  assign upper = request & start_mask;
  assign lower = request & ~start_mask;
  assign first_pick = (upper != '0) ? (upper & (~upper + 1'b1)) : (request & (~request + 1'b1));
  assign last_pick_reversed = (lower != '0) ? (lower_reversed & (~lower_reversed + 1'b1)) : (request_reversed & (~request_reversed + 1'b1));

  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      lower_reversed[s] = lower[SECTORS-1-s];
      request_reversed[s] = request[SECTORS-1-s];
      second_pick[s] = last_pick_reversed[SECTORS-1-s];
    end
  end
  assign first_grant = first_pick;
  assign second_grant = second_pick & ~first_pick;
  assign grant = first_grant | second_grant;

  // one-hot picks to sector numbers
  logic first_found;
  logic second_found;
  logic [2:0] first_sector;
  logic [2:0] second_sector;

  always_comb begin
    first_sector = 3'd0;
    second_sector = 3'd0;
    for (int s = 0; s < SECTORS; s++) begin
      if (first_grant[s])
        first_sector = first_sector | 3'(s);
      if (second_grant[s])
        second_sector = second_sector | 3'(s);
    end
  end

  assign first_found = first_grant != '0;
  assign second_found = second_grant != '0;

  // spine bus, lane = {sector, bank, slot, hit}, one register stage per column
  logic [COLUMN_COUNT-1:0][1:0] lane_valid;
  logic [COLUMN_COUNT-1:0][1:0][36:0] lane;
  logic [1:0] lane_start_valid;
  logic [1:0][36:0] lane_start;

  assign lane_start_valid = {second_found, first_found};

  always_comb begin
    lane_start[0] = {first_sector, 34'd0};
    lane_start[1] = {second_sector, 34'd0};
    for (int s = 0; s < SECTORS; s++) begin
      if (first_grant[s])
        lane_start[0][33:0] = lane_start[0][33:0] | {drain_parity[s], drain_slot[s], drain_hit[s]};
      if (second_grant[s])
        lane_start[1][33:0] = lane_start[1][33:0] | {drain_parity[s], drain_slot[s], drain_hit[s]};
    end
  end

  for (genvar c = 0; c < COLUMN_COUNT; c++) begin : g_column
    logic [1:0] valid_in;
    logic [1:0][36:0] lane_in;
    logic stage_clk;
    logic [1:0][36:0] stage;

    if (c == 0) begin : g_first
      assign valid_in = lane_start_valid;
      assign lane_in = lane_start;
    end
    else begin : g_next
      // a hit travels on only while its column lies further east
      for (genvar k = 0; k < 2; k++) begin : g_lane
        assign valid_in[k] = lane_valid[c-1][k] & (lane[c-1][k][35:34] >= 2'(c));
      end
      assign lane_in = lane[c-1];
    end

    clock_gate u_gate (
      .clk(clk),
      .enable((|valid_in) | rst),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage <= lane_in;
    end

    assign lane[c] = stage;

    always_ff @(posedge core_clk) begin
      if (reset)
        lane_valid[c] <= 2'b00;
      else
        lane_valid[c] <= valid_in;
    end
  end

  // sector SRAM writes from the column register, address = {bank, superlayer, slot}
  for (genvar s = 0; s < SECTORS; s++) begin : g_write
    logic match0;
    logic match1;
    logic [36:0] chosen;

    assign match0 = lane_valid[s % COLUMN_COUNT][0] & (lane[s % COLUMN_COUNT][0][36:34] == 3'(s));
    assign match1 = lane_valid[s % COLUMN_COUNT][1] & (lane[s % COLUMN_COUNT][1][36:34] == 3'(s));
    assign chosen = match1 ? lane[s % COLUMN_COUNT][1] : lane[s % COLUMN_COUNT][0];
    assign wr_valid[s] = match0 | match1;
    assign wr_addr[s] = {chosen[33], chosen[28:26], chosen[32:29]};
    assign wr_data[s] = {3'(s), chosen[28:0]};
  end

  // counters and status
  logic [3:0] drop_sum;
  logic [3:0] drop_count;
  logic [8:0] drop_low_sum;

  always_comb begin
    drop_sum = 4'd0;
    for (int s = 0; s < SECTORS; s++)
      drop_sum = drop_sum + 4'(dropped[s]);
  end

  // the low byte carries into the upper bits in the same cycle, so every read is exact
  assign drop_low_sum = {1'b0, dropped_hits[7:0]} + {5'd0, drop_count};

  assign port_idle = closed & !port_valid & !head_run;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      start_mask <= '1;
      drop_count <= 4'd0;
      dropped_hits <= 32'd0;
      event_accepted <= 1'b0;
    end
    else begin
      start_mask <= (start_mask[SECTORS-1] & !start_mask[SECTORS-2]) ? '1 : start_mask << 1;
      drop_count <= drop_sum;
      if (run_active && !run_active_seen) begin
        dropped_hits <= 32'd0;
      end
      else begin
        dropped_hits[7:0] <= drop_low_sum[7:0];
        dropped_hits[31:8] <= dropped_hits[31:8] + 24'(drop_low_sum[8]);
      end
      event_accepted <= drain_beat & head_last;
    end
  end

  assign core_enable = accept | port_valid | head_run | (|sector_busy) | (|lane_valid) | (|bank_released) | reopen | (!closed & !port_open) | (run_active != run_active_seen) | event_accepted | (drop_count != 4'd0);

  // Checks start once a reset has been seen: gate-level runs start from random
  // register states, which no assertion may judge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // checks
  always_ff @(posedge core_clk) begin
    if (reset_seen && !rst && !reset) begin
      assert (32'(beat_count) + 32'(push_beat) <= 4)
        else $error("hit_ingest: beat FIFO overflow");
      assert (!(hit_tready && closed))
        else $error("hit_ingest: port ready while closed");
    end
  end

  for (genvar c = 0; c < COLUMN_COUNT; c++) begin : g_bus_check
    for (genvar k = 0; k < 2; k++) begin : g_lane
      always_ff @(posedge core_clk) begin
        if (reset_seen && !rst && !reset) begin
          assert (!(k == 1 && lane_valid[c] == 2'b11 && lane[c][0][36:34] == lane[c][1][36:34]))
            else $error("hit_ingest: two hits for one sector on the bus");
          assert (!lane_valid[c][k] || int'(lane[c][k][35:34]) >= c)
            else $error("hit_ingest: hit carried past its column");
          assert (!lane_valid[c][k] || lane[c][k][35:34] != 2'(c) || wr_valid[lane[c][k][36:34]])
            else $error("hit_ingest: hit lost on the spine bus");
        end
      end
    end
  end

endmodule
