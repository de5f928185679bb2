// Bench state used by the link models, checkers and the test sequence
package mesh_tb_pkg;
  import mesh_ref_pkg::*;

  longint cycle;
  int errors;
  longint drop_credits_checked;
  bit checks_on;
  bit core_reset_window;

  function automatic void bench_error(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // partner behaviour, one entry per link port
  int traffic_pct [NUM_PORTS][NUM_CLASSES];
  bit [15:0] destination_mask [NUM_PORTS];
  int vc_choice [NUM_PORTS];
  int grant_narrow [NUM_PORTS];
  int grant_lines [NUM_PORTS];
  int drain_pct [NUM_PORTS];
  bit hold_credits [NUM_PORTS];
  bit partner_reset [NUM_PORTS];
  bit extra_credit [NUM_PORTS];
  bit header_noise [NUM_PORTS];
  bit hold_lines [NUM_PORTS];

  // VC1 request credits granted, or -1 for grant_narrow
  int grant_requests_vc1 [NUM_PORTS];

  // Percentage of new flits and lines sent on VC1, or -1 for vc_choice
  int vc1_pct [NUM_PORTS];

  // Cycles that a partner keeps a narrow flit after it arrives (0 sinks it
  // at once, and its credit is on the pins in the next cycle), and cycles from
  // a credit on the pins to the first flit that uses it (1 or 2).
  int sink_cycles [NUM_PORTS];
  int credit_use_cycles [NUM_PORTS];

  // One credit beyond the granted ones, on the pins in the given cycle
  longint extra_credit_cycle [NUM_PORTS];
  int extra_credit_class [NUM_PORTS];
  int extra_credit_vc [NUM_PORTS];

  // Values a partner drives on the flit pins of its idle classes, by default the
  // last flit sent. With idle_alternate set, the pins swap between the two
  // values in every cycle.
  bit idle_pins_on [NUM_PORTS];
  bit idle_alternate [NUM_PORTS];
  logic [147:0] idle_flit [NUM_PORTS][NUM_CLASSES];
  logic [147:0] idle_flit_other [NUM_PORTS][NUM_CLASSES];

  // A request flit to this code goes out once on VC0 without a credit (rule 10),
  // and the checker lets that many flits pass without one.
  int overflow_destination [NUM_PORTS];
  int overflow_unchecked [NUM_PORTS];

  // Credits beyond the maximum of rule 4 that a step has a partner return on
  // purpose. The checker takes them off this count and logs them with the
  // step's name, and any other one fails the run.
  int credits_beyond_announced [NUM_PORTS];
  string credits_beyond_step [NUM_PORTS];

  function automatic void announce_credits_beyond(int port, int count, string step);
    credits_beyond_announced[port] += count;
    credits_beyond_step[port] = step;
  endfunction

  function automatic void check_credits_beyond_seen(int port);
    if (credits_beyond_announced[port] != 0) begin
      bench_error($sformatf("%s: %0d credits beyond the maximum announced by %s never reached the mesh",
                            port_name(port), credits_beyond_announced[port], credits_beyond_step[port]));
      credits_beyond_announced[port] = 0;
    end
  endfunction

  // Traffic waiting in each partner, in ring buffers. Queues inside unpacked
  // arrays are avoided because this Verilator version mixes them up when they are
  // indexed by a loop variable.
  localparam int VC_ANY = 2;
  localparam int WAITING_DEPTH = 64;

  logic [51:0] narrow_waiting [NUM_PORTS][NARROW_CLASSES][WAITING_DEPTH];
  int narrow_waiting_vc [NUM_PORTS][NARROW_CLASSES][WAITING_DEPTH];
  int narrow_head [NUM_PORTS][NARROW_CLASSES];
  int narrow_count [NUM_PORTS][NARROW_CLASSES];

  logic [4*DATA_WIDTH-1:0] line_waiting [NUM_PORTS][WAITING_DEPTH];
  int line_waiting_vc [NUM_PORTS][WAITING_DEPTH];
  int line_head [NUM_PORTS];
  int line_count [NUM_PORTS];

  function automatic void push_narrow(int port, int class_index, logic [51:0] flit, int vc);
    int slot = (narrow_head[port][class_index] + narrow_count[port][class_index]) % WAITING_DEPTH;
    if (narrow_count[port][class_index] == WAITING_DEPTH) begin
      bench_error($sformatf("bench: %0d flits already wait in port %0d", WAITING_DEPTH, port));
      return;
    end
    narrow_waiting[port][class_index][slot] = flit;
    narrow_waiting_vc[port][class_index][slot] = vc;
    narrow_count[port][class_index]++;
  endfunction

  function automatic logic [51:0] pop_narrow(int port, int class_index);
    logic [51:0] flit = narrow_waiting[port][class_index][narrow_head[port][class_index]];
    narrow_head[port][class_index] = (narrow_head[port][class_index] + 1) % WAITING_DEPTH;
    narrow_count[port][class_index]--;
    return flit;
  endfunction

  function automatic int next_narrow_vc(int port, int class_index);
    return narrow_waiting_vc[port][class_index][narrow_head[port][class_index]];
  endfunction

  function automatic void push_line(int port, logic [4*DATA_WIDTH-1:0] beats, int vc);
    int slot = (line_head[port] + line_count[port]) % WAITING_DEPTH;
    if (line_count[port] == WAITING_DEPTH) begin
      bench_error($sformatf("bench: %0d lines already wait in port %0d", WAITING_DEPTH, port));
      return;
    end
    line_waiting[port][slot] = beats;
    line_waiting_vc[port][slot] = vc;
    line_count[port]++;
  endfunction

  function automatic logic [4*DATA_WIDTH-1:0] pop_line(int port);
    logic [4*DATA_WIDTH-1:0] beats = line_waiting[port][line_head[port]];
    line_head[port] = (line_head[port] + 1) % WAITING_DEPTH;
    line_count[port]--;
    return beats;
  endfunction

  function automatic int next_line_vc(int port);
    return line_waiting_vc[port][line_head[port]];
  endfunction

  // partner status
  int partner_credits [NUM_PORTS][NUM_CLASSES][2];
  int partner_line_beat [NUM_PORTS];
  int partner_sent [NUM_PORTS][NUM_CLASSES];
  bit partner_ready [NUM_PORTS];

  // checker view of each link
  longint transfers_seen [NUM_PORTS][NUM_CLASSES];
  int mesh_credits_seen [NUM_PORTS][NUM_CLASSES][2];
  int partner_credits_seen [NUM_PORTS][NUM_CLASSES][2];

  function automatic int partner_grant(int port, int class_index, int vc);
    if (class_index == CLASS_DAT) begin
      return grant_lines[port];
    end
    if (class_index == CLASS_REQ && vc == 1 && grant_requests_vc1[port] >= 0) begin
      return grant_requests_vc1[port];
    end
    return grant_narrow[port];
  endfunction

  function automatic logic [DATA_WIDTH-1:0] line_beat(logic [4*DATA_WIDTH-1:0] beats, int index);
    return beats[index*DATA_WIDTH +: DATA_WIDTH];
  endfunction

  function automatic void set_default_partners();
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        traffic_pct[port][class_index] = 0;
      end
      destination_mask[port] = 16'h0FFF & ~(16'h1 << port);
      vc_choice[port] = VC_ANY;
      grant_narrow[port] = CREDIT_MAX_NARROW;
      grant_lines[port] = CREDIT_MAX_LINES;
      drain_pct[port] = 100;
      hold_credits[port] = 1'b0;
      extra_credit[port] = 1'b0;
      header_noise[port] = 1'b0;
      hold_lines[port] = 1'b0;
      grant_requests_vc1[port] = -1;
      vc1_pct[port] = -1;
      sink_cycles[port] = 0;
      credit_use_cycles[port] = 1;
      extra_credit_cycle[port] = -1;
      extra_credit_class[port] = CLASS_REQ;
      extra_credit_vc[port] = 0;
      idle_pins_on[port] = 1'b0;
      idle_alternate[port] = 1'b0;
      overflow_destination[port] = -1;
      overflow_unchecked[port] = 0;
      credits_beyond_announced[port] = 0;
      credits_beyond_step[port] = "";
      line_head[port] = 0;
      line_count[port] = 0;
      for (int class_index = 0; class_index < NARROW_CLASSES; class_index++) begin
        narrow_head[port][class_index] = 0;
        narrow_count[port][class_index] = 0;
      end
    end
  endfunction

  function automatic void stop_traffic();
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        traffic_pct[port][class_index] = 0;
      end
    end
  endfunction

  function automatic bit partners_idle();
    for (int port = 0; port < NUM_PORTS; port++) begin
      if (line_count[port] != 0 || partner_line_beat[port] != 0) begin
        return 1'b0;
      end
      for (int class_index = 0; class_index < NARROW_CLASSES; class_index++) begin
        if (narrow_count[port][class_index] != 0) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

endpackage
