// Encoder line store control: the window of the line above and the write-back
// of reconstructed pixels. Each column's previous line is a first-in
// first-out delay of W pixels in its own circular region of 42 entries, four
// pixels an entry. A group's entry read returns here two cycles after intake,
// and the upper three pixels of each column's last entry are kept so that the
// window of c and three b pixels can straddle two entries. Reconstructed
// pixels are gathered per column until four make an entry.
module enc_line_store (
  input  logic         clk,
  input  logic         rst,
  input  logic [2:0]   convert_slot,
  input  logic [1:0]   convert_shift,
  input  logic         convert_read,
  input  logic [127:0] ls_rdata,
  output logic [77:0]  window_b,
  output logic [25:0]  window_c,
  input  logic [2:0]   recon_slot,
  input  logic [77:0]  recon_pixels,
  input  logic [1:0]   recon_real,
  input  logic         recon_first,
  output logic         ls_wen,
  output logic [6:0]   ls_waddr,
  output logic [127:0] ls_wdata
);

  // Window of the line above
  logic [77:0]  kept [3];
  logic [77:0]  kept_current;
  logic [181:0] span;
  logic [103:0] window;

  assign kept_current = ({78{convert_slot[0]}} & kept[0])
                      | ({78{convert_slot[1]}} & kept[1])
                      | ({78{convert_slot[2]}} & kept[2]);

  assign span = {ls_rdata[103:0], kept_current};

  always_comb begin
    case (convert_shift)
      2'd0: window = span[103:0];
      2'd1: window = span[129:26];
      2'd2: window = span[155:52];
      default: window = span[181:78];
    endcase
  end

  assign window_c = window[25:0];
  assign window_b = window[103:26];

  for (genvar c = 0; c < 3; c++) begin : g_kept
    always_ff @(posedge clk) begin
      if (convert_slot[c] && convert_read) begin
        kept[c] <= ls_rdata[103:26];
      end
    end
  end

  logic unused_rdata;
  assign unused_rdata = ^ls_rdata[127:104];

  // Write gathering
  logic [77:0] held [3];
  logic [1:0]  held_count [3];
  logic [6:0]  write_addr [3];
  logic [77:0] held_current;
  logic [1:0]  count_current;
  logic [6:0]  addr_current;
  logic [6:0]  addr_base;
  logic [2:0]  total;
  logic        write;
  logic [25:0] gathered [6];

  always_comb begin
    held_current = held[0];
    count_current = held_count[0];
    addr_current = write_addr[0];
    addr_base = 7'd0;
    if (recon_slot[1]) begin
      held_current = held[1];
      count_current = held_count[1];
      addr_current = write_addr[1];
      addr_base = 7'd42;
    end
    if (recon_slot[2]) begin
      held_current = held[2];
      count_current = held_count[2];
      addr_current = write_addr[2];
      addr_base = 7'd84;
    end
    if (recon_first) begin
      count_current = 2'd0;
      addr_current = addr_base;
    end
  end

  assign total = {1'b0, count_current} + {1'b0, recon_real};
  assign write = total[2];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      gathered[i] = recon_pixels[25:0];
    end
    case (count_current)
      2'd0: begin
        gathered[0] = recon_pixels[25:0];
        gathered[1] = recon_pixels[51:26];
        gathered[2] = recon_pixels[77:52];
      end
      2'd1: begin
        gathered[0] = held_current[25:0];
        gathered[1] = recon_pixels[25:0];
        gathered[2] = recon_pixels[51:26];
        gathered[3] = recon_pixels[77:52];
      end
      2'd2: begin
        gathered[0] = held_current[25:0];
        gathered[1] = held_current[51:26];
        gathered[2] = recon_pixels[25:0];
        gathered[3] = recon_pixels[51:26];
        gathered[4] = recon_pixels[77:52];
      end
      default: begin
        gathered[0] = held_current[25:0];
        gathered[1] = held_current[51:26];
        gathered[2] = held_current[77:52];
        gathered[3] = recon_pixels[25:0];
        gathered[4] = recon_pixels[51:26];
        gathered[5] = recon_pixels[77:52];
      end
    endcase
  end

  for (genvar c = 0; c < 3; c++) begin : g_gather
    always_ff @(posedge clk) begin
      if (rst) begin
        held_count[c] <= 2'd0;
        write_addr[c] <= 7'(42 * c);
      end else if (recon_slot[c]) begin
        held_count[c] <= total[1:0];
        if (write) begin
          write_addr[c] <= addr_current == 7'(42 * c + 41) ? 7'(42 * c) : addr_current + 7'd1;
        end else begin
          write_addr[c] <= addr_current;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (recon_slot[c]) begin
        if (write) begin
          held[c] <= {gathered[5], gathered[5], gathered[4]};
        end else begin
          held[c] <= {gathered[2], gathered[1], gathered[0]};
        end
      end
    end
  end

  // Entry write
  always_ff @(posedge clk) begin
    if (rst) begin
      ls_wen <= 1'b0;
    end else begin
      ls_wen <= (|recon_slot) && write;
    end
  end

  always_ff @(posedge clk) begin
    if ((|recon_slot) && write) begin
      ls_waddr <= addr_current;
      ls_wdata <= {24'd0, gathered[3], gathered[2], gathered[1], gathered[0]};
    end
  end

endmodule
