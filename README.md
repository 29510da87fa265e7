# Flandreau-TVA

Flandreau-TVA is the pile-up track-to-vertex associator of a vertex trigger
processor, built as an ASAP7 hard macro at 1.063 GHz (941 ps). It takes the
tracks of one event on a 64-bit valid/ready stream, settles their vertex
weights by three passes of deterministic annealing over 96 vertex slots, and
returns one result word for every track, one record for every slot and a
trailer. The top, `tva`, holds eight SRAMs, the loader, sequencer, hub and
streamer in a central band between two rows of eight hardened tiles,
`tva_tile`, of three lanes each.

![Routed top after its ECO](runs/top-eco.png)

The block is **not signed off**. The last signed-off databases are those
of runs tile-signoff-6 and top-signoff-7 (`make -k signoff` at commit
f714678), where both levels gave SIGNOFF PASS; the tile gave it again
with its hand-off views rebuilt and compared, and its figures recorded
(run tile-signoff-7). The committed views are those of these runs.

The top built by the flow of commits 9592429 to 84b6951 (runs top-eco-9
and top-signoff-8) failed sign-off with -21.9 ps of setup and six slew
violations at SS, and flat timing with -41.7 ps of setup and 103.7 ps of
skew. Its register tree arrived 41.5 ps after the tiles' registers,
because the tree stage aimed it on placement wires, on which the routed
H-tree reads 34.3 ps slow. Commit 6d2c369 takes that offset off the
register tree's target and makes the timing pass repeat on extracted
wires until slew and setup are met at SS. The rebuild (run top-eco-10)
read setup -3.7 ps at global route (-10.4 ps before), but its timing pass
did not converge (runs top-eco-10 and top-eco-11), since each reroute of
the changed nets moved the worst setup slack by up to 45 ps from the
repair's own figure. Threshold swaps made by `swapMaster` keep every
wire, and the extracted figure after them equals the repair's. Commits
97dec59 to 42e81dc make the loop a stage of its own that repairs setup by
such swaps wherever no slew is missed, and follows every sizing pass with
one.

The machine's build folder was lost, and both levels were built again
from an empty folder with this flow (run top-eco-13). Every stage gave
the figures of run top-eco-10, and the timing pass's second round wrote
a database bit for bit equal to that of run top-eco-11. The loop stage
read -24.8 ps of setup and 7 slew misses at its first check, as in the
test on that database. Its first pass buffered the loads near the slew
limit and swapped thresholds to a predicted +20.1 ps, and after routing
the changed nets its second check read -5.6 ps with two slew misses.
The run was stopped in the second pass's detailed route, so this top has
no final database or sign-off. A pass that routes again took about 50
minutes.

The top's image above is that of run top-signoff-8. The RTL is frozen at
commit bdd06fc.

## Targets and results

