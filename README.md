# Flandreau-TVA

Flandreau-TVA is the pile-up track-to-vertex associator of a vertex trigger
processor, built as an ASAP7 hard macro at 1.063 GHz (941 ps). It takes the
tracks of one event on a 64-bit valid/ready stream, settles their vertex
weights by three passes of deterministic annealing over 96 vertex slots, and
returns one result word for every track, one record for every slot and a
trailer. The top, `tva`, holds eight SRAMs, the loader, sequencer, hub and
streamer in a central band between two rows of eight hardened tiles,
`tva_tile`, of three lanes each.

![Final top of run top-eco-14](runs/top-eco.png)

Release 1.0. Both levels are signed off with the release bars and nothing
open: runs tile-signoff-10 and top-signoff-11 gave SIGNOFF PASS with
`--release` (`make -k signoff TOP_LATE_CORES=12 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release` at commit 95deb38), and every own check of the
same make passed, the top's view check among them. The design, flow and
views of release 1.0 are those of commit 95deb38; the commits after it add
the run records and documents only. The tile is that of run top-eco-13,
built from an empty folder; the top is that of run top-eco-14. The top's
setup at SS is +20.2 ps and its hold at FF +6.9 ps. Flat timing over both
levels passed in both modes at SS and FF (setup +1.1 ps, hold +6.1 ps,
skew 72.4 ps at SS). Release 1.0 holds the RTL, the reference model, the
specification and interface description, the flow that builds both levels
and their hand-off views (`make handoff`: GDS, LEF, Liberty at SS and FF
and the tile's at TT, netlists, SPEF and SDC of each level, listed with
sizes and hashes in `build/handoff/MANIFEST` and in run top-signoff-11's
record), and the LEF and Liberty views under `views/`. One release bar is
not met: the release databases were not rebuilt from an empty folder in
one piece at the release commit, which takes about 9 hours (Not done,
below).

The top's Liberty views now take every setup, hold and clock-to-output
arc from the flat timing of both levels at the constraints' driving cells
and loads, with a second clock-to-output arc for the earliest path, so
that hold at the chip counts from it. Through the views, every one of the
854 port checks reads within 0.1 ps of flat timing at SS and FF (692 and
461 checks were over 5 ps with the views of run top-signoff-10).

The top of these runs was built from an empty folder in run top-eco-13
and finished in run top-eco-14 from that run's stamps. Its register tree
arrives with the tiles' registers (4.1 ps apart at SS, 41.5 ps in run
top-signoff-8), since the tree stage takes the H-tree's routing offset
off its target (commit 6d2c369). Its timing pass repeats on extracted
wires: the loop stage met setup and slew at SS after two slew passes
(-24.8, -5.6, then +15.4 ps), and a hold round at FF followed. Each
pass that routes again lands below its own figure (25.7 ps in the first
pass), because the pass's legalization moves cells that it did not
change, and their nets are routed again (section 3 of run top-eco-14).

The RTL is frozen at commit bdd06fc.

## Targets and results

