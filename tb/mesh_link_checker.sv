// Link rule assertions and delivery monitor for one link of the mesh
module mesh_link_checker
  import mesh_ref_pkg::*;
  import mesh_tb_pkg::*;
  import mesh_scoreboard_pkg::*;
#(
  parameter int PORT = 0
) (
  input logic         clk,

  input logic         rx_req_valid,
  input logic         rx_req_vc,
  input logic [51:0]   rx_req_flit,
  input logic [1:0]   rx_req_credit,
  input logic         rx_snp_valid,
  input logic         rx_snp_vc,
  input logic [39:0]   rx_snp_flit,
  input logic [1:0]   rx_snp_credit,
  input logic         rx_rsp_valid,
  input logic         rx_rsp_vc,
  input logic [27:0]   rx_rsp_flit,
  input logic [1:0]   rx_rsp_credit,
  input logic         rx_dat_valid,
  input logic         rx_dat_vc,
  input logic [147:0]  rx_dat_flit,
  input logic [1:0]   rx_dat_credit,
  input logic         rx_ready,

  input logic         tx_req_valid,
  input logic         tx_req_vc,
  input logic [51:0]  tx_req_flit,
  input logic [1:0]   tx_req_credit,
  input logic         tx_snp_valid,
  input logic         tx_snp_vc,
  input logic [39:0]  tx_snp_flit,
  input logic [1:0]   tx_snp_credit,
  input logic         tx_rsp_valid,
  input logic         tx_rsp_vc,
  input logic [27:0]  tx_rsp_flit,
  input logic [1:0]   tx_rsp_credit,
  input logic         tx_dat_valid,
  input logic         tx_dat_vc,
  input logic [147:0] tx_dat_flit,
  input logic [1:0]   tx_dat_credit,
  input logic         tx_ready
);

  // Registers on the edge stage of a memory link add two cycles between the
  // controller's ready and what the corner crosspoint does with it.
  localparam bit MEMORY = PORT >= NUM_AGENTS;
  localparam int PARTNER_GRACE = MEMORY ? 5 : 3;
  localparam int NARROW_GRACE = 2;
  localparam int DATA_GRACE = 5;

  // The mesh's transmit counters are followed in the crosspoint's own cycles.
  // A grant in cycle x puts a flit on the crosspoint pin in x+1 and beat 0 of
  // a line in x+3. In x the counter adds the credit that was on the
  // crosspoint pin in x, and the partner's ready as registered in x is its pin
  // in x-1. A memory link's edge stage adds one register to each of these.
  localparam int EDGE = MEMORY ? 1 : 0;
  localparam int HISTORY = 8;

  logic         mesh_valid [NUM_CLASSES];
  logic         mesh_vc [NUM_CLASSES];
  logic [147:0] mesh_flit [NUM_CLASSES];
  logic [1:0]   partner_credit [NUM_CLASSES];
  logic         partner_valid [NUM_CLASSES];
  logic         partner_vc [NUM_CLASSES];
  logic [1:0]   mesh_credit [NUM_CLASSES];
  int           partner_destination [NUM_CLASSES];

  assign mesh_valid[CLASS_REQ] = tx_req_valid;
  assign mesh_valid[CLASS_SNP] = tx_snp_valid;
  assign mesh_valid[CLASS_RSP] = tx_rsp_valid;
  assign mesh_valid[CLASS_DAT] = tx_dat_valid;
  assign mesh_vc[CLASS_REQ] = tx_req_vc;
  assign mesh_vc[CLASS_SNP] = tx_snp_vc;
  assign mesh_vc[CLASS_RSP] = tx_rsp_vc;
  assign mesh_vc[CLASS_DAT] = tx_dat_vc;
  assign mesh_flit[CLASS_REQ] = 148'(tx_req_flit);
  assign mesh_flit[CLASS_SNP] = 148'(tx_snp_flit);
  assign mesh_flit[CLASS_RSP] = 148'(tx_rsp_flit);
  assign mesh_flit[CLASS_DAT] = tx_dat_flit;
  assign partner_credit[CLASS_REQ] = tx_req_credit;
  assign partner_credit[CLASS_SNP] = tx_snp_credit;
  assign partner_credit[CLASS_RSP] = tx_rsp_credit;
  assign partner_credit[CLASS_DAT] = tx_dat_credit;

  assign partner_valid[CLASS_REQ] = rx_req_valid;
  assign partner_valid[CLASS_SNP] = rx_snp_valid;
  assign partner_valid[CLASS_RSP] = rx_rsp_valid;
  assign partner_valid[CLASS_DAT] = rx_dat_valid;
  assign partner_vc[CLASS_REQ] = rx_req_vc;
  assign partner_vc[CLASS_SNP] = rx_snp_vc;
  assign partner_vc[CLASS_RSP] = rx_rsp_vc;
  assign partner_vc[CLASS_DAT] = rx_dat_vc;
  assign partner_destination[CLASS_REQ] = int'(rx_req_flit[3:0]);
  assign partner_destination[CLASS_SNP] = int'(rx_snp_flit[3:0]);
  assign partner_destination[CLASS_RSP] = int'(rx_rsp_flit[3:0]);
  assign partner_destination[CLASS_DAT] = int'(rx_dat_flit[HEADER_LSB +: 4]);
  assign mesh_credit[CLASS_REQ] = rx_req_credit;
  assign mesh_credit[CLASS_SNP] = rx_snp_credit;
  assign mesh_credit[CLASS_RSP] = rx_rsp_credit;
  assign mesh_credit[CLASS_DAT] = rx_dat_credit;

  // credits held by each side as the other side granted them
  int mesh_avail [NUM_CLASSES][2];
  int partner_avail [NUM_CLASSES][2];

  // samples since each ready fell, 0 while high
  int partner_low;
  int mesh_low;
  int mesh_low_previous;

  // pins of the last samples, index 0 the current one
  logic [HISTORY-1:0] partner_ready_seen;
  logic [HISTORY-1:0] mesh_ready_seen;
  logic [1:0]         credit_seen [NUM_CLASSES][HISTORY];

  // line being received from the mesh, and line being sent by the partner
  int beat;
  int line_vc;
  logic [4*DATA_WIDTH-1:0] beats;
  longint first_beat_cycle;
  bit line_granted_ready;
  bit line_in_partner_reset;
  int partner_beat;

  // credits of dropped flits and lines, one place per cycle since the flit
  localparam int DROP_CREDIT_CYCLES = 2;
  logic [DROP_CREDIT_CYCLES:0] drop_credit_due [NUM_CLASSES][2];

  string link;

  initial begin
    link = port_name(PORT);
    clear();
  end

  function automatic void clear();
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      for (int vc = 0; vc < 2; vc++) begin
        mesh_avail[class_index][vc] = 0;
        partner_avail[class_index][vc] = 0;
      end
    end
    partner_low = 1;
    mesh_low = 1;
    mesh_low_previous = 1;
    partner_ready_seen = '0;
    mesh_ready_seen = '0;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      for (int age = 0; age < HISTORY; age++) begin
        credit_seen[class_index][age] = 2'b00;
      end
    end
    beat = 0;
    line_vc = 0;
    beats = '0;
    first_beat_cycle = 0;
    line_granted_ready = 1'b1;
    line_in_partner_reset = 1'b0;
    partner_beat = 0;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      drop_credit_due[class_index][0] = '0;
      drop_credit_due[class_index][1] = '0;
    end
  endfunction

  // Samples from a grant to its flit or beat 0 on these pins, and from the
  // pins of the ready and the credit that the counter uses in the grant cycle.
  function automatic int grant_lag(int class_index);
    return ((class_index == CLASS_DAT) ? 3 : 1) + EDGE;
  endfunction

  function automatic int ready_age(int class_index);
    return grant_lag(class_index) + 1 + EDGE;
  endfunction

  function automatic int credit_age(int class_index);
    return grant_lag(class_index) + EDGE;
  endfunction

  // Rules 5 and 6: nothing new starts toward a partner whose ready, as
  // registered on entry, is low.
  function automatic bit granted_with_ready(int class_index);
    return partner_ready_seen[ready_age(class_index)];
  endfunction

  // mesh sends: credit, ready and framing rules, then the scoreboard
  function automatic void check_mesh_sends();
    check_mesh_line();
    for (int class_index = 0; class_index < NARROW_CLASSES; class_index++) begin
      int vc = int'(mesh_vc[class_index]);
      if (mesh_valid[class_index]) begin
        check_mesh_flit(class_index, vc);
      end
    end
  endfunction

  function automatic void check_mesh_flit(int class_index, int vc);
    bit ready_at_grant = granted_with_ready(class_index);
    transfers_seen[PORT][class_index]++;
    assert (mesh_low <= NARROW_GRACE)
    else bench_error($sformatf("%s: %s flit sent while the mesh's tx_ready is low", link, class_name(class_index)));
    assert (ready_at_grant)
    else bench_error($sformatf("%s: %s flit on VC%0d granted while the partner's registered ready was low (rx_ready low %0d cycles before it reached the pin)",
                               link, class_name(class_index), vc, ready_age(class_index)));
    assert (mesh_avail[class_index][vc] > 0)
    else bench_error($sformatf("%s: %s flit sent on VC%0d without credit (partner not ready for %0d cycles)", link,
                               class_name(class_index), vc, partner_low));
    if (mesh_avail[class_index][vc] > 0) begin
      mesh_avail[class_index][vc]--;
    end
    if (partner_reset[PORT]) begin
      discard_narrow(PORT, class_index, mesh_flit[class_index][51:0], ready_at_grant);
    end else begin
      deliver_narrow(PORT, class_index, mesh_flit[class_index][51:0], vc, cycle);
    end
  endfunction

  function automatic void check_mesh_line();
    if (mesh_valid[CLASS_DAT]) begin
      transfers_seen[PORT][CLASS_DAT]++;
      if (beat == 0) begin
        line_vc = int'(mesh_vc[CLASS_DAT]);
        first_beat_cycle = cycle;
        line_granted_ready = granted_with_ready(CLASS_DAT);
        line_in_partner_reset = 1'b0;
        assert (mesh_low <= DATA_GRACE)
        else bench_error($sformatf("%s: line started while the mesh's tx_ready is low", link));
        assert (line_granted_ready)
        else bench_error($sformatf("%s: line on VC%0d granted while the partner's registered ready was low (rx_ready low %0d cycles before beat 0)",
                                   link, line_vc, ready_age(CLASS_DAT)));
        assert (mesh_avail[CLASS_DAT][line_vc] > 0)
        else bench_error($sformatf("%s: line sent on VC%0d without credit (partner not ready for %0d cycles)", link,
                                 line_vc, partner_low));
        if (mesh_avail[CLASS_DAT][line_vc] > 0) begin
          mesh_avail[CLASS_DAT][line_vc]--;
        end
      end else begin
        assert (int'(mesh_vc[CLASS_DAT]) == line_vc)
        else bench_error($sformatf("%s: beat %0d of a line on VC%0d came on VC%0d", link, beat, line_vc,
                                   mesh_vc[CLASS_DAT]));
      end
      line_in_partner_reset |= partner_reset[PORT];
      beats[beat*DATA_WIDTH +: DATA_WIDTH] = mesh_flit[CLASS_DAT];
      beat++;
      if (beat == BEATS_PER_LINE && line_in_partner_reset) begin
        discard_line(PORT, beats, line_granted_ready);
        beat = 0;
      end else if (beat == BEATS_PER_LINE) begin
        deliver_line(PORT, beats, line_vc, first_beat_cycle);
        beat = 0;
      end
    end else if (beat != 0) begin
      assert (core_reset_window)
      else bench_error($sformatf("%s: line broken off after %0d beats", link, beat));
      partial_lines++;
      beat = 0;
    end
  endfunction

  // The mesh's counters one grant cycle later, as the crosspoint keeps them:
  // held at zero while the partner's registered ready or the mesh's own
  // tx_ready is low, and a credit counted after the grant of its cycle, so
  // it is ignored only if the counter is still at the maximum (rule 4).
  function automatic void count_partner_credits();
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      int limit = (class_index == CLASS_DAT) ? CREDIT_MAX_LINES : CREDIT_MAX_NARROW;
      bit link_up = partner_ready_seen[ready_age(class_index)] && mesh_ready_seen[grant_lag(class_index) - EDGE];
      logic [1:0] credit = credit_seen[class_index][credit_age(class_index)];
      for (int vc = 0; vc < 2; vc++) begin
        if (!link_up) begin
          mesh_avail[class_index][vc] = 0;
        end else if (credit[vc] && mesh_avail[class_index][vc] < limit) begin
          mesh_avail[class_index][vc]++;
        end else if (credit[vc]) begin
          credit_beyond_maximum(class_index, vc, limit);
        end
      end
    end
  endfunction

  // Rule 4 binds the bench's partners too. A credit beyond the maximum fails
  // the run unless a step has announced it.
  function automatic void credit_beyond_maximum(int class_index, int vc, int limit);
    if (credits_beyond_announced[PORT] > 0) begin
      credits_beyond_announced[PORT]--;
      $display("cycle %0d: %s: %s credit on VC%0d beyond the maximum of %0d, sent on purpose by %s", cycle, link,
               class_name(class_index), vc, limit, credits_beyond_step[PORT]);
    end else begin
      bench_error($sformatf("%s: bench partner returned a %s credit on VC%0d beyond the maximum of %0d (rule 4)", link,
                            class_name(class_index), vc, limit));
    end
  endfunction

  function automatic void shift_history();
    partner_ready_seen = {partner_ready_seen[HISTORY-2:0], rx_ready};
    mesh_ready_seen = {mesh_ready_seen[HISTORY-2:0], tx_ready};
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      for (int age = HISTORY - 1; age > 0; age--) begin
        credit_seen[class_index][age] = credit_seen[class_index][age - 1];
      end
      credit_seen[class_index][0] = partner_credit[class_index];
    end
  endfunction

  // credits that the mesh returns, and the partner's use of them
  function automatic void check_mesh_credits();
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      int buffer = (class_index == CLASS_DAT) ? MESH_LINE_CREDITS : MESH_NARROW_CREDITS;
      bit starts = partner_valid[class_index] && (class_index != CLASS_DAT || partner_beat == 0);
      int vc = int'(partner_vc[class_index]);
      if (starts && partner_avail[class_index][vc] == 0 && overflow_unchecked[PORT] > 0) begin
        overflow_unchecked[PORT]--;
      end else if (starts) begin
        assert (partner_avail[class_index][vc] > 0)
        else bench_error($sformatf("%s: bench partner sent %s on VC%0d without credit", link,
                                   class_name(class_index), vc));
        if (partner_avail[class_index][vc] > 0) begin
          partner_avail[class_index][vc]--;
        end
      end
      for (int credit_vc = 0; credit_vc < 2; credit_vc++) begin
        if (mesh_credit[class_index][credit_vc]) begin
          check_mesh_credit(class_index, credit_vc, buffer);
        end
      end
    end
    check_drop_credits();
    if (rx_dat_valid) begin
      partner_beat = (partner_beat + 1) % BEATS_PER_LINE;
    end else begin
      partner_beat = 0;
    end
  endfunction

  // An agent link returns the credit of a dropped flit or line a fixed number of
  // cycles after it was on the pins, however full the input is.
  function automatic void check_drop_credits();
    bit steady = partner_low == 0 && mesh_low == 0 && mesh_low_previous == 0 && !MEMORY;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      bit starts = partner_valid[class_index] && (class_index != CLASS_DAT || partner_beat == 0);
      for (int vc = 0; vc < 2; vc++) begin
        drop_credit_due[class_index][vc] = {drop_credit_due[class_index][vc][DROP_CREDIT_CYCLES-1:0], 1'b0};
        if (drop_credit_due[class_index][vc][DROP_CREDIT_CYCLES] && steady) begin
          drop_credits_checked++;
        end
        if (drop_credit_due[class_index][vc][DROP_CREDIT_CYCLES] && steady && !mesh_credit[class_index][vc]) begin
          bench_error($sformatf("%s: credit of a dropped %s on VC%0d not returned %0d cycles after it", link,
                                class_name(class_index), vc, DROP_CREDIT_CYCLES));
        end
      end
      if (starts && steady && dropped(PORT, partner_destination[class_index])) begin
        drop_credit_due[class_index][int'(partner_vc[class_index])][0] = 1'b1;
      end
    end
  endfunction

  function automatic void check_mesh_credit(int class_index, int credit_vc, int buffer);
    assert (partner_low < PARTNER_GRACE)
    else bench_error($sformatf("%s: %s credit on VC%0d returned while the partner is not ready", link,
                               class_name(class_index), credit_vc));
    assert (mesh_low_previous <= 1)
    else bench_error($sformatf("%s: %s credit on VC%0d returned while the mesh's tx_ready is low", link,
                               class_name(class_index), credit_vc));
    partner_avail[class_index][credit_vc]++;
    assert (partner_avail[class_index][credit_vc] <= buffer)
    else bench_error($sformatf("%s: mesh granted %0d %s credits on VC%0d, its buffer holds %0d", link,
                               partner_avail[class_index][credit_vc], class_name(class_index), credit_vc,
                               buffer));
  endfunction

  always @(posedge clk) begin
    if (!checks_on) begin
      clear();
    end else begin
      mesh_low_previous = mesh_low;
      partner_low = rx_ready ? 0 : partner_low + 1;
      mesh_low = tx_ready ? 0 : mesh_low + 1;
      shift_history();

      check_mesh_sends();
      count_partner_credits();

      // the partner zeroes its credits one cycle after it sees the mesh not ready
      if (!rx_ready || mesh_low_previous != 0) begin
        for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
          partner_avail[class_index][0] = 0;
          partner_avail[class_index][1] = 0;
        end
      end
      check_mesh_credits();

      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        for (int vc = 0; vc < 2; vc++) begin
          mesh_credits_seen[PORT][class_index][vc] = mesh_avail[class_index][vc];
          partner_credits_seen[PORT][class_index][vc] = partner_avail[class_index][vc];
        end
      end
    end
  end

endmodule
