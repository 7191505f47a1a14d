// CSC reduction engine testbench

`timescale 1ns / 1ps

module csc_reduction_tb;

  import csc_pkg::*;

  localparam int BLOCK_WORDS = 9 + LAYERS * STRIPS;
  localparam int EVENT_FIELDS = 8;
  localparam int MAX_CASES = 4096;
  localparam int MAX_WORDS = 512;
  localparam int RING_SLOTS = 64;

  localparam real SMP_PERIOD = 24.950;
  localparam real LNK_PERIOD = 12.475;
  localparam real RING_PERIOD = 50.0;
  localparam real LANE_DRIVE = 2.0;
  localparam real LINK_DRIVE = 2.0;
  localparam real RING_DRIVE = 5.0;

  // Lane flags from the case generator
  localparam int FLAG_RESET_SMP = 1;
  localparam int FLAG_DROP = 2;
  localparam int FLAG_FORCE = 4;
  localparam int FLAG_ALIGN = 8;
  localparam int FLAG_PROMPT = 16;
  localparam int FLAG_STREAM = 32;
  localparam int ALIGN_SHIFT = 8;

  // The first 16 clk_smp edges of a start fall on clk_core edges in 16 different orders, each over a range of at
  // least 0.39 ns of phase.
  localparam int PHASE_CLASSES = 16;
  localparam longint SMP_PS = 24950;

  // Delay of rst_smp_n after a start, in hundredths of a clk_smp cycle, and cases that the reset sweeps send
  localparam int RESET_DELAY_SHIFT = 16;
  localparam int FLAG_SWEEP = 128;

  localparam int CASE_WAITING = 0;
  localparam int CASE_IN_FLIGHT = 1;
  localparam int CASE_DONE = 2;
  localparam int CASE_DROPPED = 3;
  localparam int CASE_LOST = 4;
  localparam int CASE_UNUSED = 5;

  localparam logic [31:0] NO_EXPECT = 32'hFFFF_FFFF;
  localparam int ASSOCIATION_CYCLES = 11;

  // Workload window. The latency moves by up to 4 clk_core cycles between events with the phases at which the
  // crossings are met, so the drift allowed is twice that.
  localparam int WINDOW_EVENTS = 16;
  localparam real LATENCY_DRIFT = 8.0;

  // Ports
  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic clk_lnk = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_smp_n = 1'b0;
  logic rst_lnk_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [71:0] lane_data = '0;
  logic [5:0] lane_valid = '0;
  logic lane_start = 1'b0;
  logic [23:0] ttc_trigger_number = '0;
  logic [11:0] ttc_bunch_tag = '0;
  logic ttc_busy;
  logic [31:0] link_data;
  logic link_valid;
  logic link_ready = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  csc_reduction dut (
    .clk_core(clk_core),
    .clk_smp(clk_smp),
    .clk_lnk(clk_lnk),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_smp_n(rst_smp_n),
    .rst_lnk_n(rst_lnk_n),
    .rst_ring_n(rst_ring_n),
    .lane_data(lane_data),
    .lane_valid(lane_valid),
    .lane_start(lane_start),
    .ttc_trigger_number(ttc_trigger_number),
    .ttc_bunch_tag(ttc_bunch_tag),
    .ttc_busy(ttc_busy),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run selection and case files
  string test_name = "";
  bit run_chosen = 1'b0;
  real core_period = 13.333;
  real smp_period = SMP_PERIOD;
  int busy_settle_cycles = 7;
  logic [31:0] settings_mem [0:4095];
  logic [31:0] events_mem [0:32767];
  logic [79:0] lanes_mem [0:32767];
  logic [31:0] expect_mem [0:32767];

  // Case table
  int case_count = 0;
  logic [23:0] case_trigger [MAX_CASES];
  logic [11:0] case_bunch [MAX_CASES];
  int case_block [MAX_CASES];
  int case_gap [MAX_CASES];
  int case_cycles [MAX_CASES];
  int case_flags [MAX_CASES];
  int case_lane_offset [MAX_CASES];
  logic [31:0] case_expect_offset [MAX_CASES];
  int case_state [MAX_CASES];
  int case_order [MAX_CASES];
  int case_epoch [MAX_CASES];
  int case_slot [MAX_CASES];
  bit case_repeat_allowed [MAX_CASES];
  int case_phase [MAX_CASES];
  longint case_phase_ps [MAX_CASES];
  real case_start_time [MAX_CASES];
  real case_last_time [MAX_CASES];
  real case_done_time [MAX_CASES];
  longint case_done_cycle [MAX_CASES];

  // Checker state
  int errors = 0;
  bit checks_on = 1'b0;
  int started_count = 0;
  int slots_used = 0;
  int core_epoch = 0;
  real busy_change_time = 0.0;
  bit busy_check_paused = 1'b0;
  int busy_wrong_cycles = 0;
  int trailers_seen = 0;
  int events_since_core_reset = 0;
  int damaged_count = 0;
  int drops_expected = 0;
  int association_max = 0;
  int busy_wait_cycles = 0;

  longint core_cycle = 0;
  longint lnk_cycle = 0;
  longint ring_cycle = 0;
  real smp_edge_time = -1.0;
  real lnk_edge_time = -1.0;
  real ring_edge_time = -1.0;
  real smp_reset_time = -1.0;
  real lnk_reset_time = -1.0;
  real ring_reset_time = -1.0;
  longint core_reset_lnk_cycle = -1000;
  int core_reset_smp_edges = 0;
  int smp_reset_edges = 0;
  int ready_percent = 100;
  logic [31:0] noise_state = 32'h1234_5678;

  // Settings shadow, in block order
  logic [31:0] shadow_value [BLOCK_WORDS];
  bit verify_settings = 1'b0;
  int setting_writes = 0;
  int current_block = 0;

  // Idle noise
  function automatic logic [31:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  // Reporting

  task automatic finish_bench();
    if (errors == 0) begin
      $display("%s: all checks passed at %0.1f us", test_name, $realtime / 1000.0);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 25)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 60) begin
      $display("too many errors, stopping");
      finish_bench();
    end
  endtask

  // Clocks

  initial begin
    wait (run_chosen);
    #1.1;
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  // Split each quarter period into 6.237 and 6.238 ns, so that clk_smp and clk_lnk keep exact periods at 1 ps.
  // Test mode stops the three clocks, because the block takes clk_core in their place.
  initial begin
    wait (run_chosen);
    while (!test_mode) begin
      clk_smp = 1'b1;
      clk_lnk = 1'b1;
      #6.237;
      clk_lnk = 1'b0;
      #6.238;
      clk_smp = 1'b0;
      clk_lnk = 1'b1;
      #6.237;
      clk_lnk = 1'b0;
      #6.238;
    end
  end

  initial begin
    wait (run_chosen);
    #3.7;
    while (!test_mode) begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Clocks as the block uses them
  wire smp_clock = test_mode ? clk_core : clk_smp;
  wire lnk_clock = test_mode ? clk_core : clk_lnk;
  wire ring_clock = test_mode ? clk_core : clk_ring;

  // Edge times
  always @(posedge clk_core) core_cycle++;
  always @(posedge smp_clock) smp_edge_time = $realtime;
  always @(posedge lnk_clock) lnk_edge_time = $realtime;
  always @(posedge ring_clock) ring_edge_time = $realtime;

  // Phase of clk_smp against clk_core
  longint core_edge_ps = 0;
  longint core_step_ps = 13333;

  // Take the time through a real variable, since a cast of $realtime itself drops the fraction
  function automatic longint to_ps(input real time_ns);
    return longint'(time_ns * 1000.0);
  endfunction

  always @(posedge clk_core) begin
    real now;
    now = $realtime;
    if (core_edge_ps > 0)
      core_step_ps = to_ps(now) - core_edge_ps;
    core_edge_ps = to_ps(now);
  end

  function automatic longint phase_ps(input longint edge_ps);
    return (edge_ps - core_edge_ps) % core_step_ps;
  endfunction

  // Count the later clk_smp edges whose offset from the start lies at or below the phase
  function automatic int phase_class(input longint edge_ps);
    longint phase;
    longint point;
    int count;
    phase = phase_ps(edge_ps);
    count = 0;
    for (int k = 1; k < PHASE_CLASSES; k++) begin
      point = (core_step_ps - (k * SMP_PS) % core_step_ps) % core_step_ps;
      if (point <= phase)
        count++;
    end
    return count;
  endfunction

  // Output change checks
  always @(link_valid or link_data) begin
    if (checks_on && $realtime != lnk_edge_time && $realtime != lnk_reset_time)
      fail($sformatf("link_valid or link_data changed away from a clk_lnk edge (valid %0b)", link_valid));
  end

  always @(ttc_busy) begin
    if (checks_on && $realtime != smp_edge_time && $realtime != smp_reset_time)
      fail($sformatf("ttc_busy changed to %0b away from a clk_smp edge", ttc_busy));
  end

  always @(ring_out_frame or ring_out_data) begin
    if (checks_on && $realtime != ring_edge_time && $realtime != ring_reset_time)
      fail("ring_out changed away from a clk_ring edge");
  end

  always @(posedge clk_core) begin
    if (checks_on && !test_mode && scan_out !== 8'h00)
      fail($sformatf("scan_out is %h in functional mode", scan_out));
  end

  // Case files

  function automatic string case_path(input string kind);
    return $sformatf("tests/cases/strips%0d/%s.%s.hex", STRIPS, test_name, kind);
  endfunction

  task automatic load_file(input string kind);
    int handle;
    handle = $fopen(case_path(kind), "r");
    if (handle == 0) begin
      $display("ERROR: %s is missing, so there are no cases for STRIPS = %0d", case_path(kind), STRIPS);
      $display("Write them with: python3 model/make_cases.py --strips %0d --out tests/cases", STRIPS);
      errors++;
      finish_bench();
    end
    $fclose(handle);
  endtask

  task automatic load_cases();
    int base;
    load_file("settings");
    load_file("events");
    load_file("lanes");
    load_file("expect");
    $readmemh(case_path("settings"), settings_mem);
    $readmemh(case_path("events"), events_mem);
    $readmemh(case_path("lanes"), lanes_mem);
    $readmemh(case_path("expect"), expect_mem);
    if (settings_mem[0] != STRIPS || events_mem[0] != STRIPS || expect_mem[0] != STRIPS) begin
      fail($sformatf("case files were written for STRIPS = %0d, the design has %0d", events_mem[0], STRIPS));
      finish_bench();
    end
    case_count = events_mem[1];
    for (int i = 0; i < case_count; i++) begin
      base = 2 + EVENT_FIELDS * i;
      case_trigger[i] = events_mem[base][23:0];
      case_bunch[i] = events_mem[base + 1][11:0];
      case_block[i] = events_mem[base + 2];
      case_gap[i] = events_mem[base + 3];
      case_cycles[i] = events_mem[base + 4];
      case_flags[i] = events_mem[base + 5];
      case_lane_offset[i] = events_mem[base + 6];
      case_expect_offset[i] = events_mem[base + 7];
      case_state[i] = CASE_WAITING;
      case_order[i] = -1;
      case_epoch[i] = 0;
      case_slot[i] = -1;
      case_repeat_allowed[i] = 1'b0;
      case_phase[i] = -1;
      case_start_time[i] = 0.0;
      case_last_time[i] = 0.0;
      case_done_time[i] = 0.0;
      case_done_cycle[i] = 0;
    end
    $display("%s: %0d cases for STRIPS = %0d from tests/cases/strips%0d", test_name, case_count, STRIPS, STRIPS);
  endtask

  function automatic int find_case(input logic [23:0] trigger);
    for (int i = 0; i < case_count; i++)
      if (case_state[i] != CASE_WAITING && case_state[i] != CASE_UNUSED && case_trigger[i] == trigger)
        return i;
    return -1;
  endfunction

  function automatic logic [31:0] block_word(input int block, input int index);
    return settings_mem[2 + block * BLOCK_WORDS + index];
  endfunction

  // Slot and busy bookkeeping

  always @(posedge smp_clock) begin
    if (!rst_smp_n)
      smp_reset_edges++;
    else
      smp_reset_edges = 0;
    if (!rst_core_n)
      core_reset_smp_edges++;
    else
      core_reset_smp_edges = 0;

    if (checks_on) begin
      if (smp_reset_edges >= 1) begin
        if (ttc_busy !== 1'b1)
          fail("ttc_busy is low while rst_smp_n is asserted");
      end else if (core_reset_smp_edges >= 3) begin
        if (ttc_busy !== 1'b1)
          fail("ttc_busy is low while rst_core_n is asserted");
      end else if (rst_core_n && !busy_check_paused
                   && $realtime - busy_change_time > busy_settle_cycles * smp_period - 0.01) begin
        if (ttc_busy !== (slots_used > SLOTS - 2)) begin
          if (busy_wrong_cycles == 0)
            fail($sformatf("ttc_busy is %b with %0d of %0d slots in use, %0.1f clk_smp cycles after the last change", ttc_busy,
                           slots_used, SLOTS, ($realtime - busy_change_time) / smp_period));
          busy_wrong_cycles++;
        end else if (busy_wrong_cycles != 0) begin
          $display("%0.3f us: ttc_busy was wrong for %0d clk_smp cycles", $realtime / 1000.0, busy_wrong_cycles);
          busy_wrong_cycles = 0;
        end
      end
    end
  end

  // Lane driver

  // Set when the wires may take the next cycle's values without waiting for an edge
  bit lane_free = 1'b0;

  task automatic lane_next_cycle();
    if (lane_free) begin
      lane_free = 1'b0;
    end else begin
      @(posedge smp_clock);
      #(LANE_DRIVE);
    end
  endtask

  task automatic lane_idle_values();
    lane_start = 1'b0;
    lane_valid = 6'(noise());
    lane_data = {8'(noise()), noise(), noise()};
    ttc_trigger_number = 24'(noise());
    ttc_bunch_tag = 12'(noise());
  endtask

  task automatic lane_idle_cycle();
    lane_next_cycle();
    lane_idle_values();
  endtask

  task automatic pulse_smp_reset(input int cycles);
    #(5.3);
    smp_reset_time = $realtime;
    rst_smp_n = 1'b0;
    repeat (cycles) lane_idle_cycle();

    // Release together with the next drive
    @(posedge smp_clock);
    #(LANE_DRIVE);
    rst_smp_n = 1'b1;

    // Allow ttc_busy the 10 clk_smp cycles that the specification gives for leaving reset
    busy_change_time = $realtime + 3.0 * smp_period;
    lane_idle_values();
    lane_free = 1'b1;
  endtask

  function automatic int in_flight();
    int count;
    count = 0;
    for (int i = 0; i < case_count; i++)
      if (case_state[i] == CASE_IN_FLIGHT)
        count++;
    return count;
  endfunction

  // Every start taken before rst_smp_n must leave as a cut event or be counted in DROPPED
  localparam int CUT_SETTLE_CYCLES = 400;
  int reset_drops = 0;

  task automatic reset_smp_behind_start(input int index);
    real delay;
    real fall;
    int waited;
    int missing;
    logic [7:0] status;
    logic [31:0] count;
    delay = real'((case_flags[index] >> RESET_DELAY_SHIFT) & 12'hFFF) / 100.0;
    fall = case_start_time[index] + delay * smp_period;
    busy_check_paused = 1'b1;

    // Hold rst_smp_n low for 2 clk_smp cycles while the lanes idle
    fork
      begin
        #(fall - $realtime);
        smp_reset_time = $realtime;
        rst_smp_n = 1'b0;
        #(2.0 * smp_period);
        rst_smp_n = 1'b1;
      end
      while ($realtime < fall + 2.0 * smp_period)
        lane_idle_cycle();
    join
    $display("%0.3f us: rst_smp_n low for 2 clk_smp cycles from %0.2f cycles after the start of case %0d",
             $realtime / 1000.0, delay, index);

    // Wait for the cut events
    waited = 0;
    while (in_flight() > 0 && waited < CUT_SETTLE_CYCLES) begin
      lane_idle_cycle();
      waited++;
    end

    // Compare the starts still missing with the rise of DROPPED
    ring_access(1'b0, REG_DROPPED, 32'h0, status, count);
    missing = in_flight();
    if (status[5:4] != 2'b00) begin
      fail($sformatf("read of DROPPED answered with status %02h", status));
    end else if (int'(count) - reset_drops != missing) begin
      for (int i = 0; i < case_count; i++)
        if (case_state[i] == CASE_IN_FLIGHT)
          fail($sformatf("trigger %06h, started %0.2f clk_smp cycles before rst_smp_n fell, never left the link, and DROPPED rose by %0d",
                          case_trigger[i], (fall - case_start_time[i]) / smp_period, int'(count) - reset_drops));
    end else if (missing > 0) begin
      $display("%0.3f us: %0d starts before rst_smp_n counted in DROPPED", $realtime / 1000.0, missing);
    end
    if (status[5:4] == 2'b00)
      reset_drops = int'(count);
    for (int i = 0; i < case_count; i++)
      if (case_state[i] == CASE_IN_FLIGHT)
        mark_dropped(i);
    busy_change_time = $realtime;
    busy_check_paused = 1'b0;
  endtask

  // Send lane cycles until the start falls in its phase class with the slots drained. After a cut event the
  // cycles lengthen that event, which is cut in any case.
  bit strict_busy = 1'b0;

  task automatic align_start(input int index);
    int target;
    int allowed;
    int added;
    longint edge_ps;
    target = (case_flags[index] >> ALIGN_SHIFT) & 8'hFF;
    allowed = (case_flags[index] & FLAG_FORCE) ? 1 : 0;
    added = 0;
    forever begin
      edge_ps = to_ps(smp_edge_time) + (lane_free ? 1 : 2) * SMP_PS;
      if (phase_class(edge_ps) == target && slots_used <= allowed && ttc_busy === 1'b0)
        break;
      lane_idle_cycle();
      added++;

      // Stop before the cut event would run whole, which happens only when an earlier event never left
      if (added > ((case_flags[index] & FLAG_FORCE) ? STRIPS * SAMPLES - 64 : 4000)) begin
        fail($sformatf("case %0d found no start in phase class %0d with the slots drained (%0d in use)", index, target,
                        slots_used));
        finish_bench();
      end
    end
  endtask

  bit sweep_running = 1'b0;

  task automatic send_case(input int index);
    logic [79:0] line;
    int waited;

    // Leave the cases of a reset sweep to the sweep
    if ((case_flags[index] & FLAG_SWEEP) && !sweep_running)
      return;

    if (case_block[index] != current_block)
      apply_settings(case_block[index]);

    repeat (case_gap[index]) lane_idle_cycle();

    // Wait for ttc_busy low
    waited = 0;
    if (!(case_flags[index] & FLAG_FORCE)) begin
      while (ttc_busy !== 1'b0) begin
        lane_idle_cycle();
        waited++;
        if (waited > 20000) begin
          fail($sformatf("ttc_busy stayed high for 20000 clk_smp cycles before case %0d", index));
          finish_bench();
        end
      end
    end
    busy_wait_cycles += waited;

    // Start in the cycle after the edge on which ttc_busy fell, so that the block samples it on the next edge
    if (case_flags[index] & FLAG_PROMPT) begin
      if (waited == 0)
        fail($sformatf("case %0d found ttc_busy already low, so its start is not the first after the reset", index));
      lane_free = 1'b1;
      $display("%0.3f us: ttc_busy fell, case %0d starts in the next clk_smp cycle", $realtime / 1000.0, index);
    end

    if (case_flags[index] & FLAG_ALIGN)
      align_start(index);

    for (int n = 0; n < case_cycles[index]; n++) begin
      lane_next_cycle();
      if (n == 0 && strict_busy && ttc_busy !== 1'b0)
        fail($sformatf("case %0d starts while ttc_busy is high", index));
      line = lanes_mem[case_lane_offset[index] + n];
      lane_data = line[71:0];
      lane_valid = line[77:72];
      lane_start = (n == 0);
      ttc_trigger_number = (n == 0) ? case_trigger[index] : 24'(noise());
      ttc_bunch_tag = (n == 0) ? case_bunch[index] : 12'(noise());

      // Book the event at the edge that samples its start
      if (n == 0) begin
        @(posedge smp_clock);
        case_start_time[index] = $realtime;
        case_phase[index] = phase_class(to_ps(case_start_time[index]));
        case_phase_ps[index] = phase_ps(to_ps(case_start_time[index]));
        case_order[index] = started_count++;
        case_epoch[index] = core_epoch;
        if (case_flags[index] & FLAG_DROP) begin
          case_state[index] = CASE_DROPPED;
          drops_expected++;
        end else begin
          busy_change_time = $realtime;
          case_state[index] = CASE_IN_FLIGHT;
          slots_used++;
        end
        #(LANE_DRIVE);
        lane_free = 1'b1;
      end

      // Book the edge that samples the last lane cycle
      if (n == case_cycles[index] - 1)
        case_last_time[index] = n == 0 ? case_start_time[index] : smp_edge_time + smp_period;
    end

    if (case_flags[index] & FLAG_RESET_SMP) begin
      lane_next_cycle();
      lane_idle_values();
      if ((case_flags[index] >> RESET_DELAY_SHIFT) & 12'hFFF) begin
        reset_smp_behind_start(index);
      end else begin
        pulse_smp_reset(5);
        $display("%0.3f us: rst_smp_n pulsed after %0d cycles of case %0d", $realtime / 1000.0, case_cycles[index], index);
      end
    end
  endtask

  task automatic send_cases(input int first, input int last);
    for (int index = first; index <= last; index++) begin
      send_case(index);
      if (!(case_flags[index] & FLAG_SWEEP))
        $display("%0.3f us: case %0d sent, trigger %06h, %0d lane cycles", $realtime / 1000.0, index, case_trigger[index],
                 case_cycles[index]);
    end
    lane_next_cycle();
    lane_idle_values();
  endtask

  // Link ready

  always @(posedge lnk_clock) begin
    #(LINK_DRIVE);
    link_ready = (noise() % 100) < ready_percent;
  end

  // Link receiver
  logic [31:0] rx_words [MAX_WORDS];
  int rx_index = 0;
  int rx_length = 0;
  bit rx_hunting = 1'b0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [31:0] previous_data = '0;
  event trailer_moved;

  function automatic logic [31:0] expect_word(input int index, input int position);
    int base;
    base = int'(case_expect_offset[index]);
    return expect_mem[base + 5 + position];
  endfunction

  function automatic logic [31:0] expect_mask(input int index, input int position, input int length);
    int base;
    base = int'(case_expect_offset[index]);
    if (position == 0)
      return expect_mem[base + 2];
    if (position == 1)
      return expect_mem[base + 3];
    if (position == length - 1)
      return expect_mem[base + 4];
    return 32'hFFFF_FFFF;
  endfunction

  task automatic compare_event(input int index, input int length);
    int expected_length;
    logic [31:0] mask;
    int bad;
    expected_length = expect_mem[int'(case_expect_offset[index]) + 1];
    if (length != expected_length) begin
      fail($sformatf("trigger %06h has %0d words, the model gives %0d", case_trigger[index], length, expected_length));
    end
    bad = 0;
    for (int k = 0; k < length && k < expected_length; k++) begin
      mask = expect_mask(index, k, expected_length);
      if ((rx_words[k] & mask) != (expect_word(index, k) & mask)) begin
        if (bad < 3)
          fail($sformatf("trigger %06h word %0d is %08h, the model gives %08h (mask %08h)", case_trigger[index], k,
                          rx_words[k], expect_word(index, k), mask));
        bad++;
      end
    end
    if (bad > 3)
      fail($sformatf("trigger %06h has %0d mismatched words in all", case_trigger[index], bad));
  endtask

  // Check a damaged event, whose sent words are followed by zeros
  task automatic check_damaged(input int index, input int length);
    int expected_length;
    int k;
    expected_length = expect_mem[int'(case_expect_offset[index]) + 1];
    if (length != expected_length)
      fail($sformatf("damaged trigger %06h has %0d words, its header should say %0d", case_trigger[index], length,
                      expected_length));
    k = 0;
    while (k < length - 1 && (rx_words[k] & expect_mask(index, k, length)) == (expect_word(index, k) & expect_mask(index, k, length)))
      k++;
    if (k < 2)
      fail($sformatf("damaged trigger %06h has a wrong header", case_trigger[index]));
    for (int j = k; j < length - 1; j++) begin
      if (rx_words[j] != 32'h0) begin
        fail($sformatf("damaged trigger %06h word %0d is %08h, neither the sent word %08h nor 0", case_trigger[index], j,
                        rx_words[j], expect_word(index, j)));
        break;
      end
    end
    $display("%0.3f us: trigger %06h finished with status 2 after %0d of %0d words", $realtime / 1000.0,
             case_trigger[index], k, length);
  endtask

  task automatic mark_dropped(input int index);
    case_state[index] = CASE_DROPPED;
    slots_used--;
  endtask

  task automatic check_order(input int index);
    for (int j = 0; j < case_count; j++) begin
      if (j != index && case_state[j] == CASE_IN_FLIGHT && case_order[j] < case_order[index]) begin

        // Take an older stream start still in flight as dropped, since events leave in the order of their starts
        if (case_flags[j] & FLAG_STREAM)
          mark_dropped(j);
        else
          fail($sformatf("trigger %06h left the link before the older trigger %06h", case_trigger[index],
                          case_trigger[j]));
      end
    end
  endtask

  // Check slot reuse
  task automatic check_slot(input int index, input int slot);
    for (int j = 0; j < case_count; j++) begin
      if (j != index && case_state[j] == CASE_DONE && case_slot[j] == slot && case_epoch[j] == case_epoch[index]
          && case_done_time[j] > case_start_time[index] && case_start_time[j] < case_start_time[index])
        fail($sformatf("trigger %06h took slot %0d while trigger %06h still held it", case_trigger[index], slot,
                        case_trigger[j]));
    end
  endtask

  task automatic finish_event(input int length);
    logic [23:0] trigger;
    logic [31:0] trailer;
    int index;
    int status;
    int slot;
    int association;
    bit repeated;

    trigger = rx_words[0][23:0];
    trailer = rx_words[length - 1];
    status = trailer[27:26];
    slot = rx_words[0][25:24];
    index = find_case(trigger);
    trailers_seen++;
    events_since_core_reset++;
    -> trailer_moved;

    if (trailer[31:28] != TAG_TRAILER || trailer[23:0] != trigger || trailer[25:24] != slot[1:0]) begin
      fail($sformatf("event %06h ends with %08h, not its trailer", trigger, trailer));
    end
    if (index < 0) begin
      fail($sformatf("event %06h was never sent", trigger));
      return;
    end
    if (case_state[index] == CASE_DROPPED && !(case_flags[index] & FLAG_DROP)) begin
      fail($sformatf("trigger %06h left the link after it was counted as dropped", trigger));
      return;
    end

    repeated = case_state[index] == CASE_DONE;
    if (repeated) begin
      if (!case_repeat_allowed[index])
        fail($sformatf("trigger %06h was sent twice", trigger));
      case_repeat_allowed[index] = 1'b0;
    end else begin
      check_order(index);
    end

    if (case_expect_offset[index] == NO_EXPECT) begin
      fail($sformatf("trigger %06h should have been dropped", trigger));
      return;
    end

    if (status == STATUS_LINK_CUT) begin
      if (case_state[index] != CASE_LOST)
        fail($sformatf("trigger %06h has status 2 without a core reset", trigger));
      check_damaged(index, length);
      damaged_count++;
    end else begin
      compare_event(index, length);
      association = rx_words[1][16:12];
      if (rx_words[0][27] && association != 0)
        fail($sformatf("cut trigger %06h has an association time of %0d cycles, not 0", trigger, association));
      if (!rx_words[0][27]) begin
        if (association != ASSOCIATION_CYCLES)
          fail($sformatf("trigger %06h has an association time of %0d cycles, not %0d", trigger, association,
                          ASSOCIATION_CYCLES));
        if (association > association_max)
          association_max = association;
      end
    end

    if (!repeated) begin
      if (case_state[index] == CASE_IN_FLIGHT && case_epoch[index] == core_epoch) begin
        busy_change_time = $realtime;
        slots_used--;
      end
      case_slot[index] = slot;
      check_slot(index, slot);
      case_done_time[index] = $realtime;
      case_done_cycle[index] = lnk_cycle;
    end
    case_state[index] = CASE_DONE;
    $display("%0.3f us: trigger %06h received, %0d words, status %0d, slot %0d, association %0d%s", $realtime / 1000.0,
             trigger, length, status, slot, rx_words[1][16:12], repeated ? string'(", repeated") : string'(""));
  endtask

  task automatic take_word(input logic [31:0] word);
    int index;
    if (rx_index == 0) begin
      if (word[31:28] != TAG_EVENT) begin
        if (!rx_hunting)
          fail($sformatf("link word %08h arrived where an event header belongs", word));
        rx_hunting = 1'b1;
        return;
      end
      rx_hunting = 1'b0;
      index = find_case(word[23:0]);
      if (index >= 0 && case_state[index] == CASE_LOST && lnk_cycle > core_reset_lnk_cycle + 4)
        fail($sformatf("trigger %06h was held before rst_core_n but still left the link", word[23:0]));
    end
    rx_words[rx_index] = word;
    if (rx_index == 1) begin
      rx_length = word[8:0];
      if (rx_length < 3) begin
        fail($sformatf("event %06h claims %0d words", rx_words[0][23:0], rx_length));
        rx_length = 3;
      end
    end
    rx_index++;
    if (rx_index >= 2 && rx_index == rx_length) begin
      finish_event(rx_length);
      rx_index = 0;
    end
  endtask

  always @(posedge lnk_clock) begin
    lnk_cycle++;
    if (checks_on) begin
      if (!rst_lnk_n) begin
        if (link_valid !== 1'b0)
          fail("link_valid is high during rst_lnk_n");
        rx_index = 0;
      end else begin
        if (previous_valid && !previous_ready && (link_valid !== 1'b1 || link_data !== previous_data))
          fail($sformatf("link word %08h changed to %08h (valid %b) before link_ready", previous_data, link_data,
                          link_valid));
        if (link_valid === 1'b1 && link_ready)
          take_word(link_data);
        else if (link_valid !== 1'b0 && link_valid !== 1'b1)
          fail("link_valid is unknown");
      end
    end
    previous_valid = rst_lnk_n && link_valid === 1'b1;
    previous_ready = link_ready;
    previous_data = link_data;
  end

  task automatic drain(input string reason);
    int pending;
    real limit;
    limit = $realtime + 400000.0;
    forever begin
      pending = 0;
      for (int i = 0; i < case_count; i++)
        if (case_state[i] == CASE_IN_FLIGHT)
          pending++;
      if (pending == 0 && rx_index == 0)
        break;
      if ($realtime > limit) begin
        fail($sformatf("%0d events never left the link (%s)", pending, reason));
        for (int i = 0; i < case_count; i++)
          if (case_state[i] == CASE_IN_FLIGHT)
            $display("  missing trigger %06h of case %0d", case_trigger[i], i);
        finish_bench();
      end
      @(posedge lnk_clock);
    end
  endtask

  // Ring monitor
  logic [7:0] ring_tx [RING_SLOTS][8];
  logic [7:0] ring_in_bytes [RING_SLOTS][8];
  logic [7:0] ring_out_bytes [RING_SLOTS][8];
  longint ring_in_edge [RING_SLOTS];
  int ring_in_total = 0;
  int ring_out_total = 0;
  int ring_in_position = 0;
  int ring_out_position = 0;
  logic [7:0] ring_out_frame_bytes [8];
  longint ring_out_first_edge = 0;

  // Frames lost in a reset
  // From ring_quiet until 16 cycles after the next frame arrives, any byte on ring_out belongs to a lost frame. The
  // tail of a lost frame is not recorded while ring_in_ignored is set.
  bit ring_quiet = 1'b0;
  longint ring_quiet_until = 0;
  bit ring_in_ignored = 1'b0;
  int ring_lost_bytes = 0;

  function automatic bit addressed(input logic [7:0] hop, input logic [7:0] command);
    return hop == 8'd0 && !command[6];
  endfunction

  task automatic check_reply(input int number, input longint leave_cycle);
    int slot;
    logic [7:0] sent [8];
    slot = number % RING_SLOTS;
    for (int b = 0; b < 8; b++)
      sent[b] = ring_in_bytes[slot][b];
    if (leave_cycle != ring_in_edge[slot] + 16)
      fail($sformatf("ring frame %0d left %0d clk_ring cycles after it arrived", number, leave_cycle - ring_in_edge[slot]));
    if (addressed(sent[0], sent[1])) begin
      if (ring_out_bytes[slot][0] != 8'd0 || ring_out_bytes[slot][1][7] != sent[1][7] || !ring_out_bytes[slot][1][6]
          || ring_out_bytes[slot][1][3:0] != sent[1][3:0] || ring_out_bytes[slot][2] != sent[2]
          || ring_out_bytes[slot][3] != sent[3])
        fail($sformatf("addressed ring frame %0d came back with bytes %h %h %h %h", number, ring_out_bytes[slot][0],
                        ring_out_bytes[slot][1], ring_out_bytes[slot][2], ring_out_bytes[slot][3]));
      if (sent[1][7]) begin
        for (int b = 4; b < 8; b++)
          if (ring_out_bytes[slot][b] != sent[b])
            fail($sformatf("ring write %0d came back with data byte %0d changed", number, b));
      end
    end else begin
      if (ring_out_bytes[slot][0] != sent[0] - 8'd1)
        fail($sformatf("ring frame %0d for another node left with hop count %0d, sent with %0d", number,
                        ring_out_bytes[slot][0], sent[0]));
      for (int b = 1; b < 8; b++)
        if (ring_out_bytes[slot][b] != sent[b])
          fail($sformatf("ring frame %0d for another node came back with byte %0d changed", number, b));
    end
  endtask

  always @(posedge ring_clock) begin
    ring_cycle++;
    if (!rst_ring_n) begin
      ring_in_position = 0;
      ring_out_position = 0;
      if (checks_on && ring_out_frame !== 1'b0)
        fail("ring_out_frame is high during rst_ring_n");
    end else begin

      // Record frames as the node samples them
      if (ring_in_frame && !ring_in_ignored) begin
        if (ring_in_position == 0) begin
          ring_in_edge[ring_in_total % RING_SLOTS] = ring_cycle;
          if (ring_quiet)
            ring_quiet_until = ring_cycle + 16;
          ring_quiet = 1'b0;
        end
        ring_in_bytes[ring_in_total % RING_SLOTS][ring_in_position] = ring_in_data;
        ring_in_position++;
        if (ring_in_position == 8) begin
          ring_in_position = 0;
          ring_in_total++;
        end
      end

      // Pair each frame that leaves with the oldest one outstanding
      if (checks_on && ring_out_frame === 1'b1 && (ring_quiet || ring_cycle < ring_quiet_until)) begin
        ring_lost_bytes++;
        $display("%0.3f us: byte %02h of a lost ring frame left on ring_out", $realtime / 1000.0, ring_out_data);
      end else if (checks_on && ring_out_frame === 1'b1) begin
        if (ring_out_position == 0)
          ring_out_first_edge = ring_cycle;
        ring_out_frame_bytes[ring_out_position] = ring_out_data;
        ring_out_position++;
        if (ring_out_position == 8) begin
          ring_out_position = 0;
          if (ring_out_total >= ring_in_total) begin
            fail("a ring frame left that never arrived");
          end else begin
            for (int b = 0; b < 8; b++)
              ring_out_bytes[ring_out_total % RING_SLOTS][b] = ring_out_frame_bytes[b];
            check_reply(ring_out_total, ring_out_first_edge);
            ring_out_total++;
          end
        end
      end else if (checks_on && ring_out_position != 0) begin
        fail($sformatf("ring frame cut after %0d bytes", ring_out_position));
        ring_out_position = 0;
      end else if (checks_on && ring_out_frame !== 1'b0) begin
        fail("ring_out_frame is unknown");
      end
    end
  end

  // Ring master

  task automatic ring_wait();
    @(posedge ring_clock);
    #(RING_DRIVE);
  endtask

  task automatic ring_drive(input int count);
    for (int f = 0; f < count; f++) begin
      for (int b = 0; b < 8; b++) begin
        ring_in_frame = 1'b1;
        ring_in_data = ring_tx[f][b];
        ring_wait();
      end
      ring_in_frame = 1'b0;
      ring_in_data = 8'(noise());
      ring_wait();
    end
  endtask

  task automatic ring_collect(input int first, input int count);
    int waited;
    waited = 0;
    while (ring_out_total < first + count) begin
      ring_wait();
      waited++;
      if (waited > 60) begin
        fail($sformatf("ring frame %0d never came back", ring_out_total));
        ring_out_total = first + count;
      end
    end
  endtask

  task automatic ring_frames(input int count);
    int first;
    ring_wait();
    first = ring_in_total;
    ring_drive(count);
    ring_collect(first, count);
  endtask

  function automatic int reply_slot(input int back);
    return (ring_out_total - back) % RING_SLOTS;
  endfunction

  task automatic set_frame(input int f, input logic [7:0] hop, input logic [7:0] command, input logic [15:0] address,
                           input logic [31:0] data);
    ring_tx[f][0] = hop;
    ring_tx[f][1] = command;
    ring_tx[f][2] = address[15:8];
    ring_tx[f][3] = address[7:0];
    ring_tx[f][4] = data[31:24];
    ring_tx[f][5] = data[23:16];
    ring_tx[f][6] = data[15:8];
    ring_tx[f][7] = data[7:0];
  endtask

  function automatic logic [7:0] reply_status(input int slot);
    return ring_out_bytes[slot][1];
  endfunction

  function automatic logic [31:0] reply_data(input int slot);
    return {ring_out_bytes[slot][4], ring_out_bytes[slot][5], ring_out_bytes[slot][6], ring_out_bytes[slot][7]};
  endfunction

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] result);
    set_frame(0, 8'd0, write ? 8'h80 : 8'h00, address, data);
    ring_frames(1);
    status = reply_status(reply_slot(1));
    result = reply_data(reply_slot(1));
  endtask

  // In test mode the ring runs at the core rate, so an access may not finish before its frame leaves. Read again
  // when a read is answered not ready, and check a write answered not ready by reading it back.
  localparam int TEST_MODE_TRIES = 4;
  int late_answers = 0;

  task automatic reg_read(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [7:0] status;
    logic [31:0] result;
    ring_access(1'b0, address, 32'h0, status, result);
    for (int tries = 1; test_mode && status[5:4] == 2'b10 && tries < TEST_MODE_TRIES; tries++) begin
      late_answers++;
      ring_access(1'b0, address, 32'h0, status, result);
    end
    if (status[5:4] != 2'b00)
      fail($sformatf("read of %s (%04h) answered with status %02h", name, address, status));
    else if (result != expected)
      fail($sformatf("%s (%04h) reads %08h, expected %08h", name, address, result, expected));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value, input string name);
    logic [7:0] status;
    logic [31:0] result;
    ring_access(1'b1, address, value, status, result);
    if (test_mode && status[5:4] == 2'b10) begin
      late_answers++;
      reg_read(address, value, name);
    end else if (status[5:4] != 2'b00)
      fail($sformatf("write of %s (%04h) answered with status %02h", name, address, status));
  endtask

  task automatic reg_bad(input bit write, input logic [15:0] address);
    logic [7:0] status;
    logic [31:0] result;
    ring_access(write, address, 32'hA5A5_5A5A, status, result);
    for (int tries = 1; test_mode && !write && status[5:4] == 2'b10 && tries < TEST_MODE_TRIES; tries++) begin
      late_answers++;
      ring_access(write, address, 32'hA5A5_5A5A, status, result);
    end
    if (status[5:4] != 2'b01 && !(test_mode && write && status[5:4] == 2'b10))
      fail($sformatf("%s of unmapped address %04h answered with status %02h", write ? "write" : "read", address, status));
    if (!write && result != 32'h0)
      fail($sformatf("read of unmapped address %04h returned %08h", address, result));
  endtask

  // Settings

  task automatic reset_shadow();
    shadow_value[0] = SLOPE_RESET;
    shadow_value[1] = 32'(WINDOW_RESET);
    shadow_value[2] = 32'(MIN_LAYERS_RESET);
    for (int i = 3; i < BLOCK_WORDS; i++)
      shadow_value[i] = i < 9 ? 32'(THRESHOLD_RESET) : 32'h0;
    current_block = 0;
  endtask

  function automatic logic [15:0] setting_address(input int index);
    if (index == 0)
      return REG_SLOPE;
    if (index == 1)
      return REG_WINDOW;
    if (index == 2)
      return REG_MIN_LAYERS;
    if (index < 9)
      return REG_THRESHOLD + 16'(index - 3);
    return REG_PEDESTAL + 16'(64 * ((index - 9) / STRIPS) + (index - 9) % STRIPS);
  endfunction

  // Batches of back-to-back accesses
  localparam int BATCH = 32;
  bit batch_write [BATCH];
  logic [15:0] batch_address [BATCH];
  logic [31:0] batch_value [BATCH];
  int batch_size = 0;
  int batch_retries = 0;

  task automatic batch_flush();
    logic [7:0] status [BATCH];
    logic [31:0] result [BATCH];
    if (batch_size == 0)
      return;
    ring_frames(batch_size);
    for (int f = 0; f < batch_size; f++) begin
      status[f] = reply_status(reply_slot(batch_size - f));
      result[f] = reply_data(reply_slot(batch_size - f));
    end

    // Send a refused access again on its own, as a ring master would, and read again behind a refused write
    for (int f = 0; f < batch_size; f++) begin
      if (status[f][4])
        fail($sformatf("access to %04h answered as a bad address", batch_address[f]));
      if (status[f][5] || (f > 0 && !batch_write[f] && batch_write[f - 1] && status[f - 1][5])) begin
        batch_retries += status[f][5];
        if (batch_write[f])
          reg_write(batch_address[f], batch_value[f], "setting");
        else
          reg_read(batch_address[f], batch_value[f], "setting");
      end else if (!batch_write[f] && result[f] != batch_value[f]) begin
        fail($sformatf("register %04h reads %08h, written %08h", batch_address[f], result[f], batch_value[f]));
      end
    end
    batch_size = 0;
  endtask

  task automatic batch_access(input bit write, input logic [15:0] address, input logic [31:0] value);
    set_frame(batch_size, 8'd0, write ? 8'h80 : 8'h00, address, value);
    batch_write[batch_size] = write;
    batch_address[batch_size] = address;
    batch_value[batch_size] = value;
    batch_size++;
    if (batch_size == BATCH)
      batch_flush();
  endtask

  task automatic apply_settings(input int block);
    logic [31:0] value;
    drain("before new settings");
    setting_writes = 0;
    batch_retries = 0;
    for (int i = 0; i < BLOCK_WORDS; i++) begin
      value = block_word(block, i);
      if (value != shadow_value[i]) begin
        batch_access(1'b1, setting_address(i), value);
        if (verify_settings)
          batch_access(1'b0, setting_address(i), value);
        shadow_value[i] = value;
        setting_writes++;
      end
    end
    batch_flush();
    current_block = block;
    $display("%0.3f us: settings block %0d written, %0d registers%s, %0d frames sent again", $realtime / 1000.0, block,
             setting_writes, verify_settings ? string'(" read back") : string'(""), batch_retries);
  endtask

  // Resets

  task automatic start_of_run();
    reset_shadow();
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_lnk_n = 1'b0;
    rst_ring_n = 1'b0;
    #(600.0);
    @(posedge clk_core);
    #(1.0);
    rst_core_n = 1'b1;
    @(posedge smp_clock);
    #(LANE_DRIVE);
    rst_smp_n = 1'b1;
    @(posedge lnk_clock);
    #(LINK_DRIVE);
    rst_lnk_n = 1'b1;
    @(posedge ring_clock);
    #(RING_DRIVE);
    rst_ring_n = 1'b1;
    repeat (4) @(posedge ring_clock);
    checks_on = 1'b1;
    busy_change_time = $realtime;
    repeat (20) @(posedge smp_clock);
    if (ttc_busy !== 1'b0)
      fail("ttc_busy is still high 20 clk_smp cycles after the resets");
    $display("%0.3f us: resets released", $realtime / 1000.0);
  endtask

  // Reset into test mode with scan_en low, where clk_core replaces the other three clocks
  task automatic enter_test_mode();
    checks_on = 1'b0;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_lnk_n = 1'b0;
    rst_ring_n = 1'b0;
    #(100.0);
    test_mode = 1'b1;

    // The 6 clk_smp cycles that ttc_busy may lag the slots hold at the functional clock ratio, where the core
    // runs 1.9 times faster than the lanes. In test mode the same core work takes 14 clk_core cycles.
    smp_period = core_period;
    busy_settle_cycles = 16;

    // EVENTS restarts with the core reset
    trailers_seen = 0;
    $display("%0.3f us: test_mode set, clk_smp, clk_lnk and clk_ring stopped", $realtime / 1000.0);
    start_of_run();
  endtask

  task automatic expect_status(input logic [31:0] value);
    reg_read(REG_STATUS, value, "STATUS");
  endtask

  task automatic final_checks(input bit count_events);
    drain("end of run");
    repeat (20) @(posedge smp_clock);
    expect_status(32'h0000_0040);
    if (count_events)
      reg_read(REG_EVENTS, 32'(trailers_seen), "EVENTS");
    if (ttc_busy !== 1'b0)
      fail("ttc_busy is high with every slot free");
  endtask

  // Runs

  function automatic real latency_cycles(input int index);
    return (case_done_time[index] - case_last_time[index]) / core_period;
  endfunction

  task automatic run_workload();
    int first;
    int last;
    int slots_seen;
    real lane_cycles;
    real reference;
    real latency;
    real rise;
    real fall;
    real mean;

    ready_percent = 100;
    send_cases(0, case_count - 1);
    final_checks(1'b1);

    // Check that the events went back to back
    if (busy_wait_cycles != 0)
      fail($sformatf("the stream waited %0d lane cycles for ttc_busy to fall", busy_wait_cycles));

    // Start the window at the first event that reuses a slot, once every slot has been taken
    first = -1;
    slots_seen = 0;
    for (int i = 0; i < case_count && first < 0; i++) begin
      if (slots_seen == (1 << SLOTS) - 1)
        first = i;
      slots_seen |= 1 << case_slot[i];
    end

    // End it before the last event, which is packed while the lanes are idle and so leaves early
    last = case_count - 2;
    if (first < 0 || last - first + 1 < WINDOW_EVENTS) begin
      fail($sformatf("the stream of %0d events leaves %0d in the window after every slot was taken, fewer than %0d",
                     case_count, first < 0 ? 0 : last - first + 1, WINDOW_EVENTS));
      return;
    end

    // Check that the latency from last sample to trailer neither grows nor shrinks along the window
    reference = latency_cycles(first);
    rise = 0.0;
    fall = 0.0;
    for (int i = 0; i < case_count; i++) begin
      latency = latency_cycles(i);
      $display("case %0d: slot %0d, %0.1f clk_core cycles from last sample to trailer%s", i, case_slot[i], latency,
               i < first ? string'(", before the window") : i > last ? string'(", after the window") : string'(""));
      if (i >= first && i <= last) begin
        if (latency - reference > rise)
          rise = latency - reference;
        if (reference - latency > fall)
          fall = reference - latency;
      end
    end
    if (rise > LATENCY_DRIFT)
      fail($sformatf("latency grew by %0.1f clk_core cycles along the stream, from %0.1f at case %0d", rise, reference,
                     first));
    if (fall > LATENCY_DRIFT)
      fail($sformatf("latency fell by %0.1f clk_core cycles along the stream, from %0.1f at case %0d", fall, reference,
                     first));

    // Take the rate from trailer to trailer over the window
    mean = (case_done_time[last] - case_done_time[first]) / core_period / real'(last - first);
    lane_cycles = STRIPS * SAMPLES * SMP_PERIOD / core_period;
    $display("cases %0d to %0d: %0.2f clk_core cycles between trailers (%0.3f a strip), lanes %0.2f (%0.3f a strip)",
             first, last, mean, mean / STRIPS, lane_cycles, lane_cycles / STRIPS);
    $display("latency within +%0.1f and -%0.1f clk_core cycles of case %0d, %0d lane cycles lost waiting for ttc_busy",
             rise, fall, first, busy_wait_cycles);
    $display("FIGURE event_cycles %0.2f", mean);
    $display("FIGURE strips %0d", STRIPS);
    $display("FIGURE association_cycles %0d", association_max);
  endtask

  task automatic run_reset_smp();
    ready_percent = 100;
    send_cases(0, case_count - 1);
    final_checks(1'b1);
    reg_read(REG_DROPPED, 32'(reset_drops), "DROPPED");
  endtask

  // Accept EVENTS with or without the damaged event, whose trailer the link side makes after the reset
  task automatic check_events_after_core_reset();
    logic [7:0] status;
    logic [31:0] result;
    ring_access(1'b0, REG_EVENTS, 32'h0, status, result);
    if (status[5:4] != 2'b00 || (result != 32'(events_since_core_reset) && result != 32'(events_since_core_reset - damaged_count)))
      fail($sformatf("EVENTS reads %08h after rst_core_n, %0d events left the link since", result, events_since_core_reset));
  endtask

  // Core reset sweeps

  localparam int READ_POINTS = 14;
  localparam int READ_WIDTHS = 3;
  localparam int FLUSH_ROUNDS = 6;
  localparam int PULSE_ROUNDS = 36;
  localparam int FLUSH_COMMIT_CYCLES = 240;

  // A read issues its request at byte 3 and takes the answer 14 clk_ring cycles after byte 0, so rst_core_n falls
  // between those, in clk_ring cycles after the edge that samples byte 0, and once before and once after
  real read_reset_fall [READ_POINTS] = '{2.5, 3.05, 3.3, 3.55, 3.8, 4.1, 4.4, 12.05, 12.3, 12.55, 12.8, 13.1, 13.4,
                                         15.0};
  real read_reset_ns [READ_WIDTHS] = '{5.0, 40.0, 200.0};

  // Reset width and the wait from its release to link_ready, in ns
  real flush_reset_ns [FLUSH_ROUNDS] = '{10.0, 150.0, 35.0, 80.0, 120.0, 60.0};
  real flush_ready_ns [FLUSH_ROUNDS] = '{0.0, 5000.0, 300.0, 1200.0, 40.0, 2500.0};

  // Falls in clk_smp cycles after the start of an event. The first 32 rounds step by 5 cycles, so that they meet
  // every lane cycle modulo 32, twice the depth of the lane crossing. The last four fall while the event is packed
  // and sent.
  function automatic real pulse_fall(input int round);
    if (round < 32)
      return 5.0 * round + 0.3 + 0.2 * (round % 4);
    return 192.3 + 40.0 * (round - 31);
  endfunction

  // Widths from 0.3 to 60 clk_core cycles on a log scale, in an order unrelated to the falls
  function automatic real pulse_width(input int round);
    return 0.3 * 200.0 ** (real'((13 * round) % PULSE_ROUNDS) / real'(PULSE_ROUNDS - 1));
  endfunction

  real core_reset_time = -1.0;
  real core_release_time = -1.0;

  // Book a core reset, which loses every event held in the block
  task automatic note_core_reset();
    core_reset_lnk_cycle = lnk_cycle;
    core_reset_time = $realtime;
    core_epoch++;
    for (int i = 0; i < case_count; i++)
      if (case_state[i] == CASE_IN_FLIGHT)
        case_state[i] = CASE_LOST;
    slots_used = 0;
    events_since_core_reset = 0;
  endtask

  // Take rst_core_n low for the given time
  task automatic pulse_core_reset(input real width);
    rst_core_n = 1'b0;
    note_core_reset();
    #(width);
    reset_shadow();
    rst_core_n = 1'b1;
    core_release_time = $realtime;
    busy_change_time = $realtime + 8.0 * smp_period;
  endtask

  // Wait for the lanes to see the end of a core reset: ttc_busy rises within 12 clk_smp cycles of the release,
  // unless the reset was too short to show, and falls
  task automatic wait_core_reset_end();
    int waited;
    waited = 0;
    while (ttc_busy !== 1'b1 && waited < 12) begin
      lane_idle_cycle();
      waited++;
    end
    waited = 0;
    while (ttc_busy !== 1'b0) begin
      lane_idle_cycle();
      waited++;
      if (waited > 100) begin
        fail("ttc_busy stayed high for 100 clk_smp cycles after rst_core_n");
        return;
      end
    end
  endtask

  // Write a register, sending the frame again while the core side still refuses it after a reset
  task automatic write_when_ready(input logic [15:0] address, input logic [31:0] value, input string name);
    logic [7:0] status;
    logic [31:0] result;
    for (int tries = 0; tries < 4; tries++) begin
      ring_access(1'b1, address, value, status, result);
      if (status[5:4] == 2'b00)
        return;
      repeat (10) ring_wait();
    end
    fail($sformatf("write of %s (%04h) answered with status %02h four times", name, address, status));
  endtask

  // A read that rst_core_n touches must come back not ready with data 0, or answered with a value that the
  // register held, before or after the reset
  task automatic read_under_core_reset(input logic [15:0] address, input string name, input logic [31:0] held,
                                       input logic [31:0] cleared, input real fall, input real width,
                                       inout int refused, inout int answered, inout int wrong);
    logic [7:0] status;
    logic [31:0] result;
    int first;
    real byte_zero;
    string message;
    set_frame(0, 8'd0, 8'h00, address, 32'h0);
    ring_wait();
    first = ring_in_total;
    byte_zero = ring_edge_time + RING_PERIOD;
    fork
      ring_drive(1);
      begin
        #(byte_zero + fall * RING_PERIOD - $realtime);
        pulse_core_reset(width);
      end
    join
    ring_collect(first, 1);
    status = reply_status(reply_slot(1));
    result = reply_data(reply_slot(1));
    if (status == 8'h60 && result == 32'h0)
      refused++;
    else if (status == 8'h40 && (result == held || result == cleared))
      answered++;
    else begin
      message = $sformatf("read of %s with rst_core_n low for %0.0f ns from %0.2f clk_ring cycles after byte 0 answered %02h with %08h",
                          name, width, fall, status, result);

      // Report the first few as errors, so that the later sweeps still run
      if (wrong < 4)
        fail(message);
      else
        $display("%0.3f us: %s", $realtime / 1000.0, message);
      wrong++;
    end

    // Let the core leave reset before the next access
    wait_core_reset_end();
    repeat (4) ring_wait();
  endtask

  task automatic read_sweep();
    logic [31:0] id;
    int refused;
    int answered;
    int wrong;
    id = {24'hC5C000, 8'(STRIPS)};
    refused = 0;
    answered = 0;
    wrong = 0;
    for (int w = 0; w < READ_WIDTHS; w++) begin
      for (int p = 0; p < READ_POINTS; p++) begin
        read_under_core_reset(REG_ID, "ID", id, id, read_reset_fall[p], read_reset_ns[w], refused, answered, wrong);
        write_when_ready(REG_WINDOW, 32'h0000_0009, "WINDOW");
        read_under_core_reset(REG_WINDOW, "WINDOW", 32'h0000_0009, 32'(WINDOW_RESET), read_reset_fall[p],
                              read_reset_ns[w], refused, answered, wrong);
      end
    end
    $display("%0.3f us: %0d reads met rst_core_n, %0d answered not ready, %0d answered with data, %0d wrong",
             $realtime / 1000.0, refused + answered + wrong, refused, answered, wrong);
    if (wrong > 0)
      fail($sformatf("%0d of %0d reads that met rst_core_n came back answered with wrong data or status", wrong,
                      refused + answered + wrong));
  endtask

  // Hold the trailer of one event on the link with the next event in the output FIFO behind it, reset the core,
  // and raise link_ready later. The trailer moves and nothing follows it.
  task automatic flush_round(input int held, input int round);
    int behind;
    behind = held + 1;
    ready_percent = 0;
    send_case(held);
    send_case(behind);
    repeat (FLUSH_COMMIT_CYCLES) lane_idle_cycle();

    // Take words up to the trailer
    ready_percent = 100;
    forever begin
      @(posedge lnk_clock);
      #(LINK_DRIVE + 0.1);
      if (rx_index >= 2 && rx_index == rx_length - 1)
        break;
    end
    ready_percent = 0;
    link_ready = 1'b0;
    repeat (2) @(posedge lnk_clock);
    if (rx_words[0][23:0] != case_trigger[held] || link_valid !== 1'b1 || link_data[31:28] != TAG_TRAILER
        || link_data[23:0] != case_trigger[held])
      fail($sformatf("flush round %0d: link_data holds %08h (valid %b), not the trailer of trigger %06h", round,
                      link_data, link_valid, case_trigger[held]));

    // Reset at a different phase of clk_lnk in each round
    #(1.3 + 1.9 * round);
    pulse_core_reset(flush_reset_ns[round]);
    $display("%0.3f us: rst_core_n low for %0.0f ns behind the trailer of trigger %06h, trigger %06h in the output FIFO",
             $realtime / 1000.0, flush_reset_ns[round], case_trigger[held], case_trigger[behind]);
    #(flush_ready_ns[round]);
    ready_percent = 100;

    // Wait for the trailer, then long enough for anything behind it
    repeat (200) lane_idle_cycle();
    if (case_state[held] != CASE_DONE)
      fail($sformatf("flush round %0d: the held trailer of trigger %06h never moved", round, case_trigger[held]));
  endtask

  // Pulse rst_core_n during one event, then send another, which must come out whole
  task automatic pulse_round(input int hit, input int round);
    drain("before a pulse round");
    fork
      send_case(hit);
      begin
        while (case_state[hit] == CASE_WAITING) begin
          @(posedge smp_clock);
          #(0.5);
        end
        #(case_start_time[hit] + pulse_fall(round) * smp_period - $realtime);
        pulse_core_reset(pulse_width(round) * core_period);
        $display("%0.3f us: rst_core_n low for %0.2f clk_core cycles from %0.2f clk_smp cycles after the start of trigger %06h",
                 $realtime / 1000.0, pulse_width(round), pulse_fall(round), case_trigger[hit]);
      end
    join
    wait_core_reset_end();
    send_case(hit + 1);
  endtask

  // EVENTS may or may not count the events held at the reset whose trailer left after it
  task automatic check_events_after_sweeps();
    logic [7:0] status;
    logic [31:0] result;
    int carried;
    carried = 0;
    for (int i = 0; i < case_count; i++)
      if (case_state[i] == CASE_DONE && case_epoch[i] < core_epoch && case_done_time[i] > core_reset_time)
        carried++;
    ring_access(1'b0, REG_EVENTS, 32'h0, status, result);
    if (status[5:4] != 2'b00 || (result != 32'(events_since_core_reset) && result != 32'(events_since_core_reset - carried)))
      fail($sformatf("EVENTS reads %08h after the last rst_core_n, %0d events left the link since", result,
                      events_since_core_reset));
  endtask

  // Short core resets of an idle block
  // Each pulse falls at one of 25 phases of clk_smp and one of 8 phases of clk_core. The fall of ttc_busy is
  // timed from the release, and every 30th pulse is followed by a start in the first cycle after that fall.
  localparam int RELEASE_SMP_PHASES = 25;
  localparam int RELEASE_CORE_PHASES = 8;
  localparam int RELEASE_SHORT_PULSES = 2 * RELEASE_SMP_PHASES * RELEASE_CORE_PHASES;
  localparam int RELEASE_LONG_PULSES = 50;
  localparam int RELEASE_START_EVERY = 30;
  localparam real RELEASE_LIMIT_CYCLES = 10.0;

  // The case file holds no spare events, so case 4, a whole event with the reset settings, is sent again after
  // each such pulse
  localparam int RELEASE_CASE = 4;

  real busy_rise_time = -1.0;
  real busy_fall_time = -1.0;

  always @(posedge ttc_busy) busy_rise_time = $realtime;
  always @(negedge ttc_busy) busy_fall_time = $realtime;

  // Widths of 2 to 15 ns in 1 ns steps, then 20 to 200 ns on a log scale, in an order unrelated to the phases
  function automatic real release_width(input int pulse);
    if (pulse < RELEASE_SHORT_PULSES)
      return 2.0 + real'((5 * pulse) % 14);
    return 20.0 * 10.0 ** (real'((7 * pulse) % RELEASE_LONG_PULSES) / real'(RELEASE_LONG_PULSES - 1));
  endfunction

  task automatic release_pulse(input int pulse, inout real worst, inout int worst_pulse, inout int late);
    real width;
    real smp_phase;
    real core_phase;
    real fall;
    real latency;
    int target;
    int waited;
    string message;
    width = release_width(pulse);
    smp_phase = SMP_PERIOD * (real'(pulse % RELEASE_SMP_PHASES) + 0.5) / real'(RELEASE_SMP_PHASES);
    target = (pulse / RELEASE_SMP_PHASES) % RELEASE_CORE_PHASES;

    // Find a clk_smp cycle in which the fall meets the wanted clk_core phase
    waited = 0;
    do begin
      lane_idle_cycle();
      fall = smp_edge_time + SMP_PERIOD + smp_phase;
      waited++;
    end while (RELEASE_CORE_PHASES * phase_ps(to_ps(fall)) / core_step_ps != target && waited < 40);
    core_phase = real'(phase_ps(to_ps(fall))) / real'(core_step_ps);
    if (slots_used != 0 || ttc_busy !== 1'b0 || link_ready !== 1'b1)
      fail($sformatf("release pulse %0d found the block busy (%0d slots in use, ttc_busy %b)", pulse, slots_used,
                      ttc_busy));

    // Pulse rst_core_n while the lanes idle
    fork
      begin
        #(fall - $realtime);
        pulse_core_reset(width);
      end
      while ($realtime < fall + width) lane_idle_cycle();
    join

    // Check that ttc_busy rose, by the third clk_smp edge after the fall
    while (busy_rise_time < fall && $realtime < fall + 4.0 * SMP_PERIOD)
      lane_idle_cycle();
    if (busy_rise_time < fall || busy_rise_time > fall + 3.0 * SMP_PERIOD) begin
      fail($sformatf("ttc_busy did not rise by the third clk_smp edge after rst_core_n fell for %0.1f ns", width));
      return;
    end

    // Wait for the fall, with a start in the next cycle after some pulses
    if (pulse % RELEASE_START_EVERY == 0) begin
      send_case(RELEASE_CASE);
      lane_next_cycle();
      lane_idle_values();
    end else begin
      waited = 0;
      while (busy_fall_time < busy_rise_time && waited < 40) begin
        lane_idle_cycle();
        waited++;
      end
    end
    if (busy_fall_time < busy_rise_time) begin
      fail($sformatf("ttc_busy stayed high for 40 clk_smp cycles after rst_core_n low for %0.1f ns", width));
      return;
    end
    if (busy_fall_time < core_release_time) begin
      fail($sformatf("ttc_busy fell while rst_core_n was low for %0.1f ns", width));
      return;
    end

    // Hold the fall to the limit
    latency = (busy_fall_time - core_release_time) / SMP_PERIOD;
    if (latency > worst) begin
      worst = latency;
      worst_pulse = pulse;
    end
    if (latency > RELEASE_LIMIT_CYCLES + 0.00001) begin
      message = $sformatf("ttc_busy fell %0.2f clk_smp cycles after rst_core_n rose (low for %0.1f ns from %0.3f ns, %0.2f of a clk_smp cycle and %0.2f of a clk_core cycle after their edges)",
                          latency, width, fall, smp_phase / SMP_PERIOD, core_phase);
      if (late < 4)
        fail(message);
      else
        $display("%0.3f us: %s", $realtime / 1000.0, message);
      late++;
    end

    // Let the started event leave, then check that ttc_busy stays low
    waited = 0;
    while ((case_state[RELEASE_CASE] == CASE_IN_FLIGHT || rx_index != 0 || waited < 4) && waited < 2000) begin
      lane_idle_cycle();
      waited++;
    end
    if (case_state[RELEASE_CASE] == CASE_IN_FLIGHT)
      fail($sformatf("trigger %06h, started in the first cycle after ttc_busy fell, never left the link",
                      case_trigger[RELEASE_CASE]));
    if (busy_rise_time > busy_fall_time)
      fail($sformatf("ttc_busy rose again after rst_core_n low for %0.1f ns", width));
  endtask

  task automatic release_sweep();
    real worst;
    int worst_pulse;
    int late;
    worst = 0.0;
    worst_pulse = -1;
    late = 0;
    ready_percent = 100;
    drain("before the release pulses");
    for (int pulse = 0; pulse < RELEASE_SHORT_PULSES + RELEASE_LONG_PULSES; pulse++) begin
      release_pulse(pulse, worst, worst_pulse, late);
      if (pulse == RELEASE_SHORT_PULSES - 1) begin
        $display("%0.3f us: %0d rst_core_n pulses of 2 to 15 ns, ttc_busy fell at most %0.2f clk_smp cycles after the release",
                 $realtime / 1000.0, RELEASE_SHORT_PULSES, worst);
      end
    end
    $display("%0.3f us: %0d rst_core_n pulses of 2 to 200 ns, ttc_busy fell at most %0.2f clk_smp cycles after the release, after %0.1f ns low (pulse %0d), %0d later than %0.0f cycles",
             $realtime / 1000.0, RELEASE_SHORT_PULSES + RELEASE_LONG_PULSES, worst, release_width(worst_pulse),
             worst_pulse, late, RELEASE_LIMIT_CYCLES);
    if (late > 0)
      fail($sformatf("ttc_busy fell later than %0.0f clk_smp cycles after %0d of %0d rst_core_n pulses, at most %0.2f cycles after",
                      RELEASE_LIMIT_CYCLES, late, RELEASE_SHORT_PULSES + RELEASE_LONG_PULSES, worst));
  endtask

  task automatic run_core_reset_sweeps();
    int first;
    first = case_count;
    for (int i = case_count - 1; i >= 0; i--)
      if (case_flags[i] & FLAG_SWEEP)
        first = i;
    if (case_count - first != 2 * (FLUSH_ROUNDS + PULSE_ROUNDS)) begin
      fail($sformatf("the case file has %0d sweep cases, the sweeps need %0d", case_count - first,
                      2 * (FLUSH_ROUNDS + PULSE_ROUNDS)));
      finish_bench();
    end
    sweep_running = 1'b1;
    read_sweep();
    for (int round = 0; round < FLUSH_ROUNDS; round++)
      flush_round(first + 2 * round, round);
    $display("%0.3f us: %0d flush rounds done", $realtime / 1000.0, FLUSH_ROUNDS);
    for (int round = 0; round < PULSE_ROUNDS; round++)
      pulse_round(first + 2 * (FLUSH_ROUNDS + round), round);
    $display("%0.3f us: %0d pulse rounds done", $realtime / 1000.0, PULSE_ROUNDS);
    release_sweep();
    sweep_running = 1'b0;
    final_checks(1'b0);
    check_events_after_sweeps();
  endtask

  bit lanes_done = 1'b0;
  bit core_released = 1'b0;

  task automatic run_reset_core();
    logic [7:0] status;
    logic [31:0] result;
    ready_percent = 30;
    fork
      begin
        send_cases(0, 3);
        lanes_done = 1'b1;

        // Start the next event in the first cycle after ttc_busy falls
        wait (core_released);
        send_cases(4, 5);
      end
      begin
        while (case_state[3] == CASE_WAITING) @(posedge smp_clock);
        repeat (80) @(posedge smp_clock);
        while (!(rx_index > 4 && rx_index < rx_length - 4)) @(posedge lnk_clock);

        // Assert just before a clk_lnk edge, where a late crossing would show at the link
        @(posedge lnk_clock);
        #(LNK_PERIOD - 0.3);
        core_reset_lnk_cycle = lnk_cycle;
        rst_core_n = 1'b0;
        core_epoch++;
        for (int i = 0; i < case_count; i++)
          if (case_state[i] == CASE_IN_FLIGHT)
            case_state[i] = CASE_LOST;
        slots_used = 0;
        events_since_core_reset = 0;
        $display("%0.3f us: rst_core_n asserted with trigger %06h at word %0d of %0d on the link", $realtime / 1000.0,
                 rx_words[0][23:0], rx_index, rx_length);

        // Read ID during the reset
        ring_access(1'b0, REG_ID, 32'h0, status, result);
        if (status[6:5] != 2'b11 || result != 32'h0)
          fail($sformatf("read of ID during rst_core_n answered with status %02h and data %08h", status, result));

        // Hold the reset until the lanes have sent the event that it cut
        wait (lanes_done);
        #(301.7);
        reset_shadow();
        rst_core_n = 1'b1;
        core_released = 1'b1;
        busy_change_time = $realtime + 8.0 * smp_period;
        $display("%0.3f us: rst_core_n released", $realtime / 1000.0);

        // Read ID right after the release
        ring_access(1'b0, REG_ID, 32'h0, status, result);
        if (status[5:4] == 2'b00 && result != {24'hC5C000, 8'(STRIPS)})
          fail($sformatf("ID reads %08h just after rst_core_n", result));
        if (status[4] || (status[5] && result != 32'h0))
          fail($sformatf("read of ID just after rst_core_n answered with status %02h", status));
      end
    join
    ready_percent = 100;
    reg_read(REG_SLOPE, SLOPE_RESET, "SLOPE");
    reg_read(REG_DROPPED, 32'h0, "DROPPED");
    send_cases(6, case_count - 1);
    final_checks(1'b0);
    check_events_after_core_reset();
  endtask

  task automatic pulse_link_reset(input int cycles, input int ready_after, input string why);
    @(posedge lnk_clock);
    #(5.1);
    lnk_reset_time = $realtime;
    rst_lnk_n = 1'b0;
    busy_check_paused = 1'b1;
    for (int i = 0; i < case_count; i++)
      if (case_state[i] == CASE_DONE && case_done_cycle[i] >= lnk_cycle - 8)
        case_repeat_allowed[i] = 1'b1;
    $display("%0.3f us: rst_lnk_n asserted %s, %0d of %0d words of an event received", $realtime / 1000.0, why, rx_index,
             rx_length);
    ready_percent = ready_after;
    repeat (cycles) @(posedge lnk_clock);
    #(LINK_DRIVE + 0.5);
    rst_lnk_n = 1'b1;
  endtask

  task automatic run_reset_link();
    int moved;

    // Fill the output FIFO behind link_ready low
    ready_percent = 0;
    send_cases(0, 3);
    repeat (400) @(posedge clk_core);
    ready_percent = 100;
    moved = trailers_seen;
    while (!(trailers_seen == moved + 1 && rx_index > 20)) @(posedge lnk_clock);
    ready_percent = 0;
    repeat (10) @(posedge lnk_clock);
    pulse_link_reset(6, 100, "behind link_ready low");
    drain("after the first link reset");
    busy_check_paused = 1'b0;
    busy_change_time = $realtime;

    // Reset a few cycles after a trailer, then in mid-event
    fork
      send_cases(4, 9);
      begin
        @(trailer_moved);
        repeat (3) @(posedge lnk_clock);
        pulse_link_reset(4, 100, "three cycles after a trailer");
        while (case_state[7] == CASE_WAITING) @(posedge lnk_clock);
        while (!(rx_index > 30)) @(posedge lnk_clock);
        pulse_link_reset(3, 100, "in mid-event");
      end
    join
    drain("after the link resets");
    busy_check_paused = 1'b0;
    busy_change_time = $realtime;
    final_checks(1'b0);
  endtask

  // Capture-mode resets that meet a ring frame
  // Byte 0 of a read of ID is sampled at a clk_core edge, and the four reset pins fall together a few ns later and
  // rise after 0.3 to 3 cycles. The upstream node sends nothing more of that frame, or sends the rest of it on
  // through the reset. No byte of the frame may leave.
  localparam int CAPTURE_FALLS = 4;
  localparam int CAPTURE_WIDTHS = 11;
  localparam int CAPTURE_TAIL_FALLS = 4;
  localparam int CAPTURE_TAIL_WIDTHS = 6;
  localparam int CAPTURE_LATE_CYCLES = 20;
  localparam real CAPTURE_TAIL_FALL_NS = 4.9;

  // Falls in ns after the edge that samples byte 0, and widths in clk_core cycles. No release meets an edge.
  real capture_fall_ns [CAPTURE_FALLS] = '{1.7, 4.9, 8.3, 11.6};
  real capture_width [CAPTURE_WIDTHS] = '{0.3, 0.5, 0.7, 0.9, 1.1, 1.3, 1.6, 1.9, 2.2, 2.6, 3.0};
  real capture_tail_width [CAPTURE_TAIL_WIDTHS] = '{0.3, 0.7, 1.1, 1.6, 2.2, 3.0};

  // Take the four reset pins low together, as capture mode asks, and forget the frame that the reset met
  task automatic pulse_capture_resets(input real width, input bit tail);
    smp_reset_time = $realtime;
    lnk_reset_time = $realtime;
    ring_reset_time = $realtime;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_lnk_n = 1'b0;
    rst_ring_n = 1'b0;
    note_core_reset();
    ring_in_position = 0;
    ring_quiet = 1'b1;
    ring_in_ignored = tail;
    #(width);
    reset_shadow();
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_lnk_n = 1'b1;
    rst_ring_n = 1'b1;
    core_release_time = $realtime;
    busy_change_time = $realtime + 8.0 * smp_period;
  endtask

  task automatic capture_round(input real fall, input real width, input bit tail, input bit prompt, inout int leaks);
    logic [31:0] id;
    logic [7:0] status;
    logic [31:0] result;
    real byte_zero;
    longint edges;
    int lost;
    int first;
    string shape;
    id = {24'hC5C000, 8'(STRIPS)};
    lost = ring_lost_bytes;

    // Send byte 0 of a read of ID
    set_frame(0, 8'd0, 8'h00, REG_ID, 32'h0);
    ring_wait();
    ring_in_frame = 1'b1;
    ring_in_data = ring_tx[0][0];
    @(posedge ring_clock);
    byte_zero = $realtime;

    fork
      // Stop after byte 0, or send the other seven bytes on through the reset
      begin
        for (int b = 1; b < (tail ? 8 : 1); b++) begin
          #(RING_DRIVE);
          ring_in_data = ring_tx[0][b];
          @(posedge ring_clock);
        end
        #(RING_DRIVE);
        ring_in_frame = 1'b0;
        ring_in_data = 8'(noise());
        ring_in_ignored = 1'b0;
      end

      // Pulse the four pins, counting the clk_core edges inside
      begin
        #(byte_zero + fall - $realtime);
        edges = core_cycle;
        pulse_capture_resets(width * core_period, tail);
        edges = core_cycle - edges;
      end
    join
    shape = $sformatf("pins low for %0.1f clk_core cycles (%0d edges) from %0.1f ns after byte 0%s", width, edges, fall,
                      tail ? string'(", tail sent on") : string'(""));

    // Read ID in the first cycle after the pins rise, in the first cycle after the tail, or later. With no edge
    // inside the pulse, the first cycle after it follows byte 0 at once, and a frame there would break the idle
    // cycle that the ring needs between frames. It starts one cycle later.
    if (tail)
      ring_wait();
    else if (!prompt)
      repeat (CAPTURE_LATE_CYCLES) ring_wait();
    else if (edges == 0)
      ring_wait();
    first = ring_in_total;
    ring_drive(1);
    ring_collect(first, 1);
    status = reply_status(reply_slot(1));
    result = reply_data(reply_slot(1));
    if (!(status == 8'h40 && result == id) && !(prompt && status == 8'h60 && result == 32'h0))
      fail($sformatf("read of ID %s after a capture-mode reset answered %02h with %08h (%s)",
                      prompt ? string'("in the first free cycle") : tail ? string'("right after the tail")
                      : string'("started later"), status, result, shape));

    // Read ID again, which must be answered
    ring_access(1'b0, REG_ID, 32'h0, status, result);
    if (status != 8'h40 || result != id)
      fail($sformatf("second read of ID after a capture-mode reset answered %02h with %08h (%s)", status, result,
                      shape));

    // Count the rounds that let bytes of the lost frame out
    if (ring_lost_bytes != lost) begin
      if (leaks < 4)
        fail($sformatf("%0d bytes of the frame lost in a capture-mode reset left on ring_out (%s)",
                        ring_lost_bytes - lost, shape));
      leaks++;
    end
    $display("%0.3f us: capture-mode reset, %s, %0d bytes of the lost frame left%s", $realtime / 1000.0, shape,
             ring_lost_bytes - lost, !prompt ? string'("") : edges == 0 ? string'(", read in the second cycle after")
             : string'(", read in the first cycle after"));
  endtask

  task automatic capture_reset_sweep();
    int leaks;
    int rounds;
    leaks = 0;
    rounds = 0;
    enter_test_mode();
    ready_percent = 100;
    for (int f = 0; f < CAPTURE_FALLS; f++) begin
      for (int w = 0; w < CAPTURE_WIDTHS; w++) begin
        capture_round(capture_fall_ns[f], capture_width[w], 1'b0, 1'b1, leaks);
        capture_round(capture_fall_ns[f], capture_width[w], 1'b0, 1'b0, leaks);
        rounds += 2;
      end
    end

    // Let the reset fall after byte 0 to byte 3, with the tail still to come after the release
    for (int k = 0; k < CAPTURE_TAIL_FALLS; k++) begin
      for (int w = 0; w < CAPTURE_TAIL_WIDTHS; w++) begin
        capture_round(k * core_period + CAPTURE_TAIL_FALL_NS, capture_tail_width[w], 1'b1, 1'b0, leaks);
        rounds++;
      end
    end
    $display("%0.3f us: %0d capture-mode resets against a ring frame, %0d let bytes of it leave, %0d bytes in all",
             $realtime / 1000.0, rounds, leaks, ring_lost_bytes);
    if (leaks > 0)
      fail($sformatf("%0d of %0d capture-mode resets let bytes of a lost ring frame leave", leaks, rounds));
    final_checks(1'b1);
  endtask

  task automatic run_reset_ring();
    int first;
    ready_percent = 100;
    apply_settings(1);
    fork
      send_cases(0, case_count - 1);
      begin
        repeat (100) @(posedge ring_clock);

        // Send reads, then reset in mid-frame
        for (int f = 0; f < 3; f++)
          set_frame(f, 8'd0, 8'h00, REG_SLOPE, 32'h0);
        ring_wait();
        ring_drive(3);
        for (int b = 0; b < 4; b++) begin
          ring_in_frame = 1'b1;
          ring_in_data = 8'h00;
          ring_wait();
        end
        #(6.0);
        ring_reset_time = $realtime;
        rst_ring_n = 1'b0;
        ring_in_frame = 1'b0;
        $display("%0.3f us: rst_ring_n asserted in mid-frame", $realtime / 1000.0);
        repeat (5) ring_wait();

        // Forget the frames that were inside the node and start one in the first cycle after the release
        @(posedge ring_clock);
        #(RING_DRIVE);
        rst_ring_n = 1'b1;
        ring_out_total = ring_in_total;
        first = ring_in_total;
        set_frame(0, 8'd0, 8'h00, REG_SLOPE, 32'h0);
        set_frame(1, 8'd3, 8'h80, REG_WINDOW, 32'h0000_0009);
        ring_drive(2);
        ring_collect(first, 2);
        if (reply_status(reply_slot(2)) != 8'h40 || reply_data(reply_slot(2)) != shadow_value[0])
          fail($sformatf("SLOPE read after rst_ring_n answered %02h with %08h", reply_status(reply_slot(2)),
                          reply_data(reply_slot(2))));
        reg_read(REG_WINDOW, shadow_value[1], "WINDOW");
        reg_read(REG_THRESHOLD, shadow_value[3], "THRESHOLD");
      end
    join
    final_checks(1'b1);
    capture_reset_sweep();
  endtask

  task automatic run_lanes();
    ready_percent = 70;
    send_cases(0, case_count - 1);
    ready_percent = 100;
    final_checks(1'b1);
  endtask

  task automatic run_roads();
    ready_percent = 100;
    send_cases(0, case_count - 1);
    final_checks(1'b1);
  endtask

  task automatic run_clusters();
    ready_percent = 80;
    send_cases(0, case_count - 1);
    ready_percent = 100;
    final_checks(1'b1);
  endtask

  task automatic run_idle();
    ready_percent = 100;
    verify_settings = 1'b1;
    send_cases(0, case_count - 1);
    final_checks(1'b1);
    $display("largest association time %0d clk_core cycles", association_max);
  endtask

  task automatic run_busy();
    ready_percent = 0;

    // Read DROPPED after every drop, so that each count is seen, odd ones included
    for (int index = 0; index <= 5; index++) begin
      send_cases(index, index);
      if (case_flags[index] & FLAG_DROP)
        reg_read(REG_DROPPED, 32'(drops_expected), "DROPPED");
    end
    repeat (20) @(posedge smp_clock);
    if (ttc_busy !== 1'b1)
      fail("ttc_busy is low with every slot full");
    expect_status(32'h0000_000F);
    ready_percent = 100;
    $display("%0.3f us: link_ready released", $realtime / 1000.0);
    send_cases(6, case_count - 1);
    final_checks(1'b1);
    reg_read(REG_DROPPED, 32'(drops_expected), "DROPPED");
    reg_write(REG_DROPPED, 32'h1234_5678, "DROPPED");
    reg_read(REG_DROPPED, 32'h0, "DROPPED");
  endtask

  task automatic run_registers();
    logic [31:0] id;
    logic [15:0] last_pedestal;
    logic [7:0] status;
    int first;
    ready_percent = 100;
    id = {24'hC5C000, 8'(STRIPS)};
    last_pedestal = REG_PEDESTAL + 16'(64 * 5 + STRIPS - 1);

    // Values after reset
    reg_read(REG_ID, id, "ID");
    reg_read(REG_SLOPE, SLOPE_RESET, "SLOPE");
    reg_read(REG_WINDOW, 32'(WINDOW_RESET), "WINDOW");
    reg_read(REG_MIN_LAYERS, 32'(MIN_LAYERS_RESET), "MIN_LAYERS");
    expect_status(32'h0000_0040);
    reg_read(REG_DROPPED, 32'h0, "DROPPED");
    reg_read(REG_EVENTS, 32'h0, "EVENTS");
    for (int l = 0; l < LAYERS; l++) begin
      reg_read(REG_THRESHOLD + 16'(l), 32'(THRESHOLD_RESET), "THRESHOLD");
      reg_read(REG_PEDESTAL + 16'(64 * l), 32'h0, "PEDESTAL");
      reg_read(REG_PEDESTAL + 16'(64 * l + STRIPS - 1), 32'h0, "PEDESTAL");
    end
    $display("%0.3f us: reset values checked", $realtime / 1000.0);

    // Unused bits and read-only registers
    reg_write(REG_SLOPE, 32'hFFFF_FFFF, "SLOPE");
    reg_read(REG_SLOPE, 32'h000F_FFFF, "SLOPE");
    reg_write(REG_SLOPE, 32'h1234_5678, "SLOPE");
    reg_read(REG_SLOPE, 32'h0004_5678, "SLOPE");
    reg_write(REG_WINDOW, 32'hFFFF_FFFF, "WINDOW");
    reg_read(REG_WINDOW, 32'h0000_000F, "WINDOW");
    reg_write(REG_MIN_LAYERS, 32'hFFFF_FFFF, "MIN_LAYERS");
    reg_read(REG_MIN_LAYERS, 32'h0000_0007, "MIN_LAYERS");
    for (int l = 0; l < LAYERS; l++) begin
      reg_write(REG_THRESHOLD + 16'(l), 32'hFFFF_0000 | 32'(l * 1000 + 7), "THRESHOLD");
      reg_read(REG_THRESHOLD + 16'(l), 32'h0000_7FFF & (32'hFFFF_0000 | 32'(l * 1000 + 7)), "THRESHOLD");
    end
    reg_write(REG_PEDESTAL, 32'hFFFF_FFFF, "PEDESTAL");
    reg_read(REG_PEDESTAL, 32'h0000_0FFF, "PEDESTAL");
    reg_write(last_pedestal, 32'h0000_0ABC, "PEDESTAL");
    reg_read(last_pedestal, 32'h0000_0ABC, "PEDESTAL");
    reg_write(REG_ID, 32'h0, "ID");
    reg_read(REG_ID, id, "ID");
    reg_write(REG_STATUS, 32'hFFFF_FFFF, "STATUS");
    expect_status(32'h0000_0040);
    reg_write(REG_EVENTS, 32'hFFFF_FFFF, "EVENTS");
    reg_read(REG_EVENTS, 32'h0, "EVENTS");
    reg_write(REG_DROPPED, 32'hFFFF_FFFF, "DROPPED");
    reg_read(REG_DROPPED, 32'h0, "DROPPED");
    $display("%0.3f us: register widths checked", $realtime / 1000.0);

    // Addresses outside the map
    reg_bad(1'b0, 16'h0007);
    reg_bad(1'b1, 16'h0007);
    reg_bad(1'b0, 16'h000F);
    reg_bad(1'b1, REG_THRESHOLD + 16'd6);
    reg_bad(1'b0, 16'h00FF);
    reg_bad(1'b1, REG_PEDESTAL + 16'(STRIPS));
    reg_bad(1'b0, REG_PEDESTAL + 16'(64 * 5 + 63));
    reg_bad(1'b1, REG_PEDESTAL + 16'(64 * 6));
    reg_bad(1'b0, 16'h1000);
    reg_bad(1'b1, 16'hFFFF);
    reg_read(REG_WINDOW, 32'h0000_000F, "WINDOW");
    reg_read(REG_PEDESTAL, 32'h0000_0FFF, "PEDESTAL");
    $display("%0.3f us: unmapped addresses checked", $realtime / 1000.0);

    // Frames for other nodes
    set_frame(0, 8'd1, 8'h80, REG_WINDOW, 32'h0000_0003);
    set_frame(1, 8'd255, 8'h00, REG_ID, 32'hDEAD_BEEF);
    set_frame(2, 8'd0, 8'h40, REG_ID, 32'h0BAD_F00D);
    set_frame(3, 8'd0, 8'hC0, REG_WINDOW, 32'h0000_0001);
    set_frame(4, 8'd7, 8'h8F, REG_MIN_LAYERS, 32'h0000_0002);
    ring_frames(5);
    reg_read(REG_WINDOW, 32'h0000_000F, "WINDOW");
    reg_read(REG_MIN_LAYERS, 32'h0000_0007, "MIN_LAYERS");

    // Reserved command bits
    set_frame(0, 8'd0, 8'h0A, REG_ID, 32'h0);
    ring_frames(1);
    if (reply_status(reply_slot(1)) != 8'h4A || reply_data(reply_slot(1)) != id)
      fail($sformatf("read of ID with reserved bits answered %02h with %08h", reply_status(reply_slot(1)),
                      reply_data(reply_slot(1))));
    $display("%0.3f us: frames for other nodes checked", $realtime / 1000.0);

    // Back-to-back frames
    set_frame(0, 8'd0, 8'h80, REG_THRESHOLD, 32'h0000_0123);
    set_frame(1, 8'd0, 8'h00, REG_THRESHOLD, 32'h0);
    set_frame(2, 8'd2, 8'h00, REG_ID, 32'h0);
    set_frame(3, 8'd0, 8'h80, REG_MIN_LAYERS, 32'h0000_0005);
    set_frame(4, 8'd0, 8'h00, REG_MIN_LAYERS, 32'h0);
    set_frame(5, 8'd0, 8'h00, REG_ID, 32'h0);
    ring_frames(6);
    begin
      logic [7:0] answer [6];
      logic [31:0] value [6];
      for (int f = 0; f < 6; f++) begin
        answer[f] = reply_status(reply_slot(6 - f));
        value[f] = reply_data(reply_slot(6 - f));
      end
      $display("back-to-back answers: %02h %02h %02h %02h %02h %02h", answer[0], answer[1], answer[2], answer[3], answer[4],
               answer[5]);
      if (answer[0][4] || answer[1][4] || answer[3][4] || answer[4][4] || answer[5][4])
        fail("a back-to-back access was flagged as a bad address");
      if (!answer[1][5] && value[1] != (answer[0][5] ? 32'h0000_7FFF & (32'hFFFF_0000 | 32'd7) : 32'h0000_0123))
        fail($sformatf("THRESHOLD read back to back reads %08h", value[1]));
      if (answer[1][5] && value[1] != 32'h0)
        fail("a read answered not ready returned data");
      if (!answer[4][5] && value[4] != (answer[3][5] ? 32'h0000_0007 : 32'h0000_0005))
        fail($sformatf("MIN_LAYERS read back to back reads %08h", value[4]));
      if (!answer[5][5] && value[5] != id)
        fail($sformatf("ID read back to back reads %08h", value[5]));
      if (answer[0][5] && answer[1][5] && answer[3][5] && answer[4][5] && answer[5][5])
        fail("every back-to-back access was refused");
    end
    $display("%0.3f us: back-to-back frames checked", $realtime / 1000.0);

    // Restore the reset values and run one event
    reg_write(REG_SLOPE, SLOPE_RESET, "SLOPE");
    reg_write(REG_WINDOW, 32'(WINDOW_RESET), "WINDOW");
    reg_write(REG_MIN_LAYERS, 32'(MIN_LAYERS_RESET), "MIN_LAYERS");
    for (int l = 0; l < LAYERS; l++)
      reg_write(REG_THRESHOLD + 16'(l), 32'(THRESHOLD_RESET), "THRESHOLD");
    reg_write(REG_PEDESTAL, 32'h0, "PEDESTAL");
    reg_write(last_pedestal, 32'h0, "PEDESTAL");
    reg_read(REG_SLOPE, SLOPE_RESET, "SLOPE");
    reset_shadow();
    send_cases(0, 0);
    final_checks(1'b1);

    // Check answers next to unmapped addresses in test mode
    enter_test_mode();
    ready_percent = 80;
    reg_read(REG_ID, id, "ID");
    reg_bad(1'b0, 16'h0007);
    reg_read(REG_WINDOW, 32'(WINDOW_RESET), "WINDOW");
    reg_bad(1'b1, 16'h00FF);
    reg_write(last_pedestal, 32'h0000_0123, "PEDESTAL");
    reg_bad(1'b0, 16'h1000);
    reg_read(last_pedestal, 32'h0000_0123, "PEDESTAL");
    reg_write(last_pedestal, 32'h0, "PEDESTAL");
    $display("%0.3f us: register accesses in test mode checked, %0d answered not ready", $realtime / 1000.0,
             late_answers);

    // Send events from the lanes to the link on clk_core alone
    send_cases(1, case_count - 1);
    ready_percent = 100;
    final_checks(1'b1);
  endtask

  // Trigger streams
  // From idle lanes the third start must be granted before ttc_busy can rise, and the grant takes at least 2
  // clk_smp cycles, so a stream gets at least five starts in. In mid-event the cut event holds a slot, and the
  // second grant suffices, which leaves four. At the other end the third grant comes at most 3 cycles after its
  // start, and ttc_busy then has the bench's 7 cycles to rise, which allows 13 starts (12 in mid-event).
  localparam int STREAM_MIN_STARTS = 5;
  localparam int STREAM_MIN_STARTS_CUT = 4;
  localparam int STREAM_MAX_STARTS = 13;
  localparam int STREAM_MAX_STARTS_CUT = 12;
  localparam int DROP_SETTLE_CYCLES = 8;
  localparam int SLOT_RELEASE_CYCLES = 6;
  int drops_counted = 0;

  // Count the slots held when a start was sampled, keeping a slot until SLOT_RELEASE_CYCLES after its trailer
  function automatic int slots_held(input int index);
    int held;
    held = 0;
    for (int i = 0; i < case_count; i++) begin
      if (case_order[i] < 0 || case_order[i] >= case_order[index] || case_epoch[i] != case_epoch[index])
        continue;
      if (case_state[i] == CASE_IN_FLIGHT
          || (case_state[i] == CASE_DONE && case_done_time[i] > case_start_time[index] - SLOT_RELEASE_CYCLES * smp_period))
        held++;
    end
    return held;
  endfunction

  function automatic int stream_count_state(input int first, input int last, input int state);
    int count;
    count = 0;
    for (int index = first; index <= last; index++)
      if (case_state[index] == state)
        count++;
    return count;
  endfunction

  task automatic send_stream(input int first, input int last, output int starts, output int dropped);
    logic [79:0] line;
    logic [7:0] status;
    logic [31:0] count;
    real spacing;
    int final_start;
    int granted;
    int waited;

    // Start in every cycle until ttc_busy is seen high, each start cutting the event before
    busy_check_paused = 1'b1;
    case_cycles[first] = 1;
    send_case(first);
    starts = 1;
    while (ttc_busy === 1'b0 && first + starts <= last) begin
      case_cycles[first + starts] = 1;
      send_case(first + starts);
      spacing = (case_start_time[first + starts] - case_start_time[first + starts - 1]) / smp_period;
      if (spacing < 0.99 || spacing > 1.01)
        fail($sformatf("stream starts %06h and %06h are %0.2f clk_smp cycles apart", case_trigger[first + starts - 1],
                        case_trigger[first + starts], spacing));
      starts++;
    end
    if (ttc_busy !== 1'b1)
      fail($sformatf("a stream of %0d starts from trigger %06h never saw ttc_busy high", starts, case_trigger[first]));
    final_start = first + starts - 1;
    for (int index = first; index < final_start; index++)
      case_expect_offset[index] += 5 + expect_mem[int'(case_expect_offset[index]) + 1];
    for (int index = final_start + 1; index <= last; index++)
      case_state[index] = CASE_UNUSED;

    // Run the last event whole, and read DROPPED once every start has been granted or dropped
    case_cycles[final_start] = STRIPS * SAMPLES;
    fork
      begin
        repeat (DROP_SETTLE_CYCLES) @(posedge smp_clock);
        ring_access(1'b0, REG_DROPPED, 32'h0, status, count);
      end
      for (int n = 1; n < STRIPS * SAMPLES; n++) begin
        lane_next_cycle();
        line = lanes_mem[case_lane_offset[final_start] + n];
        lane_data = line[71:0];
        lane_valid = line[77:72];
        lane_start = 1'b0;
        ttc_trigger_number = 24'(noise());
        ttc_bunch_tag = 12'(noise());
      end
    join
    lane_idle_cycle();
    if (status[5:4] != 2'b00)
      fail($sformatf("read of DROPPED answered with status %02h", status));
    dropped = int'(count) - drops_counted;
    drops_counted = int'(count);
    granted = starts - dropped;

    // Wait for every granted event, then take the starts still missing as dropped
    waited = 0;
    while (stream_count_state(first, final_start, CASE_DONE) < granted && waited < 2000) begin
      lane_idle_cycle();
      waited++;
    end
    for (int index = first; index <= final_start; index++)
      if (case_state[index] == CASE_IN_FLIGHT)
        mark_dropped(index);
    if (stream_count_state(first, final_start, CASE_DONE) != granted)
      fail($sformatf("DROPPED counts %0d of the %0d starts from trigger %06h, but %0d of them left the link", dropped,
                      starts, case_trigger[first], stream_count_state(first, final_start, CASE_DONE)));

    // Check that each drop found every slot held
    for (int index = first; index <= final_start; index++) begin
      if (case_state[index] == CASE_DROPPED && slots_held(index) < SLOTS)
        fail($sformatf("trigger %06h was dropped with %0d of %0d slots held", case_trigger[index], slots_held(index),
                        SLOTS));
    end
    busy_change_time = $realtime;
    busy_check_paused = 1'b0;
  endtask

  task automatic run_triggers();
    int burst;
    int target;
    int mid_event;
    real spacing;
    bit [PHASE_CLASSES-1:0] covered [2][4][4];
    int missing;
    int stream_first;
    int last;
    int index;
    int starts;
    int dropped;
    int stream;
    bit [PHASE_CLASSES-1:0] streamed [2];
    int starts_min [2];
    int starts_max [2];
    int drops_total [2];
    ready_percent = 100;
    strict_busy = 1'b1;
    for (int m = 0; m < 2; m++)
      for (int a = 0; a < 4; a++)
        for (int b = 0; b < 4; b++)
          covered[m][a][b] = '0;
    burst = 0;
    stream_first = case_count;
    for (int i = case_count - 1; i >= 0; i--)
      if (case_flags[i] & FLAG_STREAM)
        stream_first = i;

    // Send the lead-in event, then each burst of three starts
    for (index = 0; index < stream_first % 3; index++)
      send_case(index);
    for (index = stream_first % 3; index < stream_first; index += 3) begin
      send_case(index);
      send_case(index + 1);
      send_case(index + 2);
      mid_event = (case_flags[index] & FLAG_FORCE) ? 1 : 0;
      target = (case_flags[index] >> ALIGN_SHIFT) & 8'hFF;
      $display("%0.3f us: burst %0d %s, spacing %0d,%0d, phase %0.3f ns, class %0d, triggers %06h %06h %06h",
               $realtime / 1000.0, burst, mid_event ? string'("in mid-event") : string'("from idle"), case_cycles[index],
               case_cycles[index + 1], real'(case_phase_ps[index]) / 1000.0,
               case_phase[index], case_trigger[index], case_trigger[index + 1], case_trigger[index + 2]);
      if (case_phase[index] != target)
        fail($sformatf("burst %0d started in phase class %0d, planned %0d", burst, case_phase[index], target));
      for (int k = 0; k < 2; k++) begin
        spacing = (case_start_time[index + k + 1] - case_start_time[index + k]) / smp_period;
        if (spacing < case_cycles[index + k] - 0.01 || spacing > case_cycles[index + k] + 0.01)
          fail($sformatf("burst %0d has starts %0.2f clk_smp cycles apart, planned %0d", burst, spacing,
                          case_cycles[index + k]));
      end
      if (case_cycles[index] <= 4 && case_cycles[index + 1] <= 4)
        covered[mid_event][case_cycles[index] - 1][case_cycles[index + 1] - 1][case_phase[index]] = 1'b1;
      burst++;
    end

    // Send the streams, each ended by ttc_busy, and the lead-in events cut by them
    stream = 0;
    for (int m = 0; m < 2; m++) begin
      streamed[m] = '0;
      starts_min[m] = MAX_CASES;
      starts_max[m] = 0;
      drops_total[m] = 0;
    end
    index = stream_first;
    while (index < case_count) begin
      if (!(case_flags[index] & FLAG_STREAM)) begin
        send_case(index);
        index++;
        continue;
      end
      last = index + 1;
      while (last < case_count && (case_flags[last] & FLAG_STREAM) && !(case_flags[last] & FLAG_ALIGN))
        last++;
      mid_event = (case_flags[index] & FLAG_FORCE) ? 1 : 0;
      target = (case_flags[index] >> ALIGN_SHIFT) & 8'hFF;
      send_stream(index, last - 1, starts, dropped);
      $display("%0.3f us: stream %0d %s, phase %0.3f ns, class %0d, %0d starts before ttc_busy, %0d dropped, triggers %06h to %06h",
               $realtime / 1000.0, stream, mid_event ? string'("in mid-event") : string'("from idle"),
               real'(case_phase_ps[index]) / 1000.0, case_phase[index], starts, dropped, case_trigger[index],
               case_trigger[index + starts - 1]);
      if (case_phase[index] != target)
        fail($sformatf("stream %0d started in phase class %0d, planned %0d", stream, case_phase[index], target));
      if (starts < (mid_event ? STREAM_MIN_STARTS_CUT : STREAM_MIN_STARTS))
        fail($sformatf("stream %0d sent only %0d starts before ttc_busy rose", stream, starts));
      if (starts > (mid_event ? STREAM_MAX_STARTS_CUT : STREAM_MAX_STARTS))
        fail($sformatf("stream %0d sent %0d starts before ttc_busy rose, later than the slots allow", stream, starts));
      streamed[mid_event][case_phase[index]] = 1'b1;
      starts_min[mid_event] = starts < starts_min[mid_event] ? starts : starts_min[mid_event];
      starts_max[mid_event] = starts > starts_max[mid_event] ? starts : starts_max[mid_event];
      drops_total[mid_event] += dropped;
      stream++;
      index = last;
    end
    lane_next_cycle();
    lane_idle_values();
    final_checks(1'b1);
    reg_read(REG_DROPPED, 32'(drops_counted), "DROPPED");

    // Report the phase classes reached by every pair of spacings
    missing = 0;
    for (int m = 0; m < 2; m++)
      for (int a = 0; a < 4; a++)
        for (int b = 0; b < 4; b++)
          missing += PHASE_CLASSES - $countones(covered[m][a][b]);
    if (missing != 0)
      fail($sformatf("%0d of %0d spacing and phase combinations were not reached", missing, 32 * PHASE_CLASSES));
    $display("%0d bursts, spacings 1 to 4 in %0d phase classes from idle and in mid-event, %0d combinations missed",
             burst, PHASE_CLASSES, missing);

    // Report the streams
    for (int m = 0; m < 2; m++) begin
      if (streamed[m] != '1)
        fail($sformatf("streams %s missed phase classes %b", m ? string'("in mid-event") : string'("from idle"),
                        ~streamed[m]));
      $display("streams %s: %0d to %0d starts before ttc_busy, %0d dropped in all", m ? string'("in mid-event")
               : string'("from idle"), starts_min[m], starts_max[m], drops_total[m]);
    end
  endtask

  // Watchdog
  initial begin
    #(3_000_000.0);
    fail("watchdog: the run did not finish in 3 ms of simulated time");
    finish_bench();
  end

  initial begin
    reset_shadow();
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no run chosen; give +test=NAME");
      errors++;
      finish_bench();
    end
    run_chosen = 1'b1;
    $display("%s: STRIPS = %0d, clk_core period %0.3f ns", test_name, STRIPS, core_period);
    load_cases();
    start_of_run();
    if (test_name == "workload")
      run_workload();
    else if (test_name == "reset_smp")
      run_reset_smp();
    else if (test_name == "reset_core") begin
      run_reset_core();
      run_core_reset_sweeps();
    end
    else if (test_name == "reset_link")
      run_reset_link();
    else if (test_name == "reset_ring")
      run_reset_ring();
    else if (test_name == "lanes")
      run_lanes();
    else if (test_name == "roads")
      run_roads();
    else if (test_name == "clusters")
      run_clusters();
    else if (test_name == "idle")
      run_idle();
    else if (test_name == "busy")
      run_busy();
    else if (test_name == "registers")
      run_registers();
    else if (test_name == "triggers")
      run_triggers();
    else
      fail($sformatf("there is no run called %s", test_name));
    for (int i = 0; i < case_count; i++)
      if (case_state[i] == CASE_WAITING)
        fail($sformatf("case %0d was never sent", i));
    finish_bench();
  end

endmodule
