// Records when the coefficient buffer's slice-0 macros were read, for the latency measurement.
package rdec_probe_pkg;

  localparam int DEPTH = 64;

  logic [63:0] read_data [DEPTH];
  realtime     read_time [DEPTH];
  int          read_count = 0;

  function automatic bit contains(string text, string pattern);
    int last;
    last = text.len() - pattern.len();
    for (int i = 0; i <= last; i++) begin
      if (text.substr(i, i + pattern.len() - 1) == pattern) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Only the coefficient buffer's slice-0 macros count
  function automatic void note_coef_read(string path, logic [63:0] data);
    int slot;
    if (contains(path, "coef_buffer") && (contains(path, "half0_slice0") || contains(path, "half1_slice0"))) begin
      slot = read_count % DEPTH;
      read_data[slot] = data;
      read_time[slot] = $realtime;
      read_count = read_count + 1;
    end
  endfunction

  // Newest read of this word, or -1.0
  function automatic realtime last_coef_read(logic [63:0] data);
    int count;
    int slot;
    count = (read_count < DEPTH) ? read_count : DEPTH;
    for (int i = 1; i <= count; i++) begin
      slot = (read_count - i) % DEPTH;
      if (read_data[slot] === data) begin
        return read_time[slot];
      end
    end
    return -1.0;
  endfunction

endpackage
