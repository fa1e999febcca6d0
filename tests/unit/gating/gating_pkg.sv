// State shared between the bench and the monitors bound into every clock gate
package gating_pkg;

  // gates found, and the scan-mode window with its results
  int gate_count = 0;
  bit scan_check = 1'b0;
  int scan_edges = 0;
  int scan_misses = 0;

  // failures of every check, with the first few printed
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 40) begin
      $display("GATING FAIL %s", message);
    end
  endfunction

endpackage
