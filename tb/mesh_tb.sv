// Self-checking top-level testbench of the mesh

`define MESH_LINK_PINS(prefix, index) \
  .prefix``_rx_req_valid  (rx_req_valid[index]), \
  .prefix``_rx_req_vc     (rx_req_vc[index]), \
  .prefix``_rx_req_flit   (rx_req_flit[index]), \
  .prefix``_rx_req_credit (rx_req_credit[index]), \
  .prefix``_tx_req_valid  (tx_req_valid[index]), \
  .prefix``_tx_req_vc     (tx_req_vc[index]), \
  .prefix``_tx_req_flit   (tx_req_flit[index]), \
  .prefix``_tx_req_credit (tx_req_credit[index]), \
  .prefix``_rx_snp_valid  (rx_snp_valid[index]), \
  .prefix``_rx_snp_vc     (rx_snp_vc[index]), \
  .prefix``_rx_snp_flit   (rx_snp_flit[index]), \
  .prefix``_rx_snp_credit (rx_snp_credit[index]), \
  .prefix``_tx_snp_valid  (tx_snp_valid[index]), \
  .prefix``_tx_snp_vc     (tx_snp_vc[index]), \
  .prefix``_tx_snp_flit   (tx_snp_flit[index]), \
  .prefix``_tx_snp_credit (tx_snp_credit[index]), \
  .prefix``_rx_rsp_valid  (rx_rsp_valid[index]), \
  .prefix``_rx_rsp_vc     (rx_rsp_vc[index]), \
  .prefix``_rx_rsp_flit   (rx_rsp_flit[index]), \
  .prefix``_rx_rsp_credit (rx_rsp_credit[index]), \
  .prefix``_tx_rsp_valid  (tx_rsp_valid[index]), \
  .prefix``_tx_rsp_vc     (tx_rsp_vc[index]), \
  .prefix``_tx_rsp_flit   (tx_rsp_flit[index]), \
  .prefix``_tx_rsp_credit (tx_rsp_credit[index]), \
  .prefix``_rx_dat_valid  (rx_dat_valid[index]), \
  .prefix``_rx_dat_vc     (rx_dat_vc[index]), \
  .prefix``_rx_dat_flit   (rx_dat_flit[index]), \
  .prefix``_rx_dat_credit (rx_dat_credit[index]), \
  .prefix``_tx_dat_valid  (tx_dat_valid[index]), \
  .prefix``_tx_dat_vc     (tx_dat_vc[index]), \
  .prefix``_tx_dat_flit   (tx_dat_flit[index]), \
  .prefix``_tx_dat_credit (tx_dat_credit[index]), \
  .prefix``_tx_ready      (tx_ready[index]), \
  .prefix``_rx_ready      (rx_ready[index]),

// Loops of the test sequence carry unroll_disable. Verilator would otherwise
// unroll them into every place where a task is inlined, and the C++ build of
// the bench would take about an hour.
module mesh_tb;
  import mesh_ref_pkg::*;
  import mesh_tb_pkg::*;
  import mesh_scoreboard_pkg::*;

  // clocks and resets
  real period_ns = 1.0667;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  // pclk starts at an odd offset so that its edges wander against clk
  initial begin
    #3.217;
    forever #5.0 pclk = !pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // link pins, mesh view
  logic         rx_req_valid [NUM_PORTS];
  logic         rx_req_vc [NUM_PORTS];
  logic [51:0]  rx_req_flit [NUM_PORTS];
  logic [1:0]   rx_req_credit [NUM_PORTS];
  logic         tx_req_valid [NUM_PORTS];
  logic         tx_req_vc [NUM_PORTS];
  logic [51:0]  tx_req_flit [NUM_PORTS];
  logic [1:0]   tx_req_credit [NUM_PORTS];
  logic         rx_snp_valid [NUM_PORTS];
  logic         rx_snp_vc [NUM_PORTS];
  logic [39:0]  rx_snp_flit [NUM_PORTS];
  logic [1:0]   rx_snp_credit [NUM_PORTS];
  logic         tx_snp_valid [NUM_PORTS];
  logic         tx_snp_vc [NUM_PORTS];
  logic [39:0]  tx_snp_flit [NUM_PORTS];
  logic [1:0]   tx_snp_credit [NUM_PORTS];
  logic         rx_rsp_valid [NUM_PORTS];
  logic         rx_rsp_vc [NUM_PORTS];
  logic [27:0]  rx_rsp_flit [NUM_PORTS];
  logic [1:0]   rx_rsp_credit [NUM_PORTS];
  logic         tx_rsp_valid [NUM_PORTS];
  logic         tx_rsp_vc [NUM_PORTS];
  logic [27:0]  tx_rsp_flit [NUM_PORTS];
  logic [1:0]   tx_rsp_credit [NUM_PORTS];
  logic         rx_dat_valid [NUM_PORTS];
  logic         rx_dat_vc [NUM_PORTS];
  logic [147:0] rx_dat_flit [NUM_PORTS];
  logic [1:0]   rx_dat_credit [NUM_PORTS];
  logic         tx_dat_valid [NUM_PORTS];
  logic         tx_dat_vc [NUM_PORTS];
  logic [147:0] tx_dat_flit [NUM_PORTS];
  logic [1:0]   tx_dat_credit [NUM_PORTS];
  logic         tx_ready [NUM_PORTS];
  logic         rx_ready [NUM_PORTS];

  // APB and test pins
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  mesh dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    `MESH_LINK_PINS(agent0, 0)
    `MESH_LINK_PINS(agent1, 1)
    `MESH_LINK_PINS(agent2, 2)
    `MESH_LINK_PINS(agent3, 3)
    `MESH_LINK_PINS(agent4, 4)
    `MESH_LINK_PINS(agent5, 5)
    `MESH_LINK_PINS(agent6, 6)
    `MESH_LINK_PINS(agent7, 7)
    `MESH_LINK_PINS(mem0, 8)
    `MESH_LINK_PINS(mem1, 9)
    `MESH_LINK_PINS(mem2, 10)
    `MESH_LINK_PINS(mem3, 11)
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_en    (mbist_en),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // partners and checkers
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_link
    mesh_link_model #(
      .PORT (port)
    ) u_partner (
      .clk           (clk),
      .rx_req_valid  (rx_req_valid[port]),
      .rx_req_vc     (rx_req_vc[port]),
      .rx_req_flit   (rx_req_flit[port]),
      .rx_req_credit (rx_req_credit[port]),
      .rx_snp_valid  (rx_snp_valid[port]),
      .rx_snp_vc     (rx_snp_vc[port]),
      .rx_snp_flit   (rx_snp_flit[port]),
      .rx_snp_credit (rx_snp_credit[port]),
      .rx_rsp_valid  (rx_rsp_valid[port]),
      .rx_rsp_vc     (rx_rsp_vc[port]),
      .rx_rsp_flit   (rx_rsp_flit[port]),
      .rx_rsp_credit (rx_rsp_credit[port]),
      .rx_dat_valid  (rx_dat_valid[port]),
      .rx_dat_vc     (rx_dat_vc[port]),
      .rx_dat_flit   (rx_dat_flit[port]),
      .rx_dat_credit (rx_dat_credit[port]),
      .rx_ready      (rx_ready[port]),
      .tx_req_valid  (tx_req_valid[port]),
      .tx_req_vc     (tx_req_vc[port]),
      .tx_req_flit   (tx_req_flit[port]),
      .tx_req_credit (tx_req_credit[port]),
      .tx_snp_valid  (tx_snp_valid[port]),
      .tx_snp_vc     (tx_snp_vc[port]),
      .tx_snp_flit   (tx_snp_flit[port]),
      .tx_snp_credit (tx_snp_credit[port]),
      .tx_rsp_valid  (tx_rsp_valid[port]),
      .tx_rsp_vc     (tx_rsp_vc[port]),
      .tx_rsp_flit   (tx_rsp_flit[port]),
      .tx_rsp_credit (tx_rsp_credit[port]),
      .tx_dat_valid  (tx_dat_valid[port]),
      .tx_dat_vc     (tx_dat_vc[port]),
      .tx_dat_flit   (tx_dat_flit[port]),
      .tx_dat_credit (tx_dat_credit[port]),
      .tx_ready      (tx_ready[port])
    );

    mesh_link_checker #(
      .PORT (port)
    ) u_checker (
      .clk           (clk),
      .rx_req_valid  (rx_req_valid[port]),
      .rx_req_vc     (rx_req_vc[port]),
      .rx_req_flit   (rx_req_flit[port]),
      .rx_req_credit (rx_req_credit[port]),
      .rx_snp_valid  (rx_snp_valid[port]),
      .rx_snp_vc     (rx_snp_vc[port]),
      .rx_snp_flit   (rx_snp_flit[port]),
      .rx_snp_credit (rx_snp_credit[port]),
      .rx_rsp_valid  (rx_rsp_valid[port]),
      .rx_rsp_vc     (rx_rsp_vc[port]),
      .rx_rsp_flit   (rx_rsp_flit[port]),
      .rx_rsp_credit (rx_rsp_credit[port]),
      .rx_dat_valid  (rx_dat_valid[port]),
      .rx_dat_vc     (rx_dat_vc[port]),
      .rx_dat_flit   (rx_dat_flit[port]),
      .rx_dat_credit (rx_dat_credit[port]),
      .rx_ready      (rx_ready[port]),
      .tx_req_valid  (tx_req_valid[port]),
      .tx_req_vc     (tx_req_vc[port]),
      .tx_req_flit   (tx_req_flit[port]),
      .tx_req_credit (tx_req_credit[port]),
      .tx_snp_valid  (tx_snp_valid[port]),
      .tx_snp_vc     (tx_snp_vc[port]),
      .tx_snp_flit   (tx_snp_flit[port]),
      .tx_snp_credit (tx_snp_credit[port]),
      .tx_rsp_valid  (tx_rsp_valid[port]),
      .tx_rsp_vc     (tx_rsp_vc[port]),
      .tx_rsp_flit   (tx_rsp_flit[port]),
      .tx_rsp_credit (tx_rsp_credit[port]),
      .tx_dat_valid  (tx_dat_valid[port]),
      .tx_dat_vc     (tx_dat_vc[port]),
      .tx_dat_flit   (tx_dat_flit[port]),
      .tx_dat_credit (tx_dat_credit[port]),
      .tx_ready      (tx_ready[port])
    );
  end

  mesh_apb_master u_apb (
    .pclk    (pclk),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // falling edges of agent 0's tx_ready mark BIST starts
  int hold_falls = 0;
  longint last_hold_fall = -1;
  logic hold_previous = 1'b0;

  always @(posedge clk) begin
    hold_previous <= tx_ready[0];
    if (checks_on && rst_n && hold_previous && !tx_ready[0]) begin
      hold_falls <= hold_falls + 1;
      last_hold_fall <= cycle;
    end
  end

  // VC1 requests of one source at one agent output. The source's head at the
  // agent's node counts from the cycle in which it can first be granted there
  // (two cycles per crosspoint before it, one into the input register) and
  // once the request before it has gone. Cycles in which it waits while the
  // agent output holds a VC1 request credit are counted.
  bit head_watch = 1'b0;
  int head_source;
  int head_agent;
  longint head_sent [$];
  longint head_since;
  int head_wait;
  int head_wait_worst;
  longint vc1_from_source;
  longint vc1_total;

  function automatic void watch_head_start(int source, int agent);
    head_source = source;
    head_agent = agent;
    head_sent.delete();
    head_since = 0;
    head_wait = 0;
    head_wait_worst = 0;
    vc1_from_source = 0;
    vc1_total = 0;
    head_watch = 1'b1;
  endfunction

  // At a falling edge the agent pins show a grant of the cycle before, and
  // the checker's count is the credit level of that cycle.
  function automatic void watch_head_step();
    longint granted_cycle = cycle - 1;
    int first_cycle = 2 * crosspoints_on_path(head_source, head_agent) - 1;
    bit vc1_grant = tx_req_valid[head_agent] && tx_req_vc[head_agent];
    logic [53:0] key = narrow_key(CLASS_REQ, tx_req_flit[head_agent]);
    bit from_source = 1'b0;
    bit at_head = 1'b0;
    if (vc1_grant && narrow_expected.exists(key)) begin
      from_source = narrow_expected[key].source == head_source;
    end
    if (head_sent.size() != 0) begin
      at_head = head_sent[0] + first_cycle <= granted_cycle && head_since <= granted_cycle;
    end
    if (vc1_grant) begin
      vc1_total++;
    end
    if (from_source) begin
      vc1_from_source++;
      if (head_sent.size() != 0) begin
        void'(head_sent.pop_front());
      end
      head_since = granted_cycle + 1;
      head_wait = 0;
    end else if (at_head && mesh_credits_seen[head_agent][CLASS_REQ][1] > 0) begin
      head_wait++;
      if (head_wait > head_wait_worst) begin
        head_wait_worst = head_wait;
      end
    end
    if (rx_req_valid[head_source] && rx_req_vc[head_source]) begin
      head_sent.push_back(cycle);
    end
  endfunction

  always @(negedge clk) begin
    if (head_watch) begin
      watch_head_step();
    end
  end

  // run control
  localparam int WATCHDOG_CYCLES = 60000;

  string test_name;
  bit finished;

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    bench_error($sformatf("watchdog: %s still running after %0d cycles", test_name, WATCHDOG_CYCLES));
    finish_run();
  end

  // common steps
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge pclk);
  endtask

  function automatic bit all_links_ready();
    /*verilator unroll_disable*/
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (!tx_ready[port]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit no_link_ready();
    /*verilator unroll_disable*/
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (tx_ready[port]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_links_ready(int limit, string what);
    int waited = 0;
    while (!all_links_ready() && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!all_links_ready()) begin
      bench_error($sformatf("%s: tx_ready not high on every link within %0d cycles", what, limit));
    end
  endtask

  function automatic void all_to_all(int percent, bit narrow = 1'b1, bit data = 1'b1);
    /*verilator unroll_disable*/
    for (int port = 0; port < NUM_PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int class_index = 0; class_index < NARROW_CLASSES; class_index++) begin
        traffic_pct[port][class_index] = narrow ? percent : 0;
      end
      traffic_pct[port][CLASS_DAT] = data ? percent : 0;
      destination_mask[port] = 16'h0FFF & ~(16'h1 << port);
    end
  endfunction

  function automatic void send_narrow(int port, int class_index, int destination, int vc = VC_ANY);
    push_narrow(port, class_index, new_narrow_flit(class_index, destination), vc);
  endfunction

  function automatic void send_line(int port, int destination, int vc = VC_ANY, bit err = 1'b0);
    push_line(port, new_line(destination, header_noise[port], err), vc);
  endfunction

  // Traffic stops, everything sent must arrive, and every partner must end with
  // exactly the credits that the mesh's buffers hold, which shows that none was
  // lost or doubled.
  task automatic quiesce_and_check(string what, int limit = 4000);
    int waited = 0;
    stop_traffic();
    while ((!partners_idle() || required_left() != 0) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!partners_idle()) begin
      /*verilator unroll_disable*/
      for (int port = 0; port < NUM_PORTS; port++) begin
        /*verilator unroll_disable*/
        for (int class_index = 0; class_index < NARROW_CLASSES; class_index++) begin
          if (narrow_count[port][class_index] != 0) begin
            bench_error($sformatf("%s: %s still holds %0d %s flits (credits VC0 %0d VC1 %0d)", what,
                                  port_name(port), narrow_count[port][class_index],
                                  class_name(class_index), partner_credits[port][class_index][0],
                                  partner_credits[port][class_index][1]));
          end
        end
        if (line_count[port] != 0) begin
          bench_error($sformatf("%s: %s still holds %0d lines (credits VC0 %0d VC1 %0d)", what, port_name(port),
                                line_count[port], partner_credits[port][CLASS_DAT][0],
                                partner_credits[port][CLASS_DAT][1]));
        end
      end
    end
    if (required_left() != 0) begin
      bench_error($sformatf("%s: %0d flits or lines not delivered", what, required_left()));
      report_missing();
    end
    cycles(60);
    check_credits(what);
  endtask

  task automatic check_credits(string what);
    /*verilator unroll_disable*/
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (partner_reset[port] || hold_credits[port]) begin
        continue;
      end
      /*verilator unroll_disable*/
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        bit data = class_index == CLASS_DAT;
        int mesh_side = data ? MESH_LINE_CREDITS : MESH_NARROW_CREDITS;
        /*verilator unroll_disable*/
        for (int vc = 0; vc < 2; vc++) begin
          int partner_side = partner_grant(port, class_index, vc);
          if (partner_credits_seen[port][class_index][vc] != mesh_side) begin
            bench_error($sformatf("%s: %s holds %0d %s credits on VC%0d from the mesh, expected %0d", what,
                                  port_name(port), partner_credits_seen[port][class_index][vc],
                                  class_name(class_index), vc, mesh_side));
          end
          if (mesh_credits_seen[port][class_index][vc] != partner_side) begin
            bench_error($sformatf("%s: mesh holds %0d %s credits on VC%0d from %s, expected %0d", what,
                                  mesh_credits_seen[port][class_index][vc], class_name(class_index), vc,
                                  port_name(port), partner_side));
          end
        end
      end
    end
  endtask

  // Flags pass two synchronisers and a handshake, so reads wait a few pclk cycles.
  task automatic expect_error_flags(logic [31:0] expected, string what, logic [31:0] mask = 32'h00FF_FFFF);
    pclk_cycles(8);
    u_apb.read_expect(REG_ERROR, expected, what, mask);
  endtask

  task automatic clear_error_flags();
    u_apb.write(REG_ERROR_CLEAR, 32'h1);
    pclk_cycles(10);
  endtask

  task automatic core_reset(int length, bit check_links = 1'b1);
    core_reset_window = 1'b1;
    rst_n = 1'b0;
    cycles(length);
    if (check_links && !no_link_ready()) begin
      bench_error("core reset: tx_ready still high on some link");
    end
    mark_all_optional();
    rst_n = 1'b1;
    wait_links_ready(20, "core reset");
    cycles(8);
    core_reset_window = 1'b0;
  endtask

  // core reset of an idle mesh, timed from the release to every link ready
  task automatic timed_core_reset(output int waited);
    core_reset_window = 1'b1;
    rst_n = 1'b0;
    cycles(CORE_RESET_MIN_CYCLES);
    if (!no_link_ready()) begin
      bench_error("timed core reset: tx_ready still high on some link");
    end
    rst_n = 1'b1;
    waited = 0;
    while (!all_links_ready() && waited < 20) begin
      cycles(1);
      waited++;
    end
    cycles(8);
    core_reset_window = 1'b0;
  endtask

  // presetn falls and rises on pclk edges, and pready must stay low in between
  task automatic apb_reset(int length, bit access_first);
    @(posedge pclk);
    presetn <= 1'b0;
    /*verilator unroll_disable*/
    for (int index = 1; index <= length; index++) begin
      @(posedge pclk);
      if (index >= 2 && apb_pready) begin
        bench_error("apb_pready high while presetn is low");
      end
    end
    presetn <= 1'b1;
    if (access_first) begin
      u_apb.read_expect(REG_ID, ID_VALUE, "ID in the first cycle after APB reset", 32'hFFFF_FFFF, 1'b1);
    end
  endtask

  task automatic power_on();
    /*verilator unroll_disable*/
    for (int port = 0; port < NUM_PORTS; port++) begin
      partner_reset[port] = 1'b1;
    end
    rst_n = 1'b0;
    presetn = 1'b0;
    pclk_cycles(8);
    checks_on = 1'b1;
    @(posedge pclk);
    presetn <= 1'b1;
    cycles(2);
    rst_n = 1'b1;
    cycles(4);
    /*verilator unroll_disable*/
    for (int port = 0; port < NUM_PORTS; port++) begin
      partner_reset[port] = 1'b0;
    end
    wait_links_ready(20, "power on");
    cycles(10);
  endtask

  function automatic void print_delivery();
    longint narrow = 0;
    longint data_beats = 0;
    /*verilator unroll_disable*/
    for (int port = 0; port < NUM_PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int class_index = 0; class_index < NARROW_CLASSES; class_index++) begin
        narrow += delivered[port][class_index];
      end
      data_beats += delivered[port][CLASS_DAT];
    end
    $display("delivered %0d narrow flits and %0d lines, %0d dropped at entry, %0d lines discarded", narrow,
             data_beats / BEATS_PER_LINE, dropped_at_entry, discarded_lines);
    $display("%0d flits and lines in flight to a partner discarded by its reset", discarded_in_reset);
    $display("%0d credits of dropped flits and lines checked", drop_credits_checked);
  endfunction

  // Traffic through each crosspoint in the window. The busiest one is taken on
  // the dimension-ordered count of flits and beats.
  function automatic void print_paths();
    int busiest = 0;
    /*verilator unroll_disable*/
    for (int node = 0; node < NUM_NODES; node++) begin
      longint total = path_narrow[node][PATH_ORDERED] + path_beats[node][PATH_ORDERED];
      $display("xp%0d narrow flits %0d (certain %0d, possible %0d), line beats %0d (certain %0d, possible %0d)",
               node, path_narrow[node][PATH_ORDERED], path_narrow[node][PATH_CERTAIN],
               path_narrow[node][PATH_POSSIBLE], path_beats[node][PATH_ORDERED], path_beats[node][PATH_CERTAIN],
               path_beats[node][PATH_POSSIBLE]);
      $display("FIGURE workload_xp%0d_narrow %0d", node, path_narrow[node][PATH_ORDERED]);
      $display("FIGURE workload_xp%0d_beats %0d", node, path_beats[node][PATH_ORDERED]);
      if (total > path_narrow[busiest][PATH_ORDERED] + path_beats[busiest][PATH_ORDERED]) begin
        busiest = node;
      end
    end
    $display("FIGURE workload_busiest_xp %0d", busiest);
  endfunction

  // peak workload: 64-byte writes from every agent, memory links full both ways
  task automatic test_workload();
    localparam int WINDOW = 6000;
    longint narrow_start = 0;
    longint beats_start = 0;
    longint narrow_count = 0;
    longint beat_count = 0;

    grant_narrow[3] = 4;
    grant_lines[3] = 6;
    grant_narrow[10] = 6;
    grant_lines[10] = 12;
    power_on();

    /*verilator unroll_disable*/
    for (int port = 0; port < NUM_AGENTS; port++) begin
      traffic_pct[port][CLASS_REQ] = 100;
      traffic_pct[port][CLASS_DAT] = 100;
      destination_mask[port] = 16'h0FFF & ~(16'h1 << port);
    end
    /*verilator unroll_disable*/
    for (int port = NUM_AGENTS; port < NUM_PORTS; port++) begin
      traffic_pct[port][CLASS_RSP] = 100;
      traffic_pct[port][CLASS_DAT] = 100;
      destination_mask[port] = 16'h00FF;
    end

    cycles(200);
    /*verilator unroll_disable*/
    for (int port = 0; port < NUM_PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int class_index = 0; class_index < NARROW_CLASSES; class_index++) begin
        narrow_start += transfers_seen[port][class_index];
      end
      beats_start += transfers_seen[port][CLASS_DAT];
    end
    $display("FIGURE workload_start_ns %0.3f", $realtime);
    path_window = 1'b1;
    cycles(WINDOW);
    path_window = 1'b0;
    $display("FIGURE workload_end_ns %0.3f", $realtime);
    /*verilator unroll_disable*/
    for (int port = 0; port < NUM_PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int class_index = 0; class_index < NARROW_CLASSES; class_index++) begin
        narrow_count += transfers_seen[port][class_index];
      end
      beat_count += transfers_seen[port][CLASS_DAT];
    end
    narrow_count -= narrow_start;
    beat_count -= beats_start;
    $display("FIGURE workload_window_cycles %0d", WINDOW);
    $display("FIGURE workload_narrow_per_cycle %0.3f", real'(narrow_count) / WINDOW);
    $display("FIGURE workload_beats_per_cycle %0.3f", real'(beat_count) / WINDOW);
    print_paths();

    quiesce_and_check("workload", 6000);
    expect_error_flags(32'h0, "ERROR after the workload");
  endtask

  // uncontended streams to agent 7, all four classes at once
  task automatic measure_stream(int source, ref real lowest);
    localparam int WARMUP = 300;
    localparam int WINDOW = 1000;
    longint start [NUM_CLASSES];

    /*verilator unroll_disable*/
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      traffic_pct[source][class_index] = 100;
    end
    destination_mask[source] = 16'h1 << 7;
    cycles(WARMUP);
    /*verilator unroll_disable*/
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      start[class_index] = transfers_seen[7][class_index];
    end
    cycles(WINDOW);
    /*verilator unroll_disable*/
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      real rate = 100.0 * real'(transfers_seen[7][class_index] - start[class_index]) / WINDOW;
      $display("stream %s to agent7 %s: %0.1f%%", port_name(source), class_name(class_index), rate);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    quiesce_and_check($sformatf("stream from %s", port_name(source)));
  endtask

  // One VC at a time. Four credits carry a flit every cycle on each VC, so a
  // stream on VC0 or VC1 alone must reach full rate too. Agent 7 first drains
  // slowly for a while, so that every input on the way fills and empties at
  // random; a receiver that lost credits of one VC then shows in the rate.
  task automatic measure_vc_streams(int source, ref real lowest);
    localparam int CHOKE = 300;
    localparam int WARMUP = 100;
    localparam int WINDOW = 400;
    longint start [NUM_CLASSES];
    /*verilator unroll_disable*/
    for (int vc = 0; vc < 2; vc++) begin
      vc_choice[source] = vc;
      /*verilator unroll_disable*/
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        traffic_pct[source][class_index] = 100;
      end
      destination_mask[source] = 16'h1 << 7;
      drain_pct[7] = 25;
      cycles(CHOKE);
      stop_traffic();
      drain_pct[7] = 100;
      cycles(150);
      /*verilator unroll_disable*/
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        traffic_pct[source][class_index] = 100;
      end
      cycles(WARMUP);
      /*verilator unroll_disable*/
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        start[class_index] = transfers_seen[7][class_index];
      end
      cycles(WINDOW);
      /*verilator unroll_disable*/
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        real rate = 100.0 * real'(transfers_seen[7][class_index] - start[class_index]) / WINDOW;
        $display("stream %s to agent7 %s on VC%0d: %0.1f%%", port_name(source), class_name(class_index), vc, rate);
        if (rate < lowest) begin
          lowest = rate;
        end
      end
      stop_traffic();
      cycles(40);
    end
    vc_choice[source] = VC_ANY;
    quiesce_and_check($sformatf("VC streams from %s", port_name(source)));
  endtask

  // Every port whose route to one agent is fixed sends to it at full rate on
  // both VCs, so each input of the agent's node holds two busy VC heads. The
  // input's VC pointer must share the grants between them.
  task automatic hotspot(int destination);
    localparam int WARMUP = 100;
    localparam int WINDOW = 200;
    localparam int LEAST_PCT = 35;
    /*verilator unroll_disable*/
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (port != destination && entry_side(port, destination) >= 0) begin
        /*verilator unroll_disable*/
        for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
          traffic_pct[port][class_index] = 100;
        end
        destination_mask[port] = 16'h1 << destination;
      end
    end
    cycles(WARMUP);
    clear_order_statistics();
    hotspot_port = destination;
    hotspot_window = 1'b1;
    cycles(WINDOW);
    hotspot_window = 1'b0;
    /*verilator unroll_disable*/
    for (int side = SIDE_W; side <= SIDE_V; side++) begin
      /*verilator unroll_disable*/
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        longint vc0 = hotspot_count[side][class_index][0];
        longint vc1 = hotspot_count[side][class_index][1];
        longint least = (vc0 < vc1) ? vc0 : vc1;
        if (vc0 + vc1 >= 6 && least * 100 < LEAST_PCT * (vc0 + vc1)) begin
          bench_error($sformatf("%s at %s from side %0d: %0d on VC0 and %0d on VC1", class_name(class_index),
                                port_name(destination), side, vc0, vc1));
        end
      end
    end
    quiesce_and_check($sformatf("hotspot at %s", port_name(destination)));
  endtask

  // Memory controllers use a credit two cycles after it is on their pin, as
  // a crosspoint does, so the rates through the edge stage show its loop.
  task automatic test_stream();
    real lowest = 100.0;
    real lowest_vc = 100.0;
    /*verilator unroll_disable*/
    for (int port = NUM_AGENTS; port < NUM_PORTS; port++) begin
      credit_use_cycles[port] = 2;
    end
    power_on();
    /*verilator unroll_disable*/
    for (int destination = 0; destination < NUM_AGENTS; destination++) begin
      hotspot(destination);
    end
    measure_stream(0, lowest);
    measure_stream(8, lowest);
    $display("FIGURE stream_rate_pct %0.1f", lowest);
    if (lowest < 99.0) begin
      bench_error($sformatf("stream rate %0.1f%% is below 99%%", lowest));
    end
    measure_vc_streams(8, lowest_vc);
    measure_vc_streams(0, lowest_vc);
    $display("FIGURE stream_vc_rate_pct %0.1f", lowest_vc);
    if (lowest_vc < 99.0) begin
      bench_error($sformatf("stream rate on one VC %0.1f%% is below 99%%", lowest_vc));
    end
    expect_error_flags(32'h0, "ERROR after the streams");
  endtask

  // After a reset every input's VC pointer is at VC0. Each agent holds its
  // credits from power-on, its neighbours queue a VC0 and a VC1 flit or line
  // for it in every class, and when the credits come the VC0 one must go first.
  function automatic int neighbour(int node, int side);
    int x = node_x(node);
    int y = node_y(node);
    case (side)
      SIDE_W: return (x > 0) ? node - 1 : NUM_AGENTS + y;
      SIDE_E: return (x < 3) ? node + 1 : NUM_AGENTS + 2 + y;
      default: return node ^ 4;
    endcase
  endfunction

  task automatic first_grants_after_reset();
    /*verilator unroll_disable*/
    for (int port = 0; port < NUM_AGENTS; port++) begin
      hold_credits[port] = 1'b1;
    end
    power_on();
    /*verilator unroll_disable*/
    for (int destination = 0; destination < NUM_AGENTS; destination++) begin
      /*verilator unroll_disable*/
      for (int side = SIDE_W; side <= SIDE_V; side++) begin
        int source = neighbour(destination, side);
        /*verilator unroll_disable*/
        for (int class_index = 0; class_index < NARROW_CLASSES; class_index++) begin
          send_narrow(source, class_index, destination, 0);
          send_narrow(source, class_index, destination, 1);
        end
        send_line(source, destination, 0);
        send_line(source, destination, 1);
      end
    end
    cycles(200);
    first_order_check = 1'b1;
    /*verilator unroll_disable*/
    for (int port = 0; port < NUM_AGENTS; port++) begin
      hold_credits[port] = 1'b0;
    end
    quiesce_and_check("first grants after reset");
    first_order_check = 1'b0;
    /*verilator unroll_disable*/
    for (int destination = 0; destination < NUM_AGENTS; destination++) begin
      /*verilator unroll_disable*/
      for (int side = SIDE_W; side <= SIDE_V; side++) begin
        int source = neighbour(destination, side);
        /*verilator unroll_disable*/
        for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
          if (first_entry_vc[destination][class_index][source] != 0) begin
            bench_error($sformatf("first %s from %s to %s after reset entered on VC%0d, expected VC0",
                                  class_name(class_index), port_name(source), port_name(destination),
                                  first_entry_vc[destination][class_index][source]));
          end
        end
      end
    end
  endtask

  // Single flits and lines on VC0 between every pair of ports on an idle mesh.
  // Every VC0 output then has credit, so none may escape to VC1.
  task automatic test_latency();
    first_grants_after_reset();
    requests_across_last_line_credit();
    requests_behind_waiting_line();
    requests_behind_starting_line();
    requests_beside_passing_lines();
    latency_check = 1'b1;
    /*verilator unroll_disable*/
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      /*verilator unroll_disable*/
      for (int source = 0; source < NUM_PORTS; source++) begin
        /*verilator unroll_disable*/
        for (int destination = 0; destination < NUM_PORTS; destination++) begin
          int waited = 0;
          if (source == destination) begin
            continue;
          end
          if (class_index == CLASS_DAT) begin
            send_line(source, destination, 0);
          end else begin
            send_narrow(source, class_index, destination, 0);
          end
          cycles(2);
          while ((!partners_idle() || required_left() != 0) && waited < 100) begin
            cycles(1);
            waited++;
          end
          cycles(3);
        end
      end
    end
    latency_check = 1'b0;
    $display("FIGURE latency_narrow_per_xp %0.2f", worst_narrow_per_xp);
    $display("FIGURE latency_data_per_xp %0.2f", worst_data_per_xp);
    quiesce_and_check("latency");
    requests_beside_full_data();
  endtask

  // Agent 0 grants one line credit per VC and holds its credits once mem0's
  // lines to it have used both. No data head then waits for agent 0, so eight
  // requests from agent 1 must still pass at one a cycle, each within the
  // latency limit.
  task automatic requests_beside_full_data();
    longint seen_before;
    grant_lines[0] = 1;
    partner_reset[0] = 1'b1;
    cycles(30);
    partner_reset[0] = 1'b0;
    cycles(30);
    hold_credits[0] = 1'b1;
    send_line(8, 0, 0);
    send_line(8, 0, 1);
    cycles(60);
    seen_before = transfers_seen[0][CLASS_REQ];
    latency_check = 1'b1;
    /*verilator unroll_disable*/
    for (int count = 0; count < CREDIT_MAX_NARROW; count++) begin
      send_narrow(1, CLASS_REQ, 0, 0);
    end
    cycles(40);
    latency_check = 1'b0;
    if (transfers_seen[0][CLASS_REQ] != seen_before + CREDIT_MAX_NARROW) begin
      bench_error($sformatf("%0d of %0d requests reached agent0 while it held only its line credits",
                            transfers_seen[0][CLASS_REQ] - seen_before, CREDIT_MAX_NARROW));
    end
    hold_credits[0] = 1'b0;
    quiesce_and_check("requests beside full data credits");
  endtask

  // Agent 0 grants one line credit per VC, keeps its lines and sinks requests
  // at once, while agent 1 streams requests to it. mem0 sends it two lines on
  // VC0: the first takes the VC0 line credit and the second escapes to VC1 and
  // takes the last one. No other line waits for agent 0 then, so no data head
  // holds the requests back, and they must arrive in every cycle.
  task automatic requests_across_last_line_credit();
    localparam int WINDOW = 80;
    longint beats_before;
    int gaps = 0;
    grant_lines[0] = 1;
    partner_reset[0] = 1'b1;
    cycles(30);
    partner_reset[0] = 1'b0;
    cycles(30);
    hold_lines[0] = 1'b1;
    traffic_pct[1][CLASS_REQ] = 100;
    destination_mask[1] = 16'h1 << 0;
    cycles(40);

    beats_before = transfers_seen[0][CLASS_DAT];
    send_line(8, 0, 0);
    send_line(8, 0, 0);
    /*verilator unroll_disable*/
    for (int index = 0; index < WINDOW; index++) begin
      cycles(1);
      if (!tx_req_valid[0]) begin
        gaps++;
      end
    end
    if (transfers_seen[0][CLASS_DAT] != beats_before + 2 * BEATS_PER_LINE) begin
      bench_error($sformatf("%0d of 2 lines from mem0 reached agent0 on its two line credits",
                            (transfers_seen[0][CLASS_DAT] - beats_before) / BEATS_PER_LINE));
    end
    if (gaps != 0) begin
      bench_error($sformatf("agent0 got no request in %0d of %0d cycles while mem0's lines took its last line credit, expected a request in every cycle",
                            gaps, WINDOW));
    end

    stop_traffic();
    hold_lines[0] = 1'b0;
    quiesce_and_check("requests across the last line credit");
    destination_mask[1] = 16'h0FFF & ~16'h0002;
    grant_lines[0] = CREDIT_MAX_LINES;
    partner_reset[0] = 1'b1;
    cycles(30);
    partner_reset[0] = 1'b0;
    cycles(30);
  endtask

  // Agent 5 grants one line credit per VC, keeps its lines and sinks requests
  // at once, while agent 4 streams requests to it. Agent 6's three VC0 lines
  // queue at node 5 before agent 5's credits come. The first takes the VC0
  // line credit, the second escapes to VC1, and from the second one's grant g
  // the third waits without a credit. Requests granted from g+1 are on the
  // pins from g+2, a cycle before the second line's beat 0, and none may show
  // until the mesh can use the line credit that agent 5 returns.
  //
  // The exit of the waiting line is read from its header slot, one of 16 per
  // VC at node 5's e input. Each round moves that input's VC0 queue on by
  // three lines and nothing else passes it, so 16 rounds put the waiting line
  // in every slot once.
  task automatic requests_behind_waiting_line();
    localparam int ROUNDS = 16;
    grant_lines[5] = 1;
    /*verilator unroll_disable*/
    for (int round = 0; round < ROUNDS; round++) begin
      waiting_line_round(round);
    end
    quiesce_and_check("requests behind a waiting line");
    destination_mask[4] = 16'h0FFF & ~16'h0010;
    grant_lines[5] = CREDIT_MAX_LINES;
    partner_reset[5] = 1'b1;
    cycles(30);
    partner_reset[5] = 1'b0;
    cycles(30);
  endtask

  task automatic waiting_line_round(int round);
    localparam int HOLD = 40;
    localparam int LIMIT = 200;
    localparam int DRAIN_LIMIT = 400;
    int beats = 0;
    int line_vc [2];
    bit window = 1'b0;
    bit request_before = 1'b0;
    int requests_before = 0;
    int requests_held = 0;
    int held_cycles = 0;
    int credit_cycles = 0;
    int waited = 0;
    longint first_request = -1;
    longint second_beat = -1;
    longint requests_seen;
    longint beats_seen;

    partner_reset[5] = 1'b1;
    cycles(20);
    hold_credits[5] = 1'b1;
    hold_lines[5] = 1'b1;
    partner_reset[5] = 1'b0;
    cycles(10);
    requests_seen = transfers_seen[5][CLASS_REQ];
    beats_seen = transfers_seen[5][CLASS_DAT];
    traffic_pct[4][CLASS_REQ] = 100;
    destination_mask[4] = 16'h1 << 5;
    send_line(6, 5, 0);
    send_line(6, 5, 0);
    send_line(6, 5, 0);
    cycles(40);
    if (transfers_seen[5][CLASS_REQ] != requests_seen || transfers_seen[5][CLASS_DAT] != beats_seen) begin
      bench_error($sformatf("round %0d: agent5 got traffic before it granted any credit", round));
    end
    hold_credits[5] = 1'b0;

    /*verilator unroll_disable*/
    for (int index = 0; index < LIMIT && credit_cycles < 2; index++) begin
      cycles(1);
      if (tx_dat_valid[5]) begin
        if (beats % BEATS_PER_LINE == 0 && beats < 2 * BEATS_PER_LINE) begin
          line_vc[beats / BEATS_PER_LINE] = int'(tx_dat_vc[5]);
        end
        if (beats == BEATS_PER_LINE) begin
          window = 1'b1;
          second_beat = cycle;
          held_cycles++;
          if (request_before) begin
            requests_held++;
            first_request = cycle - 1;
          end
        end
        beats++;
      end
      if (window) begin
        held_cycles++;
        if (tx_req_valid[5]) begin
          requests_held++;
          if (first_request < 0) begin
            first_request = cycle;
          end
        end
        // A line credit on the pins in cycle r is usable from r+1, so the
        // request pins must stay clear up to r+1.
        if (credit_cycles > 0 || tx_dat_credit[5] != 2'b00) begin
          credit_cycles++;
        end
        if (held_cycles == HOLD) begin
          hold_lines[5] = 1'b0;
        end
      end else if (tx_req_valid[5]) begin
        requests_before++;
      end
      request_before = tx_req_valid[5];
    end

    if (beats < 2 * BEATS_PER_LINE || !window) begin
      bench_error($sformatf("round %0d: agent5 got %0d beats of agent6's lines after granting one line credit per VC, expected 8",
                            round, beats));
    end else if (line_vc[0] != 0 || line_vc[1] != 1) begin
      bench_error($sformatf("round %0d: agent6's first two lines reached agent5 on VC%0d and VC%0d, expected VC0 and VC1",
                            round, line_vc[0], line_vc[1]));
    end
    if (credit_cycles < 2) begin
      bench_error($sformatf("round %0d: agent5 returned no line credit after its lines were released", round));
    end
    if (requests_before == 0) begin
      bench_error($sformatf("round %0d: no request from agent4 reached agent5 before the third line waited", round));
    end
    if (requests_held != 0) begin
      bench_error($sformatf("round %0d: agent5 got %0d requests in the %0d cycles from the cycle before the second line's beat 0 (cycle %0d) until its line credit was usable, first in cycle %0d, while a line for it waited without a credit",
                            round, requests_held, held_cycles, second_beat, first_request));
    end

    stop_traffic();
    hold_lines[5] = 1'b0;
    while ((!partners_idle() || required_left() != 0) && waited < DRAIN_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (required_left() != 0 || transfers_seen[5][CLASS_DAT] != beats_seen + 3 * BEATS_PER_LINE) begin
      bench_error($sformatf("round %0d: %0d of agent6's 3 lines reached agent5, %0d flits or lines not delivered",
                            round, (transfers_seen[5][CLASS_DAT] - beats_seen) / BEATS_PER_LINE, required_left()));
    end
  endtask

  // Agent 0 grants one line credit per VC, sinks requests at once and keeps
  // its lines, while agent 1 streams requests to it. mem0 sends two VC1 lines.
  // The first takes the VC1 line credit and the second waits at node 0's w
  // input, so requests are held. Agent 0 then sinks the first line and returns
  // its credit in a read slot c, and mem0 starts a third VC1 line at an offset
  // that steps over five cycles around c. The third line waits for the agent
  // output only from the write slot in which its row 0 is written. With its
  // beat 0 in the input register in the second line's grant cycle (c+1), the
  // read slot after that grant must still pass a request.
  task automatic requests_behind_starting_line();
    int hits = 0;
    grant_lines[0] = 1;
    partner_reset[0] = 1'b1;
    cycles(30);
    partner_reset[0] = 1'b0;
    cycles(30);
    traffic_pct[1][CLASS_REQ] = 100;
    destination_mask[1] = 16'h1 << 0;
    cycles(40);
    /*verilator unroll_disable*/
    for (int offset = -3; offset <= 1; offset++) begin
      starting_line_round(offset, hits);
    end
    if (hits != 1) begin
      bench_error($sformatf("mem0's third line had its beat 0 in node 0's input register in the second line's grant cycle in %0d of 5 rounds, expected 1",
                            hits));
    end

    stop_traffic();
    quiesce_and_check("requests behind a starting line");
    destination_mask[1] = 16'h0FFF & ~16'h0002;
    grant_lines[0] = CREDIT_MAX_LINES;
    partner_reset[0] = 1'b1;
    cycles(30);
    partner_reset[0] = 1'b0;
    cycles(30);
  endtask

  // The round is judged from the pins. mem0's beats reach node 0's w input a
  // cycle after its own pins, and the second line's grant g is three cycles
  // before its beat 0 at agent 0.
  task automatic starting_line_round(int offset, ref int hits);
    localparam int LIMIT = 100;
    localparam int LEAD = 4;
    localparam int WINDOW = 32;
    localparam int DRAIN_LIMIT = 200;
    longint beats_seen = transfers_seen[0][CLASS_DAT];
    longint start;
    int write_parity = -1;
    int waited = 0;
    int returned = -1;
    int returned_again = -1;
    int grant = -1;
    int beat_zero = -1;
    int row_written = -1;
    string timing;
    bit request [WINDOW];
    bit credit [WINDOW];
    bit beat_out [WINDOW];
    bit beat_in [WINDOW];

    // first line held, second waiting
    hold_lines[0] = 1'b1;
    send_line(8, 0, 1);
    send_line(8, 0, 1);
    /*verilator unroll_disable*/
    while (write_parity < 0 && waited < LIMIT) begin
      cycles(1);
      waited++;
      if (tx_dat_valid[0]) begin
        write_parity = int'(cycle[0]) ^ 1;
      end
    end
    cycles(30);
    if (write_parity < 0 || transfers_seen[0][CLASS_DAT] != beats_seen + BEATS_PER_LINE) begin
      bench_error($sformatf("offset %0d: %0d beats of mem0's first line reached agent0 on its VC1 line credit, expected 4",
                            offset, transfers_seen[0][CLASS_DAT] - beats_seen));
      hold_lines[0] = 1'b0;
      return;
    end

    // release in a write slot, so that the credit is on the pins in a read slot
    cycles(1);
    if (int'(cycle[0]) != write_parity) begin
      cycles(1);
    end
    start = cycle;
    /*verilator unroll_disable*/
    for (int index = 0; index < WINDOW; index++) begin
      if (index > 0) begin
        cycles(1);
      end
      if (index == LEAD + offset) begin
        send_line(8, 0, 1);
      end
      if (index == LEAD) begin
        hold_lines[0] = 1'b0;
      end
      request[index] = tx_req_valid[0];
      credit[index] = tx_dat_credit[0][1];
      beat_out[index] = tx_dat_valid[0];
      beat_in[index] = rx_dat_valid[8];
    end

    // Rule: no request in a cycle in which a line for agent 0 waits without
    // a credit. The second line does so up to c, and the third from the
    // write slot of its row 0, after the second has taken the credit.
    /*verilator unroll_disable*/
    for (int index = LEAD + 1; index < WINDOW; index++) begin
      if (credit[index] && returned < 0) begin
        returned = index;
      end else if (credit[index] && returned_again < 0) begin
        returned_again = index;
      end
      if (beat_out[index] && returned >= 0 && grant < 0) begin
        grant = index - 3;
      end
    end
    /*verilator unroll_disable*/
    for (int index = LEAD + offset + 1; index < WINDOW && beat_zero < 0; index++) begin
      if (beat_in[index]) begin
        beat_zero = index;
      end
    end
    /*verilator unroll_disable*/
    for (int index = beat_zero + 3; beat_zero >= 0 && index < WINDOW && row_written < 0; index++) begin
      if (int'((start + index) % 2) == write_parity) begin
        row_written = index;
      end
    end
    if (returned < 0 || returned_again < 0 || grant <= returned || row_written < 0 || returned_again + 1 >= WINDOW) begin
      bench_error($sformatf("offset %0d: from cycle %0d, VC1 line credits from agent0 in cycles %0d and %0d, second line granted in cycle %0d, third line's beat 0 on mem0's pins in cycle %0d, expected all within %0d cycles",
                            offset, start, start + returned, start + returned_again, start + grant,
                            start + beat_zero, WINDOW));
    end else begin
      if (beat_zero + 2 == grant) begin
        hits++;
      end
      timing = $sformatf("VC1 line credit on the pins in cycle %0d, second line granted in cycle %0d, third line's beat 0 at node 0 in cycle %0d and its row 0 written in cycle %0d",
                         start + returned, start + grant, start + beat_zero + 1, start + row_written);
      /*verilator unroll_disable*/
      for (int index = 0; index <= returned_again; index++) begin
        bit held = index <= returned || (index > grant && index >= row_written);
        if (held && request[index + 1]) begin
          bench_error($sformatf("offset %0d: agent0 got a request in cycle %0d, granted in cycle %0d while a line for it waited without a credit (%s)",
                                offset, start + index + 1, start + index, timing));
        end else if (!held && !request[index + 1]) begin
          bench_error($sformatf("offset %0d: agent0 got no request in cycle %0d, though no line for it waited without a credit in cycle %0d (%s)",
                                offset, start + index + 1, start + index, timing));
        end
      end
    end

    // drain
    waited = 0;
    /*verilator unroll_disable*/
    while (transfers_seen[0][CLASS_DAT] < beats_seen + 3 * BEATS_PER_LINE && waited < DRAIN_LIMIT) begin
      cycles(1);
      waited++;
    end
    if (transfers_seen[0][CLASS_DAT] != beats_seen + 3 * BEATS_PER_LINE) begin
      bench_error($sformatf("offset %0d: %0d of mem0's 3 lines reached agent0",
                            offset, (transfers_seen[0][CLASS_DAT] - beats_seen) / BEATS_PER_LINE));
    end
    cycles(10);
  endtask

  // Agent 4 grants one line credit per VC and keeps mem1's two lines, which
  // use both. Agent 0 then streams requests to agent 4 while agent 5 and mem1
  // each send four VC0 lines to agent 0. The lines share node 4's v output,
  // so agent 5's queue at node 4's e input and the next one is already stored
  // when one is granted. No line for agent 4 waits, and the requests must
  // arrive in every cycle until agent 0 has all eight lines.
  task automatic requests_beside_passing_lines();
    localparam int LINES_EACH = 4;
    localparam int LIMIT = 300;
    longint beats_before;
    longint first_gap = -1;
    int window = 0;
    int gaps = 0;

    grant_lines[4] = 1;
    partner_reset[4] = 1'b1;
    cycles(30);
    partner_reset[4] = 1'b0;
    cycles(30);
    hold_lines[4] = 1'b1;
    beats_before = transfers_seen[4][CLASS_DAT];
    send_line(9, 4, 0);
    send_line(9, 4, 1);
    cycles(60);
    if (transfers_seen[4][CLASS_DAT] != beats_before + 2 * BEATS_PER_LINE) begin
      bench_error($sformatf("%0d of 2 lines from mem1 reached agent4 on its two line credits",
                            (transfers_seen[4][CLASS_DAT] - beats_before) / BEATS_PER_LINE));
    end

    traffic_pct[0][CLASS_REQ] = 100;
    destination_mask[0] = 16'h1 << 4;
    cycles(40);

    // lines through node 4
    beats_before = transfers_seen[0][CLASS_DAT];
    /*verilator unroll_disable*/
    for (int count = 0; count < LINES_EACH; count++) begin
      send_line(5, 0, 0);
      send_line(9, 0, 0);
    end
    /*verilator unroll_disable*/
    while (transfers_seen[0][CLASS_DAT] < beats_before + 2 * LINES_EACH * BEATS_PER_LINE && window < LIMIT) begin
      cycles(1);
      window++;
      if (!tx_req_valid[4]) begin
        gaps++;
        if (first_gap < 0) begin
          first_gap = cycle;
        end
      end
    end
    if (transfers_seen[0][CLASS_DAT] != beats_before + 2 * LINES_EACH * BEATS_PER_LINE) begin
      bench_error($sformatf("%0d of %0d lines from agent5 and mem1 reached agent0 within %0d cycles",
                            (transfers_seen[0][CLASS_DAT] - beats_before) / BEATS_PER_LINE, 2 * LINES_EACH,
                            LIMIT));
    end
    if (gaps != 0) begin
      bench_error($sformatf("agent4 got no request in %0d of %0d cycles, first in cycle %0d, while lines for agent0 passed node 4 and agent4 held its line credits, expected a request in every cycle",
                            gaps, window, first_gap));
    end

    stop_traffic();
    hold_lines[4] = 1'b0;
    quiesce_and_check("requests beside lines passing node 4");
    destination_mask[0] = 16'h0FFF & ~16'h0001;
    grant_lines[4] = CREDIT_MAX_LINES;
    partner_reset[4] = 1'b1;
    cycles(30);
    partner_reset[4] = 1'b0;
    cycles(30);
  endtask

  // BIST start request against an APB reset asserted offset_ps after the write
  task automatic bist_start_against_apb_reset(int offset_ps);
    longint assert_cycle;
    int falls_before = hold_falls;

    all_to_all(20);
    u_apb.write(REG_BIST_CTRL, 32'h1);
    #(real'(offset_ps) / 1000.0);
    presetn = 1'b0;
    assert_cycle = cycle;
    pclk_cycles(APB_RESET_MIN_CYCLES + 1);
    presetn <= 1'b1;
    cycles(400);
    stop_traffic();
    if (hold_falls != falls_before) begin
      $display("APB reset %0d ps after the BIST start write: BIST started in cycle %0d, reset in cycle %0d",
               offset_ps, last_hold_fall, assert_cycle);
      if (last_hold_fall > assert_cycle + 40) begin
        bench_error($sformatf("BIST started in cycle %0d, after the APB reset in cycle %0d dropped its request",
                              last_hold_fall, assert_cycle));
      end
      wait (mbist_done == 1'b1 || cycle > last_hold_fall + 4000);
      cycles(2);
      if (!mbist_done || mbist_fail) begin
        bench_error($sformatf("BIST after an APB reset: done %0d fail %0d", mbist_done, mbist_fail));
      end
      pclk_cycles(6);
      u_apb.read_expect(REG_BIST_STATUS, 32'hA, "BIST_STATUS after BIST");
      core_reset(CORE_RESET_MIN_CYCLES);
    end else begin
      $display("APB reset %0d ps after the BIST start write: no BIST", offset_ps);
      u_apb.read_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS without BIST");
    end
    quiesce_and_check($sformatf("BIST start against APB reset at %0d ps", offset_ps));
  endtask

  // BIST start request against a core reset at each clk offset
  task automatic bist_start_against_core_reset(int offset);
    all_to_all(20);
    u_apb.write(REG_BIST_CTRL, 32'h1);
    cycles(offset);
    stop_traffic();
    core_reset(CORE_RESET_MIN_CYCLES, 1'b0);
    /*verilator unroll_disable*/
    for (int index = 0; index < 400; index++) begin
      cycles(1);
      if (!all_links_ready()) begin
        bench_error($sformatf("BIST started after a core reset %0d cycles after the start request", offset));
        break;
      end
    end
    u_apb.read_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after a core reset");
    if (mbist_done) begin
      bench_error("mbist_done high after a core reset");
      core_reset(CORE_RESET_MIN_CYCLES);
    end
    quiesce_and_check($sformatf("BIST start against core reset at %0d", offset));
  endtask

  // error clear request against either reset; a later error must stay set
  task automatic error_clear_against_reset(int offset, bit core);
    send_narrow(1, CLASS_REQ, 1);
    cycles(20);
    expect_error_flags(32'h1 << 1, "ERROR before the clear");
    u_apb.write(REG_ERROR_CLEAR, 32'h1);
    if (core) begin
      cycles(offset);
      core_reset(CORE_RESET_MIN_CYCLES);
      expect_error_flags(32'h0, "ERROR after a core reset");
    end else begin
      pclk_cycles(offset);
      apb_reset(APB_RESET_MIN_CYCLES, 1'b0);
      cycles(60);
    end
    send_narrow(6, CLASS_RSP, 6);
    cycles(30);
    expect_error_flags(32'h1 << 6, "ERROR bit of a new error after a clear and reset", 32'h1 << 6);
    clear_error_flags();
    expect_error_flags(32'h0, "ERROR after the clear");
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int normal_release;
    int test_release;
    power_on();

    // core reset alone, minimum length, registers keep their values
    all_to_all(30);
    cycles(300);
    u_apb.write(REG_ROUTE_CTRL, 32'h0);
    u_apb.write(REG_SCRATCH, 32'hA5A5_5A5A);
    cycles(200);
    core_reset(CORE_RESET_MIN_CYCLES);
    u_apb.read_expect(REG_ROUTE_CTRL, 32'h0, "ROUTE_CTRL after a core reset");
    u_apb.read_expect(REG_SCRATCH, 32'hA5A5_5A5A, "SCRATCH after a core reset");
    cycles(400);

    // APB reset alone, minimum length; traffic must go on without loss
    apb_reset(APB_RESET_MIN_CYCLES, 1'b1);
    u_apb.read_expect(REG_ROUTE_CTRL, 32'h1, "ROUTE_CTRL after an APB reset");
    u_apb.read_expect(REG_SCRATCH, 32'h0, "SCRATCH after an APB reset");
    u_apb.write(REG_SCRATCH, 32'h1234_5678);
    u_apb.read_expect(REG_SCRATCH, 32'h1234_5678, "SCRATCH written after an APB reset");
    cycles(400);
    quiesce_and_check("APB reset alone");

    // both resets from a busy state with flags set
    all_to_all(30);
    send_narrow(4, CLASS_SNP, 4);
    u_apb.write(REG_ROUTE_CTRL, 32'h0);
    u_apb.write(REG_SCRATCH, 32'hFFFF_0000);
    cycles(100 + $urandom_range(50));
    fork
      begin
        cycles($urandom_range(20));
        core_reset(CORE_RESET_MIN_CYCLES + $urandom_range(10));
      end
      begin
        #(real'($urandom_range(30000)) / 1000.0);
        apb_reset(APB_RESET_MIN_CYCLES + $urandom_range(2), 1'b0);
      end
    join
    u_apb.read_expect(REG_ROUTE_CTRL, 32'h1, "ROUTE_CTRL after both resets");
    u_apb.read_expect(REG_SCRATCH, 32'h0, "SCRATCH after both resets");
    pclk_cycles(6);
    u_apb.read_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after both resets");
    expect_error_flags(32'h0, "ERROR after both resets");
    cycles(300);
    quiesce_and_check("both resets");

    // resets inside the clock domain crossings
    /*verilator unroll_disable*/
    for (int offset = 0; offset <= 8000; offset += 2000) begin
      bist_start_against_apb_reset(offset);
    end
    bist_start_against_apb_reset(15000);
    /*verilator unroll_disable*/
    for (int offset = 0; offset <= 21; offset += 3) begin
      bist_start_against_core_reset(offset);
    end
    /*verilator unroll_disable*/
    for (int offset = 0; offset <= 4; offset++) begin
      error_clear_against_reset(offset, 1'b0);
    end
    /*verilator unroll_disable*/
    for (int offset = 0; offset <= 8; offset += 2) begin
      error_clear_against_reset(offset, 1'b1);
    end

    // an access in the first cycle after each reset
    send_narrow(2, CLASS_REQ, 5);
    send_line(2, 5);
    core_reset(CORE_RESET_MIN_CYCLES);
    apb_reset(APB_RESET_MIN_CYCLES, 1'b1);
    all_to_all(30);
    cycles(300);
    quiesce_and_check("resets");
    expect_error_flags(32'h0, "ERROR at the end");

    // Test mode bypasses the core synchroniser, so the links come up two
    // cycles sooner. The mesh must be idle, because test mode also opens
    // every clock gate.
    timed_core_reset(normal_release);
    test_mode = 1'b1;
    timed_core_reset(test_release);
    test_mode = 1'b0;
    if (test_release != normal_release - 2) begin
      bench_error($sformatf("links ready %0d cycles after a core reset in test mode, %0d without", test_release,
                            normal_release));
    end
    core_reset(CORE_RESET_MIN_CYCLES);
    all_to_all(30);
    cycles(200);
    quiesce_and_check("after test mode");
  endtask

  task automatic vc0_stream(int source);
    localparam int WARMUP = 60;
    localparam int WINDOW = 300;
    longint start [NARROW_CLASSES];
    vc_choice[source] = 0;
    /*verilator unroll_disable*/
    for (int class_index = 0; class_index < NARROW_CLASSES; class_index++) begin
      traffic_pct[source][class_index] = 100;
    end
    destination_mask[source] = 16'h1 << 7;
    cycles(WARMUP);
    /*verilator unroll_disable*/
    for (int class_index = 0; class_index < NARROW_CLASSES; class_index++) begin
      start[class_index] = transfers_seen[7][class_index];
    end
    cycles(WINDOW);
    /*verilator unroll_disable*/
    for (int class_index = 0; class_index < NARROW_CLASSES; class_index++) begin
      real rate = 100.0 * real'(transfers_seen[7][class_index] - start[class_index]) / WINDOW;
      $display("VC0 stream %s to agent7 %s: %0.1f%%", port_name(source), class_name(class_index), rate);
      if (rate < 99.0) begin
        bench_error($sformatf("VC0 %s stream from %s at %0.1f%%, credits lost after dropped flits",
                              class_name(class_index), port_name(source), rate));
      end
    end
    vc_choice[source] = VC_ANY;
    quiesce_and_check($sformatf("VC0 stream from %s", port_name(source)));
  endtask

  // The senders stream to one partner at full rate in every class, so flits
  // and lines wait toward it whenever it is reset. The link checker holds the
  // mesh to rules 5 and 6 at every reset and the scoreboard to no loss. The
  // reset lengths step by one cycle to meet the line grants in every phase.
  task automatic resets_behind_queue(int partner, bit [15:0] senders, int vc, int resets);
    /*verilator unroll_disable*/
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (senders[port]) begin
        /*verilator unroll_disable*/
        for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
          traffic_pct[port][class_index] = 100;
        end
        destination_mask[port] = 16'h1 << partner;
        vc_choice[port] = vc;
      end
    end
    cycles(60);
    /*verilator unroll_disable*/
    for (int index = 0; index < resets; index++) begin
      partner_reset[partner] = 1'b1;
      cycles(CORE_RESET_MIN_CYCLES + 4 + index % 5);
      partner_reset[partner] = 1'b0;
      cycles(30);
    end
    stop_traffic();
    /*verilator unroll_disable*/
    for (int port = 0; port < NUM_PORTS; port++) begin
      vc_choice[port] = VC_ANY;
    end
    quiesce_and_check($sformatf("%s reset with traffic queued for it", port_name(partner)));
  endtask

  // each partner reset alone, and all partners released after the mesh
  task automatic test_partner_reset();
    power_on();
    all_to_all(40);
    cycles(200);
    /*verilator unroll_disable*/
    for (int port = 0; port < NUM_PORTS; port++) begin
      cycles(20 + $urandom_range(30));
      partner_reset[port] = 1'b1;
      cycles(24 + $urandom_range(16));
      partner_reset[port] = 1'b0;
    end
    cycles(300);
    quiesce_and_check("each partner reset alone");

    // mem1 reset while its relay holds queued flits and the crosspoint's credits
    all_to_all(20);
    /*verilator unroll_disable*/
    for (int port = 0; port < NUM_PORTS; port++) begin
      destination_mask[port] &= ~16'h0020;
    end
    hold_credits[5] = 1'b1;
    /*verilator unroll_disable*/
    for (int class_index = 0; class_index < NARROW_CLASSES; class_index++) begin
      traffic_pct[9][class_index] = 100;
    end
    destination_mask[9] = 16'h0020;
    cycles(150);
    partner_reset[9] = 1'b1;
    cycles(30);
    partner_reset[9] = 1'b0;
    cycles(50);
    hold_credits[5] = 1'b0;
    cycles(300);
    quiesce_and_check("mem1 reset with its relay full");

    // Node 0's west input takes VC0 flits from mem0 while agent 0 drains slowly,
    // so its queues fill and empty at random, and half of the flits carry an
    // illegal code and are dropped there. Each dropped flit's credit must come
    // back to the relay (rule 9), so a VC0 stream afterwards runs at full rate.
    vc_choice[8] = 0;
    drain_pct[0] = 5;
    /*verilator unroll_disable*/
    for (int class_index = 0; class_index < NARROW_CLASSES; class_index++) begin
      traffic_pct[8][class_index] = 100;
    end
    destination_mask[8] = 16'h8001;
    cycles(400);
    stop_traffic();
    drain_pct[0] = 100;
    cycles(100);
    quiesce_and_check("mem0 drops into a full input");
    clear_error_flags();
    vc0_stream(8);

    // mem2 reset while idle, when the relay holds every crosspoint credit
    partner_reset[10] = 1'b1;
    cycles(30);
    partner_reset[10] = 1'b0;
    cycles(20);
    /*verilator unroll_disable*/
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      traffic_pct[10][class_index] = 100;
    end
    destination_mask[10] = 16'h00FF;
    cycles(300);
    quiesce_and_check("mem2 reset while idle");

    // agent 5 behind VC1 queues from its three neighbours, and mem3 behind
    // queued writes
    resets_behind_queue(5, 16'h0052, 1, 6);
    resets_behind_queue(11, 16'h00C8, VC_ANY, 10);

    // core reset with every partner released later than the mesh
    all_to_all(40);
    cycles(200);
    core_reset_window = 1'b1;
    /*verilator unroll_disable*/
    for (int port = 0; port < NUM_PORTS; port++) begin
      partner_reset[port] = 1'b1;
    end
    rst_n = 1'b0;
    cycles(CORE_RESET_MIN_CYCLES);
    mark_all_optional();
    rst_n = 1'b1;
    /*verilator unroll_disable*/
    for (int delay = 1; delay <= 36; delay++) begin
      cycles(1);
      /*verilator unroll_disable*/
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (delay == 1 + 3 * ((port * 5) % NUM_PORTS)) begin
          partner_reset[port] = 1'b0;
        end
      end
    end
    wait_links_ready(20, "late partners");
    cycles(10);
    core_reset_window = 1'b0;
    cycles(400);
    quiesce_and_check("partners released after the mesh");
    expect_error_flags(32'h0, "ERROR after partner resets");
  endtask

  // partner reset after beats 0 and 1 of a line
  task automatic cut_line(int port, int destination);
    int waited = 0;
    send_line(port, destination);
    while (partner_line_beat[port] != 2 && waited < 400) begin
      cycles(1);
      waited++;
    end
    if (partner_line_beat[port] != 2) begin
      bench_error($sformatf("%s never started its line", port_name(port)));
    end
    partner_reset[port] = 1'b1;
    cycles(30);
    partner_reset[port] = 1'b0;
    cycles(20);
    send_line(port, destination);
    send_line(port, destination, VC_ANY, 1'b1);
    cycles(200);
  endtask

  task automatic test_midline();
    power_on();
    all_to_all(25);
    traffic_pct[2][CLASS_DAT] = 0;
    traffic_pct[11][CLASS_DAT] = 0;
    cycles(100);
    cut_line(2, 6);
    cut_line(11, 1);
    quiesce_and_check("midline");
    if (discarded_lines != 4) begin
      bench_error($sformatf("%0d lines arrived with err set, expected 4", discarded_lines));
    end
    expect_error_flags((32'h1 << (ERROR_FRAME_LSB + 2)) | (32'h1 << (ERROR_FRAME_LSB + 7)),
                       "ERROR after cut lines");
    clear_error_flags();
    expect_error_flags(32'h0, "ERROR after the clear");
  endtask

  // Two heads at one input wait for outputs that free up together. The first
  // case is node 0's east input, the second node 1's west input.
  task automatic two_heads(int source, int first, int second, int flits, int lines, int offset, bit swap);
    int vc_first = swap ? 1 : 0;
    int vc_second = swap ? 0 : 1;
    hold_credits[first] = 1'b1;
    hold_credits[second] = 1'b1;
    cycles(10);
    /*verilator unroll_disable*/
    for (int count = 0; count < flits; count++) begin
      /*verilator unroll_disable*/
      for (int class_index = 0; class_index < NARROW_CLASSES; class_index++) begin
        send_narrow(source, class_index, first, vc_first);
        send_narrow(source, class_index, second, vc_second);
      end
    end
    /*verilator unroll_disable*/
    for (int count = 0; count < lines; count++) begin
      send_line(source, first, vc_first);
      send_line(source, second, vc_second);
    end
    cycles(150);
    if (offset >= 0) begin
      hold_credits[second] = 1'b0;
      cycles(offset);
      hold_credits[first] = 1'b0;
    end else begin
      hold_credits[first] = 1'b0;
      cycles(-offset);
      hold_credits[second] = 1'b0;
    end
    quiesce_and_check($sformatf("two heads from %s to %s and %s", port_name(source), port_name(first),
                                port_name(second)));
  endtask

  // Agent 1 grants 8 VC0 and one VC1 request credit and returns each credit
  // three cycles after its request. At node 1's agent output, agent 0's VC1
  // requests (input w) meet agent 2's VC0 requests (e) and agent 5's (v), a
  // fifth of them on VC1. Every head that can request must be granted within
  // a bounded wait, so agent 0 gets a fair part of the VC1 credit.
  task automatic escape_heads_at_agent_output();
    localparam int WINDOW = 2500;
    localparam int SHARE_PCT = 25;
    localparam int WAIT_LIMIT = 16;
    grant_narrow[1] = CREDIT_MAX_NARROW;
    grant_requests_vc1[1] = 1;
    sink_cycles[1] = 3;
    partner_reset[1] = 1'b1;
    cycles(30);
    partner_reset[1] = 1'b0;
    cycles(30);

    traffic_pct[0][CLASS_REQ] = 100;
    destination_mask[0] = 16'h1 << 1;
    vc_choice[0] = 1;
    traffic_pct[2][CLASS_REQ] = 100;
    destination_mask[2] = 16'h1 << 1;
    vc_choice[2] = 0;
    traffic_pct[5][CLASS_REQ] = 100;
    destination_mask[5] = 16'h1 << 1;
    vc1_pct[5] = 20;
    watch_head_start(0, 1);
    cycles(WINDOW);
    head_watch = 1'b0;
    stop_traffic();

    $display("agent1 took %0d VC1 requests, %0d of them from agent0; agent0's head waited at most %0d cycles with a VC1 credit at hand",
             vc1_total, vc1_from_source, head_wait_worst);
    if (vc1_from_source * 100 < SHARE_PCT * vc1_total) begin
      bench_error($sformatf("%0d of the %0d VC1 requests that agent1 took came from agent0, expected at least %0d%%",
                            vc1_from_source, vc1_total, SHARE_PCT));
    end
    if (head_wait_worst > WAIT_LIMIT) begin
      bench_error($sformatf("agent0's VC1 head at node 1 waited %0d cycles in which it could request, limit %0d",
                            head_wait_worst, WAIT_LIMIT));
    end
    vc_choice[0] = VC_ANY;
    vc_choice[2] = VC_ANY;
    vc1_pct[5] = -1;
    quiesce_and_check("VC1 heads at agent1's output");
  endtask

  // The held partners grant one credit per class and VC, so that a few flits
  // are enough to back up to the input under test.
  task automatic test_two_heads();
    header_noise[1] = 1'b1;
    header_noise[8] = 1'b1;
    foreach (grant_narrow[port]) begin
      if (port == 0 || port == 1 || port == 3 || port == 8) begin
        grant_narrow[port] = 1;
        grant_lines[port] = 1;
      end
    end
    power_on();
    /*verilator unroll_disable*/
    for (int offset = -1; offset <= 2; offset++) begin
      two_heads(1, 0, 8, 6, 5, offset, offset[0]);
    end
    /*verilator unroll_disable*/
    for (int offset = 0; offset <= 6; offset += 3) begin
      two_heads(8, 1, 3, 14, 0, offset, 1'b0);
    end
    all_to_all(50);
    cycles(400);
    quiesce_and_check("two heads with background traffic");
    escape_heads_at_agent_output();
    expect_error_flags(32'h0, "ERROR after two heads");
  endtask

  // BIST from APB with lines queued inside the mesh
  task automatic test_bist_apb();
    longint start;
    grant_lines[5] = 1;
    drain_pct[5] = 5;
    power_on();
    all_to_all(50);
    cycles(400);
    u_apb.write(REG_BIST_CTRL, 32'h1);
    start = cycle;
    wait (!tx_ready[0] || cycle > start + 200);
    if (tx_ready[0]) begin
      bench_error("BIST start from APB did not drop tx_ready");
    end
    cycles(6);
    if (!no_link_ready()) begin
      bench_error("BIST hold: tx_ready still high on some link");
    end
    cycles(100);
    u_apb.read_expect(REG_BIST_STATUS, 32'h9, "BIST_STATUS while BIST runs", 32'hB);
    wait (mbist_done == 1'b1 || cycle > start + 6000);
    cycles(2);
    if (!mbist_done || mbist_fail) begin
      bench_error($sformatf("BIST from APB: mbist_done %0d mbist_fail %0d", mbist_done, mbist_fail));
    end
    pclk_cycles(6);
    u_apb.read_expect(REG_BIST_STATUS, 32'hA, "BIST_STATUS after BIST");
    u_apb.read_expect(REG_BIST_RESULT, 32'h0, "BIST_RESULT after BIST");
    cycles(50);
    if (!no_link_ready()) begin
      bench_error("links released before the core reset that must follow BIST");
    end
    stop_traffic();
    drain_pct[5] = 100;
    core_reset(CORE_RESET_MIN_CYCLES);
    pclk_cycles(6);
    u_apb.read_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after the core reset");
    if (mbist_done) begin
      bench_error("mbist_done still high after the core reset");
    end
    all_to_all(40);
    cycles(400);
    quiesce_and_check("traffic after BIST");
    expect_error_flags(32'h0, "ERROR after BIST");
  endtask

  // BIST from the pin; data avoids the macro with the planted fault
  function automatic void traffic_around_fault(int percent);
    all_to_all(percent);
    /*verilator unroll_disable*/
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (node_y(port_node(port)) == 0) begin
        destination_mask[port] = 16'h050F & ~(16'h1 << port);
      end
    end
  endfunction

  task automatic test_bist_pin();
    int fault_node = -1;
    string fault_port = "";
    logic [31:0] expected_result = 32'h0;
    longint start;

    if ($value$plusargs("sram_fault_node=%d", fault_node) && $value$plusargs("sram_fault_port=%s", fault_port)) begin
      int macro = (fault_port == "w") ? MACRO_W : (fault_port == "e") ? MACRO_E : (fault_port == "v") ? MACRO_V : MACRO_A;
      expected_result = 32'h1 << bist_result_bit(fault_node, macro);
    end
    power_on();
    traffic_around_fault(40);
    cycles(300);
    mbist_en = 1'b1;
    start = cycle;
    wait (!tx_ready[0] || cycle > start + 100);
    if (tx_ready[0]) begin
      bench_error("mbist_en did not drop tx_ready");
    end
    wait (mbist_done == 1'b1 || cycle > start + 6000);
    cycles(2);
    if (!mbist_done || mbist_fail != (expected_result != 0)) begin
      bench_error($sformatf("BIST from the pin: mbist_done %0d mbist_fail %0d, expected fail %0d", mbist_done,
                            mbist_fail, expected_result != 0));
    end
    pclk_cycles(6);
    u_apb.read_expect(REG_BIST_RESULT, expected_result, "BIST_RESULT");
    u_apb.read_expect(REG_BIST_STATUS, (expected_result != 0) ? 32'hE : 32'hA, "BIST_STATUS after BIST");
    stop_traffic();
    mbist_en = 1'b0;
    cycles(10);
    core_reset(CORE_RESET_MIN_CYCLES);
    pclk_cycles(6);
    u_apb.read_expect(REG_BIST_STATUS, 32'h0, "BIST_STATUS after the core reset");
    u_apb.read_expect(REG_BIST_RESULT, 32'h0, "BIST_RESULT after the core reset");
    traffic_around_fault(40);
    cycles(400);
    quiesce_and_check("traffic after BIST");
  endtask

  // Agent 1 holds its credits while agent 0 fills node 0's east side in every
  // class. Then mem0 sends to agent 5 on VC0, which can only leave node 0 by
  // v, and only with adaptive routing.
  task automatic detour_around_east(bit adaptive);
    longint seen_before [NUM_CLASSES];
    hold_credits[1] = 1'b1;
    /*verilator unroll_disable*/
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      traffic_pct[0][class_index] = 100;
    end
    destination_mask[0] = 16'h1 << 1;
    cycles(300);
    stop_traffic();
    /*verilator unroll_disable*/
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      seen_before[class_index] = transfers_seen[5][class_index];
      if (class_index == CLASS_DAT) begin
        send_line(8, 5, 0);
      end else begin
        send_narrow(8, class_index, 5, 0);
      end
    end
    cycles(120);
    /*verilator unroll_disable*/
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      bit arrived = transfers_seen[5][class_index] != seen_before[class_index];
      if (adaptive && !arrived) begin
        bench_error($sformatf("%s from mem0 to agent5 on VC0 did not go round node 0's full east side",
                              class_name(class_index)));
      end
      if (!adaptive && arrived) begin
        bench_error($sformatf("%s from mem0 to agent5 left node 0 by v with adaptive routing off",
                              class_name(class_index)));
      end
    end
    hold_credits[1] = 1'b0;
    quiesce_and_check($sformatf("detour with adaptive %0d", adaptive));
  endtask

  // Agent 0 holds its credits while mem0 sends it responses on VC0. Once a
  // response waits at node 0 without a credit, requests for agent 0 must wait
  // too, although agent 0 still has request credits.
  task automatic requests_behind_responses();
    longint seen_before;
    hold_credits[0] = 1'b1;
    vc_choice[8] = 0;
    traffic_pct[8][CLASS_RSP] = 100;
    destination_mask[8] = 16'h1 << 0;
    cycles(200);
    stop_traffic();
    seen_before = transfers_seen[0][CLASS_REQ];
    /*verilator unroll_disable*/
    for (int count = 0; count < 4; count++) begin
      send_narrow(1, CLASS_REQ, 0);
    end
    cycles(100);
    if (transfers_seen[0][CLASS_REQ] != seen_before) begin
      bench_error($sformatf("%0d requests reached agent0 while a response for it waited without credit",
                            transfers_seen[0][CLASS_REQ] - seen_before));
    end
    hold_credits[0] = 1'b0;
    vc_choice[8] = VC_ANY;
    quiesce_and_check("requests behind responses");
    if (transfers_seen[0][CLASS_REQ] != seen_before + 4) begin
      bench_error("requests for agent0 not delivered after its credits came back");
    end
  endtask

  // register map, access types, flags and routing control
  task automatic test_apb();
    logic [31:0] value;
    logic [11:0] unmapped [6] = '{12'h020, 12'h024, 12'h0FC, 12'h118, 12'h800, 12'hFFC};
    grant_lines[1] = 2;
    power_on();

    /*verilator unroll_disable*/
    for (int index = 0; index < NUM_REGISTERS; index++) begin
      register_t info = register_info(index);
      u_apb.read_expect(info.address, info.reset_value, {info.name, " reset value"});
    end

    // read-only and write-only registers
    /*verilator unroll_disable*/
    for (int index = 0; index < NUM_REGISTERS; index++) begin
      register_t info = register_info(index);
      if (info.access == ACCESS_RO) begin
        u_apb.write(info.address, 32'hFFFF_FFFF);
        u_apb.read_expect(info.address, info.reset_value, {info.name, " after a write"});
      end
    end
    u_apb.write(REG_BIST_CTRL, 32'h0);
    u_apb.read_expect(REG_BIST_CTRL, 32'h0, "BIST_CTRL read");
    u_apb.write(REG_ERROR_CLEAR, 32'h0);
    u_apb.read_expect(REG_ERROR_CLEAR, 32'h0, "ERROR_CLEAR read");

    // apb_paddr[1:0] is ignored
    /*verilator unroll_disable*/
    for (int offset = 1; offset < 4; offset++) begin
      u_apb.read_expect(REG_ID | 12'(offset), ID_VALUE, $sformatf("ID at byte offset %0d", offset));
    end
    /*verilator unroll_disable*/
    for (int offset = 1; offset < 4; offset++) begin
      logic [31:0] pattern = $urandom;
      u_apb.write(REG_SCRATCH | 12'(offset), pattern);
      u_apb.read_expect(REG_SCRATCH, pattern, $sformatf("SCRATCH written at byte offset %0d", offset));
    end

    // SCRATCH and strobes
    /*verilator unroll_disable*/
    for (int index = 0; index < 4; index++) begin
      logic [31:0] pattern = $urandom;
      u_apb.write(REG_SCRATCH, pattern);
      u_apb.read_expect(REG_SCRATCH, pattern, "SCRATCH");
    end
    u_apb.write(REG_SCRATCH, 32'hFFFF_FFFF);
    u_apb.read_expect(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH ones");
    u_apb.write(REG_SCRATCH, 32'h0);
    u_apb.read_expect(REG_SCRATCH, 32'h0, "SCRATCH zeros");
    u_apb.write(REG_SCRATCH, 32'hDEAD_BEEF, 4'b0000);
    u_apb.read_expect(REG_SCRATCH, 32'h0, "SCRATCH after a write with pstrb 0");
    u_apb.write(REG_SCRATCH, 32'hCAFE_F00D, 4'b0001);
    u_apb.read_expect(REG_SCRATCH, 32'hCAFE_F00D, "SCRATCH after a write with pstrb 0001");

    // unmapped addresses answer with pslverr and change nothing
    foreach (unmapped[index]) begin
      u_apb.read(unmapped[index], value, 1'b1);
      u_apb.write(unmapped[index], 32'h0BAD_0BAD, 4'hF, 1'b1);
    end
    u_apb.read_expect(REG_SCRATCH, 32'hCAFE_F00D, "SCRATCH after unmapped writes");

    // routing control
    u_apb.write(REG_ROUTE_CTRL, 32'hFFFF_FFFE);
    u_apb.read_expect(REG_ROUTE_CTRL, 32'h0, "ROUTE_CTRL written 0xFFFFFFFE");
    cycles(20);
    all_to_all(50);
    cycles(800);
    quiesce_and_check("deterministic routing");
    detour_around_east(1'b0);
    u_apb.write(REG_ROUTE_CTRL, 32'hFFFF_FFFF);
    u_apb.read_expect(REG_ROUTE_CTRL, 32'h1, "ROUTE_CTRL written 0xFFFFFFFF");
    detour_around_east(1'b1);
    requests_behind_responses();

    // flags from traffic, and the clear
    send_narrow(3, CLASS_REQ, 3);
    send_narrow(9, CLASS_RSP, 14);
    cycles(30);
    expect_error_flags((32'h1 << 3) | (32'h1 << 4), "ERROR after two dropped flits");
    u_apb.write(REG_ERROR_CLEAR, 32'hFFFF_FFFE);
    pclk_cycles(10);
    expect_error_flags((32'h1 << 3) | (32'h1 << 4), "ERROR after a clear write without bit 0");
    clear_error_flags();
    expect_error_flags(32'h0, "ERROR after the clear");

    // a node that flags an error in every cycle keeps its flag through the clear
    traffic_pct[2][CLASS_REQ] = 100;
    destination_mask[2] = 16'h1 << 13;
    send_narrow(3, CLASS_SNP, 3);
    cycles(100);
    expect_error_flags((32'h1 << 2) | (32'h1 << 3), "ERROR with node 2 dropping flits");
    clear_error_flags();
    expect_error_flags(32'h1 << 2, "ERROR after a clear while node 2 drops flits");
    quiesce_and_check("APB");
    clear_error_flags();
    expect_error_flags(32'h0, "ERROR at the end");
  endtask

  // Agent 6 has handed out its 8 VC1 request credits and holds its sink. One
  // VC1 request from agent 5 is granted at node 6, and agent 6 puts one more
  // credit on its pin in the cycle of that grant. Rule 4 counts the credit
  // after the grant, so the counter stays at 8 without err_credit, and 8 more
  // requests pass before agent 6 returns anything. VC1 keeps them off the
  // escape move.
  task automatic credit_with_grant_at_maximum();
    longint seen_before;
    longint grant_cycle;
    int waited = 0;
    hold_credits[6] = 1'b1;
    cycles(20);
    seen_before = transfers_seen[6][CLASS_REQ];

    // on agent 5's pin in the next cycle, granted at node 5 one cycle later
    // and at node 6 two cycles after that
    extra_credit_class[6] = CLASS_REQ;
    extra_credit_vc[6] = 1;
    extra_credit_cycle[6] = cycle + 4;
    send_narrow(5, CLASS_REQ, 6, 1);
    while (!tx_req_valid[6] && waited < 40) begin
      cycles(1);
      waited++;
    end
    grant_cycle = cycle - 1;
    if (grant_cycle != extra_credit_cycle[6]) begin
      bench_error($sformatf("credit with a grant: node 6 granted the request in cycle %0d, the credit came in cycle %0d",
                            grant_cycle, extra_credit_cycle[6]));
    end
    extra_credit_cycle[6] = -1;

    /*verilator unroll_disable*/
    for (int index = 0; index <= CREDIT_MAX_NARROW; index++) begin
      send_narrow(5, CLASS_REQ, 6, 1);
    end
    cycles(80);
    if (transfers_seen[6][CLASS_REQ] != seen_before + 1 + CREDIT_MAX_NARROW) begin
      bench_error($sformatf("%0d of %0d VC1 requests reached agent6 on the credits left after a credit that came with a grant, expected %0d",
                            transfers_seen[6][CLASS_REQ] - seen_before - 1, CREDIT_MAX_NARROW + 1, CREDIT_MAX_NARROW));
    end
    expect_error_flags(32'h0, "ERROR after a credit that came with a grant at the maximum");
    clear_error_flags();
    hold_credits[6] = 1'b0;
    quiesce_and_check("credit with a grant at the maximum");
  endtask

  // mem2 and mem3 have granted all 8 snoop VC1 credits and return one more,
  // alone, which reaches the e output counters of nodes 3 and 7 through the
  // edge stages. Only ERROR.credit of those two nodes may rise, within 3 pclk
  // cycles of the flag (credit on the mem pin in c, on the crosspoint pin in
  // c+1, err_credit in c+3, flag in c+5). The counters stay at 8, so exactly
  // 8 snoops on VC1 pass while the controllers hold their credits.
  task automatic snoop_credit_beyond_maximum();
    localparam string STEP = "snoop_credit_beyond_maximum (one snoop VC1 credit too many from mem2 and mem3)";
    localparam int MEMORY_FIRST = NUM_AGENTS + 2;
    localparam int SNOOPS = CREDIT_MAX_NARROW + 1;
    logic [31:0] flags = (32'h1 << (ERROR_CREDIT_LSB + 3)) | (32'h1 << (ERROR_CREDIT_LSB + 7));
    longint seen_before [2];

    u_apb.read_expect(REG_ERROR, 32'h0, "ERROR before one snoop VC1 credit too many", 32'h00FF_FFFF);
    cycles(1);
    /*verilator unroll_disable*/
    for (int port = MEMORY_FIRST; port < NUM_PORTS; port++) begin
      if (mesh_credits_seen[port][CLASS_SNP][1] != CREDIT_MAX_NARROW) begin
        bench_error($sformatf("%s: mesh holds %0d snoop VC1 credits from %s before the extra one, expected %0d", STEP,
                              mesh_credits_seen[port][CLASS_SNP][1], port_name(port), CREDIT_MAX_NARROW));
      end
      announce_credits_beyond(port, 1, STEP);
      extra_credit_class[port] = CLASS_SNP;
      extra_credit_vc[port] = 1;
      extra_credit_cycle[port] = cycle + 2;
    end
    while (cycle < extra_credit_cycle[NUM_PORTS - 1] + 5) begin
      cycles(1);
    end
    pclk_cycles(3);
    u_apb.read_expect(REG_ERROR, flags, "ERROR 3 pclk cycles after one snoop VC1 credit too many from mem2 and mem3",
                      32'h00FF_FFFF, 1'b1);
    /*verilator unroll_disable*/
    for (int port = MEMORY_FIRST; port < NUM_PORTS; port++) begin
      extra_credit_cycle[port] = -1;
      extra_credit_class[port] = CLASS_REQ;
      extra_credit_vc[port] = 0;
      check_credits_beyond_seen(port);
      hold_credits[port] = 1'b1;
      seen_before[port - MEMORY_FIRST] = transfers_seen[port][CLASS_SNP];
    end

    // agents 3 and 7 share the nodes, so their snoops go straight to the e outputs
    /*verilator unroll_disable*/
    for (int index = 0; index < SNOOPS; index++) begin
      send_narrow(3, CLASS_SNP, MEMORY_FIRST, 1);
      send_narrow(7, CLASS_SNP, MEMORY_FIRST + 1, 1);
    end
    cycles(60);
    /*verilator unroll_disable*/
    for (int port = MEMORY_FIRST; port < NUM_PORTS; port++) begin
      longint passed = transfers_seen[port][CLASS_SNP] - seen_before[port - MEMORY_FIRST];
      if (passed != CREDIT_MAX_NARROW) begin
        bench_error($sformatf("%s: %0d of %0d snoops on VC1 reached %s on the credits it held, expected %0d", STEP,
                              passed, SNOOPS, port_name(port), CREDIT_MAX_NARROW));
      end
      hold_credits[port] = 1'b0;
    end
    quiesce_and_check("after one snoop VC1 credit too many");
    expect_error_flags(flags, "ERROR after snoops that followed one snoop VC1 credit too many");
    clear_error_flags();
  endtask

  // partners at the credit maximum, and one credit above it
  task automatic test_credit_max();
    grant_narrow[2] = 1;
    grant_lines[2] = 1;
    grant_narrow[8] = 6;
    grant_lines[8] = 2;
    power_on();
    all_to_all(50);
    cycles(400);
    quiesce_and_check("credit maximum");

    announce_credits_beyond(6, 2 * NUM_CLASSES, "credit_max (one credit too many per class and VC)");
    announce_credits_beyond(11, 2 * NUM_CLASSES, "credit_max (one credit too many per class and VC)");
    extra_credit[6] = 1'b1;
    extra_credit[11] = 1'b1;
    cycles(40);
    check_credits_beyond_seen(6);
    check_credits_beyond_seen(11);
    check_credits("after one credit too many");
    expect_error_flags((32'h1 << (ERROR_CREDIT_LSB + 6)) | (32'h1 << (ERROR_CREDIT_LSB + 7)),
                       "ERROR after one credit too many");

    all_to_all(60);
    /*verilator unroll_disable*/
    for (int port = 0; port < NUM_PORTS; port++) begin
      destination_mask[port] = 16'h0840 & ~(16'h1 << port);
    end
    cycles(600);
    all_to_all(50);
    cycles(300);
    quiesce_and_check("traffic after one credit too many");
    clear_error_flags();
    expect_error_flags(32'h0, "ERROR after the clear");
    credit_with_grant_at_maximum();
    snoop_credit_beyond_maximum();

    // A request into a full buffer (rule 10). Agent 1 stops returning credits,
    // so agent 0's VC0 requests back up into its own input, and one flit more
    // is sent once its credits are gone. The buffer is undefined until the core
    // reset, which also clears the flag.
    hold_credits[1] = 1'b1;
    /*verilator unroll_disable*/
    for (int index = 0; index < 32; index++) begin
      send_narrow(0, CLASS_REQ, 1, 0);
    end
    cycles(150);
    if (partner_credits[0][CLASS_REQ][0] != 0 || narrow_count[0][CLASS_REQ] == 0) begin
      bench_error($sformatf("agent0 still holds %0d request credits on VC0 with %0d flits waiting",
                            partner_credits[0][CLASS_REQ][0], narrow_count[0][CLASS_REQ]));
    end
    expect_error_flags(32'h0, "ERROR with a full request buffer");
    overflow_destination[0] = 1;
    cycles(4);
    expect_error_flags(32'h1 << ERROR_CREDIT_LSB, "ERROR after a flit into a full buffer");
    hold_credits[1] = 1'b0;
    core_reset(CORE_RESET_MIN_CYCLES);
    expect_error_flags(32'h0, "ERROR after the core reset");
    quiesce_and_check("after a flit into a full buffer");
  endtask

  // illegal codes and U-turns are dropped at entry with their credits returned
  task automatic test_route_errors();
    longint expected_drops = 0;
    power_on();
    all_to_all(25);
    cycles(100);
    /*verilator unroll_disable*/
    for (int port = 0; port < NUM_AGENTS; port++) begin
      /*verilator unroll_disable*/
      for (int class_index = 0; class_index < NARROW_CLASSES; class_index++) begin
        /*verilator unroll_disable*/
        for (int code = 12; code < 16; code++) begin
          send_narrow(port, class_index, code);
        end
        send_narrow(port, class_index, port);
        expected_drops += 5;
      end
      send_line(port, 12 + (port % 4));
      send_line(port, port);
      expected_drops += 2;
    end
    /*verilator unroll_disable*/
    for (int port = NUM_AGENTS; port < NUM_PORTS; port++) begin
      /*verilator unroll_disable*/
      for (int class_index = 0; class_index < NARROW_CLASSES; class_index++) begin
        send_narrow(port, class_index, port);
        send_narrow(port, class_index, 15);
        expected_drops += 2;
      end
      send_line(port, port);
      expected_drops++;
    end
    cycles(400);
    quiesce_and_check("route errors");
    if (dropped_at_entry != expected_drops) begin
      bench_error($sformatf("%0d flits and lines dropped at entry, expected %0d", dropped_at_entry, expected_drops));
    end
    expect_error_flags(32'h0000_00FF, "ERROR after dropped flits");
    clear_error_flags();
    expect_error_flags(32'h0, "ERROR after the clear");
    test_mode_stores();
  endtask

  // Test mode opens every clock gate, so registers load in every cycle whatever
  // their functional enable. From a fresh reset, agent 0 takes one flit and one
  // line per VC and then holds its credits, while mem0 sends it 10 VC0 requests
  // (one escapes to VC1, 4 wait in node 0's west FIFO and 4 in edge 0's relay,
  // which fills every relay entry) and 5 VC1 lines (header slots 1 to 4 of node 0's west input
  // stay queued). mem0's idle pins then carry another flit and header, and test
  // mode is raised for a while. Everything held must leave with the pin values,
  // except line data, which is in the SRAM.
  task automatic test_mode_stores();
    localparam int FLITS = 10;
    localparam int LINES = 5;
    logic [51:0] pin_flit;
    logic [147:0] pin_beat;
    logic [31:0] scratch_pin;
    longint flits_before;
    longint beats_before;
    int matched;

    grant_narrow[0] = 1;
    grant_lines[0] = 1;
    power_on();
    hold_credits[0] = 1'b1;
    flits_before = delivered[0][CLASS_REQ];
    beats_before = delivered[0][CLASS_DAT];
    /*verilator unroll_disable*/
    for (int index = 0; index < FLITS; index++) begin
      send_narrow(8, CLASS_REQ, 0, 0);
    end
    /*verilator unroll_disable*/
    for (int index = 0; index < LINES; index++) begin
      send_line(8, 0, 1);
    end
    cycles(150);
    if (narrow_count[8][CLASS_REQ] != 0 || line_count[8] != 0 || delivered[0][CLASS_REQ] != flits_before + 2
        || delivered[0][CLASS_DAT] != beats_before + BEATS_PER_LINE) begin
      bench_error($sformatf("test mode setup: mem0 still holds %0d flits and %0d lines, agent0 took %0d flits and %0d beats",
                            narrow_count[8][CLASS_REQ], line_count[8], delivered[0][CLASS_REQ] - flits_before,
                            delivered[0][CLASS_DAT] - beats_before));
    end

    // pin values while idle; destination agent 0 and err clear keep the route
    pin_flit = {$urandom, $urandom};
    pin_flit[3:0] = 4'd0;
    pin_beat = {$urandom, $urandom, $urandom, $urandom, $urandom};
    pin_beat[HEADER_LSB +: 5] = 5'd0;
    idle_flit[8][CLASS_REQ] = 148'(pin_flit);
    idle_flit[8][CLASS_DAT] = pin_beat;
    idle_pins_on[8] = 1'b1;
    cycles(6);

    // the APB scratch register follows pwdata while its gate is open
    u_apb.write(REG_SCRATCH, 32'h600D_5EED);
    test_mode = 1'b1;
    cycles(10);
    scratch_pin = $urandom;
    u_apb.read_pwdata = scratch_pin;
    u_apb.read_pwdata_fixed = 1'b1;
    u_apb.write(REG_ID, scratch_pin);
    u_apb.read_expect(REG_SCRATCH, scratch_pin, "SCRATCH in test mode after a write to ID");
    u_apb.read_pwdata_fixed = 1'b0;
    test_mode = 1'b0;
    cycles(10);
    u_apb.write(REG_SCRATCH, 32'h0);
    u_apb.read_expect(REG_SCRATCH, 32'h0, "SCRATCH after test mode");

    // release agent 0 and log what reaches it
    mark_all_optional();
    start_capture(0);
    hold_credits[0] = 1'b0;
    cycles(200);
    capture_on = 1'b0;
    idle_pins_on[8] = 1'b0;

    if (captured_flits != FLITS - 2) begin
      bench_error($sformatf("test mode: %0d held requests reached agent0, expected %0d", captured_flits, FLITS - 2));
    end
    /*verilator unroll_disable*/
    for (int index = 0; index < captured_flits && index < CAPTURE_DEPTH; index++) begin
      if (captured_flit[index] != pin_flit) begin
        bench_error($sformatf("test mode: held request %0d left as %h, the idle pins carried %h", index,
                              captured_flit[index], pin_flit));
      end
    end
    if (captured_lines != LINES - 1) begin
      bench_error($sformatf("test mode: %0d held lines reached agent0, expected %0d", captured_lines, LINES - 1));
    end
    matched = 0;
    /*verilator unroll_disable*/
    for (int index = 0; index < captured_lines && index < CAPTURE_DEPTH; index++) begin
      logic [4*DATA_WIDTH-1:0] beats = captured_line[index];
      logic [127:0] key = beats[127:0];
      if (line_expected.exists(key)) begin
        matched++;
        /*verilator unroll_disable*/
        for (int beat = 0; beat < BEATS_PER_LINE; beat++) begin
          logic [DATA_WIDTH-1:0] seen = line_beat(beats, beat);
          logic [DATA_WIDTH-1:0] sent = line_beat(line_expected[key].beats, beat);
          if (seen[127:0] != sent[127:0] || seen[147:128] != pin_beat[147:128]) begin
            bench_error($sformatf("test mode: held line %0d beat %0d is %h, expected data %h with header %h", index,
                                  beat, seen, sent[127:0], pin_beat[147:128]));
          end
        end
      end
    end
    if (matched != LINES - 1) begin
      bench_error($sformatf("test mode: %0d of the lines at agent0 carry the data of a held line", matched));
    end

    narrow_expected.delete();
    line_expected.delete();
    core_reset(CORE_RESET_MIN_CYCLES);
    all_to_all(30);
    cycles(200);
    quiesce_and_check("after test mode stores");
    expect_error_flags(32'h0, "ERROR after test mode stores");
  endtask

  initial begin
    int seed;
    cycle = 0;
    errors = 0;
    drop_credits_checked = 0;
    checks_on = 1'b0;
    core_reset_window = 1'b0;
    finished = 1'b0;
    latency_check = 1'b0;
    reset_statistics();
    set_default_partners();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("test %s", test_name);

    case (test_name)
      "workload": test_workload();
      "stream": test_stream();
      "latency": test_latency();
      "resets": test_resets();
      "partner_reset": test_partner_reset();
      "midline": test_midline();
      "two_heads": test_two_heads();
      "bist_apb": test_bist_apb();
      "bist_pin": test_bist_pin();
      "apb": test_apb();
      "credit_max": test_credit_max();
      "route_errors": test_route_errors();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase

    print_delivery();
    finish_run();
  end

endmodule
