// AXI4-Lite register file of configuration, status, table load and BIST control.
module efa_regfile
  import efa_pkg::*;
#(
  parameter int RESULT_DEPTH = 32
) (
  input  logic        axi_clk,
  input  logic        axi_rst_n,           // synchronized

  // AXI4-LITE SLAVE
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // CONFIGURATION
  output logic [31:0] eps2,
  output logic [5:0]  scale,

  // TABLE LOAD
  output logic [3:0]  grid_x,
  output logic [3:0]  grid_y,
  output logic [3:0]  grid_z,
  output logic [15:0] component_x,
  output logic [15:0] component_y,
  output logic [15:0] component_z,
  output logic        table_request,       // one AXI cycle
  output logic        core_request,        // a table write or BIST start on its way
  input  logic        table_done,

  // BIST
  output logic        bist_start,          // one AXI cycle
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_tap_refused,
  input  logic [63:0] bist_fail_bits,
  output logic        sticky_bist_done,
  output logic        sticky_bist_refused,

  // CORE STATUS
  input  logic        core_reset,
  input  logic        batch_open,
  input  logic        sat_event,
  input  logic        result_stall_event,
  input  logic        overflow_event,
  input  logic [31:0] batch_count,
  input  logic [31:0] j_count
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // ADDRESSES
  // A byte address off a word boundary is not listed and gets DECERR.
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PARAMS = 12'h004;
  localparam logic [11:0] ADDR_EPS2 = 12'h008;
  localparam logic [11:0] ADDR_SCALE = 12'h00c;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_STATUS_CLEAR = 12'h014;
  localparam logic [11:0] ADDR_TABLE_POINT = 12'h020;
  localparam logic [11:0] ADDR_TABLE_XY = 12'h024;
  localparam logic [11:0] ADDR_TABLE_Z = 12'h028;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h030;
  localparam logic [11:0] ADDR_BIST_FAIL_LO = 12'h034;
  localparam logic [11:0] ADDR_BIST_FAIL_HI = 12'h038;
  localparam logic [11:0] ADDR_BATCH_COUNT = 12'h040;
  localparam logic [11:0] ADDR_J_COUNT = 12'h044;
  localparam logic [3:0] GRID_LAST = 4'(GRID_POINTS - 1);

  localparam logic [31:0] ID_VALUE = 32'h0efa_0200;
  localparam logic [31:0] PARAMS_VALUE = {16'h0, 8'(RESULT_DEPTH), 4'(N_PART), 4'(N_I)};

  typedef enum logic [1:0] {
    WRITE_COLLECT,
    WRITE_TABLE,
    WRITE_RESPOND
  } write_state_t;

  write_state_t write_state;
  logic         aw_held;
  logic         w_held;
  logic         aw_handshake;
  logic         w_handshake;
  logic         b_handshake;
  logic         aw_held_next;
  logic         w_held_next;
  logic [11:0]  write_addr;
  logic         write_to_core;         // write_addr is TABLE_Z or BIST_CTRL
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic         execute;
  logic [31:0]  write_mask;

  logic         table_valid;
  logic         sticky_sat;
  logic         sticky_overflow;
  logic         sticky_table_refused;
  logic         sticky_result_stall;
  logic [3:0]   point_x;
  logic [3:0]   point_y;
  logic [3:0]   point_z;
  logic         point_in_range;
  logic         last_point;
  logic [31:0]  status;
  logic [31:0]  read_value;
  logic [1:0]   read_response;

  // WRITE CHANNELS
  assign aw_handshake = axi_awvalid & axi_awready;
  assign w_handshake = axi_wvalid & axi_wready;
  assign b_handshake = axi_bvalid & axi_bready;
  assign aw_held_next = aw_handshake | (aw_held & ~b_handshake);
  assign w_held_next = w_handshake | (w_held & ~b_handshake);
  assign execute = (write_state == WRITE_COLLECT) & aw_held & w_held;

  // Raised from the edge that takes the write, ahead of its execution, so that
  // it holds back an i-beat offered for the same edge.
  // The address is decoded as it is taken, so that only a gate lies between the
  // AXI registers and s_ready.
  assign core_request = (execute & write_to_core) | table_request | bist_start;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      axi_awready <= ~aw_held_next;
      axi_wready <= ~w_held_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_handshake) begin
      write_addr <= axi_awaddr;
      write_to_core <= (axi_awaddr == ADDR_TABLE_Z) | (axi_awaddr == ADDR_BIST_CTRL);
    end
    if (w_handshake) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign point_x = write_strobe[0] ? write_data[3:0] : grid_x;
  assign point_y = write_strobe[1] ? write_data[11:8] : grid_y;
  assign point_z = write_strobe[2] ? write_data[19:16] : grid_z;
  assign point_in_range = (point_x <= GRID_LAST) & (point_y <= GRID_LAST) & (point_z <= GRID_LAST);
  assign last_point = (grid_x == GRID_LAST) & (grid_y == GRID_LAST) & (grid_z == GRID_LAST);

  // WRITE EXECUTION
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_state <= WRITE_COLLECT;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
      eps2 <= '0;
      scale <= '0;
      grid_x <= '0;
      grid_y <= '0;
      grid_z <= '0;
      component_x <= '0;
      component_y <= '0;
      component_z <= '0;
      table_request <= 1'b0;
      bist_start <= 1'b0;
      table_valid <= 1'b0;
      sticky_bist_done <= 1'b0;
      sticky_bist_refused <= 1'b0;
      sticky_sat <= 1'b0;
      sticky_overflow <= 1'b0;
      sticky_table_refused <= 1'b0;
      sticky_result_stall <= 1'b0;
    end else begin
      table_request <= 1'b0;
      bist_start <= 1'b0;
      case (write_state)
        WRITE_COLLECT: begin
          if (execute) begin
            write_state <= WRITE_RESPOND;
            axi_bvalid <= 1'b1;
            axi_bresp <= OKAY;
            case (write_addr)
              ADDR_ID,
              ADDR_PARAMS,
              ADDR_STATUS,
              ADDR_BIST_FAIL_LO,
              ADDR_BIST_FAIL_HI,
              ADDR_BATCH_COUNT,
              ADDR_J_COUNT: ;
              ADDR_EPS2:
                eps2 <= (write_data & write_mask) | (eps2 & ~write_mask);
              ADDR_SCALE: begin
                if (write_strobe[0])
                  scale <= write_data[5:0];
              end
              ADDR_STATUS_CLEAR: begin
                if (write_data[4])
                  sticky_bist_done <= 1'b0;
                if (write_data[6])
                  sticky_bist_refused <= 1'b0;
                if (write_data[7])
                  sticky_sat <= 1'b0;
                if (write_data[8])
                  sticky_overflow <= 1'b0;
                if (write_data[9])
                  sticky_table_refused <= 1'b0;
                if (write_data[10])
                  sticky_result_stall <= 1'b0;
              end
              ADDR_TABLE_POINT: begin
                if (batch_open | bist_busy | ~point_in_range) begin
                  axi_bresp <= SLVERR;
                end else begin
                  grid_x <= point_x;
                  grid_y <= point_y;
                  grid_z <= point_z;
                end
              end
              ADDR_TABLE_XY: begin
                component_x <= (write_data[15:0] & write_mask[15:0]) | (component_x & ~write_mask[15:0]);
                component_y <= (write_data[31:16] & write_mask[31:16]) | (component_y & ~write_mask[31:16]);
              end
              ADDR_TABLE_Z: begin
                if (core_reset) begin
                  axi_bresp <= SLVERR;
                end else if (batch_open | bist_busy) begin
                  axi_bresp <= SLVERR;
                  sticky_table_refused <= 1'b1;
                end else begin
                  component_z <= write_data[15:0];
                  table_request <= 1'b1;
                  axi_bvalid <= 1'b0;
                  write_state <= WRITE_TABLE;
                end
              end
              ADDR_BIST_CTRL: begin
                if (core_reset) begin
                  axi_bresp <= SLVERR;
                  sticky_bist_refused <= write_data[0] | sticky_bist_refused;
                end else if (write_data[0] & batch_open) begin
                  axi_bresp <= SLVERR;
                  sticky_bist_refused <= 1'b1;
                end else if (write_data[0] & ~bist_busy) begin
                  bist_start <= 1'b1;
                end
              end
              default:
                axi_bresp <= DECERR;
            endcase
          end
        end
        WRITE_TABLE: begin
          // A point written before a core reset acts is answered OKAY. A core
          // reset drops a point that has not ended; TABLE_POINT and TABLE_XY stay.
          if (table_done) begin
            axi_bvalid <= 1'b1;
            axi_bresp <= OKAY;
            write_state <= WRITE_RESPOND;
            table_valid <= table_valid | last_point;
            if (grid_x != GRID_LAST) begin
              grid_x <= grid_x + 1'b1;
            end else begin
              grid_x <= '0;
              if (grid_y != GRID_LAST) begin
                grid_y <= grid_y + 1'b1;
              end else begin
                grid_y <= '0;
                grid_z <= (grid_z != GRID_LAST) ? grid_z + 1'b1 : 4'd0;
              end
            end
          end else if (core_reset) begin
            axi_bvalid <= 1'b1;
            axi_bresp <= SLVERR;
            write_state <= WRITE_RESPOND;
          end
        end
        default: begin
          if (b_handshake) begin
            axi_bvalid <= 1'b0;
            write_state <= WRITE_COLLECT;
          end
        end
      endcase

      // CORE EVENTS
      if (bist_busy)
        table_valid <= 1'b0;
      if (bist_done)
        sticky_bist_done <= 1'b1;
      if (bist_tap_refused)
        sticky_bist_refused <= 1'b1;
      if (sat_event)
        sticky_sat <= 1'b1;
      if (overflow_event)
        sticky_overflow <= 1'b1;
      if (result_stall_event)
        sticky_result_stall <= 1'b1;
    end
  end

  // READ CHANNEL
  assign status = {21'h0, sticky_result_stall, sticky_table_refused, sticky_overflow, sticky_sat,
                   sticky_bist_refused, |bist_fail_bits, sticky_bist_done, bist_busy | bist_start,
                   table_valid, batch_open, core_reset};

  always_comb begin
    read_response = OKAY;
    case (axi_araddr)
      ADDR_ID:
        read_value = ID_VALUE;
      ADDR_PARAMS:
        read_value = PARAMS_VALUE;
      ADDR_EPS2:
        read_value = eps2;
      ADDR_SCALE:
        read_value = {26'h0, scale};
      ADDR_STATUS:
        read_value = status;
      ADDR_TABLE_POINT:
        read_value = {12'h0, grid_z, 4'h0, grid_y, 4'h0, grid_x};
      ADDR_TABLE_XY:
        read_value = {component_y, component_x};
      ADDR_BIST_FAIL_LO:
        read_value = bist_fail_bits[31:0];
      ADDR_BIST_FAIL_HI:
        read_value = bist_fail_bits[63:32];
      ADDR_BATCH_COUNT:
        read_value = batch_count;
      ADDR_J_COUNT:
        read_value = j_count;
      ADDR_STATUS_CLEAR,
      ADDR_TABLE_Z,
      ADDR_BIST_CTRL:
        read_value = '0;
      default: begin
        read_value = '0;
        read_response = DECERR;
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= OKAY;
    end else begin
      if (axi_arvalid & axi_arready) begin
        axi_arready <= 1'b0;
        axi_rvalid <= 1'b1;
        axi_rdata <= read_value;
        axi_rresp <= read_response;
      end else if (axi_rvalid & axi_rready) begin
        axi_arready <= 1'b1;
        axi_rvalid <= 1'b0;
      end else if (!axi_rvalid) begin
        axi_arready <= 1'b1;
      end
    end
  end

endmodule
