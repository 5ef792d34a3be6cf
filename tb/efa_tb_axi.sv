// AXI4-Lite host of the testbench, clocked by clk with axi_phase as its clock enable.
module efa_tb_axi
  import efa_tb_pkg::*;
(
  input  logic        clk,
  input  logic        axi_phase,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct packed {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    logic [1:0] expect_resp;
    logic check;
    logic [3:0] aw_delay;              // AW offered this many axi_clk edges after W
    logic [31:0] ticket;
  } write_t;

  typedef struct packed {
    logic [11:0] addr;
    logic [31:0] ticket;
  } read_t;

  // CONTROL FROM THE TEST
  bit enabled = 0;                     // no check and no transfer before the power-up reset has acted
  int response_stall_percent = 0;      // chance of bready or rready low
  bit hold = 0;                        // present no new request
  bit require_idle = 0;                // ready and valid outputs of the block must be low
  bit suspend_stability = 0;           // B and R may drop while an AXI reset acts
  int write_skew_percent = 0;          // chance that AW and W of a write are offered apart
  int bready_low_max = 0;              // bready held low for up to this many edges of each response
  bit early_offer = 0;                 // offer the next write while the response is pending
  bit early_read = 0;                  // offer the next read while the response is pending
  int unsigned random_state = 32'h1F12_3BB5;

  // REQUESTS AND RESPONSES
  write_t write_queue[$];
  read_t read_queue[$];
  int write_tickets = 0;
  int read_tickets = 0;
  int writes_done = 0;
  int reads_done = 0;
  logic [1:0] write_response[int];
  logic [1:0] read_response[int];
  logic [31:0] read_data[int];
  int write_accept_cycle[int];
  int read_accept_cycle[int];
  int write_done_cycle[int];

  write_t write_active;
  write_t write_next;
  read_t read_active;
  read_t read_next;
  bit write_busy = 0;
  bit next_busy = 0;                   // next write offered, its channels not yet the active ones
  bit read_busy = 0;
  bit next_read_busy = 0;              // next read offered, its response not yet due
  bit ar_taken = 0;
  bit next_ar_taken = 0;
  bit skip_request_check = 0;
  bit aw_taken = 0;
  bit w_taken = 0;
  bit aw_shown = 0;
  bit w_shown = 0;
  int aw_wait = 0;
  int w_wait = 0;
  int bready_wait = 0;
  int edges = 0;

  function automatic bit roll(int percent);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (random_state % 100) < percent;
  endfunction

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  // TASKS
  function automatic int post_write(logic [11:0] addr, logic [31:0] data, logic [1:0] expect_resp,
                                    logic [3:0] strb = 4'hF, bit check = 1, int aw_delay = 0);
    int ticket;
    ticket = write_tickets;
    write_tickets++;
    write_queue.push_back('{addr: addr, data: data, strb: strb, expect_resp: expect_resp, check: check,
                            aw_delay: 4'(aw_delay), ticket: ticket});
    return ticket;
  endfunction

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expect_resp,
                       input logic [3:0] strb = 4'hF);
    int ticket;
    ticket = post_write(addr, data, expect_resp, strb, 1);
    wait (writes_done > ticket);
  endtask

  task automatic write_response_of(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    int ticket;
    ticket = post_write(addr, data, OKAY, 4'hF, 0);
    wait (writes_done > ticket);
    resp = write_response[ticket];
  endtask

  task automatic wait_writes();
    wait (writes_done == write_tickets);
  endtask

  function automatic int post_read(logic [11:0] addr);
    int ticket;
    ticket = read_tickets;
    read_tickets++;
    read_queue.push_back('{addr: addr, ticket: ticket});
    return ticket;
  endfunction

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int ticket;
    ticket = post_read(addr);
    wait (reads_done > ticket);
    data = read_data[ticket];
    resp = read_response[ticket];
  endtask

  // Reads and compares the bits under the mask.
  task automatic check_read(input logic [11:0] addr, input logic [31:0] expect_data,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input logic [1:0] expect_resp = OKAY);
    logic [31:0] data;
    logic [1:0] resp;
    read(addr, data, resp);
    if (resp !== expect_resp) begin
      fail($sformatf("read 0x%03h: response %0d, expected %0d", addr, resp, expect_resp));
    end
    if ((data & mask) !== (expect_data & mask)) begin
      fail($sformatf("read 0x%03h: data %h, expected %h under mask %h", addr, data, expect_data, mask));
    end
  endtask

  // Drops every request and response in progress, so that a test can go on after a transfer
  // that was never answered.
  task automatic abandon();
    write_queue.delete();
    read_queue.delete();
    write_busy = 0;
    next_busy = 0;
    read_busy = 0;
    next_read_busy = 0;
    aw_taken = 0;
    w_taken = 0;
    ar_taken = 0;
    next_ar_taken = 0;
    writes_done = write_tickets;
    reads_done = read_tickets;
    skip_request_check = 1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
  endtask

  // HOST
  logic previous_bvalid = 1'b0;
  logic previous_bready = 1'b0;
  logic [1:0] previous_bresp = '0;
  logic previous_rvalid = 1'b0;
  logic previous_rready = 1'b0;
  logic [33:0] previous_r = '0;

  always @(posedge clk) begin
    if (enabled && axi_phase) begin
      edges++;

      // output stability of the block
      if (previous_bvalid && !previous_bready && !suspend_stability && (!bvalid || bresp !== previous_bresp)) begin
        fail("bvalid or bresp changed before the response was taken");
      end
      if (previous_rvalid && !previous_rready && !suspend_stability &&
          (!rvalid || {rresp, rdata} !== previous_r)) begin
        fail("rvalid, rresp or rdata changed before the response was taken");
      end
      if (require_idle && (awready || wready || arready || bvalid || rvalid)) begin
        fail($sformatf("AXI outputs active in reset: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                       awready, wready, arready, bvalid, rvalid));
      end
      previous_bvalid <= bvalid;
      previous_bready <= bready;
      previous_bresp <= bresp;
      previous_rvalid <= rvalid;
      previous_rready <= rready;
      previous_r <= {rresp, rdata};

      // write channel
      // A write offered early must not be taken before the response of the one ahead of it.
      if (awvalid && awready) begin
        awvalid <= 1'b0;
        if (next_busy) begin
          fail($sformatf("AW of the write to 0x%03h taken while the previous write's response is pending",
                         write_next.addr));
        end else begin
          aw_taken = 1;
          if (w_taken) begin
            write_accept_cycle[write_active.ticket] = int'(cycle);
          end
        end
      end
      if (wvalid && wready) begin
        wvalid <= 1'b0;
        if (next_busy) begin
          fail($sformatf("W of the write to 0x%03h taken while the previous write's response is pending",
                         write_next.addr));
        end else begin
          w_taken = 1;
          if (aw_taken) begin
            write_accept_cycle[write_active.ticket] = int'(cycle);
          end
        end
      end
      if (bvalid && bready) begin
        if (!write_busy || !aw_taken || !w_taken) begin
          fail("write response without a write taken on AW and W");
        end else begin
          write_response[write_active.ticket] = bresp;
          write_done_cycle[write_active.ticket] = int'(cycle);
          if (write_active.check && bresp !== write_active.expect_resp) begin
            fail($sformatf("write 0x%03h data %h: response %0d, expected %0d", write_active.addr, write_active.data,
                           bresp, write_active.expect_resp));
          end
          write_busy = 0;
          writes_done++;
        end
        if (next_busy) begin
          write_active = write_next;
          write_busy = 1;
          next_busy = 0;
          aw_taken = 0;
          w_taken = 0;
        end
      end
      if (!write_busy && write_queue.size() > 0 && !hold) begin
        write_active = write_queue.pop_front();
        write_busy = 1;
        aw_taken = 0;
        w_taken = 0;
        aw_shown = 0;
        w_shown = 0;
        aw_wait = 0;
        w_wait = 0;
        if (write_active.aw_delay != 0) begin
          aw_wait = int'(write_active.aw_delay);
        end else if (roll(write_skew_percent)) begin
          if (roll(50)) begin
            aw_wait = 1 + int'(random_state % 3);
          end else begin
            w_wait = 1 + int'(random_state % 3);
          end
        end
        awaddr <= write_active.addr;
        wdata <= write_active.data;
        wstrb <= write_active.strb;
      end
      if (write_busy && !aw_shown) begin
        if (aw_wait == 0) begin
          awvalid <= 1'b1;
          aw_shown = 1;
        end else begin
          aw_wait--;
        end
      end
      if (write_busy && !w_shown) begin
        if (w_wait == 0) begin
          wvalid <= 1'b1;
          w_shown = 1;
        end else begin
          w_wait--;
        end
      end
      if (early_offer && write_busy && aw_taken && w_taken && !next_busy && write_queue.size() > 0 && !hold) begin
        write_next = write_queue.pop_front();
        next_busy = 1;
        aw_shown = 1;
        w_shown = 1;
        awvalid <= 1'b1;
        awaddr <= write_next.addr;
        wvalid <= 1'b1;
        wdata <= write_next.data;
        wstrb <= write_next.strb;
      end

      // read channel
      // A read offered early must not be taken before the response of the one ahead of it.
      if (rvalid && rready) begin
        if (!read_busy || !ar_taken) begin
          fail("read response without a read taken on AR");
        end else begin
          read_response[read_active.ticket] = rresp;
          read_data[read_active.ticket] = rdata;
          read_busy = 0;
          reads_done++;
        end
        if (next_read_busy) begin
          read_active = read_next;
          read_busy = 1;
          next_read_busy = 0;
          ar_taken = next_ar_taken;
        end
      end
      if (arvalid && arready) begin
        arvalid <= 1'b0;
        if (next_read_busy) begin
          fail($sformatf("AR of the read of 0x%03h taken while the previous read's response is pending",
                         read_next.addr));
          read_accept_cycle[read_next.ticket] = int'(cycle);
          next_ar_taken = 1;
        end else begin
          read_accept_cycle[read_active.ticket] = int'(cycle);
          ar_taken = 1;
        end
      end
      if (!read_busy && read_queue.size() > 0 && !hold) begin
        read_active = read_queue.pop_front();
        read_busy = 1;
        ar_taken = 0;
        arvalid <= 1'b1;
        araddr <= read_active.addr;
      end
      if (early_read && read_busy && ar_taken && !next_read_busy && read_queue.size() > 0 && !hold) begin
        read_next = read_queue.pop_front();
        next_read_busy = 1;
        next_ar_taken = 0;
        arvalid <= 1'b1;
        araddr <= read_next.addr;
      end

      // bready low before each response and for a random number of edges after it rises
      if (bready_low_max > 0) begin
        if (!bvalid || bready) begin
          bready <= 1'b0;
          bready_wait = int'(random_state % (bready_low_max + 1));
          void'(roll(0));
        end else if (bready_wait > 0) begin
          bready <= 1'b0;
          bready_wait--;
        end else begin
          bready <= 1'b1;
        end
      end else begin
        bready <= !roll(response_stall_percent);
      end
      rready <= !roll(response_stall_percent);
    end
  end

  // Host's own valid and payload stay put until taken.
  logic [1:0] previous_pending = '0;
  logic [60:0] previous_request = '0;

  always @(posedge clk) begin
    if (enabled && axi_phase) begin
      if (!skip_request_check &&
          ((previous_pending[0] && (!awvalid || awaddr !== previous_request[11:0])) ||
           (previous_pending[1] && (!wvalid || {wstrb, wdata} !== previous_request[47:12])) ||
           (previous_request[60] && (!arvalid || araddr !== previous_request[59:48])))) begin
        fail("bench host changed a request before it was taken");
      end
      skip_request_check = 0;
      previous_pending <= {wvalid && !wready, awvalid && !awready};
      previous_request <= {arvalid && !arready, araddr, wstrb, wdata, awaddr};
    end
  end

endmodule
