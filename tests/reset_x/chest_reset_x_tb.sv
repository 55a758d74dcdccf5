`timescale 1ns/1fs

module chest_reset_x_tb;

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime FFT_PERIOD = 1.3563;
  localparam realtime ASSERT_NS = 20.37;
  localparam int KNOWN_EDGE = 3;
  localparam int USER_EDGE = 5;
  localparam int READY_EDGES = 16;
  localparam int RUN_CYCLES = 400;

  logic        core_clk = 1'b0;
  logic        fft_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fft_rst_n = 1'b1;
  logic [7:0]  ready;
  logic [255:0] det_data;
  logic        det_valid;
  logic [15:0] det_user;
  logic        det_last;
  logic [21:0] scan_out;

  chest_top dut (
    .core_clk           (core_clk),
    .fft_clk            (fft_clk),
    .core_rst_n         (core_rst_n),
    .fft_rst_n          (fft_rst_n),
    .s_axis_fft0_tdata  ('0),
    .s_axis_fft0_tvalid (1'b0),
    .s_axis_fft0_tready (ready[0]),
    .s_axis_fft0_tuser  (1'b0),
    .s_axis_fft0_tlast  (1'b0),
    .s_axis_fft1_tdata  ('0),
    .s_axis_fft1_tvalid (1'b0),
    .s_axis_fft1_tready (ready[1]),
    .s_axis_fft1_tuser  (1'b0),
    .s_axis_fft1_tlast  (1'b0),
    .s_axis_fft2_tdata  ('0),
    .s_axis_fft2_tvalid (1'b0),
    .s_axis_fft2_tready (ready[2]),
    .s_axis_fft2_tuser  (1'b0),
    .s_axis_fft2_tlast  (1'b0),
    .s_axis_fft3_tdata  ('0),
    .s_axis_fft3_tvalid (1'b0),
    .s_axis_fft3_tready (ready[3]),
    .s_axis_fft3_tuser  (1'b0),
    .s_axis_fft3_tlast  (1'b0),
    .s_axis_fft4_tdata  ('0),
    .s_axis_fft4_tvalid (1'b0),
    .s_axis_fft4_tready (ready[4]),
    .s_axis_fft4_tuser  (1'b0),
    .s_axis_fft4_tlast  (1'b0),
    .s_axis_fft5_tdata  ('0),
    .s_axis_fft5_tvalid (1'b0),
    .s_axis_fft5_tready (ready[5]),
    .s_axis_fft5_tuser  (1'b0),
    .s_axis_fft5_tlast  (1'b0),
    .s_axis_fft6_tdata  ('0),
    .s_axis_fft6_tvalid (1'b0),
    .s_axis_fft6_tready (ready[6]),
    .s_axis_fft6_tuser  (1'b0),
    .s_axis_fft6_tlast  (1'b0),
    .s_axis_fft7_tdata  ('0),
    .s_axis_fft7_tvalid (1'b0),
    .s_axis_fft7_tready (ready[7]),
    .s_axis_fft7_tuser  (1'b0),
    .s_axis_fft7_tlast  (1'b0),
    .m_axis_det_tdata   (det_data),
    .m_axis_det_tvalid  (det_valid),
    .m_axis_det_tready  (1'b1),
    .m_axis_det_tuser   (det_user),
    .m_axis_det_tlast   (det_last),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  // clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #0.21;
    forever #(FFT_PERIOD / 2) fft_clk = ~fft_clk;
  end

  // edges since the assertion and since the release
  logic asserted = 1'b0;
  logic released = 1'b0;
  int   core_edges = 0;
  int   fft_edges = 0;
  int   release_edges = 0;

  always @(posedge core_clk) begin
    if (asserted) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge fft_clk) begin
    if (asserted) begin
      fft_edges <= fft_edges + 1;
    end
    if (released) begin
      release_edges <= release_edges + 1;
    end
  end

  // samples 1 ps after every edge of either clock
  int errors = 0;
  int samples = 0;
  int ready_edge = -1;
  int last_unknown_valid = 0;
  int last_unknown_user = 0;
  int last_unknown_ready = 0;

  task automatic report(input string text);
    errors = errors + 1;
    if (errors <= 10) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
  endtask

  // icarus 13 gives a stale $isunknown of a concatenation after a !== compare, so each signal is tested alone
  always @(core_clk or fft_clk) begin
    #0.001;
    if (asserted) begin
      samples = samples + 1;
      if ($isunknown(det_valid)) begin
        last_unknown_valid = core_edges;
      end
      if ($isunknown(det_user) || $isunknown(det_last)) begin
        last_unknown_user = core_edges;
      end
      if ($isunknown(ready)) begin
        last_unknown_ready = fft_edges;
      end
      // no beat is offered, so tvalid stays 0 after the release
      if (core_edges >= KNOWN_EDGE && det_valid !== 1'b0) begin
        report($sformatf("m_axis_det_tvalid is %b at core_clk edge %0d", det_valid, core_edges));
      end
      // tuser and tlast take the merge's reset, registered after the third stage, so two edges later
      if (core_edges >= USER_EDGE && ($isunknown(det_user) || $isunknown(det_last))) begin
        report($sformatf("m_axis_det_tuser %h tlast %b at core_clk edge %0d", det_user, det_last, core_edges));
      end
      if (fft_edges >= KNOWN_EDGE && $isunknown(ready)) begin
        report($sformatf("s_axis_fft_tready %b at fft_clk edge %0d", ready, fft_edges));
      end
      if (fft_edges >= KNOWN_EDGE && !released && ready !== 8'h00) begin
        report($sformatf("s_axis_fft_tready %b in reset at fft_clk edge %0d", ready, fft_edges));
      end
      if (released && ready_edge < 0 && ready === 8'hFF) begin
        ready_edge = release_edges;
      end
      if (released && release_edges >= READY_EDGES && ready !== 8'hFF) begin
        report($sformatf("s_axis_fft_tready %b at fft_clk edge %0d after the release", ready, release_edges));
      end
    end
  end

  // reset, held for the specification's minimum unless +reset_cycles= shortens it
  int reset_cycles = 18;
  realtime reset_ns;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    reset_ns = reset_cycles * FFT_PERIOD;

    #(ASSERT_NS);
    core_rst_n = 1'b0;
    fft_rst_n = 1'b0;
    asserted = 1'b1;
    #(reset_ns);
    core_rst_n = 1'b1;
    fft_rst_n = 1'b1;
    released = 1'b1;

    repeat (RUN_CYCLES) begin
      @(posedge core_clk);
    end
    #0.5;

    $display("reset held %0.4f ns (%0d fft_clk cycles), %0d samples over %0d core_clk and %0d fft_clk edges",
             reset_ns, reset_cycles, samples, core_edges, fft_edges);
    $display("last unknown: tvalid at core_clk edge %0d, tuser or tlast at core_clk edge %0d, tready at fft_clk edge %0d",
             last_unknown_valid, last_unknown_user, last_unknown_ready);
    $display("tready of every stream 1 from fft_clk edge %0d after the release", ready_edge);
    if (ready_edge < 0 || ready_edge > READY_EDGES) begin
      report("tready did not rise in time");
    end
    if (errors == 0) begin
      $display("PASS reset_x");
    end else begin
      $display("FAIL reset_x: %0d errors", errors);
    end
    $finish;
  end

endmodule
