`timescale 1ns/1ps

module rdec_tb_parser (
  input logic clk,
  input logic core_reset,
  output logic prs_tu_valid,
  input logic prs_tu_ready,
  output logic [63:0] prs_tu_data,
  output logic prs_bs_valid,
  input logic prs_bs_ready,
  output logic [127:0] prs_bs_data,
  output logic prs_ad_valid,
  input logic prs_ad_ready,
  output logic [8:0] prs_ad_range,
  output logic [8:0] prs_ad_offset,
  output logic [6:0] prs_ad_bitpos,
  input logic prs_ret_valid,
  output logic prs_ret_ready
);

  import rdec_tb_pkg::*;

  localparam int COMMANDS = 8192;
  localparam int WORDS = 65536;

  // CASE
  logic [64:0] commands [COMMANDS];
  logic [64:0] states [COMMANDS];
  logic [128:0] words [WORDS];
  logic [32:0] meta [8];      // counts of the case
  int first_word [COMMANDS + 1];
  int command_count = 0;
  int unit_count = 0;
  int word_count = 0;
  int group_end [COMMANDS];   // last unit of each unit's group
  int words_before_return [COMMANDS];  // unit words taken before its return was offered, -1 if never offered
  int first_word_edges [COMMANDS];     // edges from the prs_ad transfer to the unit's first word taken, 0 for none
  int return_edges [COMMANDS];         // edges from the prs_ad transfer to the return offered

  // SETTINGS
  real skew_ns = 0.2;
  bit random_mode = 1'b0;     // valid gaps and random prs_ret_ready
  int hold_cycles = 256;      // wait before a held word
  bit offer_in_reset = 1'b0;  // keep every input channel offered while the core is in reset
  int first_word_gap = 0;     // cycles from a prs_ad transfer to the offer of the unit's first word
  int return_stall = 0;       // cycles each return waits with prs_ret_ready low
  bit tail_words = 1'b0;      // offer a tail word with every prs_ad, one a cycle until the transfer
  int unsigned random_state = 3;

  // PROGRESS
  bit running = 1'b0;
  int command_index = 0;      // next descriptor to offer
  int described = 0;          // unit descriptors taken
  int started = 0;            // prs_ad transfers
  int returned = 0;           // prs_ret transfers
  int next_word = 0;          // next bitstream word of the current unit
  int last_word = 0;          // end of the current unit's words
  int hold_word = -1;         // word of the current unit held back, -1 for none
  int hold_left = 0;
  int gap_left = 0;
  int return_waited = 0;
  longint edge_count = 0;
  longint state_edge = 0;     // edge of the current unit's prs_ad transfer
  bit return_seen = 1'b0;     // the current unit's return has been offered
  bit streaming = 1'b0;
  bit stale = 1'b0;           // the word on prs_bs belongs to a finished unit
  int stale_discarded = 0;
  bit tail = 1'b0;            // the word on prs_bs is a tail word, offered with a prs_ad
  int tail_taken = 0;
  int tail_with_state = 0;    // tail words taken on the edge of a prs_ad transfer
  int filler_taken = 0;       // words past the unit's own, as a parser streaming on would send
  int unsigned filler_state = 5;
  bit junk = 1'b0;
  realtime start_time [COMMANDS];
  realtime return_time [COMMANDS];

  initial begin
    prs_tu_valid = 1'b0;
    prs_tu_data = '0;
    prs_bs_valid = 1'b0;
    prs_bs_data = '0;
    prs_ad_valid = 1'b0;
    prs_ad_range = '0;
    prs_ad_offset = '0;
    prs_ad_bitpos = '0;
    prs_ret_ready = 1'b1;
  end

  // VECTOR LAYOUT
  // ad.hex: range [8:0], offset [17:9], bit position [24:18], held word [31:25], words sent [47:32]
  function automatic logic [8:0] state_range(int unit);
    return states[unit][8:0];
  endfunction

  function automatic logic [8:0] state_offset(int unit);
    return states[unit][17:9];
  endfunction

  function automatic logic [6:0] state_bitpos(int unit);
    return states[unit][24:18];
  endfunction

  // The held word is counted from the unit's first word, and 0 holds none.
  function automatic int state_hold(int unit);
    return int'(states[unit][31:25]);
  endfunction

  function automatic int state_words(int unit);
    return int'(states[unit][47:32]);
  endfunction

  task automatic load(string directory);
    int units;
    int open_units [$];

    for (int i = 0; i < COMMANDS; i++) begin
      commands[i] = {1'b1, 64'd0};
      states[i] = {1'b1, 64'd0};
    end
    for (int i = 0; i < WORDS; i++)
      words[i] = {1'b1, 128'd0};
    for (int i = 0; i < 8; i++)
      meta[i] = {1'b1, 32'd0};
    $readmemh({directory, "meta.hex"}, meta);
    $readmemh({directory, "tu.hex"}, commands);
    $readmemh({directory, "ad.hex"}, states);
    $readmemh({directory, "bs.hex"}, words);
    command_count = 0;
    while (command_count < COMMANDS && !commands[command_count][64])
      command_count++;
    unit_count = 0;
    while (unit_count < COMMANDS && !states[unit_count][64])
      unit_count++;
    word_count = 0;
    while (word_count < WORDS && !words[word_count][128])
      word_count++;
    if (meta[7][32] || command_count == 0 || command_count != int'(meta[0][31:0]) || unit_count != int'(meta[1][31:0]) || word_count != int'(meta[2][31:0]))
      fail($sformatf("parser: %s holds %0d descriptors, %0d units and %0d words, not what meta.hex gives", directory, command_count, unit_count, word_count));

    // first word of each unit
    first_word[0] = 0;
    for (int i = 0; i < unit_count; i++)
      first_word[i + 1] = first_word[i] + state_words(i);
    for (int i = 0; i < unit_count; i++)
      if (state_hold(i) >= state_words(i))
        fail($sformatf("parser: unit %0d of %s holds word %0d of its %0d", i, directory, state_hold(i), state_words(i)));
    if (first_word[unit_count] != word_count)
      fail($sformatf("parser: units of %s claim %0d words, bs.hex holds %0d", directory, first_word[unit_count], word_count));

    // last unit of each unit's group
    units = 0;
    for (int i = 0; i < command_count; i++) begin
      if (commands[i][2:0] == 3'd0) begin
        open_units.push_back(units);
        if (commands[i][53]) begin
          foreach (open_units[j])
            group_end[open_units[j]] = units;
          open_units.delete();
        end
        units++;
      end
    end
    foreach (open_units[j])
      group_end[open_units[j]] = units - 1;
    if (units != unit_count)
      fail($sformatf("parser: %0d unit descriptors but %0d decoder states in %s", units, unit_count, directory));
  endtask

  task automatic start();
    command_index = 0;
    described = 0;
    started = 0;
    returned = 0;
    next_word = 0;
    hold_word = -1;
    gap_left = 0;
    return_waited = 0;
    streaming = 1'b0;
    stale = prs_bs_valid;
    stale_discarded = 0;
    tail = 1'b0;
    tail_taken = 0;
    tail_with_state = 0;
    filler_taken = 0;
    running = 1'b1;
  endtask

  task automatic stop();
    running = 1'b0;
  endtask

  function automatic bit done();
    return running && command_index >= command_count && returned >= unit_count && !prs_bs_valid;
  endfunction

  function automatic bit gap(int percent);
    return random_mode && (random_next(random_state) % 100) < percent;
  endfunction

  initial forever begin
    bit tu_taken;
    bit bs_taken;
    bit ad_taken;
    bit ret_taken;

    @(posedge clk);
    tu_taken = prs_tu_valid && prs_tu_ready;
    bs_taken = prs_bs_valid && prs_bs_ready;
    ad_taken = prs_ad_valid && prs_ad_ready;
    ret_taken = prs_ret_valid && prs_ret_ready;
    edge_count++;

    if (running && !core_reset) begin
      // words of the unit taken before its return is offered, counted before this edge's word
      if (streaming && prs_ret_valid && !return_seen) begin
        return_seen = 1'b1;
        words_before_return[started - 1] = next_word - first_word[started - 1];
        return_edges[started - 1] = int'(edge_count - state_edge);
      end
      return_waited = ret_taken || !prs_ret_valid ? 0 : return_waited + 1;

      if (ret_taken) begin
        if (returned < started) begin
          return_time[returned] = $realtime;
          returned++;
        end else begin
          fail("parser: a unit returned that was never started");
        end
        streaming = 1'b0;
        if (prs_bs_valid && !bs_taken)
          stale = 1'b1;
      end
      if (tu_taken) begin
        if (prs_tu_data[2:0] == 3'd0)
          described++;
        command_index++;
      end
      if (bs_taken) begin
        if (stale) begin
          stale_discarded++;
        end else if (tail) begin
          tail_taken++;
          if (ad_taken)
            tail_with_state++;
        end else if (next_word < last_word) begin
          if (started > 0 && next_word == first_word[started - 1])
            first_word_edges[started - 1] = int'(edge_count - state_edge);
          next_word++;
        end else begin
          filler_taken++;
        end
        stale = 1'b0;
        tail = 1'b0;
      end
      if (ad_taken) begin
        // The block takes every word until the prs_ad transfer, so a tail word left over would pass as the unit's first.
        if (prs_bs_valid && tail && !bs_taken) begin
          fail("parser: tail word offered with the decoder state still waiting after its transfer");
          stale = 1'b1;
          tail = 1'b0;
        end
        start_time[started] = $realtime;
        state_edge = edge_count;
        words_before_return[started] = -1;
        first_word_edges[started] = 0;
        return_seen = 1'b0;
        gap_left = first_word_gap;
        next_word = first_word[started];
        last_word = first_word[started + 1];
        hold_word = state_hold(started) == 0 ? -1 : first_word[started] + state_hold(started);
        hold_left = hold_cycles;
        started++;
        streaming = 1'b1;
      end
    end

    #(skew_ns);

    // Junk stays offered through a reset. The bitstream word then waits as a stale word, to be discarded.
    if (core_reset && offer_in_reset) begin
      junk = 1'b1;
      prs_tu_valid = 1'b1;
      prs_tu_data = 64'h1;
      prs_bs_valid = 1'b1;
      prs_bs_data = {8{16'h5aa5}};
      prs_ad_valid = 1'b1;
      prs_ad_range = 9'd510;
      prs_ad_offset = 9'd0;
      prs_ad_bitpos = 7'd0;
    end else if (!core_reset && junk) begin
      junk = 1'b0;
      prs_tu_valid = 1'b0;
      prs_ad_valid = 1'b0;
      stale = prs_bs_valid;
    end

    if (running && !core_reset) begin
      // descriptors
      if (!prs_tu_valid || tu_taken) begin
        prs_tu_valid = 1'b0;
        if (command_index < command_count && !gap(30)) begin
          prs_tu_valid = 1'b1;
          prs_tu_data = commands[command_index][63:0];
        end
      end

      // decoder state, once the previous unit has returned
      if (!prs_ad_valid || ad_taken) begin
        prs_ad_valid = 1'b0;
        if (started < unit_count && described > started && returned == started && !stale && !gap(30)) begin
          prs_ad_valid = 1'b1;
          prs_ad_range = state_range(started);
          prs_ad_offset = state_offset(started);
          prs_ad_bitpos = state_bitpos(started);
        end
      end

      // bitstream words of the current unit
      // A held word waits until the block has used every bit before it and stopped at the step the
      // vectors aim at. The wait counts from the transfer of the word before.
      if (!prs_bs_valid || bs_taken) begin
        prs_bs_valid = 1'b0;
        if (streaming && gap_left > 0) begin
          gap_left--;
        end else if (streaming && next_word == hold_word && hold_left > 0) begin
          hold_left--;
        end else if (streaming && !gap(20)) begin
          prs_bs_valid = 1'b1;
          prs_bs_data = next_word < last_word ? words[next_word][127:0] : {4{random_next(filler_state)}};
        end else if (!streaming && tail_words && prs_ad_valid) begin
          prs_bs_valid = 1'b1;
          prs_bs_data = {4{random_next(filler_state)}};
          tail = 1'b1;
        end
      end

      // returned state
      prs_ret_ready = random_mode ? random_next(random_state) % 3 != 0 : return_waited >= return_stall;
    end
  end

endmodule
