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

![Placed cells of the routed base revision](doc/layout.png)

The picture shows the base revision of release 1.1 with its routing
hidden: SRAMs in teal, standard cells in grey, the registers of the state
update in magenta, the class lookup in yellow, the capture store in light
green, the configuration registers in dark green, the reporter in blue, the
keep-out in red and the ports in white (`make picture`).

## Targets and results

Every figure below comes from the release runs of release 1.1
(`signoff run signoff/pse.toml --release` and `signoff/pse-eco.toml
--release` at commit 298011e, on the layouts of run p11 in `runs/`
that one `make signoff` built from a clean checkout of commit 81c594b), and
from the testbench's workload run. Release 1.0's figures are those of its
own release runs (run n). The verdict lines are in `runs/signoff-base.txt`
and `runs/signoff-eco.txt`. Port group slacks are the worst of each group
over both modes at the slow corner (setup) and the fast corner (hold), timed
by `make reports` on each run's layout and parasitics.

| Target | Limit | 1.1 base | 1.1 ECO | 1.0 base | 1.0 ECO |
|---|---|---|---|---|---|
| Setup, functional, slow corner with 5% OCV | slack >= +0.050 ns at 7.272 ns (1.0: >= 0) | +0.116 ns | +0.116 ns | +0.063 ns | +0.063 ns |
| Hold, every mode and corner | slack >= 0 | +0.040 ns | +0.040 ns | +0.111 ns | +0.111 ns |
| Scan shift timing at 25 MHz | slack >= 0 | +0.196 ns setup, +0.040 ns hold | the same | +1.970 ns setup, +0.111 ns hold | the same |
| Fill port group | input 2.9 ns (ECO 4.0), output 3.3 ns | setup +1.536 ns, hold +0.094 ns | setup +1.536 ns, hold +0.094 ns | setup +1.323 ns, hold +0.316 ns | setup +0.223 ns, hold +0.316 ns |
| Report port group | output 2.9 ns (ECO 3.6), input 3.3 ns | setup +1.364 ns, hold +0.098 ns | setup +0.674 ns, hold +0.358 ns | setup +1.639 ns, hold +0.131 ns | setup +0.957 ns, hold +0.415 ns |
| Ring port group | 16 ns | setup +16.023 ns, hold +0.106 ns | the same | setup +21.125 ns, hold +0.125 ns | the same |
| Standard-cell area | <= 780,000 um2 (ECO 785,000) from 1.1 | 771,407 um2 | 776,389 um2 | 832,742 um2 | 837,678 um2 |
| Cells after layout | | 51,540 | 51,752 | 56,047 | 56,257 |
| Buffers and inverters after layout | | 20,993 | 21,204 | 24,731 | 24,940 |
| Power on the workload | no higher than 1.0's from 1.1 | 12.867 mW | 12.878 mW | 13.114 mW | 13.124 mW |
| Static IR drop | <= 3% per rail | 0.04% (VDD), 0.05% (VSS) | the same | 0.03% (VDD), 0.04% (VSS) | the same |
| Throughput | >= 550 Msymbol/s | 550.1 Msymbol/s | same RTL | 550.1 Msymbol/s | same RTL |
| Window | <= 1,024 cycles | 1,024 cycles | same RTL | 1,024 cycles | same RTL |
| Match latency, FIFO empty | <= 8 cycles | 7 cycles | same RTL | 7 cycles | same RTL |
| Size | about 32,000 cells | 33,126 cells after synthesis | same netlist | 33,126 | same netlist |
| Starting utilization | 46% | 46.00% | same floorplan | 46.00% | same floorplan |
| Outline | 3:2, fixed at RTL freeze | 2,137.59 x 1,425.06 um | the same | the same | the same |
| Keep-out, pin sides, layers | as specified | floorplan check passes | floorplan check of the ECO revision passes | floorplan check passes | report pins on the north edge, west half |
| DRC, LVS, antennas | clean | clean | clean | clean | clean |
| Testbench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass, 100% lines and 99.5% branches, 28/30 and 19/20 | the same | the same | the same |
| ECO cells added, resized or moved | <= 1,500 | | 212 added (211 repeaters, 1 antenna diode), none resized, moved or removed | | 210 added |

Buffers and inverters count every `sg13g2_buf` and `sg13g2_inv` cell: data,
clock tree and hold. The scan shift setup figure of 1.1 is the recovery
check of the path from `core_rst_n` to the registers' reset pins, bound to
one core period in that mode. It runs through the core reset's buffer tree,
whose functional recovery slack at the slow corner is +0.220 ns (1.0:
+1.649 ns), since the repairs no longer keep 0.6 ns on every path.

## Status

Both revisions are **signed off** at release 1.1. One `make signoff` on a
clean checkout of commit 81c594b built the base and the ECO revision to
GDS, printed SIGNOFF PASS for `signoff/pse.toml` and `signoff/pse-eco.toml`
with the goals of release 1.1 (standard-cell area, power, setup slack), and
passed every own check on both revisions (floorplan targets, on the ECO
revision with its north report pins too, scan shift through all eight
chains, four-state reset, each with its failing case). The release runs of
both configurations printed SIGNOFF PASS again, and `signoff/pending` is
empty. How the area came back is in `runs/` (Area of release 1.0 by cell
class, region and repair step, and Area recovery of release 1.1).

Open, and not part of the sign-off:

- The kit's density rules fail on the block alone, which has no metal or
  active fill (Metal2 at 14.4% against 35% in release 1.0, for example).
  The chip top's fill covers the block (`doc/integration.rst`).
- Hold margin is thinner than in 1.0 (+0.040 ns against +0.111 ns),
  since the timing ECO's rerouting cost setup and was taken back.
- The core clock's skew rose to 0.362 ns at the slow corner (0.312 ns in
  1.0, against the tree's bound of 0.15 ns). It comes from the spread of the
  106 gated branches; a looser skew bound did not lower it, and the longer
  slew aim that saved 0.2 mW of clock power added to it.
- The core reset still leaves its synchronizer through about 30 buffers
  in series, and the state vector's fan-out to the four lanes is buffered
  net by net; neither was rebuilt as one balanced tree.
- A recovery on the routed database was tried and not kept
  (`runs/`, Area recovery of release 1.1).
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

## Release 1.1

Release 1.1 is the commit that adds this section. Its layouts were built by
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
floorplan check with its failing case. `make signoff` rebuilds both
revisions from a clean checkout to GDS, runs both sign-off configurations
and the project's own checks (floorplan targets on both revisions' layouts,
scan shift through every chain and four-state reset on both revisions'
netlists, each with its failing case), prints one line for each and fails at
the end if any failed. `make handoff` builds each revision's views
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
| `eco/` | The ECO revision's script, pins and constraints, and the metal fix's RTL and test patches |
| `tools/` | Everything that names a tool: synthesis script, make include, versions |
| `scripts/` | Floorplan check, layout picture, feed points, extraction rules, hand-off reports and pin tables |
| `tests/` | Scan shift and reset checks of the final netlist, the configuration registers' unit test, and their failing cases |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Plan, interface specification, design review, verification, integration notes and pin tables |
| `runs/` | Table and records of the runs that decided something, and sign-off excerpts |
