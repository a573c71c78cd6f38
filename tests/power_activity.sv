// Activity dump of the design under test

`timescale 1ns/1ps

module power_activity (
  input logic core_rst_n
);

  string dump_file;

  // Dump the nets of dut alone, from the release of the first core reset to the end of the run
  // The cells' own scopes are left out, because the report gives each net's toggles to every pin on it.
  initial begin
    if (!$value$plusargs("activity_vcd=%s", dump_file))
      dump_file = "activity.vcd";
    @(posedge core_rst_n);
    $display("power activity: dump of shama_pfb_tb.dut into %s from %0.3f ns", dump_file, $realtime);
    $dumpfile(dump_file);
    $dumpvars(1, shama_pfb_tb.dut);
  end

  final
    $display("power activity: dump ends at %0.3f ns", $realtime);

endmodule

bind shama_pfb_tb power_activity u_power_activity (.core_rst_n(core_rst_n));
