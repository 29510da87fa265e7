==================================
Flandreau-TVA verification plan
==================================

1 Testbench
===========

The top-level testbench ``tva_tb`` drives the track stream and takes the
result stream of one instance of ``tva``. Its scoreboard is the reference
model ``tva_model``, a SystemVerilog package written from the
specification, which turns every accepted track-stream word into the
expected result words of its event. Every received word is compared in
order, with its type, its last flag and its data. Each run ends with
``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog. The tile is tested
where it stands, in all sixteen copies.

2 Runs
======

The runs are listed below with the review findings that each covers. The
review findings are given in the design review record.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - What it checks
     - Findings
   * - ``test=workload``
     - Back-to-back events of 512 tracks and 32 x ``LANES`` seeds with the
       results always taken. Prints ``FIGURE event_cycles`` and fails when
       the interval between trailers exceeds the specification's design
       target of 4,800 cycles or the phase table's total.
     - R1, R4
   * - ``test=backpressure +seed=2``, ``+seed=3``
     - Random ``res_ready`` and input gaps on events of random size. Every
       word once and in order.
     - R3
   * - ``test=reset``
     - Resets of four cycles in mid-traffic on the track stream, on the
       result stream and in an annealing pass, each followed by an access in
       the first cycle after ready or valid rises. A fourth reset starts at
       an edge at which the result of track index 20 is offered and
       ``res_ready`` is high, and the word must stay unchanged while
       ``res_valid`` is still high. Reset counts of section 8 of the
       specification.
     - R2
   * - ``test=config``
     - Configuration words between and inside events, two writes to one
       register, a configuration word as an event's last word.
     - none
   * - ``test=sizes``
     - Events of 0, 1, 20, 512 and 513 tracks and of 0, 32 x ``LANES`` and
       more seeds, with the readout held open in short events. Three
       back-to-back events with every slot seeded and no tracks close the
       run, and their trailer interval is held to the phase total of 613
       cycles.
     - R5, R7
   * - ``test=extremes``
     - Full-scale z and t, inverse uncertainty 0 and 255, chi-square and
       accumulator saturation, saturated and alternating-sign divisions in
       every slot, zero sums, ties within a lane, a tile and across
       segment nodes, threshold 0, outlier term 0, no seeds, few seeds at a
       high temperature exponent.
     - R6, S3
   * - ``test=reserved``
     - Reserved words, ``trk_last`` on a reserved word and on words beyond
       the track and seed limits.
     - R7, S4
   * - ``test=saturate``
     - One event of 24 tracks, 12 seeds and 65,540 reserved words, of which
       five arrive after the reserved-word count has reached 65,535. The
       trailer must hold the count at 65,535. A short event with three
       reserved words follows, and its count starts again from 0. The run
       takes about 100,000 cycles, the longest of all runs.
     - none
   * - ``test=seedorder``
     - Back-to-back events with seeds first and slow results, so that a
       waiting event's seeds would be overwritten by the next one.
     - R4
   * - ``test=random +seed=4``, ``+seed=5``
     - Random mixes of all of the above with resets at random times.
     - R2

3 Mutants and coverage
======================

The mutant analysis of the sign-off command (``signoff run signoff/tva.toml
--only mutants``) was run at commit 9f42b7e. It caught 27 of 30 mutants over
all modules and 17 of 20 in control logic, against bars of 26 and 14. The
survivors are listed below with the reason why no output changes.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Reason
   * - Product-stage clock gate of a lane held open
     - The product register then loads every cycle, but its only reader,
       the probability register, loads exactly one cycle after each product
       load, when the product holds the same value as in the design.
   * - Result memory chip enable held on, vertex memory chip enable held on
     - Writes are unchanged. The extra reads change the memory output only
       in cycles in which nothing samples it, and the ``scan_en`` term
       matters only in ``shift`` mode.
   * - Divider sign and saturation flags loaded on every cycle (three
       mutants)
     - Within one division the selected accumulator and the weight sum
       cannot change, because UPDATE is sent only while every tile is idle.
       The flags therefore read the same at every edge of a division.

Coverage (``--only coverage``, same commit) reached 99.89% of lines and
99.53% of branches. Two branches cannot be reached. The sequencer's
default state arm is never taken, because its state register holds only
the eleven defined codes. The tile's comparison of the unused fourth lane
candidate is never true at three lanes, because that candidate carries the
largest key.

The tile has its own analysis (``signoff run signoff/tva_tile.toml --only
mutants``), which runs this testbench with the mutated tile in all sixteen
places. Its results are given below.

.. table:: Mutant analysis of the tile

   ==================  ===========  ==============  =========
   Commit              All modules  Control logic   Survivors
   ==================  ===========  ==============  =========
   9ea7c2a             28 of 30     17 of 20        5
   9fa429c             29 of 30     17 of 20        4
   ==================  ===========  ==============  =========

The bars are 26 of 30 and 14 of 20. At 9ea7c2a one survivor made START
count as an annealing word, so that a tile raised ``ret_busy`` for 17
cycles after START. Inside a pass with tracks that busy is hidden by the
tracks' own, so only a pass without tracks lasts longer. The sizes run now
times back-to-back events without tracks. They take 610 cycles against the
phase total of 613, and 634 with the mutant.

