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

The block is **not signed off**. Both levels are routed to GDS. The tile
`tva_tile` gives SIGNOFF PASS (runs tile-signoff-2 at commit 9ea7c2a and
tile-signoff-3, on the same tile). The top `tva`, with a placed trunk and
H-tree to its tiles and after its ECO and a three-round timing pass,
gives SIGNOFF PASS (run top-signoff-4, on the database of run top-eco-7):
setup +7.9 ps at SS, hold +6.7 ps at FF, and every other check passes.
That run recorded the top's main figures anew (`--record`).

Two of the project's own checks over both levels still miss, in both
modes at SS: clock skew over the registers of both levels is 102.9 ps
against 100 ps, and the latest tile clock pin reads 364.7 ps against the
plan's 360 ps. The west half of the clock, top registers and tiles alike,
runs late where the track buffer memories crowd M6 (run top-clock-3).
Flat setup and hold over both levels pass (+1.1 ps at SS, +6.3 ps at
FF). The port registers are within 21.4 ps of their mean, but not on
mirror-image leaves. The RTL is frozen at commit bdd06fc.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run and commit that gave it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Event time, 512 tracks | at most 4,800 cycles | 4,541 cycles | top-signoff-4, e9c4a47 |
| Bench runs | all pass | 12 of 12 | top-signoff-4, e9c4a47 |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | top-signoff-4, e9c4a47 |
| Mutants caught, tile | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | tile-signoff-2, 9ea7c2a |
| Line and branch coverage | 90% | 99.89%, 99.53% | top-signoff-4, e9c4a47 |
| Tile synthesized cells | at most 81,000 | 24,029 | tile-place-2, 99f331c |
| Cells of both levels | about 447,000 | 379,014 after layout | top-signoff-4, e9c4a47 |
| Top die | about 2.2:1, channels of 10 um at most | 554.7 x 250.6 um (2.21:1), 9.72 um | top-route-2, a0f4065 |
| SLVT share | at most 25% | tile 13.9%, top 10.4% | tile-route-1, top-eco-7 |
| Tile utilization, aspect | 58%, 1:1.5 | 58.0%, 1:1.500 | tile-route-1, aec2182 |
| Tile setup and hold, routed | not negative | +1.0 ps setup SS, +5.7 ps hold FF | tile-signoff-2, 9ea7c2a |
| Tile clock latency from its pin | at most 200 ps | 128 to 165 ps at SS | tile-route-1, aec2182 |
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS | tile-signoff-3, 9ea7c2a |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS | top-signoff-4, e9c4a47 |
| Top setup at SS, routed | not negative | +7.9 ps | top-signoff-4, e9c4a47 |
| Top hold, routed | not negative | +6.7 ps FF | top-signoff-4, e9c4a47 |
| Clock slew at registers | at most 60 ps | 54.1 ps at TT | top-signoff-4, e9c4a47 |
| Clock to tile pins | at most 360 ps | 322.6 to 364.4 ps at SS | top-eco-7, e9c4a47 |
| Port registers from their mean | at most 25 ps | 21.4 ps SS, 16.7 ps FF | top-eco-7, e9c4a47 |
| Top DRC, LVS, router markers | none | none | top-signoff-4, e9c4a47 |
| Top static IR drop | at most 2% | 1.32% | top-signoff-4, e9c4a47 |
| IR drop, both levels | at most 3% a rail | 0.71% VDD, 0.62% VSS | top-signoff-4, e9c4a47 |
| Flat setup and hold, both levels | not negative | +1.1 ps setup SS, +6.3 ps hold FF | top-signoff-4, e9c4a47 |
| Insertion and skew, both levels | 595 ps and 100 ps | 556.6 ps and 102.9 ps at SS | top-signoff-4, e9c4a47 |
| Power, sustained workload | not budgeted | 175.0 mW, 162.0 mW of it in tiles and memories | top-signoff-4, e9c4a47 |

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

The latest top was built with `make top-final TOP_LATE_CORES=12` at
commit 410728d from synthesis, on a build folder whose tile was built
from empty at commit 9ea7c2a (run top-eco-6). The third round of the
timing pass (commit e9c4a47) then ran by itself on the saved result of
round 2, as the stage starts it, and the final stage by its commands (run
top-eco-7). The timing pass's stamp therefore still holds the hash of an
earlier script, and `make` builds the timing pass and the final stage
again. The whole sign-off of the top (run top-signoff-4) and the own
checks ran by their commands from the `Makefile`, flat timing on copies
of the sign-off run's netlist and parasitics. `make -k signoff` has not
run in one piece from an empty build folder.

## Closed and open

Closed:

- specification, interface description, design review record and
  verification plan; RTL frozen at bdd06fc
- RTL of both levels at full size, with three lanes a tile
- reference model and testbench, 12 runs passing, mutant and coverage bars
  met at both levels
- tile: clock tree, routing, GDS and a whole sign-off run with SIGNOFF
  PASS, repeated from an empty build folder with the same figures
- top: floorplan with a 60.48 um band, scan chains, a placed trunk and
  H-tree from the clock pin to a leaf buffer beside each tile's clock pin,
  with the register tree's root delayed to meet the tiles' registers,
  clock routed from M6, routing, an ECO that cuts long clock leaves and
  buffers slow tile inputs, a timing pass in three rounds, GDS, and a
  whole sign-off run with SIGNOFF PASS
- own checks: floorplan, scan and SLVT of both levels, shift simulation of
  every chain of both levels, reset-X, IR sum over both levels, flat
  setup, hold, slew, parasitics, insertion and port registers

Open, listed in `signoff/pending` as the project's own rows:

- clock skew over the registers of both levels, 102.9 ps at SS against
  100 ps, and the latest tile clock pin at 364.7 ps against 360 ps, in
  the flat run; the west half of the H-tree and of the register tree run
  late where the track buffer memories crowd M6. Placing the H-tree in
  the strip of rows below the memories routed its two halves evenly in
  a global-route probe (run top-clock-3), but is not in the flow, and the
  register tree would need roots on both sides of the hub
- the port registers hang on the tree builder's leaves, not on
  mirror-image leaves; they lie within 21.4 ps of their mean at SS
- `make -k signoff` in one piece from an empty build folder

Weaknesses:

- each ECO repair sees the nets that it makes without wires, so its own
  slack figure is optimistic until the next extraction
- the ECO's first two rounds load both corners in one session, where the
  SDC's port delays follow one corner's mean arrival; only the third
  round judges hold at the fast corner alone
- until commit 410728d the ECO set 15 ps of setup uncertainty on the tile
  clock pins, which replaced the clock's 28 ps instead of adding to it;
  every top result before run top-eco-6 was repaired against tile inputs
  13 ps too lenient
- the top's setup margin at SS is 7.9 ps, and 1.1 ps in the flat run
- four of the tile's mutants survive; the verification plan gives the
  reason why each changes no output of the top
- the memories have only typical timing views, so top figures near them
  are estimates
