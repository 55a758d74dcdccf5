module chest_tile #(
  parameter int MAC_LANES = 4,
  localparam int TASK_LANE_W = MAC_LANES > 4 ? 3 : 2
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   re_valid,
  input  logic [1:0]             re_sub,
  input  logic [47:0]            re_data,
  input  logic [31:0]            ref_data,
  input  logic                   ctl_advance,
  input  logic                   ctl_zero,
  input  logic                   ctl_task_valid,
  input  logic [TASK_LANE_W-1:0] ctl_task_lane,
  input  logic [2:0]             ctl_task_port,
  input  logic [2:0]             ctl_task_layer,
  input  logic                   ctl_task_last,
  input  logic [4:0]             ctl_task_slot,
  input  logic [59:0]            coef_data,
  output logic [63:0]            est_wdata,
  output logic [6:0]             est_waddr,
  output logic                   est_wen,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  // input registers
  logic                   reset_n;
  logic                   beat_valid;
  logic [1:0]             beat_sub;
  logic [47:0]            beat_data;
  logic [31:0]            beat_reference;
  logic                   advance;
  logic                   zero;
  logic                   task_valid;
  logic [TASK_LANE_W-1:0] task_lane;
  logic [2:0]             task_port;
  logic [2:0]             task_layer;
  logic                   task_last;
  logic [4:0]             task_slot;
  logic [59:0]            task_coefficients;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // the reset is registered with the commands, so a command is dropped
  // when core_rst_n is low in its own pin cycle
  always_ff @(posedge core_clk) begin
    beat_valid <= re_valid;
    advance <= ctl_advance;
    task_valid <= ctl_task_valid;
    beat_sub <= re_sub;
    beat_data <= re_data;
    beat_reference <= ref_data;
    zero <= ctl_zero;
    task_lane <= ctl_task_lane;
    task_port <= ctl_task_port;
    task_layer <= ctl_task_layer;
    task_last <= ctl_task_last;
    task_slot <= ctl_task_slot;
    task_coefficients <= coef_data;
  end

  // raw estimates
  logic             bin_write;
  logic [7:0][31:0] bin_data;

  chest_despread u_despread (
    .clock          (core_clk),
    .reset_n        (reset_n),
    .beat_valid     (beat_valid),
    .beat_sub       (beat_sub),
    .beat_data      (beat_data),
    .beat_reference (beat_reference),
    .bin_write      (bin_write),
    .bin_data       (bin_data)
  );

  // taps
  logic [5:0][7:0][31:0] taps;
  logic [5:0][31:0]      port_taps;

  chest_tap_window u_window (
    .clock       (core_clk),
    .test_enable (scan_en),
    .bin_write   (bin_write),
    .bin_data    (bin_data),
    .advance     (advance && reset_n),
    .zero        (zero),
    .taps        (taps)
  );

  chest_xbar u_xbar (
    .taps      (taps),
    .port      (task_port),
    .port_taps (port_taps)
  );

  // filter lanes
  logic [MAC_LANES-1:0]       result_valid;
  logic [MAC_LANES-1:0][31:0] result_estimate;
  logic [MAC_LANES-1:0][4:0]  result_slot;
  logic [MAC_LANES-1:0][2:0]  result_layer;
  logic [MAC_LANES-1:0]       result_last;

  for (genvar index = 0; index < MAC_LANES; index++) begin : lane
    chest_mac_lane u_lane (
      .clock             (core_clk),
      .reset_n           (reset_n),
      .test_enable       (scan_en),
      .task_start        (task_valid && reset_n && task_lane == TASK_LANE_W'(index)),
      .task_taps         (port_taps),
      .task_coefficients (task_coefficients),
      .task_slot         (task_slot),
      .task_layer        (task_layer),
      .task_last         (task_last),
      .result_valid      (result_valid[index]),
      .result_estimate   (result_estimate[index]),
      .result_slot       (result_slot[index]),
      .result_layer      (result_layer[index]),
      .result_last       (result_last[index])
    );
  end

  // estimate words
  chest_est_pack #(
    .LANES (MAC_LANES)
  ) u_est_pack (
    .clock           (core_clk),
    .reset_n         (reset_n),
    .result_valid    (result_valid),
    .result_estimate (result_estimate),
    .result_slot     (result_slot),
    .result_layer    (result_layer),
    .result_last     (result_last),
    .est_wdata       (est_wdata),
    .est_waddr       (est_waddr),
    .est_wen         (est_wen)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
