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
The base layout holds 89 clusters of spare cells, and each revision also
comes as a metal fix, in which `DROPPED` holds at 65,535 and `ID` reads
version 2, drawn on the spares in Metal1 to Metal3 alone. Both clocks run on
a clock structure designed from the data flow: a trunk up the spine to a
fishbone across the central channel, balanced branches below the clock
gates, and a trim on the routed design (`doc/plan.rst`, Clock tree).

![Placed cells of the routed base revision](doc/layout.png)

The picture shows the base revision of release 1.8 with its routing
hidden: SRAMs in teal, standard cells in grey, the registers of the state
update in magenta, the class lookup in purple, the capture store in light
green, the configuration registers in dark green, the reporter in blue, the
spare cells in yellow, the keep-out in red and the ports in white (`make
picture`). `doc/clock.png` shows its clock structure (`make
picture-clock`): trunk, taps and the six clock repeaters (three on the far
loads of long leaf-top nets and a twin of each on the near loads) in yellow,
clock gates in green, gate clones in magenta, balance cells in cyan and leaf
buffers in red. Both pictures are of run t4's layout.

## Targets and results

Every figure of release 1.8 comes from the sign-off runs of one `make
signoff` (run t4) in a checkout of commit 0793ce4 beside the locked limits
(`runs/20-release-1-8.rst`), from `make reports` and `make check-clock` on
those runs in the same checkout, and from the testbench's workload run. The
verdict lines are in `runs/signoff-*.txt`. Port group slacks are the worst
of each group over both modes at the slow corner (setup) and the fast corner
(hold), timed by `make reports` on each run's layout and parasitics. Cells
count the components of the final DEF without fill.

