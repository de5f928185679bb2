// Inbound relay for one narrow class of a memory link.
// Flits from the controller are registered at the pins and queued per VC in
// four-entry FIFOs, except that a flit whose FIFO is empty goes straight on
// when a credit allows. The relay grants the controller its own credits from
// those FIFOs and forwards to the crosspoint against credit counters fed by the
// crosspoint's returns, so neither credit loop grows by the edge registers.
// Both sides are held (counters and outstanding at zero) unless the controller
// and the crosspoint both show ready. Queued flits stay in the FIFOs.
module mesh_relay #(
  parameter int WIDTH = 52
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             mem_ready,
  input  logic             xp_ready,
  input  logic             mem_valid,
  input  logic             mem_vc,
  input  logic [WIDTH-1:0] mem_flit,
  output logic [1:0]       mem_credit,
  output logic             xp_valid,
  output logic             xp_vc,
  output logic [WIDTH-1:0] xp_flit,
  input  logic [1:0]       xp_credit
);

  logic             in_valid;
  logic             in_vc;
  logic [WIDTH-1:0] in_flit;
  logic             link_up;
  logic [1:0]       arrive;
  logic [1:0]       accept;
  logic [1:0]       queued;
  logic [1:0]       push;
  logic [1:0]       pop;
  logic [1:0]       can_send;
  logic [1:0]       sent;
  logic             send;
  logic             send_vc;
  logic             last_vc;
  logic [2:0]       count [2];
  logic [WIDTH-1:0] head [2];
  logic [WIDTH-1:0] source [2];
  logic [3:0]       tx_credits [2];
  logic [2:0]       outstanding [2];
  logic [2:0]       owed [2];
  logic [3:0]       reserved [2];
  logic [1:0]       grant;

  // pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= mem_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_vc   <= mem_vc;
    in_flit <= mem_flit;
  end

  assign link_up = mem_ready && xp_ready;

  // queues and bypass
  // A flit that arrives at a full queue broke the credit rule upstream, so we
  // drop it rather than overwrite the oldest entry. The pin register bypasses
  // only an empty queue, which keeps each VC in order. Every accepted flit is
  // written to a free entry, which keeps the VC choice off the entry clock
  // gates' enables, and a bypassed flit is not pushed.
  for (genvar v = 0; v < 2; v++) begin : g_vc
    assign arrive[v] = in_valid && (in_vc == 1'(v));
    assign accept[v] = arrive[v] && (count[v] != 3'd4);
    assign queued[v] = count[v] != 3'd0;
    assign push[v]   = accept[v] && (queued[v] || !sent[v]);

    mesh_relay_fifo #(
      .WIDTH (WIDTH)
    ) u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .write       (accept[v]),
      .push        (push[v]),
      .push_flit   (in_flit),
      .pop         (pop[v]),
      .head        (head[v]),
      .count       (count[v])
    );

    assign can_send[v] = link_up && (tx_credits[v] != 4'd0) && (queued[v] || arrive[v]);
    assign sent[v]     = send && (send_vc == 1'(v));
    assign pop[v]      = sent[v] && queued[v];
    assign source[v]   = queued[v] ? head[v] : in_flit;
  end

  // VC choice, round robin
  assign send    = |can_send;
  assign send_vc = can_send[1] && (!can_send[0] || !last_vc);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_vc <= 1'b0;
    end else if (send) begin
      last_vc <= send_vc;
    end
  end

  // output register toward the crosspoint
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xp_valid <= 1'b0;
    end else begin
      xp_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    xp_vc   <= send_vc;
    xp_flit <= source[send_vc];
  end

  // credits from the crosspoint, 0..8 per VC
  // A credit that would take a counter past 8 is ignored.
  for (genvar v = 0; v < 2; v++) begin : g_tx_credits
    always_ff @(posedge clk) begin
      if (!rst_n || !link_up) begin
        tx_credits[v] <= 4'd0;
      end else if (xp_credit[v] && (tx_credits[v] != 4'd8 || sent[v])) begin
        tx_credits[v] <= tx_credits[v] + 4'd1 - {3'b000, sent[v]};
      end else begin
        tx_credits[v] <= tx_credits[v] - {3'b000, sent[v]};
      end
    end
  end

  // credits to the controller
  // We grant while the entries in use after this cycle plus the credits still
  // owed stay below four, so the controller never holds more than the FIFO
  // can take. A bypassed flit is accepted and sent in one cycle, so it leaves
  // its entry free.
  for (genvar v = 0; v < 2; v++) begin : g_rx_credits
    assign owed[v]     = outstanding[v] - {2'b00, accept[v] && (outstanding[v] != 3'd0)};
    assign reserved[v] = {1'b0, count[v]} + {3'b000, accept[v]} - {3'b000, sent[v]} + {1'b0, owed[v]};
    assign grant[v]    = link_up && (reserved[v] < 4'd4);

    always_ff @(posedge clk) begin
      if (!rst_n || !link_up) begin
        outstanding[v] <= 3'd0;
      end else begin
        outstanding[v] <= owed[v] + {2'b00, grant[v]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_credit <= 2'b00;
    end else begin
      mem_credit <= grant;
    end
  end

endmodule
