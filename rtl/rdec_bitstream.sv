// Bitstream words from the parser, handed to the arithmetic decoder as aligned 32-bit chunks.
module rdec_bitstream (
  input  logic         clk,
  input  logic         rst,

  // PARSER PORT
  input  logic         prs_bs_valid,
  output logic         prs_bs_ready,
  input  logic [127:0] prs_bs_data,

  // UNIT
  input  logic         accept,              // the unit's prs_ad transfer: keep the words from now on
  input  logic [1:0]   first_chunk,
  input  logic         discard,             // end of the unit: drop everything until the next accept

  // CHUNKS
  output logic         chunk_valid,
  output logic [31:0]  chunk_data,
  input  logic         chunk_take,
  output logic [14:0]  chunk_count          // chunks taken or skipped since bit 127 of the unit's first word
);

  // Two-word skid buffer; the head word is also the window the chunks come from.
  logic [127:0] word [2];
  logic [1:0]   count;
  logic [1:0]   chunk;
  logic         dropping;
  logic         ready;
  logic         push;
  logic         pop;
  logic [1:0]   count_next;

  assign push = prs_bs_valid && ready && !dropping;
  assign pop = chunk_take && (chunk == 2'd3);
  assign chunk_valid = (count != 2'd0);
  assign chunk_data = word[0][127 - 32 * chunk -: 32];

  always_comb begin
    count_next = count;
    if (push && !pop) count_next = count + 2'd1;
    if (pop && !push) count_next = count - 2'd1;
    if (discard) count_next = 2'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      chunk <= 2'd0;
      dropping <= 1'b1;
      ready <= 1'b0;
      chunk_count <= 15'd0;
    end else begin
      count <= count_next;
      ready <= (count_next != 2'd2);
      if (discard) dropping <= 1'b1;
      else if (accept) dropping <= 1'b0;
      if (accept) begin
        chunk <= first_chunk;
        chunk_count <= {13'd0, first_chunk};
      end else if (chunk_take) begin
        chunk <= chunk + 2'd1;
        chunk_count <= chunk_count + 15'd1;
      end
    end
  end

  // The pin feeds each word register through one 2:1 select
  always_ff @(posedge clk) begin
    if (pop) begin
      word[0] <= (count == 2'd1) ? prs_bs_data : word[1];
    end else if (push && (count == 2'd0)) begin
      word[0] <= prs_bs_data;
    end
    if (push && (count_next == 2'd2)) begin
      word[1] <= prs_bs_data;
    end
  end

  assign prs_bs_ready = ready && !rst;

endmodule