The table gives each target as the requirements state it against the
figure of the signed-off databases and the run that gave it. Runs
tile-signoff-10 and top-signoff-11 were made with the release bars at
commit 95deb38, on the tile of run top-eco-13 and the top of run
top-eco-14; the flat figures and the view check come from the own checks
of the same make. The figures equal those of runs tile-signoff-9 and
top-signoff-10 on the same databases.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Event time, 512 tracks | at most 4,800 cycles | 4,541 cycles | top-signoff-11 |
| Bench runs | all pass | 12 of 12 | top-signoff-11 |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | top-signoff-11 |
| Mutants caught, tile | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | tile-signoff-10 |
| Line and branch coverage | 90% | 99.89%, 99.53% | top-signoff-11 |
| Tile synthesized cells | at most 81,000 | 24,029 | tile-signoff-10 |
| Cells of both levels | about 447,000 | 379,014 after layout; three lanes a tile was the sizing choice at first synthesis | top-signoff-11 |
| Top die | roughly 2.5:1, channels of 10 um at most | 554.7 x 250.6 um (2.214:1), because the memories stand upright in a 60.48 um band; channels 9.72 um | top-signoff-11 |
| Die area goals | tile at most 5,300 um2, top at most 139,500 um2 | 5,292.5 um2, 138,982.6 um2 | tile-signoff-10, top-signoff-11 |
| SLVT share | at most 25% | tile 13.9%, top 11.2% | top-signoff-11 |
| Tile utilization, aspect | 58%, 1:1.5 | 58.0%, 1:1.500 | top-signoff-11 |
| Tile setup and hold, routed | not negative | +1.0 ps setup SS, +5.7 ps hold FF | tile-signoff-10 |
| Tile clock latency from its pin | at most 200 ps | 166.2 ps at SS | tile-signoff-10 |
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS | tile-signoff-10 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS | top-signoff-11 |
| Top setup at SS, routed | not negative | +20.2 ps | top-signoff-11 |
| Top hold, routed | not negative | +6.9 ps FF | top-signoff-11 |
| Clock slew at registers | at most 60 ps | 59.1 ps | top-signoff-11 |
| Clock to tile pins | at most 360 ps | 287.2 to 296.3 ps at SS | top-signoff-11 |
| Port registers from their mean | at most 25 ps | 5.2 ps SS, 4.3 ps FF | top-signoff-11 |
| Top DRC, LVS, router markers | none | none | top-signoff-11 |
| Static IR drop, worst rail over the block | at most 2% in the top, 3% summed at a tile | band 1.34%; at the tiles 0.70% VDD and 0.62% VSS summed | top-signoff-11 |
| Flat setup and hold, both levels | not negative | +1.1 ps setup SS, +6.1 ps hold FF | top-signoff-11 |
| Insertion and skew, both levels | 595 ps and 100 ps | 518.9 ps and 72.4 ps at SS | top-signoff-11 |
| Top views against flat timing | every port within 5 ps (own check) | 854 of 854 checks within 0.09 ps at SS and FF | top-signoff-11 |
| Release bars | SIGNOFF PASS with `--release`, nothing open | both levels | tile-signoff-10, top-signoff-11 |
| Power, sustained workload | not budgeted | 175.5 mW, 162.0 mW of it in tiles and memories | top-signoff-11 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, memory wrappers and behavioural memory models |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench |
| `doc/` | specification, interface, design review, verification plan |
| `flow/` | OpenROAD-flow-scripts settings, constraints and Tcl hooks of the tile, the top and both |
| `scripts/` | floorplan and scan checks, integration steps |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off of both
levels), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog and KLayout, and ImageMagick to scale
the layout pictures. `.ci/run` installs make, Python, Tcl and git
where they are missing and stops on any other missing tool.

## Test command

`make ci` runs the integration steps: the testbench, coverage and mutant
analysis under `signoff`, the tile through placement, the early constraint
checks of both levels, the floorplan and scan checks, the scan shift
simulation of the tile and the four-state reset check. `.ci/run` calls it.

Other targets: `make tile-views`, `make top-route`, `make top-eco`,
`make top-eco-timing`, `make top-eco-loop`, `make top-final`, `make scan-shift-top`,
`make function`, `make early`, `make checks`, `make handoff` (every
hand-off view of both levels into `build/handoff/` with a manifest) and
`make handoff-views` (renews the committed LEF and Liberty under
`views/`). `make -k signoff` rebuilds both levels from the RTL to GDS,
builds the hand-off views, runs `signoff` on each level, and then the own
checks across them: scan shift of both levels, reset-X, the floorplan,
scan and SLVT checks of both final databases, flat timing of both levels
in both modes at SS and FF, the tile views' error at every tile pin
(`make view-error`), the top's views against flat timing and its LEF
against the database (`make check-view`), and the IR sum.

