`timescale 1ns/1ps

module rdec_tb_transform (
  input logic clk,
  input logic core_reset,
  input logic released,
  input logic xfm_coef_valid,
  output logic xfm_coef_ready,
  input logic [255:0] xfm_coef_data,
  input logic [23:0] xfm_coef_info,
  output logic xfm_res_valid,
  input logic xfm_res_ready,
  output logic [255:0] xfm_res_data,
  output logic [23:0] xfm_res_info
);

  import rdec_tb_pkg::*;

  typedef struct {
    logic [255:0] data;
    logic [23:0] info;
    longint due;
  } entry_t;

  // SETTINGS
  real skew_ns = 0.2;
  int depth = 16;
  int latency = 8;
  bit random_mode = 1'b0;     // random latency, stalls and gaps
  bit offer_in_reset = 1'b0;  // keep a word on the residual port while the core is in reset
  bit whole_units = 1'b0;     // take every word, return a unit only after its last word is taken
  bit stop_at_unit_end = 1'b0;  // take no word after the next unit's last one
  bit stopped = 1'b0;         // take no word
  int unsigned random_state = 1;

  // STATE
  entry_t queue[$];
  longint cycle = 0;
  longint last_due = 0;
  int closed = 0;             // words at the front of the queue whose unit's last word is taken
  int most_queued = 0;
  bit dummy = 1'b0;

  initial begin
    xfm_coef_ready = 1'b0;
    xfm_res_valid = 1'b0;
    xfm_res_data = '0;
    xfm_res_info = '0;
  end

  function automatic bit chance(int percent);
    return (random_next(random_state) % 100) < percent;
  endfunction

  initial forever begin
    bit coef_taken;
    bit res_taken;

    @(posedge clk);
    coef_taken = xfm_coef_valid && xfm_coef_ready;
    res_taken = xfm_res_valid && xfm_res_ready;
    cycle++;

    if (core_reset) begin
      queue.delete();
      last_due = 0;
      closed = 0;
    end else begin
      if (res_taken) begin
        void'(queue.pop_front());
        if (closed > 0)
          closed--;
      end
      if (coef_taken) begin
        entry_t word;
        longint due;
        due = cycle + latency;
        if (random_mode)
          due = cycle + 1 + (random_next(random_state) % 24);
        if (due < last_due)
          due = last_due;
        last_due = due;
        word.data = xfm_coef_data;
        word.info = xfm_coef_info;
        word.due = due;
        queue.push_back(word);
        if (queue.size() > most_queued)
          most_queued = queue.size();

        // unit end
        if (xfm_coef_info[18]) begin
          closed = queue.size();
          if (stop_at_unit_end)
            stopped = 1'b1;
        end
      end
    end

    #(skew_ns);

    // residual side, where a word once offered stays until taken
    if (core_reset) begin
      xfm_res_valid = offer_in_reset;
      xfm_res_data = {16{16'hdead}};
      xfm_res_info = '0;
      dummy = offer_in_reset;
    end else if (!(xfm_res_valid && !res_taken) || dummy) begin
      dummy = 1'b0;
      xfm_res_valid = 1'b0;
      if (queue.size() > 0 && queue[0].due <= cycle + 1 && (!whole_units || closed > 0) && !(random_mode && chance(25))) begin
        xfm_res_valid = 1'b1;
        xfm_res_data = queue[0].data;
        xfm_res_info = queue[0].info;
      end
    end

    // coefficient side
    xfm_coef_ready = (whole_units || queue.size() < depth) && released && !stopped && !(random_mode && chance(35));
  end

endmodule
