// Resampler: reservations, arbitration and the in-place re-alignment of one bank.
module resampler #(
  parameter int NSTA = 8
) (
  // CLOCK, RESET AND FRAME
  input  wire clk_resampler,
  input  wire rst_n,
  input  wire scan_en,
  input  wire [5:0] frame_cycle,
  input  wire [23:0] sample_count,
  input  wire [23:0] sample_next,

  // STATION REQUESTS
  input  wire [NSTA-1:0] rs_req,
  input  wire [NSTA-1:0] rs_req_deferred,
  input  wire [24*NSTA-1:0] rs_req_start,
  input  wire [6*NSTA-1:0] rs_req_phase,
  input  wire [NSTA-1:0] rs_req_shift,
  input  wire [NSTA-1:0] sta_cancel_next,
  output logic [NSTA-1:0] rs_grant,

  // STATUS
  output logic rs_busy,
  output logic [3:0] rs_station,

  // BANK ACCESS THROUGH THE ENGINE
  output logic rs_bank_req,
  output logic rs_bank_wen,
  output logic [8:0] rs_bank_addr,
  output logic [63:0] rs_bank_din,
  input  wire [63:0] rs_rd_data,

  // CHIP-LEVEL GATE ENABLE
  output logic resampler_clk_en
);

  `include "resampler_taps.svh"

  // SIZES
  localparam int CHANNELS = 4;
  localparam int WORD_WIDTH = 16 * CHANNELS;
  localparam int TAPS = 8;
  localparam int LINE_WORDS = TAPS + 1;
  localparam int ACC_WIDTH = 35;
  localparam int POINTER_WIDTH = 10;
  localparam int WORDS = 512;
  localparam int LOOK_AHEAD = 5;
  localparam int ID_WIDTH = 4;

  // FRAME CYCLES (Bank access order, resampler slots)
  // Commands are made two cycles before the SRAM cycle: reads for steps
  // starting at 1 + 8s in cycles 8s - 1, writes in their fifth cycle in
  // cycles 8s + 3. Cycle 59 makes the read for cycle 1 of the next frame.
  localparam logic [5:0] GRANT_CYCLE = 6'd53;
  localparam logic [5:0] REQUEST_FIRST = 6'd50;
  localparam logic [5:0] STATION_CYCLE = 6'd58;
  localparam logic [5:0] LAST_CYCLE = 6'd59;
  localparam logic [5:0] PRIME_LAST_COMMAND = 6'd3;
  localparam logic [5:0] READ_LAST_COMMAND = 6'd47;
  localparam logic [5:0] WRITE_LAST_COMMAND = 6'd51;
  localparam logic [5:0] FIRST_WRITE_COMMAND = 6'd19;
  localparam logic [5:0] STEP_LAST_CYCLE = 6'd56;
  localparam logic [5:0] FIRST_STEP_CYCLE = 6'd9;
  localparam logic [5:0] PRIME_FIRST_SHIFT = 6'd4;
  localparam logic [5:0] PRIME_LAST_SHIFT = 6'd8;
  localparam logic [6:0] LAST_FRAME = 7'd73;
  localparam logic [23:0] RUN_FRAMES = 24'd74;
  localparam logic signed [ACC_WIDTH-1:0] ROUNDING = 35'sd8192;

  function automatic logic later(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] difference;
    difference = a - b;
    later = (difference != '0) & ~difference[23];
  endfunction

  function automatic logic [15:0] clip16(input logic signed [20:0] value);
    logic high;
    high = (&value[20:15]) | ~(|value[20:15]);
    clip16 = ({16{high}} & value[15:0]) | ({16{~high}} & {value[20], {15{~value[20]}}});
  endfunction

  // RESET
  // Every gate is open during reset, so gated registers also take their
  // reset on a clock edge. A reset that is low from power-up gives no
  // falling edge in simulation.
  logic reset_active;

  assign reset_active = ~rst_n;

  // REQUEST FIELDS
  logic [23:0] request_start [NSTA];
  logic [5:0] request_phase [NSTA];

  always_comb begin
    for (int i = 0; i < NSTA; i++) begin
      request_start[i] = rs_req_start[24*i +: 24];
      request_phase[i] = rs_req_phase[6*i +: 6];
    end
  end

  // STATE
  logic running;
  logic [ID_WIDTH-1:0] run_station;
  logic [23:0] run_start;
  logic [5:0] run_phase;
  logic run_shift;
  logic [6:0] run_frame;
  logic reserved;
  logic [ID_WIDTH-1:0] reserve_station;
  logic [23:0] reserve_start;
  logic [5:0] reserve_phase;
  logic reserve_shift;

  // ARBITRATION (C-9, C-10)
  // Deferred requests first, then the lowest station. The winner is judged
  // on the resampler as it stands in the decision frame: a re-alignment or
  // reservation that an ASSIGN or UNASSIGN stops there no longer counts,
  // and a reservation that starts there counts as running.
  logic [NSTA-1:0] candidates;
  logic [NSTA-1:0] winner;
  logic [NSTA-1:0] lower_seen;
  logic [23:0] winner_start;
  logic decision_running;
  logic [23:0] decision_start;
  logic resampler_free;

  always_comb begin
    candidates = (|(rs_req & rs_req_deferred)) ? (rs_req & rs_req_deferred) : rs_req;
    lower_seen = '0;
    winner_start = '0;
    for (int i = 0; i < NSTA; i++) begin
      winner[i] = candidates[i] & ~(|lower_seen);
      lower_seen[i] = candidates[i];
      winner_start = winner_start | ({24{winner[i]}} & request_start[i]);
    end
  end

  // NEXT FRAME (C-4, C-11, Q-4)
  // Grants, cancels and the sample count are stable from cycle 54, so the
  // same decision is taken at the end of cycle 58 for the station of the
  // cycle 59 command and at the end of cycle 59 for the rest.
  logic [ID_WIDTH-1:0] grant_station;
  logic [23:0] grant_start;
  logic [5:0] grant_phase;
  logic grant_shift;
  logic granted;
  logic [23:0] next_sample;
  logic grant_due;
  logic reserve_due;
  logic reserve_cancel;
  logic run_cancel;
  logic grant_kept;
  logic reserve_kept;
  logic run_kept;
  logic start_next;
  logic continue_next;
  logic busy_next;
  logic [ID_WIDTH-1:0] start_station;

  always_comb begin
    grant_station = '0;
    grant_start = '0;
    grant_phase = '0;
    grant_shift = 1'b0;
    for (int i = 0; i < NSTA; i++) begin
      grant_station = grant_station | ({ID_WIDTH{rs_grant[i]}} & ID_WIDTH'(i));
      grant_start = grant_start | ({24{rs_grant[i]}} & request_start[i]);
      grant_phase = grant_phase | ({6{rs_grant[i]}} & request_phase[i]);
      grant_shift = grant_shift | (rs_grant[i] & rs_req_shift[i]);
    end
  end

  assign granted = |rs_grant;
  assign next_sample = sample_next;
  assign grant_due = ~later(grant_start, next_sample);
  assign reserve_due = ~later(reserve_start, next_sample);
  assign grant_kept = granted & ~(|(rs_grant & sta_cancel_next));

  always_comb begin
    reserve_cancel = 1'b0;
    run_cancel = 1'b0;
    for (int i = 0; i < NSTA; i++) begin
      reserve_cancel = reserve_cancel | (sta_cancel_next[i] & (reserve_station == ID_WIDTH'(i)));
      run_cancel = run_cancel | (sta_cancel_next[i] & (run_station == ID_WIDTH'(i)));
    end
  end

  assign reserve_kept = reserved & ~reserve_cancel;
  assign run_kept = running & ~run_cancel;
  assign start_next = (reserve_kept & reserve_due) | (grant_kept & grant_due);
  assign continue_next = run_kept & (run_frame != LAST_FRAME);
  assign busy_next = start_next | continue_next;
  // C-9: a reservation cancelled by its station's apply in this frame no
  // longer counts, so the granted station starts the run.
  assign start_station = reserve_kept ? reserve_station : grant_station;

  assign decision_running = continue_next | (reserve_kept & reserve_due);
  assign decision_start = continue_next ? run_start : reserve_start;
  assign resampler_free = ~(reserve_kept & ~reserve_due)
                        & ~(decision_running & later(decision_start + RUN_FRAMES, winner_start));

  // Requests and the next frame's ASSIGN or UNASSIGN are stable from cycle
  // 50, so the grant is registered at the end of cycle 53.
  always_ff @(posedge clk_resampler or negedge rst_n) begin
    if (!rst_n) begin
      rs_grant <= '0;
    end else if (frame_cycle == GRANT_CYCLE) begin
      rs_grant <= winner & {NSTA{resampler_free}};
    end else if (frame_cycle == LAST_CYCLE) begin
      rs_grant <= '0;
    end
  end

  always_ff @(posedge clk_resampler or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      run_station <= '0;
      run_start <= '0;
      run_phase <= '0;
      run_shift <= 1'b0;
      run_frame <= '0;
      reserved <= 1'b0;
      reserve_station <= '0;
      reserve_start <= '0;
      reserve_phase <= '0;
      reserve_shift <= 1'b0;
    end else if (frame_cycle == LAST_CYCLE) begin
      running <= busy_next;
      if (start_next) begin
        run_station <= start_station;
        run_start <= next_sample;
        run_phase <= reserve_kept ? reserve_phase : grant_phase;
        run_shift <= reserve_kept ? reserve_shift : grant_shift;
        run_frame <= '0;
      end else if (running) begin
        run_frame <= run_frame + 1'b1;
      end
      reserved <= (reserve_kept & ~reserve_due) | (grant_kept & ~grant_due);
      if (grant_kept & ~grant_due) begin
        reserve_station <= grant_station;
        reserve_start <= grant_start;
        reserve_phase <= grant_phase;
        reserve_shift <= grant_shift;
      end
    end
  end

  // The engine routes commands by rs_station. It switches one cycle before
  // the frame so that the cycle 59 read reaches the next frame's bank. The
  // decision is also kept for the cycle 59 command, which then depends on
  // no other unit's logic.
  logic busy_pending;
  logic start_pending;

  always_ff @(posedge clk_resampler or negedge rst_n) begin
    if (!rst_n) begin
      rs_station <= '0;
      busy_pending <= 1'b0;
      start_pending <= 1'b0;
    end else if (frame_cycle == STATION_CYCLE) begin
      busy_pending <= busy_next;
      start_pending <= start_next;
      if (start_next) begin
        rs_station <= start_station;
      end
    end
  end

  assign rs_busy = running;

  // BANK COMMANDS
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic first_frame;
  logic next_read;
  logic read_slot;
  logic write_slot;
  logic [POINTER_WIDTH-1:0] read_address;
  logic read_request;
  logic write_request;
  logic signed [ACC_WIDTH-1:0] accumulator [CHANNELS];

  assign first_frame = (run_frame == '0);
  assign next_read = (frame_cycle == LAST_CYCLE) & busy_pending;
  assign read_slot = next_read
                   | (running & first_frame & (frame_cycle <= PRIME_LAST_COMMAND))
                   | (running & (frame_cycle <= READ_LAST_COMMAND) & (frame_cycle[2:0] == 3'd7));
  assign write_slot = running
                    & (frame_cycle <= WRITE_LAST_COMMAND)
                    & (frame_cycle[2:0] == 3'd3)
                    & ~(first_frame & (frame_cycle < FIRST_WRITE_COMMAND));
  assign read_address = (next_read & start_pending) ? '0 : read_pointer;
  assign read_request = read_slot & (read_address < POINTER_WIDTH'(WORDS));
  assign write_request = write_slot & (write_pointer < POINTER_WIDTH'(WORDS));

  assign rs_bank_req = read_request | write_request;
  assign rs_bank_wen = write_request;
  assign rs_bank_addr = write_request ? write_pointer[8:0] : read_address[8:0];

  // Q-2: the accumulator starts each step at 8192, so only the shift and
  // the clip remain here
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      rs_bank_din[16*c +: 16] = clip16(21'(accumulator[c] >>> 14));
    end
  end

  always_ff @(posedge clk_resampler or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      if (read_request) begin
        read_pointer <= read_address + 1'b1;
      end
      if (next_read & start_pending) begin
        write_pointer <= '0;
      end else if (write_request) begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  // DELAY LINE
  // line[m] holds R[j - 4 + m] during step j; a step's taps use
  // line[t + sh]. Five priming shifts load words 0 to 4 in the first frame.
  // Each step end shifts in the word read in the step's first cycle, or
  // zero beyond word 511.
  logic [WORD_WIDTH-1:0] line [LINE_WORDS];
  logic [POINTER_WIDTH-1:0] step;
  logic prime_shift;
  logic step_end;
  logic line_clear;
  logic [WORD_WIDTH-1:0] line_input;
  logic clk_line;

  assign prime_shift = running & first_frame
                     & (frame_cycle >= PRIME_FIRST_SHIFT) & (frame_cycle <= PRIME_LAST_SHIFT);
  assign step_end = running
                  & (frame_cycle <= STEP_LAST_CYCLE)
                  & (frame_cycle[2:0] == 3'd0)
                  & (frame_cycle >= (first_frame ? 6'd16 : 6'd8));
  assign line_clear = next_read & start_pending;
  assign line_input = (prime_shift | (step < POINTER_WIDTH'(WORDS - LOOK_AHEAD))) ? rs_rd_data : '0;

  cric_clock_gate u_line_gate (
    .clk_in(clk_resampler),
    .enable(prime_shift | step_end | line_clear | reset_active),
    .test_enable(scan_en),
    .clk_out(clk_line)
  );

  // Enabled by the gate
  always_ff @(posedge clk_line or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < LINE_WORDS; m++) begin
        line[m] <= '0;
      end
    end else if (line_clear) begin
      for (int m = 0; m < LINE_WORDS; m++) begin
        line[m] <= '0;
      end
    end else begin
      for (int m = 0; m < LINE_WORDS - 1; m++) begin
        line[m] <= line[m + 1];
      end
      line[LINE_WORDS - 1] <= line_input;
    end
  end

  always_ff @(posedge clk_resampler or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (line_clear) begin
      step <= '0;
    end else if (step_end) begin
      step <= step + 1'b1;
    end
  end

  // MULTIPLY-ACCUMULATE
  // Tap t of a step is fetched in its cycle t, multiplied in t + 1 and
  // added in t + 2. A step's sum is complete at the end of the next step's
  // second cycle and is read by that step's write command in its third.
  logic step_fetch;
  logic [2:0] tap_index;
  logic [3:0] line_index;
  logic fetch_valid;
  logic fetch_first;
  logic signed [15:0] fetch_tap;
  logic [WORD_WIDTH-1:0] fetch_word;
  logic product_valid;
  logic product_first;
  logic signed [31:0] product [CHANNELS];
  logic clk_fetch;
  logic clk_product;
  logic clk_accumulator;

  assign step_fetch = running
                    & (frame_cycle != '0)
                    & (frame_cycle <= STEP_LAST_CYCLE)
                    & ~(first_frame & (frame_cycle < FIRST_STEP_CYCLE));
  assign tap_index = 3'(frame_cycle - 1'b1);
  assign line_index = {1'b0, tap_index} + {3'b000, run_shift};

  cric_clock_gate u_fetch_gate (
    .clk_in(clk_resampler),
    .enable(step_fetch | reset_active),
    .test_enable(scan_en),
    .clk_out(clk_fetch)
  );

  // Enabled by the gate
  always_ff @(posedge clk_fetch or negedge rst_n) begin
    if (!rst_n) begin
      fetch_first <= 1'b0;
      fetch_tap <= '0;
      fetch_word <= '0;
    end else begin
      fetch_first <= (tap_index == '0);
      fetch_tap <= resampler_tap(run_phase, tap_index);
      fetch_word <= line[line_index];
    end
  end

  cric_clock_gate u_product_gate (
    .clk_in(clk_resampler),
    .enable(fetch_valid | reset_active),
    .test_enable(scan_en),
    .clk_out(clk_product)
  );

  // Enabled by the gate
  always_ff @(posedge clk_product or negedge rst_n) begin
    if (!rst_n) begin
      product_first <= 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        product[c] <= '0;
      end
    end else begin
      product_first <= fetch_first;
      for (int c = 0; c < CHANNELS; c++) begin
        product[c] <= fetch_tap * $signed(fetch_word[16*c +: 16]);
      end
    end
  end

  cric_clock_gate u_accumulator_gate (
    .clk_in(clk_resampler),
    .enable(product_valid | reset_active),
    .test_enable(scan_en),
    .clk_out(clk_accumulator)
  );

  // Enabled by the gate
  always_ff @(posedge clk_accumulator or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        accumulator[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        accumulator[c] <= (product_first ? ROUNDING : accumulator[c]) + ACC_WIDTH'(product[c]);
      end
    end
  end

  always_ff @(posedge clk_resampler or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      fetch_valid <= step_fetch;
      product_valid <= fetch_valid;
    end
  end

  // CHIP-LEVEL GATE ENABLE
  assign resampler_clk_en = running
                          | reserved
                          | ((frame_cycle >= REQUEST_FIRST) & (|rs_req))
                          | (|rs_grant)
                          | reset_active;

  // ASSERTIONS
  a_grant_single: assert property (@(posedge clk_resampler) disable iff (!rst_n)
    $onehot0(rs_grant));

  // C-9: a new start never overlaps a running re-alignment
  a_start_alone: assert property (@(posedge clk_resampler) disable iff (!rst_n)
    !((frame_cycle == LAST_CYCLE) && start_next && continue_next));

  // B-3: commands only while running, or for cycle 1 of the next frame
  a_command_slot: assert property (@(posedge clk_resampler) disable iff (!rst_n)
    !rs_bank_req || running || (frame_cycle == LAST_CYCLE));

  // A reservation never starts in the past
  a_reserve_start: assert property (@(posedge clk_resampler) disable iff (!rst_n)
    !(reserved && (frame_cycle == LAST_CYCLE) && (reserve_start == sample_count)));

endmodule
