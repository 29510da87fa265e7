// ============================================================================
// tva_model.sv
// Bit-exact reference model of the associator
// ============================================================================
package tva_model;

    // ------------------------------------------------------------------------
    // Sizes and codes
    // ------------------------------------------------------------------------
    localparam int LANES      = tva_pkg::LANES;
    localparam int SLOTS      = 32 * LANES;
    localparam int MAX_TRACKS = 512;

    localparam logic [1:0] TRK_TRACK    = 2'd0;
    localparam logic [1:0] TRK_SEED     = 2'd1;
    localparam logic [1:0] TRK_CONFIG   = 2'd2;
    localparam logic [1:0] TRK_RESERVED = 2'd3;

    localparam logic [1:0] RES_TRACK   = 2'd0;
    localparam logic [1:0] RES_VERTEX  = 2'd1;
    localparam logic [1:0] RES_TRAILER = 2'd2;

    // Configuration register indices
    localparam int CFG_TEMP1     = 0;
    localparam int CFG_TEMP2     = 1;
    localparam int CFG_TEMP3     = 2;
    localparam int CFG_TEMP4     = 3;
    localparam int CFG_OUTLIER   = 4;
    localparam int CFG_THRESHOLD = 5;

    // One word of either stream
    typedef struct packed {
        logic [1:0]  kind;
        logic        last;
        logic [63:0] data;
    } word_t;

    // ------------------------------------------------------------------------
    // Tables
    // ------------------------------------------------------------------------
    localparam int WEIGHT_TABLE [128] = '{
        255, 240, 225, 211, 199, 187, 175, 165, 155, 145, 136, 128, 120, 113, 106, 100,
         94,  88,  83,  78,  73,  69,  64,  61,  57,  53,  50,  47,  44,  42,  39,  37,
         35,  32,  30,  29,  27,  25,  24,  22,  21,  20,  18,  17,  16,  15,  14,  14,
         13,  12,  11,  11,  10,   9,   9,   8,   8,   7,   7,   6,   6,   6,   5,   5,
          5,   4,   4,   4,   4,   3,   3,   3,   3,   3,   2,   2,   2,   2,   2,   2,
          2,   2,   2,   1,   1,   1,   1,   1,   1,   1,   1,   1,   1,   1,   1,   1,
          1,   1,   1,   1,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,
          0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0,   0
    };

    localparam int RECIPROCAL_TABLE [128] = '{
        32768, 32514, 32264, 32018, 31775, 31536, 31301, 31069,
        30840, 30615, 30394, 30175, 29959, 29747, 29537, 29331,
        29127, 28926, 28728, 28533, 28340, 28150, 27962, 27777,
        27594, 27414, 27236, 27060, 26887, 26715, 26546, 26379,
        26214, 26052, 25891, 25732, 25575, 25420, 25267, 25116,
        24966, 24818, 24672, 24528, 24385, 24245, 24105, 23967,
        23831, 23697, 23564, 23432, 23302, 23173, 23046, 22920,
        22795, 22672, 22550, 22429, 22310, 22192, 22075, 21960,
        21845, 21732, 21620, 21509, 21400, 21291, 21183, 21077,
        20972, 20867, 20764, 20662, 20560, 20460, 20361, 20262,
        20165, 20068, 19973, 19878, 19784, 19692, 19600, 19508,
        19418, 19329, 19240, 19152, 19065, 18979, 18893, 18809,
        18725, 18641, 18559, 18477, 18396, 18316, 18236, 18157,
        18079, 18001, 17924, 17848, 17772, 17697, 17623, 17549,
        17476, 17404, 17332, 17261, 17190, 17120, 17050, 16981,
        16913, 16845, 16777, 16710, 16644, 16578, 16513, 16448
    };

    // ------------------------------------------------------------------------
    // Arithmetic
    // ------------------------------------------------------------------------
    function automatic int scaled_distance(int a, int b, int inverse);
        int distance;
        int scaled;
        distance = a - b;
        if (distance < 0)
            distance = -distance;
        scaled = (distance * inverse) >> 8;
        return (scaled > 255) ? 255 : scaled;
    endfunction

    function automatic int chi_square(int z, int t, int iz, int it, int vz, int vt);
        int nz;
        int nt;
        int sum;
        nz  = scaled_distance(z, vz, iz);
        nt  = scaled_distance(t, vt, it);
        sum = (nz * nz + nt * nt) >> 4;
        return (sum > 4095) ? 4095 : sum;
    endfunction

    function automatic int weight(int chi2, int temp);
        int x;
        x = chi2 >> temp;
        return (x < 128) ? WEIGHT_TABLE[x] : 0;
    endfunction

    function automatic int weight_sum(int sum, int outlier);
        int s;
        s = sum + outlier;
        return (s > 65535) ? 65535 : s;
    endfunction

    // Reciprocal of S as shift and mantissa
    function automatic void normalizer(input int s, output int k, output int m);
        int f;
        k = 0;
        m = 0;
        if (s == 0)
            return;
        while ((s >> (k + 1)) != 0)
            k++;
        f = ((s << (15 - k)) >> 8) & 127;
        m = RECIPROCAL_TABLE[f];
    endfunction

    function automatic int probability(int w, int k, int m);
        longint p;
        p = (longint'(w) * longint'(m)) >> (7 + k);
        return (p > 255) ? 255 : int'(p);
    endfunction

    function automatic longint sat32(longint value);
        if (value > 64'sd2147483647)
            return 64'sd2147483647;
        if (value < -64'sd2147483648)
            return -64'sd2147483648;
        return value;
    endfunction

    function automatic int sat16u(int value);
        return (value > 65535) ? 65535 : value;
    endfunction

    // Vertex update, quotient truncated toward zero
    function automatic int vertex_update(longint numerator, int sp);
        longint magnitude;
        longint q;
        magnitude = (numerator < 0) ? -numerator : numerator;
        q = magnitude / longint'(sp);
        if (q > 32767)
            q = 32767;
        return (numerator < 0) ? -int'(q) : int'(q);
    endfunction

    // Field extraction
    function automatic int field_z(logic [63:0] data);
        return int'($signed(data[15:0]));
    endfunction

    function automatic int field_t(logic [63:0] data);
        return int'($signed(data[31:16]));
    endfunction

    // ------------------------------------------------------------------------
    // One loaded event
    // ------------------------------------------------------------------------
    class tva_event;
        logic [63:0] tracks[$];
        logic [63:0] seeds[$];
        int          track_words;
        int          seed_words;
        int          reserved_words;
        int          temp[4];
        int          outlier;
        int          threshold;
        int          number;
    endclass

    // Summary of one computed event, for the bench's log
    typedef struct {
        int tracks;
        int seeds;
        int assigned;
        int nonzero_p;
        int saturated_sp;
        int saturated_spz;
    } event_summary_t;

    // ------------------------------------------------------------------------
    // Reference of the whole block
    // ------------------------------------------------------------------------
    class tva_reference;

        // Staged configuration
        int staged[6];

        // Event being received, and events closed since reset
        tva_event current;
        int       event_count;

        // Expected result words, oldest first
        word_t expected[$];

        // Summary of the last event, for the log
        event_summary_t last_summary;

        function new();
            reset();
        endfunction

        function void reset();
            staged[CFG_TEMP1]     = 4;
            staged[CFG_TEMP2]     = 2;
            staged[CFG_TEMP3]     = 1;
            staged[CFG_TEMP4]     = 0;
            staged[CFG_OUTLIER]   = 64;
            staged[CFG_THRESHOLD] = 128;
            event_count = 0;
            current     = new();
            expected.delete();
        endfunction

        function void write_config(logic [63:0] data);
            int unsigned value;
            value = int'(data[31:16]);
            case (int'(data[2:0]))
                CFG_TEMP1, CFG_TEMP2, CFG_TEMP3, CFG_TEMP4: staged[int'(data[2:0])] = value & 15;
                CFG_OUTLIER:                                staged[CFG_OUTLIER]     = value & 65535;
                CFG_THRESHOLD:                              staged[CFG_THRESHOLD]   = value & 255;
                default:                                    ;
            endcase
        endfunction

        // Take one accepted word of the track stream
        function void accept(logic [1:0] kind, logic last, logic [63:0] data);
            case (kind)
                TRK_TRACK: begin
                    if (current.tracks.size() < MAX_TRACKS)
                        current.tracks.push_back(data);
                    current.track_words++;
                end
                TRK_SEED: begin
                    if (current.seeds.size() < SLOTS)
                        current.seeds.push_back(data);
                    current.seed_words++;
                end
                TRK_CONFIG:
                    write_config(data);
                default:
                    current.reserved_words++;
            endcase

            if (last) begin
                current.temp[0]   = staged[CFG_TEMP1];
                current.temp[1]   = staged[CFG_TEMP2];
                current.temp[2]   = staged[CFG_TEMP3];
                current.temp[3]   = staged[CFG_TEMP4];
                current.outlier   = staged[CFG_OUTLIER];
                current.threshold = staged[CFG_THRESHOLD];
                current.number    = event_count % 4096;
                run(current);
                event_count++;
                current = new();
            end
        endfunction

        // Annealing, assignment and the event's result words
        function void run(tva_event ev);
            int     vz[SLOTS];
            int     vt[SLOTS];
            bit     enabled[SLOTS];
            int     sp[SLOTS];
            longint spz[SLOTS];
            longint spt[SLOTS];
            int     w[SLOTS];
            int     chi2[SLOTS];
            int     ntracks;
            int     nseeds;
            int     z, t, iz, it;
            int     s, k, m, p;
            int     winner;
            bit     assigned;
            word_t  out;

            ntracks = ev.tracks.size();
            nseeds  = ev.seeds.size();
            last_summary = '{default: 0};
            last_summary.tracks = ntracks;
            last_summary.seeds  = nseeds;

            // Seed load
            for (int slot = 0; slot < SLOTS; slot++) begin
                enabled[slot] = (slot < nseeds);
                vz[slot]      = 0;
                vt[slot]      = 0;
                sp[slot]      = 0;
                spz[slot]     = 0;
                spt[slot]     = 0;
                if (enabled[slot]) begin
                    vz[slot] = field_z(ev.seeds[slot]);
                    vt[slot] = field_t(ev.seeds[slot]);
                end
            end

            // Annealing passes
            for (int pass = 0; pass < 3; pass++) begin
                for (int slot = 0; slot < SLOTS; slot++) begin
                    sp[slot]  = 0;
                    spz[slot] = 0;
                    spt[slot] = 0;
                end

                foreach (ev.tracks[i]) begin
                    z  = field_z(ev.tracks[i]);
                    t  = field_t(ev.tracks[i]);
                    iz = int'(ev.tracks[i][39:32]);
                    it = int'(ev.tracks[i][47:40]);

                    s = 0;
                    for (int slot = 0; slot < SLOTS; slot++) begin
                        w[slot] = enabled[slot]
                                ? weight(chi_square(z, t, iz, it, vz[slot], vt[slot]), ev.temp[pass])
                                : 0;
                        s += w[slot];
                    end
                    normalizer(weight_sum(s, ev.outlier), k, m);

                    for (int slot = 0; slot < SLOTS; slot++) begin
                        p         = probability(w[slot], k, m);
                        sp[slot]  = sat16u(sp[slot] + p);
                        spz[slot] = sat32(spz[slot] + longint'(p) * longint'(z));
                        spt[slot] = sat32(spt[slot] + longint'(p) * longint'(t));
                    end
                end

                for (int slot = 0; slot < SLOTS; slot++) begin
                    if (enabled[slot] && sp[slot] > 0) begin
                        vz[slot] = vertex_update(spz[slot], sp[slot]);
                        vt[slot] = vertex_update(spt[slot], sp[slot]);
                    end
                end
            end

            for (int slot = 0; slot < SLOTS; slot++) begin
                if (sp[slot] == 65535)
                    last_summary.saturated_sp++;
                if (spz[slot] == 64'sd2147483647 || spz[slot] == -64'sd2147483648
                 || spt[slot] == 64'sd2147483647 || spt[slot] == -64'sd2147483648)
                    last_summary.saturated_spz++;
            end

            // Assignment pass
            foreach (ev.tracks[i]) begin
                z  = field_z(ev.tracks[i]);
                t  = field_t(ev.tracks[i]);
                iz = int'(ev.tracks[i][39:32]);
                it = int'(ev.tracks[i][47:40]);

                s      = 0;
                winner = -1;
                for (int slot = 0; slot < SLOTS; slot++) begin
                    if (enabled[slot]) begin
                        chi2[slot] = chi_square(z, t, iz, it, vz[slot], vt[slot]);
                        w[slot]    = weight(chi2[slot], ev.temp[3]);
                        if (winner < 0 || chi2[slot] < chi2[winner])
                            winner = slot;
                    end else begin
                        chi2[slot] = 4095;
                        w[slot]    = 0;
                    end
                    s += w[slot];
                end
                normalizer(weight_sum(s, ev.outlier), k, m);

                if (winner < 0) begin
                    winner   = 0;
                    p        = 0;
                    assigned = 0;
                end else begin
                    p        = probability(w[winner], k, m);
                    assigned = (p > 0) && (p >= ev.threshold);
                end
                if (assigned)
                    last_summary.assigned++;
                if (p > 0)
                    last_summary.nonzero_p++;

                out.kind = RES_TRACK;
                out.last = 1'b0;
                out.data = '0;
                out.data[15:0]  = ev.tracks[i][63:48];
                out.data[22:16] = 7'(winner);
                out.data[23]    = assigned;
                out.data[31:24] = 8'(p);
                out.data[40:32] = 9'(i);
                expected.push_back(out);
            end

            // Vertex records
            for (int slot = 0; slot < SLOTS; slot++) begin
                out.kind = RES_VERTEX;
                out.last = 1'b0;
                out.data = '0;
                if (enabled[slot]) begin
                    out.data[15:0]  = 16'(vz[slot]);
                    out.data[31:16] = 16'(vt[slot]);
                    out.data[47:32] = 16'(sp[slot]);
                    out.data[63]    = 1'b1;
                end
                out.data[54:48] = 7'(slot);
                expected.push_back(out);
            end

            // Trailer
            out.kind = RES_TRAILER;
            out.last = 1'b1;
            out.data = '0;
            out.data[9:0]   = 10'(ntracks);
            out.data[17:10] = 8'(nseeds);
            out.data[18]    = (ev.track_words > MAX_TRACKS);
            out.data[19]    = (ev.seed_words > SLOTS);
            out.data[35:20] = 16'(sat16u(ev.reserved_words));
            out.data[47:36] = 12'(ev.number);
            expected.push_back(out);
        endfunction

    endclass

endpackage
