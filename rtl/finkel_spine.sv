// Array spine with the region and lane tables, region stepping, hop registers and stream lanes.
module finkel_spine
  import finkel_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         reg_valid,
  input  logic         reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  reg_addr,       // bits 1:0 ignored
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         reg_ready,
  output logic [31:0]  reg_rdata,
  output logic         reg_decerr,

  input  logic [3:0]   s_axis_tvalid,
  output logic [3:0]   s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  output logic [3:0]   m_axis_tvalid,
  input  logic [3:0]   m_axis_tready,
  output logic [127:0] m_axis_tdata,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] tile_west_out,  // array edges unread
  input  logic [255:0] tile_east_out,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] tile_near_out,
  input  logic [255:0] tile_far_out,
  output logic [255:0] tile_west_in,
  output logic [255:0] tile_east_in,
  output logic [255:0] tile_near_in,
  output logic [255:0] tile_far_in,

  output logic [7:0]   tile_cfg_run,
  output logic [7:0]   tile_cfg_restart,
  output logic [31:0]  tile_cfg_ii,
  output logic [31:0]  tile_cfg_iso,

  output logic [7:0]   tile_origin_row,
  output logic [15:0]  tile_origin_col,
  output logic [7:0]   tile_running
);

  localparam int D = CONTEXT_DEPTH;
  localparam int SLOT_WIDTH = $clog2(D);
  localparam int SLOTS = 2 ** SLOT_WIDTH;
  localparam logic [SLOT_WIDTH-1:0] LAST_SLOT = SLOT_WIDTH'(D - 1);

  // REGION TABLE
  logic [REGIONS-1:0]   region_enable;
  logic [REGIONS-1:0]   region_run;
  logic [1:0]           region_col    [REGIONS];
  logic [REGIONS-1:0]   region_row;
  logic [1:0]           region_width  [REGIONS];   // width minus one
  logic [REGIONS-1:0]   region_height;             // height minus one
  logic [SLOT_WIDTH-1:0] region_ii    [REGIONS];
  logic [31:0]          region_steps  [REGIONS];

  // LANE TABLE
  logic [2:0]           lane_owner     [LANES];
  logic [LANES-1:0]     lane_in_enable;
  logic [LANES-1:0]     lane_out_enable;
  logic [LANES-1:0]     lane_out_row;
  logic [7:0]           lane_drop      [LANES];
  logic [D-1:0]         lane_pop_mask  [LANES];
  logic [D-1:0]         lane_push_mask [LANES];
  logic [15:0]          lane_push_count [LANES];
  logic [15:0]          lane_pop_count  [LANES];
  logic [31:0]          lane_word      [LANES];

  // REGION STEPPING
  logic [REGIONS-1:0]   region_enable_q;           // in step with tile_member
  logic [REGIONS-1:0]   next_first;                // next step is step 0
  logic [SLOT_WIDTH-1:0] fetch_ptr    [REGIONS];   // copy of the tiles' context pointer
  logic [SLOT_WIDTH-1:0] next_slot    [REGIONS];   // word that the next step executes
  logic [REGIONS-1:0]   lanes_ready;
  logic [REGIONS-1:0]   step_decide;
  logic [REGIONS-1:0]   step_cfg;
  logic [REGIONS-1:0]   step_now;
  logic [REGIONS-1:0]   restart_wait;
  logic [REGIONS-1:0]   restart_issue;
  logic [REGIONS-1:0]   restart_cfg;
  logic [REGIONS-1:0]   restart_now;

  logic [LANES-1:0]     lane_pop_slot;
  logic [LANES-1:0]     lane_push_slot;
  logic [LANES-1:0]     lane_can_step;

  // TILE STATE
  logic [TILES-1:0]     tile_member;
  logic [2:0]           tile_region   [TILES];
  logic [TILES-1:0]     tile_far_open;
  logic [TILES-1:0]     tile_step_now;
  logic [TILES-1:0]     tile_restart_now;

  // REGISTER PORT
  logic        access;
  logic        write;
  logic        region_space;
  logic        lane_space;
  logic [2:0]  region_sel;
  logic [1:0]  lane_sel;
  logic [1:0]  word_sel;
  logic        hit;
  logic [31:0] read_data;
  logic [31:0] region_read [REGIONS][4];
  logic [31:0] lane_read   [LANES][4];

  // Only one access is taken per reg_ready pulse, because the requester
  // holds reg_valid into the pulse cycle.
  assign access       = reg_valid && !reg_ready;
  assign region_space = reg_addr[15:7] == 9'h002;
  assign lane_space   = reg_addr[15:6] == 10'h008;
  assign region_sel   = reg_addr[6:4];
  assign lane_sel     = reg_addr[5:4];
  assign word_sel     = reg_addr[3:2];
  assign hit          = (region_space || lane_space) && word_sel != 2'd3;
  assign write        = access && reg_write && hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ready  <= 1'b0;
      reg_rdata  <= '0;
      reg_decerr <= 1'b0;
    end else begin
      reg_ready <= access;
      if (access) begin
        reg_rdata  <= read_data;
        reg_decerr <= !hit;
      end
    end
  end

  // READ VALUES
  for (genvar r = 0; r < REGIONS; r++) begin : g_region_read
    assign region_read[r][0] = {30'd0, region_run[r], region_enable[r]};
    assign region_read[r][1] = {12'd0, 4'(region_ii[r]), 3'd0, region_height[r],
                                2'd0, region_width[r], 3'd0, region_row[r],
                                2'd0, region_col[r]};
    assign region_read[r][2] = region_steps[r];
    assign region_read[r][3] = '0;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane_read
    assign lane_read[k][0] = {16'd0, lane_drop[k], 1'b0, lane_out_row[k],
                              lane_out_enable[k], lane_in_enable[k], 1'b0, lane_owner[k]};
    assign lane_read[k][1] = {16'(lane_push_mask[k]), 16'(lane_pop_mask[k])};
    assign lane_read[k][2] = {lane_pop_count[k], lane_push_count[k]};
    assign lane_read[k][3] = '0;
  end

  assign read_data = region_space ? region_read[region_sel][word_sel]
                   : lane_space   ? lane_read[lane_sel][word_sel]
                   : 32'd0;

  // REGION WRITES
  for (genvar r = 0; r < REGIONS; r++) begin : g_region_table
    logic selected;

    assign selected = write && region_space && region_sel == 3'(r);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        region_enable[r] <= 1'b0;
        region_run[r]    <= 1'b0;
        region_col[r]    <= '0;
        region_row[r]    <= 1'b0;
        region_width[r]  <= '0;
        region_height[r] <= 1'b0;
        region_ii[r]     <= '0;
        restart_wait[r]  <= 1'b0;
      end else begin
        restart_wait[r] <= selected && word_sel == 2'd0 && reg_wdata[2];
        if (selected && word_sel == 2'd0) begin
          region_enable[r] <= reg_wdata[0];
          region_run[r]    <= reg_wdata[1];
        end
        if (selected && word_sel == 2'd1) begin
          region_col[r]    <= reg_wdata[1:0];
          region_row[r]    <= reg_wdata[4];
          region_width[r]  <= reg_wdata[9:8];
          region_height[r] <= reg_wdata[12];
          region_ii[r]     <= (reg_wdata[19:16] > 4'(LAST_SLOT)) ? LAST_SLOT
                                                                : SLOT_WIDTH'(reg_wdata[19:16]);
        end
      end
    end
  end

  // LANE WRITES
  for (genvar k = 0; k < LANES; k++) begin : g_lane_table
    logic selected;

    assign selected = write && lane_space && lane_sel == 2'(k);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_owner[k]      <= '0;
        lane_in_enable[k]  <= 1'b0;
        lane_out_enable[k] <= 1'b0;
        lane_out_row[k]    <= 1'b0;
        lane_drop[k]       <= '0;
        lane_pop_mask[k]   <= '0;
        lane_push_mask[k]  <= '0;
      end else begin
        if (selected && word_sel == 2'd0) begin
          lane_owner[k]      <= reg_wdata[2:0];
          lane_in_enable[k]  <= reg_wdata[4];
          lane_out_enable[k] <= reg_wdata[5];
          lane_out_row[k]    <= reg_wdata[6];
          lane_drop[k]       <= reg_wdata[15:8];
        end
        if (selected && word_sel == 2'd1) begin
          lane_pop_mask[k]  <= reg_wdata[D-1:0];
          lane_push_mask[k] <= reg_wdata[16+D-1:16];
        end
      end
    end
  end

  // TILE MEMBERSHIP
  // Membership and the enables it was built from are registered together,
  // so a step is never taken on a table that the tiles have not seen yet.
  logic [TILES-1:0] region_tiles [REGIONS];

  for (genvar r = 0; r < REGIONS; r++) begin : g_region_tiles
    logic [3:0] span;
    logic [3:0] columns;
    logic [1:0] rows;

    assign span    = 4'b1111 >> (2'd3 - region_width[r]);
    assign columns = span << region_col[r];
    assign rows    = {region_row[r] || region_height[r], !region_row[r]};

    assign region_tiles[r] = {rows[1] ? columns : 4'd0, rows[0] ? columns : 4'd0};
  end

  for (genvar t = 0; t < TILES; t++) begin : g_member
    logic       covered;
    logic [2:0] owner;

    always_comb begin
      covered = 1'b0;
      owner   = '0;
      for (int r = REGIONS - 1; r >= 0; r--) begin
        if (region_enable[r] && region_tiles[r][t]) begin
          covered = 1'b1;
          owner   = 3'(r);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_member[t] <= 1'b0;
        tile_region[t] <= '0;
      end else begin
        tile_member[t] <= covered;
        tile_region[t] <= owner;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_enable_q <= '0;
    end else begin
      region_enable_q <= region_enable;
    end
  end

  // STEP DECISION
  // The decision is registered into cfg_run and sampled again by the tile,
  // so it is taken two cycles before the step it allows.
  for (genvar k = 0; k < LANES; k++) begin : g_lane_slot
    logic [SLOTS-1:0] pop_bits;
    logic [SLOTS-1:0] push_bits;
    logic [2:0]       owner;

    assign owner     = lane_owner[k];
    assign pop_bits  = SLOTS'(lane_pop_mask[k]);
    assign push_bits = SLOTS'(lane_push_mask[k]);

    assign lane_pop_slot[k]  = !next_first[owner] && pop_bits[next_slot[owner]];
    assign lane_push_slot[k] = !next_first[owner] && push_bits[next_slot[owner]];
  end

  for (genvar r = 0; r < REGIONS; r++) begin : g_region_step
    logic [LANES-1:0] owned;

    for (genvar k = 0; k < LANES; k++) begin : g_owned
      assign owned[k] = lane_owner[k] == 3'(r);
    end

    assign lanes_ready[r] = &(~owned | lane_can_step);
    // A write of run and restart together must not step once more on the old slot.
    // The current enable is required as well, so that no step is decided after the
    // enable falls and every decided step runs on the membership it was decided on.
    assign step_decide[r] = region_enable[r] && region_enable_q[r] && region_run[r]
                         && !restart_wait[r] && !restart_issue[r] && lanes_ready[r];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_first[r]   <= 1'b1;
        fetch_ptr[r]    <= '0;
        next_slot[r]    <= '0;
        region_steps[r] <= '0;
      end else begin
        // The copy wraps as the tile's pointer does, at the II of the step and at
        // the last word, so that it stays equal after an II change while stopped.
        if (restart_issue[r]) begin
          next_first[r] <= 1'b1;
          fetch_ptr[r]  <= '0;
          next_slot[r]  <= '0;
        end else if (step_decide[r]) begin
          next_first[r] <= 1'b0;
          fetch_ptr[r]  <= (fetch_ptr[r] == region_ii[r] || fetch_ptr[r] == LAST_SLOT) ? '0
                                                                                      : fetch_ptr[r] + 1'b1;
          next_slot[r]  <= fetch_ptr[r];
        end

        if (restart_now[r]) begin
          region_steps[r] <= '0;
        end else if (step_now[r]) begin
          region_steps[r] <= region_steps[r] + 32'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_cfg      <= '0;
      step_now      <= '0;
      restart_issue <= '0;
      restart_cfg   <= '0;
      restart_now   <= '0;
    end else begin
      step_cfg      <= step_decide;
      step_now      <= step_cfg;
      restart_issue <= restart_wait;
      restart_cfg   <= restart_issue;
      restart_now   <= restart_cfg;
    end
  end

  // STREAM LANES
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [2:0] owner;

    assign owner = lane_owner[k];

    finkel_lane_stream u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .s_tvalid     (s_axis_tvalid[k]),
      .s_tready     (s_axis_tready[k]),
      .s_tdata      (s_axis_tdata[32*k +: 32]),
      .m_tvalid     (m_axis_tvalid[k]),
      .m_tready     (m_axis_tready[k]),
      .m_tdata      (m_axis_tdata[32*k +: 32]),
      .in_enable    (lane_in_enable[k]),
      .out_enable   (lane_out_enable[k]),
      .out_row      (lane_out_row[k]),
      .drop_count   (lane_drop[k]),
      .pop_slot     (lane_pop_slot[k]),
      .push_slot    (lane_push_slot[k]),
      .can_step     (lane_can_step[k]),
      .step_taken   (step_decide[owner]),
      .restart_taken(restart_issue[owner]),
      .restart_now  (restart_now[owner]),
      .far_out_north(tile_far_out[32*k +: 32]),
      .far_out_south(tile_far_out[32*(k+4) +: 32]),
      .lane_word    (lane_word[k]),
      .push_count   (lane_push_count[k]),
      .pop_count    (lane_pop_count[k])
    );
  end

  // TILE CONFIGURATION
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int COL    = t % 4;
    localparam int ACROSS = (t + 4) % 8;

    logic       west_open;
    logic       east_open;
    logic       near_open;
    logic       far_open;
    logic       cfg_run_q;
    logic       cfg_restart_q;
    logic [SLOT_WIDTH-1:0] cfg_ii_q;
    logic [3:0] cfg_iso_q;

    if (COL > 0) begin : g_west
      assign west_open = tile_member[t] && tile_member[t-1] && tile_region[t] == tile_region[t-1];
    end else begin : g_west_edge
      assign west_open = 1'b0;
    end

    if (COL < 3) begin : g_east
      assign east_open = tile_member[t] && tile_member[t+1] && tile_region[t] == tile_region[t+1];
    end else begin : g_east_edge
      assign east_open = 1'b0;
    end

    assign near_open = tile_member[t] && tile_member[ACROSS]
                    && tile_region[t] == tile_region[ACROSS];
    assign far_open  = tile_member[t] && lane_owner[COL] == tile_region[t];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_run_q           <= 1'b0;
        cfg_restart_q       <= 1'b0;
        cfg_ii_q            <= '0;
        cfg_iso_q           <= 4'hF;
        tile_far_open[t]    <= 1'b0;
        tile_step_now[t]    <= 1'b0;
        tile_restart_now[t] <= 1'b0;
        tile_origin_row[t]  <= 1'b0;
        tile_origin_col[2*t +: 2] <= '0;
        tile_running[t]     <= 1'b0;
      end else begin
        cfg_run_q           <= tile_member[t] && step_decide[tile_region[t]];
        cfg_restart_q       <= tile_member[t] && restart_issue[tile_region[t]];
        cfg_ii_q            <= tile_member[t] ? region_ii[tile_region[t]] : '0;
        cfg_iso_q           <= ~{far_open, near_open, east_open, west_open};
        tile_far_open[t]    <= far_open;
        tile_step_now[t]    <= cfg_run_q;
        tile_restart_now[t] <= cfg_restart_q;
        tile_origin_row[t]  <= tile_member[t] && region_row[tile_region[t]];
        tile_origin_col[2*t +: 2] <= tile_member[t] ? region_col[tile_region[t]] : 2'd0;
        tile_running[t]     <= tile_member[t] && region_run[tile_region[t]];
      end
    end

    assign tile_cfg_run[t]           = cfg_run_q;
    assign tile_cfg_restart[t]       = cfg_restart_q;
    assign tile_cfg_ii[4*t +: 4]     = 4'(cfg_ii_q);
    assign tile_cfg_iso[4*t +: 4]    = cfg_iso_q;
    assign tile_far_in[32*t +: 32]   = tile_far_open[t] ? lane_word[COL] : 32'd0;
  end

  // HOP REGISTERS
  // Each hop belongs to the tile it feeds and steps, restarts and clears
  // with that tile.
  for (genvar t = 0; t < TILES; t++) begin : g_hop
    localparam int COL    = t % 4;
    localparam int ACROSS = (t + 4) % 8;

    logic        clear;
    logic [31:0] hop_near;

    assign clear = !rst_n || !tile_member[t] || tile_restart_now[t];

    always_ff @(posedge clk) begin
      if (clear) begin
        hop_near <= '0;
      end else if (tile_step_now[t]) begin
        hop_near <= tile_near_out[32*ACROSS +: 32];
      end
    end

    assign tile_near_in[32*t +: 32] = hop_near;

    if (COL > 0) begin : g_west
      logic [31:0] hop_west;

      always_ff @(posedge clk) begin
        if (clear) begin
          hop_west <= '0;
        end else if (tile_step_now[t]) begin
          hop_west <= tile_east_out[32*(t-1) +: 32];
        end
      end

      assign tile_west_in[32*t +: 32] = hop_west;
    end else begin : g_west_edge
      assign tile_west_in[32*t +: 32] = 32'd0;
    end

    if (COL < 3) begin : g_east
      logic [31:0] hop_east;

      always_ff @(posedge clk) begin
        if (clear) begin
          hop_east <= '0;
        end else if (tile_step_now[t]) begin
          hop_east <= tile_west_out[32*(t+1) +: 32];
        end
      end

      assign tile_east_in[32*t +: 32] = hop_east;
    end else begin : g_east_edge
      assign tile_east_in[32*t +: 32] = 32'd0;
    end
  end

endmodule
