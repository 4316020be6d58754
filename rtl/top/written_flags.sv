// ===========================================================================
// written_flags.sv : written flag of every readout address
// ===========================================================================

module written_flags (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       set,
  input  logic [8:0] set_addr,
  input  logic [8:0] pass_first,
  input  logic [8:0] pass_end,
  input  logic       pass_all,
  input  logic [8:0] read_addr,
  output logic       read_written
);

  // A write clears the flags of the addresses that its step passes over,
  // from pass_first up to pass_end - 1 around the 512 addresses, or every
  // flag with pass_all. The addresses form 16 rows of 32 columns: rows
  // inside the range are cleared whole, and the first and last rows through
  // a column mask each.
  logic [3:0]  first_row;
  logic [3:0]  end_row;
  logic        pass_none;
  logic        pass_wrap;
  logic        one_row;
  logic        partial;

  assign first_row = pass_first[8:5];
  assign end_row   = pass_end[8:5];
  assign pass_none = ~pass_all & (pass_first == pass_end);
  assign pass_wrap = pass_end < pass_first;
  assign one_row   = (first_row == end_row) & ~pass_wrap;
  assign partial   = set & ~pass_all & ~pass_none;

  // Column masks, both ends in one mask when the range lies within a row
  logic [31:0] column_from_first;
  logic [31:0] column_to_end;
  logic [31:0] first_mask;
  logic [31:0] end_mask;

  assign column_from_first = 32'hFFFF_FFFF << pass_first[4:0];
  assign column_to_end     = ~(32'hFFFF_FFFF << pass_end[4:0]);
  assign first_mask        = one_row ? (column_from_first & column_to_end) : column_from_first;
  assign end_mask          = column_to_end;

  // Row terms
  logic [15:0] row_past_first;
  logic [15:0] row_before_end;
  logic [15:0] row_full;
  logic [15:0] row_first;
  logic [15:0] row_end;

  assign row_past_first = 16'hFFFE << first_row;
  assign row_before_end = ~(16'hFFFF << end_row);
  assign row_full       = {16{set & pass_all}}
                        | ({16{partial & pass_wrap}} & (row_past_first | row_before_end))
                        | ({16{partial & ~pass_wrap}} & row_past_first & row_before_end);
  assign row_first      = {16{partial}} & (16'h0001 << first_row);
  assign row_end        = {16{partial & ~one_row}} & (16'h0001 << end_row);

  // Flags
  logic [511:0] written;
  logic [511:0] passed;

  for (genvar r = 0; r < 16; r++) begin : g_flag_row
    for (genvar c = 0; c < 32; c++) begin : g_flag
      assign passed[32*r + c] = row_full[r] | (row_first[r] & first_mask[c]) | (row_end[r] & end_mask[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      written <= written & ~passed;
      if (set) begin
        written[set_addr] <= 1'b1;
      end
    end
  end

  assign read_written = written[read_addr];

endmodule
