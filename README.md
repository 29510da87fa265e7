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

The block is **not signed off**. Both levels are routed to GDS and have
had a whole sign-off run on a build made from an empty build folder. The
tile `tva_tile` gives SIGNOFF PASS (run tile-signoff-2, commit 9ea7c2a).
The top `tva`, after its ECO, gives SIGNOFF FAIL (run top-signoff-2,
commit d4ff068) on one open item and one failed item: setup is 20.2 ps
short at SS on eight normalizer paths from the segment nodes into their
tiles, and the record of the main figures fails because the ECO grew the
top's cell area by 7%. Hold, clock and signal slew, DRC, LVS, routing, IR
drop, power, function and the level check pass. The own flat timing over
both levels finds setup 31.2 ps short at SS, hold 0.1 ps short at FF
inside one tile, and port registers up to 29.8 ps from their mean
against 25 ps. The planned clock trunk and H-tree are not built, and the
tile clock pins reach 370.0 ps against 360 ps. The RTL is frozen at
commit bdd06fc.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run and commit that gave it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Event time, 512 tracks | at most 4,800 cycles | 4,541 cycles | top-signoff-2, d4ff068 |
| Bench runs | all pass | 12 of 12 | top-signoff-2, d4ff068 |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | top-signoff-2, d4ff068 |
| Mutants caught, tile | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | tile-signoff-2, 9ea7c2a |
| Line and branch coverage | 90% | 99.89%, 99.53% | top-signoff-2, d4ff068 |
| Tile synthesized cells | at most 81,000 | 24,029 | tile-place-2, 99f331c |
| Cells of both levels | about 447,000 | 379,014 after layout | top-signoff-1, b33a9ab |
| Top die | about 2.2:1, channels of 10 um at most | 554.7 x 250.6 um (2.21:1), 9.72 um | top-route-2, a0f4065 |
| SLVT share | at most 25% | tile 13.9%, top 10.0% | tile-route-1, top-eco-4 |
| Tile utilization, aspect | 58%, 1:1.5 | 58.0%, 1:1.500 | tile-route-1, aec2182 |
| Tile setup and hold, routed | not negative | +1.0 ps setup SS, +5.7 ps hold FF | tile-signoff-2, 9ea7c2a |
| Tile clock latency from its pin | at most 200 ps | 128 to 165 ps at SS | tile-route-1, aec2182 |
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS | tile-signoff-2, 9ea7c2a |
| Top setup at SS, routed | not negative | -20.2 ps (8 endpoints) | top-signoff-2, d4ff068 |
| Top hold, routed | not negative | +1.7 ps FF | top-signoff-2, d4ff068 |
| Clock slew at registers | at most 60 ps | 50.9 ps at TT | top-signoff-2, d4ff068 |
| Clock to tile pins | at most 360 ps | 321.8 to 370.0 ps at SS | top-eco-4, 202e434 |
| Port registers from their mean | at most 25 ps | 29.8 ps SS, 25.5 ps FF | top-signoff-2, d4ff068 |
| Top DRC, LVS, router markers | none | none | top-signoff-2, d4ff068 |
| Top static IR drop | at most 2% | 1.23% | top-signoff-2, d4ff068 |
| IR drop, both levels | at most 3% a rail | 0.74% VDD, 0.62% VSS | top-signoff-2, d4ff068 |
| Flat setup and hold, both levels | not negative | -31.2 ps setup SS, -0.1 ps hold FF | top-signoff-2, d4ff068 |
| Insertion and skew, both levels | 595 ps and 100 ps | 573.8 ps and 97.6 ps | top-signoff-2, d4ff068 |
| Power, sustained workload | not budgeted | 174.8 mW, 162.0 mW of it in tiles and memories | top-signoff-2, d4ff068 |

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

The latest runs started from an empty build folder at commit 9ea7c2a and
ran the targets of `make -k signoff` in two branches side by side, the
tile's sign-off beside the top's flow. The tile and the top up to its
routed database came out as in the earlier stage-by-stage runs. The top's
ECO was then corrected twice and run again (runs top-eco-2 to top-eco-4).
An edit of `flow/top/top.mk` removed the top's stage stamps in that
build, so the timing pass and the final stage of run top-eco-4 ran by
their flow commands, and `make` would now build the top again from its
floorplan. The timing pass in two rounds (commit 41e8f4c) brought setup to
-5.8 ps at SS on three endpoints, in a folder of its own (run top-eco-5),
but its database has had neither the final stage nor a sign-off run, and
`make -k signoff` has not run in one piece.

## Closed and open

Closed:

- specification, interface description, design review record and
  verification plan; RTL frozen at bdd06fc
- RTL of both levels at full size, with three lanes a tile
- reference model and testbench, 12 runs passing, mutant and coverage bars
  met at both levels
- tile: clock tree, routing, GDS and a whole sign-off run with SIGNOFF
  PASS, repeated from an empty build folder with the same figures
- top: floorplan with a 60.48 um band, scan chains, clock tree with the
  tiles balanced on the macro tree, routing, an ECO that cuts long clock
  leaves and buffers slow tile inputs, GDS and a whole sign-off run in
  which hold, clock slew and signal slew pass
- own checks: floorplan, scan and SLVT of both levels, shift simulation of
  every chain of both levels, reset-X, IR sum over both levels, flat
  slew, parasitics, insertion and skew

Open, listed in `signoff/pending`:

- the top's setup, 20.2 ps short at SS on eight normalizer paths from the
  segment nodes into their tiles (run top-signoff-2); the flat run finds
  them 31.2 ps short, and the timing pass in two rounds leaves 5.8 ps on
  three of them (run top-eco-5)
- the record of the main figures, whose cell area grew by 7% in the ECO
- flat hold 0.1 ps short at FF inside one tile, whose two registers see
  49 ps of clock skew there; the tile's own sign-off, with a sharp edge at
  its clock pin, finds no hold miss, and the cause was not traced further
- the port registers stand up to 29.8 ps from their mean against 25 ps,
  without mirror-image leaves
- the tile clock pins reach 370.0 ps against 360 ps, and the planned
  trunk and H-tree are not built; routing the clock from M6 brought them
  to 361.3 ps and the port registers to 14.6 ps before any ECO (run
  top-clock-1), but that change is not in the flow
- `make -k signoff` in one piece from an empty build folder

Weaknesses:

- each ECO repair sees the nets that it makes without wires, so its own
  slack figure is optimistic until the next extraction
- four of the tile's mutants survive; the verification plan gives the
  reason why each changes no output of the top
- the memories have only typical timing views, so top figures near them
  are estimates