`make -k signoff` refuses `-j`: each stage sets its own thread count.
Pin `TOP_LATE_CORES` and `SIGNOFF_JOBS` on the command line; runs repeat
figure for figure at fixed counts. `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv` from both levels' runs, and `SIGNOFF_FLAGS=--release`
applies the release bars. Each stage of both levels keeps a hash of its
inputs' content and runs again only when that changes. The top's
synthesis hashes `flow/top/top.mk`, so its stages from the clock tree on
stand in `flow/top/late.mk`, whose recipes are not hashed: a changed
recipe there needs its stage's stamp under `build/top` removed.

The signed-off figures above come from `make -k signoff TOP_LATE_CORES=12
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release` at commit 95deb38 (runs
tile-signoff-10 and top-signoff-11). `signoff` does not record in a
release run, so `runs/signoff.csv` holds the figures of runs tile-signoff-9
and top-signoff-10 (`SIGNOFF_FLAGS=--record` at commit 7eaa05f), which the
release run read again within the record's bounds. Its stages were found
unchanged from those that the same command built at commit e084ab5 in run
top-eco-14, which went on from the stamps of run top-eco-13 (an
empty-folder build at 84f1f1e, stopped in the loop stage). Empty-folder
builds at commits 84b6951 and 84f1f1e, on two machines, wrote the same
figures stage by stage, and the second round of the timing pass the same
database, bit for bit.

## Closed and open

Closed:

- specification, interface description (with the port timing reference
  and the scan test procedure), integration notes, design review record
  and verification plan; RTL frozen at bdd06fc
- RTL of both levels at full size, with three lanes a tile
- reference model and testbench, 12 runs passing, mutant and coverage bars
  met at both levels
- tile: clock tree, routing, GDS, views written one corner a session, and
  a whole sign-off run with SIGNOFF PASS, its views rebuilt and compared
  and its figures recorded (run tile-signoff-9)
- top: floorplan with a 60.48 um band, scan chains, a placed trunk and
  H-tree in the strip of rows below the memories, port registers on
  mirror-image branches, a register tree aimed with the H-tree's routing
  offset, routing, ECO, a timing pass in two rounds and a loop on
  extracted wires, a hold round at FF, GDS, and SIGNOFF PASS with its
  figures recorded (run top-signoff-10; release bars in run
  top-signoff-11)
- flat timing over both levels in func and shift mode at SS and FF
  (run top-signoff-11)
- hand-off views of both levels built by `make handoff`, LEF and Liberty
  committed under `views/` and compared at sign-off; the top's Liberty
  arcs read from flat timing over both levels, and its view check passing
  at SS and FF with every port within 0.1 ps (run top-signoff-11)
- release 1.0: both levels give SIGNOFF PASS with `--release` and nothing
  pending (runs tile-signoff-10 and top-signoff-11)
- own checks: floorplan, scan and SLVT of both levels, shift simulation of
  every chain of both levels with an assertion on the timing of
  `scan_en`, reset-X, IR sum over both levels, flat timing with slew,
  parasitics, insertion, skew, tile clock pins and port registers, the
  tile views' error at every tile pin, and the top's LEF against its
  database

Open: `signoff/pending` is empty.

Not done:

- one `make -k signoff` from an empty folder in one piece, at the release
  commit: it takes about 9 hours (below), longer than one session on this
  machine, at whose end every run stops. The signed-off databases come
  from run top-eco-13 (from an empty folder, stopped in the loop stage)
  and the same build folder's stamps in run top-eco-14, with no stage's
  inputs changed in between but the loop's comment. A build from an empty
  folder at commit 95deb38 (run top-eco-15) was started beside the release
  run and stopped unfinished in the top's timing pass, after 3 hours 56
  minutes; up to the top's ECO its databases equal the signed-off ones
  bit for bit. Its stage stamps are kept, so that a later make can go on
  from them

Weaknesses:

- each ECO repair sees the nets that it makes without wires, so its own
  slack figure is optimistic until the next extraction
- the ECO's first two rounds load both corners in one session, and only
  the third round judges hold at the fast corner alone
