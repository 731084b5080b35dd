// Shared definitions and failure accounting of the blit engine testbench
package bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS  = 8'h02;
  localparam logic [7:0] ADDR_ERROR   = 8'h03;
  localparam logic [7:0] ADDR_PIPES   = 8'h04;
  localparam logic [7:0] ADDR_OP      = 8'h05;
  localparam logic [7:0] ADDR_WIDTH   = 8'h06;
  localparam logic [7:0] ADDR_HEIGHT  = 8'h07;
  localparam logic [7:0] ADDR_ROWS    = 8'h08;
  localparam logic [7:0] ADDR_SIGNATURE0 = 8'h09;
  localparam logic [7:0] ADDR_SIGNATURE1 = 8'h0A;
  localparam logic [7:0] ADDR_LAST    = 8'h0A;

  localparam logic [31:0] ID_VALUE = 32'h424C5402;

  localparam int STATUS_BUSY       = 0;
  localparam int STATUS_DONE       = 1;
  localparam int STATUS_CORE_RESET = 2;

  localparam logic [31:0] ERROR_TAG         = 32'h01;
  localparam logic [31:0] ERROR_TILE_END    = 32'h02;
  localparam logic [31:0] ERROR_GEOMETRY    = 32'h04;
  localparam logic [31:0] ERROR_WRITE_BUSY  = 32'h08;
  localparam logic [31:0] ERROR_START_RESET = 32'h10;
  localparam logic [31:0] ERROR_START_REFUSED = 32'h20;
  localparam logic [31:0] ERROR_ALL         = 32'h3F;

  // Ring commands
  localparam logic [1:0] CMD_NONE     = 2'd0;
  localparam logic [1:0] CMD_WRITE    = 2'd1;
  localparam logic [1:0] CMD_READ     = 2'd2;
  localparam logic [1:0] CMD_RESPONSE = 2'd3;

  typedef struct packed {
    logic        valid;
    logic [1:0]  cmd;
    logic [3:0]  hop;
    logic [7:0]  addr;
    logic [31:0] data;
  } ring_word_t;

  // Case storage limits
  localparam int MAX_SPAN_BEATS = 16384;
  localparam int MAX_CIN_WORDS  = 8192;
  localparam int MAX_COUT_WORDS = 4096;
  localparam int MAX_FAILURES   = 12;

  typedef struct {
    int unsigned pipes;
    int unsigned op;
    int unsigned width;
    int unsigned height;
    int unsigned rows;
    int unsigned cin_words;
    int unsigned span_beats;
    int unsigned cout_words [2];
    logic [31:0] signature [2];
  } job_t;

  int unsigned failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= MAX_FAILURES) begin
      $display("MISMATCH at %t: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("note at %t: %s", $realtime, text);
  endfunction

  // Cases lie under tests/cases unless +cases= names another folder, such as
  // that of a patched copy of the sources
  function automatic string case_file(string name, string file);
    string root;
    if (!$value$plusargs("cases=%s", root)) begin
      root = "tests/cases";
    end
    return $sformatf("%s/%s/%s", root, name, file);
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  // Real pixels of one pipe over a whole job
  function automatic longint unsigned job_pixels(job_t job);
    return longint'(job.width) * job.height * 3 * job.rows;
  endfunction

endpackage
