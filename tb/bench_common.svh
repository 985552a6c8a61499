  // OPTIONS
  localparam real LANE_PERIOD = 32.552;
  localparam real PCLK_PERIOD = 40.0;
  localparam real RESET_MINIMUM = 160.0;        // either reset, interface section Resets
  localparam int  ERROR_PRINT_LIMIT = 40;

  string       test_name = "workload";
  string       case_root = "tests/cases";
  real         core_period = 13.333;
  int unsigned seed = 1;
  bit          seed_given = 1'b0;

  task automatic read_options();
    if (!$value$plusargs("test=%s", test_name))
      $display("NOTE no +test given, running %s", test_name);
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", seed))
      seed_given = 1'b1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 13.333;
    if (core_period < 5.0 || core_period > 100.0) begin
      $display("BENCH FAIL: +period_ns=%f out of range", core_period);
      $finish;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 32'h1234_5678;
    $display("NOTE test %s, clk_core %.3f ns, seed %0d, cases in %s", test_name, core_period, seed, case_root);
  endtask

  // RANDOM NUMBERS
  // A private xorshift generator keeps every run repeatable from +seed alone.
  int unsigned random_state = 32'h9E37_79B9;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // ERRORS AND NOTES
  int    error_count = 0;
  string first_error = "";

  function automatic void report_error(string text);
    error_count++;
    if (error_count == 1)
      first_error = text;
    if (error_count <= ERROR_PRINT_LIMIT)
      $display("ERROR %0.1f ns: %s", $realtime, text);
    else if (error_count == ERROR_PRINT_LIMIT + 1)
      $display("ERROR %0.1f ns: more errors follow, only counted", $realtime);
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic string pick(bit condition, string when_true, string when_false);
    if (condition)
      return when_true;
    return when_false;
  endfunction

  function automatic real cycles_of(realtime span);
    return span / core_period;
  endfunction

  task automatic wait_core_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_pclk_cycles(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // CLOCKS
  // Edges are placed from a running sum so that rounding to the time
  // precision never drifts the mean period.
  task automatic run_clock_core();
    realtime next_edge = 0.0;
    forever begin
      next_edge += core_period / 2.0;
      #(next_edge - $realtime);
      clk_core = ~clk_core;
    end
  endtask

  // A stretch lengthens the next low phase once and shifts every later edge,
  // so that a test can place an APB launch edge anywhere in a core cycle.
  realtime pclk_stretch = 0.0;

  task automatic run_pclk();
    realtime next_edge = 7.0;
    #7.0;
    forever begin
      next_edge += PCLK_PERIOD / 2.0;
      if (!pclk) begin
        next_edge += pclk_stretch;
        pclk_stretch = 0.0;
      end
      #(next_edge - $realtime);
      pclk = ~pclk;
    end
  endtask

  task automatic start_clocks();
    fork
      run_clock_core();
      run_pclk();
      apb_server();
    join_none
  endtask

  // WATCHDOG
  realtime watchdog_limit = 2_000_000.0;        // raised once the case is known

  task automatic start_watchdog();
    fork
      forever begin
        #10_000;
        if ($realtime > watchdog_limit) begin
          report_error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_limit));
          finish_bench();
        end
      end
    join_none
  endtask

  // END OF RUN
  task automatic finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s, first: %s", error_count, test_name, first_error);
    $finish;
  endtask
