// fakeram7_64x256 for the gate-level BIST run, derived from models/fakeram7_64x256.sv
// Read and write behave as in that model. Every macro also logs its accesses
// in bist_sim_pkg, and one macro can carry a stuck-at cell:
// +bist_fault_node=N +bist_fault_macro=S (w, e, v or a), with
// +bist_fault_row, +bist_fault_bit and +bist_fault_value to place it.
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] memory [0:63];

  string      path;
  bit         fault_here;
  integer     fault_node;
  string      fault_macro;
  integer     fault_row;
  integer     fault_bit;
  integer     fault_value;

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // planted fault
  initial begin
    path        = $sformatf("%m");
    fault_here  = 1'b0;
    fault_row   = 37;
    fault_bit   = 130;
    fault_value = 1;
    if ($value$plusargs("bist_fault_node=%d", fault_node)
        && $value$plusargs("bist_fault_macro=%s", fault_macro)) begin
      fault_here = contains(path, $sformatf("u_xp%0d.", fault_node)) && contains(path, {"u_port_", fault_macro, "."});
      void'($value$plusargs("bist_fault_row=%d", fault_row));
      void'($value$plusargs("bist_fault_bit=%d", fault_bit));
      void'($value$plusargs("bist_fault_value=%d", fault_value));
    end
    if (fault_here) begin
      $display("BIST FAULT %s row %0d bit %0d stuck at %0d", path, fault_row, fault_bit, fault_value);
    end
  end

  // The stuck cell is forced on every write, so it reads back the stuck
  // value whatever was written.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        if (fault_here && addr_in == 6'(fault_row)) begin
          memory[addr_in] <= (fault_value != 0) ? (wd_in | (256'd1 << fault_bit)) : (wd_in & ~(256'd1 << fault_bit));
        end else begin
          memory[addr_in] <= wd_in;
        end
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

  // access log
  always @(posedge clk) begin
    if (ce_in && bist_sim_pkg::counting) begin
      bist_sim_pkg::log_access(path, we_in, addr_in, wd_in);
    end
  end

endmodule