| Target | Limit | Base | ECO revision | Base metal fix | ECO metal fix |
|---|---|---|---|---|---|
| Setup, functional, slow corner with 5% OCV | slack >= +0.050 ns at 7.272 ns | +0.132 ns | +0.132 ns | +0.132 ns | +0.132 ns |
| Hold, every mode and corner | slack >= 0 | +0.104 ns | +0.105 ns | +0.104 ns | +0.105 ns |
| Recovery of the core reset, slow corner | functional >= +3.0 ns | +3.748 ns, +4.115 ns | +3.748 ns, +4.115 ns | +3.748 ns, +4.115 ns | +3.748 ns, +4.115 ns |
| Scan shift timing at 25 MHz | slack >= 0 | +4.838 ns setup, +0.104 ns hold | +4.838 ns setup, +0.105 ns hold | +4.837 ns setup, +0.104 ns hold | +4.837 ns setup, +0.105 ns hold |
| Fill port group | input 2.9 ns (ECO 4.0), output 3.3 ns | setup +1.150 ns, hold +0.130 ns | setup +1.150 ns, hold +0.130 ns | setup +1.150 ns, hold +0.130 ns | setup +1.150 ns, hold +0.130 ns |
| Report port group | output 2.9 ns (ECO 3.6), input 3.3 ns | setup +1.347 ns, hold +0.178 ns | setup +0.652 ns, hold +0.432 ns | setup +1.341 ns, hold +0.178 ns | setup +0.646 ns, hold +0.439 ns |
| Ring port group | 16 ns | setup +19.351 ns, hold +0.133 ns | setup +19.351 ns, hold +0.133 ns | setup +19.350 ns, hold +0.133 ns | setup +19.350 ns, hold +0.133 ns |
| Electrical (slew, load, fanout) | library and constraint limits, both modes | pass | pass | pass | pass |
| Clock pin slew, typical corner | <= 150 ps (sign-off's clocks check) | pass | pass | pass | pass |
| core_clk skew, slow corner | <= 0.15 ns, the pins that the timing ECO delays left out | 0.222 ns, open | 0.222 ns, open | 0.222 ns, open | 0.222 ns, open |
| core_clk mean insertion, slow corner | <= 1.879 ns | 1.704 ns | 1.704 ns | 1.704 ns | 1.704 ns |
| ring_clk skew, slow corner | <= 0.15 ns | 0.081 ns | 0.081 ns | 0.081 ns | 0.081 ns |
| ring_clk mean insertion, slow corner | <= 1.2 ns | 1.136 ns | 1.136 ns | 1.136 ns | 1.136 ns |
| Clock tree transition at every pin (clock pins, and each cell's input and output), corner and mode | <= 0.3 ns, the constraints' clock-path limit | pass, 0.261 ns at most | pass, 0.261 ns at most | pass, 0.261 ns at most | pass, 0.261 ns at most |
| Standard-cell area | <= 788,513 um2 (ECO 793,513) with the spares | 771,149 um2 | 776,061 um2 | 771,149 um2 | 776,061 um2 |
| Cells after layout |  | 50,815 | 51,024 | the same cells | the same cells |
| Buffers and inverters after layout |  | 19,927 | 20,135 | the same cells | the same cells |
| Power on the workload | <= release 1.3's: 12.810 mW (ECO 12.821, metal fixes 12.816 and 12.826) | 12.753 mW | 12.764 mW | 12.756 mW | 12.766 mW |
| Clock network power on the workload | not above release 1.3's (4.992 mW) | 4.968 mW | 4.968 mW | 4.970 mW | 4.970 mW |
| Static IR drop | <= 3% per rail | 0.04% (VDD), 0.03% (VSS) | 0.04% (VDD), 0.03% (VSS) | 0.04% (VDD), 0.03% (VSS) | 0.04% (VDD), 0.03% (VSS) |
| Throughput, window, match latency | >= 550 Msymbol/s, <= 1,024 cycles, <= 8 cycles | 550.1 Msymbol/s, 1,024, 7 | same RTL | patched RTL, the same | same RTL |
| DRC, LVS, antennas | clean | clean | clean | clean | clean |
| Frozen against its start | ECO: at most 1,500 cells; metal fix: Metal1 to Metal3 alone |  | pass, 208 cells added (repeaters), and 1 antenna diode | pass, proved equal to the patched RTL | pass, proved equal to the patched RTL |
| Testbench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass, 100% of lines and 99.5% of branches, 28/30 and 19/20 | the same | pass on the patched RTL | the same |
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS |

Buffers and inverters count every `sg13g2_buf` and `sg13g2_inv` cell: data,
clock tree, reset trees, write data trees and hold. The area goals are
release 1.2's, spare cells included: 780,000 um2 plus 8,513 um2 of spares
(ECO 785,000 plus the same). The power goals are release 1.3's figures of
each level, so that the designed clock structure costs no power.

## Status

Release 1.8's four levels print SIGNOFF PASS with their goals, from one
`make signoff` (run t4) in a checkout of commit 0793ce4 beside the locked
limits. Every pin of both clock trees, the inputs of the tree's cells
included, stays within the constraints' clock-path limit of 0.3 ns at every
corner in both modes, 0.261 ns at most (at `clock_leaf_59_leaf_1/A` at the slow corner, on
every level). Sign-off's electrical check does not
read those inputs against that limit, so the project's clock check reads
them itself (`doc/plan.rst`, Clock tree, Slew on the routed wires).

The own clock check fails on `core_clk` skew alone: 0.222 ns, from a stored bound of counter 5 to a stored position
of counter 4 in the configuration block, with the 112 registers that the
timing ECO delays left out, against
the structure's own bound of 0.15 ns, on every level (row `core_clk_skew`
of `signoff/pending`), so `make signoff` ends in FAIL on that check alone.
The ring's skew, both trees' mean insertion and every pin's transition meet
their bounds. The `--release` runs of all four levels printed SIGNOFF PASS
on the same layouts, in the record runs' checkout with this release's
records in it (`runs/20-release-1-8.rst`, Release runs). The release bars leave the kit's extra DRC
rules out above 10,000 cells, which the record runs of `make signoff` ran
and passed. Release 1.3 (commit c57e00a) is the last release whose own
checks all passed.

The kit's density rules fail on the block alone, which carries no fill
(Metal2 14.87% against 35% on release 1.4's base; `make density-report`,
table in `doc/integration.rst`), so the top's fill must cover it. Not
judged: Magic's full rules, which did not finish in 2 hours on release 1.4's
whole layout, nor in 100 minutes on each of twelve tiles, nor in 20 minutes
on one tile of 60 x 60 um (`runs/16-release-1-4.rst`, Density and Magic's
rules). Three mutants survive, none seen at the ports
(`doc/verification.rst`). Weaknesses seen and left:

- only both resets together clear the bridge's ring half, so the top must
  assert both at power-up (`doc/integration.rst`, Clocks and resets);
- a plain write that completed after a ring reset's release would leave the
  reset's own value in the result register, so the ring reset's unit test
  sees a late outcome only through its refused write
  (`doc/verification.rst`, Ring reset after a taken access);
- the metal fixes' spare mapping follows the base's slack, so any change of
  the base can move a gate to another spare (`runs/16-release-1-4.rst`,
  The clock schedule, and `runs/17-release-1-5.rst`, The metal fixes), and
  the lending targets were set on the fixes at hand;
- the timing ECO's own extraction reads the state update's recurrence about
  0.07 ns worse than sign-off (release 1.4, The clock window), so its lending
  and keep-or-refuse steps are that much harsher;
- the last round of clock repeaters, after the timing repair, has found no
  pin over its target on any layout so far, so its twin and evening steps
  have run on no layout; the round before the trim runs the same steps
  (`runs/20-release-1-8.rst`, Trials).

The RTL was frozen at commit e569c93. Release 1.5 changed it in the ring
node and the register bridge alone (commit b94d5f0), and releases 1.6 to
1.8 keep that RTL. The fixed outline is a die of 2,137.59 x 1,425.06 um (3.046 mm2,
3:2), which gave a starting utilization of 46.00% at the frozen RTL. The
metal fixes' RTL is the RTL with the patches in `eco/metal_fix/`.

## Release 1.8

Release 1.8 is commit 0793ce4, whose checkout builds it again; its records
follow it (`runs/20-release-1-8.rst`). Every clock net that takes a clock
repeater for its far loads also takes a twin for the loads left on its
driver, so that each load waits behind one cell, and both sides are evened
on the routed wires: the twin takes the buffer size that brings its
registers' mean arrival nearest to the far repeater's, and each branch that
the round split is brought back to its mean by its chain (`doc/plan.rst`,
Clock tree, Slew on the routed wires). No net is named; the flow changed,
and the RTL, constraints, outline and every stage before the timing ECO did
not. On the base the three leaf-top nets `clock_leaf_48`, `clock_leaf_27`
and `clock_leaf_21` took a repeater and a twin each, the twins came to
`sg13g2_buf_4`, `_16` and `_16`, and after the trim the three branches span
0.04 to 0.07 ns. The core skew at the slow corner reads 0.222 ns on every level, with
the 112 registers that the timing ECO delays left out, still over the
structure's own bound of 0.15 ns, and every pin of both trees reads
0.261 ns at most.

`make signoff` (run t4) took 102 minutes, each level's
sign-off 22 to 28 minutes, after `make final eco metal-fix
eco-metal-fix` had built the four layouts in 9 minutes from an empty build
folder. The hand-off targets then passed in the same checkout: `views-check` read
every revision's views and constraints back within 0.00 ps, and
`views-compare` held all 184 port group comparisons within 30.9 ps of
sign-off, with the same 8 hidden as listed. The views' latencies at the
slow corner are 1.648 ns for `core_clk` and 1.083 ns for `ring_clk`, and
the pin tables did not change. The ECO revision's script and the metal fix's
patches all run on this layout as before, and none became unneeded.
The `--release` runs of all four levels then passed, in 12, 10, 11 and 10
minutes, each with its record check against this release's records. `make
ci` passed in a fresh clone with an empty HOME at commit b783a0f, in 365 s.

## Release 1.7

Release 1.7 is commit 0e961da, whose checkout builds it again; its records
end at commit c5a8a75. It put a repeater on each clock net whose far inputs
read over the constraints' clock-path slew limit, which brought every pin of
both trees within 0.3 ns, and all four levels printed SIGNOFF PASS in their
release runs. Its figures, and the core skew that its repeaters raised, are
in `runs/19-release-1-7.rst`.

## Release 1.6

Release 1.6 is commit 6209e90, whose checkout builds it again. It signs
off both metal fixes (`runs/18-release-1-6.rst`). The
timing ECO lends the configuration read data clock time up to 0.95 ns over
its setup margin, where release 1.5 lent them up to 0.72 ns, so the read
data keep their slack when the fix of `ID` finds its gates on spares 170
and 275 um off their nets. Every stage before the timing ECO rebuilt
release 1.5's databases to the byte. The ECO lent 111 registers' clocks, 8
of them bits of the read data, for 167 um2 and 0.022 mW more on the base.

A unit test of the whole block now reads the result register after a ring
reset that follows a taken access, at 36 offsets, which release 1.5 left to
a probe that was not kept (`doc/verification.rst`, Ring reset after a taken
access). It passes on the RTL, and fails on a copy whose acknowledge
synchronizer is held in the ring reset and on the RTL before release 1.5's
mend. It runs in CI and in `make signoff`'s unit checks from commit 8b83e7f
on, after the layout runs, and changes no input of the layouts.

The clean checkout sat beside the locked limits, so every sign-off run of it
compared them (lock PASS). `make signoff` (run v1) took 290 minutes, about
an hour a level, most of it in the DRC check, and every own check passed but
the clock check, which fails on the core skew on every level. `make handoff` then ran in the same
checkout as one command and passed: `views-check` read every revision's
views and constraints back within 0.00 ps, and `views-compare` held all 184
port group comparisons within 30.6 ps of sign-off, with the same 8 hidden as
listed. The views' latencies at the slow corner are release 1.5's, 1.647 ns
for `core_clk` and 1.083 ns for `ring_clk`, and the pin tables did not
change. The `--release` runs of the base and the base's metal fix then passed, in 24
and 23 minutes, and those of the ECO revision and its metal fix in 19 and
18 minutes. The ECO metal fix's first release run, in a checkout of
6209e90, failed on the record check alone, since that commit holds release
1.5's record of the level (setup -0.080 ns); its run in a checkout of
108f85c, which holds this release's records and the same layout inputs,
passed. `make ci` passed in a fresh clone with an
empty HOME at commit 8b83e7f, in 735 s, at commit 82b5590, after the
records of this release, in 635 s, and at commit 108f85c in 694 s.

After the release, commit eeca098 gives the moment at which a result read
samples the result register as the ring node has it (`doc/interface.rst`,
Accesses): at the edge that sends its word 2, one ring cycle before that
word leaves, so a read or write right behind the result read doesn't change
its answer. Commit 108f85c adds a unit test of it, which passes on the RTL
and fails on a copy that answers pending when that edge takes the next
access (`doc/verification.rst`, A result read with an access right behind
it). Neither commit changes an input of the layouts.

## Release 1.5

Release 1.5 is commit b94d5f0, whose checkout builds it again (its records
end at commit b5e2c0b). Base: setup +0.137 ns, hold +0.104 ns, 770,772 um2,
12.741 mW; ECO revision 775,683 um2, 12.752 mW; both SIGNOFF PASS. Both
metal fixes missed setup by 0.080 ns at `read_data[1]` and failed sign-off
(`runs/17-release-1-5.rst`). It kept an access that the node had taken
through a ring reset. A ring reset that fell after the edge sampling a
frame's fifth word, and before the core had seen the request, lost the
access, so a write that the specification counts as taken never reached the
engine.

- The ring node takes the access at the edge that samples the frame's fifth
  word, into a flag without reset, so a later reset can't withdraw it.
- The register bridge's ring half is cleared by a reset synchronizer of its
  own, which asserts only while both reset pins are low. A ring reset alone
  lets it hold the request until the core answers and then return to idle.
  Both resets must be low together at power-up (`doc/integration.rst`,
  Clocks and resets).
- The locked testbench requires the write whenever the ring reset falls
  after the take. `reset_ring` failed with six writes lost at 5.4 to
  41.8 ns after the take before the change and passes after it, at 13 ring
  phases.
- The interface specification settles the cases that a testbench written
  from it alone had to guess: the clocks' tolerance and a stopped ring
  clock, `fill_ready` with one word of room, the reference edge of a pass,
  when an access stops being in progress, no-op frames, a write's result,
  writes during a pass and to read-only registers, and `STALL_CYCLES` at a
  pass's end.

## Release 1.4

Release 1.4 is commit 6d5aa1a, whose checkout builds it again. Base: setup
+0.094 ns, hold +0.100 ns, 787,346 um2, 12.653 mW; ECO revision 792,281 um2,
12.664 mW; metal fixes setup +0.060 and +0.062 ns; all four SIGNOFF PASS in
their release runs (run c14; one `make signoff` at commit 8a8ca37 rebuilt
every DEF to the byte). It replaced the tree builder's stock clock trees
with the designed structure (`doc/plan.rst`, Clock tree;
`runs/16-release-1-4.rst`), whose core skew of 0.233 ns missed its own bound
of 0.15 ns after five attempts:

- Each clock enters through a root buffer and runs up the spine to a centre
  in the middle of the central channel, from which a fishbone of four ribs
  feeds the branch roots. The state update's gate hangs from the centre and
  is never cloned, gates of more than 64 registers over 900 um are cloned by
  region, and the trunk has a double-spacing rule and is routed first.
- Leaves are built by halving, within 300 um clusters of at most 8
  registers. Delay cells below each branch root balance the branches, and
  the timing ECO trims them in two rounds on sign-off's extraction and lends
  clock time to late registers.
- The metal fix taps the read data's last gate on its forcing input with the
  most slack, and its gates on late paths take their spares first, timed on
  sign-off's extraction of the base.
- The clock window (`CLOCK_WINDOW_ROUNDS`) and the clock schedule
  (`CLOCK_SCHEDULE_ROUNDS`) are attempts at the skew bound that the release
  flow does not run (`runs/16-release-1-4.rst`, The clock window and The
  clock schedule).

## Release 1.3

Release 1.3 is commit c57e00a, which adds this section. Base: setup
+0.141 ns, hold +0.119 ns, 779,020 um2, 12.810 mW, core_clk skew 0.508 ns;
ECO revision 783,955 um2, 12.821 mW; both metal fixes setup +0.070 ns; all
four SIGNOFF PASS in their release runs. The commits after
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
- The timing ECO lends clock time: a buffer or a delay cell ahead of the
  clock pin of a late register whose hold and own paths allow it, for ends up
  to 0.12 ns over its margin, for the spare plan's registers up to 0.47 ns,
  and for the four that no register cluster serves (the read data among them)
  up to 0.72 ns. It gives the configuration's address registers, which a fix
  of the read data decodes, the size-2 flop (`doc/plan.rst`, Timing ECO). The
  0.47 ns and 0.72 ns were chosen on the one metal fix at hand, so a fix on
  other registers is untested against them.
- The metal fix is built for its timing: bits 15 to 5 of `DROPPED` take the
  register's own `&dropped[15:5]`, `ID`'s bit 1 is changed ahead of its last
  gate, and the gates on late paths take their spares first, by the slack
  that each spare leaves them on sign-off's extraction (`doc/plan.rst`, Metal
  fix). Spare clusters of AND-OR gates lie within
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
RTL, the unit tests of the result register after a ring reset and of a
result read with an access right behind it, each with its failing case, the
flow through placement, the early sign-off of the placed design,
an equivalence proof of the placed netlist against the RTL, and the
floorplan and spare cell checks with their failing cases. `make signoff`
rebuilds the base and the ECO revision from a clean checkout to GDS, makes
the metal fix of each, runs the four sign-off configurations and the
project's own checks on each level (floorplan targets, scan shift through
every chain, four-state reset, spare cells, and the clock trees' skew, mean
insertion and transition, each with its failing case on the base), prints
one line for each and fails at the end if any failed.
`make handoff` builds each revision's views (GDS, LEF, Liberty for each
corner, netlist, SPEF and constraints), reads them back, compares the
Liberty with sign-off at the ports, and writes the pin tables in `doc/` and
the timing, IR and clock reports of the last sign-off runs, with the clock
network's power on the workload. `make timing-check` times the final layout
on sign-off's extraction in about a minute, and `make picture-clock` draws
the clock structure.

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
| `tests/` | Scan shift and reset checks of the final netlist, unit tests of the configuration registers and of the ring node's result register, and their failing cases |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Plan, interface specification, design review, verification, integration notes and pin tables |
| `runs/` | Table and records of the runs that decided something, and sign-off excerpts |
