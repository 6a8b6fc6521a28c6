// Bench utilities

function automatic void progress(string message);
  $display("[%0d] %s", cycle, message);
endfunction

function automatic void fail(string message);
  if (finished && failures > 0)
    return;
  $display("BENCH FAIL [%0d] %s", cycle, message);
  if (failures == 0)
    failed_at = cycle;
  failures += 1;
  if (failures >= 8) begin
    finished = 1;
    $display("BENCH FAIL: %0d failures in test %s, stopped", failures, test_name);
    $finish;
  end
endfunction

task automatic finish_run();
`ifdef STEPPING_B
  end_checks_asked = 1;
  wait (end_checks_done);
`endif
  $display("FIGURE cycles %0d", cycle);
  finished = 1;
  if (failures == 0) begin
    progress($sformatf("test %s done", test_name));
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
  end
  $finish;
endtask

task automatic wait_cycles(int count);
  repeat (count) @(negedge clk);
endtask

task automatic wait_until(int target);
  while (cycle < target)
    @(negedge clk);
endtask

// Both resets from power-up, then wait for the core to answer
task automatic power_up();
`ifdef STEPPING_B
  // Check the design's assertions only once the core reset has reached every flop,
  // because gate-level runs start from random states
  $assertoff(0, dut);
`endif
  rst_n = 0;
  presetn = 0;
  wait_cycles(12);
`ifdef STEPPING_B
  $asserton(0, dut);
`endif
  judge_from = cycle;
  wait_cycles(40);
  @(negedge pclk);
  presetn = 1;
  @(negedge clk);
  rst_n = 1;
  wait_ready();
  wait_cycles(CLEAR_CYCLES + 20);
endtask

// Hold the core reset alone for some cycles
task automatic core_reset(int length);
  core_reset_assert(length);
  wait_cycles(length);
  rst_n = 1;
endtask

// Assert the core reset; the bench forgets acquisition and the model returns to reset values
task automatic core_reset_assert(int length);
  @(negedge clk);
  core_reset_now();
  progress($sformatf("core reset for %0d cycles", length));
endtask

function automatic void core_reset_now();
  rst_n = 0;
  taking = 0;
  drain_active = 0;
  expecting = EXPECT_NONE;
  judge_from = cycle + 8;
  model.reset_registers();
  model.clear();
  view_period = 4096;
endfunction

// Poll until an access is answered without PSLVERR
task automatic wait_ready();
  bit [31:0] data;
  bit error;
  bit aborted;
  for (int attempt = 0; attempt < 50; attempt++) begin
    apb_xfer(0, REG_ID, 0, 4'h0, data, error, aborted);
    if (!error && !aborted) begin
      if (data !== ID_VALUE)
        fail($sformatf("ID read %h, expected %h", data, ID_VALUE));
      return;
    end
  end
  fail("the core never became ready after reset");
endtask

// Counts fixed by hand analysis must agree with the model
function automatic void check_hand(int view);
  for (int i = 0; i < stim.hand_view.size(); i++) begin
    if (stim.hand_view[i] == view) begin
      int got;
      got = int'(model.view_counts[stim.hand_slice[i]][stim.hand_pixel[i]][stim.hand_bin[i]]);
      if (got != stim.hand_value[i])
        fail($sformatf("model: view %0d slice %0d row %0d col %0d bin %0d gives %0d, hand analysis %0d",
                       view, stim.hand_slice[i], stim.hand_pixel[i] / 8, stim.hand_pixel[i] % 8, stim.hand_bin[i],
                       got, stim.hand_value[i]));
    end
  end
endfunction