The four survivors below change no output of the top. They are not
equivalent at the tile's own ports, because each of them changes a tile
output under some sequence of tile inputs that the band never sends. The
tool's proof takes those inputs as free and therefore cannot replace them.

.. list-table:: Surviving mutants of the tile
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Reason
   * - Clock of the t register of lane 1, slot A, inverted in its clock
       gate
     - The register loads at the falling edge of the cycle in which its gate
       is enabled, with the value that it would load at the next rising
       edge, so only its readers at that rising edge could differ. Its
       readers are the lane's difference register, loaded by a track word,
       and the readout register, loaded by a readout beat. It is written by
       CLEAR, by SEED and by the vertex write at update count 32. Seeds,
       tracks, updates and readout beats are issued in separate phases, and
       each phase ends only when the pipeline is empty and no tile is busy
       (specification, section 4.1). The write at count 32 lies inside the
       update's busy time, so no read falls in a cycle with a write.
   * - Reset of the tile's readout request register lost
     - At the first reset edge the register takes the segment node's request
       instead of 0, so ``ret_rd`` can hold a beat for one more cycle
       while ``ret_rd_valid`` is held low. This happens while the reset is
       still low. The segment node's readout valid and the hub's readout return
       take the reset at the same edge as the tile, and the hub never
       samples that beat. After the reset the register follows its input,
       which the segment node has cleared.
   * - Saturation flag of lane 1's divider loaded at the 15 steps of a
       division instead of at its first cycle
     - The quotient is read only at the first count of the next division,
       after all 15 steps. The accumulator and the weight sum cannot change
       within a division, for the reason given for the divider flags above,
       so the overflow compare gives the same result at every step as at
       the first cycle. After a reset in an update, the next UPDATE starts
       its count at 0 again.
   * - Reset of the tile's track tokens lost
     - The tokens shift during reset instead of clearing. The input valid
       register is cleared at the first reset edge, so only words already
       in flight remain, and after a reset of four cycles the last of them
       leaves as a stray ``ret_valid`` within two cycles of the tile
       leaving reset. A probe of the reset run showed it in all four tiles
       of segment node 0. The hub takes the stray word while the sequencer is
       idle. It advances the read pointer of the track ring and sends a
       normalizer that no tile accumulates, because the annealing tokens
       are still cleared. The sequencer restarts both ring pointers with
       ``pass_start`` before every pass, and no event can reach its first
       pass in the few cycles that the stray word takes to pass the hub.

4 Flat timing and IR sum
========================

The top is signed off with the tile's Liberty view, so paths inside the
sixteen tiles and the clock arrival at their registers are not seen at the
top. A flat OpenSTA run of ``scripts/check_flat_timing.sh`` covers them. It
reads both levels' final netlists and the top's parasitics, and reads the
tile's parasitics once for each copy under its instance path. The top's SDC
is read for the mode with ``scan_en`` held by case analysis, and clocks are
propagated. One corner is loaded in each session, and the check runs once
for each mode and corner. Its limits are given below.

.. table:: Flat timing limits

   ====================================================  ==================
   Item                                                  Limit
   ====================================================  ==================
   Setup and hold slack, func and shift at SS and FF     not negative
   Slew at every cell pin of both levels                 its Liberty limit
   Drivers with loads and without parasitics             none
   Clock insertion delay, all registers of both levels   at most 595 ps
   Clock skew, all registers of both levels              at most 100 ps
   Port registers' arrival from their mean               within 25 ps
   Clock arrival at each tile's clock pin                at most 360 ps
   ====================================================  ==================

A run without parasitics has ideal clocks and wires, and its clock items
are reported as not measurable and fail.

The port delays count from the mean clock arrival over the top's own
registers, as the interface description defines the reference (section
1.2). The top's sign-off takes that mean with the tiles and memories as
macros. In the flat run the SDC's own mean would take in the 31,728 tile
registers as well, 10.3 ps earlier at FF in run top-view-error-1, which
moves the budgets themselves rather than the analysis. So the flat script
first finds the top register nearest the top's mean, with the clock alone,
and hands it to the SDC as the reference pin. Up to run top-signoff-7 the
flat run used the mean over both levels, and its hold misses at the input
ports (-6.4 ps at FF) came from that difference alone.

Each run also writes the worst slack through every port and through every
tile pin. ``make view-error`` reads the top's final database with the
tiles' views at SS and FF (``scripts/tile_view_slack.tcl``) and
``scripts/view_error.py`` gives the distribution of the view's error, the
slack through the view less the flat slack, pin by pin. The script fails
when the two tables do not list the same pins or hold a line that it
cannot read. It was seen to fail on a view table cut to 100 lines (3,229
pins only in the flat table) and on one with a slack that is not a number.

