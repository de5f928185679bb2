// Four-state run of the mesh RTL in Icarus: no control output may be X or Z
`timescale 1ns/1ps

// Link partner: sends within its credits, sinks everything, returns credits
// and watches the mesh's outputs on its link.
module xsim_partner #(
  parameter string NAME = "agent0",
  parameter int    OWN_CODE = 0,
  parameter int    NARROW_CREDITS = 4,
  parameter int    SEED = 1
) (
  input  logic         clk,
  input  logic         send_enable,
  input  logic         watch,

  output logic         rx_req_valid,
  output logic         rx_req_vc,
  output logic [51:0]  rx_req_flit,
  input  logic [1:0]   rx_req_credit,
  output logic         rx_snp_valid,
  output logic         rx_snp_vc,
  output logic [39:0]  rx_snp_flit,
  input  logic [1:0]   rx_snp_credit,
  output logic         rx_rsp_valid,
  output logic         rx_rsp_vc,
  output logic [27:0]  rx_rsp_flit,
  input  logic [1:0]   rx_rsp_credit,
  output logic         rx_dat_valid,
  output logic         rx_dat_vc,
  output logic [147:0] rx_dat_flit,
  input  logic [1:0]   rx_dat_credit,
  output logic         rx_ready,

  input  logic         tx_req_valid,
  input  logic         tx_req_vc,
  input  logic [51:0]  tx_req_flit,
  output logic [1:0]   tx_req_credit,
  input  logic         tx_snp_valid,
  input  logic         tx_snp_vc,
  input  logic [39:0]  tx_snp_flit,
  output logic [1:0]   tx_snp_credit,
  input  logic         tx_rsp_valid,
  input  logic         tx_rsp_vc,
  input  logic [27:0]  tx_rsp_flit,
  output logic [1:0]   tx_rsp_credit,
  input  logic         tx_dat_valid,
  input  logic         tx_dat_vc,
  input  logic [147:0] tx_dat_flit,
  output logic [1:0]   tx_dat_credit,
  input  logic         tx_ready,

  output int           unknowns,
  output int           sent,
  output int           received
);

  localparam int LINE_CREDITS = 16;

  // Icarus 13 answers $isunknown wrongly for a concatenation, so we test the
  // XOR reduction instead.
  function automatic logic unknown(input logic [147:0] value);
    unknown = (^value) === 1'bx;
  endfunction

  integer seed = SEED;
  logic   ready_seen;
  int     send_credits [4][2];
  int     owed [4][2];
  int     send_beat;
  int     receive_beat;
  logic   line_vc;
  logic [19:0] line_header;

  // mesh outputs by class
  logic         out_valid [4];
  logic         out_vc [4];
  logic [147:0] out_flit [4];
  logic [1:0]   out_credit [4];
  int           flit_width [4];

  assign out_valid[0] = tx_req_valid;
  assign out_valid[1] = tx_snp_valid;
  assign out_valid[2] = tx_rsp_valid;
  assign out_valid[3] = tx_dat_valid;
  assign out_vc[0] = tx_req_vc;
  assign out_vc[1] = tx_snp_vc;
  assign out_vc[2] = tx_rsp_vc;
  assign out_vc[3] = tx_dat_vc;
  assign out_flit[0] = {96'd0, tx_req_flit};
  assign out_flit[1] = {108'd0, tx_snp_flit};
  assign out_flit[2] = {120'd0, tx_rsp_flit};
  assign out_flit[3] = tx_dat_flit;
  assign out_credit[0] = rx_req_credit;
  assign out_credit[1] = rx_snp_credit;
  assign out_credit[2] = rx_rsp_credit;
  assign out_credit[3] = rx_dat_credit;

  initial begin
    flit_width[0] = 52;
    flit_width[1] = 40;
    flit_width[2] = 28;
    flit_width[3] = 148;
  end

  function automatic string class_tag(input int index);
    case (index)
      0: class_tag = "req";
      1: class_tag = "snp";
      2: class_tag = "rsp";
      default: class_tag = "dat";
    endcase
  endfunction

  // any legal code except our own link's
  function automatic logic [3:0] destination();
    int code;
    code = $unsigned($random(seed)) % 11;
    if (code >= OWN_CODE) begin
      code = code + 1;
    end
    destination = code[3:0];
  endfunction

  function automatic logic [147:0] random_bits();
    random_bits = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
  endfunction

  initial begin
    rx_req_valid = 1'b0;
    rx_req_vc = 1'b0;
    rx_req_flit = '0;
    rx_snp_valid = 1'b0;
    rx_snp_vc = 1'b0;
    rx_snp_flit = '0;
    rx_rsp_valid = 1'b0;
    rx_rsp_vc = 1'b0;
    rx_rsp_flit = '0;
    rx_dat_valid = 1'b0;
    rx_dat_vc = 1'b0;
    rx_dat_flit = '0;
    rx_ready = 1'b1;
    tx_req_credit = 2'b00;
    tx_snp_credit = 2'b00;
    tx_rsp_credit = 2'b00;
    tx_dat_credit = 2'b00;
    ready_seen = 1'b0;
    send_beat = 0;
    receive_beat = 0;
    line_vc = 1'b0;
    line_header = '0;
    unknowns = 0;
    sent = 0;
    received = 0;
    for (int c = 0; c < 4; c++) begin
      for (int v = 0; v < 2; v++) begin
        send_credits[c][v] = 0;
        owed[c][v] = 0;
      end
    end
  end

  // unknown control outputs, and unknown flit bits while valid
  task automatic report(input string signal, input logic [147:0] value);
    unknowns = unknowns + 1;
    if (unknowns <= 20) begin
      $display("X  %t  %s_%s = %0h", $time, NAME, signal, value);
    end
  endtask

  always @(posedge clk) begin
    if (watch) begin
      if (unknown(tx_ready)) report("tx_ready", {147'd0, tx_ready});
      for (int c = 0; c < 4; c++) begin
        if (unknown(out_valid[c])) report({"tx_", class_tag(c), "_valid"}, {147'd0, out_valid[c]});
        if (unknown(out_vc[c])) report({"tx_", class_tag(c), "_vc"}, {147'd0, out_vc[c]});
        if (unknown(out_credit[c])) report({"rx_", class_tag(c), "_credit"}, {146'd0, out_credit[c]});
        if (out_valid[c] === 1'b1 && unknown(out_flit[c])) report({"tx_", class_tag(c), "_flit"}, out_flit[c]);
      end
    end
  end

  // credits from the mesh, counted once its ready is registered here
  logic [1:0] credit_in [4];
  assign credit_in[0] = rx_req_credit;
  assign credit_in[1] = rx_snp_credit;
  assign credit_in[2] = rx_rsp_credit;
  assign credit_in[3] = rx_dat_credit;

  always @(posedge clk) begin
    logic [1:0] credit_out [4];
    logic       send_valid [3];
    logic       send_vc [3];
    logic [51:0] send_flit [3];
    logic [147:0] payload;
    int         vc;

    payload = random_bits();

    for (int c = 0; c < 4; c++) begin
      for (int v = 0; v < 2; v++) begin
        if (!ready_seen) begin
          send_credits[c][v] = 0;
        end else if (credit_in[c][v] === 1'b1) begin
          send_credits[c][v] = send_credits[c][v] + 1;
        end
      end
    end

    // narrow flits
    for (int c = 0; c < 3; c++) begin
      send_valid[c] = 1'b0;
      send_vc[c] = 1'b0;
      send_flit[c] = {$random(seed), $random(seed)};
      vc = $random(seed) & 1;
      if (send_credits[c][vc] == 0) begin
        vc = 1 - vc;
      end
      if (send_enable && ready_seen && ($random(seed) & 3) == 0 && send_credits[c][vc] > 0) begin
        send_credits[c][vc] = send_credits[c][vc] - 1;
        send_valid[c] = 1'b1;
        send_vc[c] = vc[0];
        send_flit[c][3:0] = destination();
        sent = sent + 1;
      end
    end
    rx_req_valid <= send_valid[0];
    rx_req_vc <= send_vc[0];
    rx_req_flit <= send_flit[0];
    rx_snp_valid <= send_valid[1];
    rx_snp_vc <= send_vc[1];
    rx_snp_flit <= send_flit[1][39:0];
    rx_rsp_valid <= send_valid[2];
    rx_rsp_vc <= send_vc[2];
    rx_rsp_flit <= send_flit[2][27:0];

    // data lines: four consecutive beats, the credit taken at beat 0
    if (send_beat == 0) begin
      vc = $random(seed) & 1;
      if (send_credits[3][vc] == 0) begin
        vc = 1 - vc;
      end
      if (send_enable && ready_seen && ($random(seed) & 7) == 0 && send_credits[3][vc] > 0) begin
        send_credits[3][vc] = send_credits[3][vc] - 1;
        line_vc = vc[0];
        line_header = {$random(seed)};
        line_header[3:0] = destination();
        line_header[4] = 1'b0;
        send_beat = 1;
        sent = sent + 1;
        rx_dat_valid <= 1'b1;
        rx_dat_vc <= line_vc;
        rx_dat_flit <= {line_header, payload[127:0]};
      end else begin
        rx_dat_valid <= 1'b0;
        rx_dat_flit <= random_bits();
      end
    end else begin
      rx_dat_valid <= 1'b1;
      rx_dat_vc <= line_vc;
      rx_dat_flit <= {line_header, payload[127:0]};
      send_beat = (send_beat + 1) % 4;
    end

    // receive side: grant every entry on start-up, then one back per flit or line
    for (int c = 0; c < 4; c++) begin
      if (tx_ready !== 1'b1 || !ready_seen) begin
        for (int v = 0; v < 2; v++) begin
          owed[c][v] = (c == 3) ? LINE_CREDITS : NARROW_CREDITS;
        end
      end else if (out_valid[c] === 1'b1) begin
        if (c < 3 || receive_beat == 0) begin
          owed[c][out_vc[c]] = owed[c][out_vc[c]] + 1;
          received = received + 1;
        end
      end
      for (int v = 0; v < 2; v++) begin
        credit_out[c][v] = 1'b0;
        if (ready_seen && tx_ready === 1'b1 && owed[c][v] > 0) begin
          credit_out[c][v] = 1'b1;
          owed[c][v] = owed[c][v] - 1;
        end
      end
    end
    if (out_valid[3] === 1'b1 || receive_beat != 0) begin
      receive_beat = (receive_beat + 1) % 4;
    end
    if (!ready_seen) begin
      receive_beat = 0;
    end
    tx_req_credit <= credit_out[0];
    tx_snp_credit <= credit_out[1];
    tx_rsp_credit <= credit_out[2];
    tx_dat_credit <= credit_out[3];

    ready_seen <= (tx_ready === 1'b1);
  end

endmodule


module xsim_tb;

  localparam real CLK_PERIOD = 1.0667;
  localparam real PCLK_PERIOD = 10.0;
  localparam int  RESET_CYCLES = 64;
  localparam int  RUN_CYCLES = 800;
  localparam int  BIST_LIMIT = 1500;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic send_enable = 1'b0;
  logic watch = 1'b0;
  int   cycle = 0;
  int   apb_unknowns = 0;
  int   apb_errors = 0;
  int   top_unknowns = 0;

  // X or Z in any bit
  function automatic logic unknown(input logic [147:0] value);
    unknown = (^value) === 1'bx;
  endfunction

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // APB and test pins
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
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

`define LINK_WIRES(p) \
  logic p``_rx_req_valid, p``_rx_req_vc, p``_tx_req_valid, p``_tx_req_vc; \
  logic [51:0] p``_rx_req_flit, p``_tx_req_flit; \
  logic [1:0] p``_rx_req_credit, p``_tx_req_credit; \
  logic p``_rx_snp_valid, p``_rx_snp_vc, p``_tx_snp_valid, p``_tx_snp_vc; \
  logic [39:0] p``_rx_snp_flit, p``_tx_snp_flit; \
  logic [1:0] p``_rx_snp_credit, p``_tx_snp_credit; \
  logic p``_rx_rsp_valid, p``_rx_rsp_vc, p``_tx_rsp_valid, p``_tx_rsp_vc; \
  logic [27:0] p``_rx_rsp_flit, p``_tx_rsp_flit; \
  logic [1:0] p``_rx_rsp_credit, p``_tx_rsp_credit; \
  logic p``_rx_dat_valid, p``_rx_dat_vc, p``_tx_dat_valid, p``_tx_dat_vc; \
  logic [147:0] p``_rx_dat_flit, p``_tx_dat_flit; \
  logic [1:0] p``_rx_dat_credit, p``_tx_dat_credit; \
  logic p``_tx_ready, p``_rx_ready; \
  int p``_unknowns, p``_sent, p``_received;

