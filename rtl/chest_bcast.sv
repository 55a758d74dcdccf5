module chest_bcast #(
  parameter int TASK_LANE_W = 2
) (
  input  logic                   clock,
  input  logic                   reset,

  input  logic [7:0][47:0]       sample_data,
  input  logic                   sample_valid,
  input  logic [1:0]             sample_sub,
  input  logic [31:0]            reference,
  input  logic                   advance,
  input  logic                   advance_zero,
  input  logic                   task_valid,
  input  logic [TASK_LANE_W-1:0] task_lane,
  input  logic [2:0]             task_port,
  input  logic [2:0]             task_layer,
  input  logic                   task_last,
  input  logic [4:0]             task_slot,
  input  logic                   coef_set,
  input  logic [1:0][63:0]       coef_read_data,

  output logic [7:0][47:0]       re_data,
  output logic                   re_valid,
  output logic [1:0]             re_sub,
  output logic [31:0]            ref_data,
  output logic                   ctl_advance,
  output logic                   ctl_zero,
  output logic                   ctl_task_valid,
  output logic [TASK_LANE_W-1:0] ctl_task_lane,
  output logic [2:0]             ctl_task_port,
  output logic [2:0]             ctl_task_layer,
  output logic                   ctl_task_last,
  output logic [4:0]             ctl_task_slot,
  output logic [59:0]            coef_data
);

  logic                   sample_valid_spine;
  logic [1:0]             sample_sub_spine;
  logic                   advance_spine;
  logic                   zero_spine;
  logic                   task_valid_spine;
  logic [TASK_LANE_W-1:0] task_lane_spine;
  logic [2:0]             task_port_spine;
  logic [2:0]             task_layer_spine;
  logic                   task_last_spine;
  logic [4:0]             task_slot_spine;
  logic                   coef_select;

  // controls take one register more than the data beside them
  always_ff @(posedge clock) begin
    if (reset) begin
      sample_valid_spine <= 1'b0;
      advance_spine <= 1'b0;
      task_valid_spine <= 1'b0;
      re_valid <= 1'b0;
      ctl_advance <= 1'b0;
      ctl_task_valid <= 1'b0;
    end else begin
      sample_valid_spine <= sample_valid;
      advance_spine <= advance;
      task_valid_spine <= task_valid;
      re_valid <= sample_valid_spine;
      ctl_advance <= advance_spine;
      ctl_task_valid <= task_valid_spine;
    end
  end

  always_ff @(posedge clock) begin
    sample_sub_spine <= sample_sub;
    zero_spine <= advance_zero;
    task_lane_spine <= task_lane;
    task_port_spine <= task_port;
    task_layer_spine <= task_layer;
    task_last_spine <= task_last;
    task_slot_spine <= task_slot;
    coef_select <= coef_set;

    re_sub <= sample_sub_spine;
    ctl_zero <= zero_spine;
    ctl_task_lane <= task_lane_spine;
    ctl_task_port <= task_port_spine;
    ctl_task_layer <= task_layer_spine;
    ctl_task_last <= task_last_spine;
    ctl_task_slot <= task_slot_spine;

    re_data <= sample_data;
    ref_data <= reference;
    coef_data <= coef_select ? coef_read_data[1][59:0] : coef_read_data[0][59:0];
  end

endmodule
