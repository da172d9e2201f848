Area recovery of release 1.1
============================

Release 1.0 spent 86,400 um2 more than run e behind the clock tree (Area of
release 1.0 by cell class, region and repair step). Its repair there
worked on every end within 0.6 ns of the clock, against estimates scaled to
1.27, after a repair_design at a 0.5 ns slew limit. Runs p1 to p7 moved the
margin to where it is needed and the limits to where they pay, and made the
SRAM read paths short. Every run was built from synthesis (p5 to p7 from
p4's placement), on eight threads or fewer; the flow gives the same layout
at any thread count.

Figures in the table are the flow's own at each stage, and "Sign-off
timing" is ``make timing-check`` (sign-off's extraction and scales on the
final DEF, timed by the router). Area is standard-cell area after the timing
ECO stage, or where noted after the routed repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tree repair ns
     - Routed repair ns
     - Overflow
     - Sign-off timing setup / hold ns
     - Area um2
   * - n
     - release 1.0
     - +0.170
     - -0.022
     - 14
     - +0.063 / +0.111
     - 832,742
   * - p1
     - margin 0.1 ns, 0.6 ns at the state update's registers; slew limit
       2.0 ns; SRAM test-input ties shared; read registers banded at their
       macros
     - -0.493
     - -0.523
     - 77
     - -0.507 / +0.102
     - 770,641 at global route
   * - p1s
     - p1 with the 0.5 ns slew limit
     - -0.521
     - global route failed
     - 5,042
     -
     -
   * - p2n
     - slew limit 1.0 ns, shared ties kept, gates of the read paths banded
       too, repair behind the tree at a price of 3
     - -0.641
     - -0.130
     -
     - -0.092 / +0.067
     - 777,841 after the routed repair
   * - p2
     - p2n at high effort behind the tree
     - -0.531
     - +0.037
     - 39
     - +0.041 / +0.027
     - 772,103 after the routed repair
   * - p3
     - p2 with a timing ECO margin of 0.08 ns
     -
     -
     -
     - ECO: +0.036 / +0.098 (router)
     - 773,232
   * - p2b
     - p2 with a routed repair margin of 0.1 ns
     -
     - -0.011
     -
     - ECO: -0.008 / +0.110 (router)
     - 771,770
   * - p2c
     - p2 with the routed repair levelling and recovering area
     -
     - -0.003
     -
     - not timed
     -
   * - p4
     - p3 with the ECO revision's port budgets in every repair, and 0.4 ns
       more at the capture banks
     - -0.432
     - +0.058
     - 88
     - +0.084 / +0.103
     - 782,177
   * - p6
     - p4 with the recovery behind the tree, taken back if the worst slack
       falls by over 0.05 ns
     - -0.479
     - -0.034
     - 69
     - +0.033 / +0.040
     - 764,940 after the routed repair
   * - p7
     - p6 with the setup repair after the recovery
     - -0.354
     - +0.121
     -
     - +0.187 / +0.113 (sign-off)
     - 766,965
   * - p8
     - p6 with no recovery inside the recurrence fence
     - -0.433
     - stopped
     -
     -
     -
   * - p9
     - p7 with the fill stream's input registers held beside their pins
     - -0.358
     - +0.104
     -
     - +0.153 / +0.107
     - 769,659
   * - p10
     - p9 with the capture banks' margin set only behind the tree
     - -0.519
     - -0.117
     -
     - not timed
     - 768,271
   * - p11
     - p9 with the clock tree's slew aim a third longer (load ratio 0.8)
     - -0.377
     - +0.064
     - 26
     - +0.116 / +0.040 (sign-off)
     - 771,407

Tree repair figures from p1 on include the 0.5 ns of extra uncertainty at
the state update's registers, so -0.432 ns there is +0.068 ns against the
clock's own uncertainty.

Margin where it is needed
-------------------------

On run n's final layout sign-off read the state update's ends up to 0.17 ns
later than the scaled estimates, and every other end at most 0.09 ns later.
From p1 on the repairs keep 0.1 ns everywhere and 0.6 ns at the state
update's registers, by a setup uncertainty on their clock pins that the
flow sets after the floorplan and again behind the tree
(``flow/recurrence_margin.tcl``). Sign-off and the views never read it. In
p1 this cut what the stage behind the tree adds from 134,600 to 63,200 um2. At the default
effort the repair stopped short of the state update's margin (RSZ-9962: the
miss was over 4% of the period, so it was not closed at higher prices). High
effort and a price of 3 behind the tree, where nearly only the state
update's ends miss, took the routed design from -0.130 (p2n) to +0.037 ns
(p2).

