# Flandreau-TVA

Flandreau-TVA is the pile-up track-to-vertex associator of a vertex trigger
processor, built as an ASAP7 hard macro at 1.0625 GHz (941 ps). It takes the
tracks of one event on a 64-bit valid/ready stream, settles their vertex
weights by three passes of deterministic annealing over 96 vertex slots, and
returns one result word for every track, one record for every slot and a
trailer. The top, `tva`, holds eight SRAMs, the loader, sequencer, hub and
streamer in a central band between two rows of eight hardened tiles,
`tva_tile`, of three lanes each.

![Placed top](runs/top-place.png)

The block is **not signed off**. The tile `tva_tile` is routed to GDS and
its whole sign-off run gives SIGNOFF PASS (run tile-signoff-1, commit
ec86b9f). The top is placed at full size with its scan chains and clock
tree, and routes globally without overflow, but its timing on the routed
wires is far off and detailed routing, GDS and its whole sign-off run are
still open.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run and commit that gave it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Event time, 512 tracks | at most 4,800 cycles | 4,541 cycles | `signoff --only bench`, 9f42b7e |
| Bench runs | all pass | 11 of 11 | `signoff --only bench`, 9f42b7e |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | `signoff --only mutants`, 9f42b7e |
| Line and branch coverage | 90% | 99.89%, 99.53% | `signoff --only coverage`, 9f42b7e |
| Tile setup slack at SS, placed | at least -47 ps | -0.2 ps | tile-place-2, 99f331c |
| Top setup slack at SS, placed | at least -47 ps | +6.1 ps | top-place-2, e793a26 |
| Tile synthesized cells | at most 81,000 | 24,029 | tile-place-2, 99f331c |
| Block synthesized cells | about 447,000 | 398,119 | tile-place-2, top-place-2 |
| Top die | about 2.3:1, channels of 10 um at most | 554.7 x 239.8 um (2.31:1), 9.72 um | top-place-2, e793a26 |
| SLVT share (tile) | at most 25% | 6.7% | tile-place-2, 99f331c |
| Tile utilization, aspect | 58%, 1:1.5 | 57.9%, 1:1.500 | tile-place-2, 99f331c |
| Tile setup and hold, routed, SS and FF | not negative | +1.0 ps setup SS, +5.7 ps hold FF | tile-route-1, aec2182 |
| Tile clock latency from its pin | at most 200 ps | 128 to 165 ps at SS | tile-route-1, aec2182 |
| Tile DRC, LVS, routing markers | none | none | tile-route-1, aec2182 |
| Tile static IR drop | at most 1% | 0.44% (7.38 mW) | tile-route-1, aec2182 |
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile-signoff-1, ec86b9f |
| Top setup at SS after the clock tree | not negative | -3.1 ps (estimated wires) | top-route-1, 2b6731f |
| Top setup at SS, global-route wires | not negative | -1,920.7 ps | top-route-1, 2b6731f |
| Clock to tile pins | at most 360 ps | 470 to 506 ps at SS | top-route-1, 2b6731f |
| Top period, hold, IR, DRC, LVS | sign-off | not run | |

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
`read_slang`, Verilator, Icarus Verilog and KLayout.

## Test command

`make ci` runs the integration steps: the testbench, coverage and mutant
analysis under `signoff`, the tile through placement, the early constraint checks of
both levels and the floorplan and scan checks. `.ci/run` calls it.

Other targets: `make tile-place`, `make tile-views`, `make top-place`,
`make function`, `make early`, `make checks`. `make -k signoff` rebuilds
both levels from the RTL, runs `signoff` on each and then the own checks
across them. It has not yet run end to end, because the top's route check
stops before detailed routing (run top-route-1).

## Closed and open

Closed:

- specification, interface description, design review record and
  verification plan
- RTL of both levels at full size, with three lanes a tile
- reference model and testbench, all runs passing, mutant and coverage bars
  met
- tile and top through placement at full size, on the designed floorplan
- tile clock tree, routing, GDS and a whole sign-off run with SIGNOFF PASS

Open, listed in `signoff/pending`:

- the top's timing on routed wires: the flow's post-route repair cannot
  place its buffers (DPL-0036), so detailed routing was not started
- the planned clock trunk and H-tree, and the 360 ps budget to the tile pins
- the top's detailed routing, GDS and hand-off views, and its whole
  sign-off run
- a shift simulation of the top's own chains (the tile's pass)
- flat timing and the IR sum over both levels, whose scripts are written
  but have no routed top to read
