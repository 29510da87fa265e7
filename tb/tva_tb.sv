// ============================================================================
// tva_tb.sv
// Self-checking top-level testbench
// ============================================================================
module tva_tb;

    import tva_model::*;

    timeunit 1ns;
    timeprecision 1ps;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    logic          clk;
    logic          rst_n;
    logic          trk_valid;
    logic          trk_ready;
    logic [1:0]    trk_type;
    logic          trk_last;
    logic [63:0]   trk_data;
    logic          res_valid;
    logic          res_ready;
    logic [1:0]    res_type;
    logic          res_last;
    logic [63:0]   res_data;
    logic          scan_en;
    logic [143:0]  scan_in;
    logic [143:0]  scan_out;

    tva dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .trk_valid (trk_valid),
        .trk_ready (trk_ready),
        .trk_type  (trk_type),
        .trk_last  (trk_last),
        .trk_data  (trk_data),
        .res_valid (res_valid),
        .res_ready (res_ready),
        .res_type  (res_type),
        .res_last  (res_last),
        .res_data  (res_data),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------
    string test_name;
    int    seed;
    real   period_ns;

    // Limits of one run in cycles
    int max_cycles;
    int stall_limit;

    // Stimulus shape, in percent
    int gap_percent;
    int ready_percent;
    int stall_percent;
    int junk_percent;
    int hold_percent;

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------
    // A private generator keeps every run's stimulus fixed by its own seed.
    longint unsigned random_state;

    function automatic int unsigned random32();
        random_state ^= random_state >> 12;
        random_state ^= random_state << 25;
        random_state ^= random_state >> 27;
        return 32'((random_state * 64'h2545f4914f6cdd1d) >> 32);
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function automatic bit chance(int percent);
        return random_range(0, 99) < percent;
    endfunction

    function automatic real random_uniform();
        return (real'(random32()) + 0.5) / 4294967296.0;
    endfunction

    function automatic real random_gauss();
        return $sqrt(-2.0 * $ln(random_uniform())) * $cos(6.283185307 * random_uniform());
    endfunction

    function automatic int clamp16(real value);
        if (value > 32767.0)
            return 32767;
        if (value < -32768.0)
            return -32768;
        return $rtoi(value);
    endfunction

    // ------------------------------------------------------------------------
    // Reference and scoreboard state
    // ------------------------------------------------------------------------
    tva_reference model;

    word_t send_queue[$];
    word_t pending[$];

    int    cycle;
    int    errors;
    int    accepted_words;
    int    received_words;
    int    received_events;
    int    trailer_cycles[$];
    int    last_progress;
    int    stalled_offers;

    // Driver and receiver state
    bit    offering;
    int    reset_request;
    bit    first_word_after_reset;
    bit    first_result_after_reset;
    int    stall_count;
    int    reset_result_index;

    // Reset bookkeeping
    int    resets_seen;
    bit    in_reset;
    int    reset_low_edge;
    int    reset_high_edge;
    bit    ready_pending;
    int    ready_rise_edges[$];
    int    reset_holds;

    // Previous edge, for the hold check
    bit    previous_rst_n;
    bit    previous_valid;
    bit    previous_taken;
    word_t previous_word;

    function automatic string describe(word_t w);
        case (w.kind)
            RES_TRACK:
                return $sformatf("track result id %04h slot %0d assigned %0d p %0d index %0d (%016h)",
                                 w.data[15:0], w.data[22:16], w.data[23], w.data[31:24], w.data[40:32], w.data);
            RES_VERTEX:
                return $sformatf("vertex record slot %0d z %0d t %0d wsum %0d enabled %0d (%016h)",
                                 w.data[54:48], $signed(w.data[15:0]), $signed(w.data[31:16]), w.data[47:32],
                                 w.data[63], w.data);
            RES_TRAILER:
                return $sformatf("trailer tracks %0d seeds %0d overflow %0d/%0d reserved %0d event %0d (%016h)",
                                 w.data[9:0], w.data[17:10], w.data[18], w.data[19], w.data[35:20],
                                 w.data[47:36], w.data);
            default:
                return $sformatf("type %0d last %0d data %016h", w.kind, w.last, w.data);
        endcase
    endfunction

    function automatic void fail(string message);
        errors++;
        if (errors <= 12)
            $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // ------------------------------------------------------------------------
    // Clock
    // ------------------------------------------------------------------------
    initial begin
        real high_ns;
        real low_ns;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.941;
        high_ns = $rtoi(period_ns * 500.0) / 1000.0;
        low_ns  = period_ns - high_ns;
        clk = 1'b0;
        forever begin
            #(low_ns);
            clk = 1'b1;
            #(high_ns);
            clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Driver, receiver and reset, changed at the falling edge
    // ------------------------------------------------------------------------
    always @(negedge clk) begin
        word_t junk;

        // Reset
        if (reset_result_index >= 0 && res_valid && res_type == RES_TRACK
            && res_data[40:32] == reset_result_index) begin
            reset_request      = 4;
            reset_result_index = -1;
        end
        if (reset_request > 0) begin
            rst_n = 1'b0;
            reset_request--;
        end else begin
            rst_n = 1'b1;
        end

        // Track stream
        junk.kind = 2'(random32());
        junk.last = random32() % 4 != 0;
        junk.data = {random32(), random32()};
        offering  = 1'b0;
        if (rst_n && trk_ready && send_queue.size() > 0
            && (first_word_after_reset || !chance(gap_percent))) begin
            {trk_type, trk_last, trk_data} = send_queue[0];
            trk_valid = 1'b1;
            offering  = 1'b1;
        end else if (rst_n && !trk_ready && send_queue.size() > 0 && chance(hold_percent)) begin
            {trk_type, trk_last, trk_data} = send_queue[0];
            trk_valid = 1'b1;
        end else if ((!rst_n || !trk_ready) && chance(junk_percent)) begin
            {trk_type, trk_last, trk_data} = junk;
            trk_valid = 1'b1;
        end else begin
            if (junk_percent > 0)
                {trk_type, trk_last, trk_data} = junk;
            trk_valid = 1'b0;
        end

        // Result stream
        if (first_result_after_reset || !rst_n) begin
            res_ready = 1'b1;
        end else if (stall_count > 0) begin
            res_ready = 1'b0;
            stall_count--;
        end else begin
            res_ready = chance(ready_percent);
            if (chance(stall_percent))
                stall_count = random_range(1, 80);
        end
    end

    // ------------------------------------------------------------------------
    // Monitor and scoreboard, sampled at the rising edge
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        word_t got;
        word_t want;
        bit    taken;

        cycle++;

        // Reset counts from E, the first low edge, and R, the first high edge after it
        if (!rst_n) begin
            if (!in_reset) begin
                in_reset       = 1'b1;
                reset_low_edge = cycle;
                ready_pending  = 1'b0;
                send_queue.delete();
                model.reset();
                first_word_after_reset   = 1'b1;
                first_result_after_reset = 1'b1;
                resets_seen++;
            end
            if (cycle >= reset_low_edge + 3 && (trk_ready || res_valid))
                fail($sformatf("trk_ready %0d res_valid %0d at edge E+%0d of a reset",
                               trk_ready, res_valid, cycle - reset_low_edge));
        end else if (in_reset) begin
            in_reset        = 1'b0;
            reset_high_edge = cycle;
            ready_pending   = 1'b1;
            if (trk_ready || res_valid)
                fail($sformatf("trk_ready %0d res_valid %0d at edge R of a reset", trk_ready, res_valid));
        end

        if (ready_pending && rst_n) begin
            if (trk_ready) begin
                ready_pending = 1'b0;
                ready_rise_edges.push_back(cycle - reset_high_edge);
            end else if (cycle >= reset_high_edge + 9) begin
                ready_pending = 1'b0;
                fail("trk_ready still low at edge R+9 after a reset");
            end
        end

        // Track stream
        if (rst_n && trk_valid && trk_ready) begin
            if (!offering || send_queue.size() == 0) begin
                fail("testbench offered no word at a track handshake");
            end else begin
                got = send_queue.pop_front();
                model.accept(got.kind, got.last, got.data);
                accepted_words++;
                if (got.last)
                    $display("event %0d closed at cycle %0d: %0d tracks, %0d seeds, %0d assigned, %0d with p > 0, saturated sp in %0d slots, spz or spt in %0d",
                             model.event_count - 1, cycle, model.last_summary.tracks, model.last_summary.seeds,
                             model.last_summary.assigned, model.last_summary.nonzero_p,
                             model.last_summary.saturated_sp, model.last_summary.saturated_spz);
                first_word_after_reset = 1'b0;
                last_progress = cycle;
            end
        end
        if (rst_n && !trk_ready && send_queue.size() > 0)
            stalled_offers++;

        // Result stream
        got.kind = res_type;
        got.last = res_last;
        got.data = res_data;
        taken    = rst_n && res_valid && res_ready;

        if (previous_rst_n && previous_valid && !previous_taken && (!res_valid || got != previous_word))
            fail($sformatf("result word changed before it was taken: %s, then valid %0d %s",
                           describe(previous_word), res_valid, describe(got)));

        // A handshake with rst_n low is no transfer. A word still valid
        // after such an edge must therefore be unchanged.
        if (!previous_rst_n && previous_valid && res_valid) begin
            reset_holds++;
            if (got != previous_word)
                fail($sformatf("result word changed at edge E+%0d of a reset with res_valid high: %s, then %s",
                               cycle - 1 - reset_low_edge, describe(previous_word), describe(got)));
        end

        if (taken) begin
            if (model.expected.size() == 0) begin
                fail($sformatf("unexpected result word %s", describe(got)));
            end else begin
                want = model.expected.pop_front();
                if (got != want)
                    fail($sformatf("result word %0d after %0d trailers differs\n    expected %s last %0d\n    received %s last %0d",
                                   received_words, received_events, describe(want), want.last, describe(got), got.last));
            end
            received_words++;
            first_result_after_reset = 1'b0;
            last_progress = cycle;
            if (got.last) begin
                received_events++;
                trailer_cycles.push_back(cycle);
            end
        end

        previous_rst_n = rst_n;
        previous_valid = res_valid;
        previous_taken = taken;
        previous_word  = got;

        // Watchdog
        if (cycle - last_progress > stall_limit) begin
            $display("ERROR cycle %0d: watchdog, no transfer for %0d cycles with %0d words to send and %0d expected",
                     cycle, stall_limit, send_queue.size(), model.expected.size());
            $display("BENCH FAIL");
            $finish;
        end
        if (cycle > max_cycles) begin
            $display("ERROR cycle %0d: watchdog, run limit of %0d cycles reached", cycle, max_cycles);
            $display("BENCH FAIL");
            $finish;
        end
        if (errors > 12) begin
            $display("BENCH FAIL");
            $finish;
        end
    end

    // ------------------------------------------------------------------------
    // Word builders
    // ------------------------------------------------------------------------
    function automatic word_t track_word(int z, int t, int iz, int it, int id);
        word_t w;
        w.kind = TRK_TRACK;
        w.last = 1'b0;
        w.data = {16'(id), 8'(it), 8'(iz), 16'(t), 16'(z)};
        return w;
    endfunction

    // Seeds and config words carry random bits where the fields are ignored
    function automatic word_t seed_word(int z, int t);
        word_t w;
        w.kind = TRK_SEED;
        w.last = 1'b0;
        w.data = {random32(), 16'(t), 16'(z)};
        return w;
    endfunction

    function automatic word_t config_word(int index, int value);
        word_t w;
        w.kind = TRK_CONFIG;
        w.last = 1'b0;
        w.data = {random32(), 16'(value), 13'(random32()), 3'(index)};
        return w;
    endfunction

    function automatic word_t reserved_word();
        word_t w;
        w.kind = TRK_RESERVED;
        w.last = 1'b0;
        w.data = {random32(), random32()};
        return w;
    endfunction

    // Close the event in pending and queue it for the driver
    function automatic void send_event();
        pending[pending.size() - 1].last = 1'b1;
        foreach (pending[i])
            send_queue.push_back(pending[i]);
        pending.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Event generator
    // ------------------------------------------------------------------------
    localparam int SEEDS_FIRST = 0;
    localparam int TRACKS_FIRST = 1;
    localparam int INTERLEAVED = 2;

    word_t track_list[$];
    word_t seed_list[$];

    // Tracks from pile-up vertices, spread by their own resolution, and seeds
    // near those vertices as a z histogram would give them.
    function automatic void physics_event(int ntracks, int nseeds);
        real vertex_z[$];
        real vertex_t[$];
        int  nvertices;
        int  v;
        real sigma_z;
        real sigma_t;
        int  iz;
        int  it;

        track_list.delete();
        seed_list.delete();

        nvertices = (nseeds > 0) ? (nseeds * 4 + 4) / 5 : 12;
        for (int i = 0; i < nvertices; i++) begin
            vertex_z.push_back(random_gauss() * 6000.0);
            vertex_t.push_back(random_gauss() * 90.0);
        end

        for (int i = 0; i < nseeds; i++) begin
            if (i < nvertices)
                seed_list.push_back(seed_word(clamp16(vertex_z[i] + random_gauss() * 12.0),
                                              clamp16(vertex_t[i] + random_gauss() * 8.0)));
            else
                seed_list.push_back(seed_word(clamp16(random_gauss() * 6000.0),
                                              clamp16(random_gauss() * 90.0)));
        end

        for (int i = 0; i < ntracks; i++) begin
            iz = random_range(52, 255);
            it = chance(10) ? 0 : random_range(68, 170);
            sigma_z = 2048.0 / iz;
            sigma_t = (it > 0) ? 2048.0 / it : 100.0;
            if (chance(92)) begin
                v = $rtoi(nvertices * random_uniform() * random_uniform());
                track_list.push_back(track_word(clamp16(vertex_z[v] + random_gauss() * sigma_z),
                                                clamp16(vertex_t[v] + random_gauss() * sigma_t),
                                                iz, it, int'(random32())));
            end else begin
                track_list.push_back(track_word(clamp16(random_gauss() * 7000.0),
                                                clamp16(random_gauss() * 120.0),
                                                iz, it, int'(random32())));
            end
        end
    endfunction

    // Move track_list and seed_list into pending, each in its own order
    function automatic void merge_lists(int order);
        int total;
        total = track_list.size() + seed_list.size();
        for (int i = 0; i < total; i++) begin
            bit take_seed;
            if (seed_list.size() == 0)
                take_seed = 1'b0;
            else if (track_list.size() == 0)
                take_seed = 1'b1;
            else if (order == SEEDS_FIRST)
                take_seed = 1'b1;
            else if (order == TRACKS_FIRST)
                take_seed = 1'b0;
            else
                take_seed = random_range(1, track_list.size() + seed_list.size()) <= seed_list.size();
            if (take_seed)
                pending.push_back(seed_list.pop_front());
            else
                pending.push_back(track_list.pop_front());
        end
    endfunction

    function automatic void add_physics(int ntracks, int nseeds, int order);
        physics_event(ntracks, nseeds);
        merge_lists(order);
    endfunction

    // ------------------------------------------------------------------------
    // Common tasks
    // ------------------------------------------------------------------------
    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    // Every queued word sent and every expected word received
    task automatic wait_idle();
        while (send_queue.size() > 0 || model.expected.size() > 0)
            @(posedge clk);
    endtask

    task automatic wait_events_closed(int count);
        while (model.event_count < count)
            @(posedge clk);
    endtask

    // Reset of the minimum length, returning at its first low edge
    task automatic apply_reset(int length);
        int seen;
        while (in_reset || reset_request > 0 || ready_pending)
            @(posedge clk);
        seen = resets_seen;
        reset_request = length;
        while (resets_seen == seen)
            @(posedge clk);
    endtask

    // Reset of the minimum length whose edge E samples the result of the
    // given track index
    task automatic reset_at_result(int index);
        int seen;
        while (in_reset || reset_request > 0 || ready_pending)
            @(posedge clk);
        seen = resets_seen;
        reset_result_index = index;
        while (resets_seen == seen)
            @(posedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Run: workload
    // ------------------------------------------------------------------------
    // Design target for a 512-track event, from the specification's
    // section Design. The event rate allows 5,667 cycles, and the bench
    // holds the design to the tighter target.
    localparam int EVENT_CYCLES_TARGET = 4800;

    task automatic run_workload();
        int events;
        int longest;
        int phase_cycles;
        events = 4;
        max_cycles = 30000;
        for (int e = 0; e < events; e++) begin
            add_physics(512, SLOTS, SEEDS_FIRST);
            send_event();
        end
        wait_idle();

        if (trailer_cycles.size() < 3)
            fail("workload gave fewer than three trailers");
        longest = 0;
        for (int i = 1; i < trailer_cycles.size(); i++) begin
            $display("event %0d trailer at cycle %0d, %0d cycles after the previous one",
                     i, trailer_cycles[i], trailer_cycles[i] - trailer_cycles[i - 1]);
            if (trailer_cycles[i] - trailer_cycles[i - 1] > longest)
                longest = trailer_cycles[i] - trailer_cycles[i - 1];
        end
        $display("FIGURE event_cycles %0d", longest);

        if (longest > EVENT_CYCLES_TARGET)
            fail($sformatf("%0d cycles between trailers, over the design target of %0d cycles for a 512-track event",
                           longest, EVENT_CYCLES_TARGET));

        // Sum of the phases of a full event
        phase_cycles = (SLOTS + 2) + 17                    // seed load
                     + 3 * ((2 * MAX_TRACKS + 1) + 1 + 25) // annealing passes
                     + 3 * (1 + 74)                        // vertex updates
                     + (2 * MAX_TRACKS + 1) + 20           // assignment pass
                     + 3;                                  // hand-over
        if (longest > phase_cycles)
            fail($sformatf("%0d cycles between trailers, over the %0d that the event phases add up to",
                           longest, phase_cycles));
    endtask

    // ------------------------------------------------------------------------
    // Run: backpressure
    // ------------------------------------------------------------------------
    task automatic run_backpressure();
        int ntracks;
        int nseeds;
        max_cycles = 30000;
        for (int e = 0; e < 7; e++) begin
            gap_percent   = random_range(0, 4) * 20;
            ready_percent = random_range(1, 10) * 10;
            stall_percent = random_range(0, 3);
            hold_percent  = random_range(0, 100);
            junk_percent  = random_range(0, 100);

            case (random_range(0, 3))
                0:       ntracks = random_range(0, 8);
                1:       ntracks = random_range(9, 60);
                default: ntracks = random_range(61, 130);
            endcase
            nseeds = random_range(0, 4) == 0 ? random_range(0, 8) : random_range(9, SLOTS);

            if (chance(40))
                pending.push_back(config_word(random_range(0, 7), random_range(0, 7)));
            add_physics(ntracks, nseeds, random_range(0, 2));
            if (chance(30))
                pending.insert(random_range(0, pending.size()), reserved_word());
            if (pending.size() == 0)
                pending.push_back(config_word(6, 0));
            send_event();

            // Let the queue run low now and then so that events also arrive alone
            if (chance(30))
                while (send_queue.size() > 0)
                    @(posedge clk);
        end
        wait_idle();
    endtask

    // ------------------------------------------------------------------------
    // Run: reset
    // ------------------------------------------------------------------------
    task automatic run_reset();
        int closed;
        int holds;
        max_cycles = 30000;
        gap_percent   = 10;
        ready_percent = 60;
        hold_percent  = 50;
        junk_percent  = 100;

        // Traffic before any reset
        add_physics(40, 24, INTERLEAVED);
        send_event();
        add_physics(30, 128, SEEDS_FIRST);
        send_event();
        wait_idle();

        // Reset on the track stream, with a staged configuration to be cleared
        pending.push_back(config_word(CFG_TEMP1, 9));
        pending.push_back(config_word(CFG_THRESHOLD, 3));
        pending.push_back(config_word(CFG_OUTLIER, 0));
        add_physics(60, 64, INTERLEAVED);
        send_event();
        add_physics(300, 100, INTERLEAVED);
        send_event();
        closed = model.event_count;
        while (model.event_count == closed
               || model.current.track_words + model.current.seed_words < 100)
            @(posedge clk);
        apply_reset(4);
        $display("reset on the track stream at cycle %0d", reset_low_edge);
        add_physics(40, 20, INTERLEAVED);
        send_event();
        wait_idle();

        // Reset on the result stream
        add_physics(100, 128, TRACKS_FIRST);
        send_event();
        add_physics(30, 40, SEEDS_FIRST);
        send_event();
        closed = received_words;
        while (received_words < closed + 40)
            @(posedge clk);
        apply_reset(4);
        $display("reset on the result stream at cycle %0d", reset_low_edge);
        add_physics(25, 128, SEEDS_FIRST);
        send_event();
        wait_idle();

        // Reset in the second annealing pass, with another event loaded behind it
        gap_percent   = 0;
        ready_percent = 100;
        closed = model.event_count;
        add_physics(200, 128, SEEDS_FIRST);
        send_event();
        add_physics(40, 30, SEEDS_FIRST);
        send_event();
        wait_events_closed(closed + 1);
        closed = received_words;
        wait_cycles(780);
        if (received_words != closed)
            fail("results of the event under reset came out, so the reset missed its annealing passes");
        apply_reset(4);
        $display("reset in an annealing pass at cycle %0d", reset_low_edge);
        add_physics(50, 60, INTERLEAVED);
        send_event();
        gap_percent   = 10;
        ready_percent = 60;
        add_physics(20, 128, SEEDS_FIRST);
        send_event();
        wait_idle();

        // Reset with a result offered and res_ready high at edge E
        gap_percent   = 0;
        ready_percent = 100;
        holds         = reset_holds;
        add_physics(30, 3, SEEDS_FIRST);
        send_event();
        reset_at_result(20);
        $display("reset at track result 20 at cycle %0d", reset_low_edge);
        add_physics(30, 3, SEEDS_FIRST);
        send_event();
        wait_idle();
        if (reset_holds == holds)
            fail("res_valid low at edge E+1 of the reset at track result 20, so the held word went unchecked");

        if (resets_seen != 4)
            fail($sformatf("%0d resets seen instead of 4", resets_seen));
        foreach (ready_rise_edges[i])
            $display("reset %0d: trk_ready high at edge R+%0d", i, ready_rise_edges[i]);
    endtask

    // ------------------------------------------------------------------------
    // Run: config
    // ------------------------------------------------------------------------
    task automatic run_config();
        max_cycles = 30000;
        gap_percent   = 10;
        ready_percent = 70;

        // Writes between events, inside an event, twice to one register and on the last word
        pending.push_back(config_word(CFG_TEMP1, 6));
        pending.push_back(config_word(CFG_TEMP4, 2));
        physics_event(40, 24);
        merge_lists(INTERLEAVED);
        pending.insert(20, config_word(CFG_THRESHOLD, 40));
        pending.insert(45, config_word(CFG_THRESHOLD, 90));
        pending.push_back(config_word(CFG_OUTLIER, 10));
        send_event();

        // Staged values persist
        add_physics(40, 24, INTERLEAVED);
        send_event();

        // High value bits, ignored indices and a word that changes nothing
        pending.push_back(config_word(CFG_TEMP2, 'hfff7));
        pending.push_back(config_word(CFG_TEMP3, 'h0010));
        pending.push_back(config_word(CFG_THRESHOLD, 'h1234));
        pending.push_back(config_word(6, 'hffff));
        pending.push_back(config_word(7, 'h0001));
        add_physics(100, 48, SEEDS_FIRST);
        send_event();

        // Closed by a word of no effect, then writes that arrive while it waits
        gap_percent = 0;
        add_physics(30, 32, TRACKS_FIRST);
        pending.push_back(config_word(7, 'h00ff));
        send_event();
        pending.push_back(config_word(CFG_TEMP4, 5));
        pending.push_back(config_word(CFG_THRESHOLD, 20));
        add_physics(30, 32, SEEDS_FIRST);
        pending.push_back(config_word(CFG_TEMP1, 1));
        send_event();
        wait_idle();

        // Saturated sum, threshold 0
        gap_percent = 10;
        pending.push_back(config_word(CFG_OUTLIER, 'hffff));
        pending.push_back(config_word(CFG_THRESHOLD, 0));
        add_physics(30, 40, INTERLEAVED);
        send_event();

        // No outlier term, highest threshold
        pending.push_back(config_word(CFG_OUTLIER, 0));
        pending.push_back(config_word(CFG_THRESHOLD, 255));
        pending.push_back(config_word(CFG_TEMP1, 0));
        pending.push_back(config_word(CFG_TEMP2, 0));
        pending.push_back(config_word(CFG_TEMP3, 0));
        pending.push_back(config_word(CFG_TEMP4, 0));
        add_physics(30, 40, INTERLEAVED);
        send_event();
        pending.push_back(config_word(CFG_THRESHOLD, 100));
        add_physics(30, 40, INTERLEAVED);
        send_event();
        wait_idle();
    endtask

    // ------------------------------------------------------------------------
    // Run: sizes
    // ------------------------------------------------------------------------
    task automatic run_sizes();
        int first_trailer;
        int phase_cycles;
        max_cycles = 30000;
        gap_percent   = 5;
        ready_percent = 80;

        // Short events with every slot seeded
        add_physics(0, 128, SEEDS_FIRST);
        send_event();
        add_physics(1, 128, SEEDS_FIRST);
        send_event();
        add_physics(20, 128, SEEDS_FIRST);
        send_event();

        // Nothing but a closing word
        pending.push_back(config_word(6, 0));
        send_event();

        // Full track buffer, one seed too many
        add_physics(512, SLOTS + 1, INTERLEAVED);
        send_event();

        // One track too many, closed by the track beyond the limit
        add_physics(513, 128, SEEDS_FIRST);
        send_event();

        // Small events after the overflows
        add_physics(20, 0, TRACKS_FIRST);
        send_event();
        add_physics(1, 1, TRACKS_FIRST);
        send_event();
        wait_idle();

        // Back-to-back events with seeds and no tracks, timed
        gap_percent   = 0;
        ready_percent = 100;
        first_trailer = trailer_cycles.size();
        for (int e = 0; e < 3; e++) begin
            add_physics(0, SLOTS, SEEDS_FIRST);
            send_event();
        end
        wait_idle();
        if (trailer_cycles.size() - first_trailer != 3)
            fail($sformatf("%0d trailers from the three events without tracks", trailer_cycles.size() - first_trailer));

        // START raises no busy, so a pass without tracks ends on the
        // 16-cycle window, as the seed load does.
        phase_cycles = (SLOTS + 2) + 17          // seed load
                     + 3 * (1 + 1 + 17)          // annealing passes
                     + 3 * (1 + 74)              // vertex updates
                     + (2 * SLOTS + 1) + 20      // assignment pass, readout alone
                     + 3;                        // hand-over
        for (int i = first_trailer + 1; i < trailer_cycles.size(); i++) begin
            $display("event without tracks: trailer %0d cycles after the previous one, phases add up to %0d",
                     trailer_cycles[i] - trailer_cycles[i - 1], phase_cycles);
            if (trailer_cycles[i] - trailer_cycles[i - 1] > phase_cycles)
                fail($sformatf("%0d cycles between trailers of events without tracks, over the %0d that their phases add up to",
                               trailer_cycles[i] - trailer_cycles[i - 1], phase_cycles));
        end
    endtask

    // ------------------------------------------------------------------------
    // Run: extremes
    // ------------------------------------------------------------------------
    task automatic run_extremes();
        localparam int TILE_SLOTS = 2 * LANES;
        localparam int NODE_SLOTS = 4 * TILE_SLOTS;
        int corner_z[5] = '{32767, -32768, 32767, -32768, 0};
        int corner_t[5] = '{32767, -32768, -32768, 32767, 0};
        int scale[4]    = '{0, 1, 128, 255};
        int z;
        int t;
        max_cycles = 30000;
        gap_percent   = 10;
        ready_percent = 70;

        // Full-scale coordinates and inverse uncertainties
        for (int i = 0; i < 5; i++)
            pending.push_back(seed_word(corner_z[i], corner_t[i]));
        for (int i = 0; i < 48; i++) begin
            z = (i % 3 == 2) ? random_range(-32768, 32767) : corner_z[random_range(0, 4)];
            t = (i % 3 == 1) ? random_range(-32768, 32767) : corner_t[random_range(0, 4)];
            pending.push_back(track_word(z, t, scale[random_range(0, 3)], scale[random_range(0, 3)], i));
        end
        send_event();

        // Saturating accumulators: slot 0 takes p = 255 from 300 full-scale tracks.
        // Tracks with no resolution come before and after them, and the later
        // ones pull the clamped sums back, which only a clamp at every step gives.
        pending.push_back(config_word(CFG_OUTLIER, 0));
        pending.push_back(seed_word(32767, -32768));
        pending.push_back(seed_word(-32768, 32767));
        pending.push_back(seed_word(0, 0));
        for (int i = 0; i < 10; i++)
            pending.push_back(track_word(-20000, 25000, 0, 0, 'h1000 + i));
        for (int i = 0; i < 300; i++)
            pending.push_back(track_word(32767, -32768, 8, 8, 'h2000 + i));
        for (int i = 0; i < 40; i++)
            pending.push_back(track_word(-32768, 32767, 255, 255, 'h3000 + i));
        for (int i = 0; i < 10; i++)
            pending.push_back(track_word(-20000, 25000, 0, 0, 'h4000 + i));
        send_event();

        // Saturated quotient: |spz| reaches sp x 2^15, so the vertex stops at -32767
        pending.push_back(seed_word(-32768, 32767));
        pending.push_back(seed_word(0, 0));
        for (int i = 0; i < 270; i++)
            pending.push_back(track_word(-32768, 32767, 8, 8, 'h5000 + i));
        send_event();

        // Saturated quotients in every slot. Tracks with no resolution weight
        // every slot alike, wherever its seed lies.
        for (int i = 0; i < SLOTS; i++)
            pending.push_back(seed_word(random_range(-32768, 32767), random_range(-32768, 32767)));
        for (int i = 0; i < 60; i++)
            pending.push_back(track_word(-32768, -32768, 0, 0, 'h6000 + i));
        send_event();

        // Each lane's four divisions alternate in sign and saturation
        for (int i = 0; i < SLOTS; i++)
            pending.push_back(seed_word(-32768, 20000));
        for (int i = 0; i < 60; i++)
            pending.push_back(track_word(-32768, 20000 + random_range(-50, 50), 255, 255, 'h6100 + i));
        send_event();

        // Even and odd slots apart, so that slot A and slot B of a lane differ
        for (int e = 0; e < 2; e++) begin
            for (int i = 0; i < SLOTS; i++) begin
                if (i % 2 == e)
                    pending.push_back(seed_word(-32768, 20000));
                else
                    pending.push_back(seed_word(30000, -32768));
            end
            for (int i = 0; i < 80; i++) begin
                if (i % 2 == 0)
                    pending.push_back(track_word(-32768, 20000 + random_range(-50, 50), 255, 255, 'h6200 + i));
                else
                    pending.push_back(track_word(30000 + random_range(-50, 50), -32768, 255, 255, 'h6200 + i));
            end
            send_event();
        end

        // Equal seeds within a lane, across lanes, tiles and segment nodes
        pending.push_back(config_word(CFG_THRESHOLD, 0));
        for (int i = 0; i < SLOTS; i++) begin
            case (i)
                TILE_SLOTS, TILE_SLOTS + 1:
                    pending.push_back(seed_word(1000, 100));
                TILE_SLOTS + 2, TILE_SLOTS + 4:
                    pending.push_back(seed_word(-2000, -50));
                NODE_SLOTS - 1, NODE_SLOTS, SLOTS - 1:
                    pending.push_back(seed_word(5000, 0));
                TILE_SLOTS - 1, 2 * TILE_SLOTS - 1, 2 * NODE_SLOTS:
                    pending.push_back(seed_word(-9000, 300));
                default:
                    pending.push_back(seed_word(20000 + 100 * i, 1000 + 20 * i));
            endcase
        end
        for (int i = 0; i < 40; i++) begin
            case (i % 4)
                0:       z = 1000;
                1:       z = -2000;
                2:       z = 5000;
                default: z = -9000;
            endcase
            pending.push_back(track_word(z + random_range(-30, 30), random_range(-100, 300),
                                         random_range(60, 255), random_range(0, 255), i));
        end
        send_event();

        // Zero weight sums: no outlier term, tracks far from both seeds
        pending.push_back(config_word(CFG_OUTLIER, 0));
        pending.push_back(seed_word(0, 0));
        pending.push_back(seed_word(1000, 0));
        for (int i = 0; i < 30; i++) begin
            if (i % 3 == 0)
                pending.push_back(track_word(30000 - i, -30000, 255, 255, i));
            else
                pending.push_back(track_word(random_range(-40, 1040), random_range(-20, 20), 128, 128, i));
        end
        send_event();

        // No seeds, threshold 0, with and without an outlier term
        add_physics(20, 0, TRACKS_FIRST);
        send_event();
        pending.push_back(config_word(CFG_OUTLIER, 64));
        add_physics(20, 0, TRACKS_FIRST);
        send_event();

        // Three seeds at the highest temperature exponent; p = 85 against thresholds 85 and 86
        pending.push_back(config_word(CFG_OUTLIER, 1));
        pending.push_back(config_word(CFG_THRESHOLD, 85));
        for (int i = 0; i < 4; i++)
            pending.push_back(config_word(i, 15));
        add_physics(30, 3, INTERLEAVED);
        send_event();
        pending.push_back(config_word(CFG_THRESHOLD, 86));
        add_physics(30, 3, SEEDS_FIRST);
        send_event();
        wait_idle();
    endtask

    // ------------------------------------------------------------------------
    // Run: reserved
    // ------------------------------------------------------------------------
    task automatic run_reserved();
        max_cycles = 30000;
        gap_percent   = 20;
        ready_percent = 60;
        junk_percent  = 50;

        // Reserved words among tracks and seeds
        add_physics(30, 10, INTERLEAVED);
        for (int i = 0; i < 5; i++)
            pending.insert(random_range(0, pending.size()), reserved_word());
        send_event();

        // Closed by a reserved word
        add_physics(20, 12, INTERLEAVED);
        pending.push_back(reserved_word());
        send_event();

        // A reserved word alone
        pending.push_back(reserved_word());
        send_event();

        // Closed by a seed beyond the slots
        add_physics(10, 0, INTERLEAVED);
        physics_event(0, SLOTS + 2);
        merge_lists(SEEDS_FIRST);
        send_event();

        // Seeds beyond the slots among the tracks, closed by a reserved word
        add_physics(15, SLOTS + 5, INTERLEAVED);
        pending.push_back(reserved_word());
        send_event();

        wait_idle();
    endtask

    // ------------------------------------------------------------------------
    // Run: saturate
    // ------------------------------------------------------------------------
    task automatic run_saturate();
        word_t physics[$];

        // Room for one accepted word every two cycles
        max_cycles = 150000;
        ready_percent = 70;

        // Reserved-word count past its limit
        // Sixteen bursts of 4,096 take the count to 65,535 and one word beyond.
        // Four single words follow among the later tracks and seeds, so 65,540
        // are dropped in all and the trailer must still read 65,535.
        add_physics(24, 12, INTERLEAVED);
        physics = pending;
        pending.delete();
        foreach (physics[i]) begin
            if (i < 16)
                repeat (4096) pending.push_back(reserved_word());
            else if (i % 4 == 0 && i < 32)
                pending.push_back(reserved_word());
            pending.push_back(physics[i]);
        end
        send_event();

        // Count from 0 again
        add_physics(10, 4, INTERLEAVED);
        for (int i = 0; i < 3; i++)
            pending.insert(random_range(0, pending.size()), reserved_word());
        send_event();
        wait_idle();
    endtask

    // ------------------------------------------------------------------------
    // Run: seedorder
    // ------------------------------------------------------------------------
    task automatic run_seedorder();
        max_cycles = 30000;
        gap_percent   = 0;
        ready_percent = 8;
        hold_percent  = 100;
        for (int e = 0; e < 5; e++) begin
            add_physics(40, 128, SEEDS_FIRST);
            send_event();
        end
        while (send_queue.size() > 0)
            @(posedge clk);
        ready_percent = 100;
        wait_idle();

        $display("track words held back by trk_ready for %0d cycles", stalled_offers);
        if (stalled_offers < 200)
            fail("the stream was never held back, so no event waited behind a loaded one");
    endtask

    // ------------------------------------------------------------------------
    // Run: random
    // ------------------------------------------------------------------------
    task automatic run_random();
        int ntracks;
        int nseeds;
        max_cycles = 40000;
        for (int e = 0; e < 10; e++) begin
            while (send_queue.size() > 0)
                @(posedge clk);

            gap_percent   = random_range(0, 4) * 15;
            ready_percent = random_range(2, 10) * 10;
            stall_percent = random_range(0, 2);
            hold_percent  = random_range(0, 100);
            junk_percent  = random_range(0, 100);

            case (random_range(0, 9))
                0:       ntracks = random_range(510, 514);
                1, 2:    ntracks = random_range(0, 3);
                default: ntracks = random_range(4, 120);
            endcase
            case (random_range(0, 5))
                0:       nseeds = random_range(SLOTS - 1, SLOTS + 2);
                1:       nseeds = random_range(0, 2);
                default: nseeds = random_range(3, SLOTS);
            endcase
            add_physics(ntracks, nseeds, random_range(0, 2));

            for (int i = random_range(0, 3); i > 0; i--) begin
                case (random_range(0, 3))
                    0:       pending.insert(random_range(0, pending.size()),
                                            config_word(random_range(0, 7), random_range(0, 15)));
                    1:       pending.insert(random_range(0, pending.size()),
                                            config_word(CFG_OUTLIER, random_range(0, 400)));
                    2:       pending.insert(random_range(0, pending.size()),
                                            config_word(CFG_THRESHOLD, random_range(0, 255)));
                    default: pending.insert(random_range(0, pending.size()), reserved_word());
                endcase
            end
            if (pending.size() == 0)
                pending.push_back(reserved_word());
            send_event();

            // A reset now and then, wherever the traffic happens to be
            if (chance(20)) begin
                wait_cycles(random_range(0, 3000));
                apply_reset(4);
                $display("reset at cycle %0d", reset_low_edge);
            end
        end
        wait_idle();
    endtask

    // ------------------------------------------------------------------------
    // Test program
    // ------------------------------------------------------------------------
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 64'h9e3779b97f4a7c15 ^ longint'(seed);
        void'(random32());

        model = new();
        errors          = 0;
        cycle           = 0;
        accepted_words  = 0;
        received_words  = 0;
        received_events = 0;
        last_progress   = 0;
        stalled_offers  = 0;
        resets_seen     = 0;
        in_reset        = 1'b0;
        ready_pending   = 1'b0;
        offering        = 1'b0;
        stall_count     = 0;
        reset_holds     = 0;
        previous_rst_n  = 1'b0;
        previous_valid  = 1'b0;
        previous_taken  = 1'b0;
        previous_word   = '0;
        first_word_after_reset   = 1'b0;
        first_result_after_reset = 1'b0;
        reset_result_index       = -1;

        max_cycles    = 30000;
        stall_limit   = 12000;
        gap_percent   = 0;
        ready_percent = 100;
        stall_percent = 0;
        junk_percent  = 0;
        hold_percent  = 0;

        scan_en   = 1'b0;
        scan_in   = '0;
        trk_valid = 1'b0;
        trk_type  = '0;
        trk_last  = 1'b0;
        trk_data  = '0;
        res_ready = 1'b0;
        rst_n     = 1'b0;

        // Power-on reset
        reset_request = 7;
        while (resets_seen == 0 || reset_request > 0 || !rst_n)
            @(posedge clk);
        resets_seen = 0;

        $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
        case (test_name)
            "workload":     run_workload();
            "backpressure": run_backpressure();
            "reset":        run_reset();
            "config":       run_config();
            "sizes":        run_sizes();
            "extremes":     run_extremes();
            "reserved":     run_reserved();
            "saturate":     run_saturate();
            "seedorder":    run_seedorder();
            "random":       run_random();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        // Nothing more may come out
        ready_percent = 100;
        stall_percent = 0;
        wait_cycles(64);
        if (model.expected.size() != 0 || send_queue.size() != 0)
            fail($sformatf("%0d words still expected, %0d not sent", model.expected.size(), send_queue.size()));

        $display("%0d cycles, %0d track words accepted, %0d result words in %0d events received",
                 cycle, accepted_words, received_words, received_events);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
