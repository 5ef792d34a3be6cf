// Ewald-corrected force array: eight partitions on a broadcast and result spine.
module efa_top
  import efa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // INPUT STREAM
  input  logic         s_valid,
  output logic         s_ready,
  input  logic [127:0] s_data,
  input  logic         s_last,

  // RESULT STREAM
  output logic         m_valid,
  input  logic         m_ready,
  output logic [127:0] m_data,
  output logic         m_last,

  // AXI4-LITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_phase,

  // JTAG
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,
  input  logic         trst_n,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int PART_SCAN_BITS = N_PART * PART_SCAN_CHAINS;
  // A drain leaves the drain register at edge I, reaches station 0 at I + 1
  // and the port register of column c at I + c + 2. Its result passes the
  // merge register of column c at I + c + RES_LATENCY + 3 and of station 0 at
  // I + 2c + RES_LATENCY + 3, and is stored at I + 2c + RES_LATENCY + 4 (30
  // cycles for column 3 at RES_LATENCY = 20). The result buffer holds that round trip
  // and one more, because the output register is loaded one cycle after the
  // store and the credit returns with the handshake one cycle after that.
  localparam int RESULT_DEPTH = 2 * (N_COLUMN - 1) + RES_LATENCY + 5;

  // CLOCKS AND RESETS
  logic                axi_clk;
  logic                axi_reset_hold;
  logic                core_reset_sync_n;
  logic [1:0]          core_reset_delay;
  logic                core_rst_n;
  logic                axi_release_sync;
  logic [2:0]          axi_release_delay;
  logic                axi_reset_n;

  // REGISTER FILE
  logic [31:0]         eps2;
  logic [5:0]          scale;
  logic [3:0]          grid_x;
  logic [3:0]          grid_y;
  logic [3:0]          grid_z;
  logic [15:0]         component_x;
  logic [15:0]         component_y;
  logic [15:0]         component_z;
  logic                table_request;
  logic                core_request;
  logic                bist_request;
  logic                sticky_bist_done;
  logic                sticky_bist_refused;

  // OWNERSHIP
  logic                hold;
  logic                batch_open;
  logic                batch_done;
  logic                loader_busy;
  logic                bist_busy;
  logic                bist_busy_status;
  logic                part_busy;

  // OPERATION SOURCES
  logic                stream_op_valid;
  logic [2:0]          stream_op_code;
  logic [7:0]          stream_op_addr;
  logic [2:0]          stream_op_target;
  logic [127:0]        stream_op_data;
  logic                drain_op_valid;
  logic [7:0]          drain_op_addr;
  logic [2:0]          drain_op_target;
  logic                loader_op_valid;
  logic [7:0]          loader_op_addr;
  logic [66:0]         loader_op_data;
  logic                bist_op_valid;
  logic [2:0]          bist_op_code;
  logic [7:0]          bist_op_addr;
  logic [63:0]         bist_op_data;

  // SPINE HEAD
  logic                head_valid;
  logic [2:0]          head_target;
  logic [2:0]          head_op;
  logic [7:0]          head_addr;
  logic [127:0]        head_data;

  // DRAINS AND STATUS
  logic                drain_start;
  logic [6:0]          particle_count;
  logic                bist_drain_start;
  logic                overflow_event;
  logic                sat_event;
  logic                result_stall_event;
  logic                table_done;
  logic                bist_done;
  logic                bist_tap_refused;
  logic [63:0]         bist_fail_bits;
  logic [31:0]         batch_count;
  logic [31:0]         j_count;
  logic                bist_start_toggle;
  logic [11:0]         tap_status;
  logic [7:0]          part_fail;

  // SPINE, INDEXED BY COLUMN
  logic                station_rst_n [N_COLUMN];
  logic                station_valid [N_COLUMN];
  logic [2:0]          station_target [N_COLUMN];
  logic [2:0]          station_op [N_COLUMN];
  logic [7:0]          station_addr [N_COLUMN];
  logic [127:0]        station_data [N_COLUMN];
  /* verilator lint_off UNUSEDSIGNAL */
  // The last station has no east neighbour.
  logic                forward_valid [N_COLUMN];
  logic [2:0]          forward_target [N_COLUMN];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]          part_op [N_COLUMN];
  logic [7:0]          part_addr [N_COLUMN];
  logic [127:0]        part_data [N_COLUMN];
  logic                part_rst_n [N_COLUMN];
  logic                west_res_valid [N_COLUMN];
  logic [RES_BITS-1:0] west_res_data [N_COLUMN];
  logic                west_busy [N_COLUMN];
  logic                east_res_valid [N_COLUMN];
  logic [RES_BITS-1:0] east_res_data [N_COLUMN];
  logic                east_busy [N_COLUMN];

  // PARTITIONS, INDEXED BY PARTITION
  logic                bc_valid [N_PART];
  logic                res_valid [N_PART];
  logic [RES_BITS-1:0] res_data [N_PART];
  logic                busy [N_PART];

  // CLOCKS AND RESETS
  efa_clock_divider u_clock_divider (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (test_mode),
    .axi_clk        (axi_clk),
    .axi_phase      (axi_phase),
    .axi_reset_hold (axi_reset_hold)
  );

  efa_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_sync_n)
  );

  // A core reset lasts at least three cycles, so that results already on the
  // spine meet the reset as it travels east.
  always_ff @(posedge clk) begin
    core_reset_delay <= {core_reset_delay[0], core_reset_sync_n};
    core_rst_n <= core_reset_sync_n & core_reset_delay[0] & core_reset_delay[1];
  end

  // After a joint reset the AXI domain stays in reset until axi_clk runs at
  // half rate again. The hold reaches the synchronizer three clk edges after
  // the joint reset begins, so the release of axi_rst_n is delayed by five
  // edges, which leaves one edge for each synchronizer. A joint reset that
  // ends within the hold's latency is then seen before the AXI domain leaves
  // reset. The hold and the delay are core registers, so the synchronizer
  // still releases the domain on an axi_clk edge.
  efa_sync u_axi_release_sync (
    .clk (clk),
    .d   (axi_rst_n),
    .q   (axi_release_sync)
  );

  always_ff @(posedge clk) begin
    axi_release_delay <= {axi_release_delay[1:0], axi_release_sync};
  end

  efa_sync u_axi_reset_sync (
    .clk (axi_clk),
    .d   (axi_rst_n & axi_release_delay[2] & ~axi_reset_hold),
    .q   (axi_reset_n)
  );

  // REGISTER FILE
  efa_regfile #(
    .RESULT_DEPTH (RESULT_DEPTH)
  ) u_regfile (
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_reset_n),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .eps2                (eps2),
    .scale               (scale),
    .grid_x              (grid_x),
    .grid_y              (grid_y),
    .grid_z              (grid_z),
    .component_x         (component_x),
    .component_y         (component_y),
    .component_z         (component_z),
    .table_request       (table_request),
    .core_request        (core_request),
    .table_done          (table_done),
    .bist_start          (bist_request),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_tap_refused    (bist_tap_refused),
    .bist_fail_bits      (bist_fail_bits),
    .sticky_bist_done    (sticky_bist_done),
    .sticky_bist_refused (sticky_bist_refused),
    .core_reset          (~core_rst_n),
    .batch_open          (batch_open),
    .sat_event           (sat_event),
    .result_stall_event  (result_stall_event),
    .overflow_event      (overflow_event),
    .batch_count         (batch_count),
    .j_count             (j_count)
  );

  // OWNERSHIP
  // A request taken by the register file stops the input stream at once. Once
  // a batch is open the register file refuses the request, so it holds nothing.
  assign hold = (core_request & ~batch_open) | loader_busy | bist_busy;

  // INPUT STREAM
  efa_stream_in u_stream_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .s_valid        (s_valid),
    .s_ready        (s_ready),
    .s_data         (s_data),
    .s_last         (s_last),
    .eps2           (eps2),
    .scale          (scale),
    .axi_in_reset   (~axi_reset_n),
    .hold           (hold),
    .batch_done     (batch_done),
    .batch_open     (batch_open),
    .op_valid       (stream_op_valid),
    .op_code        (stream_op_code),
    .op_addr        (stream_op_addr),
    .op_target      (stream_op_target),
    .op_data        (stream_op_data),
    .drain_start    (drain_start),
    .particle_count (particle_count),
    .axi_phase      (axi_phase),
    .overflow_event (overflow_event),
    .j_count        (j_count)
  );

  // RESULT STREAM
  efa_result_out #(
    .DEPTH (RESULT_DEPTH)
  ) u_result_out (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .drain_start      (drain_start),
    .particle_count   (particle_count),
    .bist_active      (bist_busy),
    .bist_drain_start (bist_drain_start),
    .op_valid         (drain_op_valid),
    .op_addr          (drain_op_addr),
    .op_target        (drain_op_target),
    .res_valid        (west_res_valid[0]),
    .res_data         (west_res_data[0]),
    .m_valid          (m_valid),
    .m_ready          (m_ready),
    .m_data           (m_data),
    .m_last           (m_last),
    .axi_phase        (axi_phase),
    .batch_done       (batch_done),
    .sat_event        (sat_event),
    .stall_event      (result_stall_event),
    .batch_count      (batch_count)
  );

  // TABLE LOADER
  efa_loader u_loader (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .axi_phase   (axi_phase),
    .request     (table_request),
    .grid_x      (grid_x),
    .grid_y      (grid_y),
    .grid_z      (grid_z),
    .component_x (component_x),
    .component_y (component_y),
    .component_z (component_z),
    .part_busy   (part_busy),
    .busy        (loader_busy),
    .op_valid    (loader_op_valid),
    .op_addr     (loader_op_addr),
    .op_data     (loader_op_data),
    .done_event  (table_done)
  );

  // MEMORY BIST
  efa_mbist u_mbist (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .axi_phase         (axi_phase),
    .axi_start         (bist_request),
    .tap_start_toggle  (bist_start_toggle),
    .tap_rst_n         (trst_n),
    .batch_open        (batch_open),
    .loader_busy       (loader_busy),
    .part_busy         (part_busy),
    .busy              (bist_busy),
    .busy_status       (bist_busy_status),
    .op_valid          (bist_op_valid),
    .op_code           (bist_op_code),
    .op_addr           (bist_op_addr),
    .op_data           (bist_op_data),
    .drain_start       (bist_drain_start),
    .res_valid         (west_res_valid[0]),
    .res_fail          (west_res_data[0][7:0]),
    .fail_bits         (bist_fail_bits),
    .done_event        (bist_done),
    .tap_refused_event (bist_tap_refused)
  );

  // TAP
  for (genvar p = 0; p < N_PART; p++) begin : gen_part_fail
    assign part_fail[p] = |bist_fail_bits[8*p +: 8];
  end

  assign tap_status = {part_fail, sticky_bist_refused, |bist_fail_bits, sticky_bist_done, bist_busy_status};

  efa_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .tdo_en            (tdo_en),
    .bist_start_toggle (bist_start_toggle),
    .bist_status       (tap_status)
  );

  // SPINE HEAD
  // One owner drives the bus at a time, so the sources are ORed.
  assign head_valid = stream_op_valid | drain_op_valid | loader_op_valid | bist_op_valid;
  assign head_target = ({3{stream_op_valid}} & stream_op_target)
                     | ({3{drain_op_valid}} & drain_op_target);
  assign head_op = ({3{stream_op_valid}} & stream_op_code)
                 | ({3{drain_op_valid}} & OP_DRAIN)
                 | ({3{loader_op_valid}} & OP_TABLE)
                 | ({3{bist_op_valid}} & bist_op_code);
  assign head_addr = ({8{stream_op_valid}} & stream_op_addr)
                   | ({8{drain_op_valid}} & drain_op_addr)
                   | ({8{loader_op_valid}} & loader_op_addr)
                   | ({8{bist_op_valid}} & bist_op_addr);
  assign head_data = ({128{stream_op_valid}} & stream_op_data)
                   | ({128{loader_op_valid}} & {61'h0, loader_op_data})
                   | ({128{bist_op_valid}} & {64'h0, bist_op_data});

  // Checked only after eight cycles of core reset. The start state can leave shorter
  // runs of reset in the synchronizers, before the reset has acted.
  // verilator lint_off PROCASSINIT
  logic [3:0] core_reset_cycles = '0;          // assertion only
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      if (!core_reset_cycles[3]) begin
        core_reset_cycles <= core_reset_cycles + 1'b1;
      end
    end else if (!core_reset_cycles[3]) begin
      core_reset_cycles <= '0;
    end else begin
      assert ($onehot0({stream_op_valid, drain_op_valid, loader_op_valid, bist_op_valid}))
        else $error("two owners drive the broadcast bus");
    end
  end

  // SPINE STATIONS
  for (genvar c = 0; c < N_COLUMN; c++) begin : gen_station
    if (c == 0) begin : gen_head
      assign station_rst_n[c] = core_rst_n;
      assign station_valid[c] = head_valid;
      assign station_target[c] = head_target;
      assign station_op[c] = head_op;
      assign station_addr[c] = head_addr;
      assign station_data[c] = head_data;
    end else begin : gen_link
      assign station_rst_n[c] = part_rst_n[c-1];
      assign station_valid[c] = forward_valid[c-1];
      assign station_target[c] = forward_target[c-1];
      assign station_op[c] = part_op[c-1];
      assign station_addr[c] = part_addr[c-1];
      assign station_data[c] = part_data[c-1];
    end

    if (c == N_COLUMN - 1) begin : gen_end
      assign east_res_valid[c] = 1'b0;
      assign east_res_data[c] = '0;
      assign east_busy[c] = 1'b0;
    end else begin : gen_merge
      assign east_res_valid[c] = west_res_valid[c+1];
      assign east_res_data[c] = west_res_data[c+1];
      assign east_busy[c] = west_busy[c+1];
    end

    efa_spine_station #(
      .COLUMN (c)
    ) u_station (
      .clk             (clk),
      .rst_n           (station_rst_n[c]),
      .bc_valid        (station_valid[c]),
      .bc_target       (station_target[c]),
      .bc_op           (station_op[c]),
      .bc_addr         (station_addr[c]),
      .bc_data         (station_data[c]),
      .east_valid      (forward_valid[c]),
      .east_target     (forward_target[c]),
      .part_op         (part_op[c]),
      .part_addr       (part_addr[c]),
      .part_data       (part_data[c]),
      .part_rst_n      (part_rst_n[c]),
      .lower_valid     (bc_valid[2*c]),
      .upper_valid     (bc_valid[2*c+1]),
      .lower_res_valid (res_valid[2*c]),
      .lower_res_data  (res_data[2*c]),
      .lower_busy      (busy[2*c]),
      .upper_res_valid (res_valid[2*c+1]),
      .upper_res_data  (res_data[2*c+1]),
      .upper_busy      (busy[2*c+1]),
      .east_res_valid  (east_res_valid[c]),
      .east_res_data   (east_res_data[c]),
      .east_busy       (east_busy[c]),
      .west_res_valid  (west_res_valid[c]),
      .west_res_data   (west_res_data[c]),
      .west_busy       (west_busy[c])
    );
  end

  assign part_busy = west_busy[0];

  // PARTITIONS
  // Partition p sits in column p / 2, the lower row even and the upper odd.
  for (genvar p = 0; p < N_PART; p++) begin : gen_part
    efa_part u_part (
      .clk       (clk),
      .rst_n     (part_rst_n[p/2]),
      .bc_valid  (bc_valid[p]),
      .bc_op     (part_op[p/2]),
      .bc_addr   (part_addr[p/2]),
      .bc_data   (part_data[p/2]),
      .res_valid (res_valid[p]),
      .res_data  (res_data[p]),
      .busy      (busy[p]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_in[PART_SCAN_CHAINS*p +: PART_SCAN_CHAINS]),
      .scan_out  (scan_out[PART_SCAN_CHAINS*p +: PART_SCAN_CHAINS])
    );
  end

  assign scan_out[SCAN_CHAINS-1:PART_SCAN_BITS] = '0;

endmodule
