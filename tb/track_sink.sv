module track_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        track_tvalid,
  input  logic [63:0] track_tdata,
  input  logic        track_tlast,
  output logic        track_tready
);

  localparam int PHASES = 3;
  localparam int ENTRIES = 16384;
  localparam int EVENTS = 4096;
  localparam logic [71:0] MISSING = {4'hf, 68'd0};

  // vectors, {tlast, tdata}
  logic [64:0] word_store [PHASES * ENTRIES];
  int word_total [PHASES];
  int event_total [PHASES];
  logic [71:0] buffer [ENTRIES + 1];
  string phase_name [PHASES];

  // expectation: one list, or per event either of two lists
  bit active;
  int phase;
  int other;
  int position;
  int other_position;
  int event_offset;
  bit phase_viable;
  bit other_viable;
  bit switched;
  int switched_event;
  int events_seen;
  bit complete;

  bit powered;
  bit random_ready;
  bit hold_ready;
  logic ready;
  logic [31:0] random_state;
  bit held;
  logic [64:0] held_word;

  // results
  int received;
  int stalled;
  longint event_end_cycle [EVENTS];
  realtime event_end_time [EVENTS];

  initial begin
    ready = 1'b1;
    hold_ready = 1'b0;
    active = 1'b0;
    phase = 0;
    other = -1;
    position = 0;
    other_position = 0;
    event_offset = 0;
    phase_viable = 1'b1;
    other_viable = 1'b1;
    switched = 1'b0;
    switched_event = -1;
    events_seen = 0;
    complete = 1'b0;
    powered = 1'b0;
    random_ready = 1'b0;
    random_state = 32'h2545f491;
    held = 1'b0;
    held_word = '0;
    received = 0;
    stalled = 0;
    for (int p = 0; p < PHASES; p++) begin
      word_total[p] = -1;
      event_total[p] = 0;
      phase_name[p] = "";
    end
  end

  task automatic fail(input string message);
    $display("error at %0.3f ns: track sink: %s", $realtime / 1ns, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic logic [31:0] scramble(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic string describe(input logic [64:0] word);
    if (word[63]) begin
      return $sformatf("%016h tlast %0d (event %0d, empty)", word[63:0], word[64], word[62:47]);
    end
    return $sformatf("%016h tlast %0d (event %0d, sector %0d, root %0d, %0d hits)", word[63:0], word[64],
                     word[62:47], word[46:44], word[43:37], word[36:29]);
  endfunction

  task automatic seed(input int unsigned value);
    random_state = scramble(32'h7f4a7c15 ^ value);
    if (random_state == 0) begin
      random_state = 32'h2545f491;
    end
  endtask

  task automatic load(input string directory, input int index, input string name);
    string path;
    int count;
    path = $sformatf("%s/tracks_%s.hex", directory, name);
    for (int i = 0; i <= ENTRIES; i++) begin
      buffer[i] = MISSING;
    end
    $readmemh(path, buffer);
    if (buffer[0] == MISSING) begin
      fail($sformatf("cannot read %s", path));
    end
    count = int'(buffer[0][31:0]);
    if (buffer[0][67:32] != 0 || count > ENTRIES) begin
      fail($sformatf("%s: count %0h is beyond %0d entries", path, buffer[0], ENTRIES));
    end
    event_total[index] = 0;
    for (int i = 1; i <= count; i++) begin
      if (buffer[i] == MISSING) begin
        fail($sformatf("%s: count says %0d entries, file ends after %0d", path, count, i - 1));
      end
      word_store[index * ENTRIES + i - 1] = buffer[i][64:0];
      if (buffer[i][64]) begin
        event_total[index] = event_total[index] + 1;
      end
    end
    if (count < ENTRIES && buffer[count + 1] != MISSING) begin
      fail($sformatf("%s: more entries than its count of %0d", path, count));
    end
    if (count > 0 && !buffer[count][64]) begin
      fail($sformatf("%s: the last word has no tlast", path));
    end
    word_total[index] = count;
    phase_name[index] = name;
  endtask

  task automatic set_random_ready(input bit enable);
    random_ready = enable;
  endtask

  // words that arrive before a reset must continue the list; the rest of it is dropped
  task automatic expect_phase(input int index);
    phase = index;
    other = -1;
    position = 0;
    event_offset = 0;
    events_seen = 0;
    phase_viable = 1'b1;
    switched = 1'b0;
    active = 1'b1;
    complete = word_total[index] == 0;
  endtask

  task automatic expect_either(input int index, input int alternative);
    if (event_total[index] != event_total[alternative]) begin
      fail($sformatf("tracks_%s has %0d events and tracks_%s %0d", phase_name[index], event_total[index],
                     phase_name[alternative], event_total[alternative]));
    end
    expect_phase(index);
    other = alternative;
    other_position = 0;
    other_viable = 1'b1;
    switched_event = -1;
  endtask

  task automatic expect_nothing();
    active = 1'b0;
    complete = 1'b1;
  endtask

  function automatic logic [64:0] expected_word(input int index, input int at);
    return word_store[index * ENTRIES + at];
  endfunction

  function automatic int event_end(input int index, input int from);
    int at;
    at = from;
    while (at < word_total[index] && !word_store[index * ENTRIES + at][64]) begin
      at = at + 1;
    end
    return at + 1;
  endfunction

  task automatic check_single(input logic [64:0] word);
    logic [64:0] wanted;
    if (position >= word_total[phase]) begin
      fail($sformatf("word %s beyond the %0d of tracks_%s", describe(word), word_total[phase], phase_name[phase]));
    end
    wanted = expected_word(phase, position);
    if (word != wanted) begin
      fail($sformatf("tracks_%s word %0d: expected %s, got %s", phase_name[phase], position + 1, describe(wanted),
                     describe(word)));
    end
    position = position + 1;
    if (word[64]) begin
      end_event();
    end
    if (position == word_total[phase]) begin
      complete = 1'b1;
    end
  endtask

  task automatic end_event();
    if (events_seen < EVENTS) begin
      event_end_cycle[events_seen] = cycle;
      event_end_time[events_seen] = $realtime;
    end
    events_seen = events_seen + 1;
  endtask

  // an event matches the old or the new settings as a whole, and never the old after the new
  task automatic check_either(input logic [64:0] word);
    bit phase_match;
    bit other_match;
    phase_match = phase_viable && position + event_offset < word_total[phase]
        && word == expected_word(phase, position + event_offset);
    other_match = other_viable && other_position + event_offset < word_total[other]
        && word == expected_word(other, other_position + event_offset);
    if (!phase_match && !other_match) begin
      fail($sformatf("event %0d word %0d: got %s, expected %s (tracks_%s) or %s (tracks_%s)", events_seen,
                     event_offset + 1, describe(word), describe(expected_word(phase, position + event_offset)),
                     phase_name[phase], describe(expected_word(other, other_position + event_offset)),
                     phase_name[other]));
    end
    phase_viable = phase_match;
    other_viable = other_match;
    event_offset = event_offset + 1;
    if (word[64]) begin
      if (phase_viable && !other_viable && switched) begin
        fail($sformatf("event %0d uses the old settings after event %0d used the new", events_seen,
                       switched_event));
      end
      if (other_viable && !phase_viable && !switched) begin
        switched = 1'b1;
        switched_event = events_seen;
      end
      position = event_end(phase, position);
      other_position = event_end(other, other_position);
      event_offset = 0;
      phase_viable = 1'b1;
      other_viable = 1'b1;
      end_event();
      if (events_seen == event_total[phase]) begin
        complete = 1'b1;
      end
    end
  endtask

  // a hold set by the bench acts at once, between edges
  assign track_tready = ready && !hold_ready;

  always @(posedge clk) begin
    random_state = scramble(random_state);
    if (held && rst_n && !(track_tvalid && {track_tlast, track_tdata} == held_word)) begin
      fail($sformatf("word %s changed or withdrawn before it was taken", describe(held_word)));
    end
    held = rst_n && track_tvalid && !track_tready;
    if (held) begin
      stalled = stalled + 1;
    end
    held_word = {track_tlast, track_tdata};
    // until the first reset has ended, the output register may hold anything
    powered = powered || rst_n;
    if (track_tvalid && track_tready && powered) begin
      if (!active) begin
        fail($sformatf("word %s with none expected", describe({track_tlast, track_tdata})));
      end
      if (complete) begin
        fail($sformatf("word %s after the last of tracks_%s", describe({track_tlast, track_tdata}),
                       phase_name[phase]));
      end
      if (other < 0) begin
        check_single({track_tlast, track_tdata});
      end else begin
        check_either({track_tlast, track_tdata});
      end
      received = received + 1;
    end
    ready <= random_ready ? random_state[0] : 1'b1;
  end

endmodule
