// Coincidence processor core

module coinc_core (
  input  logic        rst_n_async,
  input  logic        word_clk_left, word_clk_right,
  input  logic        locked_left, locked_right,
  output logic        restart_left, restart_right,
  input  logic [3:0]  lane_bits [32],
  output logic [31:0] delay_loadn, delay_move, delay_direction,
  input  logic [31:0] delay_cflag,
  input  logic        engine_clk, locked_engine,
  input  logic        sys_clk, locked_sys,
  input  logic        out_clk,
  output logic [1:0]  ref_out_bits, cmd_out_bits,
  input  logic        rx_clk,
  input  logic [3:0]  rgmii_rxd_rise, rgmii_rxd_fall,
  input  logic        rgmii_rx_ctl_rise, rgmii_rx_ctl_fall,
  output logic [3:0]  rgmii_txd_rise, rgmii_txd_fall,
  output logic        rgmii_tx_ctl_rise, rgmii_tx_ctl_fall,
  output logic        mdc, mdio_out, mdio_oe, phy_reset_n,
  input  logic        mdio_in,
  output logic [12:0] sdram_addr,
  output logic [1:0]  sdram_ba,
  output logic        sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [31:0] sdram_dq_in,
  output logic [3:0]  led
);

  // Domain resets
  logic engine_root, left_root, right_root, sys_root, out_root, rx_root;
  logic board_reset_sys, sys_down_engine, engine_down_left, engine_down_right;
  logic [4:0] soft_reset;

  reset_control resets (
    .rst_n_async, .locked_left, .locked_right, .locked_engine, .locked_sys,
    .engine_clk, .left_clk(word_clk_left), .right_clk(word_clk_right),
    .sys_clk, .out_clk, .rx_clk,
    .soft_reset,
    .engine_reset(engine_root), .left_reset(left_root), .right_reset(right_root),
    .sys_reset(sys_root), .out_reset(out_root), .rx_reset(rx_root),
    .board_reset_sys, .sys_down_engine, .engine_down_left, .engine_down_right,
    .restart_left, .restart_right
  );

  // Fan out each domain reset through one register stage per group of loads.
  // The engine stages its own reset per unit inside engine_top, so that every
  // load of a domain leaves reset in the same cycle.
  logic engine_reset, engine_reset_left, engine_reset_right, engine_reset_pairs, engine_reset_net;
  logic left_reset, left_reset_side, left_reset_net;
  logic right_reset, right_reset_side, right_reset_net;
  logic sys_reset, sys_reset_net, out_reset, out_reset_net, rx_reset;
  logic sys_down_pairs, engine_down_side_left, engine_down_side_right;

  reset_fanout #(.OUTPUTS(5)) engine_fanout (
    .clk(engine_clk), .reset_in(engine_root),
    .reset_out({engine_reset_net, engine_reset_pairs, engine_reset_right, engine_reset_left,
                engine_reset})
  );
  reset_fanout #(.OUTPUTS(3)) left_fanout (
    .clk(word_clk_left), .reset_in(left_root), .reset_out({left_reset_net, left_reset_side, left_reset})
  );
  reset_fanout #(.OUTPUTS(3)) right_fanout (
    .clk(word_clk_right), .reset_in(right_root),
    .reset_out({right_reset_net, right_reset_side, right_reset})
  );
  reset_fanout #(.OUTPUTS(2)) sys_fanout (
    .clk(sys_clk), .reset_in(sys_root), .reset_out({sys_reset_net, sys_reset})
  );
  reset_fanout #(.OUTPUTS(2)) out_fanout (
    .clk(out_clk), .reset_in(out_root), .reset_out({out_reset_net, out_reset})
  );
  reset_fanout #(.OUTPUTS(1)) rx_fanout (.clk(rx_clk), .reset_in(rx_root), .reset_out(rx_reset));

  // Stage the far resets that close the writing sides of the FIFOs
  reset_fanout #(.OUTPUTS(1)) pair_fanout (
    .clk(engine_clk), .reset_in(sys_down_engine), .reset_out(sys_down_pairs)
  );
  reset_fanout #(.OUTPUTS(1)) engine_left_fanout (
    .clk(word_clk_left), .reset_in(engine_down_left), .reset_out(engine_down_side_left)
  );
  reset_fanout #(.OUTPUTS(1)) engine_right_fanout (
    .clk(word_clk_right), .reset_in(engine_down_right), .reset_out(engine_down_side_right)
  );

  // Time zero to the word clocks and the engine
  logic time_zero_out, time_zero_left, time_zero_right, time_zero_engine;

  cdc_pulse time_zero_to_left (
    .src_clk(out_clk), .src_reset(out_reset), .src_pulse(time_zero_out), .src_ready(),
    .dst_clk(word_clk_left), .dst_reset(left_reset), .dst_pulse(time_zero_left)
  );
  cdc_pulse time_zero_to_right (
    .src_clk(out_clk), .src_reset(out_reset), .src_pulse(time_zero_out), .src_ready(),
    .dst_clk(word_clk_right), .dst_reset(right_reset), .dst_pulse(time_zero_right)
  );
  cdc_pulse time_zero_to_engine (
    .src_clk(out_clk), .src_reset(out_reset), .src_pulse(time_zero_out), .src_ready(),
    .dst_clk(engine_clk), .dst_reset(engine_reset), .dst_pulse(time_zero_engine)
  );

  // Time beacon to the word clocks
  // A side that was reset may have lost word cycles while its clock was
  // stopped. So out_clk counts on from time zero through its own resets, and
  // every 1,024 cycles it sends a beacon from which a side reloads A after
  // its reset. The beacon number is held stable for the 1,024 cycles around
  // its pulse. The beacon can take one word cycle more or less to cross than
  // time zero did, which the side's mark check absorbs.
  logic        beacon_reset, beacon_valid, beacon_out, beacon_left, beacon_right;
  logic [9:0]  beacon_cycle;
  logic [18:0] beacon_number;

  tmr_reset_sync beacon_sync (.clk(out_clk), .reset_async(~rst_n_async | ~locked_sys), .reset(beacon_reset));

  tmr_reg #(.WIDTH(30)) beacon_reg (
    .clk(out_clk), .reset(beacon_reset), .enable(1'b1),
    .d({beacon_valid || time_zero_out,
        time_zero_out ? 10'd1 : beacon_cycle + 10'd1,
        time_zero_out ? 19'd0 : beacon_number + 19'(beacon_cycle == 10'd1023)}),
    .q({beacon_valid, beacon_cycle, beacon_number})
  );

  assign beacon_out = beacon_valid && !time_zero_out && beacon_cycle == '0;

  cdc_pulse beacon_to_left (
    .src_clk(out_clk), .src_reset(out_reset), .src_pulse(beacon_out), .src_ready(),
    .dst_clk(word_clk_left), .dst_reset(left_reset), .dst_pulse(beacon_left)
  );
  cdc_pulse beacon_to_right (
    .src_clk(out_clk), .src_reset(out_reset), .src_pulse(beacon_out), .src_ready(),
    .dst_clk(word_clk_right), .dst_reset(right_reset), .dst_pulse(beacon_right)
  );

  // Addressed sync executions to the link sides
  logic [15:0] sync_executed_out;
  logic [7:0]  sync_executed_left, sync_executed_right;

  cdc_pulse #(.WIDTH(8)) left_executed (
    .src_clk(out_clk), .src_reset(out_reset), .src_pulse(sync_executed_out[7:0]), .src_ready(),
    .dst_clk(word_clk_left), .dst_reset(left_reset), .dst_pulse(sync_executed_left)
  );
  cdc_pulse #(.WIDTH(8)) right_executed (
    .src_clk(out_clk), .src_reset(out_reset), .src_pulse(sync_executed_out[15:8]), .src_ready(),
    .dst_clk(word_clk_right), .dst_reset(right_reset), .dst_pulse(sync_executed_right)
  );

  // Engine levels to the other domains
  logic global_sync_engine, global_sync_out;
  logic auto_sync_engine, auto_sync_left, auto_sync_right;
  logic run_active_engine, run_active_sys;

  cdc_sync_bits #(.WIDTH(1)) global_sync_to_out (
    .clk(out_clk), .reset(out_reset), .d(global_sync_engine), .q(global_sync_out)
  );
  cdc_sync_bits #(.WIDTH(1)) auto_sync_to_left (
    .clk(word_clk_left), .reset(left_reset), .d(auto_sync_engine), .q(auto_sync_left)
  );
  cdc_sync_bits #(.WIDTH(1)) auto_sync_to_right (
    .clk(word_clk_right), .reset(right_reset), .d(auto_sync_engine), .q(auto_sync_right)
  );

  // Addressed sync requests from the link sides
  logic [7:0]  sync_request_left, sync_request_right;
  logic [15:0] addressed_sync_out;

  cdc_pulse #(.WIDTH(8)) left_request (
    .src_clk(word_clk_left), .src_reset(left_reset), .src_pulse(sync_request_left), .src_ready(),
    .dst_clk(out_clk), .dst_reset(out_reset), .dst_pulse(addressed_sync_out[7:0])
  );
  cdc_pulse #(.WIDTH(8)) right_request (
    .src_clk(word_clk_right), .src_reset(right_reset), .src_pulse(sync_request_right), .src_ready(),
    .dst_clk(out_clk), .dst_reset(out_reset), .dst_pulse(addressed_sync_out[15:8])
  );

  // Joined sectors to the engine
  logic [7:0]  joined_left, joined_right;
  logic [15:0] sector_joined_engine;

  cdc_sync_bits #(.WIDTH(8)) joined_left_to_engine (
    .clk(engine_clk), .reset(engine_reset), .d(joined_left), .q(sector_joined_engine[7:0])
  );
  cdc_sync_bits #(.WIDTH(8)) joined_right_to_engine (
    .clk(engine_clk), .reset(engine_reset), .d(joined_right), .q(sector_joined_engine[15:8])
  );

  // Register targets
  logic [3:0]  target_valid, target_write, target_done;
  logic [15:0] target_address [4];
  logic [31:0] target_wdata [4], target_rdata [4];
  logic [2:0]  target_status [4];

  // Crossing FIFO flush
  // Hold the flush 16 engine cycles past its end. Singles written on the word
  // side just before time zero need a few cycles to cross and would
  // otherwise reach the engine after its own time zero.
  logic       flush, link_flush;
  logic [4:0] flush_hold;

  tmr_reg #(.WIDTH(5)) flush_hold_reg (
    .clk(engine_clk), .reset(engine_reset), .enable(1'b1),
    .d(flush ? 5'd16 : flush_hold - 5'(flush_hold != '0)), .q(flush_hold)
  );

  assign link_flush = flush || flush_hold != '0;

  // Receive sides
  logic [15:0] single_valid, single_ready;
  logic [47:0] single_data [16];
  logic [1:0]  fifo_corrected_left, fifo_corrected_right;
  logic [1:0]  fifo_uncorrectable_left, fifo_uncorrectable_right;
  logic [47:0] single_data_left [8], single_data_right [8];
  logic [3:0]  lane_bits_left [16], lane_bits_right [16];

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      lane_bits_left[lane]  = lane_bits[lane];
      lane_bits_right[lane] = lane_bits[lane + 16];
    end
    for (int sector = 0; sector < 8; sector++) begin
      single_data[sector]     = single_data_left[sector];
      single_data[sector + 8] = single_data_right[sector];
    end
  end

  link_side #(.SIDE(0), .SYNC_PULSES(1'b1)) left_side (
    .word_clk(word_clk_left), .word_reset(left_reset_side), .engine_down(engine_down_side_left),
    .lane_bits(lane_bits_left),
    .delay_loadn(delay_loadn[15:0]), .delay_move(delay_move[15:0]),
    .delay_direction(delay_direction[15:0]), .delay_cflag(delay_cflag[15:0]),
    .time_zero(time_zero_left), .auto_sync_enable(auto_sync_left),
    .sync_request(sync_request_left), .sector_joined(joined_left),
    .engine_clk, .engine_reset(engine_reset_left), .flush(link_flush),
    .single_valid(single_valid[7:0]), .single_ready(single_ready[7:0]),
    .single_data(single_data_left),
    .ecc_corrected(fifo_corrected_left), .ecc_uncorrectable(fifo_uncorrectable_left),
    .reg_valid(target_valid[1]), .reg_write(target_write[1]),
    .reg_address(target_address[1]), .reg_wdata(target_wdata[1]),
    .reg_done(target_done[1]), .reg_rdata(target_rdata[1]), .reg_status(target_status[1]),
    .sync_executed(sync_executed_left), .beacon(beacon_left), .beacon_number
  );

  link_side #(.SIDE(1), .SYNC_PULSES(1'b1)) right_side (
    .word_clk(word_clk_right), .word_reset(right_reset_side), .engine_down(engine_down_side_right),
    .lane_bits(lane_bits_right),
    .delay_loadn(delay_loadn[31:16]), .delay_move(delay_move[31:16]),
    .delay_direction(delay_direction[31:16]), .delay_cflag(delay_cflag[31:16]),
    .time_zero(time_zero_right), .auto_sync_enable(auto_sync_right),
    .sync_request(sync_request_right), .sector_joined(joined_right),
    .engine_clk, .engine_reset(engine_reset_right), .flush(link_flush),
    .single_valid(single_valid[15:8]), .single_ready(single_ready[15:8]),
    .single_data(single_data_right),
    .ecc_corrected(fifo_corrected_right), .ecc_uncorrectable(fifo_uncorrectable_right),
    .reg_valid(target_valid[2]), .reg_write(target_write[2]),
    .reg_address(target_address[2]), .reg_wdata(target_wdata[2]),
    .reg_done(target_done[2]), .reg_rdata(target_rdata[2]), .reg_status(target_status[2]),
    .sync_executed(sync_executed_right), .beacon(beacon_right), .beacon_number
  );

  // Register the singles on their way to the stores, which can lie across
  // the die from their link side. The slice is cleared with the crossing
  // FIFOs, so no single from before a flush reaches a store after it. A
  // link delivers about one single a slice of nine cycles, so a slice that
  // passes one single every two cycles needs no skid register.
  logic [15:0] engine_single_valid, engine_single_ready;
  logic [47:0] engine_single_data [16];

  for (genvar sector = 0; sector < 16; sector++) begin : g_single_stage
    pipe_stage #(.WIDTH(48), .SKID(1'b0)) stage (
      .clk(engine_clk), .reset(sector < 8 ? engine_reset_left : engine_reset_right),
      .clear(link_flush),
      .in_valid(single_valid[sector]), .in_ready(single_ready[sector]),
      .in_data(single_data[sector]),
      .out_valid(engine_single_valid[sector]), .out_ready(engine_single_ready[sector]),
      .out_data(engine_single_data[sector])
    );
  end

  // Engine
  logic        pair_valid_engine, pair_ready_engine, pair_discard_valid;
  logic [63:0] pair_data_engine;
  logic [9:0]  pair_discard_count;

  engine_top engine (
    .clk(engine_clk), .reset(engine_root),
    .single_valid(engine_single_valid), .single_ready(engine_single_ready),
    .single_data(engine_single_data),
    .fifo_corrected({fifo_corrected_right, fifo_corrected_left}),
    .fifo_uncorrectable({fifo_uncorrectable_right, fifo_uncorrectable_left}),
    .sector_joined(sector_joined_engine),
    .sync_request(global_sync_engine), .time_zero(time_zero_engine),
    .auto_sync_enable(auto_sync_engine), .flush,
    .pair_valid(pair_valid_engine), .pair_data(pair_data_engine), .pair_ready(pair_ready_engine),
    .pair_discard_valid, .pair_discard_count,
    .reg_valid(target_valid[0]), .reg_write(target_write[0]),
    .reg_address(target_address[0]), .reg_wdata(target_wdata[0]),
    .reg_done(target_done[0]), .reg_rdata(target_rdata[0]), .reg_status(target_status[0])
  );

  // Pair FIFO to sys_clk
  // The write side closes on the sys reset source itself, so it takes no
  // word while sys_clk is stopped. The FIFO counts the words that a sys
  // reset discards, those of the register slice behind it included.
  logic        pair_valid_sys, pair_ready_sys, pair_fifo_valid, pair_fifo_ready;
  logic        pair_wr_active, pair_rd_active, pair_discarded;
  logic [63:0] pair_data_sys, pair_fifo_data;
  logic [9:0]  pair_discards;

  cdc_fifo #(.WIDTH(64), .ADDR_BITS(9), .COUNT_DISCARDS(1'b1)) pair_fifo (
    .wr_clk(engine_clk), .wr_reset(engine_reset_pairs || sys_down_pairs),
    .wr_valid(pair_valid_engine), .wr_ready(pair_ready_engine), .wr_data(pair_data_engine),
    .rd_clk(sys_clk), .rd_reset(sys_reset),
    .rd_valid(pair_fifo_valid), .rd_ready(pair_fifo_ready), .rd_data(pair_fifo_data),
    .wr_active(pair_wr_active), .rd_active(pair_rd_active),
    .rd_taken(pair_valid_sys && pair_ready_sys),
    .wr_discard_valid(pair_discarded), .wr_discard_count(pair_discards)
  );

  // Drop the count of a round that an engine reset joined
  // The engine reset clears the counters, and the round ends only after it.
  logic pair_engine_reset;

  tmr_reg #(.WIDTH(1)) pair_engine_reset_reg (
    .clk(engine_clk), .reset(1'b0), .enable(1'b1),
    .d(engine_reset_pairs || (pair_engine_reset && !pair_wr_active)), .q(pair_engine_reset)
  );

  assign pair_discard_valid = pair_discarded && !pair_engine_reset;
  assign pair_discard_count = pair_discards;

  // Register the pairs between the FIFO and the network block
  // Empty the slice with the FIFO in every reset round, so that the words
  // taken from it always belong to the FIFO's current round.
  pipe_stage #(.WIDTH(64)) pair_stage (
    .clk(sys_clk), .reset(sys_reset), .clear(!pair_rd_active),
    .in_valid(pair_fifo_valid), .in_ready(pair_fifo_ready), .in_data(pair_fifo_data),
    .out_valid(pair_valid_sys), .out_ready(pair_ready_sys), .out_data(pair_data_sys)
  );

  // Command output
  command_tx commands (
    .clk(out_clk), .reset(out_reset),
    .ref_bits(ref_out_bits), .cmd_bits(cmd_out_bits),
    .global_sync_request(global_sync_out), .time_zero(time_zero_out),
    .sync_executed(sync_executed_out),
    .addressed_sync_request(addressed_sync_out),
    .reg_valid(target_valid[3]), .reg_write(target_write[3]),
    .reg_address(target_address[3]), .reg_wdata(target_wdata[3]),
    .reg_done(target_done[3]), .reg_rdata(target_rdata[3]), .reg_status(target_status[3])
  );

  // Status to sys_clk
  logic [3:0] clock_status;

  assign run_active_engine = |sector_joined_engine;

  cdc_sync_bits #(.WIDTH(5)) status_to_sys (
    .clk(sys_clk), .reset(sys_reset),
    .d({run_active_engine, locked_sys, locked_right, locked_left, locked_engine}),
    .q({run_active_sys, clock_status})
  );

  // Ethernet, list mode and registers
  net_top network (
    .sys_clk, .sys_reset(sys_reset_net), .rx_clk, .rx_reset,
    .rgmii_rxd_rise, .rgmii_rxd_fall, .rgmii_rx_ctl_rise, .rgmii_rx_ctl_fall,
    .rgmii_txd_rise, .rgmii_txd_fall, .rgmii_tx_ctl_rise, .rgmii_tx_ctl_fall,
    .mdc, .mdio_out, .mdio_oe, .phy_reset_n, .mdio_in,
    .sdram_addr, .sdram_ba, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_cke,
    .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in,
    .led,
    .board_reset(board_reset_sys),
    .pair_valid(pair_valid_sys), .pair_ready(pair_ready_sys), .pair_data(pair_data_sys),
    .soft_reset, .clock_status, .run_active(run_active_sys),
    .engine_clk, .engine_reset(engine_reset_net),
    .left_clk(word_clk_left), .left_reset(left_reset_net),
    .right_clk(word_clk_right), .right_reset(right_reset_net),
    .out_clk, .out_reset(out_reset_net),
    .target_valid, .target_write, .target_address, .target_wdata,
    .target_done, .target_rdata, .target_status
  );

endmodule
