module chest_ref_seq (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   read_reset,
  input  logic                   test_mode,

  input  logic                   commit,
  input  logic                   commit_set,
  input  logic                   sampling,
  input  logic                   sample_set,
  output logic                   reference_open,
  output logic                   reference_readable,

  input  logic [1:0][9:0]        bin_count,
  input  logic [1:0]             zadoff_chu,
  input  logic [1:0]             low_papr,
  input  logic [1:0][11:0]       ref_offset,
  input  logic [1:0][3:0][30:0]  cinit,
  input  logic [1:0][1:0][31:0]  zc_qstep,
  input  logic [1:0][1:0][31:0]  zc_astep,

  input  logic                   take,
  input  logic                   take_allowed,
  input  logic                   take_bin_end,
  input  logic                   take_pass_end,
  input  logic [1:0]             next_sub,
  input  logic                   read_set,
  output logic [31:0]            reference,

  output logic [1:0]             memory_enable,
  output logic [1:0]             memory_write,
  output logic [1:0][7:0]        memory_address,
  output logic [1:0][63:0]       memory_write_data,
  input  logic [1:0][63:0]       memory_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    ZC_PREPARE,
    SKIP_TWO,
    SKIP_WORD,
    GOLD_OUTPUT,
    ZC_OUTPUT
  } state_t;

  localparam logic [7:0] GOLD_PLUS = 8'd90;
  localparam logic [7:0] GOLD_MINUS = 8'hA6;

  function automatic logic [62:0] extend_first(input logic [30:0] value);
    logic [62:0] result;
    result[30:0] = value;
    for (int position = 31; position < 63; position++) begin
      result[position] = result[position-28] ^ result[position-31];
    end
    return result;
  endfunction

  function automatic logic [62:0] extend_second(input logic [30:0] value);
    logic [62:0] result;
    result[30:0] = value;
    for (int position = 31; position < 63; position++) begin
      result[position] = result[position-28] ^ result[position-29] ^ result[position-30] ^ result[position-31];
    end
    return result;
  endfunction

  // state after a number of steps: bits 31 i to 31 i + 30 mask the present state for bit i
  function automatic logic [960:0] advance_matrix(input logic second, input int steps);
    logic [960:0] window;
    logic [30:0] next;
    for (int position = 0; position < 31; position++) begin
      window[31*position+:31] = 31'd1 << position;
    end
    for (int step = 0; step < steps; step++) begin
      next = window[93+:31] ^ window[0+:31];
      if (second) begin
        next = next ^ window[62+:31] ^ window[31+:31];
      end
      window = {next, window[960:31]};
    end
    return window;
  endfunction

  function automatic logic [30:0] advance(input logic [960:0] matrix, input logic [30:0] value);
    logic [30:0] result;
    for (int position = 0; position < 31; position++) begin
      result[position] = ^(matrix[31*position+:31] & value);
    end
    return result;
  endfunction

  localparam logic [960:0] FIRST_LONG = advance_matrix(1'b0, 1024);
  localparam logic [960:0] FIRST_PAIR = advance_matrix(1'b0, 64);
  localparam logic [960:0] SECOND_LONG = advance_matrix(1'b1, 1024);
  localparam logic [960:0] SECOND_PAIR = advance_matrix(1'b1, 64);

  // parameters of the set being generated
  logic        target_set;
  logic        target_zc;
  logic [9:0]  target_bins;
  logic        target_low_papr;
  logic [11:0] target_offset;
  logic [1:0]  sample_zc;

  assign target_zc = target_set ? zadoff_chu[1] : zadoff_chu[0];
  assign target_bins = target_set ? bin_count[1] : bin_count[0];
  assign target_low_papr = target_set ? low_papr[1] : low_papr[0];
  assign target_offset = target_set ? ref_offset[1] : ref_offset[0];
  assign sample_zc = zadoff_chu;

  // generator control
  state_t      state;
  logic        group;
  logic [8:0]  count;
  logic [7:0]  word;
  logic [2:0]  slot;
  logic [10:0] phase_count;
  logic        memory_free;
  logic [8:0]  word_count;
  logic [8:0]  skip_count;
  logic [8:0]  first_count;
  logic        skip_long;
  logic        skip_pair;
  logic        skip_last;
  logic [8:0]  skip_left;
  logic        gold_running;
  logic        gold_shared;
  logic        gold_yield;
  logic        gold_write;
  logic        gold_open;
  logic        working;
  logic        group_done;
  logic        skip_two;
  logic        generator_clock;
  logic        generation_done;
  logic        start_owed;
  logic        owed_set;
  logic        finish;
  logic        skip_held;
  logic        abandon;

  // a zadoff-chu reference overwrites both memories, so it waits for the end of sampling. a gold
  // reference skips meanwhile, since the skip writes no memory, and waits only to write its words
  assign memory_free = target_zc ? ~sampling : ~(sampling & sample_zc[sample_set]);
  assign skip_two = target_offset[3:0] != 4'd0;
  assign skip_count = 9'd50 + {1'b0, target_offset[11:4]};
  assign first_count = skip_two ? {5'd0, target_offset[3:0]} - 9'd1 : skip_count;
  // the word skip counts 32-bit steps and takes 32 of them, 2 or 1 a cycle
  assign skip_long = count[8:5] != 4'd0;
  assign skip_pair = ~skip_long & (count[4:1] != 4'd0);
  assign skip_last = (count == 9'd32) | (count == 9'd2) | (count == 9'd1);
  assign skip_left = skip_long ? count - 9'd32 : skip_pair ? count - 9'd2 : count - 9'd1;
  assign word_count = 9'(({1'b0, target_bins} + 11'd7) >> 3) - 9'd1;
  assign group_done = ~target_low_papr | group;
  // a reference whose occasion an FFT reset aborted is left once a commit waits behind it, so that
  // the commit does not wait for the rest of it. the set is read again only after its next commit
  assign abandon = ((state == ZC_OUTPUT) | gold_running) & start_owed & ~sampling;
  assign finish = (gold_write & (count == '0) & group_done)
                | ((state == ZC_OUTPUT) & (slot == 3'd6) & (phase_count >= {target_bins, 1'b0} - 11'd1));

  // a gold occasion reads its own memory while the words are written, and a cycle that may take
  // there is the read's, so the generator holds in it
  assign gold_running = (state == SKIP_TWO) | (state == SKIP_WORD) | (state == GOLD_OUTPUT);
  assign gold_shared = gold_running & (target_set == read_set);
  assign gold_yield = take_allowed & gold_shared;
  assign gold_write = (state == GOLD_OUTPUT) & ~gold_yield;
  // the first beat is decided while the occasion before may still read the other set
  assign gold_open = (state == GOLD_OUTPUT) & (word > 8'd1);

  // the generator's registers change only while it works
  assign skip_held = (state == SKIP_WORD) & skip_last & ~memory_free;
  assign working = ((state == WAIT) & (memory_free | ~target_zc)) | (state == ZC_PREPARE) | (state == SKIP_TWO)
                 | ((state == SKIP_WORD) & ~skip_held) | gold_write | (state == ZC_OUTPUT);

  // a commit can meet a busy generator, since a zadoff-chu occasion takes its set while the
  // generator still writes it, so every commit is held here and started from IDLE
  always_ff @(posedge clock) begin
    if (reset) begin
      start_owed <= 1'b0;
      owed_set <= 1'b0;
      generation_done <= 1'b0;
    end else begin
      if (commit) begin
        start_owed <= 1'b1;
        owed_set <= commit_set;
      end else if (state == IDLE) begin
        start_owed <= 1'b0;
      end
      if (commit) begin
        generation_done <= 1'b0;
      end else if (finish & ~start_owed) begin
        generation_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      target_set <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_owed) begin
            state <= WAIT;
            target_set <= owed_set;
          end
        end
        WAIT: begin
          if (target_zc) begin
            if (memory_free) begin
              state <= ZC_PREPARE;
            end
          end else if (skip_two) begin
            state <= SKIP_TWO;
          end else begin
            state <= SKIP_WORD;
          end
        end
        ZC_PREPARE: begin
          state <= ZC_OUTPUT;
        end
        SKIP_TWO: begin
          if (abandon) begin
            state <= IDLE;
          end else if (count == '0) begin
            state <= SKIP_WORD;
          end
        end
        SKIP_WORD: begin
          if (abandon) begin
            state <= IDLE;
          end else if (skip_last & memory_free) begin
            state <= GOLD_OUTPUT;
          end
        end
        GOLD_OUTPUT: begin
          if (finish | abandon) begin
            state <= IDLE;
          end
        end
        ZC_OUTPUT: begin
          if (finish | abandon) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  chest_clock_gate u_generator_gate (
    .clock       (clock),
    .enable      (working),
    .test_enable (test_mode),
    .gated_clock (generator_clock)
  );

  // counts: 2-bit steps for REF_OFFSET mod 16, then steps of 1024, 64 or 32 bits for the rest
  // of 1600 + 2 REF_OFFSET, then one output word per step, or per two steps with low-papr,
  // which writes word w of group 0 and then of group 1
  always_ff @(posedge generator_clock) begin
    case (state)
      WAIT: begin
        group <= 1'b0;
        word <= '0;
        slot <= '0;
        phase_count <= '0;
        count <= first_count;
      end
      SKIP_TWO: begin
        count <= (count == '0) ? skip_count : count - 9'd1;
      end
      SKIP_WORD: begin
        count <= skip_last ? word_count : skip_left;
        word <= '0;
      end
      GOLD_OUTPUT: begin
        group <= ~group_done;
        if (group_done) begin
          word <= word + 8'd1;
          count <= count - 9'd1;
        end
      end
      ZC_OUTPUT: begin
        phase_count <= phase_count + 11'd1;
        slot <= (slot == 3'd6) ? 3'd0 : slot + 3'd1;
        if (slot == 3'd6) begin
          word <= word + 8'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // gold: x1 is shared, x2 has one register for each group and symbol. with low-papr, x1 holds
  // while group 0 writes a word and steps after group 1 has written it
  logic [30:0] first_state;
  logic [62:0] first_sequence;

  assign first_sequence = extend_first(first_state);

  always_ff @(posedge generator_clock) begin
    if (state == WAIT) begin
      first_state <= 31'd1;
    end else if (state == SKIP_TWO) begin
      first_state <= first_sequence[32:2];
    end else if ((state == SKIP_WORD) & skip_long) begin
      first_state <= advance(FIRST_LONG, first_state);
    end else if ((state == SKIP_WORD) & skip_pair) begin
      first_state <= advance(FIRST_PAIR, first_state);
    end else if ((state != GOLD_OUTPUT) | group_done) begin
      first_state <= first_sequence[62:32];
    end
  end

  logic [1:0][31:0] gold_bits;
  logic [1:0][62:0] pack_next;

  for (genvar symbol = 0; symbol < 2; symbol++) begin : g_symbol
    logic [30:0] second_state;
    logic [62:0] second_sequence;
    logic [30:0] other_state;
    logic [62:0] other_sequence;
    logic [30:0] first_seed;
    logic [30:0] second_seed;
    logic [31:0] qstep;
    logic [31:0] astep;
    logic [31:0] theta;
    logic [31:0] delta;
    logic [53:0] pack;
    logic [8:0]  phase;

    // low-papr: group 1 has its own c_init and fills the upper half of the memory. second_state
    // holds x2 of the group that writes next and other_state that of the other group, and the two
    // swap after each low-papr word
    assign first_seed = target_set ? cinit[1][symbol] : cinit[0][symbol];
    assign second_seed = target_set ? cinit[1][2+symbol] : cinit[0][2+symbol];
    assign qstep = target_set ? zc_qstep[1][symbol] : zc_qstep[0][symbol];
    assign astep = target_set ? zc_astep[1][symbol] : zc_astep[0][symbol];
    assign second_sequence = extend_second(second_state);
    assign other_sequence = extend_second(other_state);
    assign gold_bits[symbol] = first_sequence[31:0] ^ second_sequence[31:0];

    always_ff @(posedge generator_clock) begin
      if (state == WAIT) begin
        second_state <= first_seed;
        other_state <= second_seed;
      end else if (state == SKIP_TWO) begin
        second_state <= second_sequence[32:2];
        other_state <= other_sequence[32:2];
      end else if ((state == SKIP_WORD) & skip_long) begin
        second_state <= advance(SECOND_LONG, second_state);
        other_state <= advance(SECOND_LONG, other_state);
      end else if ((state == SKIP_WORD) & skip_pair) begin
        second_state <= advance(SECOND_PAIR, second_state);
        other_state <= advance(SECOND_PAIR, other_state);
      end else if ((state == GOLD_OUTPUT) & target_low_papr) begin
        second_state <= other_state;
        other_state <= second_sequence[62:32];
      end else begin
        second_state <= second_sequence[62:32];
        other_state <= other_sequence[62:32];
      end
    end

    // zadoff-chu: theta grows by delta, which starts at ZC_ASTEP - ZC_QSTEP and falls by ZC_QSTEP
    assign phase = 9'((theta[31:22] + 10'd1) >> 1);
    assign pack_next[symbol] = {phase, pack};

    always_ff @(posedge generator_clock) begin
      if (state == WAIT) begin
        theta <= '0;
        delta <= astep;
      end else begin
        if (state == ZC_OUTPUT) begin
          theta <= theta + delta;
        end
        delta <= delta - qstep;
      end
      pack <= pack_next[symbol][62:9];
    end
  end

  // memory ports
  // zadoff-chu writes both memories in slot 6 and leaves the other cycles to reads
  logic       zc_write_next;
  logic       zc_write;
  logic [1:0] write_now;

  assign zc_write_next = (state == ZC_OUTPUT) & (slot == 3'd5) & ~abandon;

  always_ff @(posedge clock) begin
    if (reset) begin
      zc_write <= 1'b0;
    end else begin
      zc_write <= zc_write_next;
    end
  end

  for (genvar memory = 0; memory < 2; memory++) begin : g_memory
    assign write_now[memory] = (gold_write & (target_set == memory)) | zc_write;
  end

  // read side
  logic [10:0] bin_index;
  logic [7:0]  zc_word;
  logic [2:0]  zc_slot;
  logic [10:0] index;
  logic [6:0]  read_word;
  logic [7:0]  zc_address;
  logic [2:0]  zc_position;
  logic [7:0]  gold_address;
  logic        read_zc;
  logic        read_low_papr;
  logic        info_zc;
  logic        info_set;
  logic [3:0]  info_position;
  logic [7:0]  read_address;

  assign read_zc = read_set ? zadoff_chu[1] : zadoff_chu[0];
  assign read_low_papr = read_set ? low_papr[1] : low_papr[0];
  assign index = bin_index + {10'd0, next_sub[1]};
  assign read_word = index[10:4];
  assign gold_address = {next_sub[0] & read_low_papr, read_word};
  assign zc_address = (next_sub[1] & (zc_slot == 3'd6)) ? zc_word + 8'd1 : zc_word;
  assign zc_position = ~next_sub[1] ? zc_slot : (zc_slot == 3'd6) ? 3'd0 : zc_slot + 3'd1;
  assign read_address = read_zc ? zc_address : gold_address;

  // the committed set can be read once it is whole, or behind the generator that writes it. there a
  // take waits for its word to be written, decided a cycle ahead for take_allowed, where the address
  // can have grown by one. behind zadoff-chu it also waits for a cycle without a write
  assign reference_open = generation_done | ((gold_open | (state == ZC_OUTPUT)) & ~start_owed);
  always_comb begin
    if ((state == ZC_PREPARE) | (state == ZC_OUTPUT)) begin
      reference_readable = ~zc_write_next & ({1'b0, word} > {1'b0, zc_address} + 9'd1);
    end else if (gold_shared) begin
      reference_readable = (state == GOLD_OUTPUT) & ({1'b0, word} > {2'b0, read_word} + 9'd1);
    end else begin
      reference_readable = 1'b1;
    end
  end

  always_comb begin
    for (int memory = 0; memory < 2; memory++) begin
      memory_enable[memory] = 1'b1;
      memory_write[memory] = write_now[memory];
      memory_address[memory] = write_now[memory] ? (target_zc ? word : {group, word[6:0]}) : read_address;
    end
  end

  assign memory_write_data[0] = target_zc ? {1'b0, pack_next[0]} : {gold_bits[1], gold_bits[0]};
  assign memory_write_data[1] = target_zc ? {1'b0, pack_next[1]} : {gold_bits[1], gold_bits[0]};

  // index of the next beat, m = 2n + s/2, also counted in words of seven phases
  always_ff @(posedge clock) begin
    if (read_reset) begin
      bin_index <= '0;
      zc_word <= '0;
      zc_slot <= '0;
    end else if (take & take_pass_end) begin
      bin_index <= '0;
      zc_word <= '0;
      zc_slot <= '0;
    end else if (take & take_bin_end) begin
      bin_index <= bin_index + 11'd2;
      if (zc_slot >= 3'd5) begin
        zc_word <= zc_word + 8'd1;
        zc_slot <= zc_slot - 3'd5;
      end else begin
        zc_slot <= zc_slot + 3'd2;
      end
    end
  end

  always_ff @(posedge clock) begin
    info_zc <= read_zc;
    info_set <= read_set;
    info_position <= read_zc ? {1'b0, zc_position} : index[3:0];
  end

  // select and look up
  logic [63:0] gold_word;
  logic        stage_zc;
  logic [31:0] stage_value;
  logic [31:0] stage_next;

  assign gold_word = info_set ? memory_read_data[1] : memory_read_data[0];

  for (genvar symbol = 0; symbol < 2; symbol++) begin : g_lookup
    logic [63:0] phase_word;
    logic [1:0]  gold_pair;
    logic [8:0]  zc_phase;
    logic [6:0]  cosine;
    logic [6:0]  sine;

    assign phase_word = memory_read_data[symbol];
    assign gold_pair = gold_word[32*symbol+2*info_position+:2];
    assign zc_phase = phase_word[9*info_position[2:0]+:9];

    chest_zc_table u_table (
      .index  (zc_phase[6:0]),
      .cosine (cosine),
      .sine   (sine)
    );

    assign stage_next[16*symbol+:16] = info_zc ? {zc_phase[8:7], cosine, sine} : {14'd0, gold_pair};
  end

  always_ff @(posedge clock) begin
    stage_zc <= info_zc;
    stage_value <= stage_next;
  end

  // signs
  for (genvar symbol = 0; symbol < 2; symbol++) begin : g_sign
    logic [1:0] quadrant;
    logic [7:0] cosine_part;
    logic [7:0] sine_part;
    logic [7:0] real_part;
    logic [7:0] imaginary_part;

    assign quadrant = stage_value[16*symbol+14+:2];
    assign cosine_part = {1'b0, stage_value[16*symbol+7+:7]};
    assign sine_part = {1'b0, stage_value[16*symbol+:7]};

    always_comb begin
      if (stage_zc) begin
        case (quadrant)
          2'd0: begin
            real_part = cosine_part;
            imaginary_part = sine_part;
          end
          2'd1: begin
            real_part = -sine_part;
            imaginary_part = cosine_part;
          end
          2'd2: begin
            real_part = -cosine_part;
            imaginary_part = -sine_part;
          end
          default: begin
            real_part = sine_part;
            imaginary_part = -cosine_part;
          end
        endcase
      end else begin
        real_part = stage_value[16*symbol] ? GOLD_MINUS : GOLD_PLUS;
        imaginary_part = stage_value[16*symbol+1] ? GOLD_MINUS : GOLD_PLUS;
      end
    end

    assign reference[16*symbol+:16] = {imaginary_part, real_part};
  end

endmodule
