// BIST_STATUS polled over APB while the status wires reach pclk with skew
//
// Sentences of doc/interface.rst (APB registers) judged on every read:
//   busy: "from the start until done, including the drain", with done
//     "held until the core reset", so once a run has started no read has
//     both busy and done at 0.
//   fail: "some macro failed, valid when done is 1", so every read with done
//     at 1 carries the fail of the run that has just ended.
// Together they are what a poll needs from "The read returns the old or the
// new value" (Where requests meet). A read of a mixed word at the end of a
// run breaks one of them, while a read of a valid intermediate word passes.
module status_skew_tb;

  import status_skew_pkg::*;

  localparam realtime CLK_PERIOD  = 1066.7;
  localparam realtime PCLK_PERIOD = 10000.0;

  localparam logic [11:0] ADDR_BIST_STATUS = 12'h00C;

  // core schedule in clk cycles of a segment
  localparam int START_CYCLE  = 16;
  localparam int RESULT_CYCLE = START_CYCLE + 60;
  localparam int END_CYCLE    = START_CYCLE + 80;
  localparam int RESET_CYCLE  = END_CYCLE + 80;
  localparam int LAST_CYCLE   = RESET_CYCLE + 64;

  // The core reset is a register output, low for its 16-cycle minimum. The
  // controller clears its status at the first edge that sees it low.
  localparam int RESET_LENGTH = 16;

  // A start counts as seen without a busy read after this long, which is
  // well past the three pclk cycles a core change takes to reach a read.
  localparam realtime START_LIMIT = 5 * PCLK_PERIOD;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        core_rst_n = 1'b0;
  logic        bist_busy = 1'b0;
  logic        bist_done = 1'b0;
  logic        bist_fail = 1'b0;
  logic        bist_hold = 1'b0;
  logic [31:0] bist_result = '0;
  logic        bist_start;
  logic        error_clear;
  logic [3:0]  route_adaptive;

  mesh_apb_regs dut (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .test_enable    (1'b0),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
`ifdef CORE_RESET_PORT
    .core_rst_n     (core_rst_n),
`endif
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_hold      (bist_hold),
    .bist_result    (bist_result),
    .error_flags    (24'd0),
    .bist_start     (bist_start),
    .error_clear    (error_clear),
    .route_adaptive (route_adaptive)
  );

  // segment state
  int      phases;
  realtime offset;
  bit      failing;
  bit      shifted;
  bit      active;
  bit      polling;
  realtime start_time;
  realtime end_time;
  realtime reset_time;
  bit      busy_seen;
  bit      done_seen;

  // totals
  int      reads;
  int      judged;
  int      bad_reads;
  int      bad_phases;
  int      phase_bad;
  string   phase_first;
  int      errors;

  // clocks
  // Both clocks start low from a common origin. pclk is offset from it by the
  // phase under test, so the end of a run sweeps across the pclk cycle.
  task automatic run_clocks(input int cycles, input realtime pclk_offset);
    realtime origin;
    int      pclk_cycles;
    origin = $realtime;
    pclk_cycles = int'($floor((cycles * CLK_PERIOD - pclk_offset) / PCLK_PERIOD)) - 1;
    fork
      begin
        for (int k = 1; k <= cycles; k++) begin
          #(origin + k * CLK_PERIOD - $realtime);
          clk = 1'b1;
          drive_core(k);
          #(CLK_PERIOD / 2);
          clk = 1'b0;
        end
      end
      begin
        for (int m = 1; m <= pclk_cycles; m++) begin
          #(origin + pclk_offset + m * PCLK_PERIOD - $realtime);
          pclk = 1'b1;
          #(PCLK_PERIOD / 2);
          pclk = 1'b0;
          if (active && m == 1 + shifted) begin
            polling = 1'b1;
          end
          if (m == pclk_cycles - 3) begin
            polling = 1'b0;
          end
        end
      end
    join
    #(CLK_PERIOD);
  endtask

  // core side, as the BIST controller drives it
  // Result bits are final before done. Busy, done and fail change together at
  // the end of a run, and done, fail and hold together in the core reset.
  task automatic drive_core(input int cycle);
    if (!active) begin
      return;
    end
    case (cycle)
      START_CYCLE: begin
        bist_busy  <= 1'b1;
        bist_hold  <= 1'b1;
        start_time = $realtime;
      end
      RESULT_CYCLE: begin
        bist_result <= failing ? 32'd1 << (phase % 32) : 32'd0;
      end
      END_CYCLE: begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
        bist_fail <= failing;
        end_time  = $realtime;
      end
      RESET_CYCLE - 1: begin
        core_rst_n <= 1'b0;
      end
      RESET_CYCLE: begin
        bist_busy   <= 1'b0;
        bist_done   <= 1'b0;
        bist_fail   <= 1'b0;
        bist_hold   <= 1'b0;
        bist_result <= 32'd0;
        reset_time  = $realtime;
      end
      RESET_CYCLE - 1 + RESET_LENGTH: begin
        core_rst_n <= 1'b1;
      end
      default: ;
    endcase
  endtask

  // APB master
  // Reads follow each other with no idle cycle, so status is sampled at
  // every second pclk edge. Each run is polled twice, once on each parity.
  typedef enum logic [1:0] {IDLE, SETUP, ACCESS} apb_state_t;

  apb_state_t apb_state = IDLE;
  realtime    sample_time;

  always @(posedge pclk) begin
    case (apb_state)
      IDLE: begin
        if (polling) begin
          apb_psel    <= 1'b1;
          apb_penable <= 1'b0;
          apb_paddr   <= ADDR_BIST_STATUS;
          apb_state   <= SETUP;
        end
      end
      SETUP: begin
        apb_penable <= 1'b1;
        sample_time <= $realtime;
        apb_state   <= ACCESS;
      end
      ACCESS: begin
        if (apb_pready) begin
          judge(apb_prdata, apb_pslverr, sample_time);
          apb_penable <= 1'b0;
          if (polling) begin
            apb_state <= SETUP;
          end else begin
            apb_psel  <= 1'b0;
            apb_state <= IDLE;
          end
        end
      end
      default: apb_state <= IDLE;
    endcase
  end

  // read judgement
  task automatic judge(input logic [31:0] data, input logic slverr, input realtime sampled);
    string fault;
    bit    started;
    reads++;
    if (sampled <= start_time || sampled > reset_time) begin
      return;
    end
    judged++;
    if (data[0] === 1'b1) begin
      busy_seen = 1'b1;
    end
    started = busy_seen || sampled - start_time >= START_LIMIT;
    fault = "";
    if (slverr !== 1'b0 || data[31:4] !== 28'd0 || $isunknown(data[3:0])) begin
      fault = "not a status word";
    end else if (started && !data[0] && !data[1]) begin
      fault = "neither busy nor done";
    end else if (data[1] && data[2] !== failing) begin
      fault = failing ? "done without fail" : "fail after a passing run";
    end else if (data[1] && !data[0]) begin
      done_seen = 1'b1;
    end
    if (fault != "") begin
      bad_reads++;
      phase_bad++;
      if (phase_bad == 1) begin
        if (sampled > end_time) begin
          phase_first = $sformatf("%s, 0b%b (%s) sampled %.1f ns after the end of the run",
                                  run_name(), data[3:0], fault, (sampled - end_time) / 1000.0);
        end else begin
          phase_first = $sformatf("%s, 0b%b (%s) sampled %.1f ns after the start",
                                  run_name(), data[3:0], fault, (sampled - start_time) / 1000.0);
        end
      end
    end
  endtask

  function automatic string run_name();
    string kind;
    string edges;
    kind  = failing ? "failing" : "passing";
    edges = shifted ? "odd" : "even";
    return {kind, " run polled on ", edges, " edges"};
  endfunction

  // one run
  task automatic run_segment(input bit run_failing, input bit run_shifted);
    failing    = run_failing;
    shifted    = run_shifted;
    busy_seen  = 1'b0;
    done_seen  = 1'b0;
    start_time = 1.0e18;
    end_time   = 1.0e18;
    reset_time = 1.0e18;
    active     = 1'b1;
    run_clocks(LAST_CYCLE, offset);
    active     = 1'b0;
    if (!busy_seen || !done_seen) begin
      errors++;
      $display("phase %0d: %s never read %s", phase, run_name(), busy_seen ? "done with busy low" : "busy");
    end
  endtask

  initial begin
    if (!$value$plusargs("phases=%d", phases)) phases = 1000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("skew=%d", skew_ps)) skew_ps = 300;
    if (!$value$plusargs("window=%d", window_ps)) window_ps = 20;
    $display("status-skew: %0d phases, wire delay 0 to %0d ps, window %0d ps, seed %0d",
             phases, skew_ps, window_ps, seed);

    // core and APB reset
    #1;
    phase = 1;
    #1000;
    run_clocks(64, 0.0);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    run_clocks(32, 0.0);

    // phase sweep
    for (int index = 0; index < phases; index++) begin
      phase     = index + 1;
      offset    = index * PCLK_PERIOD / phases;
      phase_bad = 0;
      #1000;
      run_segment(1'b1, 1'b0);
      run_segment(1'b1, 1'b1);
      run_segment(1'b0, 1'b0);
      run_segment(1'b0, 1'b1);
      if (phase_bad > 0) begin
        bad_phases++;
        $display("phase %0d (pclk +%0.0f ps): %0d bad reads, first in the %s", phase, offset, phase_bad,
                 phase_first);
      end
    end

    if (judged == 0) begin
      errors++;
      $display("status-skew: no read was judged (%0d reads)", reads);
    end
    $display("status-skew: %0d phases, %0d bad reads", phases, bad_reads);
    if (bad_reads > 0 || errors > 0) begin
      $fatal(1, "status-skew: %0d of %0d phases bad, %0d runs not judged", bad_phases, phases, errors);
    end
    $finish;
  end

endmodule
