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
The base layout holds 69 clusters of spare cells, and each revision also
comes as a metal fix, in which `DROPPED` holds at 65,535 and `ID` reads
version 2, drawn on the spares in Metal1 to Metal3 alone.

![Placed cells of the routed base revision](doc/layout.png)

The picture shows the base revision of release 1.2 with its routing
hidden: SRAMs in teal, standard cells in grey, the registers of the state
update in magenta, the class lookup in yellow, the capture store in light
green, the configuration registers in dark green, the reporter in blue, the
keep-out in red and the ports in white (`make picture`).

## Targets and results

Every figure of release 1.2 comes from the sign-off runs of `make signoff`
in one clean checkout (the base and the ECO revision built from commit
13a02f6, the metal fixes in the same checkout from commit c461c81; see
Release 1.2), on the layouts of run r4a in `runs/`, and from the
testbench's workload run. Release 1.1's figures are those of its release
runs (run p11). The verdict lines are in `runs/signoff-*.txt`. Port group
slacks are the worst of each group over both modes at the slow corner
(setup) and the fast corner (hold), timed by `make reports` on each run's
layout and parasitics.

| Target | Limit | 1.2 base | 1.2 ECO | 1.2 base metal fix | 1.2 ECO metal fix | 1.1 base | 1.1 ECO |
|---|---|---|---|---|---|---|---|
| Setup, functional, slow corner with 5% OCV | slack >= +0.050 ns at 7.272 ns | +0.144 ns | +0.144 ns | -2.768 ns (18 ends of DROPPED) | -2.854 ns (18 ends of DROPPED) | +0.116 ns | +0.116 ns |
| Hold, every mode and corner | slack >= 0 | +0.037 ns | +0.037 ns | +0.038 ns | +0.038 ns | +0.040 ns | +0.040 ns |
| Recovery of the core reset, slow corner | functional >= +3.0 ns from 1.2 | +3.604 ns functional, +3.418 ns shift | the same | +3.603 ns, +3.417 ns | +3.603 ns, +3.417 ns | +0.220 ns, +0.196 ns | the same |
| Scan shift timing at 25 MHz | slack >= 0 | +3.418 ns setup, +0.037 ns hold | the same | +3.417 ns setup, +0.038 ns hold | +3.417 ns setup, +0.038 ns hold | +0.196 ns setup, +0.040 ns hold | the same |
| Fill port group | input 2.9 ns (ECO 4.0), output 3.3 ns | setup +2.028 ns, hold +0.093 ns | setup +0.984 ns, hold +0.093 ns | as its revision, paths unchanged | as its revision, paths unchanged | setup +1.536 ns, hold +0.094 ns | setup +1.536 ns, hold +0.094 ns |
| Report port group | output 2.9 ns (ECO 3.6), input 3.3 ns | setup +1.285 ns, hold +0.169 ns | setup +0.595 ns, hold +0.429 ns | as its revision, paths unchanged | as its revision, paths unchanged | setup +1.364 ns, hold +0.098 ns | setup +0.674 ns, hold +0.358 ns |
| Ring port group | 16 ns | setup +18.560 ns, hold +0.085 ns | the same | as its revision, paths unchanged | as its revision, paths unchanged | setup +16.023 ns, hold +0.106 ns | the same |
| Standard-cell area | <= 788,513 um2 (ECO 793,513) with the spares; 1.1: 780,000 (785,000) | 781,224 um2 | 786,207 um2 | 781,224 um2 (the same cells) | 786,207 um2 (the same cells) | 771,407 um2 | 776,389 um2 |
| Spare cells | about 1%, within about 150 um of every logic cell | 506 cells and 230 ties in 69 clusters, farthest logic cell 140.0 um | the same | 53 gates of 476 used, 423 left | the same use | none | none |
| Cells after layout |  | 52,439 | 52,651 | the same cells | the same cells | 51,540 | 51,752 |
| Buffers and inverters after layout |  | 21,592 | 21,803 | the same cells | the same cells | 20,993 | 21,204 |
| Power on the workload | <= 13.247 mW (ECO 13.257) with the spares; 1.1: 13.114 (13.124) | 13.200 mW | 13.211 mW | 13.203 mW | 13.214 mW | 12.867 mW | 12.878 mW |
| Static IR drop | <= 3% per rail | 0.06% (VDD), 0.04% (VSS) | the same | the same | the same | 0.04% (VDD), 0.05% (VSS) | the same |
| core_clk skew, slow corner | <= 0.15 ns (the tree's bound) | 0.406 ns | the same tree | the same tree | the same tree | 0.362 ns | the same tree |
| Throughput | >= 550 Msymbol/s | 550.1 Msymbol/s | same RTL | 550.1 Msymbol/s (patched RTL) | same RTL | 550.1 Msymbol/s | same RTL |
| Window | <= 1,024 cycles | 1,024 cycles | same RTL | 1,024 cycles | same RTL | 1,024 cycles | same RTL |
| Match latency, FIFO empty | <= 8 cycles | 7 cycles | same RTL | 7 cycles | same RTL | 7 cycles | same RTL |
| Size | about 32,000 cells | 33,126 cells after synthesis | same netlist | 33,000 cells after synthesis of the patched RTL | the same | 33,126 | same netlist |
| Outline, keep-out, pin sides, layers | as specified | floorplan check passes | floorplan check of the ECO revision passes | floorplan check passes | floorplan check of the ECO revision passes | floorplan check passes | report pins on the north edge, west half |
| DRC, LVS, antennas | clean | clean | clean | 3 spacing faults (M1.b, M2.b, M3.b); LVS and antennas clean | the same 3 spacing faults; LVS and antennas clean | clean | clean |
| Frozen against its start | ECO: at most 1,500 cells; metal fix: Metal1 to Metal3 alone |  | 212 added (211 repeaters, 1 antenna diode; sign-off counts 211), none resized, moved or removed | 0 changes to base layers, placement, clock tree, pins and Metal4 to TopMetal2; proved equal to the patched RTL | 0 changes, as the base metal fix; proved equal to the patched RTL |  | 212 added |
| Testbench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass, 100% lines and 99.5% branches, 28/30 and 19/20 | the same | pass on the patched RTL, 100% lines and 99.1% branches, 28/30 and 19/20 | the same RTL and bench | the same | the same |
| Sign-off verdict | SIGNOFF PASS | OPEN (electrical) | OPEN (electrical) | OPEN (routing, DRC, setup, electrical) | OPEN (routing, DRC, setup, electrical) | PASS | PASS |

Buffers and inverters count every `sg13g2_buf` and `sg13g2_inv` cell: data,
clock tree, reset trees and hold. Area and power goals of release 1.2 are
release 1.1's bars plus the spare cells' own: 8,513 um2 of spares and ties,
and 0.133 mW for the 23 spare flops on the ungated clock.

## Status

Release 1.2 is **not signed off**. The base and the ECO revision print
SIGNOFF OPEN, with every check passed but the electrical one. The metal
fixes print SIGNOFF OPEN too: their functional setup misses, three spacing
faults of the fix's new wires remain, and they keep the base's three wires.
Their first runs, started before the list of open items was complete,
printed SIGNOFF FAIL on the unlisted routing and rule checks; the runs again
with the whole list give the figures here. `signoff/pending` lists what is open, each with its figure, its
cause and the attempts made:

- Three routed wires of the base layout, which every revision keeps, carry
  about 420 fF against the library's 300 fF, so 6 pins are over the slew
  limit (2.794 ns against 2.507 ns) and 3 over the load limit in the shift
  mode. The timing ECO could not mend them without losing setup, and the run
  whose repair met them missed the area and power goals.
- The metal fixes miss functional setup by 2.768 ns (base) and 2.854 ns (ECO
  revision) on the paths into `DROPPED` (18 ends). The base leaves about 1
  ns after the sum's top bit, and the fix adds the wrap term and one gate
  a bit on spares 100 to 240 um from the flops. Three mappings missed;
  spares within reach of the configuration registers need a new base
  layout.
- Three spacing faults remain where the fix's new branches meet old wires on
  Metal1 to Metal3 (rules M1.b, M2.b and M3.b), in both metal fixes. Both are
  otherwise proved equal to the patched RTL, LVS clean and unchanged from
  Metal4 up.
- The hand-off Liberty, read as one cell at a top with the tree's mean
  insertion as the outside registers' latency (`make views-compare`), misses
  sign-off's ring port figures by 109 to 150 ps at the slow corner in every
  revision, and the ECO revision's `report_ready` setup by 51 ps. Sign-off
  counts each port group from its own port registers' mean arrival, which
  for the ring lies about 0.13 ns after the tree's mean. The fill and report
  groups agree within 50 ps, with hold off by the derate that the views'
  early tables lack, which `doc/integration.rst` tells the top to keep.
- The core clock's skew is 0.406 ns at the slow corner, against the
  tree's own bound of 0.15 ns. Routing speeds up the long branches to the
  east edge more than the short ones; none of three attempts met the bound
  without breaking the setup goal, and the power goal stands over the skew.

Closed in release 1.2 (`runs/`, Release 1.2):

- The core reset reaches its 1,980 pins through a balanced tree of four
  levels placed at its sinks. Recovery slack at the slow corner is
  +3.604 ns in the functional mode (1.1: +0.220 ns; target +3.0 ns) and
  +3.418 ns in the shift mode (1.1: +0.196 ns).
- The tree builder's switch from inverter to buffer trees was traced to its
  own choice of cells (it keeps to the buffer family when no cell list is
  given, at a load ratio of 0.8).

Not run: density rules on the block alone (the top's fill covers the
block), Magic's full rules, and the `--release` runs, which fail by
definition while `signoff/pending` holds rows. Three mutants survive, none
seen at the ports (`doc/verification.rst`), and the two mutants of the
saturation that the top-level bench lets through are killed by the unit
test of the configuration registers.

RTL freeze is at commit e569c93. The fixed outline is a die of 2,137.59 x
1,425.06 um (3.046 mm2, 3:2), which gave a starting utilization of 46.00% at
the frozen RTL. The metal fixes' RTL is the frozen RTL with the patches in
`eco/metal_fix/`.

## Release 1.2

Release 1.2 is the commit that adds this section. Its base and ECO revision
were built by one `make signoff` from a clean checkout of commit 13a02f6 and
signed off in that checkout at commit 1f428f0 (44 minutes; both SIGNOFF
OPEN, every own check passed). The metal fixes' layouts and sign-off runs
followed in the same checkout from commit c461c81 (`make signoff
SIGNOFF_LEVELS="pse-metal-fix pse-eco-metal-fix"`), whose inputs to the base
and ECO layouts are unchanged, and their own checks ran at commit 73962f7
(all passed). The figures in this README, `runs/` and `doc/` are those of
these runs. `make ci` passed in a fresh clone with an empty HOME in 307 s at
commit 295199a and in 301 s at commit bdbb946.

What changed from 1.1, with the RTL and the outline unchanged:

- 69 clusters of spare cells, one of each of seven gate kinds and, in every
  third cluster, a scan flop on `core_clk`, made after global placement and
  stitching so that no logic cell lies over 150 um from one (`doc/plan.rst`,
  Spare cells). The scan checks leave them out, and `make check-spares`
  reports them.
- Each reset reaches its registers through a balanced tree built once after
  global placement (`doc/plan.rst`, Reset distribution).
- The metal fix of each revision (`eco/metal_fix/`, `eco/metal_fix*.tcl`):
  the patched RTL's delta synthesized onto the spare kinds, mapped onto the
  nearest spares and routed in Metal1 to Metal3 with every other wire held.
- Sign-off configurations for the two metal fixes, with frozen tables that
  hold the base layers, placement, clock tree, pins and the layers from
  Metal4 up, and goals for all four levels.
- The comparison of the hand-off Liberty with sign-off's port figures
  (`make views-compare`), which finds the ring groups off (Status).

## Release 1.1

Release 1.1 is commit 61d6142. Its layouts were built by
one `make signoff` from a clean checkout of commit 81c594b in 3,400 s,
and its release runs and hand-off (`make handoff`) ran at commit
298011e, which changes no input of the layouts. The figures in this
README, `runs/` and `doc/` are those of these runs (run p11). `make ci`
passed in a fresh clone with an empty HOME in 263 s at commit 298011e.

What changed from 1.0, with the RTL and the outline unchanged:

- The repairs keep 0.1 ns of setup margin everywhere, 0.6 ns at the state
  update's registers and 0.5 ns at the capture banks, each from a measured
  gap between the estimates and sign-off, and they read the ECO revision's
  port budgets.
- The data slew limit is 1.0 ns, below the library's 1.263 ns table point,
  in place of 0.5 ns.
- Each SRAM's read registers and the gates between, and the fill stream's
  input registers, are held beside their pins during global placement.
- Neighbouring SRAM test inputs share one tie cell (984 fewer cells).
- Behind the clock tree, data cells with over 1.0 ns of slack take the next
  smaller size, and the setup repair runs again after them.
- The clock tree aims at longer slews (load ratio 0.8): its cells took
  4.82 mW at sign-off against 5.04 mW on the same placement before, and
  both clock inputs have antenna diodes.
- The timing ECO keeps its input if setup, hold or the library's limits get
  worse in either mode.
- The hand-off constraints carry the final layout's reference pins and need
  no sign-off helper; the layout picture shows macros, cells, keep-out and
  pins.

## Release 1.0

Release 1.0 is commit e5d94d0. Its layouts were built by one `make signoff`
from a clean checkout of commit e2db8e5, and its release runs and hand-off
ran at commit a9754af. Checking out e5d94d0 builds it again. `make ci`
passed in a fresh clone with an empty HOME in 347 s there.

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
