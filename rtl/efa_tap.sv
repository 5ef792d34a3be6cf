// IEEE 1149.1 test access port with IDCODE, BYPASS and the MBIST registers.
module efa_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // MBIST
  output logic        bist_start_toggle,
  input  logic [11:0] bist_status       // core and AXI domains
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1efa_7001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic        tap_rst_n;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [11:0] status_sync;

  efa_reset_sync u_reset_sync (
    .clk        (tck),
    .rst_n      (trst_n),
    .sync_rst_n (tap_rst_n)
  );

  // Each status bit is stable while a run is in progress or idle.
  for (genvar i = 0; i < 12; i++) begin : gen_status_sync
    efa_sync u_sync (
      .clk (tck),
      .d   (bist_status[i]),
      .q   (status_sync[i])
    );
  end

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET:
        state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:
        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:
        state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:
        state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:
        state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:
        state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:
        state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:
        state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:
        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:
        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:
        state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:
        state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:
        state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:
        state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:
        state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:
        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_shift <= '0;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET:
          instruction <= IR_IDCODE;
        CAPTURE_IR:
          ir_shift <= 4'b0001;
        SHIFT_IR:
          ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:
          instruction <= ir_shift;
        default: ;
      endcase
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register; TDI enters at its length.
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      dr_shift <= '0;
      bist_start_toggle <= 1'b0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          case (instruction)
            IR_IDCODE:
              dr_shift <= IDCODE_VALUE;
            IR_MBIST_STATUS:
              dr_shift <= {20'h0, status_sync};
            default:
              dr_shift <= '0;
          endcase
        end
        SHIFT_DR: begin
          case (instruction)
            IR_IDCODE:
              dr_shift <= {tdi, dr_shift[31:1]};
            IR_MBIST_STATUS:
              dr_shift <= {20'h0, tdi, dr_shift[11:1]};
            default:
              dr_shift <= {31'h0, tdi};
          endcase
        end
        UPDATE_DR: begin
          if ((instruction == IR_MBIST_CTRL) & dr_shift[0])
            bist_start_toggle <= ~bist_start_toggle;
        end
        default: ;
      endcase
    end
  end

  // TDO ON THE FALLING EDGE
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

endmodule
