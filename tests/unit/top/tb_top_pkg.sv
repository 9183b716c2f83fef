// =============================================================================
// tb_top_pkg.sv         Shared counters of the top-level unit testbench
// =============================================================================

package tb_top_pkg;

  int errors;

  // Seen by the stand-in slices
  int commands_seen     [8];
  int completions_seen  [8];
  int responses_seen    [8];
  int bist_jobs_active  [8];
  longint reset_release [8];

  function automatic void fail(string message);
    errors++;
    $display("FAIL %0t %s", $time, message);
  endfunction

endpackage