Limits where they pay
---------------------

Without the 0.5 ns slew limit, p1's worst path was a write of the
configuration data into a capture bank: 25 buffers of drive 1, one of them
driving 0.39 pF at a slew of 1.25 ns into two delay cells (-0.507 ns). With
the limit at 1.0 ns, below the library's 1.263 ns table point, that path
came back to +0.041 ns (p2). The 0.5 ns limit on p1's placement put so many
buffers into the capture channel's west end that global routing failed
(p1s: 842 nets across an edge with 594 tracks). The limit is 1.0 ns from p2
on.

SRAM read paths
---------------

``flow/macro_registers.tcl`` holds each SRAM's read registers, and from p2n
on the gates between (the capture banks' column mux), in a band 30 um deep
beyond the halo of the macro's pin edge during global placement. The table
reads, release 1.0's worst paths at +0.063 and +0.089 ns, left the list of
late paths in p1 and stayed out. In p1 the capture read
``u_capture_store.west_word`` still ran through three buffers on a 1,246 um
route for 89 um of distance (-0.400 ns), because the column mux stood
outside the band; with the gates banded it left the list too.

Port budgets of the ECO revision
--------------------------------

With the margin at 0.1 ns the fill input path of p3 kept only +0.013 ns at
the base budget of 2.9 ns, which the ECO revision raises to 4.0 ns without
changing the logic behind the port. From p4 on every repair reads the ECO
revision's constraints, whose fill and report budgets are the longer ones.
The capture banks' inputs, padded for the banks' hold time, read up to 0.47
ns later at sign-off than on the estimates on p2's layout, so their clock
pins get 0.4 ns more. p4 met +0.084 ns at the base revision's sign-off
timing, and cost 10,000 um2 over p2.

Tie cells
---------

The floorplan step gives each of the 1,128 tied SRAM test inputs a tie cell
of its own. ``flow/ties.tcl`` joins up to eight neighbouring pins of one
macro, tied alike and within 50 um along its edge, to one tie cell: 984 tie
cells go and 152 serve the 1,136 pins (7,100 um2). In p1 the placement's
repair gave each pin of a block its own tie again; the shared ties and their
nets are kept from later repairs since p2n.

Recovery on the routed database
-------------------------------

The router's own recovery on p2's routed database (repair_timing
-recover_power, on sign-off's parasitics, cells kept in place) found 2.3% of
the design's area and took it all back, since the worst slack fell to
-0.003 ns; with a setup margin it did nothing. A downsizing of our own, one
size smaller for the 6,255 data cells with over 1.0 ns of setup slack in
both modes, saved 17,800 um2 but read -1.251 ns: the pins' slack leaves out
the recovery checks of the reset pins, and the reset tree of 30 buffers in
series had been downsized too. With the reset trees kept, the timer
estimated every net that touched a changed cell, and the extractor refused
the half-routed layout (RCX-0577), so the change could not be judged inside
the timing ECO. The recovery moved behind the clock tree, where every step
times on the same estimates.

Recovery behind the tree
------------------------

``flow/recovery.tcl`` runs behind the tree after the shift mode's hold
repair. Every data cell whose output reads over 1.0 ns of setup slack in
both modes takes the next smaller size of its kind; clock tree cells, port
buffers, hold and delay cells, scan flops and the reset trees are left out.
Cells whose output then reads under 0.5 ns get their size back. On p4's
placement 5,418 cells qualified, 1,026 went back, and 12,365 um2 were
recovered. The worst slack fell from -0.432 to -0.479 ns with no smaller
cell on the worst path, since a changed cell moves the estimates of the nets
around it. In p6 the routed repair then ended at -0.034 ns. In p7 the setup
repair runs again after the recovery, at the same effort and price, and the
tree's repair ended at -0.354 ns, better than without any recovery (p4,
-0.432 ns); sign-off's timing read +0.187 ns at 766,965 um2. Keeping the
recovery out of the recurrence fence (p8) recovered only 5,583 um2 and
gained nothing behind the tree, so it was stopped there.

Power
-----

Sign-off's power of p4 and p7 was 13.61 mW, against 13.114 mW for release
1.0, though both have fewer cells. Of the 0.5 mW more, 0.45 mW were data
buffers and inverters on the fill stream: with the ECO revision's 4.0 ns
budget in the repairs, each of the 65 fill nets, which toggle every cycle
of the workload, ran through repeaters of drive 8 and 16 from the west pins
to input registers about 540 um away (``load_slew153883``, ``sg13g2_buf_16``,
0.027 mW). ``flow/macro_registers.tcl`` now holds these 65 registers in a
band 120 um wide at the west edge, beside their pins, in the capture channel.
In p9 the data buffers and inverters took 0.43 mW in place of 1.02 mW, and
the power was 13.136 mW.

From p4 on the clock tree was built of buffers alone (1,265 in p9, 5.04 mW),
where release 1.0's had 1,204 inverters and 274 buffers (4.83 mW). p4 was
the first run with an uncertainty on the capture banks' clock pins, which
the floorplan stage wrote into the constraints that the tree builder reads,
so p10 set the banks' margin only behind the tree. Its tree was again all
buffers, so that was not the cause, and its placement, which no longer saw
the banks' margin, ended 0.12 ns short on the routes; the margin went back
to the floorplan stage. The tree builder was then tried alone on p9's
placement, its power read at the slow corner on the estimates:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock network mW
     - Registers mW
   * - As in p9
     - 3.06
     - 6.75
   * - Slew aim a third longer (load ratio 0.8)
     - 2.57
     - 6.72
   * - Skew bound 0.25 ns in place of 0.15 ns
     - 3.11
     - 6.76

p11 builds the tree at the load ratio of 0.8. At sign-off its clock tree
cells took 4.82 mW against p9's 5.04 mW, and the registers 6.90 against 6.92
mW. Sign-off read 12.867 mW,
setup +0.116 ns and hold +0.040 ns at 771,407 um2, and its clocks and
electrical checks passed. Its timing ECO read +0.047 ns after rerouting
and was taken back, so hold stays at the routed repair's +0.040 ns.

Outcome
-------

p11's settings are release 1.1. Against run n:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run n (1.0)
     - p11 (1.1)
   * - Standard-cell area um2
     - 832,742
     - 771,407
   * - Cells after layout
     - 56,047
     - 51,540
   * - Data buffers and inverters
     - 23,096 (214,534 um2)
     - 19,739 (163,788 um2)
   * - Clock tree buffers and inverters
     - 992 (14,771 um2)
     - 898 (14,085 um2)
   * - Hold buffers and delay cells
     - 1,010 (10,447 um2)
     - 601 (6,373 um2)
   * - Tie cells
     - 1,634 (11,859 um2)
     - 652 (4,732 um2)
   * - Power mW
     - 13.114
     - 12.867
   * - Setup / hold ns, sign-off
     - +0.063 / +0.111
     - +0.116 / +0.040

The tree is slower and more skewed for it: insertion 2.044 ns and skew
0.362 ns at the slow corner (run n: 1.578 and 0.312 ns), and a clock slew of
118 ps at the typical corner against sign-off's 150 ps (run n: 63 ps).

Release runs
------------

One ``make signoff`` on a clean checkout of commit 81c594b built p11 and its
ECO round again, to the same figures, printed SIGNOFF PASS for both
configurations with the goals of release 1.1, and passed every own check, in
3,400 s. The release runs (``--release``) at commit 298011e passed again:

.. code-block:: text

   SIGNOFF PASS pse: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS pse-eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO round on p11 added 211 repeaters and one antenna diode and resized,
moved or removed nothing (sign-off's frozen check counts 211 cells and 257
rerouted nets). With the fill input registers beside their pins, the fill
input paths of the ECO revision at 4.0 ns keep over 1.5 ns (run n: +0.223
ns). The functional recovery slack of the core reset fell from +1.649 to
+0.220 ns at the slow corner, and the shift mode's reset path, bound to one
core period, from +1.970 to +0.196 ns.

Not done: the core reset still leaves its synchronizer through about 30
buffers in series (recovery slack about +1 ns), and the state vector's and
the configuration's fan-out to the four lanes is still buffered net by net.
Neither was rebuilt as one balanced tree. The routed recovery was not kept
(see above).
