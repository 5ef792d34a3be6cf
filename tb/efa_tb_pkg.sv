// Shared types, vector reading and error count of the top-level testbench.
package efa_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import efa_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PARAMS = 12'h004;
  localparam logic [11:0] ADDR_EPS2 = 12'h008;
  localparam logic [11:0] ADDR_SCALE = 12'h00C;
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

  localparam logic [31:0] ID_VALUE = 32'h0EFA_0200;
  localparam logic [31:0] IDCODE_VALUE = 32'h1EFA_7001;

  // STATUS BITS
  localparam int ST_CORE_RESET = 0;
  localparam int ST_BATCH_OPEN = 1;
  localparam int ST_TABLE_VALID = 2;
  localparam int ST_BIST_BUSY = 3;
  localparam int ST_BIST_DONE = 4;
  localparam int ST_BIST_FAIL = 5;
  localparam int ST_BIST_REFUSED = 6;
  localparam int ST_SAT = 7;
  localparam int ST_OVERFLOW = 8;
  localparam int ST_TABLE_REFUSED = 9;
  localparam int ST_RESULT_STALL = 10;

  // AXI RESPONSES
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam real TCK_HALF_PERIOD_NS = 20.0;

  // VECTOR TAGS
  localparam int TAG_END = 0;
  localparam int TAG_HEADER = 1;
  localparam int TAG_I = 2;
  localparam int TAG_J = 3;
  localparam int TAG_RESULT = 4;

  localparam int MAX_LINES = 16384;

  typedef struct packed {
    logic [127:0] data;
    logic last;
    logic is_j;
    logic first;
  } beat_t;

  typedef struct packed {
    logic [127:0] data;
    logic last;
    logic check_force;                // 0: only sat, k and framing are compared
  } result_t;

  class efa_batch;
    string source;
    int number;
    logic [31:0] eps2;
    logic [5:0] scale;
    int n_i;
    int n_j;
    logic [127:0] i_beats[$];
    logic [127:0] j_beats[$];
    logic [127:0] results[$];
  endclass

  int errors = 0;
  int error_lines = 0;
  bit verbose = 0;                     // +verbose prints every stream handshake
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (error_lines < 200) begin
      $display("ERROR cycle %0d time %0.3f ns: %s", cycle, $realtime, message);
      error_lines++;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // CASE FILES
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  // Reads a case into batches; a malformed file counts as a failure.
  function automatic void read_case(string name, ref efa_batch batches[$]);
    static logic [131:0] lines [0:MAX_LINES-1];
    string path;
    efa_batch current;
    int count;
    int tag;
    path = {"tests/cases/", name, ".hex"};
    if (!file_exists(path)) begin
      fail({"vector file missing: ", path});
      return;
    end
    for (int n = 0; n < MAX_LINES; n++) begin
      lines[n] = '0;
    end
    $readmemh(path, lines);
    current = null;
    count = 0;
    for (int n = 0; n < MAX_LINES; n++) begin
      tag = int'(lines[n][131:128]);
      if (tag == TAG_END) begin
        break;
      end
      if (tag == TAG_HEADER) begin
        current = new;
        current.source = name;
        current.number = count;
        current.eps2 = lines[n][31:0];
        current.scale = lines[n][37:32];
        current.n_i = int'(lines[n][79:64]);
        current.n_j = int'(lines[n][111:96]);
        batches.push_back(current);
        count++;
      end else if (current == null) begin
        fail($sformatf("%s line %0d: beat before the first header", path, n));
        return;
      end else if (tag == TAG_I) begin
        current.i_beats.push_back(lines[n][127:0]);
      end else if (tag == TAG_J) begin
        current.j_beats.push_back(lines[n][127:0]);
      end else if (tag == TAG_RESULT) begin
        current.results.push_back(lines[n][127:0]);
      end else begin
        fail($sformatf("%s line %0d: unknown tag %0d", path, n, tag));
        return;
      end
    end
    if (count == 0) begin
      fail({"no batch in ", path});
    end
    foreach (batches[b]) begin
      if (batches[b].source != name) begin
        continue;
      end
      if (batches[b].i_beats.size() != batches[b].n_i || batches[b].j_beats.size() != batches[b].n_j ||
          batches[b].n_i < 1 || batches[b].n_j < 1 ||
          batches[b].results.size() != min_int(batches[b].n_i, N_PARTICLE)) begin
        fail($sformatf("%s batch %0d: header n_i %0d n_j %0d against %0d i, %0d j, %0d results", path,
                       batches[b].number, batches[b].n_i, batches[b].n_j, batches[b].i_beats.size(),
                       batches[b].j_beats.size(), batches[b].results.size()));
      end
    end
    $display("case %s: %0d batches", name, count);
  endfunction

  // SRAM PATHS
  // The plain form in which the SRAM model compares its path with +sram_fault: escaped names
  // lose their backslash and closing space, and each level its u_ prefix.
  function automatic string plain_path(string name);
    string plain;
    plain = "";
    for (int n = 0; n < name.len(); n++) begin
      if (name[n] == "\\" || name[n] == " ") begin
        continue;
      end
      if ((plain.len() == 0 || plain[plain.len() - 1] == ".") && n + 1 < name.len() && name[n] == "u" &&
          name[n + 1] == "_") begin
        n++;
        continue;
      end
      plain = {plain, name.substr(n, n)};
    end
    return plain;
  endfunction

  // TABLE POINTS READ BY A BATCH
  function automatic int cell_of(logic [31:0] coordinate_i, logic [31:0] coordinate_j);
    logic [31:0] difference;
    logic [31:0] magnitude;
    logic [35:0] position;
    int grid_cell;
    difference = coordinate_j - coordinate_i;
    magnitude = difference[31] ? (~difference + 32'd1) : difference;
    position = 36'(magnitude) * 36'd20;
    grid_cell = int'(position[35:32]);
    if (grid_cell == 10) begin
      grid_cell = 9;
    end
    return grid_cell;
  endfunction

  bit needed[GRID_POINTS**3];

  function automatic void mark_points(efa_batch batch);
    int corner_cell [3];
    int loaded;
    loaded = min_int(batch.n_i, N_PARTICLE);
    for (int i = 0; i < loaded; i++) begin
      foreach (batch.j_beats[j]) begin
        for (int axis = 0; axis < 3; axis++) begin
          corner_cell[axis] = cell_of(batch.i_beats[i][32*axis +: 32], batch.j_beats[j][32*axis +: 32]);
        end
        for (int corner = 0; corner < 8; corner++) begin
          needed[(corner_cell[0] + corner % 2) + GRID_POINTS * (corner_cell[1] + (corner / 2) % 2) +
                 GRID_POINTS * GRID_POINTS * (corner_cell[2] + corner / 4)] = 1'b1;
        end
      end
    end
  endfunction

  function automatic logic [31:0] point_register(int index);
    int gx;
    int gy;
    int gz;
    gx = index % GRID_POINTS;
    gy = (index / GRID_POINTS) % GRID_POINTS;
    gz = index / (GRID_POINTS * GRID_POINTS);
    return {12'h0, 4'(gz), 4'h0, 4'(gy), 4'h0, 4'(gx)};
  endfunction

endpackage
