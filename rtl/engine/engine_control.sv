// Engine control and registers

module engine_control
    import engine_pkg::*;
(
    input  logic        clk,
    input  logic        reset,

    input  logic        reg_valid,
    input  logic        reg_write,
    input  logic [15:0] reg_address,
    input  logic [31:0] reg_wdata,
    output logic        reg_done,
    output logic [31:0] reg_rdata,
    output logic [2:0]  reg_status,

    input  logic [15:0] clear_done,
    input  logic        time_zero,
    input  logic [15:0] sector_joined,
    output logic        sync_request,
    output logic        flush,
    output logic        auto_sync_enable,

    output logic [47:0] slice_now,
    output logic [3:0]  slice_cycle,
    output logic [47:0] slice_search,
    output logic        slice_start,
    output logic        search_next,
    output logic        search_turn,
    output logic        running,
    output logic        clearing,
    output logic        hold,
    output config_t     config_value,

    output logic [15:0] host_valid,
    output logic        host_write,
    output logic [8:0]  host_crystal,
    output logic [28:0] host_wdata,
    input  logic [15:0] host_done,
    input  logic [28:0] host_rdata [16],

    output logic [15:0] rate_valid,
    output logic [8:0]  rate_crystal,
    input  logic [15:0] rate_answer_valid,
    input  logic [15:0] rate_answer_ok,
    input  logic [28:0] rate_answer_count [16],

    input  logic [15:0] count_accepted,
    input  logic [15:0] count_energy_reject,
    input  logic [15:0] count_late,
    input  logic [15:0] count_overflow,
    input  logic [51:0] ecc_corrected,
    input  logic [51:0] ecc_uncorrectable,
    input  logic [23:0] lane_seed_drop,
    input  logic [15:0] buffer_seed_drop,
    input  logic        prompt_pair,
    input  logic        delayed_pair,
    input  logic [1:0]  cluster_rejected,
    input  logic [5:0]  pair_drops,

    output logic [31:0] status_value [6]
);

    typedef enum logic [1:0] {
        IDLE     = 2'd0,
        CLEARING = 2'd1,
        SYNCING  = 2'd2,
        RUNNING  = 2'd3
    } run_state_t;

    localparam logic [2:0] STATUS_OK = 3'd0;
    localparam logic [2:0] STATUS_BUSY = 3'd1;
    localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd3;
    localparam logic [2:0] STATUS_BAD_VALUE = 3'd4;
    localparam logic [2:0] STATUS_UNKNOWN = 3'd7;

    // Time base
    logic [47:0] slice_next;
    logic [3:0]  cycle_next;
    logic        slice_end, time_restart;

    assign slice_end    = slice_cycle == 4'd8;
    assign cycle_next   = slice_end ? 4'd0 : slice_cycle + 4'd1;
    assign slice_next   = slice_now + 48'(slice_end);
    assign time_restart = reset || time_zero;

    // Search reads take cycles 1, 3, 5, 7 and 8 of the slice. The two lanes
    // of a store of 8 to 15 take turns over them, so each gets five reads in
    // two slices.
    assign search_next = slice_cycle == 4'd0 || slice_cycle == 4'd2 || slice_cycle == 4'd4
                      || slice_cycle == 4'd6 || slice_cycle == 4'd7;

    // Restart through the reset of the flip-flops, so the time-zero pulse
    // needs no multiplexer in front of them
    tmr_reg #(.WIDTH(48 + 4 + 1)) time_reg (
        .clk, .reset(time_restart), .enable(1'b1),
        .d({slice_next, cycle_next, search_turn ^ search_next}),
        .q({slice_now, slice_cycle, search_turn})
    );

    // The searchable slice follows R at a fixed distance. It is recomputed
    // from the voted R every cycle, so it needs no copies of its own.
    always_ff @(posedge clk) begin
        if (time_restart) slice_search <= -48'(2 + CLOSE_SLICES);
        else              slice_search <= slice_next - 48'(2 + CLOSE_SLICES);
    end

    assign slice_start = slice_cycle == 4'd0;

    // Register request
    typedef enum logic [2:0] {
        REQUEST_IDLE   = 3'd0,
        REQUEST_DECODE = 3'd1,
        REQUEST_HOST   = 3'd2,
        REQUEST_BANK   = 3'd3,
        REQUEST_RATE   = 3'd4
    } request_state_t;

    request_state_t request_state, request_state_next;
    logic           request_write;
    logic [15:0]    request_address;
    logic [31:0]    request_wdata;
    logic           capture;

    assign capture = reg_valid && request_state == REQUEST_IDLE;

    // The request lives for a few cycles only, so it is held in plain registers
    // A counter read waits up to a round of the bank with its address, so
    // the address keeps a parity bit. An access whose address fails it is
    // answered BUSY, because it could name another register.
    logic address_parity, address_intact;

    always_ff @(posedge clk) begin
        if (reset) begin
            request_write   <= 1'b0;
            request_address <= '0;
            request_wdata   <= '0;
            address_parity  <= 1'b0;
        end else if (capture) begin
            request_write   <= reg_write;
            request_address <= reg_address;
            request_wdata   <= reg_wdata;
            address_parity  <= ^reg_address;
        end
    end

    assign address_intact = address_parity == ^request_address;

    // Run state and configuration
    run_state_t  run_state, run_state_next;
    config_t     config_next;
    logic        auto_sync_next;
    logic [12:0] correction_address, correction_address_next;

    logic [1:0] run_state_bits;

    tmr_reg #(.WIDTH(2)) run_reg (
        .clk, .reset, .enable(1'b1), .d(run_state_next), .q(run_state_bits)
    );

    assign run_state = run_state_t'(run_state_bits);

    tmr_reg #(.WIDTH($bits(config_t)), .RESET_VALUE(CONFIG_DEFAULT)) config_reg (
        .clk, .reset, .enable(1'b1), .d(config_next), .q(config_value)
    );

    tmr_reg #(.WIDTH(1 + 13), .RESET_VALUE(14'h2000)) misc_reg (
        .clk, .reset, .enable(1'b1),
        .d({auto_sync_next, correction_address_next}), .q({auto_sync_enable, correction_address})
    );

    tmr_reg #(.WIDTH(1), .RESET_VALUE(1'b1)) hold_reg (
        .clk, .reset, .enable(1'b1), .d(run_state_next != RUNNING), .q(hold)
    );

    // Register the sync request, because out_clk samples it through a
    // synchronizer and the decode of the state bits can pulse when both change
    tmr_reg #(.WIDTH(1)) sync_request_reg (
        .clk, .reset, .enable(1'b1), .d(run_state_next == SYNCING), .q(sync_request)
    );

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        if (!reset && sync_request != (run_state == SYNCING)) $error("sync request differs from the run state");
    end
