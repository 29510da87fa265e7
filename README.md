# Flandreau-TVA

Flandreau-TVA is the pile-up track-to-vertex associator of a vertex trigger
processor, built as an ASAP7 hard macro at 1.0625 GHz (941 ps). It takes the
tracks of one event on a 64-bit valid/ready stream, settles their vertex
weights by three passes of deterministic annealing over 96 vertex slots, and
returns one result word for every track, one record for every slot and a
trailer. The top, `tva`, holds eight SRAMs, the loader, sequencer, hub and
streamer in a central band between two rows of eight hardened tiles,
`tva_tile`, of three lanes each.

![Routed top after its ECO](runs/top-eco.png)

The block is **not signed off**. Both levels are routed to GDS, and the
sign-off command gives SIGNOFF PASS on both: the tile `tva_tile` in run
tile-signoff-6 and the top `tva` in run top-signoff-7, both from one
`make -k signoff` at commit f714678. The top has a placed trunk and an
H-tree in the strip of rows below the memories, port registers on
mirror-image branches, an ECO and a three-round timing pass; it reads
setup +5.0 ps at SS and hold +5.0 ps at FF. The same databases were built
from an empty build folder by `make -k signoff` at commit 6dc8768 (runs
tile-signoff-5, top-eco-8 and top-signoff-6); that run failed only the
top's record of its cell area, which was then recorded anew.

The project's own flat timing over both levels still misses two items
(run top-signoff-7): setup -1.2 ps at SS at one tile input, and hold
-6.4 ps at FF from the `scan_in` and `res_ready` ports, whose delays the
flat run counts from the mean clock arrival over the registers of both
levels. Skew over both levels (95.9 ps), insertion delay (at most 556.4
ps), the tile clock pins (at most 317.2 ps) and the port registers (7.5 ps
from their mean) pass. The RTL is frozen at commit bdd06fc.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run and commit that gave it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Event time, 512 tracks | at most 4,800 cycles | 4,541 cycles | top-signoff-7, f714678 |
| Bench runs | all pass | 12 of 12 | top-signoff-7, f714678 |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | top-signoff-7, f714678 |
| Mutants caught, tile | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | tile-signoff-6, f714678 |
| Line and branch coverage | 90% | 99.89%, 99.53% | top-signoff-7, f714678 |
| Tile synthesized cells | at most 81,000 | 24,029 | tile-signoff-6, f714678 |
| Cells of both levels | about 447,000 | 379,014 after layout | top-signoff-7, f714678 |
| Top die | about 2.2:1, channels of 10 um at most | 554.7 x 250.6 um (2.21:1), 9.72 um | top-signoff-7, f714678 |
| SLVT share | at most 25% | tile 13.9%, top 9.9% | top-signoff-7, f714678 |
| Tile utilization, aspect | 58%, 1:1.5 | 58.0%, 1:1.500 | top-signoff-7, f714678 |
| Tile setup and hold, routed | not negative | +1.0 ps setup SS, +5.7 ps hold FF | tile-signoff-6, f714678 |
| Tile clock latency from its pin | at most 200 ps | 166.2 ps at SS | tile-signoff-6, f714678 |
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS | tile-signoff-6, f714678 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS | top-signoff-7, f714678 |
| Top setup at SS, routed | not negative | +5.0 ps | top-signoff-7, f714678 |
| Top hold, routed | not negative | +5.0 ps FF | top-signoff-7, f714678 |
| Clock slew at registers | at most 60 ps | 47.6 ps | top-signoff-7, f714678 |
| Clock to tile pins | at most 360 ps | 291.4 to 317.2 ps at SS | top-signoff-7, f714678 |
| Port registers from their mean | at most 25 ps | 7.5 ps SS, 7.2 ps FF | top-signoff-7, f714678 |
| Top DRC, LVS, router markers | none | none | top-signoff-7, f714678 |
| Top static IR drop | at most 2% | 1.34% | top-signoff-7, f714678 |
| IR drop, both levels | at most 3% a rail | 0.78% VDD, 0.62% VSS | top-signoff-7, f714678 |
| Flat setup and hold, both levels | not negative | **-1.2 ps setup SS, -6.4 ps hold FF** | top-signoff-7, f714678 |
| Insertion and skew, both levels | 595 ps and 100 ps | 556.4 ps and 95.9 ps at SS | top-signoff-7, f714678 |
| Power, sustained workload | not budgeted | 175.6 mW, 162.0 mW of it in tiles and memories | top-signoff-7, f714678 |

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
the layout pictures.

