// ============================================================================
// reset_check_record.svh : tallies and verdict of the reset benches
// ============================================================================

// Included inside a bench module, so that its tallies belong to that bench.

  string       check_names  [$];
  int unsigned check_counts [$];
  int unsigned check_fails  [$];
  int unsigned check_total;

  // Output sampled against its rule
  function automatic void tally(string signal, string rule, bit pass, string value, string when);
    string name;
    int    index;
    name  = {signal, " ", rule};
    index = -1;
    foreach (check_names[i]) begin
      if (check_names[i] == name) begin
        index = i;
      end
    end
    if (index < 0) begin
      check_names.push_back(name);
      check_counts.push_back(0);
      check_fails.push_back(0);
      index = check_names.size() - 1;
    end
    check_counts[index]++;
    check_total++;
    if (!pass) begin
      check_fails[index]++;
      if (check_fails[index] <= 3) begin
        $display("ERROR reset_check: %s = %s %s (%0.3f ns), expected %s", signal, value, when, $realtime, rule);
      end
    end
  endfunction

`define KNOWN(signal, when) \
  tally(`"signal`", "known", !$isunknown(signal), $sformatf("%h", signal), when)

`define LOW(signal, when) \
  tally(`"signal`", "low", (signal) === '0, $sformatf("%h", signal), when)

  // Verdict
  task automatic report_checks();
    int unsigned failed;
    failed = 0;
    $display("");
    $display("%-28s %8s %8s", "check", "samples", "failed");
    foreach (check_names[i]) begin
      $display("%-28s %8d %8d", check_names[i], check_counts[i], check_fails[i]);
      failed += check_fails[i];
    end
    $display("");
    if (check_total == 0) begin
      $display("ERROR reset_check: no output was checked");
      $display("RESET CHECK FAIL");
    end else if (failed != 0) begin
      $display("RESET CHECK FAIL: %0d of %0d samples", failed, check_total);
    end else begin
      $display("RESET CHECK PASS: %0d samples", check_total);
    end
  endtask
