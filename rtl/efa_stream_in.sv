// Input stream buffer, batch framing and issue of start, load and j operations.
module efa_stream_in
  import efa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // INPUT STREAM
  input  logic         s_valid,
  output logic         s_ready,
  input  logic [BC_DATA_BITS-1:0] s_data,
  input  logic         s_last,

  // CONFIGURATION AND OWNERSHIP
  input  logic [31:0]  eps2,
  input  logic [5:0]   scale,
  input  logic         axi_in_reset,
  input  logic         hold,               // loader or BIST owns the partitions
  input  logic         batch_done,         // last result taken
  output logic         batch_open,

  // OPERATIONS TO THE SPINE
  output logic         op_valid,
  output logic [2:0]   op_code,
  output logic [7:0]   op_addr,
  output logic [2:0]   op_target,
  output logic [BC_DATA_BITS-1:0] op_data,

  // DRAIN REQUEST
  output logic         drain_start,
  output logic [6:0]   particle_count,

  // STATUS
  input  logic         axi_phase,
  output logic         overflow_event,     // held until an AXI edge
  output logic [31:0]  j_count
);

  typedef enum logic [1:0] {
    IN_IDLE,
    IN_I_PACKET,
    IN_J_PACKET,
    IN_CLOSED
  } in_state_t;

  typedef enum logic [1:0] {
    ISSUE_I,
    ISSUE_J,
    ISSUE_END,
    ISSUE_DRAIN
  } issue_state_t;

  localparam int PACE_BITS = $clog2(N_I);

  in_state_t    in_state;
  in_state_t    in_state_next;
  issue_state_t issue_state;

  logic         s_ready_q;
  logic         accept;
  logic         head_valid;
  logic         head_last;
  logic [BC_DATA_BITS-1:0] head_data;
  logic         skid_valid;
  logic         skid_last;
  logic [BC_DATA_BITS-1:0] skid_data;
  logic         pop;
  logic         head_from_skid;
  logic         head_from_input;
  logic         skid_load;
  logic         skid_valid_next;
  logic         j_accept;
  logic [PACE_BITS-1:0] in_pace;
  logic [PACE_BITS-1:0] in_pace_next;

  logic [31:0]  batch_eps2;
  logic [5:0]   batch_scale;
  logic         started;
  logic         all_loaded;
  logic [SLOT_BITS-1:0] load_slot;
  logic [2:0]   load_target;
  logic [PACE_BITS-1:0] pace;
  logic         can_issue;
  logic         issue_start;
  logic         issue_load;
  logic         drop_beat;
  logic         issue_j;
  logic         j_taken;

  // INPUT HANDSHAKE
  // A batch's first beat is taken only at a core edge between AXI edges. A
  // table write or BIST start taken at an AXI edge then holds it back, which
  // puts the request first when both are offered for the same edge.
  // The reset gates s_ready, because s_ready_q clears only at the edge after
  // the reset falls.
  assign s_ready = s_ready_q & rst_n & ~hold & ~((axi_in_reset | axi_phase) & (in_state == IN_IDLE));
  assign accept = s_valid & s_ready;
  assign batch_open = in_state != IN_IDLE;

  always_comb begin
    in_state_next = in_state;
    case (in_state)
      IN_IDLE:
        if (accept)
          in_state_next = s_last ? IN_J_PACKET : IN_I_PACKET;
      IN_I_PACKET:
        if (accept & s_last)
          in_state_next = IN_J_PACKET;
      IN_J_PACKET:
        if (accept & s_last)
          in_state_next = IN_CLOSED;
      default:
        if (batch_done)
          in_state_next = IN_IDLE;
    endcase
  end

  // The host sees one j-particle taken every N_I cycles.
  assign j_accept = accept & (in_state == IN_J_PACKET);
  assign in_pace_next = j_accept ? PACE_BITS'(N_I - 1) : in_pace - PACE_BITS'(in_pace != '0);

  // SKID BUFFER
  assign head_from_skid = pop & skid_valid;
  assign head_from_input = accept & (~head_valid | (pop & ~skid_valid));
  assign skid_load = accept & head_valid & (~pop | skid_valid);
  assign skid_valid_next = skid_load | (skid_valid & ~pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_state <= IN_IDLE;
      in_pace <= '0;
      s_ready_q <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      in_state <= in_state_next;
      in_pace <= in_pace_next;
      s_ready_q <= ~skid_valid_next & (in_state_next != IN_CLOSED) & (in_pace_next == '0);
      head_valid <= head_from_input | head_from_skid | (head_valid & ~pop);
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_skid) begin
      head_data <= skid_data;
      head_last <= skid_last;
    end else if (head_from_input) begin
      head_data <= s_data;
      head_last <= s_last;
    end
    if (skid_load) begin
      skid_data <= s_data;
      skid_last <= s_last;
    end
  end

  // BATCH CONFIGURATION
  // Copied when the first i-beat is taken, which can be before the start issues.
  always_ff @(posedge clk) begin
    if (accept & (in_state == IN_IDLE)) begin
      batch_eps2 <= eps2;
      batch_scale <= scale;
    end
  end

  // ISSUE
  assign can_issue = head_valid & ~hold;
  assign issue_start = (issue_state == ISSUE_I) & can_issue & ~started;
  assign issue_load = (issue_state == ISSUE_I) & can_issue & started & ~all_loaded;
  assign drop_beat = (issue_state == ISSUE_I) & can_issue & started & all_loaded;
  assign issue_j = (issue_state == ISSUE_J) & can_issue & (pace == '0);
  assign pop = issue_load | drop_beat | issue_j;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_state <= ISSUE_I;
      started <= 1'b0;
      all_loaded <= 1'b0;
      load_slot <= '0;
      load_target <= '0;
      particle_count <= '0;
      pace <= '0;
      op_valid <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      op_valid <= issue_start | issue_load | issue_j;
      drain_start <= 1'b0;
      if (pace != '0)
        pace <= pace - 1'b1;
      case (issue_state)
        ISSUE_I: begin
          if (issue_start)
            started <= 1'b1;
          if (issue_load) begin
            particle_count <= particle_count + 1'b1;
            if (load_slot == SLOT_BITS'(N_I - 1)) begin
              load_slot <= '0;
              load_target <= load_target + 1'b1;
              all_loaded <= particle_count == 7'(N_PARTICLE - 1);
            end else begin
              load_slot <= load_slot + 1'b1;
            end
          end
          if ((issue_load | drop_beat) & head_last)
            issue_state <= ISSUE_J;
        end
        ISSUE_J: begin
          if (issue_j) begin
            pace <= PACE_BITS'(N_I - 1);
            if (head_last)
              issue_state <= ISSUE_END;
          end
        end
        ISSUE_END: begin
          if (pace == '0) begin
            drain_start <= 1'b1;
            issue_state <= ISSUE_DRAIN;
          end
        end
        default: begin
          if (batch_done) begin
            issue_state <= ISSUE_I;
            started <= 1'b0;
            all_loaded <= 1'b0;
            load_slot <= '0;
            load_target <= '0;
            particle_count <= '0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue_start) begin
      op_code <= OP_START;
      op_data <= BC_DATA_BITS'({batch_scale, batch_eps2});
    end else begin
      op_code <= issue_j ? OP_J : OP_LOAD;
      op_data <= head_data;
    end
    op_addr <= 8'(load_slot);
    op_target <= load_target;
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n)
      j_taken <= 1'b0;
    else
      j_taken <= j_accept;
  end

  // No reset: a beat taken before the reset acts is dropped at the edge where
  // it acts, and its event waits for the next AXI edge through the reset.
  always_ff @(posedge clk) begin
    overflow_event <= drop_beat | (overflow_event & ~axi_phase);
  end

  efa_event_counter u_j_counter (
    .clk      (clk),
    .rst_n    (rst_n),
    .event_in (j_taken),
    .count    (j_count)
  );

endmodule
