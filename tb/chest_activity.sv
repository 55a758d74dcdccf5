// Counts the cycles in which an SRAM is enabled while the bench holds the power window open.
// It is bound into the macros, whose pins are the wrappers' ports, because the wrappers are
// flattened away in a netlist.
module chest_sram_probe (
  input logic clock,
  input logic enable,
  input logic write
);
  string name;

  function automatic string memory_name(string path);
    string kinds [3] = '{"ref_mem", "coef_mem", "est_mem"};
    foreach (kinds[kind]) begin
      int size = kinds[kind].len();
      for (int at = 0; at + size < path.len(); at++) begin
        if (path.substr(at, at + size - 1) == kinds[kind]) return path.substr(at, at + size);
      end
    end
    return path;
  endfunction

  initial begin
    name = memory_name($sformatf("%m"));
    chest_probe_pkg::accesses[name] = 0;
    chest_probe_pkg::writes[name] = 0;
  end

  // the bench moves the window only at rising edges
  always @(negedge clock) begin
    if (chest_probe_pkg::window_open && enable) chest_probe_pkg::accesses[name]++;
    if (chest_probe_pkg::window_open && write) chest_probe_pkg::writes[name]++;
  end
endmodule

bind fakeram_256x64 chest_sram_probe u_probe (.clock(clk), .enable(ce_in), .write(ce_in & we_in));
bind fakeregfile_128x64 chest_sram_probe u_probe (.clock(wclk), .enable(wen_in | ren_in), .write(wen_in));

// Writes the activity from +activity_from_ns to +activity_to_ns and ends the run there. The
// simulator cannot pause a dump, so the run is repeated with the window that a first run printed.
module chest_activity;
  initial begin
    real from_ns;
    real to_ns;
    string file;
    if ($value$plusargs("activity_from_ns=%f", from_ns) && $value$plusargs("activity_to_ns=%f", to_ns)
        && $value$plusargs("activity_file=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, chest_tb.dut);
      #(to_ns - from_ns);
      $display("activity from %0.0f ns to %0.0f ns in %s", from_ns, to_ns, file);
      $finish;
    end
  end
endmodule

bind chest_tb chest_activity u_activity ();
