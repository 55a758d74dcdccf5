module chest_in_fifo #(
  parameter bit DROP_CONFIG = 1'b1
) (
  input  logic        write_clock,
  input  logic        write_reset,
  input  logic        write_clear,
  input  logic        port_enable,
  input  logic        test_mode,
  input  logic [47:0] s_tdata,
  input  logic        s_tvalid,
  output logic        s_tready,
  input  logic        s_tuser,
  input  logic        s_tlast,

  input  logic        read_clock,
  input  logic        read_reset,
  input  logic        read_clear,
  output logic        head_sample,
  output logic        head_config,
  output logic [47:0] head_data,
  input  logic        pop,
  output logic        config_dropped,
  output logic [47:0] read_data
);

  localparam int DEPTH = 8;

  logic [DEPTH:0][49:0] head_chain;
  logic [DEPTH:0][47:0] read_chain;
  logic [3:0]  write_pointer;
  logic [3:0]  write_gray;
  logic [3:0]  write_next;
  logic [3:0]  read_gray_sync;
  logic [3:0]  read_seen;
  logic        not_full;
  logic        push;
  logic [3:0]  read_pointer;
  logic [3:0]  taken_pointer;
  logic [2:0]  release_pointer;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_sync;
  logic [3:0]  write_seen;
  logic        discarding;
  logic        present;
  logic [49:0] head;
  logic        head_marker;
  logic        head_is_config;
  logic        auto_pop;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int position = 2; position >= 0; position--) begin
      result[position] = result[position+1] ^ value[position];
    end
    return result;
  endfunction

  // write side
  assign s_tready = not_full & port_enable;
  assign push = s_tvalid & s_tready;
  assign write_next = write_pointer + {3'd0, push};
  assign read_seen = from_gray(read_gray_sync);

  chest_sync #(
    .STAGES (3),
    .WIDTH  (4)
  ) u_read_gray_sync (
    .clock    (write_clock),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  // a side clears its pointer only while the other side is also in reset
  always_ff @(posedge write_clock) begin
    if (write_reset) begin
      if (write_clear) begin
        write_pointer <= '0;
        write_gray <= '0;
      end
      not_full <= 1'b0;
    end else begin
      write_pointer <= write_next;
      write_gray <= to_gray(write_next);
      not_full <= (write_next[3] == read_seen[3]) | (write_next[2:0] != read_seen[2:0]);
    end
  end

  // one-hot selects give flat and-or read muxes, one at the head and one two cycles behind it
  assign head_chain[0] = '0;
  assign read_chain[0] = '0;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic        entry_write;
    logic        entry_clock;
    logic [49:0] stored;

    assign entry_write = push & (write_pointer[2:0] == slot);

    chest_clock_gate u_gate (
      .clock       (write_clock),
      .enable      (entry_write),
      .test_enable (test_mode),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {s_tlast, s_tuser, s_tdata};
    end

    assign head_chain[slot+1] = head_chain[slot] | ({50{read_pointer[2:0] == slot}} & stored);
    assign read_chain[slot+1] = read_chain[slot] | ({48{release_pointer == slot}} & stored[47:0]);
  end

  // read side
  chest_sync #(
    .STAGES (3),
    .WIDTH  (4)
  ) u_write_gray_sync (
    .clock    (read_clock),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  assign write_seen = from_gray(write_gray_sync);
  assign present = read_pointer != write_seen;
  assign head = head_chain[DEPTH];
  assign head_data = head[47:0];
  assign head_marker = head[48] & head[49];
  assign head_is_config = head[48] & ~head[49];

  // markers, and configuration beats of streams 1 to 7, never reach the consumer
  assign auto_pop = present & (discarding | head_marker | (DROP_CONFIG & head_is_config));
  assign head_sample = present & ~discarding & ~head[48];
  assign head_config = present & ~discarding & head_is_config & ~DROP_CONFIG;
  assign config_dropped = present & ~discarding & head_is_config & DROP_CONFIG;

  // a beat taken in one cycle is read out two cycles later, into the broadcast register, and its
  // entry is freed only after that
  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      if (read_clear) begin
        read_pointer <= '0;
        taken_pointer <= '0;
        release_pointer <= '0;
        read_gray <= '0;
      end
      discarding <= 1'b1;
    end else begin
      read_pointer <= read_pointer + {3'd0, auto_pop | pop};
      taken_pointer <= read_pointer;
      release_pointer <= taken_pointer[2:0];
      read_gray <= to_gray(taken_pointer);
      if (present & discarding & head_marker) begin
        discarding <= 1'b0;
      end
    end
  end

  assign read_data = read_chain[DEPTH];

endmodule
