module chest_merge (
  input  logic                 clock,
  input  logic                 reset,
  input  logic                 chain_reset,
  input  logic                 abort,
  input  logic                 output_clear,
  input  logic                 test_mode,

  input  logic                 completion_write,
  input  logic [1:0]           completion_word,
  output logic [7:0]           est_read_enable,
  output logic [7:0][6:0]      est_read_address,
  input  logic [7:0][63:0]     est_read_data,

  input  logic                 slot_write,
  input  logic [4:0]           slot_index,
  input  logic                 slot_last_pass,
  input  logic                 slot_last_occasion,
  output logic                 slot_free,

  input  logic                 occasion_start,
  input  logic                 occasion_set,
  input  logic [15:0]          occasion_tag,
  input  logic                 drop_first,
  input  logic [6:0]           drop_other,
  output logic                 abort_owed,

  output logic [255:0]         m_axis_det_tdata,
  output logic                 m_axis_det_tvalid,
  input  logic                 m_axis_det_tready,
  output logic [15:0]          m_axis_det_tuser,
  output logic                 m_axis_det_tlast
);

  localparam int DELAY = 5;

  logic                   freeze;
  logic                   launch_clock;
  logic [5:0]             completed;
  logic [5:0]             launched;
  logic [31:0]            last_pass;
  logic [31:0]            last_occasion;
  logic                   active;
  logic [3:0]             token_index;
  logic [9:0]             bin;
  logic [2:0]             pass;
  logic                   have_bin;
  logic                   emit;
  logic [3:0]             token;
  logic                   flag_last_pass;
  logic                   flag_last_occasion;
  logic                   final_token;
  logic [4:0]             request_slot;
  logic [DELAY-1:0]       delay_valid;
  logic [DELAY-1:0]       delay_trailer;
  logic [DELAY-1:0][15:0] delay_user;

  // bins complete in slot order, shown by the last word written in tile 0
  always_ff @(posedge clock) begin
    if (chain_reset) begin
      completed <= '0;
    end else if (completion_write & (completion_word == 2'd3)) begin
      completed <= completed + 6'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (slot_write) begin
      last_pass[slot_index] <= slot_last_pass;
      last_occasion[slot_index] <= slot_last_occasion;
    end
  end

  // launch: eight beat slots per bin, tile 0 first, and a trailer after the last bin
  assign have_bin = completed != launched;
  assign emit = active | have_bin;
  assign token = active ? token_index : 4'd0;
  assign flag_last_pass = last_pass[launched[4:0]];
  assign flag_last_occasion = last_occasion[launched[4:0]];
  assign final_token = (token == 4'd8) | ((token == 4'd7) & ~flag_last_occasion);

  chest_clock_gate u_launch_gate (
    .clock       (clock),
    .enable      (~freeze | chain_reset),
    .test_enable (test_mode),
    .gated_clock (launch_clock)
  );

  always_ff @(posedge launch_clock) begin
    if (chain_reset) begin
      active <= 1'b0;
      token_index <= '0;
      launched <= '0;
      bin <= '0;
      pass <= '0;
      delay_valid <= '0;
    end else begin
      if (emit) begin
        if (final_token) begin
          active <= 1'b0;
          launched <= launched + 6'd1;
          if (~flag_last_pass) begin
            bin <= bin + 10'd1;
          end else begin
            bin <= '0;
            pass <= flag_last_occasion ? 3'd0 : pass + 3'd1;
          end
        end else begin
          active <= 1'b1;
          token_index <= token + 4'd1;
        end
      end
      delay_valid <= {delay_valid[DELAY-2:0], emit};
    end
    delay_trailer <= {delay_trailer[DELAY-2:0], token[3]};
    delay_user <= {delay_user[DELAY-2:0], {bin, token[2:0], pass}};
    request_slot <= launched[4:0];
  end

  // read requests: columns 0 and 1 share a step, columns 2 and 3 follow one step apart
  logic            request_now;
  logic            request_middle;
  logic            request_last;
  logic [2:0]      tile_middle;
  logic [2:0]      tile_last;
  logic [4:0]      slot_middle;
  logic [4:0]      slot_last;
  logic [3:0]      column_request;
  logic [3:0][2:0] column_tile;
  logic [3:0][4:0] column_slot;

  assign request_now = delay_valid[0] & ~delay_trailer[0];

  always_ff @(posedge launch_clock) begin
    if (chain_reset) begin
      request_middle <= 1'b0;
      request_last <= 1'b0;
    end else begin
      request_middle <= request_now;
      request_last <= request_middle;
    end
    tile_middle <= delay_user[0][5:3];
    tile_last <= tile_middle;
    slot_middle <= request_slot;
    slot_last <= slot_middle;
  end

  assign column_request = {request_last, request_middle, request_now, request_now};
  assign column_tile = {tile_last, tile_middle, delay_user[0][5:3], delay_user[0][5:3]};
  assign column_slot = {slot_last, slot_middle, request_slot, request_slot};

  // columns, each with the memories of tile c and tile c + 4
  logic [3:0][63:0] column_word;

  for (genvar column = 0; column < 4; column++) begin : g_column
    assign est_read_address[column+4] = est_read_address[column];

    chest_merge_column #(
      .COLUMN (column)
    ) u_column (
      .clock             (clock),
      .reset             (chain_reset),
      .freeze            (freeze),
      .test_mode         (test_mode),
      .request_valid     (column_request[column]),
      .request_tile      (column_tile[column]),
      .request_slot      (column_slot[column]),
      .lower_read_enable (est_read_enable[column]),
      .upper_read_enable (est_read_enable[column+4]),
      .read_address      (est_read_address[column]),
      .lower_read_data   (est_read_data[column]),
      .upper_read_data   (est_read_data[column+4]),
      .word              (column_word[column])
    );
  end

  // word lanes: word j of a beat travels one step behind word j - 1, and each column writes the
  // word that its memory returns in that step straight into the lane; a lane slot is zero until
  // its one column writes it, so a trailer leaves the chain with zero data
  logic [3:0]       lane_data_valid;
  logic [3:0][1:0]  lane_column;
  logic [3:0][63:0] first_stage;
  logic [3:0]       middle_data_valid;
  logic [3:0][1:0]  middle_column;
  logic [3:0][63:0] middle_data;
  logic [3:0][63:0] second_stage;
  logic [3:0]       last_data_valid;
  logic [3:0][1:0]  last_column;
  logic [3:0][63:0] last_data;
  logic [3:0][63:0] third_stage;
  logic             middle_valid;
  logic             middle_trailer;
  logic [15:0]      middle_user;
  logic             chain_valid;
  logic             chain_trailer;
  logic [15:0]      chain_user;
  logic             stage_clock;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0] front_match;
    logic       middle_match;
    logic       last_match;

    assign lane_data_valid[lane] = delay_valid[lane+1] & ~delay_trailer[lane+1];
    assign lane_column[lane] = delay_user[lane+1][4:3];

    for (genvar column = 0; column < 2; column++) begin : g_match
      assign front_match[column] = lane_data_valid[lane] & (lane_column[lane] == 2'(column));
    end

    assign first_stage[lane] = ({64{front_match[0]}} & column_word[0]) | ({64{front_match[1]}} & column_word[1]);
    assign middle_match = middle_data_valid[lane] & (middle_column[lane] == 2'd2);
    assign second_stage[lane] = ({64{middle_match}} & column_word[2]) | middle_data[lane];
    assign last_match = last_data_valid[lane] & (last_column[lane] == 2'd3);
    assign third_stage[lane] = ({64{last_match}} & column_word[3]) | last_data[lane];
  end

  chest_clock_gate u_stage_gate (
    .clock       (clock),
    .enable      (~freeze | chain_reset),
    .test_enable (test_mode),
    .gated_clock (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (chain_reset) begin
      middle_data_valid <= '0;
      last_data_valid <= '0;
      middle_valid <= 1'b0;
      chain_valid <= 1'b0;
    end else begin
      middle_data_valid <= lane_data_valid;
      last_data_valid <= middle_data_valid;
      middle_valid <= delay_valid[DELAY-1];
      chain_valid <= middle_valid;
    end
    middle_column <= lane_column;
    middle_data <= first_stage;
    last_column <= middle_column;
    last_data <= second_stage;
    middle_trailer <= delay_trailer[DELAY-1];
    middle_user <= delay_user[DELAY-1];
    chain_trailer <= middle_trailer;
    chain_user <= middle_user;
  end

  // lanes realigned at the east end
  logic [2:0][63:0] lane_zero_delay;
  logic [1:0][63:0] lane_one_delay;
  logic [63:0]      lane_two_delay;
  logic [255:0]     chain_data;

  always_ff @(posedge stage_clock) begin
    lane_zero_delay <= {lane_zero_delay[1:0], third_stage[0]};
    lane_one_delay <= {lane_one_delay[0], third_stage[1]};
    lane_two_delay <= third_stage[2];
  end

  assign chain_data = {third_stage[3], lane_two_delay, lane_one_delay[1], lane_zero_delay[2]};

  // the slot is free once word 3 of tile 7 has been read
  always_ff @(posedge clock) begin
    if (chain_reset) begin
      slot_free <= 1'b0;
    end else begin
      slot_free <= est_read_enable[7] & (est_read_address[7][1:0] == 2'd3);
    end
  end

  // dropped configuration beats, counted at the east end
  logic        drop_first_west;
  logic [2:0]  drop_other_west;
  logic        drop_first_east;
  logic [2:0]  drop_other_east;
  logic [15:0] count_first;
  logic [15:0] count_other;
  logic [2:0]  start_delay;
  logic [2:0]  dropped_other;

  always_comb begin
    dropped_other = '0;
    for (int stream = 0; stream < 7; stream++) begin
      dropped_other = dropped_other + {2'd0, drop_other[stream]};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      drop_first_west <= 1'b0;
      drop_other_west <= '0;
      drop_first_east <= 1'b0;
      drop_other_east <= '0;
      start_delay <= '0;
    end else begin
      drop_first_west <= drop_first;
      drop_other_west <= dropped_other;
      drop_first_east <= drop_first_west;
      drop_other_east <= drop_other_west;
      start_delay <= {start_delay[1:0], occasion_start};
    end
  end

  // output register and skid register
  logic         out_trailer;
  logic         skid_valid;
  logic         skid_trailer;
  logic [15:0]  skid_user;
  logic [255:0] skid_data;
  logic [1:0]   open;
  logic [1:0]   owed;
  logic         drain;
  logic         chain_in;
  logic         inject;
  logic         in_valid;
  logic         in_trailer;
  logic [15:0]  in_user;
  logic [255:0] in_data;
  logic         load_out;
  logic         load_skid;
  logic         skid_offer;
  logic         skid_discard;
  logic         entry_discard;
  logic         entry_discarded;
  logic         restore;
  logic         out_clock;
  logic         skid_clock;
  logic [16:0]  sum_first;
  logic [17:0]  sum_other;
  logic [16:0]  tag_head;

  // the chain stops while the skid register is full or abort trailers are owed
  assign freeze = skid_valid | (owed != 2'd0);
  assign drain = m_axis_det_tvalid & m_axis_det_tready;
  assign chain_in = chain_valid & ~freeze;
  assign inject = (owed != 2'd0) & ~m_axis_det_tvalid & ~skid_valid;
  assign in_valid = chain_in | inject;
  assign in_trailer = inject | chain_trailer;
  assign in_user = in_trailer ? {10'h3FF, 5'd0, inject} : chain_user;
  // an injected abort trailer meets whatever the frozen chain holds, so trailer data is built here
  assign in_data = in_trailer ? {207'd0, tag_head, count_other, count_first} : chain_data;
  // a normal trailer that waits in the skid register when an abort arrives is discarded, even if the
  // output drains in that cycle, because its occasion is owed an abort trailer instead
  assign skid_discard = abort & skid_valid & skid_trailer;
  assign skid_offer = skid_valid & ~skid_discard;
  assign load_out = skid_offer ? drain : (in_valid & (~m_axis_det_tvalid | drain));
  assign load_skid = ~skid_valid & in_valid & m_axis_det_tvalid & ~drain;

  chest_clock_gate u_out_gate (
    .clock       (clock),
    .enable      (load_out | reset),
    .test_enable (test_mode),
    .gated_clock (out_clock)
  );

  chest_clock_gate u_skid_gate (
    .clock       (clock),
    .enable      (load_skid),
    .test_enable (test_mode),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge out_clock) begin
    if (reset) begin
      m_axis_det_tuser <= '0;
      out_trailer <= 1'b0;
    end else if (skid_valid) begin
      m_axis_det_tuser <= skid_user;
      out_trailer <= skid_trailer;
    end else begin
      m_axis_det_tuser <= in_user;
      out_trailer <= in_trailer;
    end
    m_axis_det_tdata <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= in_data;
    skid_user <= in_user;
    skid_trailer <= in_trailer;
  end

  assign m_axis_det_tlast = out_trailer;

  always_ff @(posedge clock) begin
    if (output_clear) begin
      m_axis_det_tvalid <= 1'b0;
    end else if (skid_offer) begin
      m_axis_det_tvalid <= 1'b1;
    end else if (~m_axis_det_tvalid | drain) begin
      m_axis_det_tvalid <= in_valid;
    end
  end

  // every occasion in flight at an abort gets an abort trailer, after the beat on offer
  logic [1:0] open_after;

  assign entry_discard = abort & load_skid & in_trailer;

  always_comb begin
    open_after = open + {1'b0, start_delay[2]};
    if (in_valid & in_trailer) begin
      open_after = open_after - 2'd1;
    end
    if (skid_discard) begin
      open_after = open_after + 2'd1;
    end
    // a trailer that enters the skid register in an abort cycle is dropped with it
    if (entry_discard) begin
      open_after = open_after + 2'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      skid_valid <= 1'b0;
      open <= '0;
      owed <= '0;
    end else begin
      if (abort) begin
        skid_valid <= 1'b0;
      end else if (load_skid) begin
        skid_valid <= 1'b1;
      end else if (drain) begin
        skid_valid <= 1'b0;
      end
      open <= open_after;
      if (abort) begin
        owed <= open_after;
      end else if (inject) begin
        owed <= owed - 2'd1;
      end
    end
  end

  // counts since the previous trailer, saturating
  // a discarded normal trailer's counts go back into the running counts for the abort trailer.
  // one that entered the skid register in the abort cycle is read back a cycle later, which keeps
  // m_axis_det_tready out of the counters. no trailer is built in either cycle
  assign restore = skid_discard | entry_discarded;
  assign sum_first = {1'b0, count_first} + {16'd0, drop_first_east} + {1'b0, {16{restore}} & skid_data[15:0]};
  assign sum_other = {2'd0, count_other} + {15'd0, drop_other_east} + {2'd0, {16{restore}} & skid_data[31:16]};

  always_ff @(posedge clock) begin
    if (reset) begin
      entry_discarded <= 1'b0;
    end else begin
      entry_discarded <= entry_discard;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      count_first <= '0;
      count_other <= '0;
    end else if (in_valid & in_trailer) begin
      count_first <= {15'd0, drop_first_east};
      count_other <= {13'd0, drop_other_east};
    end else begin
      count_first <= sum_first[16] ? 16'hFFFF : sum_first[15:0];
      count_other <= (sum_other[17:16] != 2'd0) ? 16'hFFFF : sum_other[15:0];
    end
  end

  // owed abort trailers, carried back to the scheduler beside the spine. an
  // FFT reset lasts longer than these stages, so the scheduler leaves reset
  // with the count already in view
  logic [2:0] owed_delay;

  always_ff @(posedge clock) begin
    owed_delay <= {owed_delay[1:0], owed != 2'd0};
  end

  assign abort_owed = owed_delay[2];

  // configuration tags
  // each occasion's set and tag travel beside start_delay and wait in a
  // queue until its trailer is transferred, so that an abort trailer that
  // replaces a discarded normal trailer still finds its own entry
  logic [2:0][16:0] tag_delay;
  logic [2:0][16:0] tag_entry;
  logic [1:0]       tag_write_index;
  logic [1:0]       tag_read_index;
  logic             tag_pop;

  always_ff @(posedge clock) begin
    tag_delay <= {tag_delay[1:0], occasion_set, occasion_tag};
  end

  for (genvar entry = 0; entry < 3; entry++) begin : g_tag_entry
    always_ff @(posedge clock) begin
      if (start_delay[2] & (tag_write_index == 2'(entry))) begin
        tag_entry[entry] <= tag_delay[2];
      end
    end
  end

  assign tag_head = tag_entry[tag_read_index];
  assign tag_pop = m_axis_det_tvalid & m_axis_det_tready & out_trailer;

  always_ff @(posedge clock) begin
    if (reset) begin
      tag_write_index <= '0;
      tag_read_index <= '0;
    end else begin
      if (start_delay[2]) begin
        tag_write_index <= (tag_write_index == 2'd2) ? 2'd0 : tag_write_index + 2'd1;
      end
      if (tag_pop) begin
        tag_read_index <= (tag_read_index == 2'd2) ? 2'd0 : tag_read_index + 2'd1;
      end
    end
  end

endmodule
