package chest_probe_pkg;
  bit window_open;
  longint accesses [string];
  longint writes [string];
endpackage

module chest_tb;
  import chest_model_pkg::*;

  typedef struct packed {
    logic [47:0] data;
    logic user;
    logic last;
    logic first;
    logic [15:0] gate;
    logic [15:0] tag;
  } source_beat_t;

  localparam real FFT_HALF_PERIOD = 0.678;
  localparam real FFT_PERIOD = 2.0 * FFT_HALF_PERIOD;
  // 18 cycles of the specified 1.3563 ns period
  localparam real RESET_MIN_NS = 24.414;
  // The input FIFOs hold 8 beats, so once this many beats of an occasion have entered every stream
  // the core has taken its first sample beat and the occasion is in flight.
  localparam int START_MARGIN = 24;
  // The core takes sample beats from the FIFO heads, so the ninth beat of an occasion enters a stream
  // only after the core has taken the occasion's first sample beat.
  localparam int FIFO_ENTRIES = 8;
  localparam int NO_OCCASION = 16'hFFFF;

  string test_name;
  int seed;
  real core_period;
  real fft_phase;

  logic core_clk;
  logic fft_clk;
  logic core_rst_n;
  logic fft_rst_n;

  logic [47:0] fft_tdata [STREAMS];
  logic [STREAMS-1:0] fft_tvalid;
  logic [STREAMS-1:0] fft_tready;
  logic [STREAMS-1:0] fft_tuser;
  logic [STREAMS-1:0] fft_tlast;

  logic [255:0] det_tdata;
  logic det_tvalid;
  logic det_tready;
  logic [15:0] det_tuser;
  logic det_tlast;
  logic [21:0] scan_out;

  chest_top dut (
    .core_clk(core_clk),
    .fft_clk(fft_clk),
    .core_rst_n(core_rst_n),
    .fft_rst_n(fft_rst_n),
    .s_axis_fft0_tdata(fft_tdata[0]),
    .s_axis_fft0_tvalid(fft_tvalid[0]),
    .s_axis_fft0_tready(fft_tready[0]),
    .s_axis_fft0_tuser(fft_tuser[0]),
    .s_axis_fft0_tlast(fft_tlast[0]),
    .s_axis_fft1_tdata(fft_tdata[1]),
    .s_axis_fft1_tvalid(fft_tvalid[1]),
    .s_axis_fft1_tready(fft_tready[1]),
    .s_axis_fft1_tuser(fft_tuser[1]),
    .s_axis_fft1_tlast(fft_tlast[1]),
    .s_axis_fft2_tdata(fft_tdata[2]),
    .s_axis_fft2_tvalid(fft_tvalid[2]),
    .s_axis_fft2_tready(fft_tready[2]),
    .s_axis_fft2_tuser(fft_tuser[2]),
    .s_axis_fft2_tlast(fft_tlast[2]),
    .s_axis_fft3_tdata(fft_tdata[3]),
    .s_axis_fft3_tvalid(fft_tvalid[3]),
    .s_axis_fft3_tready(fft_tready[3]),
    .s_axis_fft3_tuser(fft_tuser[3]),
    .s_axis_fft3_tlast(fft_tlast[3]),
    .s_axis_fft4_tdata(fft_tdata[4]),
    .s_axis_fft4_tvalid(fft_tvalid[4]),
    .s_axis_fft4_tready(fft_tready[4]),
    .s_axis_fft4_tuser(fft_tuser[4]),
    .s_axis_fft4_tlast(fft_tlast[4]),
    .s_axis_fft5_tdata(fft_tdata[5]),
    .s_axis_fft5_tvalid(fft_tvalid[5]),
    .s_axis_fft5_tready(fft_tready[5]),
    .s_axis_fft5_tuser(fft_tuser[5]),
    .s_axis_fft5_tlast(fft_tlast[5]),
    .s_axis_fft6_tdata(fft_tdata[6]),
    .s_axis_fft6_tvalid(fft_tvalid[6]),
    .s_axis_fft6_tready(fft_tready[6]),
    .s_axis_fft6_tuser(fft_tuser[6]),
    .s_axis_fft6_tlast(fft_tlast[6]),
    .s_axis_fft7_tdata(fft_tdata[7]),
    .s_axis_fft7_tvalid(fft_tvalid[7]),
    .s_axis_fft7_tready(fft_tready[7]),
    .s_axis_fft7_tuser(fft_tuser[7]),
    .s_axis_fft7_tlast(fft_tlast[7]),
    .m_axis_det_tdata(det_tdata),
    .m_axis_det_tvalid(det_tvalid),
    .m_axis_det_tready(det_tready),
    .m_axis_det_tuser(det_tuser),
    .m_axis_det_tlast(det_tlast),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(22'd0),
    .scan_out(scan_out)
  );

  // bench state
  chest_model model;
  source_beat_t source_queue [STREAMS][$];
  int source_rate [STREAMS];
  realtime source_resume [STREAMS];
  longint source_transfers [STREAMS];
  realtime source_transfer_time [STREAMS];
  longint source_transfer_cycle [STREAMS];
  logic [47:0] config_backlog [$];
  int config_spacing;

  det_beat_t expected [$];
  int expected_seq [$];
  int drops_stream0 [int];
  int drops_others [int];
  bit abortable [int];
  longint first_cycle [int];
  longint trailer_cycle [int];
  longint cycle_limit [int];
  int next_seq;
  int open_seq;
  int open_streams_left;
  int trailers_seen;
  int occasions_withdrawn;
  longint beats_seen;
  real limit_scale;

  longint core_cycle;
  longint fft_cycle;
  realtime last_core_rise;
  realtime last_fft_rise;
  int error_count;
  bit finished;
  bit monitor_armed;
  int ready_percent;
  longint ready_low_until;
  bit stall_valid;
  det_beat_t stall_beat;
  longint offer_cycle;
  bit previous_valid;
  bit previous_transfer;
  longint abort_deadline;
  int fft_edges_in_reset;
  realtime core_fall_time;
  realtime fft_fall_time;
  int core_edges_in_reset;
  int fft_edges_after_release;
  logic [STREAMS-1:0] ready_after_release;
  longint input_stall_run [STREAMS];
  longint input_stall_longest [STREAMS];
  longint trace_from;
  int window_first_seq;
  int window_last_seq;
  longint window_cycles;
  logic [16:0] trailer_set_tag [int];
  bit unspecified [int];
  bit allow_unspecified;
  longint hold_after_beats;
  int occasion_beats [int];
  bit occasion_started [int];
  bit occasion_closed [int];
  int forgotten_below;
  int in_flight_peak;
  longint stream0_at_trailer [int];
  logic [15:0] recent_tags [$];
  bit stalls_on;
  bit aborted [int];
  string rate_case [int];
  longint commit_cycle [int];
  longint gap_least [int];
  longint gap_most [int];
  longint taken_by [int];
  longint take_most [int];
  bit trailer_either [int];
  longint trailer_transfers;
  longint last_data_cycle;

  // the verdict is printed once, and nothing follows it
  function automatic void verdict();
    if (finished) return;
    finished = 1;
    if (error_count > 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    error_count++;
    $display("BENCH ERROR %s cycle %0d time %0t: %s", test_name, core_cycle, $realtime, message);
    if (error_count >= 20) verdict();
  endfunction

  function automatic void fail_now(string message);
    fail(message);
    verdict();
  endfunction

  function automatic string beat_text(det_beat_t beat);
    string text;
    $sformat(text, "tuser %04x tlast %0d tdata %064x", beat.user, beat.last, beat.data);
    return text;
  endfunction

  function automatic string beat_difference(det_beat_t want, det_beat_t got);
    string text;
    if (want.user != got.user || want.last != got.last) begin
      $sformat(text, "expected antenna %0d bin %0d tlast %0d, got antenna %0d bin %0d tlast %0d",
               want.user[5:0], want.user[15:6], want.last, got.user[5:0], got.user[15:6], got.last);
      return text;
    end
    if (want.last) begin
      $sformat(text, "trailer expected dropped %0d and %0d, set %0d tag %04x, got dropped %0d and %0d, set %0d tag %04x",
               want.data[15:0], want.data[31:16], want.data[48], want.data[47:32], got.data[15:0], got.data[31:16],
               got.data[48], got.data[47:32]);
      return text;
    end
    text = "";
    for (int layer = 0; layer < LAYERS_MAX; layer++) begin
      if (want.data[32 * layer +: 32] != got.data[32 * layer +: 32]) begin
        string part;
        $sformat(part, " layer %0d expected %0d/%0d got %0d/%0d;", layer,
                 $signed(want.data[32 * layer +: 16]), $signed(want.data[32 * layer + 16 +: 16]),
                 $signed(got.data[32 * layer +: 16]), $signed(got.data[32 * layer + 16 +: 16]));
        text = {text, part};
      end
    end
    return text;
  endfunction

  // clocks
  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_fft_clock();
    #(fft_phase);
    forever begin
      #(FFT_HALF_PERIOD);
      fft_clk = ~fft_clk;
    end
  endtask

  // stream sources
  function automatic void note_transfer(int stream);
    source_beat_t beat = source_queue[stream].pop_front();
    source_transfers[stream]++;
    source_transfer_time[stream] = $realtime;
    source_transfer_cycle[stream] = core_cycle;
    if (beat.first && !first_cycle.exists(int'(beat.tag))) first_cycle[int'(beat.tag)] = core_cycle;
    if (!beat.user && beat.tag != 16'(NO_OCCASION)) count_sample(stream, int'(beat.tag));
  endfunction

  function automatic bit occasion_ended(int seq);
    return seq < forgotten_below || occasion_closed.exists(seq);
  endfunction

  // an occasion counts as in flight once START_MARGIN of its beats have entered every stream
  function automatic void count_sample(int stream, int seq);
    int key = STREAMS * seq + stream;
    occasion_beats[key] = (occasion_beats.exists(key) ? occasion_beats[key] : 0) + 1;
    if (occasion_beats[key] == FIFO_ENTRIES + 1 && !taken_by.exists(seq)) taken_by[seq] = core_cycle;
    if (occasion_beats[key] != START_MARGIN || occasion_ended(seq)) return;
    for (int other = 0; other < STREAMS; other++) begin
      int other_key = STREAMS * seq + other;
      if (!occasion_beats.exists(other_key) || occasion_beats[other_key] < START_MARGIN) return;
    end
    occasion_started[seq] = 1;
    if (occasion_started.num() > in_flight_peak) in_flight_peak = occasion_started.num();
    if (occasion_started.num() > 3) fail($sformatf("%0d occasions in flight", occasion_started.num()));
  endfunction

  function automatic void close_occasion(int seq);
    occasion_closed[seq] = 1;
    if (occasion_started.exists(seq)) occasion_started.delete(seq);
    stream0_at_trailer[seq] = source_transfers[0];
  endfunction

  always @(posedge fft_clk) begin
    fft_cycle++;
    last_fft_rise = $realtime;
    for (int stream = 0; stream < STREAMS; stream++) begin
      automatic bit offering;
      offering = fft_tvalid[stream];
      if (!fft_rst_n) begin
        offering = 0;
      end else if (offering && fft_tready[stream]) begin
        note_transfer(stream);
        offering = 0;
      end
      if (!offering && fft_rst_n && source_queue[stream].size() > 0 && $realtime >= source_resume[stream]
          && int'(source_queue[stream][0].gate) <= trailers_seen + occasions_withdrawn
          && $urandom_range(99) < source_rate[stream])
        offering = 1;
      fft_tvalid[stream] <= offering;
      if (offering) begin
        fft_tdata[stream] <= source_queue[stream][0].data;
        fft_tuser[stream] <= source_queue[stream][0].user;
        fft_tlast[stream] <= source_queue[stream][0].last;
      end
      if (fft_tvalid[stream] && !fft_tready[stream] && fft_rst_n && core_rst_n) begin
        input_stall_run[stream]++;
        if (input_stall_run[stream] > input_stall_longest[stream]) input_stall_longest[stream] = input_stall_run[stream];
      end else begin
        input_stall_run[stream] = 0;
      end
    end
  end

  // detector output
  function automatic void accept_output(det_beat_t beat);
    det_beat_t want;
    int seq;
    beats_seen++;
    if (expected.size() == 0) begin
      fail({"unexpected beat: ", beat_text(beat)});
      return;
    end
    seq = expected_seq[0];

    if (beat.last && beat.user[0]) begin
      if (!abortable.exists(seq)) begin
        fail($sformatf("abort trailer but occasion %0d was not hit by an FFT reset: %s", seq, beat_text(beat)));
        return;
      end
      want = trailer_beat(drops_stream0.exists(seq) ? drops_stream0[seq] : 0,
                          drops_others.exists(seq) ? drops_others[seq] : 0, 1, trailer_set_tag[seq]);
      if (beat != want)
        fail($sformatf("occasion %0d abort trailer: expected %s, got %s", seq, beat_text(want), beat_text(beat)));
      while (expected.size() > 0 && expected_seq[0] == seq) begin
        void'(expected.pop_front());
        void'(expected_seq.pop_front());
      end
      trailers_seen++;
      trailer_cycle[seq] = core_cycle;
      aborted[seq] = 1;
      close_occasion(seq);
      $display("occasion %0d aborted at cycle %0d, dropped %0d and %0d, set %0d tag %04x", seq, core_cycle,
               beat.data[15:0], beat.data[31:16], beat.data[48], beat.data[47:32]);
      return;
    end

    want = expected[0];
    if (want.last) want = trailer_beat(drops_stream0.exists(seq) ? drops_stream0[seq] : 0,
                                       drops_others.exists(seq) ? drops_others[seq] : 0, 0, trailer_set_tag[seq]);
    else if (unspecified.exists(seq)) want.data = beat.data;
    if (beat != want) begin
      fail($sformatf("occasion %0d beat %0d: %s (expected %s, got %s)", seq, beats_seen,
                     beat_difference(want, beat), beat_text(want), beat_text(beat)));
    end else if (abortable.exists(seq) && !beat.last && offer_cycle > abort_deadline) begin
      fail($sformatf("occasion %0d data beat first offered at cycle %0d, after the FFT reset's abort (cycle %0d)",
                     seq, offer_cycle, abort_deadline));
    end else if (abortable.exists(seq) && beat.last && !trailer_either.exists(seq)) begin
      fail($sformatf("occasion %0d ended without abort although an FFT reset hit it in flight", seq));
    end
    void'(expected.pop_front());
    void'(expected_seq.pop_front());
    if (!beat.last) last_data_cycle = core_cycle;
    if (beat.last) begin
      trailers_seen++;
      trailer_cycle[seq] = core_cycle;
      close_occasion(seq);
      $display("occasion %0d trailer at cycle %0d after %0d cycles, dropped %0d and %0d, set %0d tag %04x", seq,
               core_cycle, first_cycle.exists(seq) ? core_cycle - first_cycle[seq] : -1, beat.data[15:0],
               beat.data[31:16], beat.data[48], beat.data[47:32]);
      if (first_cycle.exists(seq) && cycle_limit.exists(seq) && core_cycle - first_cycle[seq] > cycle_limit[seq])
        fail($sformatf("occasion %0d took %0d cycles, more than %0d", seq, core_cycle - first_cycle[seq], cycle_limit[seq]));
    end
  endfunction

  always @(posedge core_clk) begin
    automatic det_beat_t beat;
    automatic bit transfer;
    beat = {det_tdata, det_tuser, det_tlast};
    transfer = det_tvalid && det_tready;
    core_cycle++;
    last_core_rise = $realtime;
    if (monitor_armed && core_rst_n) begin
      if (det_tvalid && (!previous_valid || previous_transfer)) offer_cycle = core_cycle;
      if (trace_from >= 0 && core_cycle >= trace_from && det_tvalid)
        $display("trace cycle %0d tready %0d %s", core_cycle, det_tready, beat_text(beat));
      if (stall_valid) begin
        if (!det_tvalid) fail("m_axis_det_tvalid fell before the stalled beat was transferred");
        else if (beat != stall_beat) fail({"stalled beat changed from ", beat_text(stall_beat), " to ", beat_text(beat)});
      end
      if (transfer && det_tlast) trailer_transfers++;
      if (transfer) accept_output(beat);
      stall_valid = det_tvalid && !det_tready;
      stall_beat = beat;
    end else begin
      stall_valid = 0;
    end
    previous_valid = det_tvalid;
    previous_transfer = transfer;
    chest_probe_pkg::window_open = first_cycle.exists(window_first_seq) && !trailer_cycle.exists(window_last_seq);
    if (core_cycle < ready_low_until || beats_seen >= hold_after_beats) det_tready <= 1'b0;
    else det_tready <= ($urandom_range(99) < ready_percent);
  end

  always @(negedge core_clk) begin
    if (chest_probe_pkg::window_open) window_cycles++;
  end

  // port rules around resets
  always @(posedge fft_clk) begin
    if (!fft_rst_n || !core_rst_n) begin
      fft_edges_in_reset++;
      fft_edges_after_release = 0;
      ready_after_release = '0;
    end else begin
      fft_edges_in_reset = 0;
      fft_edges_after_release++;
    end
  end

  always @(negedge fft_clk) begin
    if (fft_edges_in_reset >= 3 && fft_tready != '0)
      fail($sformatf("s_axis_fft tready %b at fft_clk edge %0d of a reset", fft_tready, fft_edges_in_reset));
    if (fft_edges_in_reset == 0 && fft_edges_after_release <= 16) begin
      ready_after_release |= fft_tready;
      if (fft_edges_after_release == 16 && ready_after_release != '1)
        fail($sformatf("s_axis_fft tready %b has not risen 16 fft_clk cycles after the reset", ready_after_release));
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) core_edges_in_reset++;
    else core_edges_in_reset = 0;
  end

  always @(negedge core_clk) begin
    if (core_edges_in_reset >= 3 && det_tvalid)
      fail($sformatf("m_axis_det_tvalid high at core_clk edge %0d of a core reset", core_edges_in_reset));
  end

  // stimulus construction
  function automatic void push_beat(int stream, logic [47:0] data, bit user, bit last, int gate, bit first, int tag);
    source_beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    beat.first = first;
    beat.gate = 16'(gate);
    beat.tag = 16'(tag);
    source_queue[stream].push_back(beat);
  endfunction

  function automatic void push_marker(int stream);
    push_beat(stream, {$urandom, $urandom}, 1, 1, 0, 0, 0);
  endfunction

  function automatic void push_markers();
    for (int stream = 0; stream < STREAMS; stream++) push_marker(stream);
  endfunction

  // a dropped beat is held back until every occasion before the one that counts it has ended
  function automatic void push_config(int stream, logic [7:0] opcode, logic [7:0] address, logic [31:0] data);
    logic [47:0] word = config_word(opcode, address, data);
    int gate = 0;
    if (model.config_beat(stream, word) == BEAT_DROPPED) begin
      int target = open_seq >= 0 ? open_seq : next_seq;
      if (stream == 0) drops_stream0[target] = (drops_stream0.exists(target) ? drops_stream0[target] : 0) + 1;
      else drops_others[target] = (drops_others.exists(target) ? drops_others[target] : 0) + 1;
      gate = target;
    end
    push_beat(stream, word, 1, 0, gate, 0, 0);
  endfunction

  function automatic void push_word(logic [47:0] word);
    push_config(0, word[47:40], word[39:32], word[31:0]);
  endfunction

  function automatic void queue_word(logic [7:0] opcode, logic [7:0] address, logic [31:0] data);
    config_backlog.push_back(config_word(opcode, address, data));
  endfunction

  function automatic void drain_backlog();
    while (config_backlog.size() > 0) push_word(config_backlog.pop_front());
  endfunction

  function automatic void queue_row(int row, logic [59:0] weights);
    queue_word(OP_COEF_LOW, 8'h00, {2'b00, weights[29:0]});
    queue_word(OP_COEF_HIGH, 8'(row), {2'b00, weights[59:30]});
  endfunction

  function automatic bit row_used(chest_set settings, int row);
    for (int layer = 0; layer < settings.layers(); layer++) begin
      for (int segment = 0; segment < 4; segment++) begin
        if (settings.segment_class(layer, segment) == row / 16) return 1;
      end
    end
    return 0;
  endfunction

  // every register, then the rows that the layers' classes can reach (or all rows)
  function automatic void queue_settings(chest_set settings, bit all_rows, bit with_rows);
    for (int address = 0; address < 64; address++) begin
      if (register_listed(8'(address))) queue_word(OP_REG_WRITE, 8'(address), settings.regs[address]);
    end
    if (with_rows) begin
      for (int row = 0; row < ROWS; row++) begin
        if (all_rows || row_used(settings, row)) queue_row(row, settings.coef[row]);
      end
    end
  endfunction

  function automatic void queue_commit();
    queue_word(OP_COMMIT, 8'h00, 32'h0);
  endfunction

  function automatic void bind_occasion(chest_occasion occasion);
    chest_set on;
    int seq;
    real cycles_per_bin;
    seq = next_seq;
    next_seq++;
    if (!model.committed && !allow_unspecified) fail("bench: an occasion starts before the first commit after a core reset");
    if (!model.committed) unspecified[seq] = 1;
    on = model.bind_occasion();
    occasion.compute(on);
    if (occasion.problem != "" && !unspecified.exists(seq)) fail({"bench: ", occasion.problem});
    trailer_set_tag[seq] = on.set_tag();
    occasion.trailer_number = seq;
    open_seq = seq;
    open_streams_left = STREAMS;
    foreach (occasion.beats[index]) begin
      expected.push_back(occasion.beats[index]);
      expected_seq.push_back(seq);
    end
    expected.push_back(trailer_beat(0, 0, 0, on.set_tag()));
    expected_seq.push_back(seq);
    cycles_per_bin = 1.5 * occasion.layers;
    if (cycles_per_bin < 8.0) cycles_per_bin = 8.0;
    if (limit_scale > 0.0)
      cycle_limit[seq] = longint'(limit_scale * (PASSES * occasion.bin_count * cycles_per_bin + PASSES * 200 + 2000));
    occasion.beats.delete();
  endfunction

  // sample beats first to stop - 1 of one stream, the backlog spread over stream 0
  function automatic void push_stream_samples(chest_occasion occasion, int stream, int first, int stop);
    int total = PASSES * occasion.subcarriers;
    for (int beat = first; beat < stop; beat++) begin
      int pass = beat / occasion.subcarriers;
      int subcarrier = beat % occasion.subcarriers;
      if (beat == 0 && stream == 0) bind_occasion(occasion);
      push_beat(stream, occasion.samples[occasion.sample_index(stream, pass, subcarrier)], 0, beat == total - 1, 0,
                beat == 0 && stream == 0, occasion.trailer_number);
      if (beat == total - 1) begin
        open_streams_left--;
        if (open_streams_left == 0) open_seq = -1;
      end
      if (stream == 0 && config_spacing > 0 && beat % config_spacing == config_spacing - 1 && config_backlog.size() > 0)
        push_word(config_backlog.pop_front());
    end
  endfunction

  function automatic void push_samples(chest_occasion occasion, int first, int stop);
    for (int beat = first; beat < stop; beat++) begin
      for (int stream = 0; stream < STREAMS; stream++) push_stream_samples(occasion, stream, beat, beat + 1);
    end
  endfunction

  function automatic void push_occasion(chest_occasion occasion);
    push_samples(occasion, 0, PASSES * occasion.subcarriers);
  endfunction

  function automatic chest_occasion new_occasion(int prb, int amplitude);
    chest_occasion occasion = new(prb);
    foreach (occasion.samples[index]) begin
      logic [47:0] beat;
      for (int part = 0; part < 4; part++) beat[12 * part +: 12] = 12'($urandom_range(0, 2 * amplitude - 1) - amplitude);
      occasion.samples[index] = beat;
    end
    return occasion;
  endfunction

  function automatic logic [59:0] random_row();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [59:0] virus_row(int row);
    logic [59:0] weights;
    for (int tap = 0; tap < TAPS; tap++) weights[10 * tap +: 10] = ((tap + row) % 2 == 0) ? 10'sd511 : -10'sd512;
    return weights;
  endfunction

  function automatic logic [31:0] segment(int first_bin, int class_number);
    return {12'd0, 4'(class_number), 6'd0, 10'(first_bin)};
  endfunction

  function automatic logic [23:0] random_port_map();
    int ports [8];
    logic [23:0] map;
    foreach (ports[index]) ports[index] = index;
    ports.shuffle();
    foreach (ports[index]) map[3 * index +: 3] = 3'(ports[index]);
    if ($urandom_range(0, 3) == 0) map = 24'($urandom);
    return map;
  endfunction

  // random classes from a pool of class_count, segments inside or beyond the band
  function automatic void random_classes(chest_set settings, int class_count);
    int bin_count = settings.bin_count();
    for (int layer = 0; layer < LAYERS_MAX; layer++) begin
      settings.regs[REG_CLASS_SEG + 4 * layer] = segment($urandom_range(0, 1023), $urandom_range(0, class_count - 1));
      for (int index = 1; index < 4; index++) begin
        int first_bin;
        case ($urandom_range(0, 5))
          0: first_bin = 1023;
          1: first_bin = bin_count + $urandom_range(0, 20);
          2: first_bin = 0;
          3: first_bin = bin_count - 1;
          default: first_bin = $urandom_range(0, bin_count - 1);
        endcase
        settings.regs[REG_CLASS_SEG + 4 * layer + index] = segment(first_bin, $urandom_range(0, class_count - 1));
      end
    end
  endfunction

  function automatic chest_set random_settings(int prb, int layers, bit zc, bit low_papr, int class_count);
    chest_set settings = new();
    settings.regs[REG_OCC] = {17'd0, 3'(layers - 1), 1'b0, low_papr, zc, 9'(prb)};
    settings.regs[REG_PORT_MAP] = {8'd0, random_port_map()};
    settings.regs[REG_REF_OFFSET] = $urandom_range(0, 4095);
    for (int index = 0; index < 4; index++) settings.regs[REG_CINIT + index] = $urandom;
    for (int symbol = 0; symbol < 2; symbol++) begin
      // q / N_ZC for a prime N_ZC, and a cyclic shift
      settings.regs[REG_ZC_QSTEP + symbol] = 32'((64'($urandom_range(1, 138)) << 32) / 139);
      settings.regs[REG_ZC_ASTEP + symbol] = $urandom;
    end
    random_classes(settings, class_count);
    settings.regs[REG_CFG_TAG] = $urandom;
    foreach (settings.coef[row]) begin
      settings.coef[row] = random_row();
      settings.coef_known[row] = 1;
    end
    return settings;
  endfunction

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_done(longint timeout_cycles, string what);
    longint start = core_cycle;
    forever begin
      bit sources_empty = 1;
      @(posedge core_clk);
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (source_queue[stream].size() > 0) sources_empty = 0;
      end
      if (sources_empty && expected.size() == 0) break;
      if (core_cycle - start > timeout_cycles) begin
        fail_now($sformatf("%s: not done after %0d cycles, %0d beats still expected", what, timeout_cycles, expected.size()));
      end
    end
  endtask

  task automatic wait_trailers(int count, longint timeout_cycles, string what);
    longint start = core_cycle;
    while (trailers_seen < count) begin
      @(posedge core_clk);
      if (core_cycle - start > timeout_cycles) begin
        fail_now($sformatf("%s: trailer %0d not seen after %0d cycles", what, count, timeout_cycles));
      end
    end
  endtask

  task automatic wait_output_beats(longint count, longint timeout_cycles, string what);
    longint start = core_cycle;
    while (beats_seen < count) begin
      @(posedge core_clk);
      if (core_cycle - start > timeout_cycles) begin
        fail_now($sformatf("%s: output beat %0d not seen after %0d cycles", what, count, timeout_cycles));
      end
    end
  endtask

  // until a source has this many beats or fewer left
  task automatic wait_sources(int stream, int left, longint timeout_cycles, string what);
    longint start = core_cycle;
    while (source_queue[stream].size() > left) begin
      @(posedge core_clk);
      if (core_cycle - start > timeout_cycles) fail_now($sformatf("%s: stream %0d still holds %0d beats after %0d cycles",
                                                                  what, stream, source_queue[stream].size(), timeout_cycles));
    end
  endtask

  // resets
  function automatic bit near(realtime a, realtime b);
    return (a - b < 0.02) && (b - a < 0.02);
  endfunction

  // keep a reset edge clear of both clocks' rising edges
  task automatic clear_of_edges();
    forever begin
      realtime now = $realtime;
      if (near(now, last_fft_rise) || near(now, last_fft_rise + FFT_PERIOD) || near(now, last_core_rise)
          || near(now, last_core_rise + core_period)) #0.025;
      else break;
    end
  endtask

  task automatic set_resets(bit core_level, bit fft_level);
    clear_of_edges();
    if (core_rst_n && !core_level) core_fall_time = $realtime;
    if (fft_rst_n && !fft_level) fft_fall_time = $realtime;
    core_rst_n = core_level;
    fft_rst_n = fft_level;
  endtask

  task automatic wait_until(realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  // each asserted reset is released at exactly the minimum length, the earlier first
  task automatic release_at_minimum();
    realtime core_release = core_fall_time + RESET_MIN_NS;
    realtime fft_release = fft_fall_time + RESET_MIN_NS;
    if (!core_rst_n && !fft_rst_n) begin
      if (core_release <= fft_release) begin
        wait_until(core_release);
        set_resets(1, 0);
        wait_until(fft_release);
      end else begin
        wait_until(fft_release);
        set_resets(0, 1);
        wait_until(core_release);
      end
    end else if (!core_rst_n) begin
      wait_until(core_release);
    end else begin
      wait_until(fft_release);
    end
    set_resets(1, 1);
  endtask

  // sample beats left in a source after a reset are sent before its marker
  function automatic void restart_sources(int leftover_max, bit keep_offered, bit skew);
    for (int stream = 0; stream < STREAMS; stream++) begin
      source_beat_t kept [$];
      int count = $urandom_range(0, leftover_max);
      if (keep_offered && fft_tvalid[stream] && count == 0) count = 1;
      foreach (source_queue[stream][index]) begin
        if (source_queue[stream][index].user && !source_queue[stream][index].last)
          fail("bench: a configuration beat was still queued at a reset");
      end
      for (int index = 0; index < count && index < source_queue[stream].size(); index++) begin
        source_beat_t beat = source_queue[stream][index];
        beat.gate = '0;
        beat.first = 1'b0;
        kept.push_back(beat);
      end
      source_queue[stream] = kept;
      push_marker(stream);
      source_resume[stream] = $realtime;
      if (skew && stream != 0) source_resume[stream] = $realtime + $urandom_range(0, 60000) / 1000.0;
    end
  endfunction

  // the core's view after a core reset: sets at reset values, nothing in flight
  task automatic forget_after_core_reset();
    repeat (4) @(posedge fft_clk);
    repeat (4) @(posedge core_clk);
    model.core_reset();
    expected.delete();
    expected_seq.delete();
    trailers_seen = next_seq;
    occasions_withdrawn = 0;
    forgotten_below = next_seq;
    occasion_started.delete();
    open_seq = -1;
    if (config_backlog.size() > 0) fail("bench: configuration backlog at a core reset");
  endtask

  // every occasion queued is in flight and ends with an abort trailer, but a normal trailer that is
  // already on offer stays there until it is transferred, so its occasion ends normally
  function automatic void mark_abort();
    bit trailer_offered;
    if (expected.size() == 0) begin
      fail("bench: FFT reset with no occasion in flight");
      return;
    end
    trailer_offered = det_tvalid && det_tlast && expected[0].last;
    foreach (expected_seq[index]) begin
      if (!trailer_offered || expected_seq[index] != expected_seq[0]) abortable[expected_seq[index]] = 1;
    end
    abort_deadline = core_cycle + 24;
  endfunction

  task automatic power_on();
    core_rst_n = 0;
    fft_rst_n = 0;
    repeat (30) @(posedge fft_clk);
    repeat (2) @(posedge core_clk);
    monitor_armed = 1;
    push_markers();
    set_resets(1, 1);
  endtask

  task automatic finish_test();
    wait_done(200000, "end of test");
    wait_cycles(300);
    if (expected.size() != 0) fail("beats still expected at the end");
    verdict();
  endtask

  function automatic void report_cycles(string name, int first_seq, int last_seq, longint limit);
    longint cycles;
    if (!first_cycle.exists(first_seq) || !trailer_cycle.exists(last_seq)) begin
      fail({"no figure for ", name});
      return;
    end
    cycles = trailer_cycle[last_seq] - first_cycle[first_seq];
    $display("FIGURE %s %0d", name, cycles);
    if (limit > 0 && cycles > limit) fail($sformatf("%s %0d above %0d", name, cycles, limit));
  endfunction

  // share of the window's cycles in which each SRAM is enabled, counted by the probes that the
  // activity build binds into the macros
  function automatic void report_access();
    string names [12] = '{"ref_mem0", "ref_mem1", "coef_mem0", "coef_mem1", "est_mem0", "est_mem1", "est_mem2",
                          "est_mem3", "est_mem4", "est_mem5", "est_mem6", "est_mem7"};
    if (window_cycles == 0) begin
      fail("no cycles in the power window");
      return;
    end
    foreach (names[index]) begin
      longint accesses;
      longint writes;
      if (!chest_probe_pkg::accesses.exists(names[index])) begin
        fail({"no probe on ", names[index]});
        continue;
      end
      accesses = chest_probe_pkg::accesses[names[index]];
      writes = chest_probe_pkg::writes[names[index]];
      $display("%s: %0d accesses, %0d of them writes, in %0d cycles", names[index], accesses, writes, window_cycles);
      $display("FIGURE virus_access_%s_pct %.1f", names[index], 100.0 * accesses / window_cycles);
    end
  endfunction

  // The first sample beat goes delay core_clk cycles after the commit's transfer on stream 0, on every
  // stream at once, so that the occasion's reference is still being generated when it arrives.
  task automatic push_after_commit(chest_occasion occasion, int first, int stop, int delay, string name);
    longint commit;
    wait_sources(0, 0, 20000, {"commit before ", name});
    commit = source_transfer_cycle[0];
    if (!model.pending) fail({"bench: no set pending before ", name});
    // the source offers on the next fft_clk edge, and the beat is transferred on the one after
    while (core_cycle < commit + delay - 2) @(posedge core_clk);
    push_samples(occasion, first, stop);
    commit_cycle[occasion.trailer_number] = commit;
    gap_least[occasion.trailer_number] = delay - 1;
    gap_most[occasion.trailer_number] = delay + 1;
    rate_case[occasion.trailer_number] = name;
  endtask

  // The first sample beat is queued on stream 0 right behind the COMMIT, so with stream 0 ready it is
  // transferred at the fft_clk edge after the COMMIT's, one or two core_clk cycles later.
  task automatic push_behind_commit(chest_occasion occasion, int first, int stop, string name);
    longint commit_index = source_transfers[0] + source_queue[0].size();
    longint start = core_cycle;
    longint commit_edge;
    int seq;
    if (!model.pending) fail({"bench: no set pending before ", name});
    if (source_queue[0].size() == 0 || !source_queue[0][$].user || source_queue[0][$].data[47:40] != OP_COMMIT)
      fail_now({"bench: stream 0 does not end with the COMMIT before ", name});
    push_samples(occasion, first, stop);
    seq = occasion.trailer_number;
    while (source_transfers[0] < commit_index) begin
      @(negedge fft_clk);
      if (core_cycle - start > 20000) fail_now({"bench: commit before ", name, " not transferred"});
    end
    commit_cycle[seq] = source_transfer_cycle[0];
    commit_edge = fft_cycle;
    while (source_transfers[0] == commit_index) begin
      @(negedge fft_clk);
      if (core_cycle - start > 20000) fail_now({"bench: first sample beat of ", name, " not transferred"});
    end
    $display("%s: first sample beat %0d fft_clk cycles after the COMMIT", name, fft_cycle - commit_edge);
    if (fft_cycle - commit_edge != 1)
      fail($sformatf("bench: %s started %0d fft_clk cycles after the COMMIT, not 1", name, fft_cycle - commit_edge));
    gap_least[seq] = longint'($floor(FFT_PERIOD / core_period));
    gap_most[seq] = longint'($ceil(FFT_PERIOD / core_period));
    // about 45 cycles for the skip and the first words, and no wait for any other reference
    take_most[seq] = 100;
    rate_case[seq] = name;
  endtask

  // 273 PRBs, eight layers, and Zadoff-Chu steps that use every reference index
  function automatic chest_set rate_settings(bit zc, bit low_papr);
    chest_set settings = random_settings(273, 8, zc, low_papr, 16);
    // q / 1637, the largest prime below the band's 1638 reference indices
    for (int symbol = 0; symbol < 2; symbol++)
      settings.regs[REG_ZC_QSTEP + symbol] = 32'((64'($urandom_range(1, 1636)) << 32) / 1637);
    return settings;
  endfunction

  // Every 273-PRB eight-layer occasion of the run must end within 80,000 cycles of its first sample beat
  // on stream 0, and the figure is the slowest of them.
  function automatic void report_rate();
    longint slowest = -1;
    foreach (rate_case[seq]) begin
      longint cycles;
      if (!first_cycle.exists(seq) || !trailer_cycle.exists(seq) || aborted.exists(seq)) begin
        fail($sformatf("%s: occasion %0d did not run to a normal trailer", rate_case[seq], seq));
        continue;
      end
      cycles = trailer_cycle[seq] - first_cycle[seq];
      if (commit_cycle.exists(seq)) begin
        longint gap = first_cycle[seq] - commit_cycle[seq];
        $display("%s: first sample beat %0d cycles after the COMMIT", rate_case[seq], gap);
        if (gap < gap_least[seq] || gap > gap_most[seq])
          fail($sformatf("bench: %s started %0d cycles after the COMMIT, not %0d to %0d", rate_case[seq], gap,
                         gap_least[seq], gap_most[seq]));
        if (!taken_by.exists(seq)) begin
          fail($sformatf("bench: %s, no ninth sample beat seen", rate_case[seq]));
        end else begin
          longint take = taken_by[seq] - commit_cycle[seq];
          $display("%s: first sample beat taken within %0d cycles of the COMMIT, by the ninth beat's transfer",
                   rate_case[seq], take);
          if (take_most.exists(seq) && take > take_most[seq])
            fail($sformatf("%s: first sample beat taken %0d cycles after the COMMIT, more than %0d", rate_case[seq], take,
                           take_most[seq]));
        end
      end
      $display("%s: occasion %0d took %0d cycles", rate_case[seq], seq, cycles);
      if (cycles > 80000)
        fail($sformatf("%s: occasion %0d took %0d cycles, more than 80000", rate_case[seq], seq, cycles));
      if (cycles > slowest) slowest = cycles;
    end
    if (slowest < 0) fail("no figure for occasion_cycles");
    else $display("FIGURE occasion_cycles %0d", slowest);
  endfunction

  // A 273-PRB LOW_PAPR Gold occasion right behind its COMMIT is aborted by a minimum FFT reset 12 cycles
  // after its ninth sample beat enters, and so soon after the core has taken its first, while its
  // reference is still being written. The reset is left asserted, with the sources cleared and restart
  // markers queued.
  task automatic abort_unfinished_gold(chest_set settings, string label, output int seq);
    chest_occasion occasion = new_occasion(273, 2048);
    longint start = core_cycle;
    if (settings.regs[REG_OCC][10:0] != 11'h511)
      fail($sformatf("bench: %s, the occasion to abort has OCC %08x", label, settings.regs[REG_OCC]));
    queue_settings(settings, 0, 1);
    queue_commit();
    drain_backlog();
    push_samples(occasion, 0, 64);
    seq = occasion.trailer_number;
    while (!taken_by.exists(seq)) begin
      @(posedge core_clk);
      if (core_cycle - start > 20000)
        fail_now($sformatf("bench: %s, the first sample beat of occasion %0d was not taken", label, seq));
    end
    wait_cycles(12);
    $display("%s: FFT reset %0d cycles after occasion %0d's first sample beat entered and %0d after its ninth", label,
             core_cycle - first_cycle[seq], seq, core_cycle - taken_by[seq]);
    set_resets(1, 0);
    mark_abort();
    repeat (4) @(posedge fft_clk);
    restart_sources(0, 0, 0);
    open_seq = -1;
  endtask

  // Rate case D: Gold with LOW_PAPR and the given REF_OFFSET after a core reset, 50 cycles after its
  // COMMIT or right behind it, and the next set with every register and all 256 rows in one burst after
  // the 1,000th sample beat, used by a 4-PRB occasion. In rate case E an aborted Gold occasion on the
  // other set and an idle input come first.
  task automatic rate_case_d(bit behind, int offset, bit after_abort, string name, string label);
    chest_set gold_set = rate_settings(0, 1);
    chest_set next_set = random_settings(4, 8, 0, 0, 16);
    chest_occasion gold = new_occasion(273, 2048);
    chest_occasion after_gold = new_occasion(4, 2048);
    longint commit_index;
    longint commit_transfer;
    longint start;
    int burst;
    int seq;
    int aborted_seq;

    set_resets(0, 1);
    forget_after_core_reset();
    restart_sources(0, 0, 0);
    #(RESET_MIN_NS);
    set_resets(1, 1);
    if (after_abort) begin
      abort_unfinished_gold(rate_settings(0, 1), label, aborted_seq);
      release_at_minimum();
      // idle for longer than a whole reference takes
      wait_cycles(300);
    end
    gold_set.regs[REG_REF_OFFSET] = 32'(offset);
    if (gold_set.regs[REG_OCC] != 32'h7511)
      fail($sformatf("bench: %s has OCC %08x, not 00007511", label, gold_set.regs[REG_OCC]));

    // After the abort only the registers are written, so that just 45 beats come between the idle input
    // and the occasion. Its rows are those that the case before left in the bank of set 0.
    queue_settings(gold_set, 0, !after_abort);
    queue_commit();
    drain_backlog();
    if (behind) push_behind_commit(gold, 0, 1000, name);
    else push_after_commit(gold, 0, 1000, 50, name);
    seq = gold.trailer_number;

    // the 44 registers in address order, 256 rows and COMMIT
    queue_settings(next_set, 1, 1);
    queue_commit();
    burst = config_backlog.size();
    if (burst != 557) fail($sformatf("bench: %s, the next set has %0d beats, not 557", label, burst));
    drain_backlog();
    commit_index = source_transfers[0] + source_queue[0].size();
    push_samples(gold, 1000, PASSES * gold.subcarriers);
    if (!model.pending || drops_stream0.exists(seq))
      fail($sformatf("bench: %s, the next set was not written and committed during the occasion", label));
    push_occasion(after_gold);

    start = core_cycle;
    while (source_transfers[0] < commit_index) begin
      @(negedge fft_clk);
      if (core_cycle - start > 200000) fail_now($sformatf("bench: %s, the next set's COMMIT not transferred", label));
    end
    commit_transfer = source_transfer_cycle[0];
    wait_done(200000, name);
    if (stream0_at_trailer[seq] < commit_index || !trailer_cycle.exists(seq) || trailer_cycle[seq] <= commit_transfer)
      fail($sformatf("bench: %s, the next set's COMMIT came after the occasion's trailer", label));
    $display("%s: next set of %0d beats in one burst after the 1,000th sample beat, COMMIT transferred %0d cycles after the first sample beat and %0d before the trailer",
             label, burst, commit_transfer - first_cycle[seq], trailer_cycle[seq] - commit_transfer);
    if (after_abort && !aborted.exists(aborted_seq))
      fail($sformatf("bench: %s, occasion %0d was not aborted", label, aborted_seq));
  endtask

  // the rate cases and run 1 with review case R1: two back-to-back 273-PRB eight-layer Zadoff-Chu
  // occasions; 273 PRBs and eight layers of Gold, then 64 PRBs and four layers, then 5 PRBs, then 273 PRBs
  // of Zadoff-Chu; after a core reset, 273 PRBs and eight layers of Gold with the next set written during it
  task automatic test_full();
    chest_set zc_first = rate_settings(1, 0);
    chest_set zc_second = rate_settings(1, 0);
    chest_set first_set = random_settings(273, 8, 0, 0, 16);
    chest_set second_set = random_settings(64, 4, 0, 0, 6);
    chest_set third_set = random_settings(5, 3, 0, 1, 4);
    chest_set fourth_set = random_settings(273, 5, 1, 0, 16);
    chest_set gold_far = rate_settings(0, 1);
    chest_set behind_gold;
    chest_occasion zc_alone = new_occasion(273, 2048);
    chest_occasion zc_behind = new_occasion(273, 2048);
    chest_occasion first;
    chest_occasion second;
    chest_occasion third;
    chest_occasion fourth;
    chest_occasion gold;
    chest_occasion after_gold;
    chest_set zc_cut_set = rate_settings(1, 0);
    chest_set gold_restart_set = random_settings(273, 8, 0, 1, 2);
    chest_occasion zc_cut;
    chest_occasion gold_restart;
    longint commit_transfer;
    int classes;
    int set_beats;
    longint commit_index;

    // rate case A: Zadoff-Chu 50 cycles after its commit, and a second one right behind it
    power_on();
    config_spacing = 3;
    queue_settings(zc_first, 0, 1);
    queue_commit();
    drain_backlog();
    push_after_commit(zc_alone, 0, zc_alone.subcarriers, 50, "rate case A, Zadoff-Chu after its commit");
    queue_settings(zc_second, 0, 1);
    queue_commit();
    push_samples(zc_alone, zc_alone.subcarriers, PASSES * zc_alone.subcarriers);
    drain_backlog();
    if (!model.pending) fail("bench: the second Zadoff-Chu set is not pending at its occasion");
    push_occasion(zc_behind);
    rate_case[zc_behind.trailer_number] = "Zadoff-Chu right behind Zadoff-Chu";
    wait_done(200000, "Zadoff-Chu occasions");
    if (!first_cycle.exists(zc_behind.trailer_number) || !trailer_cycle.exists(zc_alone.trailer_number)
        || first_cycle[zc_behind.trailer_number] >= trailer_cycle[zc_alone.trailer_number])
      fail("bench: the second Zadoff-Chu occasion started after the first one's trailer");
    zc_alone = null;
    zc_behind = null;

    first = new_occasion(273, 2048);
    second = new_occasion(64, 2048);
    third = new_occasion(5, 1024);
    fourth = new_occasion(273, 2048);
    for (int symbol = 0; symbol < 2; symbol++)
      fourth_set.regs[REG_ZC_QSTEP + symbol] = 32'((64'($urandom_range(1, 1636)) << 32) / 1637);
    queue_settings(first_set, 1, 1);
    queue_commit();
    drain_backlog();
    push_samples(first, 0, first.subcarriers);
    rate_case[first.trailer_number] = "Gold behind its full set of all 256 rows";
    queue_settings(second_set, 0, 1);
    queue_commit();
    push_samples(first, first.subcarriers, PASSES * first.subcarriers);
    drain_backlog();
    push_samples(second, 0, 4);
    queue_settings(third_set, 0, 1);
    queue_commit();
    push_samples(second, 4, PASSES * second.subcarriers);
    drain_backlog();
    push_samples(third, 0, 4);
    queue_settings(fourth_set, 0, 1);
    queue_commit();
    push_samples(third, 4, PASSES * third.subcarriers);
    drain_backlog();
    push_occasion(fourth);
    wait_done(250000, "occasions");
    first = null;
    fourth = null;

    // rate case B: Gold with LOW_PAPR and REF_OFFSET 4095 after a core reset, 50 cycles after its commit,
    // and the next occasion's full set in one burst after the 1,000th sample beat
    set_resets(0, 1);
    forget_after_core_reset();
    restart_sources(0, 0, 0);
    #(RESET_MIN_NS);
    set_resets(1, 1);
    gold_far.regs[REG_REF_OFFSET] = 32'hFFF;
    gold = new_occasion(273, 2048);
    queue_settings(gold_far, 0, 1);
    queue_commit();
    drain_backlog();
    push_after_commit(gold, 0, 1000, 50, "rate case B, Gold with LOW_PAPR and REF_OFFSET 4095");

    // the next set's classes are exactly 6 or 7, which gives 237 or 269 beats
    classes = $urandom_range(6, 7);
    behind_gold = random_settings(4, 8, 0, 0, classes);
    for (int layer = 0; layer < LAYERS_MAX; layer++)
      behind_gold.regs[REG_CLASS_SEG + 4 * layer] = segment($urandom_range(0, 1023), layer % classes);
    queue_settings(behind_gold, 0, 1);
    queue_commit();
    set_beats = config_backlog.size();
    if (set_beats < 210 || set_beats > 300)
      fail($sformatf("bench: the next set has %0d beats, not 210 to 300", set_beats));
    drain_backlog();
    commit_index = source_transfers[0] + source_queue[0].size();
    push_samples(gold, 1000, PASSES * gold.subcarriers);
    if (!model.pending || drops_stream0.exists(gold.trailer_number))
      fail("bench: the next set was not written and committed during the Gold rate case");
    after_gold = new_occasion(4, 2048);
    push_occasion(after_gold);
    wait_done(200000, "Gold rate case");
    if (stream0_at_trailer[gold.trailer_number] < commit_index)
      fail("bench: the next set's COMMIT came after the Gold rate case's trailer");
    $display("rate case B: next set of %0d beats written after the 1,000th sample beat", set_beats);
    gold = null;

    // rate case C: a Zadoff-Chu occasion takes the next Gold set's COMMIT early and is then aborted by a
    // minimum-length FFT reset, so its unfinished reference must not hold back the Gold reference
    zc_cut = new_occasion(273, 2048);
    gold_restart = new_occasion(273, 2048);
    gold_restart_set.regs[REG_REF_OFFSET] = 32'hFFF;
    if (gold_restart_set.regs[REG_OCC] != 32'h7511)
      fail($sformatf("bench: rate case C has OCC %08x, not 00007511", gold_restart_set.regs[REG_OCC]));
    queue_settings(zc_cut_set, 0, 1);
    queue_commit();
    drain_backlog();
    push_samples(zc_cut, 0, 32);
    queue_settings(gold_restart_set, 0, 1);
    queue_commit();
    set_beats = config_backlog.size();
    drain_backlog();
    commit_index = source_transfers[0] + source_queue[0].size();
    push_samples(zc_cut, 32, 600);
    if (!model.pending) fail("bench: the Gold set is not pending during the Zadoff-Chu occasion of rate case C");
    wait_sources(0, source_transfers[0] + source_queue[0].size() - commit_index, 20000, "rate case C, Gold set's COMMIT");
    commit_transfer = source_transfer_cycle[0];
    if (source_transfers[0] != commit_index || !first_cycle.exists(zc_cut.trailer_number))
      fail_now("bench: rate case C, the COMMIT's transfer was not seen");
    wait_cycles(40);
    $display("rate case C: Gold set of %0d beats, COMMIT transferred %0d cycles after the Zadoff-Chu occasion's first sample beat",
             set_beats, commit_transfer - first_cycle[zc_cut.trailer_number]);
    if (commit_transfer - first_cycle[zc_cut.trailer_number] > 400)
      fail("bench: rate case C, the COMMIT came more than 400 cycles into the Zadoff-Chu occasion");
    if (trailers_seen > zc_cut.trailer_number) fail("bench: rate case C, the Zadoff-Chu occasion ended before the FFT reset");
    set_resets(1, 0);
    mark_abort();
    repeat (4) @(posedge fft_clk);
    restart_sources(0, 0, 0);
    open_seq = -1;
    push_occasion(gold_restart);
    rate_case[gold_restart.trailer_number] = "rate case C, Gold after an aborted Zadoff-Chu occasion";
    release_at_minimum();
    wait_done(200000, "rate case C");
    if (!aborted.exists(zc_cut.trailer_number)) fail("bench: rate case C, the Zadoff-Chu occasion was not aborted");

    rate_case_d(0, 4095, 0, "rate case D1, Gold 50 cycles after its COMMIT", "rate case D1");
    rate_case_d(1, 4095, 0, "rate case D2, Gold right behind its COMMIT", "rate case D2");
    rate_case_d(1, 3807, 0, "rate case D3, Gold with REF_OFFSET 3807 right behind its COMMIT", "rate case D3");
    rate_case_d(1, 4095, 1, "rate case E, Gold right behind its COMMIT after an aborted Gold occasion",
                "rate case E");
    report_rate();
    finish_test();
  endtask

  // every row again and again, each COEF_LOW followed by all rows that share its low half, so that
  // nearly every beat writes the bank
  function automatic void queue_rewrites(chest_set settings, int count);
    logic [29:0] lows [2] = '{settings.coef[0][29:0], settings.coef[1][29:0]};
    while (count > 0) begin
      foreach (lows[half]) begin
        if (count == 0) break;
        queue_word(OP_COEF_LOW, 8'h00, {2'b00, lows[half]});
        count--;
        for (int row = 0; row < ROWS && count > 0; row++) begin
          if (settings.coef[row][29:0] == lows[half]) begin
            queue_word(OP_COEF_HIGH, 8'(row), {2'b00, settings.coef[row][59:30]});
            count--;
          end
        end
      end
    end
  endfunction

  // The first 24 sample beats of a pass go without configuration, because the window fill takes
  // them as fast as the streams deliver. After that every sample beat but each fiftieth is followed
  // by one, and with none left out stream 0 falls behind the lanes.
  function automatic bit config_slot(chest_occasion occasion, int beat);
    return beat % occasion.subcarriers >= 24 && beat % 50 != 49;
  endfunction

  function automatic int config_slots(chest_occasion occasion, int first, int stop);
    int slots = 0;
    for (int beat = first; beat < stop; beat++) slots += config_slot(occasion, beat);
    return slots;
  endfunction

  function automatic void push_mixed(chest_occasion occasion, int first, int stop);
    for (int beat = first; beat < stop; beat++) begin
      push_samples(occasion, beat, beat + 1);
      if (config_slot(occasion, beat) && config_backlog.size() > 0) push_word(config_backlog.pop_front());
    end
  endfunction

  // the power virus: two 64-PRB eight-layer occasions, the shadow set written throughout
  task automatic test_virus();
    chest_set sets [3];
    chest_occasion first = new_occasion(64, 2048);
    chest_occasion second = new_occasion(64, 2048);
    int beats = PASSES * first.subcarriers;
    int registers = 0;
    for (int address = 0; address < 64; address++) registers += register_listed(8'(address));
    for (int index = 0; index < 3; index++) begin
      sets[index] = random_settings(64, 8, 0, 0, 16);
      foreach (sets[index].coef[row]) sets[index].coef[row] = virus_row(row + index);
    end
    power_on();
    queue_settings(sets[0], 1, 1);
    queue_commit();
    drain_backlog();

    // set 1 is committed 160 sample beats before the end, so that its reference is ready when the
    // second occasion starts and no write comes while it is pending
    queue_settings(sets[1], 0, 0);
    queue_rewrites(sets[1], config_slots(first, 0, beats - 160) - registers - 1);
    queue_commit();
    push_mixed(first, 0, beats);
    drain_backlog();

    // set 0 stays in use until the first occasion's last task, and a write to it before then holds
    // stream 0, so set 2 starts 64 sample beats into the second occasion
    push_samples(second, 0, 64);
    queue_settings(sets[2], 0, 0);
    queue_rewrites(sets[2], config_slots(second, 64, beats) - registers);
    push_mixed(second, 64, beats);
    drain_backlog();
    window_first_seq = first.trailer_number;
    window_last_seq = second.trailer_number;
    wait_done(60000, "virus");
    report_cycles("virus_cycles", first.trailer_number, second.trailer_number, 40000);

    // the window for power: first sample beat to last trailer
    $display("FIGURE virus_start_ns %0d", longint'(first_cycle[first.trailer_number] * core_period));
    $display("FIGURE virus_end_ns %0d", longint'(trailer_cycle[second.trailer_number] * core_period));
    if ($test$plusargs("access")) report_access();
    finish_test();
  endtask

  // review case R2: lone small allocations, B = 3, 6, 12, 15 and 18
  task automatic test_small();
    int sizes [6] = '{1, 2, 4, 5, 6, 1};
    int layer_counts [6] = '{8, 8, 7, 8, 6, 1};
    power_on();
    limit_scale = 1.0;
    foreach (sizes[index]) begin
      chest_set settings = random_settings(sizes[index], layer_counts[index], 0, index % 2, 3);
      chest_occasion occasion = new_occasion(sizes[index], 2048);
      queue_settings(settings, 0, 1);
      queue_commit();
      drain_backlog();
      push_occasion(occasion);
      wait_trailers(occasion.trailer_number + 1, 20000, $sformatf("%0d PRBs", sizes[index]));
      $display("occasion of %0d PRBs: %0d cycles", sizes[index],
               trailer_cycle[occasion.trailer_number] - first_cycle[occasion.trailer_number]);
    end
    finish_test();
  endtask

  // Zadoff-Chu, Gold right after it, the low-PAPR initialisation and class changes at given bins
  task automatic test_reference();
    chest_set zc_first = random_settings(12, 8, 1, 0, 4);
    chest_set zc_second = random_settings(7, 6, 1, 0, 4);
    chest_set gold_low_papr = random_settings(10, 8, 0, 1, 16);
    chest_set gold_small = random_settings(5, 8, 0, 0, 16);
    chest_set zc_last = random_settings(2, 2, 1, 0, 2);
    chest_set zc_boundary;
    chest_occasion occasions [8];
    occasions[0] = new_occasion(12, 2048);
    occasions[1] = new_occasion(7, 2048);
    occasions[2] = new_occasion(10, 2048);
    occasions[3] = new_occasion(5, 2048);
    occasions[4] = new_occasion(2, 2048);
    occasions[5] = new_occasion(2, 2048);
    occasions[6] = new_occasion(5, 2048);
    zc_second.regs[REG_OCC][10] = 1'b1;

    // class changes at given bins, B = 30
    gold_low_papr.regs[REG_CLASS_SEG + 0] = segment(0, 3);
    gold_low_papr.regs[REG_CLASS_SEG + 1] = segment(10, 7);
    gold_low_papr.regs[REG_CLASS_SEG + 2] = segment(1023, 1);
    gold_low_papr.regs[REG_CLASS_SEG + 3] = segment(23, 12);
    gold_low_papr.regs[REG_CLASS_SEG + 4] = segment(5, 9);
    gold_low_papr.regs[REG_CLASS_SEG + 5] = segment(1, 2);
    gold_low_papr.regs[REG_CLASS_SEG + 6] = segment(7, 4);
    gold_low_papr.regs[REG_CLASS_SEG + 7] = segment(30, 5);
    gold_low_papr.regs[REG_CLASS_SEG + 12] = segment(0, 14);
    gold_low_papr.regs[REG_CLASS_SEG + 13] = segment(29, 15);
    gold_low_papr.regs[REG_CLASS_SEG + 14] = segment(1023, 0);
    gold_low_papr.regs[REG_CLASS_SEG + 15] = segment(1023, 0);
    gold_low_papr.regs[REG_CLASS_SEG + 28] = segment(0, 6);
    gold_low_papr.regs[REG_CLASS_SEG + 29] = segment(22, 8);
    gold_low_papr.regs[REG_CLASS_SEG + 30] = segment(21, 10);
    gold_low_papr.regs[REG_CLASS_SEG + 31] = segment(1023, 11);

    // B = 15, positions by bin index
    gold_small.regs[REG_CLASS_SEG + 0] = segment(0, 1);
    gold_small.regs[REG_CLASS_SEG + 1] = segment(7, 2);
    gold_small.regs[REG_CLASS_SEG + 2] = segment(8, 3);
    gold_small.regs[REG_CLASS_SEG + 3] = segment(14, 4);
    gold_small.regs[REG_CLASS_SEG + 20] = segment(0, 13);
    gold_small.regs[REG_CLASS_SEG + 21] = segment(1, 11);
    gold_small.regs[REG_CLASS_SEG + 22] = segment(15, 9);
    gold_small.regs[REG_CLASS_SEG + 23] = segment(1023, 9);

    power_on();
    limit_scale = 1.5;
    ready_percent = 80;
    queue_settings(zc_first, 0, 1);
    queue_commit();
    drain_backlog();
    config_spacing = 3;
    push_samples(occasions[0], 0, occasions[0].subcarriers);
    queue_settings(zc_second, 0, 1);
    queue_commit();
    push_samples(occasions[0], occasions[0].subcarriers, PASSES * occasions[0].subcarriers);
    drain_backlog();
    push_samples(occasions[1], 0, occasions[1].subcarriers);
    queue_settings(gold_low_papr, 0, 1);
    queue_commit();
    push_samples(occasions[1], occasions[1].subcarriers, PASSES * occasions[1].subcarriers);
    drain_backlog();
    push_samples(occasions[2], 0, occasions[2].subcarriers);
    queue_settings(gold_small, 0, 1);
    queue_commit();
    push_samples(occasions[2], occasions[2].subcarriers, PASSES * occasions[2].subcarriers);
    drain_backlog();
    push_samples(occasions[3], 0, occasions[3].subcarriers);
    queue_settings(zc_last, 0, 1);
    queue_commit();
    push_samples(occasions[3], occasions[3].subcarriers, PASSES * occasions[3].subcarriers);
    drain_backlog();
    push_occasion(occasions[4]);

    // the Zadoff-Chu set again with no commit, then a commit with no writes returns to the Gold set of
    // the fourth occasion, whose reference memory the Zadoff-Chu occasions have overwritten since
    push_samples(occasions[5], 0, occasions[5].subcarriers);
    queue_commit();
    drain_backlog();
    push_samples(occasions[5], occasions[5].subcarriers, PASSES * occasions[5].subcarriers);
    push_occasion(occasions[6]);

    // phases just under a rounding boundary, where an error of a few units in theta shows: symbol 0
    // steps 4 short of half a phase unit, so theta(m) = m (2^22 - 4) lies 4m under a boundary at every
    // odd m, and theta(1) = ZC_ASTEP - ZC_QSTEP of symbol 1 lies one under
    zc_boundary = random_settings(2, 8, 1, 0, 4);
    zc_boundary.regs[REG_ZC_QSTEP] = 32'h0;
    zc_boundary.regs[REG_ZC_ASTEP] = 32'h003F_FFFC;
    zc_boundary.regs[REG_ZC_ASTEP + 1] = zc_boundary.regs[REG_ZC_QSTEP + 1] + 32'h003F_FFFF;
    occasions[7] = new_occasion(2, 2048);
    queue_settings(zc_boundary, 0, 1);
    queue_commit();
    drain_backlog();
    push_occasion(occasions[7]);
    finish_test();
  endtask

  // core reset alone in mid-traffic, then an occasion on the retained coefficient bank
  task automatic test_core_reset();
    chest_set first_set = random_settings(16, 8, 0, 0, 16);
    chest_set pending_set = random_settings(12, 6, 0, 0, 4);
    chest_set after_set = random_settings(8, 8, 0, 1, 16);
    chest_set last_set = random_settings(4, 5, 1, 0, 4);
    chest_set generating = random_settings(273, 8, 0, 1, 4);
    chest_occasion first = new_occasion(16, 2048);
    chest_occasion after = new_occasion(8, 2048);
    chest_occasion last = new_occasion(4, 2048);
    power_on();
    limit_scale = 2.0;
    ready_percent = 70;
    queue_settings(first_set, 1, 1);
    queue_commit();
    drain_backlog();
    push_samples(first, 0, 40);
    for (int stream = 1; stream < STREAMS; stream++) push_config(stream, OP_REG_WRITE, REG_OCC, 32'h1);
    push_samples(first, 40, first.subcarriers);
    queue_settings(pending_set, 0, 1);
    queue_commit();
    drain_backlog();
    push_samples(first, first.subcarriers, PASSES * first.subcarriers);
    wait_sources(1, PASSES * first.subcarriers / 2, 40000, "first occasion");

    set_resets(0, 1);
    forget_after_core_reset();
    restart_sources(6, 1, 1);
    // registers only: the occasion runs on the coefficients written before the reset
    queue_settings(after_set, 0, 0);
    queue_commit();
    drain_backlog();
    push_occasion(after);
    #(RESET_MIN_NS + 6.0);
    set_resets(1, 1);
    ready_percent = 100;
    wait_trailers(after.trailer_number + 1, 30000, "occasion after the core reset");

    // a second core reset while the reference of a committed set is being generated
    queue_settings(generating, 0, 0);
    queue_commit();
    drain_backlog();
    wait_sources(0, 0, 5000, "commit before the second core reset");
    wait_cycles(30);
    set_resets(0, 1);
    forget_after_core_reset();
    restart_sources(2, 1, 0);
    ready_percent = 80;
    config_spacing = 3;
    queue_settings(last_set, 1, 1);
    queue_commit();
    drain_backlog();
    push_occasion(last);
    #(RESET_MIN_NS);
    set_resets(1, 1);
    finish_test();
  endtask

  // FFT reset alone: abort trailer, the pending commit kept
  task automatic test_fft_reset();
    chest_set first_set = random_settings(16, 8, 0, 0, 16);
    chest_set pending_set = random_settings(12, 6, 0, 1, 4);
    chest_set last_set = random_settings(4, 8, 0, 0, 4);
    chest_occasion first = new_occasion(16, 2048);
    chest_occasion after = new_occasion(12, 2048);
    chest_occasion last = new_occasion(4, 2048);
    chest_set double_set = random_settings(8, 4, 0, 0, 4);
    chest_occasion double_first = new_occasion(8, 2048);
    chest_occasion double_second = new_occasion(8, 2048);
    chest_occasion final_occasion = new_occasion(8, 2048);
    chest_set reused_set;
    chest_occasion reused;
    int reused_seq;
    power_on();
    limit_scale = 2.0;
    ready_percent = 60;
    queue_settings(first_set, 1, 1);
    queue_commit();
    drain_backlog();
    push_samples(first, 0, first.subcarriers);
    queue_settings(pending_set, 0, 1);
    queue_commit();
    drain_backlog();
    push_samples(first, first.subcarriers, PASSES * first.subcarriers);
    wait_sources(1, PASSES * first.subcarriers / 2, 40000, "first occasion");

    // the beat on offer when the abort arrives must still be completed
    ready_low_until = core_cycle + 40;
    set_resets(1, 0);
    mark_abort();
    repeat (4) @(posedge fft_clk);
    restart_sources(6, 0, 1);
    open_seq = -1;
    push_samples(after, 0, after.subcarriers);
    #(RESET_MIN_NS + 2.0);
    set_resets(1, 1);
    ready_percent = 90;
    queue_settings(last_set, 0, 1);
    queue_commit();
    drain_backlog();
    push_samples(after, after.subcarriers, PASSES * after.subcarriers);
    push_occasion(last);
    wait_done(30000, "occasions after the FFT reset");

    // an FFT reset with no occasion in flight, while the committed set's reference is generated: no trailer,
    // and the pending set is kept
    double_set.regs[REG_REF_OFFSET] = 32'hFFF;
    double_set.regs[REG_OCC][10] = 1'b1;
    queue_settings(double_set, 0, 1);
    queue_commit();
    drain_backlog();
    wait_sources(0, 0, 5000, "commit before the idle FFT reset");
    wait_cycles(30);
    set_resets(1, 0);
    repeat (4) @(posedge fft_clk);
    restart_sources(2, 0, 1);
    #(RESET_MIN_NS);
    set_resets(1, 1);

    // two occasions in flight: the second has started while the first still drains its estimates
    push_occasion(double_first);
    push_occasion(double_second);
    ready_percent = 50;
    wait_sources(1, PASSES * double_second.subcarriers - 24, 40000, "second occasion in flight");
    if (trailers_seen > double_first.trailer_number) fail("bench: the first occasion ended before the FFT reset");
    set_resets(1, 0);
    mark_abort();
    repeat (4) @(posedge fft_clk);
    restart_sources(6, 0, 1);
    push_occasion(final_occasion);
    #(RESET_MIN_NS);
    set_resets(1, 1);

    // The set of an aborted Gold occasion is used again with no commit while its reference is still
    // being written, so the reference must be written to its end. With no commit the set keeps its 273
    // PRBs, and four layers hold the occasion to the output's rate.
    wait_done(30000, "occasions after the last FFT reset");
    ready_percent = 100;
    reused_set = random_settings(273, 4, 0, 1, 4);
    abort_unfinished_gold(reused_set, "set used again", reused_seq);
    reused = new_occasion(273, 2048);
    push_occasion(reused);
    release_at_minimum();
    wait_done(120000, "occasion on the set used again");
    if (!aborted.exists(reused_seq)) fail($sformatf("bench: occasion %0d on the set used again was not aborted", reused_seq));
    finish_test();
  endtask

  // review cases R3 and R4: minimum-length resets swept over the crossing of stream 3's last beat
  task automatic test_reset_sweep();
    chest_set settings;
    power_on();
    limit_scale = 2.5;
    settings = random_settings(1, $urandom_range(1, 8), 0, 0, 2);
    queue_settings(settings, 0, 1);
    queue_commit();
    drain_backlog();
    for (int step = 0; step < 40; step++) begin
      int kind = step % 5;
      real delay = 0.7 + 0.1731 * step;
      bit core_hit = (kind != 1);
      chest_occasion hit = new_occasion(settings.prb(), 2048);
      chest_occasion after;
      longint transfers;
      int last_beat = PASSES * hit.subcarriers - 1;

      // stream 3 stops short of its tlast while the others run into the next occasion
      for (int beat = 0; beat < last_beat; beat++) begin
        for (int stream = 0; stream < STREAMS; stream++) push_stream_samples(hit, stream, beat, beat + 1);
      end
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (stream != 3) begin
          push_stream_samples(hit, stream, last_beat, last_beat + 1);
          for (int beat = 0; beat < 20; beat++) push_beat(stream, {$urandom, $urandom}, 0, beat == 11, 0, 0, NO_OCCASION);
        end
      end
      wait_output_beats(beats_seen + 8, 5000, "occasion before the reset");
      while (source_queue[3].size() > 0) @(posedge core_clk);
      wait_cycles(40);
      transfers = source_transfers[3];
      push_stream_samples(hit, 3, last_beat, last_beat + 1);
      while (source_transfers[3] == transfers) @(negedge fft_clk);
      #(delay - ($realtime - source_transfer_time[3]));

      // some FFT resets find a beat stalled on offer, the others a flowing or partly stalled output
      ready_percent = (step % 3 == 0) ? 100 : (step % 3 == 1 ? 70 : 45);
      if (kind == 1 && step % 10 == 1) ready_low_until = core_cycle + 30;
      case (kind)
        0: set_resets(0, 1);
        1: set_resets(1, 0);
        2: set_resets(0, 0);
        3: begin
          set_resets(0, 1);
          #2.1;
          set_resets(0, 0);
        end
        default: begin
          // the abort may get out before the core reset lands
          set_resets(1, 0);
          mark_abort();
          #2.9;
          set_resets(0, 0);
        end
      endcase
      if (core_hit) begin
        forget_after_core_reset();
      end else begin
        mark_abort();
        repeat (4) @(posedge fft_clk);
      end
      restart_sources(kind == 0 ? 24 : 6, kind == 0, 1);
      if (core_hit || step % 10 == 6) begin
        settings = random_settings(step % 4 == 0 ? 2 : 1, $urandom_range(1, 8), 0, step % 2, 2);
        queue_settings(settings, 0, 1);
        queue_commit();
        drain_backlog();
      end
      after = new_occasion(settings.prb(), 2048);
      push_occasion(after);
      release_at_minimum();
      wait_trailers(after.trailer_number + 1, 8000, $sformatf("occasion after reset %0d", step));
    end
    finish_test();
  endtask

  // review case R6 and output backpressure
  task automatic test_backpressure();
    chest_set four_layer = random_settings(32, 4, 0, 0, 8);
    chest_set eight_layer = random_settings(24, 8, 0, 0, 16);
    chest_occasion measured = new_occasion(32, 2048);
    chest_occasion stalled = new_occasion(24, 2048);
    longint target;
    power_on();
    queue_settings(four_layer, 0, 1);
    queue_commit();
    drain_backlog();
    push_occasion(measured);
    wait_trailers(measured.trailer_number + 1, 20000, "four-layer occasion");
    report_cycles("four_layer_cycles", measured.trailer_number, measured.trailer_number,
                  64 * measured.bin_count + PASSES * 64 + 300);
    $display("output-limited rate 64*B = %0d cycles", 64 * measured.bin_count);

    queue_settings(eight_layer, 1, 1);
    queue_commit();
    drain_backlog();
    limit_scale = 0.0;
    push_occasion(stalled);
    target = beats_seen + 40;
    wait_output_beats(target, 20000, "stalled occasion");
    for (int stream = 0; stream < STREAMS; stream++) input_stall_longest[stream] = 0;
    ready_low_until = core_cycle + 4000;
    wait_cycles(4100);
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (input_stall_longest[stream] < 500)
        fail($sformatf("stream %0d tready fell for only %0d cycles while the output stalled",
                       stream, input_stall_longest[stream]));
    end
    ready_percent = 35;
    wait_cycles(3000);
    ready_low_until = core_cycle + 1500;
    wait_cycles(1600);
    ready_percent = 75;
    finish_test();
  endtask

  // configuration rules: drops, a second commit, held writes, coefficient pairing, unknown codes
  task automatic test_config();
    chest_set first_set = random_settings(12, 8, 0, 0, 4);
    chest_set second_set = random_settings(8, 6, 0, 0, 4);
    chest_set third_set = random_settings(6, 8, 0, 0, 4);
    chest_set fourth_set = random_settings(4, 5, 0, 0, 4);
    chest_set ignored_set = random_settings(9, 2, 1, 0, 4);
    chest_occasion occasions [5];
    // bits outside the registers' fields carry no function
    fourth_set.regs[REG_OCC] |= 32'hFFFF_8800;
    fourth_set.regs[REG_PORT_MAP] |= 32'hFF00_0000;
    fourth_set.regs[REG_REF_OFFSET] |= 32'hFFFF_F000;
    for (int index = 0; index < 32; index++) fourth_set.regs[REG_CLASS_SEG + index] |= 32'hFFF0_FC00;
    occasions[0] = new_occasion(12, 2048);
    occasions[1] = new_occasion(8, 2048);
    occasions[2] = new_occasion(6, 2048);
    occasions[3] = new_occasion(4, 2048);
    occasions[4] = new_occasion(4, 2048);
    power_on();
    limit_scale = 1.5;
    queue_settings(first_set, 0, 1);
    queue_commit();
    drain_backlog();
    push_samples(occasions[0], 0, 2 * occasions[0].subcarriers);

    // streams 1 to 7: dropped and counted
    for (int stream = 1; stream < STREAMS; stream++) begin
      for (int count = 0; count < stream; count++)
        push_config(stream, 8'($urandom_range(0, 5)), 8'($urandom), $urandom);
    end

    // unknown opcodes and addresses: no effect, not counted
    push_config(0, 8'h00, REG_OCC, 32'h0000_7111);
    push_config(0, 8'h05, REG_PORT_MAP, $urandom);
    push_config(0, 8'h7F, 8'h10, $urandom);
    push_config(0, 8'hFF, 8'h00, $urandom);
    push_config(0, OP_REG_WRITE, 8'h0D, $urandom);
    push_config(0, OP_REG_WRITE, 8'h0C, $urandom);
    push_config(0, OP_REG_WRITE, 8'h0F, $urandom);
    push_config(0, OP_REG_WRITE, 8'h30, $urandom);
    push_config(0, OP_REG_WRITE, 8'h80, $urandom);
    push_config(0, OP_REG_WRITE, 8'hFF, $urandom);

    // the second occasion's set, with COEF_LOW and COEF_HIGH out of pairs
    queue_settings(second_set, 0, 1);
    drain_backlog();
    for (int row = 0; row < 16; row++) begin
      if (row_used(second_set, 16 * (second_set.segment_class(0, 0)) + row)) begin
        int target = 16 * second_set.segment_class(0, 0) + row;
        case (row % 3)
          0: begin
            push_config(0, OP_COEF_LOW, 8'h00, {2'b00, 30'($urandom)});
            push_config(0, OP_COEF_LOW, 8'h00, {2'b00, 30'($urandom)});
            push_config(0, OP_COEF_HIGH, 8'(target), {2'b00, 30'($urandom)});
          end
          1: push_config(0, OP_COEF_HIGH, 8'(target), {2'b00, 30'($urandom)});
          default: begin
            push_config(0, OP_COEF_LOW, 8'h00, {2'b00, 30'($urandom)});
            push_config(0, OP_COEF_HIGH, 8'(target), $urandom);
          end
        endcase
      end
    end

    // COEF_LOW writes no row, so a row that the second occasion reads keeps its coefficients
    push_config(0, OP_COEF_LOW, 8'(16 * second_set.class_at(0, 0) + second_set.position(0)), {2'b00, 30'($urandom)});
    push_config(0, OP_COMMIT, 8'h00, 32'h0);

    // while the set is pending: dropped and counted
    push_config(0, OP_COMMIT, 8'h00, 32'h0);
    push_config(0, OP_REG_WRITE, REG_PORT_MAP, $urandom);
    push_config(0, OP_COEF_LOW, 8'h00, $urandom);
    push_config(0, OP_COEF_HIGH, 8'h05, $urandom);
    push_config(0, OP_COMMIT, 8'h00, 32'h0);
    push_samples(occasions[0], 2 * occasions[0].subcarriers, 5 * occasions[0].subcarriers);

    // a restart marker outside the discard state has no effect
    push_marker(5);
    push_samples(occasions[0], 5 * occasions[0].subcarriers, PASSES * occasions[0].subcarriers);
    push_marker(2);

    // right after the second occasion starts: the first occasion's set may still be in use, so held
    push_samples(occasions[1], 0, 1);
    push_config(0, OP_REG_WRITE, REG_PORT_MAP, third_set.regs[REG_PORT_MAP]);
    push_config(0, OP_REG_WRITE, REG_OCC, third_set.regs[REG_OCC]);
    for (int row = 0; row < ROWS; row++) begin
      if (row_used(first_set, row) && row % 16 >= 8) begin
        push_config(0, OP_COEF_LOW, 8'h00, {2'b00, third_set.coef[row][29:0]});
        push_config(0, OP_COEF_HIGH, 8'(row), {2'b00, third_set.coef[row][59:30]});
      end
    end
    queue_settings(third_set, 0, 1);
    queue_commit();
    drain_backlog();
    push_samples(occasions[1], 1, PASSES * occasions[1].subcarriers);

    // third occasion; the fourth's set committed during it
    push_samples(occasions[2], 0, 2 * occasions[2].subcarriers);
    queue_settings(fourth_set, 0, 1);
    queue_commit();
    drain_backlog();
    push_samples(occasions[2], 2 * occasions[2].subcarriers, PASSES * occasions[2].subcarriers);

    // between occasions with a set pending: held back until the third trailer, counted in the fourth
    push_config(0, OP_REG_WRITE, REG_OCC, 32'h0000_7002);
    push_config(6, OP_REG_WRITE, REG_OCC, 32'h0000_7002);
    push_config(0, OP_COMMIT, 8'h00, 32'h0);

    // writes to the shadow set with no commit do not reach the fifth occasion
    push_samples(occasions[3], 0, 3 * occasions[3].subcarriers);
    queue_settings(ignored_set, 0, 1);
    drain_backlog();
    push_samples(occasions[3], 3 * occasions[3].subcarriers, PASSES * occasions[3].subcarriers);
    push_occasion(occasions[4]);
    finish_test();
  endtask

  // nonzero and unlike the last few, so that a trailer with a neighbour's tag or a cleared tag shows
  function automatic logic [31:0] fresh_tag();
    logic [31:0] word;
    bit seen;
    do begin
      word = $urandom;
      seen = (word[15:0] == 16'h0);
      foreach (recent_tags[index]) begin
        if (recent_tags[index] == word[15:0]) seen = 1;
      end
    end while (seen);
    recent_tags.push_back(word[15:0]);
    if (recent_tags.size() > 8) void'(recent_tags.pop_front());
    return word;
  endfunction

  function automatic void push_tagged(chest_occasion occasion);
    push_config(0, OP_REG_WRITE, REG_CFG_TAG, fresh_tag());
    push_config(0, OP_COMMIT, 8'h00, 32'h0);
    push_occasion(occasion);
  endfunction

  // writes behind a commit on stream 0 and configuration beats on the other streams, all dropped and
  // counted in the next occasion's trailer; the writes would change the pending set if they were executed
  function automatic void push_drops(int stream0_count);
    logic [7:0] addresses [4] = '{REG_OCC, REG_PORT_MAP, REG_CFG_TAG, REG_CLASS_SEG};
    if (!model.pending) fail("bench: no set pending for the dropped writes");
    for (int count = 0; count < stream0_count; count++)
      push_config(0, OP_REG_WRITE, addresses[$urandom_range(0, 3)], $urandom);
    for (int stream = 1; stream < STREAMS; stream++) begin
      int count = $urandom_range(1, 3);
      for (int index = 0; index < count; index++) push_config(stream, 8'($urandom_range(0, 5)), 8'($urandom), $urandom);
    end
  endfunction

  function automatic string drop_text(int seq);
    return $sformatf("%0d and %0d", drops_stream0.exists(seq) ? drops_stream0[seq] : 0,
                     drops_others.exists(seq) ? drops_others[seq] : 0);
  endfunction

  // the same registers and rows in both sets, so that later occasions need only a tag and a commit
  function automatic void settings_in_both(chest_set settings, chest_occasion first);
    settings.regs[REG_CFG_TAG] = fresh_tag();
    queue_settings(settings, 0, 1);
    queue_commit();
    drain_backlog();
    push_samples(first, 0, 1);
    settings.regs[REG_CFG_TAG] = fresh_tag();
    queue_settings(settings, 0, 1);
    drain_backlog();
    push_samples(first, 1, PASSES * first.subcarriers);
  endfunction

  // stretches of tready low and of random tready
  task automatic vary_output();
    while (stalls_on) begin
      if ($urandom_range(0, 2) == 0) stall_output($urandom_range(50, 800));
      else ready_percent = $urandom_range(20, 100);
      wait_cycles($urandom_range(100, 700));
    end
    ready_percent = 100;
  endtask

  function automatic void stall_output(int cycles);
    if (ready_low_until < core_cycle + cycles) ready_low_until = core_cycle + cycles;
  endfunction

  // configuration tags in both sets, a dropped tag write, a tag written while the occasion that used
  // the set still owes its trailer, and a core reset
  task automatic test_tag(bit stalls);
    chest_set narrow = random_settings(1, 1, 0, 0, 1);
    chest_set wide = random_settings(8, 1, 0, 0, 2);
    chest_set other = random_settings(2, 6, 0, 1, 3);
    chest_set again = random_settings(1, 1, 0, 0, 1);
    chest_occasion wide_first = new_occasion(8, 2048);
    chest_occasion other_first = new_occasion(2, 2048);
    chest_occasion wide_second = new_occasion(8, 2048);
    chest_occasion before_commit = new_occasion(1, 2048);
    chest_occasion reset_values = new_occasion(1, 2048);
    chest_occasion commit_behind;
    longint tag_write;
    power_on();
    limit_scale = 0.0;
    if (stalls) begin
      stalls_on = 1;
      fork
        vary_output();
      join_none
    end

    // back to back with a tag each; tready of the inputs falls, so no occasion waits for its samples
    settings_in_both(narrow, new_occasion(1, 2048));
    for (int count = 0; count < 12; count++) push_tagged(new_occasion(1, 2048));
    wait_trailers(trailers_seen + 3, 10000, "back-to-back occasions");
    input_stall_longest[1] = 0;

    // hold the output 24 data beats before the end of the next occasion until three are in flight
    if (stalls) begin
      longint start = core_cycle;
      int left = 0;
      foreach (expected_seq[index]) left += (expected_seq[index] == expected_seq[0]);
      hold_after_beats = beats_seen + left + 168;
      while (in_flight_peak < 3 && core_cycle - start < 5000) @(posedge core_clk);
      hold_after_beats = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    wait_done(40000, "back-to-back occasions");
    $display("at most %0d occasions in flight, stream 1 held for up to %0d cycles", in_flight_peak,
             input_stall_longest[1]);
    if (input_stall_longest[1] < 8) fail("bench: the back-to-back occasions did not hold up the inputs");
    if (stalls && in_flight_peak < 3) fail($sformatf("bench: only %0d occasions were in flight at once", in_flight_peak));

    // while the set is pending: tag writes and a second commit dropped and counted
    push_config(0, OP_REG_WRITE, REG_CFG_TAG, fresh_tag());
    push_config(0, OP_COMMIT, 8'h00, 32'h0);
    push_config(0, OP_REG_WRITE, REG_CFG_TAG, fresh_tag());
    push_config(5, OP_REG_WRITE, REG_CFG_TAG, fresh_tag());
    push_config(0, OP_COMMIT, 8'h00, 32'h0);
    push_config(0, OP_REG_WRITE, REG_CFG_TAG, fresh_tag());
    push_occasion(new_occasion(1, 2048));
    push_occasion(new_occasion(1, 2048));

    // The tag write right after the second occasion's first sample beat goes to the wide occasion's
    // set, and is held until that occasion's last task. At one layer the output is the bottleneck,
    // so the estimate memories are full then and the wide trailer is still some 256 beats away.
    wide.regs[REG_CFG_TAG] = fresh_tag();
    queue_settings(wide, 0, 1);
    queue_commit();
    drain_backlog();
    push_samples(wide_first, 0, 1);
    other.regs[REG_CFG_TAG] = fresh_tag();
    queue_settings(other, 0, 1);
    queue_commit();
    drain_backlog();
    push_samples(wide_first, 1, PASSES * wide_first.subcarriers);
    push_samples(other_first, 0, 1);
    tag_write = source_transfers[0] + source_queue[0].size() + 1;
    push_config(0, OP_REG_WRITE, REG_CFG_TAG, fresh_tag());
    push_samples(other_first, 1, PASSES * other_first.subcarriers);
    push_config(0, OP_COMMIT, 8'h00, 32'h0);
    push_occasion(wide_second);
    wait_done(40000, "tag write before a trailer");

    // 16 beats behind the write on stream 0 cannot all pass the fifo while the write waits
    $display("%0d stream 0 beats after the tag write entered before the wide trailer",
             stream0_at_trailer[wide_first.trailer_number] - tag_write);
    if (stream0_at_trailer[wide_first.trailer_number] < tag_write + 16)
      fail("bench: the tag write may not have been executed before the wide trailer");

    // core reset in mid-occasion with tags in both sets
    settings_in_both(narrow, new_occasion(1, 2048));
    push_tagged(new_occasion(1, 2048));
    wait_sources(1, 48, 20000, "occasion before the core reset");
    if (model.sets[0].set_tag() == 17'h0 || model.sets[1].set_tag() == 17'h1_0000)
      fail("bench: a set has no tag before the core reset");
    set_resets(0, 1);
    forget_after_core_reset();
    restart_sources(6, 1, 1);

    // set 0 before any commit, then set 1 on its reset registers and retained bank, neither tagged
    allow_unspecified = 1;
    push_occasion(before_commit);
    allow_unspecified = 0;
    push_config(0, OP_COMMIT, 8'h00, 32'h0);
    push_occasion(reset_values);
    if (trailer_set_tag[before_commit.trailer_number] != 17'h0
        || trailer_set_tag[reset_values.trailer_number] != 17'h1_0000)
      fail("bench: the model keeps a tag over the core reset");
    #(RESET_MIN_NS + 4.0);
    set_resets(1, 1);
    wait_done(20000, "occasions after the core reset");

    settings_in_both(again, new_occasion(1, 2048));
    push_tagged(new_occasion(1, 2048));
    wait_done(20000, "occasions after the core reset");

    // A commit right behind an occasion's first sample beat marks the other set pending in the next
    // cycles. Stream 7 starts late, so stream 0 is backed up and the parser meets the commit as soon
    // as the sample beat is taken.
    push_config(0, OP_REG_WRITE, REG_CFG_TAG, fresh_tag());
    push_config(0, OP_COMMIT, 8'h00, 32'h0);
    source_resume[7] = $realtime + 40.0;
    commit_behind = new_occasion(1, 2048);
    push_samples(commit_behind, 0, 1);
    push_config(0, OP_COMMIT, 8'h00, 32'h0);
    push_samples(commit_behind, 1, PASSES * commit_behind.subcarriers);
    push_occasion(new_occasion(1, 2048));
    stalls_on = 0;
    finish_test();
  endtask

  // three occasions in flight for an FFT reset, the output held so that the given beat of the oldest
  // is on offer: a data beat, its last data beat (its trailer built behind it) or its trailer
  task automatic hold_three(int held);
    chest_occasion occasions [3];
    int oldest;
    int owed = 0;
    int left = 0;
    longint start;
    foreach (occasions[index]) occasions[index] = new_occasion(1, 2048);
    if (expected.size() != 0) fail("bench: output beats still expected before an abort round");
    hold_after_beats = beats_seen + held;
    foreach (occasions[index]) push_tagged(occasions[index]);
    oldest = occasions[0].trailer_number;

    start = core_cycle;
    while (!occasion_started.exists(occasions[2].trailer_number) || beats_seen < hold_after_beats || !det_tvalid) begin
      @(posedge core_clk);
      if (core_cycle - start > 5000)
        fail_now($sformatf("bench: three occasions and the held beat %0d not reached", held));
    end

    // time for a trailer behind the held beat to be built
    wait_cycles(64);
    foreach (occasions[index]) owed += !occasion_ended(occasions[index].trailer_number);
    foreach (expected_seq[index]) left += (expected_seq[index] == oldest);
    if (owed != 3 || expected_seq[0] != oldest || left != 193 - held || det_tlast != (held == 192) || !det_tvalid)
      fail($sformatf("bench: at the FFT reset %0d trailers owed, %0d beats of occasion %0d left, tvalid %0d tlast %0d",
                     owed, left, oldest, det_tvalid, det_tlast));
    $display("FFT reset at cycle %0d: occasions %0d to %0d in flight, %0d beats of occasion %0d left", core_cycle,
             oldest, occasions[2].trailer_number, left, oldest);
  endtask

  task automatic start_fft_reset();
    set_resets(1, 0);
    mark_abort();
    repeat (4) @(posedge fft_clk);
    restart_sources(6, 0, 1);
  endtask

  task automatic abort_round(int held);
    chest_occasion after = new_occasion(1, 2048);
    hold_three(held);
    start_fft_reset();

    // no commit: the next occasion runs on the youngest aborted occasion's set and tag
    push_occasion(after);
    #(RESET_MIN_NS + 2.0);
    set_resets(1, 1);
    while (core_cycle <= abort_deadline + 16) @(posedge core_clk);
    hold_after_beats = 64'h7FFF_FFFF_FFFF_FFFF;
    wait_done(10000, "occasions after the FFT reset");
  endtask

  // an occasion that a reset discards before its first sample beat is taken ends with no trailer
  function automatic void withdraw_occasion(int seq);
    if (occasion_started.exists(seq)) fail($sformatf("occasion %0d started while abort trailers were owed", seq));
    for (int index = expected.size() - 1; index >= 0; index--) begin
      if (expected_seq[index] == seq) begin
        expected.delete(index);
        expected_seq.delete(index);
      end
    end
    occasions_withdrawn++;
    close_occasion(seq);
  endfunction

  // Two occasions are offered after an FFT reset while its three abort trailers are owed behind the
  // stalled output. They must not start, so a second FFT reset discards them and still owes three.
  task automatic abort_while_owed();
    chest_occasion waiting [2];
    chest_occasion after [2];
    int trailers;
    int first_waiting;
    hold_three(168);
    trailers = trailers_seen;
    start_fft_reset();
    first_waiting = next_seq;
    foreach (waiting[index]) begin
      waiting[index] = new_occasion(1, 2048);
      push_occasion(waiting[index]);
    end
    #(RESET_MIN_NS + 2.0);
    set_resets(1, 1);

    // long enough for both to start and pass the bench's count if they were taken
    wait_cycles(600);
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (!occasion_beats.exists(STREAMS * first_waiting + stream))
        fail($sformatf("bench: stream %0d took no beat of occasion %0d before the second FFT reset", stream,
                       first_waiting));
    end
    if (trailers_seen != trailers || !stall_valid || det_tlast)
      fail("bench: the output moved before the second FFT reset");
    $display("second FFT reset at cycle %0d: occasions %0d and %0d offered, %0d in flight", core_cycle,
             first_waiting, first_waiting + 1, occasion_started.num());
    foreach (waiting[index]) withdraw_occasion(waiting[index].trailer_number);
    start_fft_reset();
    foreach (after[index]) begin
      after[index] = new_occasion(1, 2048);
      push_tagged(after[index]);
    end
    #(RESET_MIN_NS + 2.0);
    set_resets(1, 1);
    wait_cycles(200);
    hold_after_beats = 64'h7FFF_FFFF_FFFF_FFFF;
    wait_done(10000, "occasions after the second FFT reset");
    if (trailers_seen != trailers + 5) fail($sformatf("bench: %0d trailers after the two FFT resets, expected 5",
                                                      trailers_seen - trailers));
  endtask

  // FFT resets at successive core_clk offsets from the sixteenth data beat before the end, one 1-PRB
  // occasion each, with the output held on the last data beat. The earliest offsets cut the occasion
  // short of that beat. The trailer follows the last data beat by one cycle, so the offset after the
  // first one that sends that beat meets the trailer as it enters the skid register, and the next
  // finds it there.
  task automatic abort_sweep();
    int sent [$];
    int first_full = -1;
    for (int offset = 0; offset < 8; offset++) begin
      chest_occasion occasion = new_occasion(1, 2048);
      int data_beats = PASSES * STREAMS * occasion.bin_count;
      longint start = beats_seen;
      longint start_cycle = core_cycle;
      if (expected.size() != 0) fail("bench: output beats still expected before a sweep step");
      hold_after_beats = start + data_beats - 1;
      push_config(0, OP_REG_WRITE, REG_CFG_TAG, fresh_tag());
      push_config(0, OP_COMMIT, 8'h00, 32'h0);
      push_drops($urandom_range(1, 12));
      push_occasion(occasion);
      while (beats_seen < start + data_beats - STREAMS * 2 + 1) begin
        @(negedge core_clk);
        if (core_cycle - start_cycle > 5000) fail_now($sformatf("bench: sweep step %0d not reached", offset));
      end
      repeat (offset + 6) @(negedge core_clk);
      start_fft_reset();
      #(RESET_MIN_NS + 2.0);
      set_resets(1, 1);
      while (core_cycle <= abort_deadline + 16) @(posedge core_clk);
      hold_after_beats = 64'h7FFF_FFFF_FFFF_FFFF;
      wait_done(10000, "occasion after a sweep step");
      sent.push_back(beats_seen - start - 1);
      $display("sweep offset %0d: %0d of %0d data beats of occasion %0d sent, %s beats dropped before it", offset,
               sent[offset], data_beats, occasion.trailer_number, drop_text(occasion.trailer_number));
      if (!aborted.exists(occasion.trailer_number))
        fail($sformatf("bench: sweep step %0d ended without an abort trailer", offset));
      if (sent[offset] == data_beats && first_full < 0) first_full = offset;
    end
    if (first_full < 1 || first_full > sent.size() - 3)
      fail("bench: the sweep does not reach from a cut occasion to a trailer in the skid register");

    // nothing dropped since the last abort trailer
    push_tagged(new_occasion(1, 2048));
    wait_done(5000, "occasion after the sweep");
  endtask

  // An occasion with drops counted before it holds its last data beat at the output, so that its normal
  // trailer is built behind that beat, and an FFT reset of minimum length replaces that trailer with an
  // abort trailer, which must count the drops. Nothing is dropped before the occasion after it.
  task automatic abort_built_trailer(chest_set narrow);
    chest_occasion held = new_occasion(1, 2048);
    chest_occasion after = new_occasion(1, 2048);
    int data_beats = PASSES * STREAMS * held.bin_count;
    int left = 0;
    longint start;
    int seq;
    if (expected.size() != 0) fail("bench: output beats still expected before the built-trailer abort");
    narrow.regs[REG_CFG_TAG] = fresh_tag();
    queue_settings(narrow, 0, 1);
    queue_commit();
    drain_backlog();
    push_drops(12);
    hold_after_beats = beats_seen + data_beats - 1;
    push_occasion(held);
    seq = held.trailer_number;
    start = core_cycle;
    while (beats_seen < hold_after_beats || !det_tvalid) begin
      @(posedge core_clk);
      if (core_cycle - start > 5000) fail_now("bench: the held last data beat was not reached");
    end

    // time for the trailer behind the held beat to be built
    wait_cycles(64);
    foreach (expected_seq[index]) left += (expected_seq[index] == seq);
    if (left != 2 || !det_tvalid || det_tlast || trailers_seen + occasions_withdrawn != seq)
      fail($sformatf("bench: at the built-trailer abort %0d beats of occasion %0d left, tvalid %0d tlast %0d", left, seq,
                     det_tvalid, det_tlast));
    $display("FFT reset at cycle %0d: last data beat of occasion %0d held, %s beats dropped before it", core_cycle, seq,
             drop_text(seq));
    set_resets(1, 0);
    mark_abort();
    repeat (4) @(posedge fft_clk);
    restart_sources(0, 0, 0);
    push_tagged(after);
    release_at_minimum();
    while (core_cycle <= abort_deadline + 16) @(posedge core_clk);
    hold_after_beats = 64'h7FFF_FFFF_FFFF_FFFF;
    wait_done(10000, "occasion after the built-trailer abort");
    if (!aborted.exists(seq) || drop_text(seq) != $sformatf("12 and %0d", drops_others[seq]) || drops_others[seq] < 7
        || aborted.exists(after.trailer_number) || drop_text(after.trailer_number) != "0 and 0")
      fail("bench: the built-trailer abort case was not reached");
  endtask

  // A 1-PRB occasion holds its last data beat at the output with its normal trailer built behind it
  // in the skid register, and the output drains at successive core_clk edges after an FFT reset. A
  // drain before the abort offers the normal trailer, which completes. A drain in the abort's first
  // cycle is the case to reach: the normal trailer, not yet offered, must give way to an abort
  // trailer. It is the first offset whose occasion is aborted after one that ended normally.
  task automatic abort_drain_sweep();
    bit ended_normally [int];
    int case_offset = -1;
    for (int offset = 2; offset <= 9; offset++) begin
      chest_occasion occasion = new_occasion(1, 2048);
      int data_beats = PASSES * STREAMS * occasion.bin_count;
      int left = 0;
      int seq;
      longint start_cycle = core_cycle;
      longint reset_cycle;
      longint trailers_before;
      if (expected.size() != 0) fail("bench: output beats still expected before a drain sweep step");
      hold_after_beats = beats_seen + data_beats - 1;
      push_tagged(occasion);
      seq = occasion.trailer_number;
      trailer_either[seq] = 1;
      while (beats_seen < hold_after_beats || !det_tvalid) begin
        @(posedge core_clk);
        if (core_cycle - start_cycle > 5000) fail_now($sformatf("bench: drain sweep step %0d not reached", offset));
      end

      // time for the trailer behind the held beat to be built
      wait_cycles(64);
      foreach (expected_seq[index]) left += (expected_seq[index] == seq);
      if (left != 2 || !det_tvalid || det_tlast)
        fail($sformatf("bench: at drain sweep step %0d, %0d beats of occasion %0d left, tvalid %0d tlast %0d", offset,
                       left, seq, det_tvalid, det_tlast));
      trailers_before = trailer_transfers;

      // tready is set at the edge before the drain, so the hold is lifted at the negedge before that
      @(negedge core_clk);
      reset_cycle = core_cycle;
      fork
        begin
          while (core_cycle < reset_cycle + offset - 2) @(negedge core_clk);
          hold_after_beats = 64'h7FFF_FFFF_FFFF_FFFF;
        end
      join_none
      start_fft_reset();
      #(RESET_MIN_NS + 2.0);
      set_resets(1, 1);
      while (core_cycle <= abort_deadline + 16) @(posedge core_clk);
      wait_done(10000, "occasion of a drain sweep step");
      wait_cycles(40);

      if (last_data_cycle - reset_cycle != offset)
        fail($sformatf("bench: drain sweep step %0d drained the last data beat at edge %0d after the FFT reset", offset,
                       last_data_cycle - reset_cycle));
      if (trailer_transfers - trailers_before != 1)
        fail($sformatf("drain sweep step %0d: occasion %0d ended with %0d trailers, not exactly one", offset, seq,
                       trailer_transfers - trailers_before));
      if (!aborted.exists(seq)) ended_normally[offset] = 1;
      $display("drain sweep: last data beat drained at edge %0d after the FFT reset, occasion %0d ended with abort %0d",
               offset, seq, aborted.exists(seq));
      if (case_offset < 0 && aborted.exists(seq) && ended_normally.exists(offset - 1)) case_offset = offset;
    end
    if (case_offset < 0) fail("bench: no drain sweep step drained the output in the abort's first cycle");
    else $display("drain sweep: the output drained in the abort's first cycle at edge %0d, and only an abort trailer followed",
                  case_offset);
  endtask

  task automatic test_tag_abort();
    chest_set narrow = random_settings(1, 1, 0, 0, 1);
    power_on();
    limit_scale = 0.0;
    settings_in_both(narrow, new_occasion(1, 2048));
    wait_done(5000, "first occasion");
    abort_round(168);
    abort_round(191);
    abort_round(192);
    abort_while_owed();
    abort_sweep();
    abort_built_trailer(narrow);
    abort_drain_sweep();
    finish_test();
  endtask

  initial begin
    core_clk = 0;
    fft_clk = 0;
    core_rst_n = 0;
    fft_rst_n = 0;
    fft_tvalid = '0;
    fft_tuser = '0;
    fft_tlast = '0;
    foreach (fft_tdata[stream]) fft_tdata[stream] = '0;
    det_tready = 0;
    model = new();
    config_spacing = 0;
    next_seq = 0;
    open_seq = -1;
    open_streams_left = 0;
    trailers_seen = 0;
    occasions_withdrawn = 0;
    beats_seen = 0;
    limit_scale = 1.2;
    core_cycle = 0;
    fft_cycle = 0;
    last_core_rise = 0;
    last_fft_rise = 0;
    error_count = 0;
    finished = 0;
    monitor_armed = 0;
    ready_percent = 100;
    ready_low_until = 0;
    stall_valid = 0;
    stall_beat = '0;
    offer_cycle = 0;
    previous_valid = 0;
    previous_transfer = 0;
    abort_deadline = 0;
    fft_edges_in_reset = 0;
    core_fall_time = 0;
    fft_fall_time = 0;
    core_edges_in_reset = 0;
    fft_edges_after_release = 0;
    ready_after_release = '0;
    window_first_seq = -1;
    window_last_seq = -1;
    window_cycles = 0;
    allow_unspecified = 0;
    hold_after_beats = 64'h7FFF_FFFF_FFFF_FFFF;
    forgotten_below = 0;
    in_flight_peak = 0;
    stalls_on = 0;
    trailer_transfers = 0;
    last_data_cycle = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      source_rate[stream] = 100;
      source_resume[stream] = 0;
      source_transfers[stream] = 0;
      source_transfer_time[stream] = 0;
      source_transfer_cycle[stream] = 0;
      input_stall_run[stream] = 0;
      input_stall_longest[stream] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "full";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    void'($urandom(seed));
    fft_phase = $urandom_range(1, 1355) / 1000.0;
    $display("test %s seed %0d core_clk %.3f ns fft_clk %.4f ns phase %.3f ns", test_name, seed, core_period,
             FFT_PERIOD, fft_phase);

    fork
      run_core_clock();
      run_fft_clock();
    join_none

    fork
      begin
        longint limit;
        case (test_name)
          // the run simulates about 800 us
          "full": limit = 1000000;
          "virus": limit = 150000;
          default: limit = 200000;
        endcase
        #(limit * 1.0);
        fail_now($sformatf("watchdog: run not finished after %0d ns", limit));
      end
    join_none

    case (test_name)
      "full": test_full();
      "virus": test_virus();
      "small": test_small();
      "reference": test_reference();
      "core_reset": test_core_reset();
      "fft_reset": test_fft_reset();
      "reset_sweep": test_reset_sweep();
      "backpressure": test_backpressure();
      "config": test_config();
      "tag": test_tag(0);
      "tag_stall": test_tag(1);
      "tag_abort": test_tag_abort();
      default: begin
        fail_now({"unknown test ", test_name});
      end
    endcase
  end

endmodule
