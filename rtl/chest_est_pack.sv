module chest_est_pack #(
  parameter int LANES = 4
) (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic [LANES-1:0]       result_valid,
  input  logic [LANES-1:0][31:0] result_estimate,
  input  logic [LANES-1:0][4:0]  result_slot,
  input  logic [LANES-1:0][2:0]  result_layer,
  input  logic [LANES-1:0]       result_last,
  output logic [63:0]            est_wdata,
  output logic [6:0]             est_waddr,
  output logic                   est_wen
);

  // results arrive in issue order, at most one a cycle
  logic        arrival_valid;
  logic [31:0] arrival_estimate;
  logic [4:0]  arrival_slot;
  logic        arrival_odd;
  logic        arrival_last;
  logic [2:0]  lane_layer;

  always_comb begin
    arrival_valid = 1'b0;
    arrival_estimate = '0;
    arrival_slot = '0;
    arrival_odd = 1'b0;
    arrival_last = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_layer = result_layer[lane];
      if (result_valid[lane]) begin
        arrival_valid = 1'b1;
        arrival_estimate = arrival_estimate | result_estimate[lane];
        arrival_slot = arrival_slot | result_slot[lane];
        arrival_odd = arrival_odd | lane_layer[0];
        arrival_last = arrival_last | result_last[lane];
      end
    end
  end

  // layer pairs
  logic [31:0] low_half;
  logic        push;
  logic [63:0] push_word;

  always_ff @(posedge clock) begin
    if (arrival_valid && !arrival_odd) begin
      low_half <= arrival_estimate;
    end
  end

  assign push = arrival_valid && (arrival_odd || arrival_last);
  assign push_word = arrival_odd ? {arrival_estimate, low_half} : {32'd0, arrival_estimate};

  // word queue
  // bins that share a window, at the ends of a pass or after a stall, can
  // finish faster than their four words are written, so the words wait here;
  // the window refill that follows each such burst drains the queue
  localparam int DEPTH = 8;

  logic [DEPTH-1:0][63:0] queue_word;
  logic [DEPTH-1:0][4:0]  queue_slot;
  logic [DEPTH-1:0]       queue_last;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic                   queue_empty;
  logic                   pop;

  assign queue_empty = write_pointer == read_pointer;

  always_ff @(posedge clock) begin
    if (push) begin
      queue_word[write_pointer[2:0]] <= push_word;
      queue_slot[write_pointer[2:0]] <= arrival_slot;
      queue_last[write_pointer[2:0]] <= arrival_last;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (!(push && write_pointer == (read_pointer ^ 4'b1000)));
    end
  end

  // word writes
  // after the bin's last task, the remaining words of the bin are written as
  // zeros at the slot of the word before
  logic       closing;
  logic [1:0] word_index;

  assign pop = !closing && !queue_empty;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      est_wen <= 1'b0;
      closing <= 1'b0;
      word_index <= '0;
    end else begin
      est_wen <= closing || !queue_empty;
      if (closing || !queue_empty) begin
        word_index <= word_index + 2'd1;
      end
      if (closing) begin
        closing <= word_index != 2'd3;
      end else if (!queue_empty) begin
        closing <= queue_last[read_pointer[2:0]] && word_index != 2'd3;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (closing) begin
      est_wdata <= '0;
      est_waddr[1:0] <= word_index;
    end else if (!queue_empty) begin
      est_wdata <= queue_word[read_pointer[2:0]];
      est_waddr <= {queue_slot[read_pointer[2:0]], word_index};
    end
  end

endmodule
