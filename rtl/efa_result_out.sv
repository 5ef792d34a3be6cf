// Drain issue against credits, result buffer and result stream.
module efa_result_out
  import efa_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // DRAIN REQUESTS
  input  logic                drain_start,
  input  logic [6:0]          particle_count,
  input  logic                bist_active,        // results belong to BIST
  input  logic                bist_drain_start,

  // DRAIN OPERATIONS TO THE SPINE
  output logic                op_valid,
  output logic [7:0]          op_addr,
  output logic [2:0]          op_target,

  // RESULTS FROM THE SPINE
  input  logic                res_valid,
  input  logic [RES_BITS-1:0] res_data,

  // RESULT STREAM
  output logic                m_valid,
  input  logic                m_ready,
  output logic [127:0]        m_data,
  output logic                m_last,

  // STATUS
  input  logic                axi_phase,
  output logic                batch_done,
  output logic                sat_event,          // held until an AXI edge
  output logic                stall_event,        // held until an AXI edge
  output logic [31:0]         batch_count
);

  // Drain register to buffer write at the farthest column, and the two
  // cycles of the output register and the handshake, in which a returned
  // credit is used at once: DEPTH + 1 credits keep one drain a cycle.
  localparam int ROUND_TRIP = 2 * (N_COLUMN - 1) + RES_LATENCY + 4;
  localparam int CREDITS = DEPTH + 1;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic                    pop;
  logic                    batch_draining;
  logic                    bist_draining;
  logic [6:0]              drains_left;
  logic [6:0]              batch_size;
  logic [SLOT_BITS-1:0]    drain_slot;
  logic [2:0]              drain_target;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    issue_batch;
  logic                    issue_bist;

  logic [RES_BITS-1:0]     storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0]        read_select;      // one-hot
  logic [RES_BITS-1:0]     read_data;
  logic [POINTER_BITS:0]   stored;
  logic [POINTER_BITS:0]   stored_if_ready;
  logic [POINTER_BITS:0]   stored_if_stalled;
  logic                    load_if_stalled;
  logic                    stored_any;       // stored is not zero
  logic [CREDIT_BITS-1:0]  credits_if_pop;
  logic [CREDIT_BITS-1:0]  credits_if_not;
  logic                    store;
  logic                    load_output;
  logic [6:0]              deliver_k;
  logic                    out_valid;
  logic                    out_last;
  logic [6:0]              out_k;
  logic [RES_BITS-1:0]     out_data;

  if (DEPTH < ROUND_TRIP + 1) begin : gen_depth_check
    $error("result buffer of %0d is shorter than the round trip of %0d", DEPTH, ROUND_TRIP);
  end

  assign pop = m_valid & m_ready;

  // DRAIN ISSUE
  // A credit returned by this cycle's handshake is used at once.
  assign issue_batch = batch_draining & ((credits != '0) | pop);
  assign issue_bist = bist_draining;

  // Both outcomes of m_ready are formed ahead, so the port drives only a select.
  assign credits_if_pop = batch_draining ? credits : credits + 1'b1;
  assign credits_if_not = credits - CREDIT_BITS'(batch_draining & (credits != '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_draining <= 1'b0;
      bist_draining <= 1'b0;
      drains_left <= '0;
      batch_size <= '0;
      drain_slot <= '0;
      drain_target <= '0;
      credits <= CREDIT_BITS'(CREDITS);
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue_batch | issue_bist;
      credits <= pop ? credits_if_pop : credits_if_not;
      if (drain_start) begin
        batch_draining <= 1'b1;
        drains_left <= particle_count;
        batch_size <= particle_count;
        drain_slot <= '0;
        drain_target <= '0;
      end else if (issue_batch) begin
        drains_left <= drains_left - 1'b1;
        batch_draining <= drains_left != 7'd1;
        if (drain_slot == SLOT_BITS'(N_I - 1)) begin
          drain_slot <= '0;
          drain_target <= drain_target + 1'b1;
        end else begin
          drain_slot <= drain_slot + 1'b1;
        end
      end
      if (bist_drain_start) begin
        bist_draining <= 1'b1;
        drain_target <= '0;
      end else if (issue_bist) begin
        bist_draining <= drain_target != 3'(N_PART - 1);
        drain_target <= drain_target + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    op_addr <= issue_bist ? 8'h80 : 8'(drain_slot);
    op_target <= drain_target;
  end

  // RESULT BUFFER
  assign store = res_valid & ~bist_active;
  assign load_output = stored_any & (~out_valid | m_ready);
  assign stored_if_ready = stored + (POINTER_BITS + 1)'(store) - (POINTER_BITS + 1)'(stored_any);
  assign load_if_stalled = stored_any & ~out_valid;
  assign stored_if_stalled = stored + (POINTER_BITS + 1)'(store) - (POINTER_BITS + 1)'(load_if_stalled);

  // Each entry has its own clock gate in place of an enable on every bit.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic                entry_clk;
    logic [RES_BITS-1:0] entry;

    efa_clock_gate u_gate (
      .clk         (clk),
      .enable      (store & (write_pointer == POINTER_BITS'(i))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= res_data;
    end

    assign storage[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      stored <= '0;
      stored_any <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      deliver_k <= '0;
    end else begin
      stored <= m_ready ? stored_if_ready : stored_if_stalled;
      stored_any <= m_ready ? (stored_if_ready != '0) : (stored_if_stalled != '0);
      if (store)
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (load_output)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      out_valid <= load_output | (out_valid & ~pop);
      if (load_output)
        out_last <= deliver_k == batch_size - 1'b1;
      if (drain_start)
        deliver_k <= '0;
      else if (load_output)
        deliver_k <= deliver_k + 1'b1;
    end
  end

  // A one-hot pointer keeps the read to one AND-OR level per entry.
  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++)
      read_data = read_data | ({RES_BITS{read_select[i]}} & storage[i]);
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (load_output) begin
      out_data <= read_data;
      out_k <= deliver_k;
    end
  end

  // The reset gates m_valid, because out_valid clears only at the edge after
  // the reset falls.
  assign m_valid = out_valid & rst_n;
  assign m_data = {out_data[RES_BITS-1], out_k, out_data[RES_BITS-2:0]};
  assign m_last = out_last;

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n)
      batch_done <= 1'b0;
    else
      batch_done <= pop & out_last;
  end

  // No reset: m_valid is low through a core reset, so the events empty at the
  // next AXI edge by themselves, and an event in the cycle before a reset is kept.
  always_ff @(posedge clk) begin
    sat_event <= (pop & out_data[RES_BITS-1]) | (sat_event & ~axi_phase);
    stall_event <= (m_valid & ~m_ready) | (stall_event & ~axi_phase);
  end

  efa_event_counter u_batch_counter (
    .clk      (clk),
    .rst_n    (rst_n),
    .event_in (batch_done),
    .count    (batch_count)
  );

endmodule
