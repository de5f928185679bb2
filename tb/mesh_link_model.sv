// Agent or memory controller model on one link of the mesh
module mesh_link_model
  import mesh_ref_pkg::*;
  import mesh_tb_pkg::*;
  import mesh_scoreboard_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,

  // partner to mesh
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

  // mesh to partner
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
  input  logic         tx_ready
);

  // pins as arrays by class
  logic         send_valid [NUM_CLASSES];
  logic         send_vc [NUM_CLASSES];
  logic [147:0] send_flit [NUM_CLASSES];
  logic [1:0]   credit_in [NUM_CLASSES];
  logic         receive_valid [NUM_CLASSES];
  logic         receive_vc [NUM_CLASSES];
  logic [1:0]   credit_out [NUM_CLASSES];

  assign rx_req_valid = send_valid[CLASS_REQ];
  assign rx_req_vc = send_vc[CLASS_REQ];
  assign rx_req_flit = send_flit[CLASS_REQ][51:0];
  assign rx_snp_valid = send_valid[CLASS_SNP];
  assign rx_snp_vc = send_vc[CLASS_SNP];
  assign rx_snp_flit = send_flit[CLASS_SNP][39:0];
  assign rx_rsp_valid = send_valid[CLASS_RSP];
  assign rx_rsp_vc = send_vc[CLASS_RSP];
  assign rx_rsp_flit = send_flit[CLASS_RSP][27:0];
  assign rx_dat_valid = send_valid[CLASS_DAT];
  assign rx_dat_vc = send_vc[CLASS_DAT];
  assign rx_dat_flit = send_flit[CLASS_DAT];

  assign credit_in[CLASS_REQ] = rx_req_credit;
  assign credit_in[CLASS_SNP] = rx_snp_credit;
  assign credit_in[CLASS_RSP] = rx_rsp_credit;
  assign credit_in[CLASS_DAT] = rx_dat_credit;

  assign receive_valid[CLASS_REQ] = tx_req_valid;
  assign receive_valid[CLASS_SNP] = tx_snp_valid;
  assign receive_valid[CLASS_RSP] = tx_rsp_valid;
  assign receive_valid[CLASS_DAT] = tx_dat_valid;
  assign receive_vc[CLASS_REQ] = tx_req_vc;
  assign receive_vc[CLASS_SNP] = tx_snp_vc;
  assign receive_vc[CLASS_RSP] = tx_rsp_vc;
  assign receive_vc[CLASS_DAT] = tx_dat_vc;

  assign tx_req_credit = credit_out[CLASS_REQ];
  assign tx_snp_credit = credit_out[CLASS_SNP];
  assign tx_rsp_credit = credit_out[CLASS_RSP];
  assign tx_dat_credit = credit_out[CLASS_DAT];

  // Functions below build the next pin values in these, and the clocked block
  // copies them to the pins.
  logic         next_valid [NUM_CLASSES];
  logic         next_vc [NUM_CLASSES];
  logic [147:0] next_flit [NUM_CLASSES];
  logic [1:0]   next_credit [NUM_CLASSES];

  // transmit state
  int credits [NUM_CLASSES][2];
  bit credit_counted [NUM_CLASSES][2];
  bit mesh_ready_q;
  bit in_reset;
  bit vc_toggle [NUM_CLASSES];
  int line_beat_index;
  int line_vc;
  logic [4*DATA_WIDTH-1:0] line_beats;
  longint line_cycle;

  // receive state
  localparam int ARRIVAL_DEPTH = 16;
  int capacity [NUM_CLASSES][2];
  int occupied [NUM_CLASSES][2];
  longint arrival [NARROW_CLASSES][2][ARRIVAL_DEPTH];
  int arrival_head [NARROW_CLASSES][2];
  int outstanding [NUM_CLASSES][2];
  int complete_lines [2];
  int receive_beat;
  int receive_line_vc;
  bit extra_pending [NUM_CLASSES][2];

  function automatic void clear_state();
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      vc_toggle[class_index] = 1'b0;
      for (int vc = 0; vc < 2; vc++) begin
        capacity[class_index][vc] = partner_grant(PORT, class_index, vc);
        credits[class_index][vc] = 0;
        credit_counted[class_index][vc] = 1'b0;
        occupied[class_index][vc] = 0;
        if (class_index < NARROW_CLASSES) begin
          arrival_head[class_index][vc] = 0;
        end
        outstanding[class_index][vc] = 0;
        extra_pending[class_index][vc] = 1'b0;
      end
    end
    complete_lines[0] = 0;
    complete_lines[1] = 0;
    receive_beat = 0;
    receive_line_vc = 0;
    line_beat_index = 0;
    line_vc = 0;
  endfunction

  initial begin
    clear_state();
    mesh_ready_q = 1'b0;
    in_reset = 1'b1;
    line_beats = '0;
    line_cycle = 0;
    rx_ready = 1'b0;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      send_valid[class_index] = 1'b0;
      send_vc[class_index] = 1'b0;
      send_flit[class_index] = '0;
      credit_out[class_index] = 2'b00;
      next_valid[class_index] = 1'b0;
      next_vc[class_index] = 1'b0;
      next_flit[class_index] = '0;
      next_credit[class_index] = 2'b00;
    end
  end

  function automatic int random_destination();
    int count = 0;
    int choice;
    for (int code = 0; code < 16; code++) begin
      count += int'(destination_mask[PORT][code]);
    end
    if (count == 0) begin
      return -1;
    end
    choice = $urandom_range(count - 1);
    for (int code = 0; code < 16; code++) begin
      if (destination_mask[PORT][code]) begin
        if (choice == 0) begin
          return code;
        end
        choice--;
      end
    end
    return -1;
  endfunction

  // VC with more credits, alternating on a tie
  function automatic int pick_vc(int class_index, int wanted);
    int count0 = credits[class_index][0];
    int count1 = credits[class_index][1];
    if (wanted != VC_ANY) begin
      return (credits[class_index][wanted] > 0) ? wanted : -1;
    end
    if (count0 == 0 && count1 == 0) begin
      return -1;
    end
    if (count0 != count1) begin
      return (count0 > count1) ? 0 : 1;
    end
    vc_toggle[class_index] = !vc_toggle[class_index];
    return int'(vc_toggle[class_index]);
  endfunction

  function automatic void generate_traffic();
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      bit data = class_index == CLASS_DAT;
      int waiting = data ? line_count[PORT] : narrow_count[PORT][class_index];
      int destination = -1;
      int vc = vc_choice[PORT];
      if (traffic_pct[PORT][class_index] > $urandom_range(99) && waiting < 2) begin
        destination = random_destination();
      end
      if (destination >= 0 && vc1_pct[PORT] >= 0) begin
        vc = ($urandom_range(99) < vc1_pct[PORT]) ? 1 : 0;
      end
      if (destination >= 0 && data) begin
        push_line(PORT, new_line(destination, header_noise[PORT], 1'b0), vc);
      end
      if (destination >= 0 && !data) begin
        push_narrow(PORT, class_index, new_narrow_flit(class_index, destination), vc);
      end
    end
  endfunction

  // With credit_use_cycles at 2, a credit is counted at the end of its cycle
  // and used from the next.
  function automatic void update_credits(bit mesh_ready_old);
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      int limit = (class_index == CLASS_DAT) ? CREDIT_MAX_LINES : CREDIT_MAX_NARROW;
      for (int vc = 0; vc < 2; vc++) begin
        if (!mesh_ready_old) begin
          credits[class_index][vc] = 0;
          credit_counted[class_index][vc] = 1'b0;
          continue;
        end
        if (credit_counted[class_index][vc]) begin
          credits[class_index][vc]++;
          credit_counted[class_index][vc] = 1'b0;
        end
        if (credit_in[class_index][vc] && credits[class_index][vc] < limit && credit_use_cycles[PORT] > 1) begin
          credit_counted[class_index][vc] = 1'b1;
        end else if (credit_in[class_index][vc] && credits[class_index][vc] < limit) begin
          credits[class_index][vc]++;
        end
      end
    end
  endfunction

  function automatic logic [147:0] idle_value(int class_index);
    if (idle_alternate[PORT] && cycle[0]) begin
      return idle_flit_other[PORT][class_index];
    end
    return idle_flit[PORT][class_index];
  endfunction

  function automatic void send_narrow();
    for (int class_index = 0; class_index < NARROW_CLASSES; class_index++) begin
      logic [51:0] flit;
      int vc = -1;
      next_valid[class_index] = 1'b0;
      if (class_index == CLASS_REQ && mesh_ready_q && overflow_destination[PORT] >= 0) begin
        next_valid[class_index] = 1'b1;
        next_vc[class_index] = 1'b0;
        flit = new_narrow_flit(class_index, overflow_destination[PORT]);
        release_narrow(class_index, flit);
        next_flit[class_index] = 148'(flit);
        overflow_destination[PORT] = -1;
        overflow_unchecked[PORT]++;
        continue;
      end
      if (mesh_ready_q && narrow_count[PORT][class_index] != 0) begin
        vc = pick_vc(class_index, next_narrow_vc(PORT, class_index));
      end
      if (vc < 0 && idle_pins_on[PORT]) begin
        next_flit[class_index] = idle_value(class_index);
      end
      if (vc >= 0) begin
        flit = pop_narrow(PORT, class_index);
        credits[class_index][vc]--;
        next_valid[class_index] = 1'b1;
        next_vc[class_index] = 1'(vc);
        next_flit[class_index] = 148'(flit);
        expect_narrow(PORT, class_index, flit, vc, cycle + 1);
        partner_sent[PORT][class_index]++;
      end
    end
  endfunction

  // A line once started runs its four beats even when the mesh drops ready.
  function automatic void send_data();
    int vc = -1;
    next_valid[CLASS_DAT] = 1'b0;
    if (line_beat_index != 0) begin
      next_valid[CLASS_DAT] = 1'b1;
      next_vc[CLASS_DAT] = 1'(line_vc);
      next_flit[CLASS_DAT] = line_beat(line_beats, line_beat_index);
      line_beat_index++;
      if (line_beat_index == BEATS_PER_LINE) begin
        expect_line(PORT, line_beats, BEATS_PER_LINE, line_vc, line_cycle);
        line_beat_index = 0;
      end
      return;
    end
    if (mesh_ready_q && line_count[PORT] != 0) begin
      vc = pick_vc(CLASS_DAT, next_line_vc(PORT));
    end
    if (vc < 0 && idle_pins_on[PORT]) begin
      next_flit[CLASS_DAT] = idle_value(CLASS_DAT);
    end
    if (vc >= 0) begin
      line_beats = pop_line(PORT);
      credits[CLASS_DAT][vc]--;
      line_vc = vc;
      line_cycle = cycle + 1;
      line_beat_index = 1;
      next_valid[CLASS_DAT] = 1'b1;
      next_vc[CLASS_DAT] = 1'(vc);
      next_flit[CLASS_DAT] = line_beat(line_beats, 0);
      partner_sent[PORT][CLASS_DAT]++;
    end
  endfunction

  function automatic void take_entry(int class_index, int vc);
    if (occupied[class_index][vc] >= capacity[class_index][vc]) begin
      bench_error($sformatf("%s: %s receive buffer on VC%0d overflows (%0d entries)", port_name(PORT),
                            class_name(class_index), vc, capacity[class_index][vc]));
    end else begin
      if (class_index < NARROW_CLASSES) begin
        arrival[class_index][vc][(arrival_head[class_index][vc] + occupied[class_index][vc]) % ARRIVAL_DEPTH] = cycle;
      end
      occupied[class_index][vc]++;
    end
    if (outstanding[class_index][vc] > 0) begin
      outstanding[class_index][vc]--;
    end
  endfunction

  // A line cut short by a mesh reset frees its entry at once.
  function automatic void receive();
    for (int class_index = 0; class_index < NARROW_CLASSES; class_index++) begin
      if (receive_valid[class_index]) begin
        take_entry(class_index, int'(receive_vc[class_index]));
      end
    end
    if (receive_valid[CLASS_DAT]) begin
      if (receive_beat == 0) begin
        receive_line_vc = int'(receive_vc[CLASS_DAT]);
        take_entry(CLASS_DAT, receive_line_vc);
      end
      receive_beat++;
      if (receive_beat == BEATS_PER_LINE) begin
        complete_lines[receive_line_vc]++;
        receive_beat = 0;
      end
    end else if (receive_beat != 0) begin
      complete_lines[receive_line_vc]++;
      receive_beat = 0;
    end
  endfunction

  // the oldest flit of a class and VC may leave once it has been kept long enough
  function automatic bit oldest_due(int class_index, int vc);
    return arrival[class_index][vc][arrival_head[class_index][vc]] + sink_cycles[PORT] <= cycle;
  endfunction

  function automatic void drain();
    for (int vc = 0; vc < 2; vc++) begin
      for (int class_index = 0; class_index < NARROW_CLASSES; class_index++) begin
        if (occupied[class_index][vc] > 0 && oldest_due(class_index, vc) && $urandom_range(99) < drain_pct[PORT]) begin
          occupied[class_index][vc]--;
          arrival_head[class_index][vc] = (arrival_head[class_index][vc] + 1) % ARRIVAL_DEPTH;
        end
      end
      if (complete_lines[vc] > 0 && !hold_lines[PORT] && $urandom_range(99) < drain_pct[PORT]) begin
        complete_lines[vc]--;
        if (occupied[CLASS_DAT][vc] > 0) begin
          occupied[CLASS_DAT][vc]--;
        end
      end
    end
  endfunction

  // One credit per class and VC per cycle, only while both sides are ready. The
  // extra credit of the credit maximum test goes out when every entry is granted.
  function automatic void return_credits(bit mesh_ready_old);
    if (extra_credit[PORT]) begin
      extra_credit[PORT] = 1'b0;
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        extra_pending[class_index][0] = 1'b1;
        extra_pending[class_index][1] = 1'b1;
      end
    end
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      logic [1:0] pulse = 2'b00;
      for (int vc = 0; vc < 2; vc++) begin
        int free = capacity[class_index][vc] - occupied[class_index][vc];
        if (!rx_ready || !mesh_ready_old) begin
          outstanding[class_index][vc] = 0;
        end else if (hold_credits[PORT]) begin
          pulse[vc] = 1'b0;
        end else if (free > outstanding[class_index][vc]) begin
          pulse[vc] = 1'b1;
          outstanding[class_index][vc]++;
        end else if (extra_pending[class_index][vc] && occupied[class_index][vc] == 0) begin
          pulse[vc] = 1'b1;
          extra_pending[class_index][vc] = 1'b0;
        end
      end
      if (extra_credit_cycle[PORT] == cycle + 1 && extra_credit_class[PORT] == class_index) begin
        pulse[extra_credit_vc[PORT]] = 1'b1;
      end
      next_credit[class_index] = pulse;
    end
  endfunction

  always @(posedge clk) begin
    bit mesh_ready_old;
    mesh_ready_old = mesh_ready_q;
    mesh_ready_q = tx_ready;

    if (partner_reset[PORT]) begin
      if (!in_reset && line_beat_index != 0) begin
        expect_line(PORT, line_beats, line_beat_index, line_vc, line_cycle);
      end
      in_reset = 1'b1;
      clear_state();
      rx_ready <= 1'b0;
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        next_valid[class_index] = 1'b0;
        next_credit[class_index] = 2'b00;
      end
    end else begin
      in_reset = 1'b0;
      rx_ready <= 1'b1;
      update_credits(mesh_ready_old);
      generate_traffic();
      send_narrow();
      send_data();
      receive();
      drain();
      return_credits(mesh_ready_old);
    end

    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      send_valid[class_index] <= next_valid[class_index];
      send_vc[class_index] <= next_vc[class_index];
      send_flit[class_index] <= next_flit[class_index];
      credit_out[class_index] <= next_credit[class_index];
      for (int vc = 0; vc < 2; vc++) begin
        partner_credits[PORT][class_index][vc] = credits[class_index][vc];
      end
    end
    partner_line_beat[PORT] = line_beat_index;
    partner_ready[PORT] = !in_reset;
  end

endmodule
