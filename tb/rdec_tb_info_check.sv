`timescale 1ns/1ps

module rdec_tb_info_check #(
  parameter bit RECON = 1'b0,
  parameter string NAME = "info"
) (
  input logic clk,
  input logic check,
  input logic valid,
  input logic ready,
  input logic [23:0] info
);

  import rdec_tb_pkg::*;

  // FIELDS
  logic [1:0] component;
  logic [3:0] column;
  logic [3:0] row;
  logic [2:0] log2_width;
  logic [2:0] log2_height;
  logic first_word;
  logic last_word;
  logic unit_last;
  logic skipped;
  logic joint;
  logic [2:0] sequence_number;

  assign component = info[1:0];
  assign column = info[5:2];
  assign row = info[9:6];
  assign log2_width = info[12:10];
  assign log2_height = info[15:13];
  assign first_word = info[16];
  assign last_word = info[17];
  assign unit_last = info[18];
  assign skipped = info[19];
  assign joint = info[20];
  assign sequence_number = info[23:21];

  // STATE
  logic in_block = 1'b0;
  logic in_unit = 1'b0;
  logic [23:0] block_info = '0;
  logic [1:0] unit_component = '0;
  logic [2:0] unit_sequence = '0;
  logic [2:0] last_sequence = '0;
  logic have_unit = 1'b0;
  int next_column = 0;
  int next_row = 0;

  function automatic void complain(string what);
    fail($sformatf("%s: %s (info %h)", NAME, what, info));
  endfunction

  always @(posedge clk) begin
    if (!check) begin
      in_block = 1'b0;
      in_unit = 1'b0;
      have_unit = 1'b0;
    end else if (valid && ready) begin
      int columns;
      int rows;
      columns = 1 << (int'(log2_width) - 2);
      rows = 1 << (int'(log2_height) - 2);

      if (component == 2'd3)
        complain("component 3");
      if (log2_width < 3'd2 || log2_width > 3'd6 || log2_height < 3'd2 || log2_height > 3'd6)
        complain("block size outside 4 to 64");
      if (!RECON && skipped)
        complain("transform-skip bit set toward the transform");
      if (int'(column) >= columns || int'(row) >= rows)
        complain("subblock outside its block");

      // block boundaries
      if (!in_block) begin
        if (!first_word || column != 4'd0 || row != 4'd0)
          complain("block does not open with its first subblock");
        if (in_unit) begin
          if (component <= unit_component)
            complain("component order within the unit");
          if (sequence_number != unit_sequence)
            complain("unit number changed inside the unit");
        end else if (RECON) begin
          // every well-formed unit leaves in full, numbered from 0 after the core reset
          if (sequence_number != (have_unit ? last_sequence + 3'd1 : 3'd0))
            complain("unit out of order");
        end else if (have_unit && sequence_number == last_sequence) begin
          complain("unit number repeated");
        end
        block_info = info;
        next_column = 0;
        next_row = 0;
      end else begin
        if (first_word)
          complain("first-word flag inside a block");
        if (component != block_info[1:0] || info[15:10] != block_info[15:10] || info[20:19] != block_info[20:19] || sequence_number != block_info[23:21])
          complain("block fields changed inside the block");
      end

      // raster order
      if (int'(column) != next_column || int'(row) != next_row)
        complain($sformatf("subblock (%0d,%0d) where (%0d,%0d) was due", column, row, next_column, next_row));
      if (last_word != (int'(column) == columns - 1 && int'(row) == rows - 1))
        complain("last-word flag misplaced");
      if (unit_last && !last_word)
        complain("unit-last flag on a word that does not close its block");

      next_column = int'(column) + 1;
      next_row = int'(row);
      if (next_column == columns) begin
        next_column = 0;
        next_row++;
      end

      if (unit_last) begin
        have_unit = 1'b1;
        last_sequence = sequence_number;
      end
      in_block = !last_word;
      in_unit = !unit_last;
      unit_component = component;
      unit_sequence = sequence_number;
    end
  end

endmodule