`endif

    assign running      = run_state == RUNNING;
    assign clearing     = run_state == CLEARING;
    assign flush        = run_state != RUNNING;

    // Engine counters
    localparam int PAIRS_PROMPT = 0;
    localparam int PAIRS_DELAYED = 1;
    localparam int PAIR_FIFO_DROPS = 2;
    localparam int SEED_DROPS = 3;
    localparam int CLUSTERS_REJECTED = 4;
    localparam int ECC_CORRECTED = 5;
    localparam int ECC_UNCORRECTABLE = 6;
    localparam int TOTALS = 7;
    localparam int SECTOR_COUNTERS = 64;
    localparam int LATE_FIRST = 16;
    localparam int OVERFLOW_FIRST = 32;

    function automatic logic [5:0] ones(input logic [55:0] bits);
        logic [5:0] sum;
        sum = '0;
        for (int i = 0; i < 56; i++) sum += 6'(bits[i]);
        return sum;
    endfunction

    logic        bank_request;
    logic        bank_done;
    logic [31:0] bank_value;
    logic        bank_corrected, bank_uncorrectable;
    logic        bank_update;
    logic [6:0]  bank_index, bank_update_index;
    logic [31:0] bank_update_value;
    logic [5:0]  event_sum [TOTALS];
    logic        counters_clear;

    // Register the events where they arrive and their sums in a second stage,
    // because they come from every unit of the engine and the sums are deep.
    // Both stages are triplicated, so an upset cannot add or lose an event.
    // Counting two cycles late changes no total that the host can see.
    logic [63:0] pulse_held;
    logic [51:0] corrected_held, uncorrectable_held;
    logic [23:0] lane_drop_held;
    logic [15:0] buffer_drop_held;
    logic [5:0]  misc_held;
    logic [5:0]  drops_held;
    logic [5:0]  event_next [TOTALS];

    tmr_reg #(.WIDTH(64 + 52 + 52 + 24 + 16 + 6 + 6)) event_reg (
        .clk, .reset, .enable(1'b1),
        .d({count_energy_reject, count_overflow, count_late, count_accepted,
            ecc_corrected, ecc_uncorrectable, lane_seed_drop, buffer_seed_drop,
            prompt_pair, delayed_pair, pair_drops, cluster_rejected, bank_corrected, bank_uncorrectable}),
        .q({pulse_held, corrected_held, uncorrectable_held, lane_drop_held, buffer_drop_held,
            misc_held[5:4], drops_held, misc_held[3:0]})
    );

    always_comb begin
        event_next[PAIRS_PROMPT]      = 6'(misc_held[5]);
        event_next[PAIRS_DELAYED]     = 6'(misc_held[4]);
        event_next[PAIR_FIFO_DROPS]   = drops_held;
        event_next[SEED_DROPS]        = ones({16'd0, lane_drop_held, buffer_drop_held}) + ones({48'd0, buffer_drop_held[7:0]});
        event_next[CLUSTERS_REJECTED] = 6'(misc_held[3]) + 6'(misc_held[2]);
        event_next[ECC_CORRECTED]     = ones({3'd0, misc_held[1], corrected_held});
        event_next[ECC_UNCORRECTABLE] = ones({3'd0, misc_held[0], uncorrectable_held});
    end

    tmr_reg #(.WIDTH(6 * TOTALS)) sum_reg (
        .clk, .reset, .enable(1'b1),
        .d({event_next[6], event_next[5], event_next[4], event_next[3], event_next[2], event_next[1],
            event_next[0]}),
        .q({event_sum[6], event_sum[5], event_sum[4], event_sum[3], event_sum[2], event_sum[1], event_sum[0]})
    );

    // Sector counters first, then the totals. The accepted, late and overflow
    // counters of the sectors are visited twice in a round of the bank.
    // A total must not see 2 ** bits events in one round of 128 cycles. The
    // pair FIFO drops take 10 bits because a sys reset empties up to 515
    // words, which count as dropped on top of one drop a cycle.
    assign bank_index = 7'(request_address - 16'h0060);

    counter_bank #(
        .PULSES(SECTOR_COUNTERS), .TWICE(48), .FAST_BITS(4), .SLOW_BITS(6),
        .TOTALS(TOTALS), .INCREMENT_BITS(6), .TOTAL_BITS('{8, 8, 10, 13, 9, 13, 13})
    ) sector_counters (
        .clk, .reset, .clear(counters_clear),
        .event_pulse(pulse_held),
        .increment(event_sum),
        .read_request(bank_request), .read_index(bank_index),
        .read_done(bank_done), .read_value(bank_value),
        .update_valid(bank_update), .update_index(bank_update_index), .update_value(bank_update_value),
        .ecc_corrected(bank_corrected), .ecc_uncorrectable(bank_uncorrectable)
    );

    // Copy the totals of the status words as they are written back, and sum
    // the late and overflow counters of all sectors on the way. Every copy is
    // renewed on each pass of the bank, so an upset lasts one pass.
    logic [31:0] group_sum, group_total;

    assign group_total = group_sum + bank_update_value;

    // Start each sum from zero through the reset of its flip-flops. The last
    // counter before each group is written in the cycle before the group.
    always_ff @(posedge clk) begin
        if (bank_update && (bank_update_index == 7'(LATE_FIRST - 1) || bank_update_index == 7'(OVERFLOW_FIRST - 1)))
            group_sum <= '0;
        else if (bank_update)
            group_sum <= group_total;
    end

    logic [31:0] status_drops, status_late, status_overflow, status_seed, status_clusters;

    always_ff @(posedge clk) begin
        if (reset) begin
            status_drops    <= '0;
            status_late     <= '0;
            status_overflow <= '0;
            status_seed     <= '0;
            status_clusters <= '0;
        end else if (bank_update) begin
            case (bank_update_index)
                7'(SECTOR_COUNTERS + PAIR_FIFO_DROPS):   status_drops    <= bank_update_value;
                7'(SECTOR_COUNTERS + SEED_DROPS):        status_seed     <= bank_update_value;
                7'(SECTOR_COUNTERS + CLUSTERS_REJECTED): status_clusters <= bank_update_value;
                7'(LATE_FIRST + 15):                     status_late     <= group_total;
                7'(OVERFLOW_FIRST + 15):                 status_overflow <= group_total;
                default: ;
            endcase
        end
    end

    assign status_value[0] = status_drops;
    assign status_value[1] = status_late;
    assign status_value[2] = status_overflow;
    assign status_value[3] = status_seed;
    assign status_value[4] = {16'd0, sector_joined};
    assign status_value[5] = status_clusters;

    // Decode the request
    logic [2:0]  status;
    logic [31:0] read_data;
    logic        answer, start, stop, to_host, to_bank, to_rate;
    logic        idle;

    assign idle = run_state == IDLE;

    // Range checks as plain logic, because a compare with a constant would
    // otherwise become a carry chain
    logic above_one, above_two, above_window, offset_bad, above_address, config_address;

    assign above_one      = request_wdata[31:1] != '0;
    assign above_two      = request_wdata[31:2] != '0 || request_wdata[1:0] == 2'd3;
    assign above_window   = request_wdata[31:7] != '0 || (request_wdata[6] && request_wdata[5:0] != '0);
    assign offset_bad     = request_wdata[31:7] != '0 || request_wdata[6:2] == '0
                         || (request_wdata[6:3] == 4'hF && request_wdata[2:0] != '0);
    assign above_address  = request_wdata[31:13] != '0;
    assign config_address = request_address[15:3] == 13'h0004 && request_address[2:0] != 3'd7;

    always_comb begin
        status       = STATUS_OK;
        read_data    = request_write ? request_wdata : 32'd0;
        start        = 1'b0;
        stop         = 1'b0;
        to_host      = 1'b0;
        to_bank      = 1'b0;
        to_rate      = 1'b0;
        config_next  = config_value;
        auto_sync_next          = auto_sync_enable;
        correction_address_next = correction_address;

        if (config_address && request_write && !idle) begin
            status = STATUS_BAD_VALUE;
        end

        case (request_address)
            16'h0010: begin
                if (!request_write)            status = STATUS_BAD_ADDRESS;
                else if (request_wdata == 32'd1) start = 1'b1;
                else if (request_wdata == 32'd2) stop = 1'b1;
                else                             status = STATUS_BAD_VALUE;
            end
            16'h0011: begin
                if (request_write) status = STATUS_BAD_ADDRESS;
                read_data = 32'(run_state);
            end
            16'h0013: begin
                if (request_write && above_one) status = STATUS_BAD_VALUE;
                else if (request_write) auto_sync_next = request_wdata[0];
                else read_data = 32'(auto_sync_enable);
            end
            16'h0014: begin
                if (request_write) status = STATUS_BAD_ADDRESS;
                read_data = 32'(sector_joined);
            end
            16'h0015: begin
                if (request_write) status = STATUS_BAD_ADDRESS;
                read_data = slice_now[31:0];
            end
            16'h0020: begin
                if (request_write && above_window) status = STATUS_BAD_VALUE;
                if (status == STATUS_OK && request_write) config_next.prompt_window = request_wdata[6:0];
                if (!request_write) read_data = 32'(config_value.prompt_window);
            end
            16'h0021: begin
                if (request_write && offset_bad) status = STATUS_BAD_VALUE;
                if (status == STATUS_OK && request_write) config_next.delayed_offset = request_wdata[7:0];
                if (!request_write) read_data = 32'(config_value.delayed_offset);
            end
            16'h0022: begin
                if (request_write && above_one) status = STATUS_BAD_VALUE;
                if (status == STATUS_OK && request_write) config_next.delayed_enable = request_wdata[0];
                if (!request_write) read_data = 32'(config_value.delayed_enable);
            end
            16'h0023: begin
                if (request_write && (request_wdata[31:15] != '0 || request_wdata[7]
                                      || request_wdata[6:0] > request_wdata[14:8]))
                    status = STATUS_BAD_VALUE;
                if (status == STATUS_OK && request_write) begin
                    config_next.energy_low  = request_wdata[6:0];
                    config_next.energy_high = request_wdata[14:8];
                end
                if (!request_write) read_data = {17'd0, config_value.energy_high, 1'b0, config_value.energy_low};
            end
            16'h0024: begin
                if (status == STATUS_OK && request_write) config_next.module_mask[31:0] = request_wdata;
                if (!request_write) read_data = config_value.module_mask[31:0];
            end
            16'h0025: begin
                if (status == STATUS_OK && request_write) config_next.module_mask[63:32] = request_wdata;
                if (!request_write) read_data = config_value.module_mask[63:32];
            end
            16'h0026: begin
                if (request_write && above_two) status = STATUS_BAD_VALUE;
                if (status == STATUS_OK && request_write) config_next.policy = request_wdata[1:0];
                if (!request_write) read_data = 32'(config_value.policy);
            end
            16'h0030: begin
                if (request_write && above_address) status = STATUS_BAD_VALUE;
                else if (request_write) correction_address_next = request_wdata[12:0];
                else read_data = 32'(correction_address);
            end
            16'h0031: begin
                if (request_write && request_wdata[31:29] != '0) status = STATUS_BAD_VALUE;
                else to_host = 1'b1;
            end
            default: begin
                if (request_address >= 16'h0060 && request_address <= 16'h00A6) to_bank = 1'b1;
                else if (request_address[15:13] == 3'b001 && request_write) status = STATUS_BAD_ADDRESS;
                else if (request_address[15:13] == 3'b001) to_rate = !clearing;
                else status = STATUS_BAD_ADDRESS;
            end
        endcase

        if (request_address >= 16'h0060 && request_address <= 16'h00A6 && request_write) begin
            status  = STATUS_BAD_ADDRESS;
            to_bank = 1'b0;
        end

        if (!address_intact) status = STATUS_BUSY;

        // Act only on a decoded request that was accepted
        if (request_state != REQUEST_DECODE || status != STATUS_OK) begin
            start   = 1'b0;
            stop    = 1'b0;
            to_host = 1'b0;
            to_bank = 1'b0;
            to_rate = 1'b0;
            config_next             = config_value;
            auto_sync_next          = auto_sync_enable;
            correction_address_next = correction_address;
        end

        answer = request_state == REQUEST_DECODE && !to_host && !to_bank && !to_rate;
    end

    // Clear through the whole clearing state, because a single popped in the start
    // cycle is still counted in the cycle after it.
    assign counters_clear = start || clearing;

    // Run sequencer. Every store holds clear_done until clearing ends, so the
    // stores that finished need not be remembered here.
    always_comb begin
        run_state_next = run_state;
        if (start) begin
            run_state_next = CLEARING;
        end else if (stop) begin
            run_state_next = IDLE;
        end else begin
            case (run_state)
                CLEARING: if (clear_done == '1) run_state_next = SYNCING;
                SYNCING: if (time_zero) run_state_next = RUNNING;
                default: ;
            endcase
        end
    end

    // Give up on a store that does not answer, so the register port never hangs
    // A table or counter takes the access within a few cycles, so the guard
    // fires only after an upset of a done flag, when the access was made.
    // Its answer is therefore UNKNOWN, never BUSY.
    logic [5:0] host_timer;
    logic       host_expired;

    assign host_expired = host_timer == 6'd63;

    tmr_reg #(.WIDTH(6)) host_timer_reg (
        .clk, .reset(reset || (request_state != REQUEST_HOST && request_state != REQUEST_RATE)), .enable(1'b1),
        .d(host_timer + 6'd1), .q(host_timer)
    );

    // Rate counter read. Only the counter asked answers with a word, and only
    // for the crystal held here, so the answers are ORed.
    logic        rate_go, rate_done, rate_ok;
    logic [28:0] rate_answer;

    tmr_reg #(.WIDTH(1)) rate_reg (
        .clk, .reset, .enable(1'b1), .d(to_rate), .q(rate_go)
    );

    assign rate_valid   = rate_go ? 16'(1) << request_address[12:9] : 16'd0;
    assign rate_crystal = request_address[8:0];
    assign rate_done    = rate_answer_valid != '0;

    always_comb begin
        rate_answer = '0;
        for (int i = 0; i < 16; i++) rate_answer |= rate_answer_count[i];
    end

    assign rate_ok = rate_answer_ok[request_address[12:9]] && address_intact;

    // Request sequencer
    always_comb begin
        request_state_next = request_state;
        case (request_state)
            REQUEST_IDLE:   if (reg_valid) request_state_next = REQUEST_DECODE;
            REQUEST_DECODE: request_state_next = to_host ? REQUEST_HOST
                                               : (to_bank ? REQUEST_BANK
                                               : (to_rate ? REQUEST_RATE : REQUEST_IDLE));
            REQUEST_HOST:   if (host_done[correction_address[12:9]] || host_expired)
                                request_state_next = REQUEST_IDLE;
            REQUEST_BANK:   if (bank_done || !address_intact) request_state_next = REQUEST_IDLE;
            REQUEST_RATE:   if (rate_done || host_expired) request_state_next = REQUEST_IDLE;
            default:        request_state_next = REQUEST_IDLE;
        endcase
    end

    logic [2:0] request_state_bits;

    tmr_reg #(.WIDTH(3)) request_state_reg (
        .clk, .reset, .enable(1'b1), .d(request_state_next), .q(request_state_bits)
    );

    assign request_state = request_state_t'(request_state_bits);

    // Correction table access. The request and the address stay put until
    // the store answers, so they go to the stores without another register.
    // The plain request fields can be upset while the store waits for its
    // port, so their parity is taken in the decode cycle and checked in every
    // cycle after it. A write that fails the check becomes a read and the
    // access is answered BUSY. A write in a reset cycle also becomes a read,
    // so the table is never written without the answer that follows.
    logic host_go, request_parity, request_intact;

    always_ff @(posedge clk) begin
        if (request_state == REQUEST_DECODE) request_parity <= ^{request_write, request_wdata[28:0]};
    end

    assign request_intact = request_parity == ^{request_write, request_wdata[28:0]};

    // Judge a write by the check of the cycle in which it was made, the cycle
    // before its done flag, because an upset in the done cycle would
    // otherwise answer a made write BUSY
    logic request_checked;

    tmr_reg #(.WIDTH(1)) checked_reg (
        .clk, .reset(1'b0), .enable(1'b1), .d(request_intact), .q(request_checked)
    );

    assign host_write   = request_write && request_intact && !reset;
    assign host_crystal = correction_address[8:0];
    assign host_wdata   = request_wdata[28:0];
    assign host_valid   = host_go ? 16'(1) << correction_address[12:9] : 16'd0;

    always_ff @(posedge clk) begin
        bank_request <= !reset && to_bank;
    end

    tmr_reg #(.WIDTH(1)) host_reg (
        .clk, .reset, .enable(1'b1), .d(to_host), .q(host_go)
    );

    // Pick the answer of the store that answers. Only the addressed store was
    // asked, so an AND-OR over the done flags replaces a 16-way multiplexer.
    logic [28:0] host_answer;

    always_comb begin
        host_answer = '0;
        for (int i = 0; i < 16; i++) begin
            if (host_done[i]) host_answer |= host_rdata[i];
        end
    end

    // Answer
    // A table write is made one cycle before its done flag. The flag is still
    // raised if the reset comes in that cycle, so the bridge learns that the
    // write was made.
    logic done_next, host_finishing;

    assign host_finishing = request_state == REQUEST_HOST && host_done[correction_address[12:9]];
    assign done_next      = answer
                         || (request_state == REQUEST_HOST && (host_done[correction_address[12:9]] || host_expired))
                         || (request_state == REQUEST_BANK && (bank_done || !address_intact))
                         || (request_state == REQUEST_RATE && (rate_done || host_expired));

    tmr_reg #(.WIDTH(1)) done_reg (
        .clk, .reset(reset && !host_finishing), .enable(1'b1), .d(done_next), .q(reg_done)
    );

    always_ff @(posedge clk) begin
        if (answer) begin
            reg_status <= status;
            reg_rdata  <= read_data;
        end else if (request_state == REQUEST_HOST) begin
            reg_status <= !host_done[correction_address[12:9]] ? STATUS_UNKNOWN
                        : (request_checked ? STATUS_OK : STATUS_BUSY);
            reg_rdata  <= request_write ? request_wdata : {3'd0, host_answer};
        end else if (request_state == REQUEST_BANK) begin
            reg_status <= address_intact ? STATUS_OK : STATUS_BUSY;
            reg_rdata  <= bank_value;
        end else if (request_state == REQUEST_RATE) begin
            reg_status <= !rate_done ? STATUS_UNKNOWN : (rate_ok ? STATUS_OK : STATUS_BUSY);
            reg_rdata  <= {3'd0, rate_answer};
        end
    end

endmodule
