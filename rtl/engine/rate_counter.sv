// Per-crystal rate counter

module rate_counter
    import secded_pkg::*;
    import store_ecc_pkg::*;
(
    input  logic        clk,
    input  logic        reset,
    input  logic        clearing,
    input  logic        clear_active,
    input  logic [8:0]  clear_address,
    input  logic        read_slot,
    input  logic        scrub_token,
    input  logic [8:0]  scrub_address,

    input  logic        seed_valid,
    input  logic [8:0]  seed_crystal,

    input  logic        host_valid,
    input  logic [8:0]  host_crystal,
    output logic        answer_valid,
    output logic        answer_ok,
    output logic [28:0] answer_count,

    output logic        ecc_corrected,
    output logic        ecc_uncorrectable
);

    logic       valid1, valid2, valid3;
    logic       host_pending, host_waiting;
    logic       intact3, write_enable;
    logic [8:0] address1, address2, address3;
    logic       parity1, parity2, parity3;
    logic       increment1, increment2;
    logic       host1, host2, host3;

    // Pick the operation of this cycle. Increments come in cycles 4 and 8 of
    // the slice and the scrub and host reads in cycle 3 (read_slot), so no
    // operation reads its word before the write of an earlier one has landed.
    // The one exception is an increment right after a read of its word, which
    // writes after the read and adds to the same count.
    logic       increment, issue_host, issue;
    logic [8:0] read_address;

    assign increment    = seed_valid && !clearing;
    assign issue_host   = host_pending && read_slot;
    assign issue        = increment || scrub_token || issue_host;
    assign read_address = increment ? seed_crystal : (host_pending ? host_crystal : scrub_address);

    // Track the operations in flight. A clearing drops them, and the
    // clearing writes start one cycle later.
    logic host_answered;

    assign host_answered = valid3 && host3;

    tmr_reg #(.WIDTH(5)) control_reg (
        .clk, .reset, .enable(1'b1),
        .d({issue, valid1 && !clearing, valid2 && !clearing,
            host_valid || (host_pending && !read_slot),
            (host_waiting || issue_host) && !host_answered && !clearing}),
        .q({valid1, valid2, valid3, host_pending, host_waiting})
    );

    // Keep a parity bit with each address, so that an upset address is
    // neither written nor answered
    always_ff @(posedge clk) begin
        address1   <= read_address;
        parity1    <= ^read_address;
        increment1 <= increment;
        host1      <= issue_host;

        address2   <= address1;
        parity2    <= parity1;
        increment2 <= increment1;
        host2      <= host1;

        address3   <= address2;
        parity3    <= parity2;
        host3      <= host2;
    end

    assign intact3 = parity3 == ^address3;

    // Counter memory. A read in the cycle of a write to its word never
    // happens on this schedule, so the read-old-data rule is dropped to keep
    // Yosys from adding a bypass behind the block.
    (* no_rw_check *) logic [35:0] memory [512];
    logic [35:0] read_word;
    logic [8:0]  write_address;
    logic [35:0] write_data;
    logic [28:0] write_count;

    initial begin
        for (int i = 0; i < 512; i++) memory[i] = '0;
    end

    // The count register holds zero through the clearing, so the clearing
    // writes its all-zero codeword
    assign write_enable  = valid3 && intact3 && !clear_active;
    assign write_address = clear_active ? clear_address : address3;
    assign write_data    = secded29_encode(write_count);

    always_ff @(posedge clk) begin
        if (write_enable || clear_active) memory[write_address] <= write_data;
        read_word <= memory[read_address];
    end

    // Take the syndrome of the read word. An increment that follows a read of
    // its word in the next cycle reads the same word, so only the read counts
    // its error.
    logic [6:0]    syndrome;
    weight_lines_t lines;
    logic          odd;
    logic [28:0]   stored_data;
    logic [6:0]    stored_syndrome;
    weight_lines_t stored_lines;
    logic          stored_odd;
    logic          repeated;

    store_syndrome #(.CHECK_LINES(1'b0)) counter_syndrome (
        .codeword(read_word), .syndrome, .lines, .odd
    );

    always_ff @(posedge clk) begin
        stored_data     <= read_word[28:0];
        stored_syndrome <= syndrome;
        stored_lines    <= lines;
        stored_odd      <= odd;
        repeated        <= valid2 && address1 == address2;
    end

    // Add the increment to the corrected word, saturating at 2^28 - 1. An
    // uncorrectable word restarts at zero with the lost bit set.
    logic [28:0] base;
    logic [27:0] sum;
    logic        bad, saturated;

    assign bad       = uncorrectable_from(stored_odd, clean_from(stored_lines));
    assign base      = data_fix(stored_data, stored_syndrome);
    assign saturated = base[27:0] == '1;
    assign sum       = base[27:0] + 28'(increment2 && !saturated);

    always_ff @(posedge clk) begin
        if (clearing || bad) write_count[27:0] <= '0;
        else                 write_count[27:0] <= sum;
        write_count[28] <= !clearing && (bad || base[28]);
    end

    // Count the errors of words read from the memory
    always_ff @(posedge clk) begin
        if (reset) begin
            ecc_corrected     <= 1'b0;
            ecc_uncorrectable <= 1'b0;
        end else begin
            ecc_corrected     <= valid2 && !repeated && stored_odd;
            ecc_uncorrectable <= valid2 && !repeated && bad;
        end
    end

    // Answer the host read with its word. The answer is zero unless it is for
    // the crystal asked, so the engine can OR the answers of all sectors.
    logic answer_next;

    assign answer_next = host_answered && host_waiting && intact3 && address3 == host_crystal;

    always_ff @(posedge clk) begin
        answer_valid <= !reset && host_answered;
        answer_ok    <= !reset && answer_next;
        answer_count <= answer_next ? write_count : '0;
    end

endmodule
