// Access log shared by the SRAM models and the BIST testbench
package bist_sim_pkg;

  bit counting = 1'b0;

  int          reads[string];
  int          writes[string];
  logic [63:0] rows_read[string];
  logic [63:0] rows_written[string];

  // writes by data: all zeros, all ones, checkerboard, inverse checkerboard
  int          solid_zero[string];
  int          solid_one[string];
  int          checkerboard[string];
  int          inverse_checkerboard[string];

  function automatic void log_access(string macro, bit write, logic [5:0] row, logic [255:0] data);
    logic [255:0] board;
    if (!reads.exists(macro)) begin
      reads[macro]                = 0;
      writes[macro]               = 0;
      rows_read[macro]            = '0;
      rows_written[macro]         = '0;
      solid_zero[macro]           = 0;
      solid_one[macro]            = 0;
      checkerboard[macro]         = 0;
      inverse_checkerboard[macro] = 0;
    end
    if (!write) begin
      reads[macro]++;
      rows_read[macro][row] = 1'b1;
      return;
    end
    writes[macro]++;
    rows_written[macro][row] = 1'b1;
    board = {128{~row[0], row[0]}};
    if (data == '0) begin
      solid_zero[macro]++;
    end else if (data == '1) begin
      solid_one[macro]++;
    end else if (data == board) begin
      checkerboard[macro]++;
    end else if (data == ~board) begin
      inverse_checkerboard[macro]++;
    end
  endfunction

endpackage
