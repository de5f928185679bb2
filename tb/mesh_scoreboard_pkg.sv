// Expected flits and lines, matched against what leaves the mesh
package mesh_scoreboard_pkg;
  import mesh_ref_pkg::*;
  import mesh_tb_pkg::*;

  // A flit or line that enters on VC1 (escape) must leave on VC1.
  typedef struct {
    int source;
    int exit_port;
    bit optional;
    longint sent_cycle;
    int vc;
  } narrow_entry_t;

  // Lines are keyed by beat 0 data. Beats that were never sent are not compared.
  typedef struct {
    int source;
    int exit_port;
    bit optional;
    longint sent_cycle;
    int vc;
    logic [4*DATA_WIDTH-1:0] beats;
    logic [3:0] known;
  } line_entry_t;

  // One table for all narrow classes, keyed by class and flit. Arrays of
  // associative arrays are avoided because this Verilator version loses entries
  // in them.
  narrow_entry_t narrow_expected [logic [53:0]];

  function automatic logic [53:0] narrow_key(int class_index, logic [51:0] flit);
    return {2'(class_index), flit};
  endfunction
  line_entry_t line_expected [logic [127:0]];

  // Values drawn but not yet expected. A partner can hold a flit or line in
  // its queue for many cycles, and another partner must not draw the same
  // value meanwhile, so a draw avoids these as well as the expected ones.
  bit narrow_drawn [logic [53:0]];
  bit line_drawn [logic [127:0]];

  longint delivered [NUM_PORTS][NUM_CLASSES];
  longint discarded_in_reset;
  longint discarded_lines;
  longint dropped_at_entry;
  longint partial_lines;

  // latency of uncontended traffic, in cycles per crosspoint
  localparam int HOP_NARROW_CYCLES = 2;
  localparam int HOP_DATA_CYCLES = 6;
  localparam int EDGE_INBOUND_NARROW = 2;
  localparam int EDGE_INBOUND_DATA = 1;
  localparam int EDGE_OUTBOUND = 1;
  bit latency_check;
  real worst_narrow_per_xp;
  real worst_data_per_xp;

  localparam int SIDE_W = 0;
  localparam int SIDE_E = 1;
  localparam int SIDE_V = 2;
  localparam int SIDE_A = 3;

  // entry VC of the first flit or line from each source, by exit port and class
  bit first_order_check;
  int first_entry_vc [NUM_PORTS][NUM_CLASSES][NUM_PORTS];

  // deliveries at one exit port, by the side they enter its node and their VC
  int hotspot_port;
  bit hotspot_window;
  longint hotspot_count [4][NUM_CLASSES][2];

  // Side by which traffic from a source enters the exit node. A VC0 flit going
  // east with a change of row may take either way, so that case gives -1.
  function automatic int entry_side(int source_port, int destination_port);
    int source_node = port_node(source_port);
    int exit_node = port_node(destination_port);
    int dx = node_x(exit_node) - node_x(source_node);
    int dy = node_y(exit_node) - node_y(source_node);
    if (source_node == exit_node) begin
      if (source_port < NUM_AGENTS) begin
        return SIDE_A;
      end
      return (port_node(source_port) % 4 == 0) ? SIDE_W : SIDE_E;
    end
    if (dx > 0 && dy != 0) begin
      return -1;
    end
    if (dy != 0) begin
      return SIDE_V;
    end
    return (dx > 0) ? SIDE_W : SIDE_E;
  endfunction

  // Deliveries at one port can be logged here instead of being checked, for
  // traffic whose contents test mode has replaced.
  localparam int CAPTURE_DEPTH = 32;
  bit capture_on;
  int capture_port;
  int captured_flits;
  int captured_lines;
  logic [51:0] captured_flit [CAPTURE_DEPTH];
  int captured_class [CAPTURE_DEPTH];
  logic [4*DATA_WIDTH-1:0] captured_line [CAPTURE_DEPTH];

  function automatic void start_capture(int port);
    capture_on = 1'b1;
    capture_port = port;
    captured_flits = 0;
    captured_lines = 0;
  endfunction

  function automatic bit capture_narrow(int port, int class_index, logic [51:0] flit);
    if (!capture_on || port != capture_port) begin
      return 1'b0;
    end
    if (captured_flits < CAPTURE_DEPTH) begin
      captured_flit[captured_flits] = flit;
      captured_class[captured_flits] = class_index;
    end
    captured_flits++;
    return 1'b1;
  endfunction

  function automatic bit capture_line(int port, logic [4*DATA_WIDTH-1:0] beats);
    if (!capture_on || port != capture_port) begin
      return 1'b0;
    end
    if (captured_lines < CAPTURE_DEPTH) begin
      captured_line[captured_lines] = beats;
    end
    captured_lines++;
    return 1'b1;
  endfunction

  // Flits and line beats through each crosspoint, from each delivery's source
  // and exit by the routing rules. A flit that entered on VC0 and goes east
  // with a change of row may turn at any column on the way (west first), so a
  // crosspoint is counted as certain when every such path passes it, as
  // possible when one does, and also along the dimension-ordered path.
  localparam int PATH_CERTAIN = 0;
  localparam int PATH_POSSIBLE = 1;
  localparam int PATH_ORDERED = 2;
  bit path_window;
  longint path_narrow [NUM_NODES][3];
  longint path_beats [NUM_NODES][3];

  function automatic void clear_paths();
    for (int node = 0; node < NUM_NODES; node++) begin
      for (int kind = 0; kind < 3; kind++) begin
        path_narrow[node][kind] = 0;
        path_beats[node][kind] = 0;
      end
    end
  endfunction

  function automatic void add_path(int node, int kind, bit is_data);
    if (is_data) begin
      path_beats[node][kind] += BEATS_PER_LINE;
    end else begin
      path_narrow[node][kind]++;
    end
  endfunction

  function automatic void note_path(int source, int port, int entry_vc, bit is_data);
    int source_node = port_node(source);
    int exit_node = port_node(port);
    int sx = node_x(source_node);
    int sy = node_y(source_node);
    int ex = node_x(exit_node);
    int ey = node_y(exit_node);
    int low = (sx < ex) ? sx : ex;
    int high = (sx < ex) ? ex : sx;
    bit turns_anywhere = entry_vc == 0 && ex > sx && ey != sy;
    if (!path_window) begin
      return;
    end
    for (int x = low; x <= high; x++) begin
      add_path(4 * sy + x, PATH_ORDERED, is_data);
      add_path(4 * sy + x, PATH_POSSIBLE, is_data);
      if (!turns_anywhere || x == sx) begin
        add_path(4 * sy + x, PATH_CERTAIN, is_data);
      end
      if (turns_anywhere) begin
        add_path(4 * ey + x, PATH_POSSIBLE, is_data);
      end
      if (turns_anywhere && x == ex) begin
        add_path(4 * ey + x, PATH_CERTAIN, is_data);
      end
    end
    if (ey != sy && !turns_anywhere) begin
      add_path(4 * ey + ex, PATH_ORDERED, is_data);
      add_path(4 * ey + ex, PATH_POSSIBLE, is_data);
      add_path(4 * ey + ex, PATH_CERTAIN, is_data);
    end
    if (turns_anywhere) begin
      add_path(4 * ey + ex, PATH_ORDERED, is_data);
    end
  endfunction

  function automatic void clear_order_statistics();
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        for (int source = 0; source < NUM_PORTS; source++) begin
          first_entry_vc[port][class_index][source] = -1;
        end
      end
    end
    for (int side = 0; side < 4; side++) begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        hotspot_count[side][class_index][0] = 0;
        hotspot_count[side][class_index][1] = 0;
      end
    end
  endfunction

  // order and VC checks shared by flits and lines
  function automatic void note_order(int port, int class_index, int source, int entry_vc, int vc);
    int side = entry_side(source, port);
    if (latency_check && entry_vc == 0 && vc != 0) begin
      bench_error($sformatf("%s: uncontended %s from %s entered on VC0 and left on VC1", port_name(port),
                            class_name(class_index), port_name(source)));
    end
    if (first_order_check && first_entry_vc[port][class_index][source] < 0) begin
      first_entry_vc[port][class_index][source] = entry_vc;
    end
    if (hotspot_window && port == hotspot_port && side >= 0) begin
      hotspot_count[side][class_index][vc]++;
    end
  endfunction

  function automatic void reset_statistics();
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
        delivered[port][class_index] = 0;
      end
    end
    discarded_in_reset = 0;
    discarded_lines = 0;
    dropped_at_entry = 0;
    partial_lines = 0;
    worst_narrow_per_xp = 0.0;
    worst_data_per_xp = 0.0;
    first_order_check = 1'b0;
    capture_on = 1'b0;
    path_window = 1'b0;
    clear_paths();
    hotspot_port = -1;
    hotspot_window = 1'b0;
    clear_order_statistics();
  endfunction

  // generators
  function automatic logic [51:0] new_narrow_flit(int class_index, int destination);
    logic [63:0] random_bits;
    logic [51:0] flit;
    logic [53:0] key;
    do begin
      random_bits = {$urandom, $urandom};
      flit = random_bits[51:0] & ((52'h1 << class_width(class_index)) - 52'h1);
      flit[3:0] = destination[3:0];
      key = narrow_key(class_index, flit);
    end while (narrow_expected.exists(key) || narrow_drawn.exists(key));
    narrow_drawn[key] = 1'b1;
    return flit;
  endfunction

  // for a drawn flit that is sent without an expectation
  function automatic void release_narrow(int class_index, logic [51:0] flit);
    narrow_drawn.delete(narrow_key(class_index, flit));
  endfunction

  function automatic logic [4*DATA_WIDTH-1:0] new_line(int destination, bit noise, bit err);
    logic [4*DATA_WIDTH-1:0] beats;
    logic [19:0] header;
    logic [DATA_WIDTH-1:0] beat;
    header = $urandom;
    header[3:0] = destination[3:0];
    header[4] = 1'b0;
    for (int index = 0; index < BEATS_PER_LINE; index++) begin
      beat[127:0] = {$urandom, $urandom, $urandom, $urandom};
      beat[147:128] = header;
      if (noise && index != 0) begin
        beat[147:128] = $urandom;
        beat[ERR_BIT] = 1'b0;
      end
      if (index == BEATS_PER_LINE - 1) begin
        beat[ERR_BIT] = err;
      end
      beats[index*DATA_WIDTH +: DATA_WIDTH] = beat;
    end
    while (line_expected.exists(beats[127:0]) || line_drawn.exists(beats[127:0])) begin
      beats[127:0] = {$urandom, $urandom, $urandom, $urandom};
    end
    line_drawn[beats[127:0]] = 1'b1;
    return beats;
  endfunction

  // expectations
  function automatic void expect_narrow(int source, int class_index, logic [51:0] flit, int vc, longint sent_cycle);
    narrow_entry_t entry;
    int destination = int'(flit[3:0]);
    narrow_drawn.delete(narrow_key(class_index, flit));
    if (dropped(source, destination)) begin
      dropped_at_entry++;
      return;
    end
    if (narrow_expected.exists(narrow_key(class_index, flit))) begin
      bench_error($sformatf("bench generated a duplicate %s flit %h", class_name(class_index), flit));
    end
    entry.source = source;
    entry.exit_port = exit_port(destination);
    entry.optional = 1'b0;
    entry.sent_cycle = sent_cycle;
    entry.vc = vc;
    narrow_expected[narrow_key(class_index, flit)] = entry;
  endfunction

  // beats_sent below 4 means the sender was reset inside the line
  function automatic void expect_line(int source, logic [4*DATA_WIDTH-1:0] sent, int beats_sent, int vc,
                                    longint sent_cycle);
    line_entry_t entry;
    logic [19:0] header = sent[HEADER_LSB +: 20];
    int destination = int'(header[3:0]);
    bit line_err;
    line_drawn.delete(sent[127:0]);
    if (dropped(source, destination)) begin
      dropped_at_entry++;
      return;
    end
    line_err = (beats_sent < BEATS_PER_LINE) || line_beat(sent, BEATS_PER_LINE - 1)[ERR_BIT];
    entry.source = source;
    entry.exit_port = exit_port(destination);
    entry.optional = 1'b0;
    entry.sent_cycle = sent_cycle;
    entry.vc = vc;
    entry.known = 4'b0;
    for (int index = 0; index < BEATS_PER_LINE; index++) begin
      entry.beats[index*DATA_WIDTH +: DATA_WIDTH] = expected_beat(line_beat(sent, index), header, index, line_err);
      entry.known[index] = index < beats_sent;
    end
    line_expected[sent[127:0]] = entry;
  endfunction

  // After a core reset anything still inside the mesh may be lost.
  function automatic void mark_all_optional();
    foreach (narrow_expected[key]) begin
      narrow_expected[key].optional = 1'b1;
    end
    foreach (line_expected[key]) begin
      line_expected[key].optional = 1'b1;
    end
  endfunction

  // Cycles that a memory link's edge stage adds:
  // two on inbound narrow flits, one on inbound lines and one outbound.
  function automatic int edge_cycles(int source, int port, bit is_data);
    int count = 0;
    if (source >= NUM_AGENTS) begin
      count += is_data ? EDGE_INBOUND_DATA : EDGE_INBOUND_NARROW;
    end
    if (port >= NUM_AGENTS) begin
      count += EDGE_OUTBOUND;
    end
    return count;
  endfunction

  // Uncontended traffic must arrive within the hop times of the crosspoint
  // (2 cycles narrow, at most 6 for a line) plus the edge stages, which also
  // keeps it inside the specification's limit per crosspoint.
  function automatic void note_latency(int source, int port, bit is_data, longint sent_cycle, longint received_cycle);
    int hops = crosspoints_on_path(source, port);
    int edge_count = edge_cycles(source, port, is_data);
    longint taken = received_cycle - sent_cycle;
    real per_xp = real'(taken - edge_count) / real'(hops);
    int limit = is_data ? LATENCY_DATA_PER_XP : LATENCY_NARROW_PER_XP;
    int hop = is_data ? HOP_DATA_CYCLES : HOP_NARROW_CYCLES;
    if (!latency_check) begin
      return;
    end
    if (is_data && per_xp > worst_data_per_xp) begin
      worst_data_per_xp = per_xp;
    end
    if (!is_data && per_xp > worst_narrow_per_xp) begin
      worst_narrow_per_xp = per_xp;
    end
    if (taken > limit * hops + edge_count) begin
      bench_error($sformatf("%s from %s to %s took %0d cycles over %0d crosspoints and %0d edge cycles, limit %0d per crosspoint",
                            is_data ? "line" : "flit", port_name(source), port_name(port), taken, hops, edge_count, limit));
    end else if (taken > hop * hops + edge_count) begin
      bench_error($sformatf("%s from %s to %s took %0d cycles, expected at most %0d (%0d crosspoints of %0d cycles and %0d edge cycles)",
                            is_data ? "line" : "flit", port_name(source), port_name(port), taken, hop * hops + edge_count,
                            hops, hop, edge_count));
    end
  endfunction

  // deliveries
  function automatic void deliver_narrow(int port, int class_index, logic [51:0] flit, int vc, longint received_cycle);
    narrow_entry_t entry;
    delivered[port][class_index]++;
    if (capture_narrow(port, class_index, flit)) begin
      return;
    end
    if (!narrow_expected.exists(narrow_key(class_index, flit))) begin
      bench_error($sformatf("%s: unexpected %s flit %h (corrupt, duplicated or dropped traffic)",
                            port_name(port), class_name(class_index), flit));
      return;
    end
    entry = narrow_expected[narrow_key(class_index, flit)];
    if (entry.exit_port != port) begin
      bench_error($sformatf("%s: %s flit %h from %s belongs to %s", port_name(port), class_name(class_index),
                            flit, port_name(entry.source), port_name(entry.exit_port)));
    end
    if (entry.vc == 1 && vc == 0) begin
      bench_error($sformatf("%s: %s flit %h from %s entered on VC1 and left on VC0", port_name(port),
                            class_name(class_index), flit, port_name(entry.source)));
    end
    note_latency(entry.source, port, 1'b0, entry.sent_cycle, received_cycle);
    note_path(entry.source, port, entry.vc, 1'b0);
    note_order(port, class_index, entry.source, entry.vc, vc);
    narrow_expected.delete(narrow_key(class_index, flit));
  endfunction

  function automatic void deliver_line(int port, logic [4*DATA_WIDTH-1:0] beats, int vc, longint first_beat_cycle);
    line_entry_t entry;
    logic [127:0] key = beats[127:0];
    bit line_err = line_beat(beats, BEATS_PER_LINE - 1)[ERR_BIT];
    delivered[port][CLASS_DAT] += BEATS_PER_LINE;
    if (line_err) begin
      discarded_lines++;
    end
    if (capture_line(port, beats)) begin
      return;
    end
    if (!line_expected.exists(key)) begin
      bench_error($sformatf("%s: unexpected line, beat 0 %h (err %0d)", port_name(port),
                            line_beat(beats, 0), line_err));
      return;
    end
    entry = line_expected[key];
    if (entry.exit_port != port) begin
      bench_error($sformatf("%s: line %h from %s belongs to %s", port_name(port), key,
                            port_name(entry.source), port_name(entry.exit_port)));
    end
    if (entry.vc == 1 && vc == 0) begin
      bench_error($sformatf("%s: line %h from %s entered on VC1 and left on VC0", port_name(port), key,
                            port_name(entry.source)));
    end
    for (int index = 0; index < BEATS_PER_LINE; index++) begin
      logic [DATA_WIDTH-1:0] seen = line_beat(beats, index);
      logic [DATA_WIDTH-1:0] wanted = line_beat(entry.beats, index);
      if (seen[147:128] != wanted[147:128] || (entry.known[index] && seen[127:0] != wanted[127:0])) begin
        bench_error($sformatf("%s: line %h from %s beat %0d is %h, expected %h", port_name(port), key,
                              port_name(entry.source), index, seen, wanted));
      end
    end
    note_latency(entry.source, port, 1'b1, entry.sent_cycle, first_beat_cycle);
    note_path(entry.source, port, entry.vc, 1'b1);
    note_order(port, CLASS_DAT, entry.source, entry.vc, vc);
    line_expected.delete(key);
  endfunction

  // What lands in a partner while it is reset is discarded there. A flit or
  // line granted before the partner's ready fell may be lost that way; one
  // granted after it should have waited in the mesh.
  function automatic void discard_narrow(int port, int class_index, logic [51:0] flit, bit granted_with_ready);
    logic [53:0] key = narrow_key(class_index, flit);
    if (!narrow_expected.exists(key)) begin
      bench_error($sformatf("%s: unexpected %s flit %h (corrupt, duplicated or dropped traffic)", port_name(port),
                            class_name(class_index), flit));
      return;
    end
    if (!granted_with_ready && !narrow_expected[key].optional) begin
      bench_error($sformatf("%s: %s flit %h from %s lost, granted after the partner's ready fell and discarded by its reset",
                            port_name(port), class_name(class_index), flit, port_name(narrow_expected[key].source)));
    end
    discarded_in_reset++;
    narrow_expected.delete(key);
  endfunction

  function automatic void discard_line(int port, logic [4*DATA_WIDTH-1:0] beats, bit granted_with_ready);
    logic [127:0] key = beats[127:0];
    if (!line_expected.exists(key)) begin
      bench_error($sformatf("%s: unexpected line, beat 0 %h", port_name(port), line_beat(beats, 0)));
      return;
    end
    if (!granted_with_ready && !line_expected[key].optional) begin
      bench_error($sformatf("%s: line %h from %s lost, granted after the partner's ready fell and discarded by its reset",
                            port_name(port), key, port_name(line_expected[key].source)));
    end
    discarded_in_reset++;
    line_expected.delete(key);
  endfunction

  // end of test
  function automatic int required_left();
    int count = 0;
    foreach (narrow_expected[key]) begin
      if (!narrow_expected[key].optional) begin
        count++;
      end
    end
    foreach (line_expected[key]) begin
      if (!line_expected[key].optional) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void report_missing();
    int shown = 0;
    foreach (narrow_expected[key]) begin
      narrow_entry_t entry = narrow_expected[key];
      if (!entry.optional && shown < 10) begin
        bench_error($sformatf("%s flit %h from %s to %s sent in cycle %0d never arrived", class_name(int'(key[53:52])),
                              key[51:0], port_name(entry.source), port_name(entry.exit_port), entry.sent_cycle));
        shown++;
      end
    end
    foreach (line_expected[key]) begin
      line_entry_t entry = line_expected[key];
      if (!entry.optional && shown < 20) begin
        bench_error($sformatf("line %h from %s to %s sent in cycle %0d never arrived", key,
                              port_name(entry.source), port_name(entry.exit_port), entry.sent_cycle));
        shown++;
      end
    end
  endfunction

endpackage
