// Kermesite-CRIC chip testbench, checked against the model's vectors.
`timescale 1ns/1ps

module cric_tb;

  // LIMITS
  localparam int ADC_LINES = 16384;
  localparam int EXPECTED_LINES = 16384;
  localparam int PACKET_LINES = 256;
  localparam int EVENT_LINES = 16;
  localparam int POWER_LINES = 4;                 // power.hex: first conversion of the load interval, and the one after it
  localparam int FRAME_CYCLES = 60;
  localparam int FRAME_BYTES = 15;
  localparam int FIRST_FRAME_CONVERSIONS = 3;   // output starts in frame 2
  localparam int RESET_CYCLE = 30;
  localparam int DROP_LAG_FRAMES = 6;
  localparam int SILENCE_CYCLES = 2000;
  localparam int SPARE_FRAMES = 100;
  localparam int QUIET_START_CYCLES = 4;
  localparam int ERROR_LIMIT = 10;
  localparam real RESET_NS = 300.0;
  localparam real RESET_MIN_NS = 200.0;
  localparam real HOST_HALF_NS = 20.0;
  localparam real BURST_HALF_NS = 2.0;
  localparam real HOST_OFFSET_NS = 17.1;    // no fixed phase against clk
  localparam real HOST_LAG_NS = 10.0;
  localparam real BURST_LAG_NS = 1.0;
  localparam real FLASH_HALF_NS = 0.5;     // bytes 1 ns apart: 17 bytes enter the FIFO before the decoder can free an entry
  localparam real FLASH_LAG_NS = 0.2;
  localparam real TOLERANCE_NS = 0.005;
  localparam int HALF_STEPS = 10;                 // burst half periods in a host_clk half period
  localparam int STATED_PERIOD_PS = 8333;         // the clk period that design.json states
  localparam real STATED_LOW_NS = 4.167;
  localparam real STATED_HIGH_NS = 4.166;

  // Drop kind (byte 11 bits 7:5) and drop count (byte 14 bits 7:5) depend on the host_clk phase, so they may lag.
  localparam logic [119:0] DROP_FIELDS = {88'h0, 8'he0, 16'h0, 8'he0};

  // CHIP PORTS
  logic [3:0] adc_sdo = 4'h0;
  wire adc_sclk;
  wire adc_cnv;
  logic host_clk = 1'b0;
  logic host_frm = 1'b0;
  logic [7:0] host_dat = 8'h00;
  wire olink_clk;
  wire olink_frm;
  wire [7:0] olink_dat;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire [3:0] scan_out;

  cric_chip dut (
    .adc_sdo(adc_sdo),
    .adc_sclk(adc_sclk),
    .adc_cnv(adc_cnv),
    .host_clk(host_clk),
    .host_frm(host_frm),
    .host_dat(host_dat),
    .olink_clk(olink_clk),
    .olink_frm(olink_frm),
    .olink_dat(olink_dat),
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // VECTORS
  // The top bit of each line is preset to 1 and stays 1 only where $readmemh found no line.
  logic [64:0] adc_lines [ADC_LINES];
  logic [200:0] packet_lines [PACKET_LINES];
  logic [64:0] event_lines [EVENT_LINES];
  logic [120:0] expected_lines [EXPECTED_LINES];
  logic [24:0] power_lines [POWER_LINES];
  int adc_count = 0;
  int packet_count = 0;
  int event_count = 0;
  int expected_count = 0;
  int power_count = 0;
  int end_conversion = 0;
  string test_name = "";
  string then_name = "";                          // a second case, run after a reset once the first has passed
  real period_ns = 8.333;

  // RUN STATE
  bit end_reached = 1'b0;
  int errors = 0;
  bit finished = 1'b0;
  int cnv_count = 0;
  int cnv_since_reset = 0;
  int frames_received = 0;
  int frames_since_reset = 0;
  int packets_sent = 0;
  int resets_applied = 0;
  int max_busy = 0;
  bit burst_near = 1'b0;
  bit burst_clock = 1'b0;
  bit flash_clock = 1'b0;
  bit packets_done = 1'b0;
  bit case_complete = 1'b0;
  int cases_run = 0;
  real case_start_ns = 0.0;
  real activity_ns = 0.0;
  real clk_rise_ns = 0.0;
  real power_from_ns = -1.0;
  real power_to_ns = -1.0;

  // PROTOCOL CHECK STATE
  bit quiet = 1'b1;
  bit sclk_timed = 1'b0;
  bit cnv_timed = 1'b0;
  bit olink_timed = 1'b0;
  real sclk_rise_ns = -1.0;
  real cnv_rise_ns = -1.0;
  real olink_rise_ns = -1.0;
  int sclk_checks = 0;
  int cnv_checks = 0;
  int olink_checks = 0;
  int quiet_checks = 0;

  // ADC MODEL STATE
  logic [63:0] conversion = 64'h0;
  int bit_period = 99;

  // MONITOR STATE (outputs at the last falling clk edge)
  logic cnv_last = 1'b0;
  logic sclk_last = 1'b0;
  logic olink_clk_last = 1'b0;
  bit rst_n_last = 1'b0;

  // RECEIVER STATE
  int byte_index = -1;
  bit frame_follows = 1'b0;
  real frame_start_ns = -1.0;
  logic [119:0] frame_word = 120'h0;
  logic [8:0] olink_last = 9'h0;

  // REPORTING
  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic bit near(real value, real target);
    return value > target - TOLERANCE_NS && value < target + TOLERANCE_NS;
  endfunction

  function automatic string bytes_text(logic [119:0] word);
    string text;
    text = "";
    for (int q = 0; q < FRAME_BYTES; q++) begin
      text = {text, $sformatf(" %02h", word[119 - 8 * q -: 8])};
    end
    return text;
  endfunction

  function automatic string field_name(int q);
    if (q < 8) begin
      return $sformatf("cleaned sample of channel %0d", q / 2);
    end
    if (q < 11) begin
      return "sample count";
    end
    if (q == 11) begin
      return "drop kind, window mask 9:8";
    end
    if (q == 12) begin
      return "window mask 7:0";
    end
    if (q == 13) begin
      return "busy count";
    end
    return "drop count and flags";
  endfunction

  task automatic report_case(bit complete);
    if (complete && frames_received != expected_count) begin
      errors++;
      $display("ERROR: %0d frames received, expected.hex holds %0d", frames_received, expected_count);
    end
    $display("cric_tb: %0d frames received of %0d; %0d conversions; %0d packets sent; %0d resets applied",
             frames_received, expected_count, cnv_count, packets_sent, resets_applied);
  endtask

  task automatic finish_run(bit complete);
    if (finished) begin
      return;
    end
    report_case(complete);
    finished = 1'b1;
    $display("cric_tb: %0d adc_sclk, %0d adc_cnv and %0d olink_clk edges timed; %0d reset-value samples",
             sclk_checks, cnv_checks, olink_checks, quiet_checks);
    $display("FIGURE sample_cycles %0d", max_busy);
    // The run's load interval, for the sign-off power check (power.from_ns, power.to_ns)
    if (power_to_ns >= 0.0) begin
      $display("FIGURE power_from_ns %0.3f", power_from_ns);
      $display("FIGURE power_to_ns %0.3f", power_to_ns);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  task automatic fail(string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("ERROR at %s: %s", now_text(), message);
    if (errors >= ERROR_LIMIT) begin
      $display("ERROR: stopped after %0d errors", errors);
      finish_run(1'b0);
    end
  endtask

  task automatic abort(string message);
    fail(message);
    finish_run(1'b0);
  endtask

  // LOADING
  function automatic bit readable(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_vectors(output bit loaded);
    string folder;
    bit end_found;
    loaded = 1'b0;
    folder = {"tests/cases/", test_name, "/"};
    adc_count = 0;
    packet_count = 0;
    event_count = 0;
    expected_count = 0;
    power_count = 0;
    foreach (adc_lines[index]) begin
      adc_lines[index] = {1'b1, 64'h0};
    end
    foreach (packet_lines[index]) begin
      packet_lines[index] = {1'b1, 200'h0};
    end
    foreach (event_lines[index]) begin
      event_lines[index] = {1'b1, 64'h0};
    end
    foreach (expected_lines[index]) begin
      expected_lines[index] = {1'b1, 120'h0};
    end
    foreach (power_lines[index]) begin
      power_lines[index] = {1'b1, 24'h0};
    end
    if (test_name == "") begin
      $display("ERROR: no +test=<name> plusarg");
      return;
    end
    if (!readable({folder, "adc.hex"}) || !readable({folder, "host.hex"}) ||
        !readable({folder, "control.hex"}) || !readable({folder, "expected.hex"})) begin
      $display("ERROR: %s lacks adc.hex, host.hex, control.hex or expected.hex", folder);
      return;
    end
    $readmemh({folder, "adc.hex"}, adc_lines);
    $readmemh({folder, "host.hex"}, packet_lines);
    $readmemh({folder, "control.hex"}, event_lines);
    $readmemh({folder, "expected.hex"}, expected_lines);
    if (readable({folder, "power.hex"})) begin
      $readmemh({folder, "power.hex"}, power_lines);
    end
    while (adc_count < ADC_LINES && !adc_lines[adc_count][64]) begin
      adc_count++;
    end
    while (packet_count < PACKET_LINES && !packet_lines[packet_count][200]) begin
      packet_count++;
    end
    while (event_count < EVENT_LINES && !event_lines[event_count][64]) begin
      event_count++;
    end
    while (expected_count < EXPECTED_LINES && !expected_lines[expected_count][120]) begin
      expected_count++;
    end
    while (power_count < POWER_LINES && !power_lines[power_count][24]) begin
      power_count++;
    end
    if (adc_count == ADC_LINES || packet_count == PACKET_LINES || event_count == EVENT_LINES || expected_count == EXPECTED_LINES) begin
      $display("ERROR: a vector file fills its array (%0d, %0d, %0d, %0d lines)", adc_count, packet_count, event_count, expected_count);
      return;
    end

    // CONTROL EVENTS
    end_found = 1'b0;
    for (int e = 0; e < event_count; e++) begin
      case (event_lines[e][39:32])
        8'h01: begin
          if (real'(event_lines[e][31:0]) < RESET_MIN_NS) begin
            $display("ERROR: control.hex line %0d holds a reset of %0d ns, under the minimum of %0.0f ns", e + 1, event_lines[e][31:0], RESET_MIN_NS);
            return;
          end
        end
        8'h02: begin
          if (e != event_count - 1) begin
            $display("ERROR: control.hex line %0d ends the run but is not the last line", e + 1);
            return;
          end
          end_conversion = int'(event_lines[e][63:40]);
          end_found = 1'b1;
        end
        default: begin
          $display("ERROR: control.hex line %0d holds unknown action %02h", e + 1, event_lines[e][39:32]);
          return;
        end
      endcase
    end
    if (!end_found) begin
      $display("ERROR: control.hex has no end event");
      return;
    end
    if (power_count != 0 && (power_count != 2 || power_lines[0][23:0] >= power_lines[1][23:0] ||
                             int'(power_lines[1][23:0]) > end_conversion)) begin
      $display("ERROR: power.hex holds %0d lines; it needs two conversions, in order, the second not after conversion %0d",
               power_count, end_conversion);
      return;
    end
    loaded = 1'b1;
  endtask

  task automatic announce();
    $display("cric_tb: test %s, clk %0.3f ns, host_clk %0.1f ns (%0.1f ns in bursts)", test_name, period_ns, 2.0 * HOST_HALF_NS, 2.0 * BURST_HALF_NS);
    $display("cric_tb: vectors hold %0d conversions, %0d packets, %0d events and %0d frames; the run ends after conversion %0d",
             adc_count, packet_count, event_count, expected_count, end_conversion);
    $display("cric_tb: checks every output frame bit for bit; drop kind and count may lag the model by up to %0d frames", DROP_LAG_FRAMES);
    $display("cric_tb: checks adc_sclk period %0.3f ns high %0.3f ns; adc_cnv high %0.3f ns every %0.3f ns",
             3.0 * period_ns, 2.0 * period_ns, 6.0 * period_ns, FRAME_CYCLES * period_ns);
    $display("cric_tb: checks olink_clk period %0.3f ns high %0.3f ns; olink_frm on byte 0 only; frames back to back from frame 2",
             4.0 * period_ns, 2.0 * period_ns);
    $display("cric_tb: checks outputs at 0 from reset until frame 0; watchdog at %0d clk cycles without a frame and at %0d frames",
             SILENCE_CYCLES, end_conversion + SPARE_FRAMES);
    $display("cric_tb: samples the outputs at each falling clk edge and dates each change at the rising clk edge before it");
    if (then_name != "" && cases_run == 0) begin
      $display("cric_tb: then resets the chip for %0.0f ns and runs case %s", RESET_NS, then_name);
    end
  endtask

  // DELAYS
  // Every delay is a constant: Verilator schedules a bench that holds a delay taken from a variable more slowly.
  // A span that only the run knows is made of constant binary steps.

  task automatic delay_ps(int span_ps);
    for (int b = 20; b >= 0; b--) begin
      if (span_ps[b]) begin
        case (b)
          20: #1048.576;
          19: #524.288;
          18: #262.144;
          17: #131.072;
          16: #65.536;
          15: #32.768;
          14: #16.384;
          13: #8.192;
          12: #4.096;
          11: #2.048;
          10: #1.024;
          9: #0.512;
          8: #0.256;
          7: #0.128;
          6: #0.064;
          5: #0.032;
          4: #0.016;
          3: #0.008;
          2: #0.004;
          1: #0.002;
          default: #0.001;
        endcase
      end
    end
  endtask

  // CLOCKS
  // The stated period takes one constant delay a phase; any other period is built in steps.
  task automatic drive_clock();
    int period_ps;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps == STATED_PERIOD_PS) begin
      forever begin
        #(STATED_LOW_NS);
        clk = 1'b1;
        clk_rise_ns = $realtime;
        #(STATED_HIGH_NS);
        clk = 1'b0;
      end
    end else begin
      forever begin
        delay_ps(period_ps - period_ps / 2);
        clk = 1'b1;
        clk_rise_ns = $realtime;
        delay_ps(period_ps / 2);
        clk = 1'b0;
      end
    end
  endtask

  // While a burst packet is sent or is the next to be sent, half periods are timed in burst half-period steps,
  // so a burst starts within one burst period. Otherwise a half period is one delay, and the edges fall at the same times.
  task automatic drive_host_clock();
    int steps;
    #(HOST_OFFSET_NS);
    forever begin
      host_clk = !host_clk;
      if (flash_clock) begin
        #(FLASH_HALF_NS);
      end else if (burst_near) begin
        steps = 0;
        do begin
          #(BURST_HALF_NS);
          steps++;
        end while (!burst_clock && steps < HALF_STEPS);
      end else begin
        #(HOST_HALF_NS);
      end
    end
  endtask

  // Conversions started so far: those the monitor has counted, and one more if adc_cnv has risen since its last sample.
  // Drivers wait on adc_cnv itself, so that a conversion is seen at the clk edge that starts it.
  function automatic int conversions_started();
    return cnv_count + int'(adc_cnv && !cnv_last);
  endfunction

  task automatic await_conversion(int conversion_index);
    while (conversions_started() <= conversion_index) begin
      @(posedge adc_cnv);
    end
  endtask

  // RESET AND CONTROL EVENTS
  // rst_n falls three quarters of a clk period after a rising clk edge, after the falling edge at which the monitor
  // samples the outputs, so that every output change before the reset is judged.
  task automatic drive_events(bit first_case);
    if (first_case) begin
      #(RESET_NS);
      rst_n = 1'b1;
    end
    for (int e = 0; e < event_count; e++) begin
      await_conversion(int'(event_lines[e][63:40]));
      if (event_lines[e][39:32] == 8'h01) begin
        repeat (RESET_CYCLE) @(posedge clk);
        delay_ps($rtoi(period_ns * 750.0 + 0.5));
        rst_n = 1'b0;
        resets_applied++;
        delay_ps(1000 * int'(event_lines[e][31:0]));
        rst_n = 1'b1;
      end else begin
        end_reached = 1'b1;
      end
    end
  endtask

  // LOAD INTERVAL
  // From the start of the interval's first frame to the start of the frame after its last.
  task automatic time_power_interval();
    if (power_count == 2) begin
      await_conversion(int'(power_lines[0][23:0]));
      power_from_ns = $realtime;
      await_conversion(int'(power_lines[1][23:0]));
      power_to_ns = $realtime;
    end
  endtask

  // HOST DRIVER
  task automatic host_lag(bit burst, bit flash);
    if (flash) begin
      #(FLASH_LAG_NS);
    end else if (burst) begin
      #(BURST_LAG_NS);
    end else begin
      #(HOST_LAG_NS);
    end
  endtask

  task automatic send_packets();
    for (int p = 0; p < packet_count; p++) begin
      int conversion_index;
      int length;
      bit burst;
      bit flash;
      logic [159:0] content;
      conversion_index = int'(packet_lines[p][199:176]);
      length = int'(packet_lines[p][175:168]);
      burst = packet_lines[p][160];
      flash = packet_lines[p][161];
      content = packet_lines[p][159:0];
      burst_near = burst || (p + 1 < packet_count && packet_lines[p + 1][160]);
      if (length == 0) begin
        continue;
      end
      await_conversion(conversion_index);
      burst_clock = burst;
      flash_clock = flash;
      @(posedge host_clk);
      for (int index = 0; index < length; index++) begin
        host_lag(burst, flash);
        host_frm = 1'b1;
        host_dat = index < 20 ? content[159 - 8 * index -: 8] : 8'h00;
        @(posedge host_clk);
      end
      host_lag(burst, flash);
      host_frm = 1'b0;
      host_dat = 8'h00;
      @(posedge host_clk);
      burst_clock = 1'b0;
      flash_clock = 1'b0;
      packets_sent++;
    end
    burst_near = 1'b0;
    packets_done = 1'b1;
  endtask

  // NEXT CASE
  // Once the first case has passed, rst_n falls three quarters of a clk period after the next rising edge, before
  // another output frame can end; the counters start again, and the next case runs from its own frame 0.
  task automatic start_next_case(output bit loaded);
    wait (case_complete && packets_done);
    @(posedge clk);
    delay_ps($rtoi(period_ns * 750.0 + 0.5));
    rst_n = 1'b0;
    case_start_ns = $realtime;
    cases_run++;
    test_name = then_name;
    then_name = "";
    cnv_count = 0;
    frames_received = 0;
    packets_sent = 0;
    resets_applied = 0;
    end_reached = 1'b0;
    packets_done = 1'b0;
    case_complete = 1'b0;
    end_conversion = 0;
    load_vectors(loaded);
    if (!loaded) begin
      errors++;
      finish_run(1'b0);
      return;
    end
    announce();
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  // START
  initial begin
    bit loaded;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", then_name));
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0;
    end
    load_vectors(loaded);
    if (!loaded) begin
      errors++;
      finish_run(1'b0);
    end else begin
      announce();
      fork
        drive_clock();
        drive_host_clock();
        drive_events(1'b1);
        send_packets();
        time_power_interval();
      join_none
      if (then_name != "") begin
        start_next_case(loaded);
        if (loaded) begin
          fork
            drive_events(1'b0);
            send_packets();
          join_none
        end
      end
    end
  end

  // OUTPUT RECEIVER
  task automatic check_frame(logic [119:0] received);
    int index;
    int busy;
    bit drop_matched;
    logic [119:0] expected;
    string report;
    index = frames_received;
    frames_received++;
    frames_since_reset++;
    activity_ns = $realtime;
    busy = int'(received[15:8]);
    if (busy > max_busy) begin
      max_busy = busy;
    end
    if (index >= expected_count) begin
      fail($sformatf("frame %0d arrived, but expected.hex holds %0d frames; received%s", index, expected_count, bytes_text(received)));
      return;
    end
    expected = expected_lines[index][119:0];
    drop_matched = 1'b0;
    for (int j = index; j >= 0 && j >= index - DROP_LAG_FRAMES; j--) begin
      if ((received & DROP_FIELDS) == (expected_lines[j][119:0] & DROP_FIELDS)) begin
        drop_matched = 1'b1;
      end
    end
    if (((received ^ expected) & ~DROP_FIELDS) != 120'h0 || !drop_matched) begin
      report = $sformatf("frame %0d differs from expected.hex line %0d\n  expected%s\n  received%s",
                         index, index + 1, bytes_text(expected), bytes_text(received));
      for (int q = 0; q < FRAME_BYTES; q++) begin
        if ((((received ^ expected) & ~DROP_FIELDS) >> (8 * (14 - q)) & 120'hff) != 120'h0) begin
          report = {report, $sformatf("\n  byte %0d differs (%s)", q, field_name(q))};
        end
      end
      if (!drop_matched) begin
        report = {report, $sformatf("\n  drop kind and count match none of expected frames %0d to %0d",
                                    index < DROP_LAG_FRAMES ? 0 : index - DROP_LAG_FRAMES, index)};
      end
      fail(report);
    end
  endtask

  task automatic reset_state();
    quiet = 1'b1;
    cnv_since_reset = 0;
    frames_since_reset = 0;
    byte_index = -1;
    frame_follows = 1'b0;
    sclk_timed = 1'b0;
    cnv_timed = 1'b0;
    olink_timed = 1'b0;
  endtask

  // ADC MODEL
  task automatic adc_cnv_rose(real edge_ns);
    if (rst_n) begin
      if (cnv_timed && !near(edge_ns - cnv_rise_ns, FRAME_CYCLES * period_ns)) begin
        fail($sformatf("adc_cnv rose %0.3f ns after its last rise, not %0.3f ns", edge_ns - cnv_rise_ns, FRAME_CYCLES * period_ns));
      end
      cnv_checks++;
    end
    cnv_timed = rst_n;
    cnv_rise_ns = edge_ns;
    quiet = quiet && !rst_n;
    bit_period = 0;
    if (cnv_count < adc_count) begin
      conversion = adc_lines[cnv_count][63:0];
    end else begin
      conversion = 64'h0;
      if (cnv_count <= end_conversion) begin
        fail($sformatf("adc.hex holds no line for conversion %0d", cnv_count));
      end
    end
    cnv_count++;
    cnv_since_reset++;
  endtask

  task automatic adc_cnv_fell(real edge_ns);
    if (rst_n && cnv_timed && !near(edge_ns - cnv_rise_ns, 6.0 * period_ns)) begin
      fail($sformatf("adc_cnv high for %0.3f ns, not %0.3f ns", edge_ns - cnv_rise_ns, 6.0 * period_ns));
    end
  endtask

  // adc_sdo changes at the falling clk edge, half a clk period after adc_sclk rises (A-3 allows 11 ns).
  task automatic adc_sclk_rose(real edge_ns);
    logic [3:0] bits;
    if (rst_n) begin
      if (sclk_timed && !near(edge_ns - sclk_rise_ns, 3.0 * period_ns)) begin
        fail($sformatf("adc_sclk rose %0.3f ns after its last rise, not %0.3f ns", edge_ns - sclk_rise_ns, 3.0 * period_ns));
      end
      sclk_checks++;
    end
    sclk_timed = rst_n;
    sclk_rise_ns = edge_ns;
    if (edge_ns != cnv_rise_ns) begin
      bit_period++;
    end
    bits = 4'h0;
    if (bit_period >= 3 && bit_period <= 18) begin
      for (int c = 0; c < 4; c++) begin
        bits[c] = conversion[16 * c + 18 - bit_period];
      end
    end
    adc_sdo = bits;
  endtask

  task automatic adc_sclk_fell(real edge_ns);
    if (rst_n && sclk_timed && !near(edge_ns - sclk_rise_ns, 2.0 * period_ns)) begin
      fail($sformatf("adc_sclk high for %0.3f ns, not %0.3f ns", edge_ns - sclk_rise_ns, 2.0 * period_ns));
    end
  endtask

  task automatic olink_clk_rose(real edge_ns);
    if (rst_n) begin
      if (olink_timed && !near(edge_ns - olink_rise_ns, 4.0 * period_ns)) begin
        fail($sformatf("olink_clk rose %0.3f ns after its last rise, not %0.3f ns", edge_ns - olink_rise_ns, 4.0 * period_ns));
      end
      olink_checks++;
      if (olink_frm === 1'b1) begin
        if (byte_index >= 0) begin
          fail($sformatf("olink_frm high on byte %0d of frame %0d", byte_index + 1, frames_received));
        end
        if (!near(edge_ns - cnv_rise_ns, 4.0 * period_ns)) begin
          fail($sformatf("frame %0d starts %0.3f ns after adc_cnv rose, not %0.3f ns", frames_received, edge_ns - cnv_rise_ns, 4.0 * period_ns));
        end
        if (frames_since_reset == 0 && cnv_since_reset != FIRST_FRAME_CONVERSIONS) begin
          fail($sformatf("first frame after reset starts in frame %0d, not frame %0d", cnv_since_reset - 1, FIRST_FRAME_CONVERSIONS - 1));
        end
        if (frame_follows && !near(edge_ns - frame_start_ns, FRAME_CYCLES * period_ns)) begin
          fail($sformatf("frame %0d starts %0.3f ns after the last, not %0.3f ns", frames_received, edge_ns - frame_start_ns, FRAME_CYCLES * period_ns));
        end
        frame_start_ns = edge_ns;
        frame_follows = 1'b0;
        byte_index = 0;
        frame_word = {112'h0, olink_dat};
      end else if (olink_frm !== 1'b0) begin
        fail($sformatf("olink_frm is %b", olink_frm));
      end else if (byte_index >= 0) begin
        byte_index++;
        frame_word = {frame_word[111:0], olink_dat};
        if (byte_index == FRAME_BYTES - 1) begin
          check_frame(frame_word);
          byte_index = -1;
          frame_follows = 1'b1;
        end
      end else begin
        if (frame_follows) begin
          fail($sformatf("no frame follows frame %0d", frames_received - 1));
        end
        if (olink_dat !== 8'h00) begin
          fail($sformatf("olink_dat is %h between frames", olink_dat));
        end
        frame_follows = 1'b0;
      end
    end
    olink_timed = rst_n;
    olink_rise_ns = edge_ns;
  endtask

  task automatic olink_clk_fell(real edge_ns);
    if (rst_n && olink_timed && !near(edge_ns - olink_rise_ns, 2.0 * period_ns)) begin
      fail($sformatf("olink_clk high for %0.3f ns, not %0.3f ns", edge_ns - olink_rise_ns, 2.0 * period_ns));
    end
  endtask

  // LAUNCH PHASE
  // Judged before this sample's olink_clk rise is taken, against the rise before it.
  task automatic olink_data_changed(real edge_ns);
    if (rst_n && olink_timed && !near(edge_ns - olink_rise_ns, period_ns)) begin
      fail($sformatf("olink_dat or olink_frm changed %0.3f ns after olink_clk rose, not %0.3f ns", edge_ns - olink_rise_ns, period_ns));
    end
  endtask

  // OUTPUT MONITOR
  // Every output comes from a flip-flop on the rising clk edge (A-1, A-2, O-1, O-2) or falls with rst_n.
  // The bench samples the outputs and rst_n at each falling clk edge and dates every change at the rising edge before it.
  // Within one sample, adc_cnv is handled first, so that bit period 0 starts with it.
  // One process on the bench's own clock costs the simulator less than a process for each output edge.
  always @(negedge clk) begin
    real edge_ns;
    bit cnv_rose;
    edge_ns = clk_rise_ns;
    if (!rst_n) begin
      reset_state();
    end else if (!rst_n_last) begin
      activity_ns = $realtime;
    end
    rst_n_last = rst_n;
    cnv_rose = adc_cnv && !cnv_last;
    if (cnv_rose) begin
      adc_cnv_rose(edge_ns);
    end else if (!adc_cnv && cnv_last) begin
      adc_cnv_fell(edge_ns);
    end
    cnv_last = adc_cnv;
    if (adc_sclk && !sclk_last) begin
      adc_sclk_rose(edge_ns);
    end else if (!adc_sclk && sclk_last) begin
      adc_sclk_fell(edge_ns);
    end
    sclk_last = adc_sclk;
    if ({olink_frm, olink_dat} !== olink_last) begin
      olink_data_changed(edge_ns);
      olink_last = {olink_frm, olink_dat};
    end
    if (olink_clk && !olink_clk_last) begin
      olink_clk_rose(edge_ns);
    end else if (!olink_clk && olink_clk_last) begin
      olink_clk_fell(edge_ns);
    end
    olink_clk_last = olink_clk;
    // FRAME ALIGNMENT
    if (cnv_rose && rst_n && !near(sclk_rise_ns, edge_ns)) begin
      fail("adc_cnv rose without adc_sclk");
    end
    if (cnv_rose && rst_n && !near(olink_rise_ns, edge_ns)) begin
      fail("adc_cnv rose without olink_clk");
    end
    // END
    if (end_reached && frames_received >= expected_count && !case_complete) begin
      if (then_name != "") begin
        report_case(1'b1);
        case_complete = 1'b1;
      end else begin
        finish_run(1'b1);
      end
    end
    // WATCHDOGS
    if (rst_n && $realtime - activity_ns > SILENCE_CYCLES * period_ns) begin
      abort($sformatf("no output frame for %0d clk cycles after %0d frames", SILENCE_CYCLES, frames_received));
    end
    if ($realtime - case_start_ns > (end_conversion + SPARE_FRAMES) * FRAME_CYCLES * period_ns) begin
      abort($sformatf("the run exceeds %0d frames of simulated time", end_conversion + SPARE_FRAMES));
    end
    // Outputs start at an unknown value in gate-level runs, so the first clk cycles are not judged.
    if (quiet && $realtime > QUIET_START_CYCLES * period_ns) begin
      quiet_checks++;
      if ({adc_sclk, adc_cnv, olink_clk, olink_frm, olink_dat, scan_out} !== 16'h0) begin
        fail($sformatf("outputs not 0 between reset and frame 0: adc_sclk %b adc_cnv %b olink_clk %b olink_frm %b olink_dat %h scan_out %h",
                       adc_sclk, adc_cnv, olink_clk, olink_frm, olink_dat, scan_out));
      end
    end
  end

endmodule
