module chest_top (
  input  logic         core_clk,
  input  logic         fft_clk,
  input  logic         core_rst_n,
  input  logic         fft_rst_n,

  input  logic [47:0]  s_axis_fft0_tdata,
  input  logic         s_axis_fft0_tvalid,
  output logic         s_axis_fft0_tready,
  input  logic         s_axis_fft0_tuser,
  input  logic         s_axis_fft0_tlast,
  input  logic [47:0]  s_axis_fft1_tdata,
  input  logic         s_axis_fft1_tvalid,
  output logic         s_axis_fft1_tready,
  input  logic         s_axis_fft1_tuser,
  input  logic         s_axis_fft1_tlast,
  input  logic [47:0]  s_axis_fft2_tdata,
  input  logic         s_axis_fft2_tvalid,
  output logic         s_axis_fft2_tready,
  input  logic         s_axis_fft2_tuser,
  input  logic         s_axis_fft2_tlast,
  input  logic [47:0]  s_axis_fft3_tdata,
  input  logic         s_axis_fft3_tvalid,
  output logic         s_axis_fft3_tready,
  input  logic         s_axis_fft3_tuser,
  input  logic         s_axis_fft3_tlast,
  input  logic [47:0]  s_axis_fft4_tdata,
  input  logic         s_axis_fft4_tvalid,
  output logic         s_axis_fft4_tready,
  input  logic         s_axis_fft4_tuser,
  input  logic         s_axis_fft4_tlast,
  input  logic [47:0]  s_axis_fft5_tdata,
  input  logic         s_axis_fft5_tvalid,
  output logic         s_axis_fft5_tready,
  input  logic         s_axis_fft5_tuser,
  input  logic         s_axis_fft5_tlast,
  input  logic [47:0]  s_axis_fft6_tdata,
  input  logic         s_axis_fft6_tvalid,
  output logic         s_axis_fft6_tready,
  input  logic         s_axis_fft6_tuser,
  input  logic         s_axis_fft6_tlast,
  input  logic [47:0]  s_axis_fft7_tdata,
  input  logic         s_axis_fft7_tvalid,
  output logic         s_axis_fft7_tready,
  input  logic         s_axis_fft7_tuser,
  input  logic         s_axis_fft7_tlast,

  output logic [255:0] m_axis_det_tdata,
  output logic         m_axis_det_tvalid,
  input  logic         m_axis_det_tready,
  output logic [15:0]  m_axis_det_tuser,
  output logic         m_axis_det_tlast,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [21:0]  scan_in,
  output logic [21:0]  scan_out
);

  localparam int MAC_LANES = 4;
  localparam int TASK_LANE_W = 2;

  // stream ports as arrays
  logic [7:0][47:0] stream_data;
  logic [7:0]       stream_valid;
  logic [7:0]       stream_ready;
  logic [7:0]       stream_user;
  logic [7:0]       stream_last;

  assign stream_data = {s_axis_fft7_tdata, s_axis_fft6_tdata, s_axis_fft5_tdata, s_axis_fft4_tdata,
                        s_axis_fft3_tdata, s_axis_fft2_tdata, s_axis_fft1_tdata, s_axis_fft0_tdata};
  assign stream_valid = {s_axis_fft7_tvalid, s_axis_fft6_tvalid, s_axis_fft5_tvalid, s_axis_fft4_tvalid,
                         s_axis_fft3_tvalid, s_axis_fft2_tvalid, s_axis_fft1_tvalid, s_axis_fft0_tvalid};
  assign stream_user = {s_axis_fft7_tuser, s_axis_fft6_tuser, s_axis_fft5_tuser, s_axis_fft4_tuser,
                        s_axis_fft3_tuser, s_axis_fft2_tuser, s_axis_fft1_tuser, s_axis_fft0_tuser};
  assign stream_last = {s_axis_fft7_tlast, s_axis_fft6_tlast, s_axis_fft5_tlast, s_axis_fft4_tlast,
                        s_axis_fft3_tlast, s_axis_fft2_tlast, s_axis_fft1_tlast, s_axis_fft0_tlast};
  assign {s_axis_fft7_tready, s_axis_fft6_tready, s_axis_fft5_tready, s_axis_fft4_tready,
          s_axis_fft3_tready, s_axis_fft2_tready, s_axis_fft1_tready, s_axis_fft0_tready} = stream_ready;

  // reset synchronizers, one for each raw reset in each domain
  logic [2:0] core_in_core;
  logic [2:0] fft_in_core;
  logic [2:0] core_in_fft;
  logic [2:0] fft_in_fft;

  chest_reset_sync u_core_reset_core (
    .clock       (core_clk),
    .raw_reset_n (core_rst_n),
    .stage_n     (core_in_core)
  );

  chest_reset_sync u_fft_reset_core (
    .clock       (core_clk),
    .raw_reset_n (fft_rst_n),
    .stage_n     (fft_in_core)
  );

  chest_reset_sync u_core_reset_fft (
    .clock       (fft_clk),
    .raw_reset_n (core_rst_n),
    .stage_n     (core_in_fft)
  );

  chest_reset_sync u_fft_reset_fft (
    .clock       (fft_clk),
    .raw_reset_n (fft_rst_n),
    .stage_n     (fft_in_fft)
  );

  // core domain resets
  logic core_reset;
  logic abort;
  logic read_reset;
  logic output_clear;
  logic tile_reset_first;
  logic tile_reset_second;

  always_ff @(posedge core_clk) begin
    core_reset <= ~core_in_core[2];
    abort <= ~fft_in_core[2];
    read_reset <= ~(core_in_core[2] & fft_in_core[2]);
    tile_reset_first <= ~(core_in_core[2] & fft_in_core[2]);
    tile_reset_second <= tile_reset_first;
  end

  assign output_clear = ~core_in_core[1];

  // fft domain resets and the port enable
  logic write_reset;
  logic port_enable;

  always_ff @(posedge fft_clk) begin
    write_reset <= ~(core_in_fft[2] & fft_in_fft[2]);
    port_enable <= core_in_fft[1] & fft_in_fft[1] & ~write_reset;
  end

  // each side of a fifo clears its pointer only while it sees the other side in reset
  logic read_reset_seen;
  logic write_reset_seen;
  logic write_clear;
  logic read_clear;

  chest_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_read_reset_sync (
    .clock    (fft_clk),
    .data_in  (read_reset),
    .data_out (read_reset_seen)
  );

  chest_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_write_reset_sync (
    .clock    (core_clk),
    .data_in  (write_reset),
    .data_out (write_reset_seen)
  );

  assign write_clear = write_reset & read_reset_seen;
  assign read_clear = read_reset & write_reset_seen;

  // input fifos
  logic [7:0]       head_sample;
  logic [7:0]       head_config;
  logic [7:0][47:0] head_data;
  logic [7:0]       stream_pop;
  logic [7:0]       config_dropped;
  logic [7:0][47:0] sample_data;
  logic             take;
  logic             take_allowed;
  logic             parser_pop;

  assign stream_pop = {{7{take}}, take | parser_pop};

  chest_in_fifo #(
    .DROP_CONFIG (1'b0)
  ) u_fifo0 (
    .write_clock    (fft_clk),
    .write_reset    (write_reset),
    .write_clear    (write_clear),
    .port_enable    (port_enable),
    .test_mode      (test_mode),
    .s_tdata        (stream_data[0]),
    .s_tvalid       (stream_valid[0]),
    .s_tready       (stream_ready[0]),
    .s_tuser        (stream_user[0]),
    .s_tlast        (stream_last[0]),
    .read_clock     (core_clk),
    .read_reset     (read_reset),
    .read_clear     (read_clear),
    .head_sample    (head_sample[0]),
    .head_config    (head_config[0]),
    .head_data      (head_data[0]),
    .pop            (stream_pop[0]),
    .config_dropped (config_dropped[0]),
    .read_data      (sample_data[0])
  );

  chest_in_fifo #(
    .DROP_CONFIG (1'b1)
  ) u_fifo1 (
    .write_clock    (fft_clk),
    .write_reset    (write_reset),
    .write_clear    (write_clear),
    .port_enable    (port_enable),
    .test_mode      (test_mode),
    .s_tdata        (stream_data[1]),
    .s_tvalid       (stream_valid[1]),
    .s_tready       (stream_ready[1]),
    .s_tuser        (stream_user[1]),
    .s_tlast        (stream_last[1]),
    .read_clock     (core_clk),
    .read_reset     (read_reset),
    .read_clear     (read_clear),
    .head_sample    (head_sample[1]),
    .head_config    (head_config[1]),
    .head_data      (head_data[1]),
    .pop            (stream_pop[1]),
    .config_dropped (config_dropped[1]),
    .read_data      (sample_data[1])
  );

  chest_in_fifo #(
    .DROP_CONFIG (1'b1)
  ) u_fifo2 (
    .write_clock    (fft_clk),
    .write_reset    (write_reset),
    .write_clear    (write_clear),
    .port_enable    (port_enable),
    .test_mode      (test_mode),
    .s_tdata        (stream_data[2]),
    .s_tvalid       (stream_valid[2]),
    .s_tready       (stream_ready[2]),
    .s_tuser        (stream_user[2]),
    .s_tlast        (stream_last[2]),
    .read_clock     (core_clk),
    .read_reset     (read_reset),
    .read_clear     (read_clear),
    .head_sample    (head_sample[2]),
    .head_config    (head_config[2]),
    .head_data      (head_data[2]),
    .pop            (stream_pop[2]),
    .config_dropped (config_dropped[2]),
    .read_data      (sample_data[2])
  );

  chest_in_fifo #(
    .DROP_CONFIG (1'b1)
  ) u_fifo3 (
    .write_clock    (fft_clk),
    .write_reset    (write_reset),
    .write_clear    (write_clear),
    .port_enable    (port_enable),
    .test_mode      (test_mode),
    .s_tdata        (stream_data[3]),
    .s_tvalid       (stream_valid[3]),
    .s_tready       (stream_ready[3]),
    .s_tuser        (stream_user[3]),
    .s_tlast        (stream_last[3]),
    .read_clock     (core_clk),
    .read_reset     (read_reset),
    .read_clear     (read_clear),
    .head_sample    (head_sample[3]),
    .head_config    (head_config[3]),
    .head_data      (head_data[3]),
    .pop            (stream_pop[3]),
    .config_dropped (config_dropped[3]),
    .read_data      (sample_data[3])
  );

  chest_in_fifo #(
    .DROP_CONFIG (1'b1)
  ) u_fifo4 (
    .write_clock    (fft_clk),
    .write_reset    (write_reset),
    .write_clear    (write_clear),
    .port_enable    (port_enable),
    .test_mode      (test_mode),
    .s_tdata        (stream_data[4]),
    .s_tvalid       (stream_valid[4]),
    .s_tready       (stream_ready[4]),
    .s_tuser        (stream_user[4]),
    .s_tlast        (stream_last[4]),
    .read_clock     (core_clk),
    .read_reset     (read_reset),
    .read_clear     (read_clear),
    .head_sample    (head_sample[4]),
    .head_config    (head_config[4]),
    .head_data      (head_data[4]),
    .pop            (stream_pop[4]),
    .config_dropped (config_dropped[4]),
    .read_data      (sample_data[4])
  );

  chest_in_fifo #(
    .DROP_CONFIG (1'b1)
  ) u_fifo5 (
    .write_clock    (fft_clk),
    .write_reset    (write_reset),
    .write_clear    (write_clear),
    .port_enable    (port_enable),
    .test_mode      (test_mode),
    .s_tdata        (stream_data[5]),
    .s_tvalid       (stream_valid[5]),
    .s_tready       (stream_ready[5]),
    .s_tuser        (stream_user[5]),
    .s_tlast        (stream_last[5]),
    .read_clock     (core_clk),
    .read_reset     (read_reset),
    .read_clear     (read_clear),
    .head_sample    (head_sample[5]),
    .head_config    (head_config[5]),
    .head_data      (head_data[5]),
    .pop            (stream_pop[5]),
    .config_dropped (config_dropped[5]),
    .read_data      (sample_data[5])
  );

  chest_in_fifo #(
    .DROP_CONFIG (1'b1)
  ) u_fifo6 (
    .write_clock    (fft_clk),
    .write_reset    (write_reset),
    .write_clear    (write_clear),
    .port_enable    (port_enable),
    .test_mode      (test_mode),
    .s_tdata        (stream_data[6]),
    .s_tvalid       (stream_valid[6]),
    .s_tready       (stream_ready[6]),
    .s_tuser        (stream_user[6]),
    .s_tlast        (stream_last[6]),
    .read_clock     (core_clk),
    .read_reset     (read_reset),
    .read_clear     (read_clear),
    .head_sample    (head_sample[6]),
    .head_config    (head_config[6]),
    .head_data      (head_data[6]),
    .pop            (stream_pop[6]),
    .config_dropped (config_dropped[6]),
    .read_data      (sample_data[6])
  );

  chest_in_fifo #(
    .DROP_CONFIG (1'b1)
  ) u_fifo7 (
    .write_clock    (fft_clk),
    .write_reset    (write_reset),
    .write_clear    (write_clear),
    .port_enable    (port_enable),
    .test_mode      (test_mode),
    .s_tdata        (stream_data[7]),
    .s_tvalid       (stream_valid[7]),
    .s_tready       (stream_ready[7]),
    .s_tuser        (stream_user[7]),
    .s_tlast        (stream_last[7]),
    .read_clock     (core_clk),
    .read_reset     (read_reset),
    .read_clear     (read_clear),
    .head_sample    (head_sample[7]),
    .head_config    (head_config[7]),
    .head_data      (head_data[7]),
    .pop            (stream_pop[7]),
    .config_dropped (config_dropped[7]),
    .read_data      (sample_data[7])
  );

  // configuration
  logic                  first_beat;
  logic [1:0]            set_in_use;
  logic                  pending;
  logic                  bound_set;
  logic [15:0]           bound_tag;
  logic                  abort_owed;
  logic                  commit;
  logic                  commit_set;
  logic [1:0][9:0]       bin_count;
  logic [1:0][9:0]       last_bin;
  logic [1:0]            zadoff_chu;
  logic [1:0]            low_papr;
  logic [1:0][2:0]       last_layer;
  logic [1:0][23:0]      port_map;
  logic [1:0][11:0]      ref_offset;
  logic [1:0][3:0][30:0] cinit;
  logic [1:0][1:0][31:0] zc_qstep;
  logic [1:0][1:0][31:0] zc_astep;
  logic [1:0][7:0][29:0] segment_first;
  logic [1:0][7:0][15:0] segment_class;
  logic                  coef_read;
  logic                  coef_set;
  logic [7:0]            coef_row;
  logic [1:0]            coef_enable;
  logic [1:0]            coef_write;
  logic [1:0][7:0]       coef_address;
  logic [63:0]           coef_write_data;
  logic [1:0][63:0]      coef_read_data;
  logic                  config_dropped_first;

  chest_cfg_parser u_parser (
    .clock           (core_clk),
    .reset           (core_reset),
    .test_mode       (test_mode),
    .head_config     (head_config[0]),
    .head_data       (head_data[0]),
    .pop             (parser_pop),
    .config_dropped  (config_dropped_first),
    .first_beat            (first_beat),
    .set_in_use      (set_in_use),
    .pending         (pending),
    .bound_set       (bound_set),
    .bound_tag       (bound_tag),
    .commit          (commit),
    .commit_set      (commit_set),
    .bin_count            (bin_count),
    .last_bin        (last_bin),
    .zadoff_chu      (zadoff_chu),
    .low_papr        (low_papr),
    .last_layer      (last_layer),
    .port_map        (port_map),
    .ref_offset      (ref_offset),
    .cinit           (cinit),
    .zc_qstep        (zc_qstep),
    .zc_astep        (zc_astep),
    .segment_first   (segment_first),
    .segment_class   (segment_class),
    .coef_read       (coef_read),
    .coef_read_set   (coef_set),
    .coef_read_row   (coef_row),
    .coef_enable     (coef_enable),
    .coef_write      (coef_write),
    .coef_address    (coef_address),
    .coef_write_data (coef_write_data)
  );

  chest_sram_256x64 u_coef_mem0 (
    .clock        (core_clk),
    .enable       (coef_enable[0]),
    .write_enable (coef_write[0]),
    .address      (coef_address[0]),
    .write_data   (coef_write_data),
    .read_data    (coef_read_data[0])
  );

  chest_sram_256x64 u_coef_mem1 (
    .clock        (core_clk),
    .enable       (coef_enable[1]),
    .write_enable (coef_write[1]),
    .address      (coef_address[1]),
    .write_data   (coef_write_data),
    .read_data    (coef_read_data[1])
  );

  // scheduler
  logic                   sampling;
  logic                   sample_set;
  logic                   read_set;
  logic [1:0]             next_sub;
  logic                   take_bin_end;
  logic                   take_pass_end;
  logic                   sample_valid;
  logic [1:0]             sample_sub;
  logic                   advance;
  logic                   advance_zero;
  logic                   task_valid;
  logic [TASK_LANE_W-1:0] task_lane;
  logic [2:0]             task_port;
  logic [2:0]             task_layer;
  logic                   task_last;
  logic [4:0]             task_slot;
  logic                   slot_write;
  logic [4:0]             slot_index;
  logic                   slot_last_pass;
  logic                   slot_last_occasion;
  logic                   slot_free;
  logic                   reference_open;
  logic                   reference_ready;
  logic                   reference_readable;

  assign reference_ready = ~pending | reference_open;

  chest_sched #(
    .MAC_LANES   (MAC_LANES),
    .TASK_LANE_W (TASK_LANE_W)
  ) u_sched (
    .clock              (core_clk),
    .reset              (read_reset),
    .head_sample        (head_sample),
    .take               (take),
    .take_allowed       (take_allowed),
    .parser_pop         (parser_pop),
    .bound_set          (bound_set),
    .reference_ready    (reference_ready),
    .reference_readable (reference_readable),
    .abort_owed         (abort_owed),
    .bin_count               (bin_count),
    .last_bin           (last_bin),
    .last_layer         (last_layer),
    .port_map           (port_map),
    .segment_first      (segment_first),
    .segment_class      (segment_class),
    .first_beat               (first_beat),
    .set_in_use         (set_in_use),
    .sampling           (sampling),
    .sample_set         (sample_set),
    .read_set           (read_set),
    .next_sub           (next_sub),
    .take_bin_end       (take_bin_end),
    .take_pass_end      (take_pass_end),
    .sample_valid       (sample_valid),
    .sample_sub         (sample_sub),
    .advance            (advance),
    .advance_zero       (advance_zero),
    .task_valid         (task_valid),
    .task_lane          (task_lane),
    .task_port          (task_port),
    .task_layer         (task_layer),
    .task_last          (task_last),
    .task_slot          (task_slot),
    .coef_read          (coef_read),
    .coef_set           (coef_set),
    .coef_row           (coef_row),
    .slot_write         (slot_write),
    .slot_index         (slot_index),
    .slot_last_pass     (slot_last_pass),
    .slot_last_occasion (slot_last_occasion),
    .slot_free          (slot_free)
  );

  // reference
  logic [31:0]      reference;
  logic [1:0]       ref_enable;
  logic [1:0]       ref_write;
  logic [1:0][7:0]  ref_address;
  logic [1:0][63:0] ref_write_data;
  logic [1:0][63:0] ref_read_data;

  chest_ref_seq u_ref_seq (
    .clock             (core_clk),
    .reset             (core_reset),
    .read_reset        (read_reset),
    .test_mode         (test_mode),
    .commit            (commit),
    .commit_set        (commit_set),
    .sampling          (sampling),
    .sample_set        (sample_set),
    .reference_open    (reference_open),
    .reference_readable (reference_readable),
    .bin_count              (bin_count),
    .zadoff_chu        (zadoff_chu),
    .low_papr          (low_papr),
    .ref_offset        (ref_offset),
    .cinit             (cinit),
    .zc_qstep          (zc_qstep),
    .zc_astep          (zc_astep),
    .take              (take),
    .take_allowed      (take_allowed),
    .take_bin_end      (take_bin_end),
    .take_pass_end     (take_pass_end),
    .next_sub          (next_sub),
    .read_set          (read_set),
    .reference         (reference),
    .memory_enable     (ref_enable),
    .memory_write      (ref_write),
    .memory_address    (ref_address),
    .memory_write_data (ref_write_data),
    .memory_read_data  (ref_read_data)
  );

  chest_sram_256x64 u_ref_mem0 (
    .clock        (core_clk),
    .enable       (ref_enable[0]),
    .write_enable (ref_write[0]),
    .address      (ref_address[0]),
    .write_data   (ref_write_data[0]),
    .read_data    (ref_read_data[0])
  );

  chest_sram_256x64 u_ref_mem1 (
    .clock        (core_clk),
    .enable       (ref_enable[1]),
    .write_enable (ref_write[1]),
    .address      (ref_address[1]),
    .write_data   (ref_write_data[1]),
    .read_data    (ref_read_data[1])
  );

  // broadcast
  logic [7:0][47:0]       re_data;
  logic                   re_valid;
  logic [1:0]             re_sub;
  logic [31:0]            ref_data;
  logic                   ctl_advance;
  logic                   ctl_zero;
  logic                   ctl_task_valid;
  logic [TASK_LANE_W-1:0] ctl_task_lane;
  logic [2:0]             ctl_task_port;
  logic [2:0]             ctl_task_layer;
  logic                   ctl_task_last;
  logic [4:0]             ctl_task_slot;
  logic [59:0]            coef_data;

  chest_bcast #(
    .TASK_LANE_W (TASK_LANE_W)
  ) u_bcast (
    .clock          (core_clk),
    .reset          (read_reset),
    .sample_data    (sample_data),
    .sample_valid   (sample_valid),
    .sample_sub     (sample_sub),
    .reference      (reference),
    .advance        (advance),
    .advance_zero   (advance_zero),
    .task_valid     (task_valid),
    .task_lane      (task_lane),
    .task_port      (task_port),
    .task_layer     (task_layer),
    .task_last      (task_last),
    .task_slot      (task_slot),
    .coef_set       (coef_set),
    .coef_read_data (coef_read_data),
    .re_data        (re_data),
    .re_valid       (re_valid),
    .re_sub         (re_sub),
    .ref_data       (ref_data),
    .ctl_advance    (ctl_advance),
    .ctl_zero       (ctl_zero),
    .ctl_task_valid (ctl_task_valid),
    .ctl_task_lane  (ctl_task_lane),
    .ctl_task_port  (ctl_task_port),
    .ctl_task_layer (ctl_task_layer),
    .ctl_task_last  (ctl_task_last),
    .ctl_task_slot  (ctl_task_slot),
    .coef_data      (coef_data)
  );

  // tiles, tile t in column t mod 4
  logic             tile_reset_n;
  logic [7:0][63:0] est_write_data;
  logic [7:0][6:0]  est_write_address;
  logic [7:0]       est_write_enable;
  logic [7:0][3:0]  tile_scan_out;

  assign tile_reset_n = ~tile_reset_second;

  // scan chains
  // chains 0 to 15 pass a lower tile and the tile above it. the top's own
  // chains 16 to 21 are stitched after placement
  assign scan_out[3:0] = tile_scan_out[4];
  assign scan_out[7:4] = tile_scan_out[5];
  assign scan_out[11:8] = tile_scan_out[6];
  assign scan_out[15:12] = tile_scan_out[7];
  assign scan_out[21:16] = '0;

  chest_tile u_tile0 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_reset_n),
    .re_valid       (re_valid),
    .re_sub         (re_sub),
    .re_data        (re_data[0]),
    .ref_data       (ref_data),
    .ctl_advance    (ctl_advance),
    .ctl_zero       (ctl_zero),
    .ctl_task_valid (ctl_task_valid),
    .ctl_task_lane  (ctl_task_lane),
    .ctl_task_port  (ctl_task_port),
    .ctl_task_layer (ctl_task_layer),
    .ctl_task_last  (ctl_task_last),
    .ctl_task_slot  (ctl_task_slot),
    .coef_data      (coef_data),
    .est_wdata      (est_write_data[0]),
    .est_waddr      (est_write_address[0]),
    .est_wen        (est_write_enable[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (tile_scan_out[0])
  );

  chest_tile u_tile1 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_reset_n),
    .re_valid       (re_valid),
    .re_sub         (re_sub),
    .re_data        (re_data[1]),
    .ref_data       (ref_data),
    .ctl_advance    (ctl_advance),
    .ctl_zero       (ctl_zero),
    .ctl_task_valid (ctl_task_valid),
    .ctl_task_lane  (ctl_task_lane),
    .ctl_task_port  (ctl_task_port),
    .ctl_task_layer (ctl_task_layer),
    .ctl_task_last  (ctl_task_last),
    .ctl_task_slot  (ctl_task_slot),
    .coef_data      (coef_data),
    .est_wdata      (est_write_data[1]),
    .est_waddr      (est_write_address[1]),
    .est_wen        (est_write_enable[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (tile_scan_out[1])
  );

  chest_tile u_tile2 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_reset_n),
    .re_valid       (re_valid),
    .re_sub         (re_sub),
    .re_data        (re_data[2]),
    .ref_data       (ref_data),
    .ctl_advance    (ctl_advance),
    .ctl_zero       (ctl_zero),
    .ctl_task_valid (ctl_task_valid),
    .ctl_task_lane  (ctl_task_lane),
    .ctl_task_port  (ctl_task_port),
    .ctl_task_layer (ctl_task_layer),
    .ctl_task_last  (ctl_task_last),
    .ctl_task_slot  (ctl_task_slot),
    .coef_data      (coef_data),
    .est_wdata      (est_write_data[2]),
    .est_waddr      (est_write_address[2]),
    .est_wen        (est_write_enable[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (tile_scan_out[2])
  );

  chest_tile u_tile3 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_reset_n),
    .re_valid       (re_valid),
    .re_sub         (re_sub),
    .re_data        (re_data[3]),
    .ref_data       (ref_data),
    .ctl_advance    (ctl_advance),
    .ctl_zero       (ctl_zero),
    .ctl_task_valid (ctl_task_valid),
    .ctl_task_lane  (ctl_task_lane),
    .ctl_task_port  (ctl_task_port),
    .ctl_task_layer (ctl_task_layer),
    .ctl_task_last  (ctl_task_last),
    .ctl_task_slot  (ctl_task_slot),
    .coef_data      (coef_data),
    .est_wdata      (est_write_data[3]),
    .est_waddr      (est_write_address[3]),
    .est_wen        (est_write_enable[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (tile_scan_out[3])
  );

  chest_tile u_tile4 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_reset_n),
    .re_valid       (re_valid),
    .re_sub         (re_sub),
    .re_data        (re_data[4]),
    .ref_data       (ref_data),
    .ctl_advance    (ctl_advance),
    .ctl_zero       (ctl_zero),
    .ctl_task_valid (ctl_task_valid),
    .ctl_task_lane  (ctl_task_lane),
    .ctl_task_port  (ctl_task_port),
    .ctl_task_layer (ctl_task_layer),
    .ctl_task_last  (ctl_task_last),
    .ctl_task_slot  (ctl_task_slot),
    .coef_data      (coef_data),
    .est_wdata      (est_write_data[4]),
    .est_waddr      (est_write_address[4]),
    .est_wen        (est_write_enable[4]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_out[0]),
    .scan_out       (tile_scan_out[4])
  );

  chest_tile u_tile5 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_reset_n),
    .re_valid       (re_valid),
    .re_sub         (re_sub),
    .re_data        (re_data[5]),
    .ref_data       (ref_data),
    .ctl_advance    (ctl_advance),
    .ctl_zero       (ctl_zero),
    .ctl_task_valid (ctl_task_valid),
    .ctl_task_lane  (ctl_task_lane),
    .ctl_task_port  (ctl_task_port),
    .ctl_task_layer (ctl_task_layer),
    .ctl_task_last  (ctl_task_last),
    .ctl_task_slot  (ctl_task_slot),
    .coef_data      (coef_data),
    .est_wdata      (est_write_data[5]),
    .est_waddr      (est_write_address[5]),
    .est_wen        (est_write_enable[5]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_out[1]),
    .scan_out       (tile_scan_out[5])
  );

  chest_tile u_tile6 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_reset_n),
    .re_valid       (re_valid),
    .re_sub         (re_sub),
    .re_data        (re_data[6]),
    .ref_data       (ref_data),
    .ctl_advance    (ctl_advance),
    .ctl_zero       (ctl_zero),
    .ctl_task_valid (ctl_task_valid),
    .ctl_task_lane  (ctl_task_lane),
    .ctl_task_port  (ctl_task_port),
    .ctl_task_layer (ctl_task_layer),
    .ctl_task_last  (ctl_task_last),
    .ctl_task_slot  (ctl_task_slot),
    .coef_data      (coef_data),
    .est_wdata      (est_write_data[6]),
    .est_waddr      (est_write_address[6]),
    .est_wen        (est_write_enable[6]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_out[2]),
    .scan_out       (tile_scan_out[6])
  );

  chest_tile u_tile7 (
    .core_clk       (core_clk),
    .core_rst_n     (tile_reset_n),
    .re_valid       (re_valid),
    .re_sub         (re_sub),
    .re_data        (re_data[7]),
    .ref_data       (ref_data),
    .ctl_advance    (ctl_advance),
    .ctl_zero       (ctl_zero),
    .ctl_task_valid (ctl_task_valid),
    .ctl_task_lane  (ctl_task_lane),
    .ctl_task_port  (ctl_task_port),
    .ctl_task_layer (ctl_task_layer),
    .ctl_task_last  (ctl_task_last),
    .ctl_task_slot  (ctl_task_slot),
    .coef_data      (coef_data),
    .est_wdata      (est_write_data[7]),
    .est_waddr      (est_write_address[7]),
    .est_wen        (est_write_enable[7]),
    .scan_en        (scan_en),
    .scan_in        (tile_scan_out[3]),
    .scan_out       (tile_scan_out[7])
  );

  // estimate memories, memory t written by tile t
  logic [7:0]       est_read_enable;
  logic [7:0][6:0]  est_read_address;
  logic [7:0][63:0] est_read_data;

  chest_sram_128x64_1r1w u_est_mem0 (
    .clock         (core_clk),
    .write_enable  (est_write_enable[0]),
    .write_address (est_write_address[0]),
    .write_data    (est_write_data[0]),
    .read_enable   (est_read_enable[0]),
    .read_address  (est_read_address[0]),
    .read_data     (est_read_data[0])
  );

  chest_sram_128x64_1r1w u_est_mem1 (
    .clock         (core_clk),
    .write_enable  (est_write_enable[1]),
    .write_address (est_write_address[1]),
    .write_data    (est_write_data[1]),
    .read_enable   (est_read_enable[1]),
    .read_address  (est_read_address[1]),
    .read_data     (est_read_data[1])
  );

  chest_sram_128x64_1r1w u_est_mem2 (
    .clock         (core_clk),
    .write_enable  (est_write_enable[2]),
    .write_address (est_write_address[2]),
    .write_data    (est_write_data[2]),
    .read_enable   (est_read_enable[2]),
    .read_address  (est_read_address[2]),
    .read_data     (est_read_data[2])
  );

  chest_sram_128x64_1r1w u_est_mem3 (
    .clock         (core_clk),
    .write_enable  (est_write_enable[3]),
    .write_address (est_write_address[3]),
    .write_data    (est_write_data[3]),
    .read_enable   (est_read_enable[3]),
    .read_address  (est_read_address[3]),
    .read_data     (est_read_data[3])
  );

  chest_sram_128x64_1r1w u_est_mem4 (
    .clock         (core_clk),
    .write_enable  (est_write_enable[4]),
    .write_address (est_write_address[4]),
    .write_data    (est_write_data[4]),
    .read_enable   (est_read_enable[4]),
    .read_address  (est_read_address[4]),
    .read_data     (est_read_data[4])
  );

  chest_sram_128x64_1r1w u_est_mem5 (
    .clock         (core_clk),
    .write_enable  (est_write_enable[5]),
    .write_address (est_write_address[5]),
    .write_data    (est_write_data[5]),
    .read_enable   (est_read_enable[5]),
    .read_address  (est_read_address[5]),
    .read_data     (est_read_data[5])
  );

  chest_sram_128x64_1r1w u_est_mem6 (
    .clock         (core_clk),
    .write_enable  (est_write_enable[6]),
    .write_address (est_write_address[6]),
    .write_data    (est_write_data[6]),
    .read_enable   (est_read_enable[6]),
    .read_address  (est_read_address[6]),
    .read_data     (est_read_data[6])
  );

  chest_sram_128x64_1r1w u_est_mem7 (
    .clock         (core_clk),
    .write_enable  (est_write_enable[7]),
    .write_address (est_write_address[7]),
    .write_data    (est_write_data[7]),
    .read_enable   (est_read_enable[7]),
    .read_address  (est_read_address[7]),
    .read_data     (est_read_data[7])
  );

  // merge
  chest_merge u_merge (
    .clock              (core_clk),
    .reset              (core_reset),
    .chain_reset        (read_reset),
    .abort              (abort),
    .output_clear       (output_clear),
    .test_mode          (test_mode),
    .completion_write   (est_write_enable[0]),
    .completion_word    (est_write_address[0][1:0]),
    .est_read_enable    (est_read_enable),
    .est_read_address   (est_read_address),
    .est_read_data      (est_read_data),
    .slot_write         (slot_write),
    .slot_index         (slot_index),
    .slot_last_pass     (slot_last_pass),
    .slot_last_occasion (slot_last_occasion),
    .slot_free          (slot_free),
    .occasion_start     (first_beat),
    .occasion_set       (bound_set),
    .occasion_tag       (bound_tag),
    .drop_first         (config_dropped_first),
    .drop_other         (config_dropped[7:1]),
    .abort_owed         (abort_owed),
    .m_axis_det_tdata   (m_axis_det_tdata),
    .m_axis_det_tvalid  (m_axis_det_tvalid),
    .m_axis_det_tready  (m_axis_det_tready),
    .m_axis_det_tuser   (m_axis_det_tuser),
    .m_axis_det_tlast   (m_axis_det_tlast)
  );

endmodule
