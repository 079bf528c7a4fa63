// Load channel that copies one tile's context words out of its SRAM bank.
module finkel_load_channel
  import finkel_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [7:0]  base,
  input  logic        origin_row,
  input  logic [1:0]  origin_col,

  output logic        sram_ce,
  output logic [7:0]  sram_addr,
  input  logic [33:0] sram_rdata,

  output logic        load_valid,
  output logic [5:0]  load_addr,
  output logic [31:0] load_data,

  output logic        busy,
  output logic        done,
  output logic        error,
  output logic [7:0]  fail_addr,
  output logic [15:0] cycles
);

  localparam logic [3:0] LAST_WORD = 4'(CONTEXT_DEPTH - 1);

  logic       origin_row_q;
  logic [1:0] origin_col_q;

  logic [1:0] issue_pe;
  logic [3:0] issue_word;
  logic       issue_last;

  logic       read_valid;  // SRAM data of a load word arrives this cycle
  logic [1:0] read_pe;
  logic [3:0] read_word;
  logic [7:0] read_addr;
  logic       read_last;

  logic       load_last;
  logic       write_last;  // the tile writes the last word this cycle
  logic       stop;        // a parity error was seen in the previous cycle

  logic [31:0] word;
  logic        parity_error;
  logic        is_ldc;
  logic [31:0] relocated;

  // CHECK AND RELOCATE
  // This sits directly behind the SRAM clock-to-output, so it is kept to a
  // parity tree and a two-bit add.
  assign word = sram_rdata[31:0];
  assign parity_error = (^{sram_rdata[32], word[15:0]}) | (^{sram_rdata[33], word[31:16]});
  assign is_ldc = word[31:28] == OP_LDC;

  always_comb begin
    relocated = word;
    if (is_ldc) begin
      relocated[24]    = word[24] ^ origin_row_q;
      relocated[22:21] = word[22:21] + origin_col_q;
    end
  end

  // ISSUE
  assign issue_last = issue_pe == 2'd3 && issue_word == LAST_WORD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce      <= 1'b0;
      sram_addr    <= '0;
      issue_pe     <= '0;
      issue_word   <= '0;
      origin_row_q <= 1'b0;
      origin_col_q <= '0;
    end else if (start) begin
      sram_ce      <= 1'b1;
      sram_addr    <= base;
      issue_pe     <= '0;
      issue_word   <= '0;
      origin_row_q <= origin_row;
      origin_col_q <= origin_col;
    end else if (sram_ce) begin
      if (issue_last || stop)
        sram_ce <= 1'b0;
      sram_addr <= sram_addr + 8'd1;
      if (issue_word == LAST_WORD) begin
        issue_word <= '0;
        issue_pe   <= issue_pe + 2'd1;
      end else begin
        issue_word <= issue_word + 4'd1;
      end
    end
  end

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_pe    <= '0;
      read_word  <= '0;
      read_addr  <= '0;
      read_last  <= 1'b0;
    end else begin
      read_valid <= sram_ce && !stop;
      read_pe    <= issue_pe;
      read_word  <= issue_word;
      read_addr  <= sram_addr;
      read_last  <= issue_last;
    end
  end

  // TILE WORD
  // A parity error only blocks its own word here. The stop is acted on one
  // cycle later to keep the fan-out off the SRAM path, and the word read
  // behind the failing one is dropped then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop       <= 1'b0;
      load_valid <= 1'b0;
      load_addr  <= '0;
      load_data  <= '0;
      load_last  <= 1'b0;
      write_last <= 1'b0;
    end else begin
      stop       <= read_valid && parity_error && !stop;
      load_valid <= read_valid && !parity_error && !stop;
      load_last  <= read_valid && read_last;
      write_last <= load_valid && load_last;
      if (read_valid) begin
        load_addr <= {read_pe, read_word};
        load_data <= relocated;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      error     <= 1'b0;
      fail_addr <= '0;
      cycles    <= '0;
    end else if (start) begin
      busy   <= 1'b1;
      done   <= 1'b0;
      error  <= 1'b0;
      cycles <= 16'd1;
    end else if (busy) begin
      cycles <= cycles + 16'd1;
      if (stop) begin
        busy      <= 1'b0;
        done      <= 1'b1;
        error     <= 1'b1;
        fail_addr <= read_addr - 8'd1;
      end else if (write_last) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
