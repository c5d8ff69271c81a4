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
    output logic        cycle_odd,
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

    input  logic [15:0] count_accepted,
    input  logic [15:0] count_energy_reject,
    input  logic [15:0] count_late,
    input  logic [15:0] count_overflow,
    input  logic [31:0] ecc_corrected,
    input  logic [31:0] ecc_uncorrectable,
    input  logic [23:0] lane_seed_drop,
    input  logic [15:0] buffer_seed_drop,
    input  logic        prompt_pair,
    input  logic        delayed_pair,
    input  logic [1:0]  cluster_rejected,
    input  logic        pair_dropped,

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

    // Time base
    logic [47:0] slice_next;
    logic [3:0]  cycle_next;
    logic        slice_end;

    assign slice_end  = slice_cycle == 4'd8;
    assign cycle_next = (time_zero || slice_end) ? 4'd0 : slice_cycle + 4'd1;
    assign slice_next = time_zero ? 48'd0 : slice_now + 48'(slice_end);

    tmr_reg #(.WIDTH(48 + 4 + 1)) time_reg (
        .clk, .reset, .enable(1'b1),
        .d({slice_next, cycle_next, time_zero ? 1'b0 : !cycle_odd}),
        .q({slice_now, slice_cycle, cycle_odd})
    );

    // The searchable slice follows R at a fixed distance. It is recomputed
    // from the voted R every cycle, so it needs no copies of its own.
    always_ff @(posedge clk) begin
        if (reset) slice_search <= -48'(2 + CLOSE_SLICES);
        else       slice_search <= slice_next - 48'(2 + CLOSE_SLICES);
    end

    assign slice_start = slice_cycle == 4'd0;

    // Register request
    typedef enum logic [1:0] {
        REQUEST_IDLE   = 2'd0,
        REQUEST_DECODE = 2'd1,
        REQUEST_HOST   = 2'd2,
        REQUEST_BANK   = 2'd3
    } request_state_t;

    request_state_t request_state, request_state_next;
    logic           request_write;
    logic [15:0]    request_address;
    logic [31:0]    request_wdata;
    logic           capture;

    assign capture = reg_valid && request_state == REQUEST_IDLE;

    // The request lives for a few cycles only, so it is held in plain registers
    always_ff @(posedge clk) begin
        if (reset) begin
            request_write   <= 1'b0;
            request_address <= '0;
            request_wdata   <= '0;
        end else if (capture) begin
            request_write   <= reg_write;
            request_address <= reg_address;
            request_wdata   <= reg_wdata;
        end
    end

    // Run state and configuration
    run_state_t  run_state, run_state_next;
    logic [15:0] cleared, cleared_next;
    config_t     config_next;
    logic        auto_sync_next;
    logic [12:0] correction_address, correction_address_next;

    logic [1:0] run_state_bits;

    tmr_reg #(.WIDTH(2 + 16)) run_reg (
        .clk, .reset, .enable(1'b1),
        .d({run_state_next, cleared_next}), .q({run_state_bits, cleared})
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

    assign running      = run_state == RUNNING;
    assign clearing     = run_state == CLEARING;
    assign sync_request = run_state == SYNCING;
    assign flush        = run_state != RUNNING;

    // Engine counters
    localparam int PAIRS_PROMPT = 0;
    localparam int PAIRS_DELAYED = 1;
    localparam int PAIR_FIFO_DROPS = 2;
    localparam int SEED_DROPS = 3;
    localparam int CLUSTERS_REJECTED = 4;
    localparam int ECC_CORRECTED = 5;
    localparam int ECC_UNCORRECTABLE = 6;
    localparam int LATE_TOTAL = 7;
    localparam int OVERFLOW_TOTAL = 8;
    localparam int TOTALS = 9;

    function automatic logic [5:0] ones(input logic [39:0] bits);
        logic [5:0] sum;
        sum = '0;
        for (int i = 0; i < 40; i++) sum += 6'(bits[i]);
        return sum;
    endfunction

    logic        bank_request;
    logic        bank_done;
    logic [31:0] bank_value;
    logic        bank_corrected, bank_uncorrectable;

    // Register the event pulses, then count them
    logic [63:0] sector_events;
    logic [5:0]  event_sum [TOTALS];
    logic [5:0]  increment [TOTALS];
    logic [5:0]  increment_next [TOTALS];
    logic [31:0] total [TOTALS];
    logic        counters_clear;

    always_ff @(posedge clk) begin
        sector_events <= {count_energy_reject, count_overflow, count_late, count_accepted};
    end

    always_comb begin
        event_sum[PAIRS_PROMPT]      = 6'(prompt_pair);
        event_sum[PAIRS_DELAYED]     = 6'(delayed_pair);
        event_sum[PAIR_FIFO_DROPS]   = 6'(pair_dropped);
        event_sum[SEED_DROPS]        = ones({lane_seed_drop, buffer_seed_drop}) + ones({32'd0, buffer_seed_drop[7:0]});
        event_sum[CLUSTERS_REJECTED] = 6'(cluster_rejected[0]) + 6'(cluster_rejected[1]);
        event_sum[ECC_CORRECTED]     = ones({7'd0, bank_corrected, ecc_corrected});
        event_sum[ECC_UNCORRECTABLE] = ones({7'd0, bank_uncorrectable, ecc_uncorrectable});
        event_sum[LATE_TOTAL]        = ones({24'd0, count_late});
        event_sum[OVERFLOW_TOTAL]    = ones({24'd0, count_overflow});
    end

    // Triplicate both stages, because an increment upset moves a total for good
    for (genvar c = 0; c < TOTALS; c++) begin : gen_increment
        tmr_reg #(.WIDTH(12)) increment_reg (
            .clk, .reset, .enable(1'b1),
            .d({event_sum[c], increment_next[c]}), .q({increment_next[c], increment[c]})
        );
    end

    for (genvar c = 0; c < TOTALS; c++) begin : gen_total
        tmr_reg #(.WIDTH(32)) total_reg (
            .clk, .reset, .enable(1'b1),
            .d(counters_clear ? 32'd0 : total[c] + 32'(increment[c])), .q(total[c])
        );
    end

    assign status_value[0] = total[PAIR_FIFO_DROPS];
    assign status_value[1] = total[LATE_TOTAL];
    assign status_value[2] = total[OVERFLOW_TOTAL];
    assign status_value[3] = total[SEED_DROPS];
    assign status_value[4] = {16'd0, sector_joined};
    assign status_value[5] = total[CLUSTERS_REJECTED];

    // Per-sector counters

    counter_bank #(.COUNTERS(64)) sector_counters (
        .clk, .reset, .clear(counters_clear), .event_pulse(sector_events),
        .read_request(bank_request), .read_index(6'(request_address - 16'h0060)),
        .read_done(bank_done), .read_value(bank_value),
        .ecc_corrected(bank_corrected), .ecc_uncorrectable(bank_uncorrectable)
    );

    // Decode the request
    logic [2:0]  status;
    logic [31:0] read_data;
    logic        answer, start, stop, to_host, to_bank;
    logic        idle;

    assign idle = run_state == IDLE;

    always_comb begin
        status       = STATUS_OK;
        read_data    = request_write ? request_wdata : 32'd0;
        start        = 1'b0;
        stop         = 1'b0;
        to_host      = 1'b0;
        to_bank      = 1'b0;
        config_next  = config_value;
        auto_sync_next          = auto_sync_enable;
        correction_address_next = correction_address;

        if (request_address >= 16'h0020 && request_address <= 16'h0026 && request_write && !idle) begin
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
                if (request_write && request_wdata > 32'd1) status = STATUS_BAD_VALUE;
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
                if (request_write && request_wdata > 32'd64) status = STATUS_BAD_VALUE;
                if (status == STATUS_OK && request_write) config_next.prompt_window = request_wdata[6:0];
                if (!request_write) read_data = 32'(config_value.prompt_window);
            end
            16'h0021: begin
                if (request_write && (request_wdata < 32'd4 || request_wdata > 32'd160)) status = STATUS_BAD_VALUE;
                if (status == STATUS_OK && request_write) config_next.delayed_offset = request_wdata[7:0];
                if (!request_write) read_data = 32'(config_value.delayed_offset);
            end
            16'h0022: begin
                if (request_write && request_wdata > 32'd1) status = STATUS_BAD_VALUE;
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
                if (request_write && request_wdata > 32'd2) status = STATUS_BAD_VALUE;
                if (status == STATUS_OK && request_write) config_next.policy = request_wdata[1:0];
                if (!request_write) read_data = 32'(config_value.policy);
            end
            16'h0030: begin
                if (request_write && request_wdata > 32'h1FFF) status = STATUS_BAD_VALUE;
                else if (request_write) correction_address_next = request_wdata[12:0];
                else read_data = 32'(correction_address);
            end
            16'h0031: begin
                if (request_write && request_wdata[31:29] != '0) status = STATUS_BAD_VALUE;
                else to_host = 1'b1;
            end
            16'h00A0: read_data = total[PAIRS_PROMPT];
            16'h00A1: read_data = total[PAIRS_DELAYED];
            16'h00A2: read_data = total[PAIR_FIFO_DROPS];
            16'h00A3: read_data = total[SEED_DROPS];
            16'h00A4: read_data = total[CLUSTERS_REJECTED];
            16'h00A5: read_data = total[ECC_CORRECTED];
            16'h00A6: read_data = total[ECC_UNCORRECTABLE];
            default: begin
                if (request_address >= 16'h0060 && request_address <= 16'h009F) to_bank = 1'b1;
                else status = STATUS_BAD_ADDRESS;
            end
        endcase

        if (request_address >= 16'h0060 && request_address <= 16'h00A6 && request_write) begin
            status  = STATUS_BAD_ADDRESS;
            to_bank = 1'b0;
        end

        // Act only on a decoded request that was accepted
        if (request_state != REQUEST_DECODE || status != STATUS_OK) begin
            start   = 1'b0;
            stop    = 1'b0;
            to_host = 1'b0;
            to_bank = 1'b0;
            config_next             = config_value;
            auto_sync_next          = auto_sync_enable;
            correction_address_next = correction_address;
        end

        answer = request_state == REQUEST_DECODE && !to_host && !to_bank;
    end

    // Clear through the whole clearing state, because a single popped in the start
    // cycle is still counted in the cycle after it.
    assign counters_clear = start || clearing;

    // Run sequencer
    always_comb begin
        run_state_next = run_state;
        cleared_next   = cleared;
        if (start) begin
            run_state_next = CLEARING;
            cleared_next   = '0;
        end else if (stop) begin
            run_state_next = IDLE;
        end else begin
            case (run_state)
                CLEARING: begin
                    cleared_next = cleared | clear_done;
                    if ((cleared | clear_done) == '1) run_state_next = SYNCING;
                end
                SYNCING: if (time_zero) run_state_next = RUNNING;
                default: ;
            endcase
        end
    end

    // Give up on a store that does not answer, so the register port never hangs
    logic [5:0] host_timer;
    logic       host_expired;

    assign host_expired = host_timer == 6'd63;

    tmr_reg #(.WIDTH(6)) host_timer_reg (
        .clk, .reset, .enable(1'b1),
        .d(request_state == REQUEST_HOST ? host_timer + 6'd1 : 6'd0), .q(host_timer)
    );

    // Request sequencer
    always_comb begin
        request_state_next = request_state;
        case (request_state)
            REQUEST_IDLE:   if (reg_valid) request_state_next = REQUEST_DECODE;
            REQUEST_DECODE: request_state_next = to_host ? REQUEST_HOST
                                               : (to_bank ? REQUEST_BANK : REQUEST_IDLE);
            REQUEST_HOST:   if (host_done[correction_address[12:9]] || host_expired)
                                request_state_next = REQUEST_IDLE;
            REQUEST_BANK:   if (bank_done) request_state_next = REQUEST_IDLE;
        endcase
    end

    logic [1:0] request_state_bits;

    tmr_reg #(.WIDTH(2)) request_state_reg (
        .clk, .reset, .enable(1'b1), .d(request_state_next), .q(request_state_bits)
    );

    assign request_state = request_state_t'(request_state_bits);

    // Correction table access
    always_ff @(posedge clk) begin
        host_write   <= request_write;
        host_crystal <= correction_address[8:0];
        host_wdata   <= request_wdata[28:0];
        bank_request <= !reset && to_bank;
    end

    tmr_reg #(.WIDTH(16)) host_reg (
        .clk, .reset, .enable(1'b1),
        .d(to_host ? 16'(1) << correction_address[12:9] : 16'd0), .q(host_valid)
    );

    // Pick the answer of the addressed store. An AND-OR over the stores that
    // answer is cheaper than a 16-way multiplexer, and only the addressed
    // store can pass the select.
    logic [15:0] host_select;
    logic [28:0] host_answer;

    always_comb begin
        host_answer = '0;
        for (int i = 0; i < 16; i++) begin
            host_select[i] = host_done[i] && correction_address[12:9] == 4'(i);
            if (host_select[i]) host_answer |= host_rdata[i];
        end
    end

    // Answer
    logic done_next;

    assign done_next = answer
                    || (request_state == REQUEST_HOST && (host_done[correction_address[12:9]] || host_expired))
                    || (request_state == REQUEST_BANK && bank_done);

    tmr_reg #(.WIDTH(1)) done_reg (
        .clk, .reset, .enable(1'b1), .d(done_next), .q(reg_done)
    );

    always_ff @(posedge clk) begin
        if (answer) begin
            reg_status <= status;
            reg_rdata  <= read_data;
        end else if (request_state == REQUEST_HOST) begin
            reg_status <= host_done[correction_address[12:9]] ? STATUS_OK : STATUS_BUSY;
            reg_rdata  <= request_write ? request_wdata : {3'd0, host_answer};
        end else if (request_state == REQUEST_BANK) begin
            reg_status <= STATUS_OK;
            reg_rdata  <= bank_value;
        end
    end

endmodule
