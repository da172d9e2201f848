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
version 2, drawn on the spares in Metal1 to Metal3 alone. Both clocks run on
a clock structure designed from the data flow: a trunk up the spine to a
fishbone across the central channel, balanced branches below the clock
gates, and a trim on the routed design (`doc/plan.rst`, Clock tree).

![Placed cells of the routed base revision](doc/layout.png)

The picture shows the base revision of release 1.4 with its routing
hidden: SRAMs in teal, standard cells in grey, the registers of the state
update in magenta, the class lookup in purple, the capture store in light
green, the configuration registers in dark green, the reporter in blue, the
spare cells in yellow, the keep-out in red and the ports in white (`make
picture`). `doc/clock.png` shows its clock structure (`make
picture-clock`): trunk and taps in yellow, clock gates in green, gate clones
in magenta, balance cells in cyan and leaf buffers in red.

## Targets and results

Every figure of release 1.4 comes from the sign-off runs of one `make
signoff` in a clean checkout of commit 6d5aa1a (run c14's scripts in
`runs/16-release-1-4.rst`), from `make reports` on those runs (in the same
checkout at commit f252009, which changes only the hand-off views'
constraints and the views comparison's list of hidden groups), and from the
testbench's workload run. Release 1.3's base is beside them (commit c57e00a,
run b7). The verdict lines are in `runs/signoff-*.txt`. Port group slacks
are the worst of each group over both modes at the slow corner (setup) and
the fast corner (hold), timed by `make reports` on each run's layout and
parasitics. Cells count the components of the final DEF without fill.

| Target | Limit | 1.4 base | 1.4 ECO | 1.4 base metal fix | 1.4 ECO metal fix | 1.3 base |
|---|---|---|---|---|---|---|
| Setup, functional, slow corner with 5% OCV | slack >= +0.050 ns at 7.272 ns | +0.094 ns | +0.094 ns | +0.060 ns | +0.062 ns | +0.141 ns |
| Hold, every mode and corner | slack >= 0 | +0.100 ns | +0.100 ns | +0.100 ns | +0.100 ns | +0.119 ns |
| Recovery of the core reset, slow corner | functional >= +3.0 ns | +3.781 ns functional, +4.377 ns shift | the same | +3.783 ns, +4.373 ns | +3.781 ns, +4.374 ns | +4.046 ns, +4.314 ns |
| Scan shift timing at 25 MHz | slack >= 0 | +4.986 ns setup, +0.100 ns hold | the same | +4.985 ns, +0.100 ns | +4.985 ns, +0.100 ns | +4.648 ns, +0.119 ns |
| Fill port group | input 2.9 ns (ECO 4.0), output 3.3 ns | setup +1.223 ns, hold +0.166 ns | the same | the same | the same | setup +1.209 ns, hold +0.267 ns |
| Report port group | output 2.9 ns (ECO 3.6), input 3.3 ns | setup +1.410 ns, hold +0.170 ns | setup +0.744 ns, hold +0.421 ns | setup +1.410 ns, hold +0.168 ns | setup +0.745 ns, hold +0.419 ns | setup +1.434 ns, hold +0.145 ns |
| Ring port group | 16 ns | setup +20.309 ns, hold +0.160 ns | the same | setup +20.324 ns, hold +0.159 ns | setup +20.325 ns, hold +0.159 ns | setup +17.016 ns, hold +0.133 ns |
| Electrical (slew, load, fanout) | library and constraint limits, both modes | pass | pass | pass | pass | pass |
| Clock pin slew, typical corner | <= 150 ps (sign-off's clocks check) | pass | pass | pass | pass | pass |
| core_clk skew, slow corner | <= 0.15 ns, the 86 lent pins left out | 0.233 ns, open | 0.233 ns, open | 0.233 ns, open | 0.233 ns, open | 0.508 ns |
| core_clk mean insertion, slow corner | <= 1.879 ns | 1.777 ns | 1.777 ns | 1.778 ns | 1.778 ns | 1.879 ns |
| ring_clk skew, slow corner | <= 0.15 ns | 0.116 ns | 0.116 ns | 0.116 ns | 0.116 ns | 0.058 ns |
| ring_clk mean insertion, slow corner | <= 1.2 ns | 1.121 ns | 1.121 ns | 1.121 ns | 1.121 ns | 1.502 ns |
| Clock tree transition, every pin, corner and mode | <= 0.3 ns | pass | pass | pass | pass | not bounded |
| Standard-cell area | <= 788,513 um2 (ECO 793,513) with the spares | 787,346 um2 | 792,281 um2 | 787,346 um2 (the same cells) | 792,281 um2 (the same cells) | 779,020 um2 |
| Cells after layout |  | 52,809 | 53,019 | the same cells | the same cells | 52,221 |
| Buffers and inverters after layout |  | 21,612 | 21,821 | the same cells | the same cells | 20,800 |
| Power on the workload | <= release 1.3's: 12.810 mW (ECO 12.821, metal fixes 12.816 and 12.826) | 12.653 mW | 12.664 mW | 12.659 mW | 12.670 mW | 12.810 mW |
| Clock network power on the workload | not above release 1.3's | 4.905 mW | 4.905 mW | 4.910 mW | 4.911 mW | 4.992 mW |
| Static IR drop | <= 3% per rail | 0.03% (VDD), 0.04% (VSS) | the same | the same | the same | 0.04%, 0.05% |
| Throughput, window, match latency | >= 550 Msymbol/s, <= 1,024 cycles, <= 8 cycles | 550.1 Msymbol/s, 1,024, 7 | same RTL | patched RTL, the same | same RTL | the same |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean |
| Frozen against its start | ECO: at most 1,500 cells; metal fix: Metal1 to Metal3 alone |  | 210 added (209 repeaters, 1 antenna diode) | pass, proved equal to the patched RTL | pass, proved equal to the patched RTL |  |
| Testbench, coverage, mutants | pass, 90%, 26/30 and 14/20 | pass, 28/30 and 19/20 | the same | pass on the patched RTL | the same | pass |
| Sign-off verdict | SIGNOFF PASS | PASS, release run PASS | PASS, release run PASS | PASS, release run PASS | PASS, release run PASS | PASS, release run PASS |

Buffers and inverters count every `sg13g2_buf` and `sg13g2_inv` cell: data,
clock tree, reset trees, write data trees and hold. The area goals are
release 1.2's, spare cells included: 780,000 um2 plus 8,513 um2 of spares
(ECO 785,000 plus the same). The power goals are release 1.3's figures of
each level, so that the designed clock structure costs no power.

## Status

All four levels of release 1.4 print SIGNOFF PASS with their goals, from
one `make signoff` in a clean checkout of commit 6d5aa1a beside the locked
limits (109.5 minutes), and their `--release` runs pass. Setup keeps +0.094
ns on the base and the ECO revision and +0.060 and +0.062 ns on the metal
fixes, and every level's workload power is below release 1.3's. Release 1.4
is still not complete against its own clock structure: the own clock check
fails on `core_clk` skew, 0.233 ns against the structure's own bound of
0.15 ns after five attempts (row `core_clk_skew` in `signoff/pending`), so
`make signoff` ends in FAIL on that check alone. The fourth, the clock window
after the trim, met the bound only with setup of +0.014 ns at best, since it
cut into the spread that the state update's recurrence draws its setup from
(`runs/16-release-1-4.rst`, The clock window). The fifth, the clock schedule
after the timing repair, solved every register pair's constraints for the
clock arrivals and found that a window of 0.12 ns leaves more setup than the
design has (+0.048 against +0.020 ns on the timing ECO's extraction), so the
recurrence is not what stops the bound. The clock cells below the branch
roots could not build that plan: the best run read 0.206 ns with +0.134 ns
of setup, and both runs whose metal fixes were measured moved the fixes'
margin, to +0.033 ns or, where the fix mapped another spare, to -0.548 ns
(The clock schedule). The release flow runs neither. The ring's skew, both
trees' mean insertion and every clock pin's transition meet their bounds.
Release 1.3, below, stays the last release whose own checks all passed,
built by its own commit c57e00a.

The kit's density rules fail on the block alone, which carries no fill
(Metal2 14.87% against 35%; `make density-report`, table in
`doc/integration.rst`), so the top's fill must cover it. Not judged: Magic's
full rules, which did not finish in 2 hours on the whole layout, nor in 100
minutes on each of twelve tiles, nor in 20 minutes on one tile of 60 x 60 um
(`runs/16-release-1-4.rst`, Density and Magic's rules). Three mutants
survive, none seen at the ports (`doc/verification.rst`). Weaknesses seen
and left:

- the hold padding after the lending put two buffers (0.22 ns) on
  `read_data[0]`'s data input, where the hold had room, so that bit gained
  0.24 ns of the 0.5 ns lent;
- the metal fixes keep only 0.010 and 0.012 ns over the setup target, and
  the lending targets were judged on one metal fix (`runs/16-release-1-4.rst`,
  The metal fix reworked);
- the timing ECO's own extraction reads the state update's recurrence about
  0.07 ns worse than sign-off (+0.020 against +0.093 ns on the same layout),
  so its lending and keep-or-refuse steps are that much harsher (The clock
  window);
- the metal fixes' spare mapping follows the base's slack, so a change of
  the base's clocks that kept the fix's registers in place still moved bit
  1's gate to another spare and cost 0.6 ns (The clock schedule).

RTL freeze is at commit e569c93. The fixed outline is a die of 2,137.59 x
1,425.06 um (3.046 mm2, 3:2), which gave a starting utilization of 46.00% at
the frozen RTL. The metal fixes' RTL is the frozen RTL with the patches in
`eco/metal_fix/`.

## Release 1.4

Release 1.4 replaces the tree builder's stock clock trees with a designed
structure (`doc/plan.rst`, Clock tree; `runs/16-release-1-4.rst`). The RTL,
the testbench, the floorplan, the outline and the functions of the ECO
revision and the metal fix are release 1.3's. All four levels are signed
off; the core clock's skew misses the structure's own bound.

- Each clock enters through a root buffer and runs up the spine. `core_clk`
  has a centre in the spine at the middle of the central channel, from which
  a fishbone of four ribs and their taps feeds the branch roots; the
  channels below are fed from the spine on the way up. The state update's
  gate hangs from the centre and is never cloned. Gates of more than 64
  registers that span over 900 um are cloned by region, registers on no
  gate get branches behind taps of their own, and each SRAM clock pin a
  tap. The trunk has a double-spacing rule and is routed first.
- Leaves are built by halving, within 300 um clusters of at most 8
  registers, under one driver beside each branch root. The tree builder's
  leaves took 49,000 to 60,000 um2 in the trials.
- Delay cells below each branch root bring its mean insertion to the
  latest branch's on the estimates; the timing ECO finishes the balance in
  two rounds on sign-off's extraction. The clock network is dont_touch
  between those steps.
- The clock network takes 4.905 mW on the workload against release 1.3's
  4.992 mW, and the base 12.653 mW against 12.810 mW.
- The views' latencies change: `core_clk` 1.720 ns and `ring_clk` 1.072 ns
  at the slow corner (release 1.3: 1.775 and 1.466). The integration notes
  state it as an interface change.
- Each level's configuration holds release 1.3's power as its goal.
- The clock check (`make check-clock`) measures skew, mean insertion and
  every clock pin's transition on all four revisions in `make signoff`, and
  both modes' constraints bound the clock path transition at 0.3 ns.
- The metal fix taps the read data's last gate on the input that forces it
  and has the most slack, found from the gate's Liberty function. Its gates
  on late paths take their spares first, timed on sign-off's extraction of
  the base, and the timing ECO lends the read data up to 0.72 ns and gives
  the address registers the size-2 flop for it. On the first release run,
  without these, both metal fixes missed setup by 0.389 and 0.364 ns
  (`runs/16-release-1-4.rst`, The metal fix reworked).
- The views' constraints are resolved on a read without the driving cells,
  as the top reads them, so that `views-check` compares like with like.
- The L-shaped repeater procedure and the timing ECO's keep-or-refuse step
  have one definition each.

The clean checkout sat beside the locked limits, so every sign-off run of
it compared them (lock PASS). `make signoff` took 109.5 minutes, and every
own check passed but the clock check, which fails on the core skew on every
revision. The four `--release` runs printed SIGNOFF PASS with the record
checked. `make handoff` then ran in the same checkout as one command, first
at commit aafd659, where `views-compare` stopped on the ECO revision: sign-off
now lists a hold path from `report_ready` at the fast corner, which the
list of hidden groups called hidden at every corner. With that list narrowed
to the slow corner (commit f252009), `make handoff` ran again as one command
and passed: `views-check` read every revision's views and constraints back
within 0.00 ps, and `views-compare` held all 204 port group comparisons
within 33.9 ps of sign-off (4 more hidden, as listed) and printed the
latency change against release 1.3: `core_clk` -0.056 ns and `ring_clk`
-0.394 ns at the slow corner, +0.001 and -0.139 ns at the fast one. The
first release run, at commit 041a87e, and what changed after it are in
`runs/16-release-1-4.rst` (First release run, The metal fix reworked).
`make ci` passed in a fresh clone with an empty HOME at commit b0a65ed, in
298 s, at commit 545e90b, in 297 s, at commit 764c97a, in 299 s, and at
commit c869fcf, in 307 s (the commits after it change only records). The
commits after the release run add the clock window behind `CLOCK_WINDOW_ROUNDS`, which is 0, the clock
cells' span reports of each trim round, `make density-report` and the clock
schedule behind `CLOCK_SCHEDULE_ROUNDS`, which is empty; closure stages at
commits 7cc0a90 and b2599a2 rebuilt the release run's base to the byte (the
same DEF and netlist). One `make signoff` in a clean checkout of commit
8a8ca37, beside the locked limits, then rebuilt all four levels in 98.7
minutes: each level's DEF matched the second release run's to the byte, all
four printed SIGNOFF PASS with the same figures (lock PASS), and every own
check passed but the clock check, on the core skew of 0.233 ns.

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
RTL, the flow through placement, the early sign-off of the placed design,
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
| `tests/` | Scan shift and reset checks of the final netlist, the configuration registers' unit test, and their failing cases |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Plan, interface specification, design review, verification, integration notes and pin tables |
| `runs/` | Table and records of the runs that decided something, and sign-off excerpts |
