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
The base layout holds 88 clusters of spare cells, and each revision also
comes as a metal fix, in which `DROPPED` holds at 65,535 and `ID` reads
version 2, drawn on the spares in Metal1 to Metal3 alone.

![Placed cells of the routed base revision](doc/layout.png)

The picture shows the base revision of release 1.3 with its routing
hidden: SRAMs in teal, standard cells in grey, the registers of the state
update in magenta, the class lookup in purple, the capture store in light
green, the configuration registers in dark green, the reporter in blue, the
spare cells in yellow, the keep-out in red and the ports in white (`make
picture`).

## Targets and results

Every figure of release 1.3 comes from the sign-off runs of one `make
signoff` in a clean checkout of commit 2f08ac2 (run b7 in `runs/`), and
from the testbench's workload run. Release 1.2's figures are those of its
base in the same table of its own release (commit bdbb946). The verdict
lines are in `runs/signoff-*.txt`. Port group slacks are the worst of each
group over both modes at the slow corner (setup) and the fast corner
(hold), timed by `make reports` on each run's layout and parasitics.

| Target | Limit | 1.3 base | 1.3 ECO | 1.3 base metal fix | 1.3 ECO metal fix | 1.2 base |
|---|---|---|---|---|---|---|
| Setup, functional, slow corner with 5% OCV | slack >= +0.050 ns at 7.272 ns | +0.141 ns | +0.141 ns | +0.070 ns | +0.070 ns | +0.144 ns |
| Hold, every mode and corner | slack >= 0 | +0.119 ns | +0.119 ns | +0.121 ns | +0.121 ns | +0.037 ns |
| Recovery of the core reset, slow corner | functional >= +3.0 ns | +4.046 ns functional, +4.314 ns shift | the same | +4.048 ns, +4.314 ns | +4.048 ns, +4.314 ns | +3.604 ns, +3.418 ns |
| Scan shift timing at 25 MHz | slack >= 0 | +4.648 ns setup, +0.119 ns hold | the same | +4.645 ns setup, +0.121 ns hold | +4.645 ns setup, +0.121 ns hold | +3.418 ns setup, +0.037 ns hold |
| Fill port group | input 2.9 ns (ECO 4.0), output 3.3 ns | setup +1.209 ns, hold +0.267 ns | setup +1.209 ns, hold +0.267 ns | setup +1.202 ns, hold +0.267 ns | setup +1.202 ns, hold +0.267 ns | setup +2.028 ns, hold +0.093 ns |
| Report port group | output 2.9 ns (ECO 3.6), input 3.3 ns | setup +1.434 ns, hold +0.145 ns | setup +0.811 ns, hold +0.393 ns | setup +1.422 ns, hold +0.145 ns | setup +0.798 ns, hold +0.393 ns | setup +1.285 ns, hold +0.169 ns |
| Ring port group | 16 ns | setup +17.016 ns, hold +0.133 ns | the same | the same | the same | setup +18.560 ns, hold +0.085 ns |
| Electrical (slew, load, fanout) | library limits, both modes | pass | pass | pass | pass | 6 slew and 3 load pins over |
| Standard-cell area | <= 788,513 um2 (ECO 793,513) with the spares | 779,020 um2 | 783,955 um2 | 779,020 um2 (the same cells) | 783,955 um2 (the same cells) | 781,224 um2 |
| Spare cells | about 1%, within about 150 um of every logic cell | 88 clusters, 628 cells and 295 ties (9,976 um2), farthest logic cell 139.6 um | the same | 49 gates used, 553 gates and 12 flops left | the same use | 69 clusters, 506 cells and 230 ties |
| Cells after layout |  | 52,221 | 52,431 | the same cells | the same cells | 52,439 |
| Buffers and inverters after layout |  | 20,800 | 21,009 | the same cells | the same cells | 21,592 |
| Power on the workload | <= 13.247 mW (ECO 13.257) with the spares | 12.810 mW | 12.821 mW | 12.816 mW | 12.826 mW | 13.200 mW |
| Static IR drop | <= 3% per rail | 0.04% (VDD), 0.05% (VSS) | the same | the same | the same | 0.06% (VDD), 0.04% (VSS) |
| core_clk skew, slow corner | <= 0.15 ns (the tree's own bound), open | 0.508 ns | 0.508 ns | 0.495 ns | 0.502 ns | 0.406 ns |
| Throughput | >= 550 Msymbol/s | 550.1 Msymbol/s | same RTL | 550.1 Msymbol/s (patched RTL) | same RTL | 550.1 Msymbol/s |
| Window | <= 1,024 cycles | 1,024 cycles | same RTL | 1,024 cycles | same RTL | 1,024 cycles |
| Match latency, FIFO empty | <= 8 cycles | 7 cycles | same RTL | 7 cycles | same RTL | 7 cycles |
| Size | about 32,000 cells | 33,126 cells after synthesis | same netlist | 33,000 cells after synthesis of the patched RTL | the same | 33,126 |
| Outline, keep-out, pin sides, layers | as specified | floorplan check passes | floorplan check of the ECO revision passes | floorplan check passes | floorplan check of the ECO revision passes | floorplan check passes |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean |
| Frozen against its start | ECO: at most 1,500 cells; metal fix: Metal1 to Metal3 alone |  | 210 added (209 repeaters, 1 antenna diode), none resized, moved or removed | 0 changes to base layers, placement, clock tree, pins and Metal4 to TopMetal2; proved equal to the patched RTL | 0 changes, as the base metal fix; proved equal to the patched RTL |  |
| Testbench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass, 100% lines and 99.5% branches, 28/30 and 19/20 | the same | pass on the patched RTL, 100% lines and 99.1% branches, 28/30 and 19/20 | the same RTL and bench | the same as 1.3 base |
| Sign-off verdict | SIGNOFF PASS | PASS, release run PASS | PASS, release run PASS | PASS, release run PASS | PASS, release run PASS | OPEN (electrical) |

Buffers and inverters count every `sg13g2_buf` and `sg13g2_inv` cell: data,
clock tree, reset trees, write data trees and hold. The area and power goals
are release 1.2's, spare cells included: 780,000 um2 plus 8,513 um2 of
spares (ECO 785,000 plus the same), and 13.114 mW of release 1.0 plus
0.133 mW for release 1.2's spare flops (ECO 13.124 plus the same).

## Status

The head of this repository is **not signed off**. It builds both clock
trees as a designed structure (`doc/plan.rst`, Clock tree; the picture is
`doc/clock.png`, from `make picture-clock`), and its first routed base,
run c4 in `runs/16-release-1-4.rst`, misses: sign-off reads setup -0.177 ns
and hold -0.049 ns, the clock check reads core skew 0.548 ns against
0.15 ns (mean insertion 1.790 ns, ring skew 0.121 ns and mean 1.031 ns,
both within their bounds), and the standard-cell area is 818,186 um2
against 788,513 um2. The ECO revision and the metal fixes were not built
on it, so `make signoff` at the head fails. Release 1.3, below, is built
and signed off by its own commit, c57e00a.

Release 1.3 is **signed off**. One `make signoff` in a clean checkout
built the base, the ECO revision and both metal fixes, and all four printed
SIGNOFF PASS with their goals, and every own check passed on every level
(`runs/signoff-*.txt`). The four `--release` runs in the same checkout
printed SIGNOFF PASS too, with the lock and the record checked (the kit's
extra DRC rules, which the first runs passed, are left out at a release of
over 10,000 cells).

One bound stays open, and sign-off does not judge it: the core clock's skew
is 0.508 ns at the slow corner, against the tree's own bound of 0.15 ns
(row `core_clk_skew` in `signoff/pending`, which names no check, so
sign-off's release runs do not read it). The spread comes from the gated
branches: the reporter's hit registers arrive earliest and the configuration
block's position registers at the east edge latest. The 71 registers whose
clocks the timing ECO delays on purpose by about 0.1 ns are not at either
end. Three attempts on release 1.1's placement missed the bound, and the
setup and power goals stand over it (`runs/`, Release 1.2, Clock skew).

Not run: density rules on the block alone (the top's fill covers the
block) and Magic's full rules. The first three sign-off runs of `make
signoff` show the lock check as not applicable, since their checkout had no
locked limits beside it; the fourth run, the release runs and CI ran it and
passed. Three
mutants survive, none seen at the ports (`doc/verification.rst`).

RTL freeze is at commit e569c93. The fixed outline is a die of 2,137.59 x
1,425.06 um (3.046 mm2, 3:2), which gave a starting utilization of 46.00% at
the frozen RTL. The metal fixes' RTL is the frozen RTL with the patches in
`eco/metal_fix/`.

## Release 1.3

Release 1.3 is commit c57e00a, which adds this section. The commits after
it add records and change no input of the layouts. Its four levels were
built and signed off by one `make signoff` in a clean checkout of commit
2f08ac2 (97 minutes; all 23 own checks passed), and the layouts matched
those of the working tree exactly. `make ci` passed in a fresh clone with an
empty HOME in 307 s at commit 2f08ac2 and in 299 s at commit ec173db.

What changed from 1.2, with the RTL, the testbench, the outline and the
function of the metal fix unchanged (`runs/`, Release 1.3):

- The timing ECO repairs loads and slews in the shift mode at each pin's own
  library limit. The three wires that release 1.2 left over the load limit
  were scan wires (the scan enable's branches to the west core registers and
  to the ring, and scan chain 7's input) whose drivers the functional
  repairs had sized down, and the router had taken them round a macro row.
- The configuration write data reaches the eight SRAMs through trees
  planned along the macro rows, with their hold padding, built once behind
  the clock tree (`doc/plan.rst`, Write data distribution).
- The timing ECO lends clock time: a buffer ahead of the clock pin of a late
  register whose hold and own paths allow it, for ends up to 0.12 ns over
  its margin and for the spare plan's registers up to 0.47 ns (`doc/plan.rst`,
  Timing ECO). The 0.47 ns was chosen on the one metal fix at hand, so a fix
  on other registers is untested against it.
- The metal fix is built for its timing: bits 15 to 5 of `DROPPED` take the
  register's own `&dropped[15:5]`, `ID`'s bit 1 is changed ahead of its last
  gate, and the gates are mapped by the slack their paths leave
  (`doc/plan.rst`, Metal fix). Spare clusters of AND-OR gates lie within
  200 um of every register of the configuration block, the pass sequencer
  and the reporter's control, and a flop stands in every sixth lattice
  cluster (`doc/plan.rst`, Spare cells).
- The fix's splice fills the notches where new branches meet old wires, which
  left release 1.2's three spacing faults.
- The views carry each mode's latency file, the integration notes derate it,
  and `make views-compare` compares both modes at both corners: every port
  group of the four revisions agrees with sign-off within 24.7 ps.
- One definition each for the clock port query, the spare mix and the
  libraries of both corners, and the spares have a colour of their own in the
  layout picture.

## Release 1.2

Release 1.2 is commit bdbb946, whose checkout builds it again. Base: setup
+0.144 ns, hold +0.037 ns, 781,224 um2, 13.200 mW, SIGNOFF OPEN
(electrical). ECO revision: 786,207 um2, 13.211 mW, OPEN (electrical). Metal
fixes: setup -2.768 and -2.854 ns, three spacing faults, OPEN. It added the
spare cells, the reset trees, the first metal fix and the views comparison.

## Release 1.1

Release 1.1 is commit 61d6142, whose checkout builds it again. Base: setup
+0.116 ns, hold +0.040 ns, 771,407 um2, 12.867 mW; ECO revision 776,389 um2,
12.878 mW; both SIGNOFF PASS in their release runs (run p11). It added the
measured repair margins, the held SRAM read registers and the lighter clock
tree.

## Release 1.0

Release 1.0 is commit e5d94d0, whose checkout builds it again. Base: setup
+0.063 ns, hold +0.111 ns, 832,742 um2, 13.114 mW; ECO revision 837,678 um2,
13.124 mW; both SIGNOFF PASS in their release runs.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the metal fix's testbench on its patched RTL, the unit test of the
configuration registers on the metal fix with its failing case on the base
RTL, the flow through placement, the early sign-off of the placed design,
an equivalence proof of the placed netlist against the RTL, and the
floorplan and spare cell checks with their failing cases. `make signoff`
rebuilds the base and the ECO revision from a clean checkout to GDS, makes
the metal fix of each, runs the four sign-off configurations and the
project's own checks on each level (floorplan targets, scan shift through
every chain, four-state reset, spare cells, each with its failing case on
the base), prints one line for each and fails at the end if any failed.
`make handoff` builds each revision's views (GDS, LEF, Liberty for each
corner, netlist, SPEF and constraints), reads them back, compares the
Liberty with sign-off at the ports, and writes the pin tables in `doc/` and
the timing, IR and clock reports of the last sign-off runs. `make
timing-check` times the final layout on sign-off's extraction in about a
minute.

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
| `eco/` | The ECO revision's script, pins and constraints, and the metal fix's RTL and test patches |
| `tools/` | Everything that names a tool: synthesis script, make include, versions |
| `scripts/` | Floorplan check, layout picture, feed points, extraction rules, hand-off reports and pin tables |
| `tests/` | Scan shift and reset checks of the final netlist, the configuration registers' unit test, and their failing cases |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Plan, interface specification, design review, verification, integration notes and pin tables |
| `runs/` | Table and records of the runs that decided something, and sign-off excerpts |
