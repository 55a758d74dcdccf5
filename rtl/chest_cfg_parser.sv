module chest_cfg_parser (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   test_mode,

  input  logic                   head_config,
  input  logic [47:0]            head_data,
  output logic                   pop,
  output logic                   config_dropped,

  input  logic                   first_beat,
  input  logic [1:0]             set_in_use,
  output logic                   pending,
  output logic                   bound_set,
  output logic [15:0]            bound_tag,
  output logic                   commit,
  output logic                   commit_set,

  output logic [1:0][9:0]        bin_count,
  output logic [1:0][9:0]        last_bin,
  output logic [1:0]             zadoff_chu,
  output logic [1:0]             low_papr,
  output logic [1:0][2:0]        last_layer,
  output logic [1:0][23:0]       port_map,
  output logic [1:0][11:0]       ref_offset,
  output logic [1:0][3:0][30:0]  cinit,
  output logic [1:0][1:0][31:0]  zc_qstep,
  output logic [1:0][1:0][31:0]  zc_astep,
  output logic [1:0][7:0][29:0]  segment_first,
  output logic [1:0][7:0][15:0]  segment_class,

  input  logic                   coef_read,
  input  logic                   coef_read_set,
  input  logic [7:0]             coef_read_row,
  output logic [1:0]             coef_enable,
  output logic [1:0]             coef_write,
  output logic [1:0][7:0]        coef_address,
  output logic [63:0]            coef_write_data
);

  localparam logic [7:0] REG_WRITE = 8'h01;
  localparam logic [7:0] COEF_LOW = 8'h02;
  localparam logic [7:0] COEF_HIGH = 8'h03;
  localparam logic [7:0] COMMIT = 8'h04;

  logic        current_set;
  logic        shadow_set;
  logic        drop;
  logic        execute;
  logic [7:0]  opcode;
  logic [7:0]  address;
  logic [31:0] data;
  logic        known_write;
  logic        register_write;
  logic        coef_low;
  logic        coef_high;
  logic [29:0] coef_hold;
  logic        hold_clock;
  logic [9:0]  bins_written;
  logic [31:0] zero_bus;
  logic [14:0] occasion_bus;
  logic [23:0] port_map_bus;
  logic [19:0] segment_bus;
  logic [1:0][15:0] tag;

  assign shadow_set = ~current_set;
  assign bound_set = pending ? shadow_set : current_set;
  assign bound_tag = tag[bound_set];
  assign opcode = head_data[47:40];
  assign address = head_data[39:32];
  assign data = head_data[31:0];

  // a pending set takes no more writes, and a set still in use holds stream 0
  assign known_write = (opcode == REG_WRITE) | (opcode == COEF_LOW) | (opcode == COEF_HIGH);
  assign drop = head_config & pending;
  assign execute = head_config & ~pending & ~set_in_use[shadow_set];
  assign pop = drop | execute;
  assign config_dropped = drop;

  assign commit = execute & (opcode == COMMIT);
  assign commit_set = shadow_set;

  // a beat is decided at the stream head and written one cycle later
  logic [1:0]  written_kind;
  logic [7:0]  written_address;
  logic [31:0] written_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      written_kind <= 2'd0;
    end else begin
      written_kind <= (execute & known_write) ? opcode[1:0] : 2'd0;
    end
    written_address <= address;
    written_data <= data;
  end

  // every register is clock gated and open during reset, so the reset values come in on
  // write buses forced for each kind of register, not through a gate at each flop
  assign zero_bus = reset ? 32'd0 : written_data;
  assign occasion_bus = reset ? 15'd1 : written_data[14:0];
  assign port_map_bus = reset ? 24'hFA_C688 : written_data[23:0];
  assign segment_bus = reset ? 20'h003FF : written_data[19:0];
  assign register_write = written_kind == REG_WRITE[1:0];
  assign coef_low = written_kind == COEF_LOW[1:0];
  assign coef_high = written_kind == COEF_HIGH[1:0];

  // set binding
  always_ff @(posedge clock) begin
    if (reset) begin
      current_set <= 1'b0;
      pending <= 1'b0;
    end else if (commit) begin
      pending <= 1'b1;
    end else if (first_beat & pending) begin
      current_set <= shadow_set;
      pending <= 1'b0;
    end
  end

  // coefficient hold
  chest_clock_gate u_hold_gate (
    .clock       (clock),
    .enable      (coef_low | reset),
    .test_enable (test_mode),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    coef_hold <= zero_bus[29:0];
  end

  // coefficient banks
  assign coef_write_data = {4'd0, written_data[29:0], coef_hold};

  for (genvar set = 0; set < 2; set++) begin : g_bank
    always_comb begin
      if (set_in_use[set]) begin
        coef_enable[set] = coef_read & (coef_read_set == set);
        coef_write[set] = 1'b0;
        coef_address[set] = coef_read_row;
      end else begin
        coef_enable[set] = coef_high & (shadow_set == set);
        coef_write[set] = coef_high & (shadow_set == set);
        coef_address[set] = written_address;
      end
    end
  end

  // register sets
  assign bins_written = {occasion_bus[8:0], 1'b0} + {1'b0, occasion_bus[8:0]};

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic set_write;
    logic occasion_write;
    logic occasion_clock;
    logic port_map_write;
    logic port_map_clock;
    logic ref_offset_write;
    logic ref_offset_clock;
    logic [9:0] set_bin_count;
    logic [9:0] set_last_bin;
    logic set_zadoff_chu;
    logic set_low_papr;
    logic [2:0] set_last_layer;
    logic [23:0] set_port_map;
    logic [11:0] set_ref_offset;

    assign set_write = register_write & (shadow_set == set);
    assign occasion_write = (set_write & (written_address == 8'h00)) | reset;
    assign port_map_write = (set_write & (written_address == 8'h01)) | reset;
    assign ref_offset_write = (set_write & (written_address == 8'h02)) | reset;

    chest_clock_gate u_occasion_gate (
      .clock       (clock),
      .enable      (occasion_write),
      .test_enable (test_mode),
      .gated_clock (occasion_clock)
    );

    always_ff @(posedge occasion_clock) begin
      set_bin_count <= bins_written;
      set_last_bin <= bins_written - 10'd1;
      set_zadoff_chu <= occasion_bus[9];
      set_low_papr <= occasion_bus[10];
      set_last_layer <= occasion_bus[14:12];
    end

    assign bin_count[set] = set_bin_count;
    assign last_bin[set] = set_last_bin;
    assign zadoff_chu[set] = set_zadoff_chu;
    assign low_papr[set] = set_low_papr;
    assign last_layer[set] = set_last_layer;

    chest_clock_gate u_port_map_gate (
      .clock       (clock),
      .enable      (port_map_write),
      .test_enable (test_mode),
      .gated_clock (port_map_clock)
    );

    always_ff @(posedge port_map_clock) begin
      set_port_map <= port_map_bus;
    end

    assign port_map[set] = set_port_map;

    chest_clock_gate u_ref_offset_gate (
      .clock       (clock),
      .enable      (ref_offset_write),
      .test_enable (test_mode),
      .gated_clock (ref_offset_clock)
    );

    always_ff @(posedge ref_offset_clock) begin
      set_ref_offset <= zero_bus[11:0];
    end

    assign ref_offset[set] = set_ref_offset;

    // the tag takes a data-side enable, so it needs no clock gate of its own
    always_ff @(posedge clock) begin
      if (reset) begin
        tag[set] <= '0;
      end else if (set_write & (written_address == 8'h03)) begin
        tag[set] <= written_data[15:0];
      end
    end

    for (genvar index = 0; index < 4; index++) begin : g_cinit
      logic        cinit_write;
      logic        cinit_clock;
      logic [30:0] value;

      assign cinit_write = (set_write & (written_address == 8'h04 + 8'(index))) | reset;

      chest_clock_gate u_gate (
        .clock       (clock),
        .enable      (cinit_write),
        .test_enable (test_mode),
        .gated_clock (cinit_clock)
      );

      always_ff @(posedge cinit_clock) begin
        value <= zero_bus[30:0];
      end

      assign cinit[set][index] = value;
    end

    for (genvar symbol = 0; symbol < 2; symbol++) begin : g_zc
      logic        qstep_write;
      logic        astep_write;
      logic        qstep_clock;
      logic        astep_clock;
      logic [31:0] qstep;
      logic [31:0] astep;

      assign qstep_write = (set_write & (written_address == 8'h08 + 8'(symbol))) | reset;
      assign astep_write = (set_write & (written_address == 8'h0A + 8'(symbol))) | reset;

      chest_clock_gate u_qstep_gate (
        .clock       (clock),
        .enable      (qstep_write),
        .test_enable (test_mode),
        .gated_clock (qstep_clock)
      );

      always_ff @(posedge qstep_clock) begin
        qstep <= zero_bus;
      end

      chest_clock_gate u_astep_gate (
        .clock       (clock),
        .enable      (astep_write),
        .test_enable (test_mode),
        .gated_clock (astep_clock)
      );

      always_ff @(posedge astep_clock) begin
        astep <= zero_bus;
      end

      assign zc_qstep[set][symbol] = qstep;
      assign zc_astep[set][symbol] = astep;
    end

    // segment 0 has no first bin
    for (genvar layer = 0; layer < 8; layer++) begin : g_layer
      for (genvar segment = 0; segment < 4; segment++) begin : g_segment
        logic       segment_write;
        logic       segment_clock;
        logic [3:0] class_value;

        assign segment_write = (set_write & (written_address == 8'h10 + 8'(4 * layer + segment))) | reset;

        chest_clock_gate u_gate (
          .clock       (clock),
          .enable      (segment_write),
          .test_enable (test_mode),
          .gated_clock (segment_clock)
        );

        always_ff @(posedge segment_clock) begin
          class_value <= segment_bus[19:16];
        end

        assign segment_class[set][layer][4*segment+:4] = class_value;

        if (segment > 0) begin : g_first
          logic [9:0] first_value;

          always_ff @(posedge segment_clock) begin
            first_value <= segment_bus[9:0];
          end

          assign segment_first[set][layer][10*(segment-1)+:10] = first_value;
        end
      end
    end
  end

endmodule
