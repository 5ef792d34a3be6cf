// Input stream source and result stream sink of the testbench, with their checks.
module efa_tb_stream
  import efa_pkg::*;
  import efa_tb_pkg::*;
(
  input  logic         clk,
  output logic         s_valid,
  input  logic         s_ready,
  output logic [127:0] s_data,
  output logic         s_last,
  input  logic         m_valid,
  output logic         m_ready,
  input  logic [127:0] m_data,
  input  logic         m_last
);

  timeunit 1ns;
  timeprecision 1ps;

  // CONTROL FROM THE TEST
  bit enabled = 0;                     // no check and no transfer before the power-up reset has acted
  int gap_percent = 0;                 // chance of an s_valid gap before a beat
  int stall_percent = 0;               // chance of m_ready low in a cycle
  bit hold = 0;                        // offer no new beat
  bit require_s_ready_low = 0;
  bit require_m_valid_low = 0;
  bit suspend_stability = 0;           // m_* may drop while a core reset acts
  int stall_request = 0;               // m_ready low in the current cycle only
  int stall_done = 0;
  int flush_request = 0;
  int flush_done = 0;
  int unsigned random_state = 32'h2545_F491;

  // RECORD FOR THE TEST
  beat_t source_queue[$];
  result_t expected[$];
  int i_taken = 0;
  int j_taken = 0;
  int first_taken = 0;
  int results_taken = 0;
  int last_results_taken = 0;
  int first_i_cycle = 0;
  int j_packet_start = 0;
  int j_packet_end = 0;
  int j_in_packet = 0;
  int last_j_cycle = 0;
  int last_result_cycle = 0;
  bit drain_window = 0;

  function automatic bit roll(int percent);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (random_state % 100) < percent;
  endfunction

  initial begin
    s_valid = 1'b0;
    s_data = '0;
    s_last = 1'b0;
  end

  // SOURCE
  always @(posedge clk) begin
    beat_t beat;
    if (!enabled) begin
      s_valid <= 1'b0;
    end else if (flush_request != flush_done) begin
      source_queue.delete();
      expected.delete();
      drain_window = 0;
      j_in_packet = 0;
      flush_done = flush_request;
      s_valid <= 1'b0;
    end else begin
      if (s_valid && s_ready) begin
        beat = source_queue.pop_front();
        if (verbose) begin
          $display("cycle %0d: s beat %s%s %h", cycle, beat.is_j ? "j" : "i", beat.last ? " last" : "", beat.data);
        end
        if (beat.first) begin
          first_taken++;
          first_i_cycle = int'(cycle);
        end
        if (beat.is_j) begin
          if (j_in_packet == 0) begin
            j_packet_start = int'(cycle);
          end else if (int'(cycle) - last_j_cycle < N_I) begin
            fail($sformatf("j-particles taken %0d cycles apart, faster than one every N_I = %0d",
                           int'(cycle) - last_j_cycle, N_I));
          end
          j_in_packet++;
          j_taken++;
          last_j_cycle = int'(cycle);
          if (beat.last) begin
            j_packet_end = int'(cycle);
            j_in_packet = 0;
            drain_window = 1;
          end
        end else begin
          i_taken++;
        end
      end else if (s_ready && drain_window) begin
        fail("s_ready high between the j-packet's last beat and the batch's last result");
      end
      if (s_ready && require_s_ready_low) begin
        fail("s_ready high while the test requires it low");
      end
      if (s_valid && !s_ready) begin
        s_valid <= 1'b1;
      end else if (source_queue.size() > 0 && !hold && !roll(gap_percent)) begin
        s_valid <= 1'b1;
        s_data <= source_queue[0].data;
        s_last <= source_queue[0].last;
      end else begin
        s_valid <= 1'b0;
        s_data <= {4{32'hDEAD_BEEF}};
        s_last <= 1'b0;
      end
    end
  end

  // SINK
  // A stall requested by the test drops m_ready at once, mid-cycle, and the rising edge that ends
  // the cycle restores it, so the block sees m_ready low in exactly that cycle.
  logic ready_drawn = 1'b0;

  assign m_ready = ready_drawn && stall_request == stall_done;

  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [127:0] previous_data = '0;
  logic previous_last = 1'b0;

  always @(posedge clk) begin
    result_t want;
    if (enabled && previous_valid && !previous_ready && !suspend_stability) begin
      if (!m_valid) begin
        fail("m_valid fell before the beat was taken");
      end else if (m_data !== previous_data || m_last !== previous_last) begin
        fail($sformatf("m_data or m_last changed while not taken: %h/%0d then %h/%0d", previous_data,
                       previous_last, m_data, m_last));
      end
    end
    if (enabled && m_valid && require_m_valid_low) begin
      fail("m_valid high while the test requires it low");
    end
    if (enabled && m_valid && expected.size() == 0 && flush_request == flush_done) begin
      fail($sformatf("unexpected m_valid, m_data %h", m_data));
    end
    if (enabled && m_valid && m_ready && expected.size() > 0 && flush_request == flush_done) begin
      want = expected.pop_front();
      if (verbose) begin
        $display("cycle %0d: m beat%s %h", cycle, m_last ? " last" : "", m_data);
      end
      if (want.check_force) begin
        if (m_data !== want.data) begin
          fail($sformatf("result %0d: m_data %h, expected %h", results_taken, m_data, want.data));
        end
      end else if (m_data[126:120] !== want.data[126:120]) begin
        fail($sformatf("result %0d: k %0d, expected %0d", results_taken, m_data[126:120], want.data[126:120]));
      end
      if (m_last !== want.last) begin
        fail($sformatf("result %0d: m_last %0d, expected %0d", results_taken, m_last, want.last));
      end
      results_taken++;
      last_result_cycle = int'(cycle);
      if (m_last) begin
        drain_window = 0;
      end
    end
    previous_valid <= m_valid;
    previous_ready <= m_ready;
    previous_data <= m_data;
    previous_last <= m_last;
    ready_drawn <= enabled && !roll(stall_percent);
    stall_done <= stall_request;
  end

  // SOURCE PROTOCOL
  logic source_waiting = 1'b0;
  logic [128:0] source_previous = '0;

  always @(posedge clk) begin
    if (source_waiting && !suspend_stability && !(s_valid && {s_last, s_data} == source_previous)) begin
      fail("bench source changed s_* before the beat was taken");
    end
    source_waiting <= s_valid && !s_ready;
    source_previous <= {s_last, s_data};
  end

endmodule
