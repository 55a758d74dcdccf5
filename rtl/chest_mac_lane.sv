module chest_mac_lane (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             task_start,
  input  logic [5:0][31:0] task_taps,
  input  logic [59:0]      task_coefficients,
  input  logic [4:0]       task_slot,
  input  logic [2:0]       task_layer,
  input  logic             task_last,
  output logic             result_valid,
  output logic [31:0]      result_estimate,
  output logic [4:0]       result_slot,
  output logic [2:0]       result_layer,
  output logic             result_last
);

  // operand and coefficient buffers
  logic             buffer_clock;
  logic [5:0][31:0] tap_buffer;
  logic [5:0][9:0]  coefficient_buffer;
  logic [4:0]       slot_buffer;
  logic [2:0]       layer_buffer;
  logic             last_buffer;

  chest_clock_gate u_buffer_gate (
    .clock       (clock),
    .enable      (task_start),
    .test_enable (test_enable),
    .gated_clock (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    tap_buffer <= task_taps;
    coefficient_buffer <= task_coefficients;
    slot_buffer <= task_slot;
    layer_buffer <= task_layer;
    last_buffer <= task_last;
  end

  // tap step
  logic       stepping;
  logic [2:0] step;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stepping <= 1'b0;
    end else if (task_start) begin
      stepping <= 1'b1;
    end else if (step == 3'd5) begin
      stepping <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (task_start) begin
      step <= '0;
    end else if (stepping) begin
      step <= step + 3'd1;
    end
  end

  // the buffers may take the next task at the edge that loads the last tap,
  // so the task's tags move to the result side at that edge
  always_ff @(posedge clock) begin
    if (stepping && step == 3'd5) begin
      result_slot <= slot_buffer;
      result_layer <= layer_buffer;
      result_last <= last_buffer;
    end
  end

  // multiplier operands
  logic signed [15:0] operand_real;
  logic signed [15:0] operand_imag;
  logic signed [9:0]  operand_coefficient;
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;

  always_ff @(posedge clock) begin
    case (step)
      3'd0: {operand_imag, operand_real} <= tap_buffer[0];
      3'd1: {operand_imag, operand_real} <= tap_buffer[1];
      3'd2: {operand_imag, operand_real} <= tap_buffer[2];
      3'd3: {operand_imag, operand_real} <= tap_buffer[3];
      3'd4: {operand_imag, operand_real} <= tap_buffer[4];
      default: {operand_imag, operand_real} <= tap_buffer[5];
    endcase
    case (step)
      3'd0: operand_coefficient <= coefficient_buffer[0];
      3'd1: operand_coefficient <= coefficient_buffer[1];
      3'd2: operand_coefficient <= coefficient_buffer[2];
      3'd3: operand_coefficient <= coefficient_buffer[3];
      3'd4: operand_coefficient <= coefficient_buffer[4];
      default: operand_coefficient <= coefficient_buffer[5];
    endcase
    operand_first <= step == 3'd0;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_valid <= stepping;
      operand_last <= stepping && step == 3'd5;
    end
  end

  // multiplier, first stage: three parts of the coefficient
  logic signed [3:0]  coefficient_high;
  logic signed [3:0]  coefficient_middle;
  logic signed [3:0]  coefficient_low;
  logic signed [19:0] partial_high_real;
  logic signed [19:0] partial_high_imag;
  logic signed [18:0] partial_middle_real;
  logic signed [18:0] partial_middle_imag;
  logic signed [18:0] partial_low_real;
  logic signed [18:0] partial_low_imag;
  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;

  assign coefficient_high = operand_coefficient[9:6];
  assign coefficient_middle = {1'b0, operand_coefficient[5:3]};
  assign coefficient_low = {1'b0, operand_coefficient[2:0]};

  always_ff @(posedge clock) begin
    partial_high_real <= operand_real * coefficient_high;
    partial_high_imag <= operand_imag * coefficient_high;
    partial_middle_real <= operand_real * coefficient_middle;
    partial_middle_imag <= operand_imag * coefficient_middle;
    partial_low_real <= operand_real * coefficient_low;
    partial_low_imag <= operand_imag * coefficient_low;
    partial_first <= operand_first;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
      partial_last <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
      partial_last <= operand_last;
    end
  end

  // multiplier, second stage
  logic signed [25:0] product_real;
  logic signed [25:0] product_imag;
  logic               product_valid;
  logic               product_first;
  logic               product_last;

  always_ff @(posedge clock) begin
    product_real <= (26'(partial_high_real) <<< 6) + (26'(partial_middle_real) <<< 3) + 26'(partial_low_real);
    product_imag <= (26'(partial_high_imag) <<< 6) + (26'(partial_middle_imag) <<< 3) + 26'(partial_low_imag);
    product_first <= partial_first;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= partial_valid;
      product_last <= partial_last;
    end
  end

  // accumulator
  logic signed [27:0] accumulator_real;
  logic signed [27:0] accumulator_imag;
  logic               accumulator_last;

  always_ff @(posedge clock) begin
    if (product_valid) begin
      accumulator_real <= (product_first ? 28'sd0 : accumulator_real) + 28'(product_real);
      accumulator_imag <= (product_first ? 28'sd0 : accumulator_imag) + 28'(product_imag);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      accumulator_last <= 1'b0;
    end else begin
      accumulator_last <= product_last;
    end
  end

  // rounding and saturation
  logic signed [18:0] rounded_real;
  logic signed [18:0] rounded_imag;

  assign rounded_real = 19'((accumulator_real + 28'sd256) >>> 9);
  assign rounded_imag = 19'((accumulator_imag + 28'sd256) >>> 9);

  always_ff @(posedge clock) begin
    if (accumulator_last) begin
      result_estimate <= {saturate(rounded_imag), saturate(rounded_real)};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= accumulator_last;
    end
  end

  function automatic logic [15:0] saturate(input logic [18:0] value);
    if (value[18:15] == {4{value[18]}}) begin
      return value[15:0];
    end else begin
      return {value[18], {15{!value[18]}}};
    end
  endfunction

endmodule
