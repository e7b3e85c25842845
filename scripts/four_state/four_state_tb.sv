`timescale 1ns / 1ps

module four_state_tb;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 4;
  localparam int SCAN_WIDTH = 112;
  localparam int SIGNALS = 10;
  localparam int RING_SIGNAL = 3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic hit_tvalid = 1'b0;
  logic [63:0] hit_tdata = '0;
  logic [7:0] hit_tkeep = '0;
  logic hit_tlast = 1'b0;
  logic hit_tready;
  logic track_tvalid;
  logic [63:0] track_tdata;
  logic track_tlast;
  logic track_tready = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [SCAN_WIDTH-1:0] scan_out;

  // the top's one-bit control outputs, then the gate enables, resets and
  // handshakes at the tile boundary, which show whether gated tiles saw reset
  string names [SIGNALS] = '{"hit_tready", "track_tvalid", "track_tlast", "ring_out_valid", "tile_rst",
                             "tile_clk_en", "column_valid", "edge_valid", "edge_ready", "score_valid"};
  logic [SIGNALS-1:0] unknown;
  int unknown_cycles [SIGNALS];
  int first_unknown [SIGNALS];
  int known_from [SIGNALS];
  int core_cycles;
  int ring_cycles;
  int reset_cycles;
  int ring_reset_cycles;
  int run_cycles;
  int known_total;
  int ring_bytes;
  int failures;
  bit core_released;
  bit ring_released;
  string unknown_names;

  track_finder dut (
    .clk(clk),
    .rst_n(rst_n),
    .hit_tvalid(hit_tvalid),
    .hit_tdata(hit_tdata),
    .hit_tkeep(hit_tkeep),
    .hit_tlast(hit_tlast),
    .hit_tready(hit_tready),
    .track_tvalid(track_tvalid),
    .track_tdata(track_tdata),
    .track_tlast(track_tlast),
    .track_tready(track_tready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in({SCAN_WIDTH{1'b0}}),
    .scan_out(scan_out)
  );

  always_comb begin
    unknown[0] = $isunknown(hit_tready);
    unknown[1] = $isunknown(track_tvalid);
    unknown[2] = $isunknown(track_tlast);
    unknown[3] = $isunknown(ring_out_valid);
    unknown[4] = $isunknown(dut.tile_rst);
    unknown[5] = $isunknown(dut.tile_clk_en);
    unknown[6] = $isunknown(dut.column_valid);
    unknown[7] = $isunknown(dut.edge_valid);
    unknown[8] = $isunknown(dut.edge_ready);
    unknown[9] = $isunknown(dut.score_valid);
  end

  // 888 or 889 ps in turn for clk, 10 ns for ring_clk, with no common edge
  always begin
    #0.444 clk = 1'b1;
    #0.445 clk = 1'b0;
  end

  initial begin
    #3.1;
    forever begin
      #5 ring_clk = 1'b1;
      #5 ring_clk = 1'b0;
    end
  end

  // both resets from time 0, each held for its minimum length
  initial begin
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    #0.01;
    if (hit_tready !== 1'b0 || track_tvalid !== 1'b0) begin
      $display("four-state: FAIL hit_tready=%b track_tvalid=%b at the end of the core reset, not 0",
               hit_tready, track_tvalid);
      failures++;
    end
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    #0.01;
    if (ring_out_valid !== 1'b0) begin
      $display("four-state: FAIL ring_out_valid=%b at the end of the ring reset, not 0", ring_out_valid);
      failures++;
    end
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  // sampled half a cycle after each edge, in reset for the figures and after
  // release for the check
  always @(negedge clk) begin
    if (!core_released) begin
      reset_cycles++;
    end else begin
      core_cycles++;
    end
    for (int index = 0; index < SIGNALS; index++) begin
      if (index != RING_SIGNAL && unknown[index]) begin
        if (!core_released) begin
          known_from[index] = reset_cycles;
        end else begin
          if (unknown_cycles[index] == 0) begin
            first_unknown[index] = core_cycles;
          end
          unknown_cycles[index]++;
        end
      end
    end
    if (core_released && track_tvalid === 1'b1 && $isunknown(track_tdata)) begin
      $display("four-state: FAIL track_tdata unknown while valid in cycle %0d", core_cycles);
      failures++;
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_released) begin
      ring_reset_cycles++;
      if (unknown[RING_SIGNAL]) begin
        known_from[RING_SIGNAL] = ring_reset_cycles;
      end
    end else begin
      ring_cycles++;
      if (unknown[RING_SIGNAL]) begin
        if (unknown_cycles[RING_SIGNAL] == 0) begin
          first_unknown[RING_SIGNAL] = ring_cycles;
        end
        unknown_cycles[RING_SIGNAL]++;
      end
      if (ring_out_valid === 1'b1) begin
        ring_bytes++;
        if ($isunknown(ring_out_data)) begin
          $display("four-state: FAIL ring_out_data unknown while valid in ring cycle %0d", ring_cycles);
          failures++;
        end
      end
    end
  end

  // a little traffic: a read of the run status for this chip and a write for
  // the chip two hops on, and an empty event offered to the closed hit port
  task automatic send_frame(input logic [63:0] frame);
    for (int index = 7; index >= 0; index--) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[8 * index +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  initial begin
    wait (ring_released);
    repeat (3) @(negedge ring_clk);
    send_frame({8'd0, 8'h00, 16'h0000, 32'h0});
    send_frame({8'd2, 8'h01, 16'h0002, 32'h0000_1234});
  end

  initial begin
    wait (core_released);
    repeat (20) @(negedge clk);
    hit_tvalid = 1'b1;
    hit_tlast = 1'b1;
  end

  initial begin
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 600;
    end
    wait (core_released);
    repeat (run_cycles) @(negedge clk);
    #0.1;
    unknown_names = "";
    for (int index = 0; index < SIGNALS; index++) begin
      $display("four-state: %s known from reset cycle %0d of %0d", names[index], known_from[index] + 1,
               index == RING_SIGNAL ? RING_RESET_CYCLES : CORE_RESET_CYCLES);
      if (unknown_cycles[index] != 0) begin
        $display("four-state: FAIL %s unknown in %0d cycles after reset, first in cycle %0d", names[index],
                 unknown_cycles[index], first_unknown[index]);
        unknown_names = {unknown_names, " ", names[index]};
        failures++;
      end
    end
    // the port outputs are cleared at once by the asynchronous resets, so the
    // unknown start shows on the registered controls at the tile boundary
    known_total = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      known_total += known_from[index];
    end
    if (known_total == 0) begin
      $display("four-state: FAIL no checked signal was ever unknown, so the start was not all X");
      failures++;
    end
    if (unknown_names.len() == 0) begin
      unknown_names = " none";
    end
    $display({"four-state: %s, 4 control outputs and 6 tile-boundary controls checked in %0d clk and %0d ring_clk ",
              "cycles after reset, unknown:%s, %0d ring bytes returned, %0d failures"},
             failures == 0 ? "PASS" : "FAIL", core_cycles, ring_cycles, unknown_names, ring_bytes, failures);
    $finish;
  end

endmodule
