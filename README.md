# Pattern search engine (pse)

The pattern search engine searches a stored capture of 4,096 decoded symbols
for up to four expressions at once, as part of a protocol-aware logic
analyzer ASIC. Host software compiles the expressions into a 64-position NFA
and loads it over a 25 MHz configuration ring. The engine then reads the
capture four symbols a cycle at 137.5 MHz, runs them through the NFA with
eight repeat counters, and sends a 40-bit match record for every match. It is
one flat block in IHP SG13G2: about 33,000 standard cells and eight 256x64
SRAMs on a 2.14 x 1.43 mm die.

![Routed layout](doc/layout.png)

## Targets and results

The figures below come from the whole sign-off of the base revision
(`signoff run signoff/pse.toml`, run j in `runs/`) on the RTL and scripts
of commit e76e0df, and from the testbench's workload run. The sign-off's
verdict lines are in `runs/signoff-base.txt`; the ECO revision's are in
`runs/signoff-eco.txt`.

| Target | Limit | Measured | Met |
|---|---|---|---|
| Setup, functional, slow corner with 5% OCV | slack >= 0 at 7.272 ns | -0.167 ns on 15 of 11,472 endpoints | no |
| Hold, every mode and corner | slack >= 0 | +0.100 ns | yes |
| Scan shift timing at 25 MHz | slack >= 0 | met at every corner | yes |
| Fill, report and ring port budgets | 2.9, 3.3, 2.9, 3.3, 16 ns | met (part of the timing checks) | yes |
| Throughput | >= 550 Msymbol/s | 550.1 Msymbol/s | yes |
| Window | <= 1,024 cycles | 1,024 cycles | yes |
| Match latency, FIFO empty | <= 8 cycles | 7 cycles | yes |
| Size | about 32,000 cells, at most 64,000 | 33,126 cells after synthesis | yes |
| Starting utilization | 46% | 45.91% | yes |
| Outline | 3:2 | 2,137.59 x 1,425.06 um | yes |
| Keep-out, pin sides, layers | as specified | floorplan check passes | yes |
| Static IR drop | <= 3% per rail | 0.04% (VDD), 0.03% (VSS) at 13.1 mW | yes |
| DRC, LVS, antennas | clean | clean | yes |
| Testbench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass, 100% lines and 99.5% branches, 28/30 and 19/20 | yes |
| ECO: fill input 4.0 ns, report output 3.6 ns | met | report paths +1.60 ns (ECO sign-off on run j), fill paths +1.76 ns (ECO round on run e), slow corner | yes |
| ECO: cells added, resized or moved | <= 1,500 | 221 added, none resized, moved or removed | yes |


## Status

The block is **not signed off**. The whole sign-off of the base revision
passes every check except functional setup at the slow corner, which misses
by 0.167 ns (2.3% of the period) on 15 endpoints. They are the counter flags
of the one-cycle state update, and the routed repair stalls on them. The miss
stands in `signoff/pending` with its cause, so the sign-off command gives
SIGNOFF OPEN, not PASS, until it is closed. The ECO revision (report pins on the north
edge, fill input 4.0 ns, report output 3.6 ns) passes every check of its own
configuration, the frozen comparison with the base included, and carries the
same setup miss of the frozen base, so it is SIGNOFF OPEN too. Both routed
revisions, with GDS, timing and IR reports, the pin placements
(`flow/pins.tcl`, `eco/pins.tcl`) and the ring register map
(`doc/interface.rst`), are handed off from this best routed database.

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the
design review table, the RTL of every unit, the reference model and the
testbench with its twelve runs, coverage and mutants in CI, constraints of
both modes, the flow to GDS with its own floorplan, pin, power grid, scan,
clock tree and routing scripts, the project's own checks (floorplan, scan
shift through all eight chains, four-state reset), the hand-off views and
the ECO revision's script and configuration.

RTL freeze is at commit e569c93. The fixed outline is a die of 2,137.59 x
1,425.06 um (3.046 mm2, 3:2) from a starting utilization of 45.91%. Any later
RTL change needs a reason from a report, a review or a failing test.

Not run: `make signoff` from a clean checkout in one go (each stage was
rebuilt from committed files, and CI was run in a fresh clone); Magic's full
rules and the density rules; a timing view check at the chip top.


## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through placement, the early sign-off of the placed design,
an equivalence proof of the placed netlist against the RTL, and the
floorplan check with its failing case. `make signoff` rebuilds the block
from a clean checkout to GDS, runs the whole sign-off and then the project's
own checks (floorplan, scan shift through every chain, four-state reset).
`make handoff` builds the views for chip integration: GDS, LEF, Liberty for
each corner, netlist, SPEF and constraints.

Required tools: the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Verilator, KLayout and Tcl. The synthesis, place-and-route, simulation and
equivalence tools, their versions and which step each runs are listed in
`tools/README.rst`. `build/` holds every generated file and can be a link to
a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Reference model and self-checking testbench |
| `constraints/` | Constraints of the functional and scan shift modes |
| `flow/` | Floorplan, pins, power grid, scan, clock tree and routing hooks, and the flow's make targets |
| `tools/` | Everything that names a tool: synthesis script, make include, versions |
| `scripts/` | Floorplan check, layout picture, supply feed points |
| `tests/` | Scan shift and reset checks of the final netlist, and their damaged cases |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Plan, interface specification, design review, integration notes |
| `runs/` | Table and records of the runs that decided something |
