module bench_score;

  int  checks;
  int  failures;
  real watchdog_ns;
  bit  finished;

  initial begin
    checks = 0;
    failures = 0;
    finished = 0;
    watchdog_ns = 2.0e6;
  end

  // watchdog: a run that hangs fails
  initial begin
    #1.0;
    while (!finished && $realtime < watchdog_ns) begin
      #(1000.0);
    end
    if (!finished) begin
      $display("CHECK FAIL watchdog: the run did not end within %0.0f ns", watchdog_ns);
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic void check(input bit condition, input string name, input string detail = "");
    checks = checks + 1;
    if (!condition) begin
      failures = failures + 1;
      $display("CHECK FAIL %s at %0.1f ns: %s", name, $realtime, detail);
    end
  endfunction

  function automatic void note(input string text);
    $display("NOTE %s", text);
  endfunction

  function automatic void finish();
    finished = 1;
    $display("checks %0d, failures %0d, at %0.1f ns", checks, failures, $realtime);
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

endmodule