`define LINK_PORTS(p) \
  .p``_rx_req_valid(p``_rx_req_valid), .p``_rx_req_vc(p``_rx_req_vc), .p``_rx_req_flit(p``_rx_req_flit), \
  .p``_rx_req_credit(p``_rx_req_credit), .p``_tx_req_valid(p``_tx_req_valid), .p``_tx_req_vc(p``_tx_req_vc), \
  .p``_tx_req_flit(p``_tx_req_flit), .p``_tx_req_credit(p``_tx_req_credit), \
  .p``_rx_snp_valid(p``_rx_snp_valid), .p``_rx_snp_vc(p``_rx_snp_vc), .p``_rx_snp_flit(p``_rx_snp_flit), \
  .p``_rx_snp_credit(p``_rx_snp_credit), .p``_tx_snp_valid(p``_tx_snp_valid), .p``_tx_snp_vc(p``_tx_snp_vc), \
  .p``_tx_snp_flit(p``_tx_snp_flit), .p``_tx_snp_credit(p``_tx_snp_credit), \
  .p``_rx_rsp_valid(p``_rx_rsp_valid), .p``_rx_rsp_vc(p``_rx_rsp_vc), .p``_rx_rsp_flit(p``_rx_rsp_flit), \
  .p``_rx_rsp_credit(p``_rx_rsp_credit), .p``_tx_rsp_valid(p``_tx_rsp_valid), .p``_tx_rsp_vc(p``_tx_rsp_vc), \
  .p``_tx_rsp_flit(p``_tx_rsp_flit), .p``_tx_rsp_credit(p``_tx_rsp_credit), \
  .p``_rx_dat_valid(p``_rx_dat_valid), .p``_rx_dat_vc(p``_rx_dat_vc), .p``_rx_dat_flit(p``_rx_dat_flit), \
  .p``_rx_dat_credit(p``_rx_dat_credit), .p``_tx_dat_valid(p``_tx_dat_valid), .p``_tx_dat_vc(p``_tx_dat_vc), \
  .p``_tx_dat_flit(p``_tx_dat_flit), .p``_tx_dat_credit(p``_tx_dat_credit), \
  .p``_tx_ready(p``_tx_ready), .p``_rx_ready(p``_rx_ready),

`define PARTNER(p, code, credits, seed) \
  xsim_partner #(.NAME(`"p`"), .OWN_CODE(code), .NARROW_CREDITS(credits), .SEED(seed)) u_``p ( \
    .clk(clk), .send_enable(send_enable), .watch(watch), \
    .rx_req_valid(p``_rx_req_valid), .rx_req_vc(p``_rx_req_vc), .rx_req_flit(p``_rx_req_flit), \
    .rx_req_credit(p``_rx_req_credit), .rx_snp_valid(p``_rx_snp_valid), .rx_snp_vc(p``_rx_snp_vc), \
    .rx_snp_flit(p``_rx_snp_flit), .rx_snp_credit(p``_rx_snp_credit), .rx_rsp_valid(p``_rx_rsp_valid), \
    .rx_rsp_vc(p``_rx_rsp_vc), .rx_rsp_flit(p``_rx_rsp_flit), .rx_rsp_credit(p``_rx_rsp_credit), \
    .rx_dat_valid(p``_rx_dat_valid), .rx_dat_vc(p``_rx_dat_vc), .rx_dat_flit(p``_rx_dat_flit), \
    .rx_dat_credit(p``_rx_dat_credit), .rx_ready(p``_rx_ready), \
    .tx_req_valid(p``_tx_req_valid), .tx_req_vc(p``_tx_req_vc), .tx_req_flit(p``_tx_req_flit), \
    .tx_req_credit(p``_tx_req_credit), .tx_snp_valid(p``_tx_snp_valid), .tx_snp_vc(p``_tx_snp_vc), \
    .tx_snp_flit(p``_tx_snp_flit), .tx_snp_credit(p``_tx_snp_credit), .tx_rsp_valid(p``_tx_rsp_valid), \
    .tx_rsp_vc(p``_tx_rsp_vc), .tx_rsp_flit(p``_tx_rsp_flit), .tx_rsp_credit(p``_tx_rsp_credit), \
    .tx_dat_valid(p``_tx_dat_valid), .tx_dat_vc(p``_tx_dat_vc), .tx_dat_flit(p``_tx_dat_flit), \
    .tx_dat_credit(p``_tx_dat_credit), .tx_ready(p``_tx_ready), \
    .unknowns(p``_unknowns), .sent(p``_sent), .received(p``_received));

  `LINK_WIRES(agent0)
  `LINK_WIRES(agent1)
  `LINK_WIRES(agent2)
  `LINK_WIRES(agent3)
  `LINK_WIRES(agent4)
  `LINK_WIRES(agent5)
  `LINK_WIRES(agent6)
  `LINK_WIRES(agent7)
  `LINK_WIRES(mem0)
  `LINK_WIRES(mem1)
  `LINK_WIRES(mem2)
  `LINK_WIRES(mem3)

  mesh dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    `LINK_PORTS(agent0)
    `LINK_PORTS(agent1)
    `LINK_PORTS(agent2)
    `LINK_PORTS(agent3)
    `LINK_PORTS(agent4)
    `LINK_PORTS(agent5)
    `LINK_PORTS(agent6)
    `LINK_PORTS(agent7)
    `LINK_PORTS(mem0)
    `LINK_PORTS(mem1)
    `LINK_PORTS(mem2)
    `LINK_PORTS(mem3)
    .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb), .apb_pprot(apb_pprot), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out),
    .mbist_en(mbist_en), .mbist_done(mbist_done), .mbist_fail(mbist_fail)
  );

  // Memory controllers grant 6 narrow credits (the partner rule), agents 4.
  `PARTNER(agent0, 0, 4, 101)
  `PARTNER(agent1, 1, 4, 102)
  `PARTNER(agent2, 2, 4, 103)
  `PARTNER(agent3, 3, 4, 104)
  `PARTNER(agent4, 4, 4, 105)
  `PARTNER(agent5, 5, 4, 106)
  `PARTNER(agent6, 6, 4, 107)
  `PARTNER(agent7, 7, 4, 108)
  `PARTNER(mem0, 8, 6, 109)
  `PARTNER(mem1, 9, 6, 110)
  `PARTNER(mem2, 10, 6, 111)
  `PARTNER(mem3, 11, 6, 112)

  // top pins outside the links
  always @(posedge clk) begin
    if (watch) begin
      cycle <= cycle + 1;
      if (unknown(mbist_done)) begin
        top_unknowns = top_unknowns + 1;
        if (top_unknowns <= 20) $display("X  %t  mbist_done = %b", $time, mbist_done);
      end
      if (unknown(mbist_fail)) begin
        top_unknowns = top_unknowns + 1;
        if (top_unknowns <= 20) $display("X  %t  mbist_fail = %b", $time, mbist_fail);
      end
      if (unknown(scan_out)) begin
        top_unknowns = top_unknowns + 1;
        if (top_unknowns <= 20) $display("X  %t  scan_out = %b", $time, scan_out);
      end
    end
  end

  always @(posedge pclk) begin
    if (watch && unknown({apb_pready, apb_pslverr})) begin
      apb_unknowns = apb_unknowns + 1;
      if (apb_unknowns <= 20) $display("X  %t  apb_pready = %b, apb_pslverr = %b", $time, apb_pready,
                                       apb_pslverr);
    end
  end

  // APB transfer; read data counts in the cycle that completes it
  task automatic apb_transfer(input logic [11:0] address, input logic write, input logic [31:0] data,
                              input logic [3:0] strobe, input logic expect_error,
                              input logic [31:0] expected, input logic [31:0] mask);
    int waited;
    waited = 0;
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwrite <= write;
    apb_pwdata <= data;
    apb_pstrb <= strobe;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waited < 32) begin
      waited++;
      @(posedge pclk);
    end
    if (apb_pready !== 1'b1 || apb_pslverr !== expect_error) begin
      apb_errors++;
      $display("APB %s of 0x%03h: pready %b, pslverr %b, expected 1 and %b", write ? "write" : "read",
               address, apb_pready, apb_pslverr, expect_error);
    end
    if (!write && unknown(apb_prdata)) begin
      apb_unknowns++;
      $display("X  %t  apb_prdata = %b (read of 0x%03h)", $time, apb_prdata, address);
    end else if (!write && (apb_prdata & mask) !== (expected & mask)) begin
      apb_errors++;
      $display("APB read of 0x%03h: 0x%08h, expected 0x%08h", address, apb_prdata, expected);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    int unknowns;
    int sent;
    int received;
    int bist_cycles;

    $timeformat(-9, 1, " ns", 10);
    $display("Control outputs, each checked for X or Z on every clk edge from the release of reset:");
    $display("  agentN_ and memN_ tx_ready, tx_{req,snp,rsp,dat}_valid, tx_{req,snp,rsp,dat}_vc, rx_{req,snp,rsp,dat}_credit[1:0]");
    $display("    (a partner acts on them in every cycle), for agent0 to agent7 and mem0 to mem3: 12 x 17 = 204 bits");
    $display("  mbist_done, mbist_fail (levels read by the tester at any time), scan_out[19:0] (test pins, tied in RTL)");
    $display("On every pclk edge: apb_pready, apb_pslverr (APB handshake); apb_prdata in every completed read");
    $display("Payload tx_*_flit only while its valid is 1 (it is undefined only after link rules 8 and 10, which this run does not break)");

    // reset with every input defined
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    watch = 1'b1;
    repeat (20) @(posedge clk);
    send_enable = 1'b1;

    // register traffic beside the links
    apb_transfer(12'h000, 1'b0, '0, 4'h0, 1'b0, 32'h5046_4D01, 32'hFFFF_FFFF);
    apb_transfer(12'h018, 1'b1, 32'hA5C3_0F96, 4'hF, 1'b0, '0, '0);
    apb_transfer(12'h018, 1'b0, '0, 4'h0, 1'b0, 32'hA5C3_0F96, 32'hFFFF_FFFF);
    apb_transfer(12'h004, 1'b1, 32'h0, 4'hF, 1'b0, '0, '0);
    apb_transfer(12'h004, 1'b0, '0, 4'h0, 1'b0, 32'h0, 32'hFFFF_FFFF);
    apb_transfer(12'h00C, 1'b0, '0, 4'h0, 1'b0, 32'h0, 32'hFFFF_FFFF);
    apb_transfer(12'h010, 1'b0, '0, 4'h0, 1'b0, 32'h0, 32'hFFFF_FFFF);
    apb_transfer(12'h014, 1'b0, '0, 4'h0, 1'b0, 32'h0, 32'hFFFF_FFFF);
    apb_transfer(12'h100, 1'b0, '0, 4'h0, 1'b1, 32'h0, 32'hFFFF_FFFF);
    apb_transfer(12'h004, 1'b1, 32'h1, 4'hF, 1'b0, '0, '0);
    apb_transfer(12'h004, 1'b0, '0, 4'h0, 1'b0, 32'h1, 32'hFFFF_FFFF);

    while (cycle < RUN_CYCLES) @(posedge clk);
    send_enable = 1'b0;
    repeat (100) @(posedge clk);
    apb_transfer(12'h014, 1'b0, '0, 4'h0, 1'b0, 32'h0, 32'hFFFF_FFFF);

    // BIST from the pin, which reads every SRAM row after writing it
    mbist_en = 1'b1;
    bist_cycles = 0;
    while (mbist_done !== 1'b1 && bist_cycles < BIST_LIMIT) begin
      @(posedge clk);
      bist_cycles++;
    end
    repeat (8) @(posedge clk);
    $display("BIST: done %b, fail %b after %0d cycles", mbist_done, mbist_fail, bist_cycles);
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) begin
      apb_errors++;
    end
    apb_transfer(12'h00C, 1'b0, '0, 4'h0, 1'b0, 32'hA, 32'hFFFF_FFFF);
    apb_transfer(12'h010, 1'b0, '0, 4'h0, 1'b0, 32'h0, 32'hFFFF_FFFF);

    unknowns = top_unknowns + apb_unknowns + agent0_unknowns + agent1_unknowns + agent2_unknowns
             + agent3_unknowns + agent4_unknowns + agent5_unknowns + agent6_unknowns + agent7_unknowns
             + mem0_unknowns + mem1_unknowns + mem2_unknowns + mem3_unknowns;
    sent = agent0_sent + agent1_sent + agent2_sent + agent3_sent + agent4_sent + agent5_sent + agent6_sent
         + agent7_sent + mem0_sent + mem1_sent + mem2_sent + mem3_sent;
    received = agent0_received + agent1_received + agent2_received + agent3_received + agent4_received
             + agent5_received + agent6_received + agent7_received + mem0_received + mem1_received
             + mem2_received + mem3_received;
    $display("%0d clk cycles checked after reset, %0d flits and lines sent, %0d received", cycle, sent, received);

    if (unknowns != 0) begin
      $display("%0d unknown samples", unknowns);
      $display("XSIM FAIL: unknown control outputs");
      $fatal(1);
    end

    // X in a condition takes the else branch in RTL simulation, so a lost
    // reset can drop traffic without any unknown output. Count it as well.
    if (apb_errors != 0 || sent == 0 || received != sent) begin
      $display("XSIM FAIL: %0d APB errors, %0d sent, %0d received", apb_errors, sent, received);
      $fatal(1);
    end
    $display("XSIM PASS");
    $finish;
  end

  initial begin
    #50us;
    $display("XSIM FAIL: watchdog");
    $fatal(1);
  end

endmodule
