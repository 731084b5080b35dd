// Compressed word source in the port order of a case
module compressed_source (
  input  logic         clk,
  output logic         cin_tvalid,
  input  logic         cin_tready,
  output logic [127:0] cin_tdata,
  output logic [2:0]   cin_tdest,
  output logic         cin_tlast
);
  import bench_pkg::*;

  localparam int MAX_HOLDS = 4;

  logic [131:0] words [0:MAX_CIN_WORDS-1];
  int           word_count;
  int           accepted;
  bit           running;
  int           valid_percent;
  int           hold_index [MAX_HOLDS];
  int           hold_cycles [MAX_HOLDS];
  int           waited;

  initial begin
    cin_tvalid    = 1'b0;
    cin_tdata     = '0;
    cin_tdest     = '0;
    cin_tlast     = 1'b0;
    word_count    = 0;
    accepted      = 0;
    running       = 1'b0;
    valid_percent = 100;
    waited        = 0;
    clear_holds();
  end

  task automatic load(input string name, input int count);
    word_count = count;
    $readmemh(case_file(name, "cin.memh"), words, 0, count - 1);
    clear_holds();
  endtask

  function automatic void clear_holds();
    for (int i = 0; i < MAX_HOLDS; i++) begin
      hold_index[i]  = -1;
      hold_cycles[i] = 0;
    end
  endfunction

  // The word at index waits this many cycles before it is offered
  function automatic void hold_before(input int slot, input int index, input int cycles);
    hold_index[slot]  = index;
    hold_cycles[slot] = cycles;
  endfunction

  function automatic logic [131:0] word_at(input int index);
    return words[index];
  endfunction

  function automatic void replace_word(input int index, input logic [131:0] word);
    words[index] = word;
  endfunction

  function automatic void insert_word(input int index, input logic [131:0] word);
    for (int i = word_count; i > index; i--) begin
      words[i] = words[i - 1];
    end
    words[index] = word;
    word_count++;
  endfunction

  // First index at or after start of a word for pipe
  function automatic int find_pipe_word(input int start, input int pipe);
    for (int i = start; i < word_count; i++) begin
      if (words[i][130] == pipe[0]) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit held(input int index);
    for (int i = 0; i < MAX_HOLDS; i++) begin
      if (hold_index[i] == index && waited < hold_cycles[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic begin_stream(input int percent);
    accepted      = 0;
    valid_percent = percent;
    waited        = 0;
    running       = 1'b1;
  endtask

  task automatic halt();
    running = 1'b0;
  endtask

  always @(posedge clk) begin
    if (cin_tvalid && cin_tready) begin
      accepted = accepted + 1;
      waited   = 0;
    end

    if (!running) begin
      cin_tvalid <= 1'b0;
    end else if (!cin_tvalid || cin_tready) begin
      if (accepted < word_count && held(accepted)) begin
        waited = waited + 1;
        cin_tvalid <= 1'b0;
      end else if (accepted < word_count && $urandom_range(99) < valid_percent) begin
        cin_tvalid <= 1'b1;
        cin_tlast  <= words[accepted][131];
        cin_tdest  <= words[accepted][130:128];
        cin_tdata  <= words[accepted][127:0];
      end else begin
        cin_tvalid <= 1'b0;
      end
    end
  end

endmodule
