# Flandreau-TVA

Flandreau-TVA is the pile-up track-to-vertex associator of a vertex trigger
processor, built as an ASAP7 hard macro at 1.063 GHz (941 ps). It takes the
tracks of one event on a 64-bit valid/ready stream, settles their vertex
weights by three passes of deterministic annealing over 96 vertex slots, and
returns one result word for every track, one record for every slot and a
trailer. The top, `tva`, holds eight SRAMs, the loader, sequencer, hub and
streamer in a central band between two rows of eight hardened tiles,
`tva_tile`, of three lanes each.

![Final top of run top-eco-28](runs/top-eco-28.png)

Release 1.0 is the design, flow and views of commit 95deb38, signed off
in runs tile-signoff-10 and top-signoff-11. Three faults have been found
in it since. A result word held on the port advanced at the first two
edges of a reset, synthesis merged the four segment nodes' forward,
normalizer and tile reset registers, so that most tiles were fed from
another node, and the sign-off make ran the scan shift and reset-X checks
on intermediate databases. The head fixes all three, moves `rst_n` to the
east edge, and routes the top's ECO in six sessions, each pass that
places cells handing its result to a fresh router (run top-eco-28). Its
top is signed off with the release bars: SIGNOFF PASS for the top in run
top-signoff-13 and for the tile in run tile-signoff-14, and every own
check of the make of run top-signoff-12 passed, among them the scan shift
and reset-X checks on both levels' final databases.

## Targets and results

The table gives each target as the requirements state it against the
figures of the head's signed-off databases, with release 1.0's figure
beside it. At the head, run top-signoff-13 is the top's sign-off with the
release bars at commit 3c3c97c, run top-signoff-12 the same databases'
sign-off with `--record` at commit 4e9ea8b together with every own check
of its make, and run tile-signoff-14 the tile's sign-off with the release
bars at commit a7912c2; the top is that of run top-eco-28, and the tile
that of run top-eco-17, whose figures equal release 1.0's. Release 1.0's
figures come from runs tile-signoff-10 and top-signoff-11 at commit
95deb38 and the own checks of the same make.

