module chest_sched #(
  parameter int MAC_LANES = 4,
  parameter int TASK_LANE_W = 2
) (
  input  logic                   clock,
  input  logic                   reset,

  input  logic [7:0]             head_sample,
  output logic                   take,
  output logic                   take_allowed,

  input  logic                   parser_pop,
  input  logic                   bound_set,
  input  logic                   reference_ready,
  input  logic                   reference_readable,
  input  logic                   abort_owed,
  input  logic [1:0][9:0]        bin_count,
  input  logic [1:0][9:0]        last_bin,
  input  logic [1:0][2:0]        last_layer,
  input  logic [1:0][23:0]       port_map,
  input  logic [1:0][7:0][29:0]  segment_first,
  input  logic [1:0][7:0][15:0]  segment_class,
  output logic                   first_beat,
  output logic [1:0]             set_in_use,

  output logic                   sampling,
  output logic                   sample_set,
  output logic                   read_set,
  output logic [1:0]             next_sub,
  output logic                   take_bin_end,
  output logic                   take_pass_end,
  output logic                   sample_valid,
  output logic [1:0]             sample_sub,

  output logic                   advance,
  output logic                   advance_zero,
  output logic                   task_valid,
  output logic [TASK_LANE_W-1:0] task_lane,
  output logic [2:0]             task_port,
  output logic [2:0]             task_layer,
  output logic                   task_last,
  output logic [4:0]             task_slot,
  output logic                   coef_read,
  output logic                   coef_set,
  output logic [7:0]             coef_row,

  output logic                   slot_write,
  output logic [4:0]             slot_index,
  output logic                   slot_last_pass,
  output logic                   slot_last_occasion,
  input  logic                   slot_free
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [9:0] FILL = 10'd6;

  // sample issue
  logic       sample_active;
  logic [2:0] sample_pass;
  logic [9:0] sample_bin;
  logic       staged;
  logic [1:0] staged_timer;
  logic       staged_ready;
  logic       bin_end;
  logic       pass_end;
  logic       occasion_end;
  logic [1:0] sub_after;
  logic       active_after;
  logic       staged_after;
  logic       advance_consumes;
  logic [9:0] sample_last_bin;

  assign take = (&head_sample) & take_allowed;
  assign first_beat = take & ~sample_active;
  assign bin_end = next_sub == 2'd3;
  assign sample_last_bin = sample_set ? last_bin[1] : last_bin[0];
  assign pass_end = bin_end & (sample_bin == sample_last_bin);
  assign occasion_end = pass_end & (sample_pass == 3'd7);
  assign take_bin_end = take & bin_end;
  assign take_pass_end = take & pass_end;
  assign sampling = sample_active;
  assign read_set = sample_active ? sample_set : bound_set;
  assign staged_ready = staged & (staged_timer == 2'd0);

  // the last beat of a bin waits until the bin before it has left the staging bin, every beat waits
  // while its reference word is not yet readable, and the first beat of an occasion waits a cycle
  // after a configuration beat, which can change its set, and until the merge has built every abort
  // trailer that an FFT reset left owed
  assign sub_after = next_sub + {1'b0, take};
  assign active_after = take ? (sample_active | first_beat) & ~occasion_end : sample_active;
  assign staged_after = (staged & ~advance_consumes) | (take & bin_end);

  always_ff @(posedge clock) begin
    if (reset) begin
      sample_active <= 1'b0;
      sample_set <= 1'b0;
      sample_pass <= '0;
      sample_bin <= '0;
      next_sub <= '0;
      take_allowed <= 1'b0;
      staged <= 1'b0;
      staged_timer <= '0;
      sample_valid <= 1'b0;
      sample_sub <= '0;
    end else begin
      take_allowed <= ((sub_after != 2'd3) | ~staged_after) & reference_readable & (active_after | (reference_ready & ~parser_pop & ~abort_owed));
      staged <= staged_after;
      sample_valid <= take;
      sample_sub <= next_sub;
      if (take & bin_end) begin
        staged_timer <= 2'd3;
      end else if (staged_timer != 2'd0) begin
        staged_timer <= staged_timer - 2'd1;
      end
      if (take) begin
        next_sub <= sub_after;
        sample_active <= active_after;
        if (first_beat) begin
          sample_set <= bound_set;
        end
        if (pass_end) begin
          sample_bin <= '0;
          sample_pass <= sample_pass + 3'd1;
        end else if (bin_end) begin
          sample_bin <= sample_bin + 10'd1;
        end
      end
    end
  end

  // window and task state
  logic                         window_active;
  logic                         window_set;
  logic [2:0]                   window_pass;
  logic [9:0]                   advance_count;
  logic [9:0]                   issue_bin;
  logic [2:0]                   issue_layer;
  logic [9:0]                   issue_target;
  logic [9:0]                   next_target;
  logic                         occasion_queued;
  logic                         queued_set;
  logic [2:0]                   lane_busy [MAC_LANES];
  logic [5:0]                   credits;
  logic [4:0]                   next_slot;
  logic [4:0]                   bin_slot;
  logic [9:0]                   window_bins;
  logic [9:0]                   window_last_bin;
  logic [2:0]                   window_last_layer;
  logic                         window_ready;
  logic [MAC_LANES-1:0]         lane_free;
  logic [TASK_LANE_W-1:0]       free_lane;
  logic                         bin_first;
  logic                         bin_last;
  logic                         pass_last_bin;
  logic                         task_issue;
  logic                         tasks_clear;
  logic                         advance_issue;
  logic                         advance_is_zero;
  logic [9:0]                   advance_total;
  logic                         queue_valid;
  logic [2:0]                   queue_port;
  logic [7:0]                   queue_row;
  logic                         occasion_start;

  assign window_bins = window_set ? bin_count[1] : bin_count[0];
  assign window_last_bin = window_set ? last_bin[1] : last_bin[0];
  assign window_last_layer = window_set ? last_layer[1] : last_layer[0];
  assign advance_total = (window_bins < FILL) ? FILL : window_bins;

  // advances needed before the tasks of the next bin n: min(max(n + 4, 6), B), and 6 for B of 6 or less
  always_comb begin
    logic [10:0] candidate;
    candidate = {1'b0, issue_bin} + 11'd5;
    if (candidate < {1'b0, FILL}) begin
      candidate = {1'b0, FILL};
    end
    if (candidate > {1'b0, window_bins}) begin
      candidate = {1'b0, window_bins};
    end
    if (window_bins <= FILL) begin
      candidate = {1'b0, FILL};
    end
    next_target = candidate[9:0];
  end

  always_comb begin
    lane_free = '0;
    for (int lane = 0; lane < MAC_LANES; lane++) begin
      lane_free[lane] = lane_busy[lane] == 3'd0;
    end
    free_lane = '0;
    for (int lane = MAC_LANES - 1; lane >= 0; lane--) begin
      if (lane_free[lane]) begin
        free_lane = TASK_LANE_W'(lane);
      end
    end
  end

  assign window_ready = advance_count == issue_target;
  assign bin_first = issue_layer == 3'd0;
  assign bin_last = issue_layer == window_last_layer;
  assign pass_last_bin = issue_bin == window_last_bin;
  assign task_issue = window_active & queue_valid & window_ready & (|lane_free) & (~bin_first | (credits != 6'd0));

  // an advance may share its cycle with the last task that needs the window before it
  assign tasks_clear = (advance_count < FILL)
                     | ({1'b0, issue_bin} + 11'd3 >= {1'b0, advance_count})
                     | (task_issue & bin_last & ({1'b0, issue_bin} + 11'd4 >= {1'b0, advance_count}));
  assign advance_is_zero = advance_count >= window_bins;
  assign advance_issue = window_active & (advance_count < advance_total) & (advance_is_zero | staged_ready) & tasks_clear;
  assign advance_consumes = advance_issue & ~advance_is_zero;
  assign occasion_start = ~window_active & occasion_queued;

  always_ff @(posedge clock) begin
    if (reset) begin
      window_active <= 1'b0;
      window_set <= 1'b0;
      window_pass <= '0;
      advance_count <= '0;
      issue_bin <= '0;
      issue_layer <= '0;
      issue_target <= FILL;
      occasion_queued <= 1'b0;
      queued_set <= 1'b0;
      for (int lane = 0; lane < MAC_LANES; lane++) begin
        lane_busy[lane] <= '0;
      end
      credits <= 6'd32;
      next_slot <= '0;
      bin_slot <= '0;
    end else begin
      if (first_beat) begin
        occasion_queued <= 1'b1;
        queued_set <= bound_set;
      end

      if (occasion_start) begin
        window_active <= 1'b1;
        window_set <= queued_set;
        window_pass <= '0;
        advance_count <= '0;
        issue_bin <= '0;
        issue_layer <= '0;
        issue_target <= FILL;
        occasion_queued <= 1'b0;
      end

      if (advance_issue) begin
        advance_count <= advance_count + 10'd1;
      end

      for (int lane = 0; lane < MAC_LANES; lane++) begin
        if (task_issue & (free_lane == TASK_LANE_W'(lane))) begin
          lane_busy[lane] <= 3'd5;
        end else if (lane_busy[lane] != 3'd0) begin
          lane_busy[lane] <= lane_busy[lane] - 3'd1;
        end
      end

      credits <= credits - {5'd0, task_issue & bin_first} + {5'd0, slot_free};

      if (task_issue) begin
        if (bin_first) begin
          bin_slot <= next_slot;
          next_slot <= next_slot + 5'd1;
        end
        if (~bin_last) begin
          issue_layer <= issue_layer + 3'd1;
        end else if (~pass_last_bin) begin
          issue_layer <= '0;
          issue_bin <= issue_bin + 10'd1;
          issue_target <= next_target;
        end else begin
          issue_layer <= '0;
          issue_bin <= '0;
          issue_target <= FILL;
          advance_count <= '0;
          window_pass <= window_pass + 3'd1;
          if (window_pass == 3'd7) begin
            window_active <= 1'b0;
          end
        end
      end
    end
  end

  // commands, present at the tile pins two cycles later
  always_ff @(posedge clock) begin
    if (reset) begin
      advance <= 1'b0;
      task_valid <= 1'b0;
      coef_read <= 1'b0;
      slot_write <= 1'b0;
    end else begin
      advance <= advance_issue;
      task_valid <= task_issue;
      coef_read <= task_issue;
      slot_write <= task_issue & bin_first;
    end
    advance_zero <= advance_is_zero;
    task_lane <= free_lane;
    task_port <= queue_port;
    task_layer <= issue_layer;
    task_last <= bin_last;
    task_slot <= bin_first ? next_slot : bin_slot;
    coef_set <= window_set;
    coef_row <= queue_row;
    slot_index <= next_slot;
    slot_last_pass <= pass_last_bin;
    slot_last_occasion <= pass_last_bin & (window_pass == 3'd7);
  end

  // a set is in use until the coefficient read of its last task
  for (genvar set = 0; set < 2; set++) begin : g_in_use
    assign set_in_use[set] = (window_active & (window_set == set)) | (coef_read & (coef_set == set));
  end

  // task preparation: port and coefficient row of each task in issue order
  logic                         prepare_active;
  logic [2:0]                   prepare_pass;
  logic [9:0]                   prepare_bin;
  logic [2:0]                   prepare_layer;
  logic                         prepare_step;
  logic                         stage_valid;
  logic [29:0]                  stage_first;
  logic [15:0]                  stage_class;
  logic [2:0]                   stage_port;
  logic [3:0]                   stage_position;
  logic [9:0]                   stage_bin;
  logic [3:0]                   position;
  logic [3:0]                   class_index;
  logic [10:0]                  queue [QUEUE_DEPTH];
  logic [2:0]                   queue_count;
  logic [1:0]                   queue_read;
  logic [1:0]                   queue_write;

  assign prepare_step = prepare_active & ({1'b0, queue_count} + {3'd0, stage_valid} < 4'(QUEUE_DEPTH));

  // row position: the first seven bins, the interior, and the last eight bins of a band over 16
  always_comb begin
    if ((window_bins <= 10'd16) | (prepare_bin < 10'd7)) begin
      position = prepare_bin[3:0];
    end else if ({1'b0, prepare_bin} + 11'd8 >= {1'b0, window_bins}) begin
      position = prepare_bin[3:0] - window_bins[3:0];
    end else begin
      position = 4'd7;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      prepare_active <= 1'b0;
      prepare_pass <= '0;
      prepare_bin <= '0;
      prepare_layer <= '0;
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= prepare_step;
      if (occasion_start) begin
        prepare_active <= 1'b1;
        prepare_pass <= '0;
        prepare_bin <= '0;
        prepare_layer <= '0;
      end else if (prepare_step) begin
        if (prepare_layer != window_last_layer) begin
          prepare_layer <= prepare_layer + 3'd1;
        end else begin
          prepare_layer <= '0;
          if (prepare_bin != window_last_bin) begin
            prepare_bin <= prepare_bin + 10'd1;
          end else begin
            prepare_bin <= '0;
            prepare_pass <= prepare_pass + 3'd1;
            if (prepare_pass == 3'd7) begin
              prepare_active <= 1'b0;
            end
          end
        end
      end
    end
  end

  // layer registers of the window's set, through a one-hot and-or select
  logic [16:0][29:0] first_chain;
  logic [16:0][15:0] class_chain;
  logic [16:0][2:0]  port_chain;
  logic [29:0]       first_selected;
  logic [15:0]       class_selected;
  logic [2:0]        port_selected;

  assign first_chain[0] = '0;
  assign class_chain[0] = '0;
  assign port_chain[0] = '0;

  for (genvar set = 0; set < 2; set++) begin : g_select_set
    for (genvar layer = 0; layer < 8; layer++) begin : g_select_layer
      logic chosen;

      assign chosen = (window_set == set) & (prepare_layer == layer);
      assign first_chain[8*set+layer+1] = first_chain[8*set+layer] | ({30{chosen}} & segment_first[set][layer]);
      assign class_chain[8*set+layer+1] = class_chain[8*set+layer] | ({16{chosen}} & segment_class[set][layer]);
      assign port_chain[8*set+layer+1] = port_chain[8*set+layer] | ({3{chosen}} & port_map[set][3*layer+:3]);
    end
  end

  assign first_selected = first_chain[16];
  assign class_selected = class_chain[16];
  assign port_selected = port_chain[16];

  always_ff @(posedge clock) begin
    stage_first <= first_selected;
    stage_class <= class_selected;
    stage_port <= port_selected;
    stage_position <= position;
    stage_bin <= prepare_bin;
  end

  // class: the highest segment from 1 to 3 that has started, else segment 0
  always_comb begin
    class_index = stage_class[3:0];
    for (int segment = 1; segment < 4; segment++) begin
      if (stage_first[10*(segment-1)+:10] <= stage_bin) begin
        class_index = stage_class[4*segment+:4];
      end
    end
  end

  assign queue_valid = queue_count != 3'd0;
  assign queue_port = queue[queue_read][10:8];
  assign queue_row = queue[queue_read][7:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      queue_count <= '0;
      queue_read <= '0;
      queue_write <= '0;
    end else begin
      queue_count <= queue_count + {2'd0, stage_valid} - {2'd0, task_issue};
      if (stage_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (task_issue) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (stage_valid) begin
      queue[queue_write] <= {stage_port, class_index, stage_position};
    end
  end

endmodule
