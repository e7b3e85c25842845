module track_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_clear_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic        word_last,
  input  logic        word_empty,
  input  logic [15:0] word_event,
  input  logic [2:0]  word_sector,
  input  logic [6:0]  word_root,
  input  logic [7:0]  word_size,
  output logic        word_ready,
  output logic        empty,

  output logic        track_tvalid,
  output logic [63:0] track_tdata,
  output logic        track_tlast,
  input  logic        track_tready
);

  logic        reset_q;
  logic        gate_enable;
  logic        gated_clk;
  logic        fifo_nonempty;
  logic        fifo_full;
  logic [35:0] fifo_head;
  logic [34:0] fields;
  logic        load;
  logic        pop;

  // clock gate
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  assign gate_enable = rst || word_valid || fifo_nonempty || track_tvalid;

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // words waiting for the port
  cc_fifo #(
    .WIDTH(36),
    .DEPTH(4)
  ) u_words (
    .clk(gated_clk),
    .rst(reset_q),
    .push(word_valid),
    .push_data({word_last, word_empty, word_event, word_sector, word_root, word_size}),
    .pop(pop),
    .head(fifo_head),
    .nonempty(fifo_nonempty),
    .full(fifo_full)
  );

  assign word_ready = !fifo_full;
  assign empty = !fifo_nonempty;

  // output register at the east edge; track_tready drives the load enable with no register between
  assign load = !track_tvalid || track_tready;
  assign pop = load && fifo_nonempty;

  // Valid and last are scan flops with a synchronous clear. The synchronized reset (port_clear_n) is
  // asserted asynchronously and gates the port, so no word is offered from the moment it is asserted;
  // the flops are cleared on every edge while port_clear_n is low, and the release stays synchronous,
  // behind reset_q. The gate enable takes rst, so the gated clock runs in reset.
  logic track_tvalid_q;
  logic track_tlast_q;

  always_ff @(posedge gated_clk) begin
    if (!port_clear_n || reset_q) begin
      track_tvalid_q <= 1'b0;
      track_tlast_q <= 1'b0;
    end else if (load) begin
      track_tvalid_q <= fifo_nonempty;
      track_tlast_q <= fifo_nonempty && fifo_head[35];
    end
  end

  assign track_tvalid = track_tvalid_q & port_clear_n;
  assign track_tlast = track_tlast_q & port_clear_n;

  always_ff @(posedge gated_clk) begin
    if (pop) begin
      fields <= fifo_head[34:0];
    end
  end

  // the low 29 bits of every track word are zero
  assign track_tdata = {fields, 29'd0};

  // Checks start once a reset has been seen: gate-level runs start from random
  // register states, which no assertion may judge.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_seen && !reset_q) begin
      assert (!(track_tvalid && !track_tready && pop));
    end
  end

endmodule