- the signed-off top has +6.9 ps of hold at FF and +1.1 ps of flat setup
  at SS, on the tile's own broadcast path (`norm_t_probability` into
  `term_t`, +1.0 ps in the tile alone); the clock slew at the top's
  registers is 59.1 ps against 60 ps (47.6 ps in run top-signoff-7). The
  worst pin is `g_segment[0].u_segment.segment_busy`, at the far end of
  the leaf net `clknet_leaf_24_clk_trunk_regs` (13 registers, 22.1 fF),
  whose edge slows from 17.4 ps at the leaf buffer to 58.8 ps there in a
  path report at TT on the final top of run top-eco-14, with 18.6 ps of
  wire delay: that register stands far from its leaf's other loads
- the top's Liberty views are exact only at the constraints' port
  conditions: `BUFx4_ASAP7_75t_R` on every input, 4 fF on `trk_ready`
  and 10 fF on the other outputs. The setup and hold arcs are single
  values, so a slower input edge changes the requirement inside the block
  and the view does not follow; the output tables away from the specified
  load, and the clock tree arcs, keep write_timing_model's figures, timed
  through the tiles' views. The earliest-path arc of each output is told
  apart by `sdf_cond`, since OpenSTA keeps only one of two alike arcs. The
  view check tests the views at those conditions only, and the arcs are
  read from the hand-off's netlists and parasitics, the same content as
  the flat run's. A probe with `BUFx2_ASAP7_75t_R` drivers and twice the
  loads (8 and 20 fF), in the flat run and in the check's wrapper alike,
  read 405 of 854 checks over 5 ps at SS and 314 at FF (section 2.5 of
  run top-signoff-11): the `scan_out` ports 9.5 to 40.1 ps optimistic at
  setup and 8.5 to 36.2 ps at hold, since their long nets inside the
  block are lumped into the model's load steps, and the other ports
  within 6.5 ps at SS and 3.0 ps at FF
- the loop's legalization moves cells that a pass did not change, and
  every net of a moved cell is routed again: 482 nets for 11 buffers and
  40 resized cells in the first pass of run top-eco-14, which read 25.7 ps
  below its own figure. With unchanged cells locked the same pass moved
  48 cells and would route 106 nets (placement only, not routed or timed;
  run top-eco-14, section 3). That change is not in the flow.
- the tile pin margins of the ECO come from one layout's measured error;
  the same pin differs by up to 53 ps between the sixteen copies
- one ECO attempt at 10 threads stopped on a pin without an access point
  before the pin access check was added, and the check has not yet been
  seen to act on a run that needed it
- the register tree's target carries a routing offset measured on one
  layout (34.3 ps at SS); a change to the H-tree's wires needs it measured
  again
- the testbench still holds the event time to 4,987 cycles, a figure that
  the specification corrected to 5,667; the bench is stricter than needed
- four of the tile's mutants survive; the verification plan gives the
  reason why each changes no output of the top
- the scan output ports' nets are long: on the database of run
  top-eco-11's first loop check, 40 `scan_out` ports read over 288 ps of
  slew at SS with the specification's 10 fF load, and 15 over the cells'
  320 ps limit (worst `scan_out[12]`, 424.4 ps); sign-off's slew check
  reads the cells' limits and does not count ports. The ports lie on the
  die's top and bottom edges about 100 um from their drivers, with no
  cell row between the tiles. BUFx12f drivers, which the loop now puts
  in, left one port over 288 ps (317.6 ps) on that database before any
  rerouting; the ports' placement is the cause and stays as it is.
- the late stages' recipes in `flow/top/late.mk` are not part of any
  stage's hash
- a build from an empty folder is long: in run top-eco-13 the tile took
  34 minutes, the top from floorplan to its ECO 2 hours 20 minutes and the
  timing pass's two rounds 1 hour 50 minutes; in run top-eco-14 the loop
  took 1 hour 29 minutes, its hold round 55 minutes (8 nets routed again,
  most of it in the router's first pass over the die), the final stage and
  views 9 minutes, and the sign-off of both levels with the own checks
  about 1 hour (top drc 34 minutes), about 9 hours in all
- the memories have only typical timing views, so top figures near them
  are estimates