A tile's clock pin has no arrival of its own in the flat netlist, so the
tile clock pin item reads, for each of the sixteen tiles, the earliest
midpoint of early and late arrival at the cells on the tile's clock net.
That figure also counts the tile's own wire from its pin to those cells,
so it can only read later than the pin. Fewer than sixteen tiles with an
arrival fail the item. It was first run on the routed top of run
top-signoff-2, whose tree builder's tree the top's report put at 321.8 to
370.0 ps at SS, and it failed there with 321.5 to 369.9 ps.

The tile's timing views have scalar checks, written with no slew at the
pins. The views that the top's flow and sign-off read give each tile input
but ``clk`` a slew limit of 110 ps, so that the flow buffers the top nets
into tiles and sign-off's slew check covers those pins; the hand-off views
carry no such limit. The 110 ps bounds the edge, not its effect on the
tile's input cells, so the flat run still holds those cells to their own
limits.
Drivers that the annotation report lists without parasitics count only
where their net reaches a load: the tree builder's dummy loads
(``clkload*``) drive nothing. A line of either report that the script
cannot read stops the run as a failure.

These two items were first run on the routed top before its ECO stage
(database ``5_3_fillcell.odb`` of run top-route-2, the router's own
extraction, func at SS). The slew item failed with 565 pins over their
limit, the worst 663.6 ps at the input of a tile's hold buffer, behind a
top net that runs along the band to four tiles. The parasitics item
failed on one partly annotated driver, the trunk buffer, whose instance
and net bore the same name in that database (``flow/top/final_rc.tcl``
renames the instance before the final files are written). The other
2,715 listed drivers were dummy loads. On the routed top of run
top-signoff-1 the clock items pass (insertion at most 580.3 ps, skew
97.8 ps, port registers 24.6 ps from their mean), while setup misses by
47.5 ps at SS and hold by 13.0 ps at FF, and 2,715 drivers have no
parasitics. The setup miss lies on segment node 3's forward path into a
tile, which the top's timing through the tile's views shows 45 ps better.

The top's own Liberty views are checked against the same flat run by
``make check-view`` (``scripts/check_top_view.sh``). It reads each view and
the top's LEF in a session of its own, places the block in a one-instance
wrapper with the driving cells, loads, clock uncertainty, derates and port
delays of the interface description, and compares the setup and hold
slack of every port with the flat run's port table at SS and FF. A port
more than 5 ps off fails the check, and so does a port with a figure on
one side only; checks with no path on either side (``scan_en``, held low
in ``func``) are listed. It also compares the LEF's outline and pin shapes
with the final database, and a version of the LEF with ``res_ready``
moved was seen to fail that part. In run top-signoff-11 the timing part
was seen to fail on views of ``write_timing_model`` alone written with the
constraints' driving cells left in (764 of 854 checks over 5 ps at SS,
746 at FF, median +22.0 ps at SS) and without them (540 and 465). The views that the flow now builds take their arcs
from a flat reading at the interface's port conditions, so the check
tests them at those conditions only.

The static IR drop is budgeted as 2% of the supply at the top and 1% in the
tile. ``scripts/check_ir_sum.py`` adds, for each rail, the tile's worst drop
to the top's drop at each tile copy, and holds the sum to 3% of the supply.
It reads each level's whole sign-off run, and a missing report or figure
fails the check. Where the top's voltage file is missing, the top's worst
drop is used instead, which gives an upper bound. On run top-signoff-1
the sum is 0.74% on VDD and 0.62% on VSS.

5 Not covered
=============

The wrap of the event number at 4,096 is not reached by any run, because
such a run would exceed the time budget. The scan shift mode is not
simulated by this testbench. The scan chains of both levels are flushed on
the netlists of their final databases (``6_final.odb``, the netlists that
are handed off) by ``scripts/check_scan_shift.sh`` instead (tile: 8
chains, top: 16 chains), with the tile chains of the top not traced
through the tiles. The check raises ``scan_en`` before the shift and lowers it after,
and asserts that every change meets the timing of section 1.1 of the
interface description, which is what the flow's multicycle on ``scan_en``
relies on. A run in which no change is checked fails. The runs of the check
are listed below.

.. list-table:: Scan shift check runs
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it checks
   * - ``make scan-shift``, ``make scan-shift-top``
     - Every chain gives its pattern back after as many shifts as it has
       flip-flops. Both changes of ``scan_en`` lie 650 ps after a rising
       edge, and the run prints ``PASS scan_en``.
   * - ``+clock_period=941`` on the placed tile
     - The clock runs at the functional period, so each change of
       ``scan_en`` has rising edges 941 ps apart around it and comes 291 ps
       before the next one. The run must end with ``FAIL scan_en`` lines and
       ``SCAN FAIL``.

The testbench runs on the RTL only. The four-state reset check
(``scripts/check_reset_x.sh``, ``make reset-x``) simulates the final
netlists of both levels together, the top's with sixteen copies of the
tile's, from a start in which every register is unknown. After a reset
of eight cycles, ``trk_ready``, ``res_valid``, ``res_type`` and
``res_last`` must be known in each of 50 idle cycles. Continuous integration runs early forms
of both checks (``make scan-shift-early`` and ``make reset-x-early``) on
the placed tile and the synthesized top, which a short run can build.
