// Engine types and lane map

package engine_pkg;

    localparam int SECTORS = 16;
    localparam int LANES = 24;
    localparam int CLOSE_SLICES = 30;
    localparam int WAIT_SLICES = 10;

    typedef struct packed {
        logic [15:0] slice;
        logic [12:0] bin;
        logic [6:0]  fine;
        logic [8:0]  crystal;
        logic [2:0]  doi;
        logic [5:0]  energy;
    } seed_t;

    // One candidate of a read on its way to a resolver. The last candidate
    // of a read is flagged, so a resolver sees the read's cluster in one piece.
    typedef struct packed {
        logic        delayed;
        logic        last;
        logic [8:0]  seed_crystal;
        logic [2:0]  seed_doi;
        logic [12:0] slice;
        logic [8:0]  crystal;
        logic [2:0]  doi;
        logic [7:0]  dt;
    } pair_candidate_t;

    typedef struct packed {
        logic [6:0]  prompt_window;
        logic [7:0]  delayed_offset;
        logic        delayed_enable;
        logic [6:0]  energy_low;
        logic [6:0]  energy_high;
        logic [63:0] module_mask;
        logic [1:0]  policy;
    } config_t;

    localparam config_t CONFIG_DEFAULT = '{
        prompt_window:  7'd64,
        delayed_offset: 8'd40,
        delayed_enable: 1'b1,
        energy_low:     7'd0,
        energy_high:    7'd127,
        module_mask:    '1,
        policy:         2'd0
    };

    // Seed fields that the slot tests of a search lane need when the store
    // answers, and the bounds formed from them
    typedef struct packed {
        logic [6:0] fine;
        logic [5:0] energy;
        logic [2:0] module_number;
    } search_seed_t;

    typedef struct packed {
        logic [7:0] fine_low;
        logic [7:0] fine_high;
        logic [7:0] energy_low;
        logic [7:0] energy_high;
        logic [7:0] module_row;
    } search_bounds_t;

    // The center lies in 64 to 191 and the window is at most 64, so both
    // fine bounds fit in 0 to 255. The energy bounds are signed. The row of
    // the module mask is picked by the caller.
    function automatic search_bounds_t search_bounds(input logic [6:0] fine, input logic [5:0] energy,
                                                     input logic [6:0] window, input logic [6:0] energy_low,
                                                     input logic [6:0] energy_high, input logic [7:0] module_row);
        search_bounds_t bounds;
        logic [7:0]     center;
        center             = {!fine[6], fine};
        bounds.fine_low    = center - 8'(window);
        bounds.fine_high   = center + 8'(window);
        bounds.energy_low  = 8'(energy_low) - 8'(energy);
        bounds.energy_high = 8'(energy_high) - 8'(energy);
        bounds.module_row  = module_row;
        return bounds;
    endfunction

    // Grant modes of a store's search reads
    localparam int GRANT_EVERY = 0;
    localparam int GRANT_FIRST = 1;
    localparam int GRANT_SECOND = 2;

    // Lane 3m + j of matcher m: j = 0 is (m, m + 7), j = 1 is (m, m + 8),
    // j = 2 is (m + 8, m + 15 mod 16)
    function automatic int lane_seed_sector(int lane);
        return (lane % 3 == 2) ? lane / 3 + 8 : lane / 3;
    endfunction

    function automatic int lane_partner(int lane);
        int m;
        m = lane / 3;
        case (lane % 3)
            0:       return m + 7;
            1:       return m + 8;
            default: return (m + 15) % 16;
        endcase
    endfunction

    function automatic int lane_grant(int lane);
        int partner;
        partner = lane_partner(lane);
        if (partner < 8) return GRANT_EVERY;
        return (lane % 3 == 1) ? GRANT_FIRST : GRANT_SECOND;
    endfunction

    // Lane of a seed sector, by its index within the sector
    function automatic int sector_lane(int sector, int index);
        if (sector >= 8) return 3 * (sector - 8) + 2;
        return 3 * sector + index;
    endfunction

    // Lanes that read a store, the first or only one first
    function automatic int store_lane(int store, int index);
        for (int l = 0; l < LANES; l++) begin
            if (lane_partner(l) == store && lane_grant(l) != GRANT_SECOND) begin
                if (index == 0) return l;
            end
        end
        for (int l = 0; l < LANES; l++) begin
            if (lane_partner(l) == store && lane_grant(l) == GRANT_SECOND) begin
                if (index == 1) return l;
            end
        end
        return -1;
    endfunction

    function automatic int sector_lanes(int sector);
        return (sector < 8) ? 2 : 1;
    endfunction

endpackage
