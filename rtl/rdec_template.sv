// Template levels of the neighbouring subblocks, one entry per subblock row and column of a 32x32 region.
module rdec_template (
  input  logic        clk,
  input  logic        clear,

  // CURRENT SUBBLOCK
  input  logic [2:0]  sb_x,
  input  logic [2:0]  sb_y,
  output logic [67:0] row_entry,            // regular: left two columns of the right neighbour; transform skip: right column of the left one
  output logic [67:0] column_entry,         // regular: top two rows of the lower neighbour; transform skip: bottom row of the upper one
  output logic [5:0]  corner,               // regular: position 0 of the lower right neighbour

  // NEXT SUBBLOCK
  input  logic [2:0]  next_x,
  input  logic [2:0]  next_y,
  output logic        next_row_coded,
  output logic        next_column_coded,

  // WRITE AT THE END OF A SUBBLOCK
  input  logic        write,
  input  logic        write_coded,
  input  logic [67:0] write_row,
  input  logic [67:0] write_column
);

  logic [67:0] rows [8];
  logic [67:0] columns [8];
  logic [5:0]  corners [8];
  logic [7:0]  rows_coded;
  logic [7:0]  columns_coded;

  assign row_entry = rows[sb_y];
  assign column_entry = columns[sb_x];
  assign corner = (sb_y == 3'd7) ? 6'd0 : corners[sb_y + 3'd1];
  assign next_row_coded = rows_coded[next_y];
  assign next_column_coded = columns_coded[next_x];

  // The corner of a row keeps position 0 of the subblock that the row entry held before, which is
  // the lower right neighbour of the subblock decoded next on the row above.
  always_ff @(posedge clk) begin
    if (clear) begin
      for (int k = 0; k < 8; k++) begin
        rows[k] <= 68'd0;
        columns[k] <= 68'd0;
        corners[k] <= 6'd0;
      end
      rows_coded <= 8'd0;
      columns_coded <= 8'd0;
    end else if (write) begin
      rows[sb_y] <= write_row;
      columns[sb_x] <= write_column;
      corners[sb_y] <= rows[sb_y][5:0];
      rows_coded[sb_y] <= write_coded;
      columns_coded[sb_x] <= write_coded;
    end
  end

endmodule
