module chest_despread (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             beat_valid,
  input  logic [1:0]       beat_sub,
  input  logic [47:0]      beat_data,
  input  logic [31:0]      beat_reference,
  output logic             bin_write,
  output logic [7:0][31:0] bin_data
);

  logic               product_valid;
  logic [1:0]         product_sub;
  logic signed [21:0] real_times_real [2];
  logic signed [21:0] imag_times_imag [2];
  logic signed [21:0] imag_times_real [2];
  logic signed [21:0] real_times_imag [2];

  // conjugate products
  for (genvar symbol = 0; symbol < 2; symbol++) begin : symbol_product
    logic signed [11:0] sample_real;
    logic signed [11:0] sample_imag;
    logic signed [7:0]  reference_real;
    logic signed [7:0]  reference_imag;
    logic signed [19:0] real_real;
    logic signed [19:0] imag_imag;
    logic signed [19:0] imag_real;
    logic signed [19:0] real_imag;

    assign sample_real = beat_data[24*symbol+11:24*symbol];
    assign sample_imag = beat_data[24*symbol+23:24*symbol+12];
    assign reference_real = beat_reference[16*symbol+7:16*symbol];
    assign reference_imag = beat_reference[16*symbol+15:16*symbol+8];

    always_ff @(posedge clock) begin
      real_real <= sample_real * reference_real;
      imag_imag <= sample_imag * reference_imag;
      imag_real <= sample_imag * reference_real;
      real_imag <= sample_real * reference_imag;
    end

    assign real_times_real[symbol] = 22'(real_real);
    assign imag_times_imag[symbol] = 22'(imag_imag);
    assign imag_times_real[symbol] = 22'(imag_real);
    assign real_times_imag[symbol] = 22'(real_imag);
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= beat_valid;
    end
  end

  always_ff @(posedge clock) begin
    product_sub <= beat_sub;
  end

  // time cover
  // each sum is one four-operand add, so that synthesis builds a single
  // carry-save tree and one carry chain instead of two chains in series
  logic signed [21:0] sum_real;
  logic signed [21:0] sum_imag;
  logic signed [21:0] difference_real;
  logic signed [21:0] difference_imag;
  logic               cover_valid;
  logic [1:0]         cover_sub;

  always_ff @(posedge clock) begin
    sum_real <= real_times_real[0] + imag_times_imag[0] + real_times_real[1] + imag_times_imag[1];
    sum_imag <= imag_times_real[0] - real_times_imag[0] + imag_times_real[1] - real_times_imag[1];
    difference_real <= real_times_real[0] + imag_times_imag[0] - real_times_real[1] - imag_times_imag[1];
    difference_imag <= imag_times_real[0] - real_times_imag[0] - imag_times_real[1] + real_times_imag[1];
    cover_sub <= product_sub;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cover_valid <= 1'b0;
    end else begin
      cover_valid <= product_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      bin_write <= 1'b0;
    end else begin
      bin_write <= cover_valid && cover_sub == 2'd3;
    end
  end

  // port accumulators
  // the first subcarrier of a group (s = 0 or 1) loads the accumulator,
  // which drops the bin before
  for (genvar port = 0; port < 8; port++) begin : port_accumulator
    localparam bit GROUP = (port / 2) % 2 == 1;
    localparam bit TIME_COVER = port >= 4;
    localparam bit FREQUENCY_COVER = port % 2 == 1;

    logic signed [22:0] term_real;
    logic signed [22:0] term_imag;
    logic signed [22:0] accumulator_real;
    logic signed [22:0] accumulator_imag;
    logic signed [16:0] rounded_real;
    logic signed [16:0] rounded_imag;

    assign term_real = TIME_COVER ? 23'(difference_real) : 23'(sum_real);
    assign term_imag = TIME_COVER ? 23'(difference_imag) : 23'(sum_imag);

    always_ff @(posedge clock) begin
      if (cover_valid && cover_sub[0] == GROUP) begin
        if (!cover_sub[1]) begin
          accumulator_real <= term_real;
          accumulator_imag <= term_imag;
        end else if (FREQUENCY_COVER) begin
          accumulator_real <= accumulator_real - term_real;
          accumulator_imag <= accumulator_imag - term_imag;
        end else begin
          accumulator_real <= accumulator_real + term_real;
          accumulator_imag <= accumulator_imag + term_imag;
        end
      end
    end

    // rounding and saturation
    assign rounded_real = 17'((accumulator_real + 23'sd32) >>> 6);
    assign rounded_imag = 17'((accumulator_imag + 23'sd32) >>> 6);
    assign bin_data[port] = {saturate(rounded_imag), saturate(rounded_real)};
  end

  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] == value[15]) begin
      return value[15:0];
    end else begin
      return {value[16], {15{!value[16]}}};
    end
  endfunction

endmodule
