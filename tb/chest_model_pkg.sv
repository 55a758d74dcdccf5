package chest_model_pkg;

  localparam int STREAMS = 8;
  localparam int PASSES = 8;
  localparam int PORTS = 8;
  localparam int LAYERS_MAX = 8;
  localparam int TAPS = 6;
  localparam int ROWS = 256;

  localparam logic [7:0] OP_REG_WRITE = 8'h01;
  localparam logic [7:0] OP_COEF_LOW = 8'h02;
  localparam logic [7:0] OP_COEF_HIGH = 8'h03;
  localparam logic [7:0] OP_COMMIT = 8'h04;

  localparam logic [7:0] REG_OCC = 8'h00;
  localparam logic [7:0] REG_PORT_MAP = 8'h01;
  localparam logic [7:0] REG_REF_OFFSET = 8'h02;
  localparam logic [7:0] REG_CFG_TAG = 8'h03;
  localparam logic [7:0] REG_CINIT = 8'h04;
  localparam logic [7:0] REG_ZC_QSTEP = 8'h08;
  localparam logic [7:0] REG_ZC_ASTEP = 8'h0A;
  localparam logic [7:0] REG_CLASS_SEG = 8'h10;

  localparam int TRAILER_BIN = 1023;

  typedef struct packed {
    logic [255:0] data;
    logic [15:0] user;
    logic last;
  } det_beat_t;

  // outcome of a configuration beat
  typedef enum int {
    BEAT_EXECUTED,
    BEAT_DROPPED
  } beat_outcome_t;

  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  // add half an LSB, shift arithmetically, saturate
  function automatic int round_shift(longint value, int shift);
    longint half;
    half = longint'(1) <<< (shift - 1);
    return sat16((value + half) >>> shift);
  endfunction

  function automatic int round_real(real value);
    if (value >= 0.0) return $rtoi(value + 0.5);
    return -$rtoi(0.5 - value);
  endfunction

  function automatic int signed12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int signed10(logic [9:0] value);
    return int'($signed(value));
  endfunction

  function automatic bit register_listed(logic [7:0] address);
    if (address <= 8'h03) return 1;
    if (address >= 8'h04 && address <= 8'h0B) return 1;
    if (address >= 8'h10 && address <= 8'h2F) return 1;
    return 0;
  endfunction

  function automatic logic [47:0] config_word(logic [7:0] opcode, logic [7:0] address, logic [31:0] data);
    return {opcode, address, data};
  endfunction

  function automatic det_beat_t trailer_beat(int dropped_stream0, int dropped_others, bit abort, logic [16:0] set_tag);
    det_beat_t beat;
    beat.data = '0;
    beat.data[15:0] = dropped_stream0 > 65535 ? 16'hFFFF : 16'(dropped_stream0);
    beat.data[31:16] = dropped_others > 65535 ? 16'hFFFF : 16'(dropped_others);
    beat.data[48:32] = set_tag;
    beat.user = {10'(TRAILER_BIN), 5'd0, abort};
    beat.last = 1'b1;
    return beat;
  endfunction

  class chest_set;
    int index;
    logic [31:0] regs [64];
    logic [59:0] coef [ROWS];
    bit coef_known [ROWS];

    function new(int set_index = 0);
      index = set_index;
      reset_registers();
      foreach (coef[row]) begin
        coef[row] = '0;
        coef_known[row] = 0;
      end
    endfunction

    // the coefficient bank keeps its contents over a reset
    function void reset_registers();
      foreach (regs[address]) regs[address] = '0;
      regs[REG_OCC] = 32'h0000_0001;
      regs[REG_PORT_MAP] = 32'h00FA_C688;
      for (int segment = 0; segment < 32; segment++) regs[REG_CLASS_SEG + segment] = 32'h0000_03FF;
    endfunction

    function chest_set copy();
      chest_set other = new(index);
      foreach (regs[address]) other.regs[address] = regs[address];
      foreach (coef[row]) begin
        other.coef[row] = coef[row];
        other.coef_known[row] = coef_known[row];
      end
      return other;
    endfunction

    function void write_register(logic [7:0] address, logic [31:0] data);
      if (register_listed(address)) regs[address[5:0]] = data;
    endfunction

    // set index and tag as the trailer carries them
    function logic [16:0] set_tag();
      return {1'(index), regs[REG_CFG_TAG][15:0]};
    endfunction

    function int prb();
      return int'(regs[REG_OCC][8:0]);
    endfunction

    function int bin_count();
      return 3 * prb();
    endfunction

    function bit zc();
      return regs[REG_OCC][9];
    endfunction

    function bit low_papr();
      return regs[REG_OCC][10];
    endfunction

    function int layers();
      return int'(regs[REG_OCC][14:12]) + 1;
    endfunction

    function int port(int layer);
      return int'(regs[REG_PORT_MAP][3 * layer +: 3]);
    endfunction

    function int ref_offset();
      return int'(regs[REG_REF_OFFSET][11:0]);
    endfunction

    function logic [30:0] cinit(int group, int symbol);
      return regs[REG_CINIT + 2 * group + symbol][30:0];
    endfunction

    function int segment_first(int layer, int segment);
      return int'(regs[REG_CLASS_SEG + 4 * layer + segment][9:0]);
    endfunction

    function int segment_class(int layer, int segment);
      return int'(regs[REG_CLASS_SEG + 4 * layer + segment][19:16]);
    endfunction

    // highest segment 1 to 3 that has started, else segment 0
    function int class_at(int layer, int bin);
      for (int segment = 3; segment >= 1; segment--) begin
        if (segment_first(layer, segment) <= bin) return segment_class(layer, segment);
      end
      return segment_class(layer, 0);
    endfunction

    function int position(int bin);
      int count = bin_count();
      if (count <= 16) return bin;
      if (bin < 7) return bin;
      if (bin >= count - 8) return 8 + bin - (count - 8);
      return 7;
    endfunction

    function int window_start(int bin);
      int count = bin_count();
      int start = bin - 2;
      if (count <= TAPS) return 0;
      if (start < 0) return 0;
      if (start > count - TAPS) return count - TAPS;
      return start;
    endfunction
  endclass

  // the configuration-set rules, in stream 0 order
  class chest_model;
    chest_set sets [2];
    int active;
    bit pending;
    bit committed;
    logic [29:0] coef_hold;
    bit coef_hold_known;

    function new();
      sets[0] = new(0);
      sets[1] = new(1);
      core_reset();
    endfunction

    function void core_reset();
      sets[0].reset_registers();
      sets[1].reset_registers();
      active = 0;
      pending = 0;
      committed = 0;
      coef_hold = '0;
      coef_hold_known = 0;
    endfunction

    function int shadow();
      return 1 - active;
    endfunction

    function beat_outcome_t config_beat(int stream, logic [47:0] word);
      logic [7:0] opcode = word[47:40];
      logic [7:0] address = word[39:32];
      logic [31:0] data = word[31:0];
      chest_set target;

      if (stream != 0) return BEAT_DROPPED;
      if (pending) return BEAT_DROPPED;

      target = sets[shadow()];
      case (opcode)
        OP_REG_WRITE: target.write_register(address, data);
        OP_COEF_LOW: begin
          coef_hold = data[29:0];
          coef_hold_known = 1;
        end
        OP_COEF_HIGH: begin
          target.coef[address] = {data[29:0], coef_hold};
          target.coef_known[address] = coef_hold_known;
        end
        OP_COMMIT: begin
          pending = 1;
          committed = 1;
        end
        default: ;
      endcase
      return BEAT_EXECUTED;
    endfunction

    // called at an occasion's first sample beat; returns a copy of the set it runs on, so that later
    // writes to that set, once it is the shadow set again, leave the occasion's tag as it was
    function chest_set bind_occasion();
      if (pending) begin
        active = shadow();
        pending = 0;
      end
      return sets[active].copy();
    endfunction
  endclass

  class chest_occasion;
    chest_set settings;
    int prb;
    int bin_count;
    int subcarriers;
    int layers;
    logic [47:0] samples [];
    int ref_re [];
    int ref_im [];
    int raw_re [];
    int raw_im [];
    det_beat_t beats [$];
    string problem;
    int trailer_number;

    function new(int prb_count);
      prb = prb_count;
      bin_count = 3 * prb_count;
      subcarriers = 12 * prb_count;
      samples = new[STREAMS * PASSES * subcarriers];
      foreach (samples[index]) samples[index] = '0;
      problem = "";
      trailer_number = -1;
    endfunction

    function int sample_index(int stream, int pass, int subcarrier);
      return (stream * PASSES + pass) * subcarriers + subcarrier;
    endfunction

    function int ref_index(int symbol, int group, int m);
      return (2 * symbol + group) * 2 * bin_count + m;
    endfunction

    function int raw_index(int antenna, int bin, int port);
      return (antenna * bin_count + bin) * PORTS + port;
    endfunction

    function void gold(logic [30:0] cinit, int offset, int symbol, int group);
      int length = 2 * (offset + 2 * bin_count) + 2;
      bit x1 [];
      bit x2 [];
      x1 = new[length + 1600 + 31];
      x2 = new[length + 1600 + 31];
      for (int n = 0; n < 31; n++) begin
        x1[n] = (n == 0);
        x2[n] = cinit[n];
      end
      for (int n = 0; n < length + 1600; n++) begin
        x1[n + 31] = x1[n + 3] ^ x1[n];
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
      end
      for (int m = 0; m < 2 * bin_count; m++) begin
        int i = m + offset;
        bit c_re = x1[2 * i + 1600] ^ x2[2 * i + 1600];
        bit c_im = x1[2 * i + 1 + 1600] ^ x2[2 * i + 1 + 1600];
        ref_re[ref_index(symbol, group, m)] = c_re ? -90 : 90;
        ref_im[ref_index(symbol, group, m)] = c_im ? -90 : 90;
      end
    endfunction

    function void zadoff_chu(logic [31:0] qstep, logic [31:0] astep, int symbol);
      logic [31:0] theta = '0;
      logic [31:0] step = qstep;
      for (int m = 0; m < 2 * bin_count; m++) begin
        logic [31:0] rounded = theta + 32'h0040_0000;
        int phase = int'(rounded[31:23]);
        real angle = 2.0 * 3.14159265358979323846 * phase / 512.0;
        for (int group = 0; group < 2; group++) begin
          ref_re[ref_index(symbol, group, m)] = round_real(127.0 * $cos(angle));
          ref_im[ref_index(symbol, group, m)] = round_real(127.0 * $sin(angle));
        end
        theta = theta - step + astep;
        step = step + qstep;
      end
    endfunction

    function void make_reference();
      ref_re = new[4 * 2 * bin_count];
      ref_im = new[4 * 2 * bin_count];
      for (int symbol = 0; symbol < 2; symbol++) begin
        if (settings.zc()) begin
          zadoff_chu(settings.regs[REG_ZC_QSTEP + symbol], settings.regs[REG_ZC_ASTEP + symbol], symbol);
        end else begin
          for (int group = 0; group < 2; group++) begin
            int source_group = settings.low_papr() ? group : 0;
            gold(settings.cinit(source_group, symbol), settings.ref_offset(), symbol, group);
          end
        end
      end
    endfunction

    // despread and cover removal into one raw estimate per antenna, bin and port
    function void despread();
      raw_re = new[STREAMS * PASSES * bin_count * PORTS];
      raw_im = new[STREAMS * PASSES * bin_count * PORTS];
      for (int antenna = 0; antenna < STREAMS * PASSES; antenna++) begin
        int stream = antenna / PASSES;
        int pass = antenna % PASSES;
        for (int bin = 0; bin < bin_count; bin++) begin
          for (int group = 0; group < 2; group++) begin
            longint z_re [2][2];
            longint z_im [2][2];
            for (int k = 0; k < 2; k++) begin
              int sub = 2 * k + group;
              int m = 2 * bin + k;
              logic [47:0] beat = samples[sample_index(stream, pass, 4 * bin + sub)];
              for (int symbol = 0; symbol < 2; symbol++) begin
                longint x_re = signed12(beat[24 * symbol +: 12]);
                longint x_im = signed12(beat[24 * symbol + 12 +: 12]);
                longint r_re = ref_re[ref_index(symbol, group, m)];
                longint r_im = ref_im[ref_index(symbol, group, m)];
                z_re[k][symbol] = x_re * r_re + x_im * r_im;
                z_im[k][symbol] = x_im * r_re - x_re * r_im;
              end
            end
            for (int port = 0; port < PORTS; port++) begin
              longint sum_re = 0;
              longint sum_im = 0;
              if (((port >> 1) & 1) != group) continue;
              for (int k = 0; k < 2; k++) begin
                for (int symbol = 0; symbol < 2; symbol++) begin
                  int sign = 1;
                  if ((port & 1) && k == 1) sign = -sign;
                  if (port >= 4 && symbol == 1) sign = -sign;
                  sum_re += sign * z_re[k][symbol];
                  sum_im += sign * z_im[k][symbol];
                end
              end
              raw_re[raw_index(antenna, bin, port)] = round_shift(sum_re, 6);
              raw_im[raw_index(antenna, bin, port)] = round_shift(sum_im, 6);
            end
          end
        end
      end
    endfunction

    function void filter();
      beats.delete();
      for (int pass = 0; pass < PASSES; pass++) begin
        for (int bin = 0; bin < bin_count; bin++) begin
          for (int stream = 0; stream < STREAMS; stream++) begin
            int antenna = PASSES * stream + pass;
            det_beat_t beat;
            beat.data = '0;
            beat.user = {10'(bin), 6'(antenna)};
            beat.last = 1'b0;
            for (int layer = 0; layer < layers; layer++) begin
              int port = settings.port(layer);
              int start = settings.window_start(bin);
              int row = 16 * settings.class_at(layer, bin) + settings.position(bin);
              logic [59:0] weights = settings.coef[row];
              longint acc_re = 0;
              longint acc_im = 0;
              if (!settings.coef_known[row] && problem == "")
                $sformat(problem, "coefficient row %0d used by layer %0d bin %0d was never written", row, layer, bin);
              for (int tap = 0; tap < TAPS; tap++) begin
                longint weight = signed10(weights[10 * tap +: 10]);
                if (start + tap < bin_count) begin
                  acc_re += weight * raw_re[raw_index(antenna, start + tap, port)];
                  acc_im += weight * raw_im[raw_index(antenna, start + tap, port)];
                end
              end
              beat.data[32 * layer +: 16] = 16'(round_shift(acc_re, 9));
              beat.data[32 * layer + 16 +: 16] = 16'(round_shift(acc_im, 9));
            end
            beats.push_back(beat);
          end
        end
      end
    endfunction

    // expected data beats of the occasion on the given set
    function void compute(chest_set on);
      settings = on;
      layers = on.layers();
      if (on.prb() != prb)
        $sformat(problem, "occasion of %0d PRBs bound to a set of %0d PRBs", prb, on.prb());
      make_reference();
      despread();
      filter();
    endfunction
  endclass

endpackage
