module chest_merge_column #(
  parameter int COLUMN = 0
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        freeze,
  input  logic        test_mode,

  input  logic        request_valid,
  input  logic [2:0]  request_tile,
  input  logic [4:0]  request_slot,

  output logic        lower_read_enable,
  output logic        upper_read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] lower_read_data,
  input  logic [63:0] upper_read_data,
  output logic [63:0] word
);

  logic       step_clock;
  logic       start;
  logic       read_active;
  logic [1:0] read_word;
  logic [4:0] read_slot;
  logic       read_upper;
  logic       issue;
  logic       issue_upper;
  logic [1:0] issue_word;
  logic [4:0] issue_slot;
  logic       word_upper;

  chest_clock_gate u_step_gate (
    .clock       (clock),
    .enable      (~freeze | reset),
    .test_enable (test_mode),
    .gated_clock (step_clock)
  );

  // word 0 is read in the step of the request, words 1 to 3 in the next three
  assign start = request_valid & (request_tile[1:0] == 2'(COLUMN));
  assign issue = start | read_active;
  assign issue_upper = start ? request_tile[2] : read_upper;
  assign issue_word = start ? 2'd0 : read_word;
  assign issue_slot = start ? request_slot : read_slot;
  assign read_address = {issue_slot, issue_word};
  assign lower_read_enable = issue & ~issue_upper & ~freeze;
  assign upper_read_enable = issue & issue_upper & ~freeze;

  always_ff @(posedge step_clock) begin
    if (reset) begin
      read_active <= 1'b0;
    end else begin
      read_active <= issue & (issue_word != 2'd3);
    end
    read_word <= issue_word + 2'd1;
    read_slot <= issue_slot;
    read_upper <= issue_upper;
    word_upper <= issue_upper;
  end

  // a memory output holds while it is not read, so a frozen step loses no word
  assign word = word_upper ? upper_read_data : lower_read_data;

endmodule
