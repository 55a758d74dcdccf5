module chest_xbar (
  input  logic [5:0][7:0][31:0] taps,
  input  logic [2:0]            port,
  output logic [5:0][31:0]      port_taps
);

  logic [7:0][31:0] bin_taps;

  always_comb begin
    for (int bin = 0; bin < 6; bin++) begin
      bin_taps = taps[bin];
      port_taps[bin] = bin_taps[port];
    end
  end

endmodule
