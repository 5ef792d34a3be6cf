// Correction table loader: one grid point from the register file to every partition.
module efa_loader
  import efa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_phase,

  // POINT FROM THE REGISTER FILE
  input  logic        request,            // one AXI cycle
  input  logic [3:0]  grid_x,
  input  logic [3:0]  grid_y,
  input  logic [3:0]  grid_z,
  input  logic [15:0] component_x,
  input  logic [15:0] component_y,
  input  logic [15:0] component_z,

  // OWNERSHIP
  input  logic        part_busy,
  output logic        busy,

  // TABLE WRITE OPERATION
  output logic        op_valid,
  output logic [7:0]  op_addr,
  output logic [66:0] op_data,

  output logic        done_event          // held until an AXI edge
);

  // The farthest port register takes the operation N_COLUMN + 1 edges after
  // ours, and its SRAMs take the write SRAM_STAGE edges after that.
  localparam int RESPONSE_DELAY = N_COLUMN + 1 + SRAM_STAGE;
  localparam int WAIT_BITS = $clog2(RESPONSE_DELAY);

  typedef enum logic [1:0] {
    LOADER_IDLE,
    LOADER_WAIT_IDLE,
    LOADER_WAIT_WRITE
  } loader_state_t;

  loader_state_t        state;
  logic [WAIT_BITS-1:0] wait_count;
  logic [7:0]           word;
  logic [2:0]           bank;
  logic                 write_done;

  assign busy = request | (state != LOADER_IDLE);

  // BANK AND WORD OF THE GRID POINT
  assign word = 8'(grid_x[3:1]) * 8'd36 + 8'(grid_y[3:1]) * 8'd6 + 8'(grid_z[3:1]);
  assign bank = {grid_z[0], grid_y[0], grid_x[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LOADER_IDLE;
      wait_count <= '0;
      op_valid <= 1'b0;
    end else begin
      op_valid <= 1'b0;
      case (state)
        LOADER_IDLE: begin
          if (request & axi_phase)
            state <= LOADER_WAIT_IDLE;
        end
        LOADER_WAIT_IDLE: begin
          if (!part_busy) begin
            op_valid <= 1'b1;
            wait_count <= WAIT_BITS'(RESPONSE_DELAY - 1);
            state <= LOADER_WAIT_WRITE;
          end
        end
        default: begin
          if (wait_count == '0) begin
            state <= LOADER_IDLE;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end
      endcase
    end
  end

  // No reset: a write that ends before a core reset acts is still reported at
  // the next AXI edge.
  assign write_done = (state == LOADER_WAIT_WRITE) & (wait_count == '0) & rst_n;

  always_ff @(posedge clk) begin
    done_event <= write_done | (done_event & ~axi_phase);
  end

  always_ff @(posedge clk) begin
    op_addr <= word;
    op_data <= {bank, 16'h0, component_z, component_y, component_x};
  end

endmodule
