module chest_reset_sync (
  input  logic       clock,
  input  logic       raw_reset_n,
  output logic [2:0] stage_n
);

  always_ff @(posedge clock) begin
    stage_n[0] <= raw_reset_n;
    stage_n[1] <= stage_n[0];
    stage_n[2] <= stage_n[1];
  end

endmodule
