// APB requester and register access

localparam [15:0] REG_ID = 16'h0000;
localparam [15:0] REG_CTRL = 16'h0004;
localparam [15:0] REG_STATUS = 16'h0008;
localparam [15:0] REG_VIEW_PERIOD = 16'h000C;
localparam [15:0] REG_TIME = 16'h0010;
localparam [15:0] REG_TRIM_FILL = 16'h0014;

localparam [11:0] SLICE_CTRL = 12'h000;
localparam [11:0] SLICE_WINDOW = 12'h004;
localparam [11:0] SLICE_THRESH = 12'h020;
localparam [11:0] SLICE_STATUS = 12'h040;
localparam [11:0] SLICE_HITS = 12'h080;
localparam [11:0] SLICE_HALO_HITS = 12'h084;
localparam [11:0] SLICE_PHOTONS = 12'h088;
localparam [11:0] SLICE_PILEUP = 12'h08C;
localparam [11:0] SLICE_BELOW = 12'h090;
localparam [11:0] SLICE_HALO_DROPS = 12'h094;
localparam [11:0] SLICE_COUNT_DROPS = 12'h098;
localparam [11:0] SLICE_UNMATCHED = 12'h09C;
localparam [11:0] SLICE_ALONE = 12'h0A0;
`ifdef STEPPING_B
localparam [11:0] SLICE_STORE_PEAK = 12'h0A4;
`endif
localparam [11:0] SLICE_TRIM = 12'h400;

localparam [31:0] ID_VALUE = 32'h4353_4301;

