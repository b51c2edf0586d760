// Context map and read-ahead: slots of the two candidate contexts, with the same-regfile check.
module rdec_context_select (
  input  logic       coded_zero,            // the next step after a bin of 0 is context-coded
  input  logic [2:0] kind_zero,
  input  logic [6:0] increment_zero,
  input  logic       coded_one,
  input  logic [2:0] kind_one,
  input  logic [6:0] increment_one,
  input  logic       predict,               // candidate to read when both share a regfile
  output logic [7:0] slot_zero,
  output logic [7:0] slot_one,
  output logic [7:0] raw_zero,
  output logic [7:0] raw_one,
  output logic       conflict,
  output logic [7:0] candidate_zero,
  output logic [7:0] candidate_one,
  output logic       zero_from_one,         // slot_zero is candidate_one
  output logic       one_from_zero,         // slot_one is candidate_zero
  output logic       prefer_one             // candidate_one wins a regfile both fall in
);

  // Syntax element kinds
  localparam logic [2:0] SIG = 3'd0;
  localparam logic [2:0] GTX = 3'd1;
  localparam logic [2:0] PAR = 3'd2;
  localparam logic [2:0] LAST_X = 3'd3;
  localparam logic [2:0] LAST_Y = 3'd4;
  localparam logic [2:0] CODED = 3'd5;
  localparam logic [2:0] SIGN = 3'd6;
  localparam logic [2:0] SKIP = 3'd7;

  // CONTEXT MAP
  // Slots 0 to 127 are in the first regfile, 128 to 255 in the second, two states a word.
  // Significance contexts stay together in the first regfile, and the greater-than-1 and parity
  // contexts that follow a significance flag are in the second. Increments 0 and 1, and 2 and 3, of a
  // significance class share a word, which covers most pairs met after a greater-than-3 flag.
  function automatic logic [7:0] slot_of(input logic [2:0] kind, input logic [6:0] increment);
    case (kind)
      SIG:    slot_of = {1'b0, increment};
      GTX: begin
        if (increment < 7'd32) slot_of = 8'd128 + {1'b0, increment};
        else if (increment < 7'd64) slot_of = {1'b0, increment} + 8'd56;
        else if (increment < 7'd67) slot_of = {1'b0, increment} + 8'd57;
        else if (increment == 7'd68) slot_of = 8'd120;
        else slot_of = {1'b0, increment} + 8'd157;
      end
      PAR:    slot_of = 8'd160 + {1'b0, increment};
      LAST_X: slot_of = 8'd64 + {1'b0, increment};
      LAST_Y: slot_of = 8'd200 + {1'b0, increment};
      CODED:  slot_of = 8'd193 + {1'b0, increment};
      SIGN:   slot_of = 8'd223 + {1'b0, increment};
      SKIP:   slot_of = 8'd124 + {1'b0, increment};
    endcase
  endfunction

  // READ-AHEAD
  assign candidate_zero = slot_of(kind_zero, increment_zero);
  assign candidate_one = slot_of(kind_one, increment_one);
  assign raw_zero = coded_zero ? candidate_zero : candidate_one;
  assign raw_one = coded_one ? candidate_one : candidate_zero;
  assign conflict = coded_zero && coded_one && (candidate_zero[7] == candidate_one[7])
                    && (candidate_zero[6:1] != candidate_one[6:1]);

  // The selects are also given apart, so the context store can look up both candidates before
  // the same-regfile check settles. prefer_one needs no word comparison because a read of the same
  // word returns both candidates.
  assign zero_from_one = !coded_zero || (conflict && predict);
  assign one_from_zero = !coded_one || (conflict && !predict);
  assign prefer_one = coded_one && (!coded_zero || predict);
  assign slot_zero = zero_from_one ? candidate_one : candidate_zero;
  assign slot_one = one_from_zero ? candidate_zero : candidate_one;

endmodule