The table gives each target as the requirements state it against the
figure of the last signed-off databases and the run and commit that gave
it. Runs tile-signoff-6 and top-signoff-7 were made at commit f714678, run
tile-signoff-7 at f175933, and run top-view-error-1 reads the databases of
run top-signoff-7 with the flat script of commit f03365f. The top of the
current flow has no sign-off yet; its last sign-off run (top-signoff-8)
read setup -21.9 ps at SS, for the cause given above.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Event time, 512 tracks | at most 4,800 cycles | 4,541 cycles | top-signoff-7, f714678 |
| Bench runs | all pass | 12 of 12 | top-signoff-7, f714678 |
| Mutants caught, top | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | top-signoff-7, f714678 |
| Mutants caught, tile | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | tile-signoff-7, f175933 |
| Line and branch coverage | 90% | 99.89%, 99.53% | top-signoff-7, f714678 |
| Tile synthesized cells | at most 81,000 | 24,029 | tile-signoff-7, f175933 |
| Cells of both levels | about 447,000 | 379,014 after layout; three lanes a tile was the sizing choice at first synthesis | top-signoff-7, f714678 |
| Top die | roughly 2.5:1, channels of 10 um at most | 554.7 x 250.6 um (2.214:1), because the memories stand upright in a 60.48 um band; channels 9.72 um | top-signoff-7, f714678 |
| Die area goals | tile at most 5,300 um2, top at most 139,500 um2 | 5,292.5 um2, 138,982.6 um2 | tile-signoff-7, top-signoff-7 |
| SLVT share | at most 25% | tile 13.9%, top 9.9% | top-signoff-7, f714678 |
| Tile utilization, aspect | 58%, 1:1.5 | 58.0%, 1:1.500 | top-signoff-7, f714678 |
| Tile setup and hold, routed | not negative | +1.0 ps setup SS, +5.7 ps hold FF | tile-signoff-7, f175933 |
| Tile clock latency from its pin | at most 200 ps | 166.2 ps at SS | tile-signoff-7, f175933 |
| Tile whole sign-off | SIGNOFF PASS | SIGNOFF PASS | tile-signoff-7, f175933 |
| Top whole sign-off | SIGNOFF PASS | SIGNOFF PASS | top-signoff-7, f714678 |
| Top setup at SS, routed | not negative | +5.0 ps | top-signoff-7, f714678 |
| Top hold, routed | not negative | +5.0 ps FF | top-signoff-7, f714678 |
| Clock slew at registers | at most 60 ps | 47.6 ps | top-signoff-7, f714678 |
| Clock to tile pins | at most 360 ps | 291.4 to 317.2 ps at SS | top-signoff-7, f714678 |
| Port registers from their mean | at most 25 ps | 7.5 ps SS, 7.2 ps FF | top-signoff-7, f714678 |
| Top DRC, LVS, router markers | none | none | top-signoff-7, f714678 |
| Static IR drop, worst rail over the block | at most 2% in the top, 3% summed at a tile | band 1.34% (VDD); at the tiles 0.78% VDD and 0.62% VSS summed | top-signoff-7, f714678 |
| Flat setup and hold, both levels | not negative | **-1.2 ps setup SS**, +5.0 ps hold FF | top-view-error-1, f03365f |
| Insertion and skew, both levels | 595 ps and 100 ps | 556.4 ps and 95.9 ps at SS | top-view-error-1, f03365f |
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
SIGNOFF_JOBS=8` at commit f714678 (runs tile-signoff-6 and top-signoff-7),
on stages built by the same command at commit 6dc8768 from an empty build
folder (runs tile-signoff-5, top-eco-8 and top-signoff-6). Empty-folder
builds at commit 84b6951 (run top-eco-10's folder) and at 84f1f1e (run
top-eco-13, on another machine) wrote the same figures stage by stage,
and the second round of the timing pass the same database, bit for bit,
as run top-eco-11.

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
  and its figures recorded (run tile-signoff-7)
- top: floorplan with a 60.48 um band, scan chains, a placed trunk and
  H-tree in the strip of rows below the memories, port registers on
  mirror-image branches, routing, ECO, a timing pass in three rounds, GDS
  and SIGNOFF PASS on the flow of commit f714678 (run top-signoff-7)
- hand-off views of both levels built by `make handoff`, LEF and Liberty
  committed under `views/` and compared at sign-off
- own checks: floorplan, scan and SLVT of both levels, shift simulation of
  every chain of both levels with an assertion on the timing of
  `scan_en`, reset-X, IR sum over both levels, flat timing with slew,
  parasitics, insertion, skew, tile clock pins and port registers, the
  tile views' error at every tile pin, and the top's LEF against its
  database

Open, listed in `signoff/pending`:

- top sign-off at SS: setup -21.9 ps into a tile input and six pins over
  the 320 ps slew limit (run top-signoff-8), with the causes and fixes
  given above; the rebuilds with the fixes (runs top-eco-10, top-eco-11
  and top-eco-13) have not reached sign-off, and the loop stage read
  -5.6 ps and two slew misses at its second check when run top-eco-13
  was stopped
- flat timing over both levels: setup -41.7 ps at SS and skew 103.7 ps
  (run top-signoff-8), from the same clock offset; hold +4.9 ps at FF
- the top's view check (`make check-view`): the setup and hold arcs of
  the top's Liberty now carry the block's own derates, which brought the
  track inputs, `res_ready` and `rst_n` within 4 ps of flat, but 538 of
  854 port checks stay more than 5 ps off at SS (median +8.8 ps), from long
  scan port nets, arcs scalar in clock slew, and clock-to-output arcs that
  hold only the latest path (output hold about 10 ps optimistic); the
  view is now written at the driving cell's clock slew (commit 96b89fb),
  which has not yet run on a final top
- no `make -k signoff` from an empty folder has run to the end with the
  current flow, and release 1.0 has not been made

Weaknesses:

- each ECO repair sees the nets that it makes without wires, so its own
  slack figure is optimistic until the next extraction
- the ECO's first two rounds load both corners in one session, and only
  the third round judges hold at the fast corner alone
- the last signed-off top has 5.0 ps of setup margin at SS and 5.0 ps of
  hold at FF, and its skew over both levels has 4.1 ps left, set by the
  top's own register tree (428 to 524 ps at SS), not by the tiles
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
  34 minutes, the top from floorplan to its ECO 2 hours 20 minutes, the
  timing pass's two rounds 1 hour 50 minutes, and each pass of the loop
  that routes again about 50 minutes, before the final stage and the
  sign-off of both levels
- the memories have only typical timing views, so top figures near them
  are estimates