function automatic [15:0] slice_reg(int slice, bit [11:0] offset);
  return 16'(16'h1000 * (slice + 1)) | {4'h0, offset};
endfunction

// Requester: the tests post one transfer, a process drives it on pclk
bit apb_request = 1'b0;
bit apb_request_write;
bit [15:0] apb_request_addr;
bit [31:0] apb_request_data;
bit [3:0] apb_request_strb;
bit [31:0] apb_answer_data;
bit apb_answer_error;
bit apb_answer_aborted;
int apb_phase = 0;
int apb_waited = 0;
int apb_access_cycle = 0;

// Core cycles of the last transfer's access edge and completing edge
int apb_access_edge = 0;
int apb_done_edge = 0;

initial begin
  apb_request = 0;
  apb_phase = 0;
  apb_waited = 0;
end

// Write data on a read must have no effect; half of the time it is a small value that some register would accept
function automatic bit [31:0] read_junk();
  bit [31:0] junk;
  junk = stim.bus_junk();
  return junk[31] ? junk : {28'd0, junk[3:0]} + 32'd1;
endfunction

// Drive the phases between rising edges; a presetn abandons the transfer
always @(negedge pclk) begin
  if (apb_request && !presetn && apb_phase != 3) begin
    apb_psel = 0;
    apb_penable = 0;
    apb_answer_aborted = 1;
    apb_phase = 0;
    apb_request = 0;
  end else if (apb_phase == 0 && apb_request) begin
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = apb_request_write;
    apb_paddr = apb_request_addr;
    apb_pwdata = apb_request_write ? apb_request_data : read_junk();
    apb_pstrb = apb_request_write ? apb_request_strb : 4'h0;
    apb_pprot = 3'(stim.bus_junk());
    apb_waited = 0;
    apb_phase = 1;
  end else if (apb_phase == 1) begin
    apb_penable = 1;
    apb_access_cycle = cycle;
    apb_phase = 2;
  end else if (apb_phase == 2 && apb_waited > 4000) begin
    fail($sformatf("watchdog: access to %h not answered after %0d pclk cycles", apb_paddr, apb_waited));
    apb_psel = 0;
    apb_penable = 0;
    apb_answer_aborted = 1;
    apb_phase = 0;
    apb_request = 0;
  end else if (apb_phase == 3) begin
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 16'(stim.bus_junk());
    apb_pwdata = stim.bus_junk();
    apb_phase = 0;
    apb_request = 0;
  end
end

// Sample the completer on the edge that ends the access phase
always @(posedge pclk) begin
  if (apb_phase == 2 && presetn) begin
    if (apb_waited == 0)
      apb_access_edge = cycle;
    if ($isunknown(apb_pready)) begin
      fail($sformatf("PREADY unknown during an access to %h", apb_paddr));
    end else if (apb_pready) begin
      apb_answer_data = apb_prdata;
      apb_answer_error = apb_pslverr;
      apb_done_edge = cycle;
      if ($isunknown(apb_pslverr) || (!apb_pwrite && !apb_pslverr && $isunknown(apb_prdata)))
        fail($sformatf("PSLVERR or PRDATA unknown at the end of an access to %h", apb_paddr));
      apb_phase = 3;
    end else begin
      apb_waited += 1;
    end
  end
end

task automatic apb_xfer(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                        output bit [31:0] rdata, output bit error, output bit aborted);
  apb_request_write = write;
  apb_request_addr = addr;
  apb_request_data = wdata;
  apb_request_strb = strb;
  apb_answer_data = 0;
  apb_answer_error = 0;
  apb_answer_aborted = 0;
  apb_request = 1;
  wait (apb_request == 0);
  rdata = apb_answer_data;
  error = apb_answer_error;
  aborted = apb_answer_aborted;
endtask

// Drive the setup phase at once, between pclk edges, so that the access starts in the pclk cycle under way
task automatic apb_xfer_now(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                            output bit [31:0] rdata, output bit error, output bit aborted);
  apb_request_write = write;
  apb_request_addr = addr;
  apb_request_data = wdata;
  apb_request_strb = strb;
  apb_answer_data = 0;
  apb_answer_error = 0;
  apb_answer_aborted = 0;
  apb_psel = 1;
  apb_penable = 0;
  apb_pwrite = write;
  apb_paddr = addr;
  apb_pwdata = write ? wdata : read_junk();
  apb_pstrb = write ? strb : 4'h0;
  apb_pprot = 3'(stim.bus_junk());
  apb_waited = 0;
  apb_phase = 1;
  apb_request = 1;
  wait (apb_request == 0);
  rdata = apb_answer_data;
  error = apb_answer_error;
  aborted = apb_answer_aborted;
endtask

// Time the next transfer so that its access edge falls in the core cycle given. The pclk low
// phase before its setup edge is stretched by up to one pclk period to meet that cycle.
task automatic apb_xfer_placed(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input int access_cycle,
                               output bit [31:0] rdata, output bit error, output bit aborted);
  real target_ns;
  real stretch_ns;
  while (1) begin
    @(negedge pclk);
    #(1ns);

    // Aim 40% into the core cycle, clear of both clock edges. Unstretched, the access edge comes
    // 25 ns after the falling edge just passed.
    target_ns = clock_edge_ns + (real'(access_cycle - clock_edge_cycle) + 0.4) * clock_period_ns;
    stretch_ns = target_ns - ($realtime - 1.0 + 25.0);
    if (stretch_ns < 0.0) begin
      fail($sformatf("stimulus: access edge for core cycle %0d asked for too late, in cycle %0d", access_cycle, cycle));
      stretch_ns = 0.0;
      break;
    end
    if (stretch_ns < 10.0)
      break;
  end

  // Drive the setup phase at the next falling edge, after the stretched low phase
  pclk_stretch_ns = stretch_ns;
  apb_xfer(write, addr, wdata, write ? 4'hF : 4'h0, rdata, error, aborted);
  if (apb_access_edge != access_cycle)
    fail($sformatf("stimulus: access edge in core cycle %0d, placed for cycle %0d", apb_access_edge, access_cycle));
endtask

task automatic apb_read(input bit [15:0] addr, output bit [31:0] data);
  bit error;
  bit aborted;
  apb_xfer(0, addr, 0, 4'h0, data, error, aborted);
  if (error || aborted)
    fail($sformatf("read of %h refused (PSLVERR %b, abandoned %b)", addr, error, aborted));
endtask

task automatic apb_write(input bit [15:0] addr, input bit [31:0] data);
  bit [31:0] unused;
  bit error;
  bit aborted;
  apb_xfer(1, addr, data, 4'hF, unused, error, aborted);
  if (error || aborted)
    fail($sformatf("write of %h to %h refused (PSLVERR %b, abandoned %b)", data, addr, error, aborted));
endtask

task automatic apb_write_refused(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb);
  bit [31:0] unused;
  bit error;
  bit aborted;
  apb_xfer(1, addr, data, strb, unused, error, aborted);
  if (!error)
    fail($sformatf("write of %h to %h with PSTRB %b completed without PSLVERR", data, addr, strb));
endtask

task automatic apb_read_refused(input bit [15:0] addr);
  bit [31:0] unused;
  bit error;
  bit aborted;
  apb_xfer(0, addr, 0, 4'h0, unused, error, aborted);
  if (!error)
    fail($sformatf("read of %h completed without PSLVERR", addr));
endtask

task automatic expect_reg(input bit [15:0] addr, input bit [31:0] value, input string name);
  bit [31:0] data;
  apb_read(addr, data);
  if (data !== value)
    fail($sformatf("%s at %h reads %h, expected %h", name, addr, data, value));
endtask

// Configuration, mirrored in the model
task automatic set_window(int width);
  for (int s = 0; s < 8; s++) begin
    apb_write(slice_reg(s, SLICE_WINDOW), width);
    model.window[s] = width;
  end
endtask

task automatic set_view_period(int length);
  apb_write(REG_VIEW_PERIOD, length);
  view_period = length;
endtask

task automatic set_threshold(int slice, int bin, int value);
  apb_write(slice_reg(slice, SLICE_THRESH + 12'(4 * bin)), value);
  model.thresh[slice][bin] = value;
endtask

task automatic trim_fill(bit [31:0] value);
  apb_write(REG_TRIM_FILL, value);
  for (int s = 0; s < 8; s++)
    for (int p = 0; p < 256; p++)
      model.trim[s][p] = value;
endtask

task automatic write_trim(int slice, int pixel, bit [31:0] value);
  apb_write(slice_reg(slice, SLICE_TRIM + 12'(4 * pixel)), value);
  model.trim[slice][pixel] = value;
endtask

// Stay clear of the cuts, so that a stop or reset never meets a pending drain
task automatic wait_control_safe();
  int guard;
  guard = 0;
  while (1) begin
    int next_cut;
    int last_cut;
    bit safe;
    safe = 1;
    if (expecting == EXPECT_NEXT) begin
      next_cut = next_drain - DRAIN_LAG;
      last_cut = next_cut - view_period;
      safe = (next_cut - cycle > 300) && (cycle - last_cut > 80);
    end else if (expecting == EXPECT_FIRST) begin
      safe = (first_drain_lo - DRAIN_LAG - cycle > 300) || (cycle - (first_drain_hi - DRAIN_LAG) > 80);
    end
    if (safe)
      return;
    @(negedge clk);
    guard += 1;
    if (guard > 200000) begin
      fail("watchdog: no safe cycle for a control access");
      return;
    end
  end
endtask

// Start acquisition and wait until views are counted
task automatic start_run();
  int clear_from;
  bit [31:0] status;
  model.clear();
  start_issued = cycle;
  clear_from = start_issued;
  if (drain_active && cycle - drain_beat + DRAIN_BEATS > clear_from)
    clear_from = cycle - drain_beat + DRAIN_BEATS;
  apb_write(REG_CTRL, 1);
  start_access = apb_access_cycle;
  status = 0;
  for (int attempt = 0; attempt < 60 && !status[0]; attempt++)
    apb_read(REG_STATUS, status);
  if (!status[0]) begin
    fail("STATUS.running never rose after a start");
    return;
  end
  if (status[31:16] != 0)
    fail($sformatf("STATUS view number %0d right after a start", status[31:16]));
  running_seen = cycle;
  taking = 1;
  run_number += 1;
  views_drained = 0;
  expecting = EXPECT_FIRST;
  first_drain_lo = clear_from + CLEAR_CYCLES + view_period + DRAIN_LAG - 2;
  first_drain_hi = running_seen + view_period + DRAIN_LAG;
  progress($sformatf("running, view 0 began between cycles %0d and %0d", first_drain_lo - view_period - DRAIN_LAG, running_seen));
endtask

task automatic stop_run();
  int last;
  int guard;
  guard = 0;
  while (stim.plan.size() > 0 && guard < 300000) begin
    @(negedge clk);
    guard += 1;
  end
  last = 0;
  for (int s = 0; s < 8; s++)
    if (last_hit[s] > last)
      last = last_hit[s];
  wait_until(last + 60);
  wait_control_safe();
  taking = 0;
  apb_write(REG_CTRL, 0);
  expecting = EXPECT_NONE;
  model.flush();
  progress("stopped");
endtask

// Wait for the drain of a view to finish
task automatic wait_drained(int view);
  int guard;
  guard = 0;
  while (views_drained <= view) begin
    @(negedge clk);
    guard += 1;
    if (views_drained > view)
      break;
    if (guard > 300000 || (expecting == EXPECT_NONE && !drain_active)) begin
      fail($sformatf("watchdog: view %0d never drained", view));
      return;
    end
  end
endtask

// First cycle of a view once view 0 is known
function automatic int view_start(int view);
  return view_zero + view * view_period;
endfunction

// Status counters, by their order in the register map
localparam [8:0] COUNTER_HITS = 9'h001;
localparam [8:0] COUNTER_HALO_HITS = 9'h002;
localparam [8:0] COUNTER_PHOTONS = 9'h004;
localparam [8:0] COUNTER_PILEUP = 9'h008;
localparam [8:0] COUNTER_BELOW = 9'h010;
localparam [8:0] COUNTER_HALO_DROPS = 9'h020;
localparam [8:0] COUNTER_COUNT_DROPS = 9'h040;
localparam [8:0] COUNTER_UNMATCHED = 9'h080;
localparam [8:0] COUNTER_ALONE = 9'h100;

// Read the counters chosen in the slices chosen and compare with the model
task automatic check_counters(bit [8:0] which, bit [7:0] slices, bit [7:0] photons_exact);
  bit [31:0] value;
  int unsigned low;
  int unsigned high;
  string name;
  for (int s = 0; s < 8; s++) begin
    for (int index = 0; index < 9; index++) begin
      if (!which[index] || !slices[s])
        continue;
      apb_read(slice_reg(s, SLICE_HITS + 12'(4 * index)), value);
      case (index)
        0: begin
          name = "HITS";
          low = model.hits[s];
          high = low;
        end
        1: begin
          name = "HALO_HITS";
          high = model.halo_hits[s];
          low = high - model.halo_drops[s];
        end
        2: begin
          name = "PHOTONS";
          low = photons_exact[s] ? model.photons[s] : 0;
          high = photons_exact[s] ? model.photons[s] : 32'hFFFF_FFFF;
        end
        3: begin
          name = "PILEUP";
          low = model.pileup[s];
          high = low + model.pileup_maybe[s];
        end
        4: begin
          name = "BELOW";
          low = model.below[s];
          high = low + model.below_maybe[s];
        end
        5: begin
          name = "HALO_DROPS";
          low = model.halo_drops[s];
          high = low;
        end
        6: begin
          name = "COUNT_DROPS";
          low = 0;
          high = 0;
        end
        7: begin
          name = "BORDER_UNMATCHED";
          low = model.unmatched[s];
          high = low;
        end
        default: begin
          name = "BORDER_ALONE";
          low = (s == 0) ? 0 : model.alone[s];
          high = model.alone[s];
        end
      endcase
      if (value < low || value > high)
        fail($sformatf("slice %0d %s reads %0d, model %0d to %0d", s, name, value, low, high));
    end
  end
  for (int s = 0; s < 8; s++)
    progress($sformatf("slice %0d: %0d hits, %0d halo hits, %0d photons, %0d piled up, %0d below, %0d halo drops, %0d unmatched, %0d alone",
                       s, model.hits[s], model.halo_hits[s], model.photons[s], model.pileup[s], model.below[s],
                       model.halo_drops[s], model.unmatched[s], model.alone[s]));
  progress("status counters checked");
endtask
