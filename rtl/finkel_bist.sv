// March C- self-test engine for one context SRAM bank.
module finkel_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,

  output logic        sram_ce,
  output logic        sram_we,
  output logic [7:0]  sram_addr,
  output logic [33:0] sram_wdata,
  input  logic [33:0] sram_rdata,

  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [7:0]  fail_addr
);

  // March elements in order
  localparam logic [2:0] W0_UP    = 3'd0;
  localparam logic [2:0] R0W1_UP  = 3'd1;
  localparam logic [2:0] R1W0_UP  = 3'd2;
  localparam logic [2:0] R0W1_DN  = 3'd3;
  localparam logic [2:0] R1W0_DN  = 3'd4;
  localparam logic [2:0] R0_UP    = 3'd5;

  logic       running;
  logic [2:0] element;
  logic       second;      // second operation of a two-operation element
  logic       down;
  logic       single;
  logic       read_value;  // value expected by a read
  logic       element_end;
  logic       last;

  logic       check_valid;
  logic       check_value;
  logic [7:0] check_addr;
  logic       check_last;
  logic       mismatch;

  // CURRENT OPERATION
  assign down       = element == R0W1_DN || element == R1W0_DN;
  assign single     = element == W0_UP || element == R0_UP;
  assign read_value = element == R1W0_UP || element == R1W0_DN;

  assign sram_ce    = running;
  assign sram_we    = element == W0_UP || second;
  assign sram_wdata = {34{element == R0W1_UP || element == R0W1_DN}};

  assign element_end = (single || second) && sram_addr == (down ? 8'd0 : 8'd255);
  assign last        = element == R0_UP && element_end;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      element   <= W0_UP;
      second    <= 1'b0;
      sram_addr <= '0;
    end else if (start) begin
      running   <= 1'b1;
      element   <= W0_UP;
      second    <= 1'b0;
      sram_addr <= '0;
    end else if (running) begin
      second <= !single && !second;
      if (last) begin
        running <= 1'b0;
      end else if (element_end) begin
        element   <= element + 3'd1;
        sram_addr <= (element == R1W0_UP || element == R0W1_DN) ? 8'd255 : 8'd0;
      end else if (single || second) begin
        sram_addr <= down ? sram_addr - 8'd1 : sram_addr + 8'd1;
      end
    end
  end

  // READ CHECK
  // Read data arrives one cycle after the operation and is compared then.
  assign mismatch = check_valid && sram_rdata != {34{check_value}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_value <= 1'b0;
      check_addr  <= '0;
      check_last  <= 1'b0;
    end else begin
      check_valid <= running && !sram_we;
      check_value <= read_value;
      check_addr  <= sram_addr;
      check_last  <= running && last;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      fail      <= 1'b0;
      fail_addr <= '0;
    end else if (start) begin
      busy      <= 1'b1;
      done      <= 1'b0;
      fail      <= 1'b0;
      fail_addr <= '0;
    end else if (busy) begin
      if (mismatch && !fail) begin
        fail      <= 1'b1;
        fail_addr <= check_addr;
      end
      if (check_last) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
