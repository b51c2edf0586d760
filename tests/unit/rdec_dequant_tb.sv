// Unit bench of the dequantization against vectors from the reference model.
module rdec_dequant_tb;

  int stall_percent = 30;
  string vectors = "../../../tests/cases/dequant_vectors.hex";

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.5 clk = ~clk;

  logic         dq_valid;
  logic         dq_ready;
  logic         dq_unit_end;
  logic [255:0] dq_level;
  logic [2:0]   dq_log2w;
  logic [2:0]   dq_log2h;
  logic [6:0]   dq_qp;
  logic         dq_ts;
  logic         dq_dep_quant;
  logic [23:0]  dq_unit;
  logic         coef_valid;
  logic         coef_ready;
  logic         coef_unit_end;
  logic [255:0] coef_data;
  logic [1:0]   coef_comp;
  logic [3:0]   coef_xs;
  logic [3:0]   coef_ys;
  logic [2:0]   coef_log2w;
  logic [23:0]  coef_unit;

  rdec_dequant #(.LANES(`LANES)) dequant (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .dq_valid(dq_valid), .dq_ready(dq_ready), .dq_unit_end(dq_unit_end), .dq_level(dq_level), .dq_comp(2'd1),
    .dq_xs(4'd3), .dq_ys(4'd5), .dq_log2w(dq_log2w), .dq_log2h(dq_log2h), .dq_qp(dq_qp), .dq_ts(dq_ts),
    .dq_dep_quant(dq_dep_quant), .dq_unit(dq_unit),
    .coef_valid(coef_valid), .coef_ready(coef_ready), .coef_unit_end(coef_unit_end), .coef_data(coef_data),
    .coef_comp(coef_comp), .coef_xs(coef_xs), .coef_ys(coef_ys), .coef_log2w(coef_log2w),
    .coef_unit(coef_unit));

  logic [527:0] table_words [100000];
  int           count = 0;
  int           sent = 0;
  int           checked = 0;
  int           errors = 0;
  int           ends_sent = 0;
  int           ends_seen = 0;
  longint       cycle = 0;

  // Every fifth beat is preceded by a unit-end beat carrying its index
  logic [527:0] expected [$];
  logic         expected_end [$];

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    coef_ready <= !rst && (($urandom % 100) >= stall_percent);
    if (rst) begin
      dq_valid <= 1'b0;
    end else if (!dq_valid || dq_ready) begin
      dq_valid <= 1'b0;
      if (sent < count && ($urandom % 100) >= 10) begin
        logic [527:0] word;
        word = table_words[sent];
        dq_valid <= 1'b1;
        if (sent % 5 == 0 && ends_sent <= sent / 5) begin
          dq_unit_end <= 1'b1;
          dq_unit <= 24'(sent);
          expected_end.push_back(1'b1);
          expected.push_back(528'(sent));
          ends_sent++;
        end else begin
          dq_unit_end <= 1'b0;
          dq_level <= word[271:16];
          dq_log2w <= word[2:0];
          dq_log2h <= word[5:3];
          dq_qp <= word[12:6];
          dq_ts <= word[13];
          dq_dep_quant <= word[14];
          expected_end.push_back(1'b0);
          expected.push_back(word);
          sent++;
        end
      end
    end
    if (coef_valid && coef_ready) begin
      logic [527:0] want;
      logic         want_end;
      want = expected.pop_front();
      want_end = expected_end.pop_front();
      if (want_end) begin
        ends_seen++;
        if (!coef_unit_end || coef_unit != want[23:0]) begin
          errors++;
          $display("ERROR: unit-end beat %0d out of order", want[23:0]);
        end
      end else begin
        if (coef_unit_end || coef_data != want[527:272] || coef_xs != 4'd3 || coef_ys != 4'd5 || coef_comp != 2'd1
            || coef_log2w != want[2:0]) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR beat %0d: qp %0d ts %0d dep %0d size %0dx%0d", checked, want[12:6], want[13], want[14],
                     want[2:0], want[5:3]);
            for (int k = 0; k < 16; k++) begin
              if (coef_data[16 * k +: 16] != want[272 + 16 * k +: 16]) begin
                $display("  level %0d: %0d want %0d", $signed(want[16 + 16 * k +: 16]), $signed(coef_data[16 * k +: 16]),
                         $signed(want[272 + 16 * k +: 16]));
              end
            end
          end
        end
        checked++;
      end
    end
  end

  initial begin
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("vectors=%s", vectors));
    // Unwritten entries keep an all-ones mark, which no vector can hold because of its parameter bits
    foreach (table_words[i]) table_words[i] = '1;
    $readmemh(vectors, table_words);
    while (count < 100000 && table_words[count] !== '1) count++;
    if (count == 0) begin
      $display("ERROR: no vectors in %s", vectors);
      $display("FAIL");
      $finish;
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    while (checked < count && cycle < 20 * count + 1000) @(posedge clk);
    if (checked != count) begin
      errors++;
      $display("ERROR: %0d of %0d beats came out", checked, count);
    end
    $display("LANES %0d: %0d beats and %0d unit ends checked, %0d errors", `LANES, checked, ends_seen, errors);
    $display("%s", (errors == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
