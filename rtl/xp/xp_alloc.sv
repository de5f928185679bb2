// Separable input-first switch allocator for one class.
// Every input offers one request: a VC picked round-robin among the heads
// that can leave now, with its output and output VC already chosen (adaptive
// pair by credit count, or the escape move to VC1). Every output then grants
// the requesting head that it granted least recently, so an input is never
// granted twice in one cycle, and both the input's pointer and the output's
// order move in the cycle of the grant.
module xp_alloc #(
  parameter int LEVELS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0][1:0]        head_valid,
  input  logic [3:0][1:0][3:0]   head_exit,
  input  logic [3:0][1:0]        head_dual,
  input  logic [3:0]             input_open,
  input  logic [3:0][1:0]        credit_available,
  input  logic [3:0]             output_open,
  input  logic [3:0]             output_block,
  input  logic [LEVELS-1:0]      east_level,
  input  logic                   east_increment,
  input  logic [LEVELS-1:0]      vertical_level,
  input  logic                   vertical_increment,
  output logic [3:0]             input_grant,
  output logic [3:0]             input_grant_vc,
  output logic [3:0]             output_grant,
  output logic [3:0][3:0]        output_source,
  output logic [3:0]             output_vc
);

  localparam int EAST = 1;
  localparam int VERTICAL = 2;

  logic [3:0]      open0;
  logic [3:0]      open1;
  logic            prefer_east;
  logic [3:0]      vc_pointer;

  for (genvar o = 0; o < 4; o++) begin : g_open
    assign open0[o] = credit_available[o][0] & output_open[o];
    assign open1[o] = credit_available[o][1] & output_open[o];
  end

  // input stage: one request per input
  logic [3:0]      request;
  logic [3:0][3:0] request_mask;
  logic [3:0]      request_vc;
  logic [3:0]      select_vc;

  for (genvar i = 0; i < 4; i++) begin : g_input
    logic [3:0] candidate;
    logic [3:0] adaptive_credit;
    logic [3:0] pick;
    logic       adaptive;
    logic       escape;
    logic       ready0;
    logic       ready1;

    // VC0 head: adaptive outputs first, else escape to VC1 of its exit
    assign candidate = head_exit[i][0] | {1'b0, head_dual[i][0], 2'b00};
    assign adaptive_credit = candidate & open0;
    assign adaptive = |adaptive_credit;
    assign escape = |(head_exit[i][0] & open1);
    assign pick = (adaptive_credit[EAST] & adaptive_credit[VERTICAL]) ? {1'b0, ~prefer_east, prefer_east, 1'b0} : adaptive_credit;
    assign ready0 = head_valid[i][0] & (adaptive | escape) & input_open[i];

    // VC1 head: dimension ordered only
    assign ready1 = head_valid[i][1] & (|(head_exit[i][1] & open1)) & input_open[i];

    assign select_vc[i] = ready1 & (~ready0 | vc_pointer[i]);
    assign request[i] = ready0 | ready1;
    assign request_mask[i] = select_vc[i] ? head_exit[i][1] : (adaptive ? pick : head_exit[i][0]);
    assign request_vc[i] = select_vc[i] | ~adaptive;
  end

  // Output stage. A blocked output refuses at this stage only, which keeps
  // the block off the request path.
  // Each output ranks the heads of its three other inputs, two per input, by
  // their last grant there. older[o][i][j] holds four bits for inputs i < j,
  // bit {vi, vj} set while head (i, vi) ranks ahead of head (j, vj). A grant
  // moves the winning head behind every head of the other inputs and leaves
  // its sibling where it was, so a head is never sent back by its own input's
  // other head, and one that can request is passed over only a bounded
  // number of times.
  logic [3:0][3:0]            wants;
  logic [3:0][3:0]            grant;
  logic [3:0][3:0][3:0][3:0]  older;

  for (genvar o = 0; o < 4; o++) begin : g_output
    for (genvar i = 0; i < 4; i++) begin : g_input
      logic [3:0] beaten_by;

      for (genvar j = 0; j < 4; j++) begin : g_other
        logic [1:0] pair;

        if (i == o || j == o || i == j) begin : g_none
          assign older[o][i][j] = 4'b0000;
        end else if (i < j) begin : g_stored
          logic [3:0] ahead;

          for (genvar k = 0; k < 4; k++) begin : g_bit
            always_ff @(posedge clk) begin
              if (!rst_n) begin
                ahead[k] <= 1'b1;
              end else if (grant[o][i] && select_vc[i] == 1'(k / 2)) begin
                ahead[k] <= 1'b0;
              end else if (grant[o][j] && select_vc[j] == 1'(k % 2)) begin
                ahead[k] <= 1'b1;
              end
            end
          end

          assign older[o][i][j] = ahead;
        end else begin : g_mirror
          // bit {vi, vj} of the pair (j, i) is bit {vj, vi} of (i, j)
          assign older[o][i][j] = ~{older[o][j][i][3], older[o][j][i][1], older[o][j][i][2], older[o][j][i][0]};
        end

        // head (j, select_vc[j]) against head (i, select_vc[i])
        assign pair = {select_vc[j], select_vc[i]};
        assign beaten_by[j] = wants[o][j] & older[o][j][i][pair];
      end

      if (i == o) begin : g_own
        assign wants[o][i] = 1'b0;
        assign grant[o][i] = 1'b0;
      end else begin : g_request
        assign wants[o][i] = request[i] & request_mask[i][o];
        assign grant[o][i] = ~output_block[o] & wants[o][i] & ~(|beaten_by);
      end
    end

    assign output_grant[o] = |grant[o];
    assign output_source[o] = grant[o];
    assign output_vc[o] = |(grant[o] & request_vc);
  end

  assign input_grant_vc = select_vc;

  // The grant check below is armed by the first reset. Until then, as in a
  // netlist whose reset comes from a flop of the top's reset tree, the state
  // is its random start value. The flag feeds only the assertion, so
  // synthesis removes it.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // an input leaves by one output at most
  for (genvar i = 0; i < 4; i++) begin : g_grant
    logic [3:0] taken;

    assign taken = {grant[3][i], grant[2][i], grant[1][i], grant[0][i]};
    assign input_grant[i] = |taken;

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert ((taken & (taken - 1'b1)) == 4'b0000);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        vc_pointer[i] <= 1'b0;
      end else if (input_grant[i]) begin
        vc_pointer[i] <= ~select_vc[i];
      end
    end
  end

  // East or vertical for a VC0 head with both: the one with more VC0 credits
  // after this cycle, east on a tie. The two credit levels are compared for
  // every possible step before the credit pins and the grants settle, and
  // those only select one of the results. With thermometer levels, east >=
  // vertical + step holds when every bit of the shifted vertical level is
  // also set in the east level.
  logic [LEVELS+1:0] east_wide;
  logic [4:0]        at_least;
  logic [3:0]        change;

  assign east_wide = {2'b00, east_level};

  always_comb begin
    for (int step = -2; step <= 2; step++) begin
      logic [LEVELS+1:0] vertical_shifted;
      for (int k = 0; k < LEVELS + 2; k++) begin
        if (k - step < 0) begin
          vertical_shifted[k] = 1'b1;
        end else if (k - step < LEVELS) begin
          vertical_shifted[k] = vertical_level[k - step];
        end else begin
          vertical_shifted[k] = 1'b0;
        end
      end
      at_least[step + 2] = &(east_wide | ~vertical_shifted);
    end
  end

  assign change = {east_increment, vertical_increment, output_grant[EAST] & ~output_vc[EAST], output_grant[VERTICAL] & ~output_vc[VERTICAL]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_east <= 1'b1;
    end else begin
      // east + east_increment - east_take >= vertical + vertical_increment - vertical_take
      case (change)
        4'b0000, 4'b0011, 4'b0101, 4'b1010, 4'b1100, 4'b1111: prefer_east <= at_least[2];
        4'b1000, 4'b0001, 4'b1011, 4'b1101: prefer_east <= at_least[1];
        4'b1001: prefer_east <= at_least[0];
        4'b0100, 4'b0010, 4'b0111, 4'b1110: prefer_east <= at_least[3];
        default: prefer_east <= at_least[4];
      endcase
    end
  end

endmodule