## Test command

`make ci` runs the integration steps: the testbench, coverage and mutant
analysis under `signoff`, the tile through placement, the early constraint
checks of both levels, the floorplan and scan checks, the scan shift
simulation of the tile and the four-state reset check. `.ci/run` calls it.

Other targets: `make tile-views`, `make top-route`, `make top-eco`,
`make top-eco-timing`, `make top-final`, `make scan-shift-top`,
`make function`, `make early`, `make checks`. `make -k signoff` rebuilds
both levels from the RTL to GDS, runs `signoff` on each, and then the own
checks across them: scan shift of both levels, reset-X, the floorplan,
scan and SLVT checks of both final databases, flat timing of both levels
in both modes at SS and FF, and the IR sum.

`make -k signoff` refuses `-j`: each stage sets its own thread count.
Pin `TOP_LATE_CORES` and `SIGNOFF_JOBS` on the command line; runs repeat
figure for figure at fixed counts. Each stage of both levels keeps a hash
of its inputs' content and runs again only when that changes.

The figures above come from `make -k signoff TOP_LATE_CORES=12
SIGNOFF_JOBS=8` at commit f714678 (runs tile-signoff-6 and top-signoff-7),
which found every stage up to date and ran both sign-off runs and every
own check. The stages themselves were built by the same command at commit
6dc8768 from an empty build folder, in one piece, in 3 hours 43 minutes
to the top's final stage (runs tile-signoff-5, top-eco-8 and
top-signoff-6); commit f714678 changes no stage input. A first such run
on another machine was cut off during the top's sign-off (run
top-signoff-5) and gave the same stage figures up to there.

## Closed and open

Closed:

- specification, interface description, design review record and
  verification plan; RTL frozen at bdd06fc
- RTL of both levels at full size, with three lanes a tile
- reference model and testbench, 12 runs passing, mutant and coverage bars
  met at both levels
- tile: clock tree, routing, GDS, views written one corner a session, and
  a whole sign-off run with SIGNOFF PASS
- top: floorplan with a 60.48 um band, scan chains, a placed trunk and
  H-tree in the strip of rows below the memories to a leaf buffer beside
  each tile's clock pin, port registers on mirror-image branches with a
  delay chain, the register tree's root delayed to meet the tiles'
  registers, clock routed from M6, routing, an ECO that cuts long clock
  leaves and buffers slow tile inputs, a timing pass in three rounds, GDS,
  and a whole sign-off run with SIGNOFF PASS
- `make -k signoff` from an empty build folder to GDS of both levels, the
  sign-off command on each and the own checks
- own checks: floorplan, scan and SLVT of both levels, shift simulation of
  every chain of both levels, reset-X, IR sum over both levels, and flat
  skew, insertion, tile clock pins, port registers, slew and parasitics

Open, listed in `signoff/pending` as the project's own row:

- flat setup at SS, -1.2 ps at one endpoint: the top's reset register
  `u_streamer.rst_local` into `ret_rd_valid` of one tile. Inside the tile
  the path is 6 ps slower than the tile's Liberty view says, and the top
  was repaired against the view with no margin at tile inputs.
- flat hold at FF, -6.4 ps (TNS -55.1 ps) in both modes, from `scan_in`
  and `res_ready` to top registers. The SDC counts port delays from the
  mean clock arrival over the registers that the session sees: in the
  flat run that mean takes in the tiles' registers (291.5 ps at FF), in
  the top's own timing only the top's (322.6 ps), to which the inputs
  were repaired.

Weaknesses:

- each ECO repair sees the nets that it makes without wires, so its own
  slack figure is optimistic until the next extraction
- the ECO's first two rounds load both corners in one session, where the
  SDC's port delays follow one corner's mean arrival; only the third
  round judges hold at the fast corner alone
- the top's setup margin at SS is 5.0 ps, and hold at FF 5.0 ps; the
  flow's own final report reads hold +2.2 ps at FF
- the top's registers spread over 95.9 ps at SS, with a step between the
  halves west and east of the hub, so skew over both levels has 4.1 ps
  left
- four of the tile's mutants survive; the verification plan gives the
  reason why each changes no output of the top
- the memories have only typical timing views, so top figures near them
  are estimates
