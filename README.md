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

Release 1.0 is the design, flow and views of commit 95deb38. Both levels
give SIGNOFF PASS with `--release`, the tile in run tile-signoff-10 and
the top in run top-signoff-11, and every own check of the same make
passed. Three faults have been found in it since. A result word held on
the port advanced at the first two edges of a reset, synthesis merged the
four segment nodes' forward, normalizer and tile reset registers, so that
most tiles were fed from another node, and the sign-off make ran the scan
shift and reset-X checks on intermediate databases. The head of the
repository fixes all three and moves `rst_n` to the east edge. Its new top
has been built to detailed routing and has not been signed off (runs
top-eco-17 to top-eco-27, see Closed and open).

## Targets and results

The table gives each target as the requirements state it against the
figure of the signed-off databases and the run that gave it. Runs
tile-signoff-10 and top-signoff-11 were made with the release bars at
commit 95deb38, on the tile of run top-eco-13 and the top of run
top-eco-14; the flat figures and the view check come from the own checks
of the same make. The figures equal those of runs tile-signoff-9 and
top-signoff-10 on the same databases. The layout figures are therefore
those of release 1.0's netlist. At the head, the event time, bench runs,
top mutants and coverage are the same in a `signoff run --only
lock,design,bench,coverage,mutants` on the new RTL, and the tile's figures
in run tile-signoff-13 (`--release`, commit 476c025), whose tile is
unchanged.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Event time, 512 tracks | at most 4,800 cycles | 4,541 cycles | top-signoff-11 |
| Bench runs | all pass | 12 of 12 | top-signoff-11 |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | top-signoff-11 |
| Mutants caught, tile | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | tile-signoff-10 |
| Line and branch coverage | 90% | 99.89%, 99.53% | top-signoff-11 |
| Tile synthesized cells | at most 81,000 | 24,029 | tile-signoff-10 |
| Placed cells of both levels | about 447,000 | 488,987 standard cells (sixteen tiles of 29,145 and the top's 22,667), fill, tap and decap cells left out; 9.4% over, because buffering, the clock trees and hold repair at 941 ps add 23% to the 398,119 synthesized cells (specification, section Size) | top-eco-14 |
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

`make ci`, which `.ci/run` calls, runs the testbench, coverage and mutant
analysis under `signoff`, the tile through placement, the early constraint
checks, the floorplan and scan checks, and the early forms of the scan
shift (on the placed tile) and of the four-state reset check (on the
synthesized top with the placed tile).

`make -k signoff` builds both levels from the RTL to GDS with their
hand-off views (`make handoff`), runs `signoff` on each level and then the
own checks across both levels: scan shift and reset-X on the netlists of
both levels' final databases (`6_final.odb`, as handed off), floorplan,
scan, SLVT, flat timing, `make view-error`, `make check-view` and the IR
sum. The
tile's sign-off starts in the background once its views exist, with
`SIGNOFF_TILE_JOBS` threads beside the top's `TOP_LATE_CORES`, the shift
simulations and the reset check run beside the top's sign-off, and the
other own checks run after it in two groups of at most 14 threads. make
itself refuses `-j`, and at fixed thread counts the runs repeat figure for
figure. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` and `--release`
applies the release bars. A stage runs again only when the hash of its
inputs changes, and the top's stages from the clock tree on also hash
`flow/top/late.mk`. The stages and checks also run alone (`make
tile-views`, `top-route` for the global route, `top-eco` for detailed
routing and repair, `top-final`, `scan-shift-top`, `function`, `early`,
`checks`, `estimate-error`), and `make handoff-views` renews `views/`.

The signed-off figures above come from `make -k signoff TOP_LATE_CORES=12
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release` at commit 95deb38 (runs
tile-signoff-10 and top-signoff-11). `signoff` does not record in a
release run, so `runs/signoff.csv` holds the figures of runs tile-signoff-9
and top-signoff-10 (`--record` at commit 7eaa05f), which the release run
read again within the record's bounds.

## Closed and open

Closed: the documents, the reference model and testbench with their bars
met, the RTL at the head with its three fixes (bench, coverage and mutants
as in the table), the tile's layout, views and SIGNOFF PASS with
`--release` (run tile-signoff-13 at commit 476c025, unchanged from release
1.0), the scan shift on the tile's final database (`make scan-shift` at
commit 46e58f8: 8 chains, 1,983 flip-flops, `SCAN PASS`), and release 1.0
at commit 95deb38 with both levels' SIGNOFF PASS.

Open: the head's top is not signed off. Its stages up to detailed
routing are in good shape (runs top-eco-19 to top-eco-23, record
`runs/top-eco-19.rst`):
- The views of the tile that the top's flow and sign-off read give each
  tile input a slew limit of 110 ps, so the top's placement buffers the
  node registers' nets into the tiles. Global route read -0.6 ps of setup
  against -20.2 ps, and the routed top 129.0 ps at a tile input against
  479.9 ps (run top-eco-19). The hand-off views carry no such limit.
- The long clock leaves are cut in the tree stage. Global route read
  +5.0 ps of setup and +15.0 ps of hold with no overflow, and the routed
  top +4.4 ps of setup, -23.4 ps of hold before the ECO's hold repair,
  and 47.0 ps of clock slew at a register against 114.5 ps.

The ECO stage does not finish. Its structure pass buffers 61 tile inputs,
and the incremental route of their 144 nets stops at two shorts on M2,
at (157.28, 100.01) and (157.16, 148.81) um, at the end of the rows in
front of `g_track_buffer[3]`'s memory. Runs top-eco-24 to top-eco-27
(records `runs/top-eco-19.rst` and `runs/top-eco-25.rst`) routed again
the nets named in them, then every net of the cells within 5 and 10 um,
moved the cells within 1 um and mirrored those at the shorts. Both shorts
stayed at the same boxes in every try. The database written after the
last try holds no wire of those nets at the shorts, and 664 signal nets
with neither wire nor guide: the nets that a try frees are not routed
again, and the router reports the shorts against its own copy of wires
that the database no longer holds. Keeping the guides of the nets near
the changed cells when the incremental route starts, so that the router
itself can move their wires, has not been written or run. So the top's
setup, hold, flat timing, skew, clock slew and IR figures after the ECO,
its hand-off views, the reset-X check and the top's scan shift on final
databases are not yet measured on the head's netlist, and `views/` holds
release 1.0's views, with `rst_n` on the west edge. `signoff/pending` is
empty.

Not done: one `make -k signoff` from an empty folder in one piece. The
signed-off databases of release 1.0 come from the empty-folder build of
run top-eco-13 and its stamps in run top-eco-14.

The limitations are listed in the integration notes, section Known
limitations, and the build history in the run records, section History.
