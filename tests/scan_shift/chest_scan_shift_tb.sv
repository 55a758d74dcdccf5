`timescale 1ns/1ps

module chest_scan_shift_tb;

  parameter bit TOP = 1'b0;
  localparam int CHAINS = TOP ? 22 : 4;
  localparam int PATTERN_BITS = 64;
  localparam realtime PERIOD = 10.0;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int pair = -1;

  // netlist under test
  // both clocks of the top run from one source, because in shift every chain
  // keeps to one clock and no path crosses between them
  if (TOP) begin : level
    chest_top dut (
      .core_clk           (clock),
      .fft_clk            (clock),
      .core_rst_n         (1'b1),
      .fft_rst_n          (1'b1),
      .s_axis_fft0_tdata  ('0),
      .s_axis_fft0_tvalid (1'b0),
      .s_axis_fft0_tready (),
      .s_axis_fft0_tuser  (1'b0),
      .s_axis_fft0_tlast  (1'b0),
      .s_axis_fft1_tdata  ('0),
      .s_axis_fft1_tvalid (1'b0),
      .s_axis_fft1_tready (),
      .s_axis_fft1_tuser  (1'b0),
      .s_axis_fft1_tlast  (1'b0),
      .s_axis_fft2_tdata  ('0),
      .s_axis_fft2_tvalid (1'b0),
      .s_axis_fft2_tready (),
      .s_axis_fft2_tuser  (1'b0),
      .s_axis_fft2_tlast  (1'b0),
      .s_axis_fft3_tdata  ('0),
      .s_axis_fft3_tvalid (1'b0),
      .s_axis_fft3_tready (),
      .s_axis_fft3_tuser  (1'b0),
      .s_axis_fft3_tlast  (1'b0),
      .s_axis_fft4_tdata  ('0),
      .s_axis_fft4_tvalid (1'b0),
      .s_axis_fft4_tready (),
      .s_axis_fft4_tuser  (1'b0),
      .s_axis_fft4_tlast  (1'b0),
      .s_axis_fft5_tdata  ('0),
      .s_axis_fft5_tvalid (1'b0),
      .s_axis_fft5_tready (),
      .s_axis_fft5_tuser  (1'b0),
      .s_axis_fft5_tlast  (1'b0),
      .s_axis_fft6_tdata  ('0),
      .s_axis_fft6_tvalid (1'b0),
      .s_axis_fft6_tready (),
      .s_axis_fft6_tuser  (1'b0),
      .s_axis_fft6_tlast  (1'b0),
      .s_axis_fft7_tdata  ('0),
      .s_axis_fft7_tvalid (1'b0),
      .s_axis_fft7_tready (),
      .s_axis_fft7_tuser  (1'b0),
      .s_axis_fft7_tlast  (1'b0),
      .m_axis_det_tdata   (),
      .m_axis_det_tvalid  (),
      .m_axis_det_tready  (1'b0),
      .m_axis_det_tuser   (),
      .m_axis_det_tlast   (),
      .scan_en            (1'b1),
      .test_mode          (1'b1),
      .scan_in            (scan_in),
      .scan_out           (scan_out)
    );

    // one tile pair per run
    // with +pair=N only the chains through tiles N and N + 4 and the top's own
    // chains shift. the other tiles' clocks are held low at the buffers that
    // the netlist writer puts in front of them, because clocking idle tiles
    // takes most of the run time
    initial begin
      if ($value$plusargs("pair=%d", pair)) begin
        if (pair != 0) begin
          force dut.shift_clock_u_tile0 = 1'b0;
          force dut.shift_clock_u_tile4 = 1'b0;
        end
        if (pair != 1) begin
          force dut.shift_clock_u_tile1 = 1'b0;
          force dut.shift_clock_u_tile5 = 1'b0;
        end
        if (pair != 2) begin
          force dut.shift_clock_u_tile2 = 1'b0;
          force dut.shift_clock_u_tile6 = 1'b0;
        end
        if (pair != 3) begin
          force dut.shift_clock_u_tile3 = 1'b0;
          force dut.shift_clock_u_tile7 = 1'b0;
        end
      end
    end
  end else begin : level
    chest_tile dut (
      .core_clk       (clock),
      .core_rst_n     (1'b1),
      .re_valid       (1'b0),
      .re_sub         ('0),
      .re_data        ('0),
      .ref_data       ('0),
      .ctl_advance    (1'b0),
      .ctl_zero       (1'b0),
      .ctl_task_valid (1'b0),
      .ctl_task_lane  ('0),
      .ctl_task_port  ('0),
      .ctl_task_layer ('0),
      .ctl_task_last  (1'b0),
      .ctl_task_slot  ('0),
      .coef_data      ('0),
      .est_wdata      (),
      .est_waddr      (),
      .est_wen        (),
      .scan_en        (1'b1),
      .scan_in        (scan_in),
      .scan_out       (scan_out)
    );
  end

  // expected chains
  // one line per chain: index, length in flops, and 1 where the chain inverts
  int length [CHAINS];
  bit inverts [CHAINS];
  bit listed [CHAINS];
  bit active [CHAINS];
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int errors [CHAINS];
  int longest;
  string expect_file;
  string level_name;

  task automatic read_chains();
    int handle;
    int chain;
    int flops;
    int inversion;
    int count;
    if (!$value$plusargs("chains=%s", expect_file)) begin
      $display("FAIL scan_shift: no +chains=FILE");
      $finish;
    end
    handle = $fopen(expect_file, "r");
    if (handle == 0) begin
      $display("FAIL scan_shift: cannot open %s", expect_file);
      $finish;
    end
    count = 0;
    while ($fscanf(handle, "%d %d %d\n", chain, flops, inversion) == 3) begin
      if (chain < 0 || chain >= CHAINS || listed[chain] || flops < 1) begin
        $display("FAIL scan_shift: bad line for chain %0d in %s", chain, expect_file);
        $finish;
      end
      listed[chain] = 1'b1;
      length[chain] = flops;
      inverts[chain] = inversion[0];
      count++;
    end
    if (!$feof(handle) || count != CHAINS) begin
      $display("FAIL scan_shift: %s lists %0d of %0d chains or has an unread line", expect_file, count, CHAINS);
      $finish;
    end
    $fclose(handle);
  endtask

  // shift
  // bit i of a chain's pattern enters before edge i + 1 and must appear at
  // scan_out after edge i + length, inverted where the chain inverts
  int edge_count;
  int position;
  logic expected;

  initial begin
    read_chains();
    void'($value$plusargs("pair=%d", pair));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      active[chain] = !TOP || pair < 0 || chain >= 16 || chain / 4 == pair;
      pattern[chain] = {$urandom, $urandom};
      errors[chain] = 0;
      if (active[chain] && length[chain] > longest) begin
        longest = length[chain];
      end
    end

    for (edge_count = 1; edge_count <= longest + PATTERN_BITS; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!active[chain]) begin
          scan_in[chain] = 1'bx;
        end else if (edge_count <= PATTERN_BITS) begin
          scan_in[chain] = pattern[chain][edge_count - 1];
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = edge_count - length[chain];
        if (active[chain] && position >= 0 && position < PATTERN_BITS) begin
          expected = pattern[chain][position] ^ inverts[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              $display("chain %0d: bit %0d came out as %b after edge %0d, expected %b", chain, position,
                       scan_out[chain], edge_count, expected);
            end
            errors[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (active[chain] && inverts[chain]) begin
        $display("chain %0d: %0d flops, inverting, %0d of %0d bits wrong", chain, length[chain],
                 errors[chain], PATTERN_BITS);
      end else if (active[chain]) begin
        $display("chain %0d: %0d flops, not inverting, %0d of %0d bits wrong", chain, length[chain],
                 errors[chain], PATTERN_BITS);
      end
    end
    $display("shifted %0d edges, %0.0f ns of shift", longest + PATTERN_BITS, $realtime);
    level_name = "chest_tile";
    if (TOP) begin
      level_name = "chest_top";
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        $display("FAIL scan_shift %s", level_name);
        $finish;
      end
    end
    $display("PASS scan_shift %s", level_name);
    $finish;
  end

endmodule
