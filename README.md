# Flandreau-TVA

Flandreau-TVA is the pile-up track-to-vertex associator of a vertex trigger
processor, built as an ASAP7 hard macro at 1.0625 GHz (941 ps). It takes the
tracks of one event on a 64-bit valid/ready stream, settles their vertex
weights by three passes of deterministic annealing over 96 vertex slots, and
returns one result word for every track, one record for every slot and a
trailer. The top, `tva`, holds eight SRAMs, the loader, sequencer, hub and
streamer in a central band between two rows of eight hardened tiles,
`tva_tile`, of three lanes each.

![Routed top](runs/top-route.png)

The block is **not signed off**. Both levels are routed to GDS and have
had a whole sign-off run. The tile `tva_tile` gives SIGNOFF PASS (run
tile-signoff-1, commit ec86b9f). The top `tva` gives SIGNOFF FAIL on
four items (run top-signoff-1, commit b33a9ab): setup 2.6 ps short on one
path, hold up to 16.2 ps short on 17 paths, clock slew at 62 registers
and signal slew at 57 pins. DRC, LVS, routing, IR drop, power, function
and the tile's level check pass. The own flat timing over both levels
finds setup 47.5 ps short at SS and hold 13.0 ps short at FF. The first
run of an ECO stage for the top's misses (`make top-eco`) made the top
worse (setup -200.4 ps), because its clock-net repair put buffers on
every level of the tree (run top-eco-1). The stage no longer does that,
and has not run since. The RTL is frozen at commit bdd06fc.

## Targets and results

The table gives each target of the specification against the latest
measured figure and the run and commit that gave it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Event time, 512 tracks | at most 4,800 cycles | 4,541 cycles | top-signoff-1, b33a9ab |
| Bench runs | all pass | 12 of 12 | top-signoff-1, b33a9ab |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | top-signoff-1, b33a9ab |
| Line and branch coverage | 90% | 99.89%, 99.53% | top-signoff-1, b33a9ab |
| Tile synthesized cells | at most 81,000 | 24,029 | tile-place-2, 99f331c |
| Cells of both levels | about 447,000 | 379,014 after layout | top-signoff-1, b33a9ab |
| Top die | about 2.2:1, channels of 10 um at most | 554.7 x 250.6 um (2.21:1), 9.72 um | top-route-2, a0f4065 |
| SLVT share | at most 25% | tile 13.9%, top 10.7% | tile-route-1, top-route-2 |
| Tile utilization, aspect | 58%, 1:1.5 | 58.0%, 1:1.500 | tile-route-1, aec2182 |
| Tile setup and hold, routed | not negative | +1.0 ps setup SS, +5.7 ps hold FF | tile-signoff-1, ec86b9f |
| Tile clock latency from its pin | at most 200 ps | 128 to 165 ps at SS | tile-route-1, aec2182 |
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS | tile-signoff-1, ec86b9f |
| Top setup at SS, routed | not negative | -2.6 ps (1 endpoint) | top-signoff-1, b33a9ab |
| Top hold, routed | not negative | -16.2 ps SS, -13.9 ps FF (17 endpoints) | top-signoff-1, b33a9ab |
| Clock slew at registers | at most 60 ps | 126.5 ps at TT (62 registers) | top-signoff-1, b33a9ab |
| Clock to tile pins | at most 360 ps | 318.3 to 372.1 ps at SS | top-route-2, f0af129 |
| Port registers from their mean | at most 25 ps | 24.6 ps SS, 20.3 ps FF | top-route-2, f0af129 |
| Top DRC, LVS, router markers | none | none | top-signoff-1, b33a9ab |
| Top static IR drop | at most 2% | 1.28% | top-signoff-1, b33a9ab |
| IR drop, both levels | at most 3% a rail | 0.74% VDD, 0.62% VSS | top-signoff-1, b33a9ab |
| Flat setup and hold, both levels | not negative | -47.5 ps setup SS, -13.0 ps hold FF | top-signoff-1, 2f25a68 |
| Insertion and skew, both levels | 595 ps and 100 ps | 580.3 ps and 97.8 ps | top-signoff-1, 2f25a68 |
| Power, sustained workload | not budgeted | 174.3 mW, 162.0 mW of it in tiles and memories | top-signoff-1, b33a9ab |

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
`make top-final`, `make scan-shift-top`, `make function`, `make early`,
`make checks`. `make -k signoff` rebuilds both levels from the RTL to GDS,
runs `signoff` on each, and then the own checks across them: scan shift
of both levels, reset-X, the floorplan, scan and SLVT checks of both final
databases, flat timing of both levels in both modes at SS and FF, and the
IR sum. It has not been run end to end from a clean checkout. The runs in
`runs/` were made stage by stage, as their records say.

## Closed and open

Closed:

- specification, interface description, design review record and
  verification plan; RTL frozen at bdd06fc
- RTL of both levels at full size, with three lanes a tile
- reference model and testbench, 12 runs passing, mutant and coverage bars
  met
- tile: clock tree, routing, GDS and a whole sign-off run with SIGNOFF PASS
- top: floorplan with a 60.48 um band, scan chains, clock tree with the
  tiles balanced on the macro tree, routing, GDS and a whole sign-off run
- own checks: floorplan, scan and SLVT of both levels, shift simulation of
  every chain of both levels, reset-X, IR sum over both levels, flat
  insertion, skew and port-register spread

Open, listed in `signoff/pending`:

- the top's setup (2.6 ps), hold (16.2 ps), clock slew and signal slew
  misses of run top-signoff-1; the corrected ECO stage `top-eco` has not
  run, and the loader's long gated clock leaves still need splitting, so
  no second sign-off run exists
- flat timing of both levels: setup 47.5 ps short at SS on the segment
  nodes' forward paths into the tiles, hold 13.0 ps short at FF, and 2,715
  drivers without parasitics
- the tile clock pins reach 372.1 ps against 360 ps, and the planned trunk
  and H-tree are not built; the port registers meet their 25 ps only
  narrowly, without mirror-image leaves
- a clean rebuild of the whole block by `make -k signoff`
