# Pattern search engine (pse)

The pattern search engine searches a stored capture of 4,096 decoded symbols
for up to four expressions at once, as part of a protocol-aware logic
analyzer ASIC. Host software compiles the expressions into a 64-position NFA
and loads it over a 25 MHz configuration ring. The engine then reads the
capture four symbols a cycle at 137.5 MHz, runs them through the NFA with
eight repeat counters, and sends a 40-bit match record for every match. It is
one flat block in IHP SG13G2: about 33,000 standard cells and eight 256x64
SRAMs on a 2.14 x 1.43 mm die, delivered in two revisions. The ECO revision
moves the report stream to the north edge for the top's revised floorplan.

![Routed layout of the base revision](doc/layout.png)

## Targets and results

Every figure below comes from the release runs of release 1.0
(`signoff run signoff/pse.toml --release` and `signoff/pse-eco.toml
--release` at commit a9754af, on the layouts of run n in `runs/` that one
`make signoff` built from a clean checkout of commit e2db8e5), and from the
testbench's workload run.
Their verdict lines are in `runs/signoff-base.txt` and `runs/signoff-eco.txt`.
Port group slacks are the worst of each group over both modes at the slow
corner (setup) and the fast corner (hold), timed by `make reports` on each
run's layout and parasitics.

| Target | Limit | Base revision | ECO revision |
|---|---|---|---|
| Setup, functional, slow corner with 5% OCV | slack >= 0 at 7.272 ns | +0.063 ns | +0.063 ns |
| Hold, every mode and corner | slack >= 0 | +0.111 ns | +0.111 ns |
| Scan shift timing at 25 MHz | slack >= 0 | +1.970 ns setup, +0.111 ns hold | +1.970 ns setup, +0.111 ns hold |
| Fill port group | input 2.9 ns (ECO 4.0), output 3.3 ns | setup +1.323 ns, hold +0.316 ns | setup +0.223 ns, hold +0.316 ns |
| Report port group | output 2.9 ns (ECO 3.6), input 3.3 ns | setup +1.639 ns, hold +0.131 ns | setup +0.957 ns, hold +0.415 ns |
| Ring port group | 16 ns | setup +21.125 ns, hold +0.125 ns | setup +21.125 ns, hold +0.125 ns |
| Throughput | >= 550 Msymbol/s | 550.1 Msymbol/s | same RTL |
| Window | <= 1,024 cycles | 1,024 cycles | same RTL |
| Match latency, FIFO empty | <= 8 cycles | 7 cycles | same RTL |
| Size | about 32,000 cells | 33,126 cells after synthesis | same netlist |
| Starting utilization | 46% | 46.00% | same floorplan |
| Outline | 3:2, fixed at RTL freeze | 2,137.59 x 1,425.06 um | the same |
| Keep-out, pin sides, layers | as specified | floorplan check passes | report pins on the north edge, west half |
| Static IR drop | <= 3% per rail | 0.03% (VDD), 0.04% (VSS) at 13.1 mW | 0.03% (VDD), 0.04% (VSS) at 13.1 mW |
| DRC, LVS, antennas | clean | clean | clean |
| Testbench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass, 100% lines and 99.5% branches, 28/30 and 19/20 | the same |
| ECO cells added, resized or moved | <= 1,500 | | 210 added (209 repeaters, 1 antenna diode), none resized, moved or removed |

## Status

Both revisions are **signed off**. One `make signoff` on a clean checkout
of commit e2db8e5 built the base and the ECO revision to GDS, printed
SIGNOFF PASS for `signoff/pse.toml` and `signoff/pse-eco.toml`, and passed
every own check on both (floorplan targets, scan shift through all eight
chains, four-state reset, each with its failing case). The release runs of
both configurations printed SIGNOFF PASS again, and `signoff/pending` is
empty. The closure of functional setup is described in `runs/`
(Closure of functional setup), the ECO round on the closed base in
`runs/` (ECO revision on the closed base), and the hand-off in `runs/`
(Hand-off of release 1.0).

Open, and not part of the sign-off:

- The kit's density rules fail on the block alone, which has no metal or
  active fill (Metal2 at 14.4% against 35%, for example). The chip top's
  fill covers the block (`doc/integration.rst`).
- The two clock inputs have no antenna diode. The LEF gives the top their
  gate area.
- Magic's full rules were not run, and no top was built from the views, so
  the Liberty models were not compared with flat timing.
- Three mutants survive, and none can be seen at the ports
  (`doc/verification.rst`).
- Sign-off's timer reads output ports about 0.1 ns more optimistically
  than the router's, which counts the reference register's clock the other
  way round. The README's port group figures are the router's, the lower
  ones.

RTL freeze is at commit e569c93. The fixed outline is a die of 2,137.59 x
1,425.06 um (3.046 mm2, 3:2), which gave a starting utilization of 46.00% at
the frozen RTL. Any later RTL change needs a reason from a report, a review
or a failing test.

## Release 1.0

Release 1.0 is the commit that adds this section. Its layouts were built by
one `make signoff` from a clean checkout of commit e2db8e5, and its release
runs and hand-off (`make handoff`) ran at commit a9754af, which changes no
input of the layouts. The figures in this README, `runs/` and `doc/` are
those of these runs. `make ci` passed in a fresh clone with an empty HOME in
347 s at commit e5d94d0.

Closed: the closure of functional setup at the slow corner (from -0.167 to
+0.063 ns), the ECO revision on the closed base (210 cells added), antenna
diodes at the inputs, the views, reports and pin tables of both revisions,
and the integration notes. Open: the items listed under Status.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through placement, the early sign-off of the placed design,
an equivalence proof of the placed netlist against the RTL, and the
floorplan check with its failing case. `make signoff` rebuilds both
revisions from a clean checkout to GDS, runs both sign-off configurations
and the project's own checks (floorplan, scan shift through every chain and
four-state reset, on both revisions' netlists), prints one line for each and
fails at the end if any failed. `make handoff` builds each revision's views
(GDS, LEF, Liberty for each corner, netlist, SPEF and constraints), the pin
tables in `doc/` and the timing, IR and clock reports of the last sign-off
runs. `make timing-check` times the final layout on sign-off's extraction in
about a minute.

Required tools: the installed `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Verilator, KLayout, and Tcl with tcllib. The synthesis,
place-and-route, simulation and equivalence tools, their versions and which
step each runs are listed in `tools/README.rst`. `build/` holds every
generated file and can be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Reference model and self-checking testbench |
| `constraints/` | Constraints of the functional and scan shift modes |
| `flow/` | Floorplan, pins, power grid, scan, clock tree, routing and timing ECO hooks, and the flow's make targets |
| `eco/` | The ECO revision's script, pins and constraints |
| `tools/` | Everything that names a tool: synthesis script, make include, versions |
| `scripts/` | Floorplan check, layout picture, feed points, extraction rules, hand-off reports and pin tables |
| `tests/` | Scan shift and reset checks of the final netlist, and their damaged cases |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Plan, interface specification, design review, verification, integration notes and pin tables |
| `runs/` | Table and records of the runs that decided something, and sign-off excerpts |
