// March C- memory BIST of all partition SRAMs through the broadcast bus.
module efa_mbist
  import efa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_phase,

  // START REQUESTS
  input  logic        axi_start,            // one AXI cycle, checked by the register file
  input  logic        tap_start_toggle,     // TCK domain
  input  logic        tap_rst_n,            // the toggle's asynchronous reset
  input  logic        batch_open,
  input  logic        loader_busy,
  input  logic        part_busy,
  output logic        busy,
  output logic        busy_status,          // registered copy for the TAP

  // BIST OPERATIONS TO THE SPINE
  output logic        op_valid,
  output logic [2:0]  op_code,
  output logic [7:0]  op_addr,
  output logic [63:0] op_data,

  // STATUS DRAINS
  output logic        drain_start,
  input  logic        res_valid,
  input  logic [7:0]  res_fail,

  // RESULTS
  output logic [63:0] fail_bits,
  output logic        done_event,           // held until an AXI edge
  output logic        tap_refused_event     // held until an AXI edge
);

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_WAIT_IDLE,
    BIST_CLEAR,
    BIST_MARCH,
    BIST_DRAIN,
    BIST_COLLECT,
    BIST_PUBLISH,
    BIST_FINISH
  } bist_state_t;

  bist_state_t state;
  logic        tap_toggle_sync;
  logic        tap_toggle_late;
  logic        tap_toggle_seen;
  logic        tap_start;
  logic        tap_pending;
  logic        tap_take;
  logic        tap_rst_sync_n;
  logic        start;
  logic        background;          // 0 solid, 1 checkerboard
  logic [2:0]  element;
  logic [7:0]  word;
  logic        second;              // second operation of the element
  logic        march_write;
  logic        march_value;
  logic        last_of_word;
  logic        descending;
  logic        last_word;
  logic [2:0]  collected;
  logic [63:0] collect_bits;
  logic        pattern_even;
  logic        pattern_odd;

  // TAP START CROSSING
  // In a core reset the seen copy tracks the synchronized toggle and makes no
  // event, so a TAP start then is lost without a flag.
  efa_sync u_tap_start_sync (
    .clk (clk),
    .d   (tap_start_toggle),
    .q   (tap_toggle_sync)
  );

  // A TAP reset clears the toggle, which would look like a start. The reset is
  // synchronized on its own, one flop shorter than the toggle's path, and masks
  // its events, so trst_n must stay low for at least four clk cycles.
  efa_sync u_tap_reset_sync (
    .clk (clk),
    .d   (tap_rst_n),
    .q   (tap_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    tap_toggle_late <= tap_toggle_sync;
    tap_toggle_seen <= tap_toggle_late;
  end

  assign tap_start = (tap_toggle_late ^ tap_toggle_seen) & tap_rst_sync_n;

  // A TAP start is taken at an axi_clk edge, as an AXI start is. A batch's
  // first beat is never taken at such an edge, so the two cannot meet.
  always_ff @(posedge clk) begin
    if (!rst_n)
      tap_pending <= 1'b0;
    else
      tap_pending <= (tap_pending | tap_start) & ~axi_phase;
  end

  // No reset on the events: one raised before a core reset acts is still
  // reported at the next AXI edge.
  always_ff @(posedge clk) begin
    tap_refused_event <= (tap_take & batch_open & rst_n) | (tap_refused_event & ~axi_phase);
    done_event <= ((state == BIST_FINISH) & rst_n) | (done_event & ~axi_phase);
  end

  assign tap_take = (tap_pending | tap_start) & axi_phase;
  assign start = (axi_start & axi_phase) | (tap_take & ~batch_open);
  assign busy = state != BIST_IDLE;

  // The TAP synchronizes busy on tck, so it gets a flop of its own: the state
  // decode can glitch between clk edges.
  always_ff @(posedge clk) begin
    if (!rst_n)
      busy_status <= 1'b0;
    else
      busy_status <= busy;
  end

  // MARCH C- ELEMENTS
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  always_comb begin
    case (element)
      3'd0: begin
        march_write = 1'b1;
        march_value = 1'b0;
      end
      3'd1,
      3'd3: begin
        march_write = second;
        march_value = second;
      end
      3'd2,
      3'd4: begin
        march_write = second;
        march_value = ~second;
      end
      default: begin
        march_write = 1'b0;
        march_value = 1'b0;
      end
    endcase
  end

  assign last_of_word = ((element == 3'd0) | (element == 3'd5)) | second;
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign last_word = descending ? (word == 8'h00) : (word == 8'hff);

  // Checkerboard is 0x5555... on even words and 0xAAAA... on odd words, so
  // the pattern has one value on even bits and one on odd bits.
  assign op_data = {32{pattern_odd, pattern_even}};

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      background <= 1'b0;
      element <= '0;
      word <= '0;
      second <= 1'b0;
      collected <= '0;
      op_valid <= 1'b0;
      drain_start <= 1'b0;
      fail_bits <= '0;
    end else begin
      op_valid <= 1'b0;
      drain_start <= 1'b0;
      case (state)
        BIST_IDLE: begin
          if (start)
            state <= BIST_WAIT_IDLE;
        end
        BIST_WAIT_IDLE: begin
          if (!loader_busy & !part_busy)
            state <= BIST_CLEAR;
        end
        BIST_CLEAR: begin
          op_valid <= 1'b1;
          fail_bits <= '0;
          background <= 1'b0;
          element <= '0;
          word <= '0;
          second <= 1'b0;
          state <= BIST_MARCH;
        end
        BIST_MARCH: begin
          op_valid <= 1'b1;
          if (!last_of_word) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_word) begin
              word <= descending ? word - 1'b1 : word + 1'b1;
            end else if (element != 3'd5) begin
              element <= element + 1'b1;
              word <= ((element == 3'd2) | (element == 3'd3)) ? 8'hff : 8'h00;
            end else begin
              element <= '0;
              word <= '0;
              background <= 1'b1;
              if (background)
                state <= BIST_DRAIN;
            end
          end
        end
        BIST_DRAIN: begin
          drain_start <= 1'b1;
          collected <= '0;
          state <= BIST_COLLECT;
        end
        BIST_COLLECT: begin
          if (res_valid) begin
            collected <= collected + 1'b1;
            if (collected == 3'(N_PART - 1))
              state <= BIST_PUBLISH;
          end
        end
        BIST_PUBLISH: begin
          fail_bits <= collect_bits;
          state <= BIST_FINISH;
        end
        default: begin
          state <= BIST_IDLE;
        end
      endcase
    end
  end

  // Partition 0 reports first and ends in the lowest byte.
  always_ff @(posedge clk) begin
    if (res_valid)
      collect_bits <= {res_fail, collect_bits[63:8]};
  end

  always_ff @(posedge clk) begin
    if (state == BIST_CLEAR) begin
      op_code <= OP_BIST_CLEAR;
    end else begin
      op_code <= march_write ? OP_BIST_WRITE : OP_BIST_READ;
    end
    op_addr <= word;
    pattern_even <= background ? ~(march_value ^ word[0]) : march_value;
    pattern_odd <= background ? march_value ^ word[0] : march_value;
  end

endmodule
