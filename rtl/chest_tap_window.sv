module chest_tap_window (
  input  logic                  clock,
  input  logic                  test_enable,
  input  logic                  bin_write,
  input  logic [7:0][31:0]      bin_data,
  input  logic                  advance,
  input  logic                  zero,
  output logic [5:0][7:0][31:0] taps
);

  logic [7:0][31:0] staging;

  always_ff @(posedge clock) begin
    if (bin_write) begin
      staging <= bin_data;
    end
  end

  // window shift
  logic shift_clock;

  chest_clock_gate u_shift_gate (
    .clock       (clock),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clock (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    for (int bin = 0; bin < 5; bin++) begin
      taps[bin] <= taps[bin+1];
    end
    taps[5] <= zero ? '0 : staging;
  end

endmodule
