// Memory BIST on the final netlists of the top and the eight partitions.
// One run resets both domains, starts BIST from APB (+start=apb) or from the
// mbist_en pin (+start=pin), and expects a clean result: done set, every fail
// bit clear in BIST_RESULT and on the partitions' pins, and the fail pin low.
// A planted fault must therefore fail the result check alone.
`timescale 1ps/100fs

module bist_tb;

  localparam int RESET_CYCLES   = 32;
  localparam int PRESET_CYCLES  = 8;
  localparam int LINK_UP_LIMIT  = 50;
  localparam int HOLD_LIMIT     = 100;
  localparam int DONE_LIMIT     = 4000;
  localparam int APB_WAIT_LIMIT = 32;
  localparam int MACROS         = 32;
  localparam int LINKS          = 12;

  // Per row, March C- writes zeros 3 times and ones twice and reads 5 times,
  // and the checkerboard writes each phase once and reads it once.
  localparam int READS_PER_MACRO  = 7 * 64;
  localparam int WRITES_PER_MACRO = 7 * 64;
  localparam int ZERO_WRITES      = 3 * 64;
  localparam int ONE_WRITES       = 2 * 64;
  localparam int CHECKER_WRITES   = 64;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_BIST_CTRL   = 12'h008;
  localparam logic [11:0] REG_BIST_STATUS = 12'h00C;
  localparam logic [11:0] REG_BIST_RESULT = 12'h010;
  localparam logic [31:0] ID_VALUE        = 32'h5046_4D01;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        mbist_en = 1'b0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         mbist_done;
  wire         mbist_fail;
  wire  [19:0] scan_out;
  wire  [LINKS-1:0] tx_ready;
  wire  [31:0] node_fail;

  longint      cycle = 0;
  int          failures = 0;
  int          apb_errors = 0;

  // clocks: clk at 1.0667 ns, pclk at 10 ns with an unrelated phase
  always begin
    #533.4 clk = 1'b1;
    #533.3 clk = 1'b0;
  end

  initial begin
    #3700;
    forever #5000 pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Link inputs are tied off in mesh_links.svh, which the driver writes
  // from the netlist's port list.
  mesh dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (paddr),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_pwdata  (pwdata),
    .apb_pstrb   (pstrb),
    .apb_pprot   (3'b000),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out),
    .mbist_en    (mbist_en),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
`include "mesh_links.svh"
  );

  // fail pins of the partitions
  assign node_fail[3:0]   = dut.u_xp0.mbist_fail;
  assign node_fail[7:4]   = dut.u_xp1.mbist_fail;
  assign node_fail[11:8]  = dut.u_xp2.mbist_fail;
  assign node_fail[15:12] = dut.u_xp3.mbist_fail;
  assign node_fail[19:16] = dut.u_xp4.mbist_fail;
  assign node_fail[23:20] = dut.u_xp5.mbist_fail;
  assign node_fail[27:24] = dut.u_xp6.mbist_fail;
  assign node_fail[31:28] = dut.u_xp7.mbist_fail;

  function automatic void check(string name, bit passed, string detail = "");
    $display("BIST CHECK %-16s %s  %s", name, passed ? "PASS" : "FAIL", detail);
    if (!passed) begin
      failures++;
    end
  endfunction

  // APB
  // Signals change at the falling edge of pclk. A transfer completes at the
  // rising edge in the access phase while pready is high, and the response
  // registers hold until the next setup phase.
  task automatic apb_transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int waited = 0;
    @(negedge pclk);
    paddr   = address;
    pwrite  = write;
    pwdata  = data;
    pstrb   = write ? 4'hF : 4'h0;
    psel    = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1 && waited < APB_WAIT_LIMIT) begin
      waited++;
      @(negedge pclk);
    end
    @(negedge pclk);
    read_data = prdata;
    error     = pslverr !== 1'b0 || waited == APB_WAIT_LIMIT;
    apb_errors += int'(error);
    psel      = 1'b0;
    penable   = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb_transfer(address, 1'b0, 32'd0, data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    apb_transfer(address, 1'b1, data, unused, error);
  endtask

  // monitors
  bit running = 1'b0;
  bit held = 1'b0;
  bit hold_broken = 1'b0;
  bit fail_early = 1'b0;

  always @(negedge clk) begin
    if (held && tx_ready !== '0) begin
      hold_broken = 1'b1;
    end
    if (running && mbist_done !== 1'b1 && mbist_fail !== 1'b0) begin
      fail_early = 1'b1;
    end
  end

  // macro access log
  function automatic int macro_bit(string path);
    int node = -1;
    int macro = -1;
    string ports = "weva";
    for (int start = 0; start + 7 < path.len(); start++) begin
      if (path.substr(start, start + 3) == "u_xp") begin
        node = int'(path[start + 4]) - 48;
      end
      if (path.substr(start, start + 6) == "u_port_") begin
        for (int k = 0; k < 4; k++) begin
          if (path[start + 7] == ports[k]) begin
            macro = k;
          end
        end
      end
    end
    return (node >= 0 && node < 8 && macro >= 0) ? 4 * node + macro : -1;
  endfunction

  function automatic int macros_tested(output string problem);
    logic [31:0] seen = '0;
    int tested = 0;
    problem = "";
    foreach (bist_sim_pkg::reads[path]) begin
      int index = macro_bit(path);
      bit full = bist_sim_pkg::reads[path] == READS_PER_MACRO && bist_sim_pkg::writes[path] == WRITES_PER_MACRO
                 && bist_sim_pkg::rows_read[path] == '1 && bist_sim_pkg::rows_written[path] == '1
                 && bist_sim_pkg::solid_zero[path] == ZERO_WRITES && bist_sim_pkg::solid_one[path] == ONE_WRITES
                 && bist_sim_pkg::checkerboard[path] == CHECKER_WRITES
                 && bist_sim_pkg::inverse_checkerboard[path] == CHECKER_WRITES;
      if (index < 0 || seen[index]) begin
        problem = {problem, $sformatf("; unexpected macro %s", path)};
      end else begin
        seen[index] = 1'b1;
        if (full) begin
          tested++;
        end else begin
          problem = {problem, $sformatf("; %s: %0d reads, %0d writes", path, bist_sim_pkg::reads[path],
                                        bist_sim_pkg::writes[path])};
          problem = {problem, $sformatf(" (%0d zeros, %0d ones, %0d and %0d checkerboard),",
                                        bist_sim_pkg::solid_zero[path], bist_sim_pkg::solid_one[path],
                                        bist_sim_pkg::checkerboard[path], bist_sim_pkg::inverse_checkerboard[path])};
          problem = {problem, $sformatf(" rows read %h, written %h", bist_sim_pkg::rows_read[path],
                                        bist_sim_pkg::rows_written[path])};
        end
      end
    end
    if (seen != '1) begin
      problem = {problem, $sformatf("; macros never accessed: result bits %h", ~seen)};
    end
    return tested;
  endfunction

  // sequence
  initial begin
    string       start_method;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] pins;
    bit          error;
    longint      start;
    longint      limit;
    longint      done_cycles;
    int          tested;
    string       problem;

    if (!$value$plusargs("start=%s", start_method)) begin
      start_method = "apb";
    end
    if (start_method != "apb" && start_method != "pin") begin
      $display("BIST FAIL: unknown start method %s", start_method);
      $finish;
    end

    // reset both domains, presetn first
    repeat (PRESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    limit = cycle + LINK_UP_LIMIT;
    while (tx_ready !== '1 && cycle < limit) @(negedge clk);
    check("links_up", tx_ready === '1, $sformatf("tx_ready %b, %0d cycles after rst_n", tx_ready,
                                                 cycle + LINK_UP_LIMIT - limit));

    apb_read(REG_ID, data, error);
    check("apb_id", data === ID_VALUE && !error, $sformatf("ID 0x%08h pslverr %0d", data, error));
    apb_read(REG_BIST_STATUS, data, error);
    check("status_idle", data === 32'd0 && !error, $sformatf("BIST_STATUS 0x%08h", data));

    // start
    bist_sim_pkg::counting = 1'b1;
    running = 1'b1;
    if (start_method == "apb") begin
      apb_write(REG_BIST_CTRL, 32'h1, error);
      start = cycle;
      check("apb_start", !error, $sformatf("pslverr %0d", error));
    end else begin
      @(negedge clk);
      mbist_en = 1'b1;
      start = cycle;
    end

    limit = start + HOLD_LIMIT;
    while (tx_ready !== '0 && cycle < limit) @(negedge clk);
    held = tx_ready === '0;
    check("hold", held, $sformatf("tx_ready %b, %0d cycles after the start", tx_ready, cycle - start));

    limit = start + DONE_LIMIT;
    while (mbist_done !== 1'b1 && cycle < limit) @(negedge clk);
    done_cycles = cycle - start;
    check("done", mbist_done === 1'b1, $sformatf("%0d cycles after the start", done_cycles));
    bist_sim_pkg::counting = 1'b0;

    // results settle before done, and reach APB through 2-flop synchronisers
    repeat (4) @(negedge clk);
    repeat (6) @(negedge pclk);
    apb_read(REG_BIST_STATUS, status, error);
    apb_read(REG_BIST_RESULT, result, error);
    pins = node_fail;
    check("fail_before_done", !fail_early, "mbist_fail pin while done is low");
    check("hold_kept", !hold_broken, "tx_ready from the hold to the end");
    tested = macros_tested(problem);
    check("accesses", tested == MACROS && problem == "",
          $sformatf("%0d of %0d macros with %0d reads and %0d writes over all rows%s", tested, MACROS,
                    READS_PER_MACRO, WRITES_PER_MACRO, problem));
    check("apb", apb_errors == 0, $sformatf("%0d transfers with pslverr or without pready", apb_errors));
    check("result_path", result === pins, $sformatf("BIST_RESULT 0x%08h against partition pins 0x%08h", result, pins));
    check("result", result === 32'd0 && pins === 32'd0 && mbist_fail === 1'b0 && status === 32'hA,
          $sformatf("BIST_RESULT 0x%08h, partition pins 0x%08h, mbist_fail %b, BIST_STATUS 0x%08h", result, pins,
                    mbist_fail, status));

    $display("BIST MEASURE start=%s macros=%0d result=0x%08h pins=0x%08h fail_pin=%b status=0x%08h done=%b cycles=%0d",
             start_method, tested, result, pins, mbist_fail, status, mbist_done, done_cycles);
    if (failures == 0) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL: %0d checks", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20us;
    $display("BIST FAIL: watchdog at %0t", $time);
    $finish;
  end

endmodule
