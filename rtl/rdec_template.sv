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
  output logic [67:0] next_row_entry,
  output logic [67:0] next_column_entry,
  output logic [5:0]  next_corner,

  // WRITE AT THE END OF A SUBBLOCK
  input  logic        decided,              // picks the write and its coded flag last
  input  logic [1:0]  write,
  input  logic [1:0]  write_coded,
  input  logic [67:0] write_row,
  input  logic [67:0] write_column
);

  // The entries are packed so that synthesis keeps them as flip-flops. As arrays they became memories
  // whose read ports absorbed the subblock position register, which put the template write and the
  // next step of the current bin in front of every template read.
  logic [7:0][67:0] rows;
  logic [7:0][67:0] columns;
  logic [7:0][5:0]  corners;
  logic [7:0]       rows_coded;
  logic [7:0]       columns_coded;

  assign row_entry = rows[sb_y];
  assign column_entry = columns[sb_x];
  assign corner = (sb_y == 3'd7) ? 6'd0 : corners[sb_y + 3'd1];
  assign next_row_coded = rows_coded[next_y];
  assign next_column_coded = columns_coded[next_x];
  assign next_row_entry = rows[next_y];
  assign next_column_entry = columns[next_x];
  assign next_corner = (next_y == 3'd7) ? 6'd0 : corners[next_y + 3'd1];

  // The corner of a row keeps position 0 of the subblock that the row entry held before, which is
  // the lower right neighbour of the subblock decoded next on the row above.
  logic [7:0] row_write [2];
  logic [7:0] column_write [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 8; k++) begin
        row_write[b][k] = write[b] && (sb_y == 3'(k));
        column_write[b][k] = write[b] && (sb_x == 3'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      rows <= '0;
      columns <= '0;
      corners <= '0;
      rows_coded <= 8'd0;
      columns_coded <= 8'd0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (row_write[decided][k]) begin
          rows[k] <= write_row;
          corners[k] <= row_entry[5:0];
          rows_coded[k] <= write_coded[decided];
        end
        if (column_write[decided][k]) begin
          columns[k] <= write_column;
          columns_coded[k] <= write_coded[decided];
        end
      end
    end
  end

endmodule
