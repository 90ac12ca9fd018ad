// Scan chain flush test on the gate-level netlist of cric_chip.
// All four chains shift a pseudo-random sequence at once; scan_out[k] must repeat
// scan_in[k] delayed by chain k's flop count once the chain is flushed.
// Plusargs: +chain_length0=N .. +chain_length3=N (flop counts from the chain list).
`timescale 1ns/1ps

module flush_tb;

  // TIMING
  // Kermesite-CRIC requirements, Port budgets, PB-5 and PB-6: shift period 50 ns,
  // scan inputs 0 to 10 ns after clk rises, scan outputs valid 10 ns before clk rises.
  localparam real SHIFT_PERIOD_NS = 50.0;
  localparam real INPUT_DELAY_NS = 5.0;
  localparam real SAMPLE_BEFORE_EDGE_NS = 10.0;

  // TEST SIZE
  // Kermesite-CRIC external interface, Test mode: four chains
  localparam int CHAIN_COUNT = 4;
  // Bits compared beyond one chain length, so that a full chain of known bits passes every flop
  localparam int MARGIN_CYCLES = 64;
  localparam int MAX_CYCLES = 65536;
  // Watchdog: a run longer than this many shift periods has hung
  localparam int WATCHDOG_PERIODS = 4 * MAX_CYCLES;

  // PATTERN
  // 32-bit Galois LFSR, x^32 + x^22 + x^2 + x + 1 (maximal length), one seed a chain
  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;
  localparam logic [31:0] CHAIN_SEEDS [CHAIN_COUNT] = '{
    32'h1357_9bdf, 32'h2468_ace0, 32'hdead_beef, 32'h0bad_cafe
  };

  // PINS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [3:0] scan_in = 4'b0;
  wire [3:0] scan_out;
  logic host_clk = 1'b0;
  logic host_frm = 1'b0;
  logic [7:0] host_dat = 8'b0;
  logic [3:0] adc_sdo = 4'b0;
  wire adc_sclk;
  wire adc_cnv;
  wire olink_clk;
  wire olink_frm;
  wire [7:0] olink_dat;

  cric_chip u_chip (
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

  // STATE
  int chain_length [CHAIN_COUNT];
  int cycles;
  bit shifted_in [CHAIN_COUNT][MAX_CYCLES];
  bit seen_out [CHAIN_COUNT][MAX_CYCLES];
  bit unknown_out [CHAIN_COUNT][MAX_CYCLES];
  logic [31:0] lfsr [CHAIN_COUNT];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return state[0] ? ((state >> 1) ^ LFSR_TAPS) : (state >> 1);
  endfunction

  // WATCHDOG
  initial begin
    #(WATCHDOG_PERIODS * SHIFT_PERIOD_NS);
    $display("watchdog: no verdict after %0d shift periods", WATCHDOG_PERIODS);
    $display("FLUSH FAIL");
    $fatal(1, "flush watchdog");
  end

  // Delay (in shift cycles) at which scan_out repeats scan_in with no mismatch over the flushed
  // samples, or -1. Names the observed length of a broken chain.
  function automatic int observed_delay(int chain);
    for (int delay = 1; delay < cycles - MARGIN_CYCLES; delay++) begin
      automatic int first = delay > chain_length[chain] ? delay : chain_length[chain];
      automatic int errors = 0;
      for (int j = first; j < cycles && errors == 0; j++) begin
        if (seen_out[chain][j] != shifted_in[chain][j - delay] || unknown_out[chain][j]) begin
          errors++;
        end
      end
      if (errors == 0 && cycles - first >= MARGIN_CYCLES) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    automatic int longest = 0;
    automatic int failed = 0;

    // CHAIN LENGTHS
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      automatic string name = $sformatf("chain_length%0d=%%d", k);
      if (!$value$plusargs(name, chain_length[k]) || chain_length[k] < 1) begin
        $display("missing or bad plusarg +chain_length%0d", k);
        $display("FLUSH FAIL");
        $fatal(1, "flush setup");
      end
      if (chain_length[k] > longest) begin
        longest = chain_length[k];
      end
    end
    cycles = 2 * longest + MARGIN_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("chains too long for the bench: %0d cycles, limit %0d", cycles, MAX_CYCLES);
      $display("FLUSH FAIL");
      $fatal(1, "flush setup");
    end
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      lfsr[k] = CHAIN_SEEDS[k];
    end
    $display("shift: rst_n 1, test_mode 1, scan_en 1, host_clk idle, period %0.1f ns, %0d cycles",
             SHIFT_PERIOD_NS, cycles);

    // SHIFT
    // Cycle i: the bit driven after edge i is captured at edge i+1; scan_out sampled in cycle i
    // shows the last flop after edge i, which is the bit driven in cycle i - length.
    for (int i = 0; i < cycles; i++) begin
      #(INPUT_DELAY_NS);
      for (int k = 0; k < CHAIN_COUNT; k++) begin
        shifted_in[k][i] = lfsr[k][0];
        scan_in[k] = lfsr[k][0];
        lfsr[k] = lfsr_step(lfsr[k]);
      end
      #(SHIFT_PERIOD_NS / 2 - INPUT_DELAY_NS);
      clk = 1'b0;
      #(SHIFT_PERIOD_NS / 2 - SAMPLE_BEFORE_EDGE_NS);
      // A two-state simulator shows an unknown bit as its power-up value; the runner repeats
      // the test under several power-up states so that such a bit fails in at least one.
      for (int k = 0; k < CHAIN_COUNT; k++) begin
        seen_out[k][i] = scan_out[k] === 1'b1;
        unknown_out[k][i] = $isunknown(scan_out[k]);
      end
      #(SAMPLE_BEFORE_EDGE_NS);
      clk = 1'b1;
    end
    #(INPUT_DELAY_NS);
    clk = 1'b0;

    // COMPARE
    // Samples before a chain is flushed hold the unknown power-up state and are not compared.
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      automatic int compared = 0;
      automatic int mismatches = 0;
      automatic int unknowns = 0;
      automatic int first_mismatch = -1;
      automatic int delay = -1;
      for (int j = chain_length[k]; j < cycles; j++) begin
        compared++;
        if (unknown_out[k][j]) begin
          unknowns++;
        end
        if (unknown_out[k][j] || seen_out[k][j] != shifted_in[k][j - chain_length[k]]) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = j - chain_length[k];
          end
        end
      end
      if (mismatches == 0 && unknowns == 0 && compared > chain_length[k]) begin
        $display("chain %0d: length %0d, bits compared %0d, mismatches 0, unknown 0: pass",
                 k, chain_length[k], compared);
      end else begin
        failed++;
        delay = observed_delay(k);
        $display("chain %0d: length %0d, bits compared %0d, mismatches %0d, unknown %0d, first mismatch at bit %0d, observed delay %s: FAIL",
                 k, chain_length[k], compared, mismatches, unknowns, first_mismatch,
                 delay < 0 ? "none" : $sformatf("%0d", delay));
      end
    end
    if (failed == 0) begin
      $display("FLUSH PASS");
      $finish;
    end else begin
      $display("failed chains: %0d of %0d", failed, CHAIN_COUNT);
      $display("FLUSH FAIL");
      $fatal(1, "flush mismatch");
    end
  end

endmodule