| Target | Requirement | Head | Run | Release 1.0 |
|---|---|---|---|---|
| Event time, 512 tracks | at most 4,800 cycles | 4,541 cycles | top-signoff-12 | 4,541 cycles |
| Bench runs | all pass | 12 of 12 | top-signoff-12 | 12 of 12 |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | top-signoff-12 | 27 of 30, 17 of 20 |
| Mutants caught, tile | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | tile-signoff-14 | 29 of 30, 17 of 20 |
| Line and branch coverage | 90% | 99.89%, 99.53% | top-signoff-12 | 99.89%, 99.53% |
| Tile synthesized cells | at most 81,000 | 24,029 | tile-signoff-14 | 24,029 |
| Placed cells of both levels | about 447,000 | 488,818 standard cells (sixteen tiles of 29,145 and the top's 22,498), fill, tap and decap cells left out; 9.4% over, because buffering, the clock trees and hold repair at 941 ps add 22.5% to the 398,985 synthesized cells, sixteen tiles of 24,029 and the top's 14,521 (specification, section Size; `runs/cell-count-top-eco-28.txt`) | top-eco-28 | 488,987 |
| Top die | roughly 2.5:1, channels of 10 um at most | 554.7 x 250.6 um (2.214:1), because the memories stand upright in a 60.48 um band; channels 9.72 um | top-signoff-12 | the same |
| Die area goals | tile at most 5,300 um2, top at most 139,500 um2 | 5,292.5 um2, 138,982.6 um2 | tile-signoff-14, top-signoff-12 | the same |
| SLVT share | at most 25% | tile 13.9%, top 10.0% | top-signoff-12 | tile 13.9%, top 11.2% |
| Tile utilization, aspect | 58%, 1:1.5 | 58.0%, 1:1.500 | top-signoff-12 | the same |
| Tile setup and hold, routed | not negative | +1.0 ps setup SS, +5.7 ps hold FF | tile-signoff-14 | the same |
| Tile clock latency from its pin | at most 200 ps | 166.2 ps at SS | tile-signoff-14 | the same |
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS | tile-signoff-14 | SIGNOFF PASS |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS | top-signoff-13 | SIGNOFF PASS |
| Top setup at SS, routed | not negative | +8.1 ps | top-signoff-13 | +20.2 ps |
| Top hold, routed | not negative | +4.8 ps FF | top-signoff-13 | +6.9 ps FF |
| Clock slew at registers | at most 60 ps | 41.5 ps | top-signoff-13 | 59.1 ps |
| Clock to tile pins | at most 360 ps | 290.0 to 297.9 ps at SS | top-signoff-12 | 287.2 to 296.3 ps |
| Port registers from their mean | at most 25 ps | 6.6 ps SS, 6.0 ps FF | top-signoff-12 | 5.2 ps SS, 4.3 ps FF |
| Top DRC, LVS, router markers | none | none | top-signoff-13 | none |
| Static IR drop, worst rail over the block | at most 2% in the top, 3% summed at a tile | band 1.60% VDD, 1.28% VSS; at the tiles 0.72% VDD and 0.62% VSS summed | top-signoff-13, top-signoff-12 | band 1.33% VDD, 1.34% VSS; tiles 0.70% and 0.62% |
| Flat setup and hold, both levels | not negative | +1.1 ps setup SS, +4.8 ps hold FF | top-signoff-12 | +1.1 ps, +6.1 ps |
| Insertion and skew, both levels | 595 ps and 100 ps | 485.9 ps and 70.1 ps at SS | top-signoff-12 | 518.9 ps and 72.4 ps |
| Top views against flat timing | every port within 5 ps (own check) | 854 of 854 checks within 0.09 ps at SS and 0.07 ps at FF | top-signoff-12 | 854 of 854 within 0.09 ps |
| Release bars | SIGNOFF PASS with `--release`, nothing open | both levels | tile-signoff-14, top-signoff-13 | both levels |
| Power, sustained workload | not budgeted | 177.1 mW, 162.0 mW of it in tiles and memories | top-signoff-13 | 175.5 mW, 162.0 mW |

The scan shift and reset-X checks of the make of run top-signoff-12 read
the netlists of both levels' final databases (`6_final.odb`): the tile's
8 chains of 1,983 flip-flops (longest 248) and the top's own 16 chains
(longest 214) shift every pattern back (`SCAN PASS`), and `trk_ready`,
`res_valid`, `res_type` and `res_last` are known after reset in the
four-state simulation of the top with its tiles (`RESET PASS`). The top's
floorplan check on the final database, which holds every tile input to a
register of its own segment node, passed in the same make.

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

The head's figures above come from `make -k -o signoff-tile-start signoff
TOP_LATE_CORES=12 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record` at commit
4e9ea8b (run top-signoff-12 and its own checks), after the tile's
sign-off had been started with `make signoff-tile-start
SIGNOFF_TILE_JOBS=3 SIGNOFF_FLAGS=--release` at commit a7912c2 (run
tile-signoff-14), and from `signoff run signoff/tva.toml -j 3 --release`
at commit 3c3c97c (run top-signoff-13), which compares with the record
that run top-signoff-12 wrote. `signoff` refuses to record in a release
run, and the record of release 1.0 no longer held the top's figures. The
top's ECO stage of run top-eco-28 was put together from sessions run at
three commits, with its stamp written by hand; the record of that run
says how. An empty-folder `make -k signoff` in one piece has not been
run at the head.

## Closed and open

Closed: the documents, the reference model and testbench with their bars
met, the RTL at the head with its three fixes, both levels' layouts,
views and SIGNOFF PASS with `--release` at the head (runs tile-signoff-14
and top-signoff-13), every own check of the make of run top-signoff-12
(flat timing, view error, view check, IR sum, floorplan, scan and SLVT on
the final databases, the scan shift of both levels and the reset-X check
on the final netlists), `views/` renewed from the head's top (`rst_n` on
the east edge), and release 1.0 at commit 95deb38. `signoff/pending` is
empty.

Open:
- The head's top was not built from an empty folder in one make: its ECO
  stage joins sessions run at commits a7912c2, 4885dcd and af21ac0 on
  databases handed on by copy (record `runs/top-eco-28.rst`, section 3),
  and the global route's database differs in its bytes from run to run
  with the same figures.
- The top's setup margin is 8.1 ps at SS against release 1.0's 20.2 ps,
  and the flat run's worst setup path, inside a tile, is +1.1 ps at SS.
- The incremental route of a pass that places cells stops at shorts
  between its new nets and the wires of unchanged nets (runs top-eco-25
  to top-eco-28). The ECO therefore routes the whole die afresh after each
  such pass, 25 minutes at 12 threads each; only the last session's
  threshold swaps and hold buffers are routed incrementally, and in run
  top-eco-28 these found nothing to change.

The limitations are listed in the integration notes, section Known
limitations, and the build history in the run records, section History.
