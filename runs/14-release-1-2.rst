Release 1.2: spare cells, reset trees and the metal fix
=======================================================

Release 1.2 lays the base out again with spare cells and balanced reset
trees, makes the ECO revision on it as before, and then makes the metal fix
of each revision on its routed database. Runs r1 to r4 are full flows of the
base from synthesis. They started from release 1.1's settings (run p11) on
the same RTL, outline and floorplan.

Reset trees
-----------

In release 1.1 the core reset left its synchronizer through up to 34 buffers
in series, which the repairs had built net by net on a net of 1,980 pins. The
functional recovery slack at the slow corner was +0.220 ns, the shift mode's
+0.196 ns, both to ``u_config_regs.g_position[18].position_bits[4]``.
``flow/reset_tree.tcl`` now replaces that buffering after global placement
with a tree of fanout 8 placed at its sinks (doc/plan.rst, Reset
distribution). Run r1 is release 1.1 with this change alone:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - p11 (release 1.1)
     - r1
   * - Recovery, functional
     - +0.220 ns
     - +3.928 ns
   * - Recovery, shift mode
     - +0.196 ns
     - +4.275 ns
   * - Functional setup, sign-off
     - +0.116 ns
     - +0.093 ns
   * - Power on the workload
     - 12.867 mW
     - 12.853 mW

The top buffer stood first at the centre of the sinks, and the mux then drove
1.5 mm of wire in 0.93 ns; beside the mux it takes 0.17 ns. The first tree
without repeaters read +2.7 ns on the estimates, with 2.0 ns on one wire of
the second level. In r3 the repair warned that switching neighbours could
move a 450 um repeater wire by 0.73 of the supply ahead of reset pins, so
the repeaters are now 300 um apart.

Spare cells
-----------

The first spares had 14 cells and two ties a cluster in 69 clusters (966
cells, 1.9%), since the reach of 150 um, not the count, sets the number of
clusters. They took one cell of each kind a cluster instead (552 cells), and
each low tie drives eight inputs at most. Sign-off's power check stopped on
run r2 because a tie net had its tie cell's name, which the netlist reader
refuses; the nets are now ``spare_cNN_low``. On run r3 the 69 spare flops on
the ungated clock took 0.40 mW themselves, and the clock tree that reached
them 0.84 mW more than on r1. From r4 on only every third cluster holds a
flop (23 flops, 0.133 mW on the workload).

Closing the base
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Routed setup (router) ns
     - Sign-off setup ns
     - Area um2
     - Power mW
     - Outcome
   * - r1
     - reset trees on release 1.1
     - +0.060
     - +0.093
     - 768,072
     - 12.853
     - kept
   * - r2
     - r1 with spares, a flop in every cluster
     - -0.086
     - -0.089
     - 785,425
     - not read
     - capture bank write data late
   * - r3
     - r2, the repair behind the tree closing every end within reach
     - +0.056
     - +0.126
     - 801,533
     - 14.13
     - area and power goals missed
   * - r4a
     - r2 with a flop in every third cluster
     - +0.063
     - +0.144
     - 781,224
     - 13.20
     - 9 pins over the library's limits
   * - r4b
     - r3 at the default price of area for time
     - -0.067
     - not timed
     - 781,765
     - not read
     - dropped
   * - r4c
     - r3 with a flop in every third cluster
     - -0.040
     - not timed
     - 780,644
     - not read
     - dropped

In r2 the worst path ran from ``u_config_regs.write_data[19]`` through 28
buffers (6.8 ns) to ``u_capture_store.u_capture_bank0.u_macro/A_DIN[19]``,
4.5 mm of route for 0.8 mm of distance. The repair behind the tree had
stopped at the state update's worst end and left 278 ends short of their
margin (RSZ-9945). Closing every end within reach (r3) mended it but sized
28,538 cells up, for 16,000 um2 and about 0.3 mW. Run r4a, without it, met
setup by luck of placement as r1 did.

Sign-off's electrical check failed on r4a: 6 pins over the slew limit
(``rebuffer5813/A`` 2.794 ns against 2.507 ns) and 3 over the load limit in
the shift mode (``rebuffer6726/Y`` 434 fF against 300 fF), on three routed
wires of about 420 fF. Two changes to the timing ECO were tried on r4a's
routed database and refused by its own guard:

- ``repair_design`` at nine tenths of the library's limits added 1,514
  cells, moved 394 and left setup at -2.105 ns.
- A repeater halfway along each net over the load limit: the router read
  207 such nets where sign-off reads 3, and 195 repeaters left setup at
  -0.174 ns.

Together with r3, which met the limits but missed the area and power goals,
these are the three attempts. The three wires stand in ``signoff/pending``,
and the release is built from r4a's settings.

Clock skew
----------

Release 1.1's tree read 0.136 ns of skew at the slow corner on the tree
stage's estimates, 0.292 ns on global routes and 0.353 ns routed (sign-off
0.362 ns). Routing speeds up the long branches most: the reporter's gates at
the east edge by 0.26 ns, the configuration registers' by 0.04 to 0.14 ns.
The tree has been all buffers since p4 because the builder keeps to one
buffer family when it picks cells from the libraries itself (CTS-0934);
release 1.0's own placement does the same at a load ratio of 0.8, and naming
the cells (``-buf_list``) gives the inverters back. Neither the setup margins
on the clock pins nor the shared ties change the tree. Three attempts were
made on release 1.1's placement; power is the router's at the slow corner
with its default activity:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Routed skew ns
     - Clock / registers mW
     - Routed setup ns
   * - Release 1.1
     - 0.353
     - 2.91 / 5.87
     - +0.064
   * - Inverters and buffers named for the builder
     - 0.506
     - 2.89 / 6.13
     - +0.063
   * - As above, clock gates at the centre of their registers
     - 0.447 (global routes)
     - not routed
     - not routed
   * - The routed tree evened (``repair_clock_tree -max_skew 0.15``)
     - 0.293
     - 2.65 / 5.87
     - -0.059

The mixed tree raised both skew and register power. Evening the routed tree
lowered both but cost 0.12 ns of routed setup, which would break the setup
goal, and it stopped at 0.293 ns. None is in the flow; the skew stands in
``signoff/pending``. Sign-off was not run on these attempts.

Metal fix
---------

The change is ``eco/metal_fix_delta.sv``: the wrap of ``DROPPED`` and the
decode of address 0, as logic between existing nets. Synthesis onto the spare
kinds gave 53 gates (18 inverters, 25 NAND2, 10 NOR2); the mapping folds
inverter and NAND2 pairs into free MUX2 spares and lets a gate take another
kind with an input tied. The first round on the real spares left 32 routing
violations: a read data D net that kept only its driver also kept its wire,
Via1 on the flop's pin included. The fix now keeps such a net's pin and upper
wire and moves the old driver to a new net, cuts a lost pin's branch below
Metal3 only, and checks every net's wire above Metal3 against the routed
revision. On both revisions it then routed with no violation and no change
above Metal3, and frozen passed. Functional setup missed by about 1.8 ns
(base) and 2.3 ns (ECO revision) on the ``DROPPED`` paths, because the late top
bit of the sum fed the wrap term and then one gate a bit, on spares 100 to
240 um from the 16 flops.

A third attempt built the wrap from the registers and the carry into bit 5,
which would be early if bit 5 of the sum were: on this layout it arrives at
7.46 ns, only 0.46 ns before the top bit, since the increment itself comes
late from the reporter, and the tap put 0.16 pF on its XOR2. With one NOR2
and an inverter a bit placed at each flop's nearest cluster, setup read
-5.44 ns, and it was not kept.

.. list-table::
   :header-rows: 1

   * - Metal fix attempt
     - Base functional setup ns
   * - Delta as synthesized onto the spare kinds
     - -5.469
   * - Loaded nets buffered on spare buffers (kept)
     - -1.838 (run r4c), -2.768 at sign-off on the release layout
   * - Wrap from the carry into bit 5, gates at the flops
     - -5.444

On the release layout both fixes use 53 spares and leave three spacing
faults on Metal1 to Metal3 where new branches meet old wires (``address[8]``,
the read data D net ``_11586_``) and beside ``spare_c45_aoi21_0``. Sign-off's
frozen, equiv, rtl, bench and gatesim checks pass on both; routing and
functional setup fail and stand in ``signoff/pending``. A fix that meets
timing needs spares within reach of the configuration registers' ``DROPPED``
flops, which a new base layout would have to place.

Spares used by each metal fix, from ``fix/spares.tsv`` (the ECO revision's
fix uses the same spares):

.. list-table::
   :header-rows: 1

   * - Kind
     - Used
     - Left
   * - ``sg13g2_a21oi_1``
     - 11
     - 56
   * - ``sg13g2_buf_4``
     - 3
     - 65
   * - ``sg13g2_inv_2``
     - 6
     - 62
   * - ``sg13g2_mux2_1``
     - 3
     - 65
   * - ``sg13g2_nand2_1``
     - 16
     - 52
   * - ``sg13g2_nor2_1``
     - 10
     - 58
   * - ``sg13g2_xor2_1``
     - 4
     - 64
   * - ``sg13g2_sdfrbpq_1``
     - 0
     - 23

Cluster ``spare_c17`` gives no spares, since its low tie's net reaches above
Metal3.

Release runs
------------

One ``make signoff`` on a clean checkout built the base and the ECO
revision (run r4a again, to the same figures) and signed them off in 44
minutes: both print SIGNOFF OPEN with 29 checks passed and only the
electrical check open, and every own check passed. The metal fixes' layouts
and sign-off followed in the same checkout (``SIGNOFF_LEVELS``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - Setup, functional, slow corner
     - +0.144 ns
     - +0.144 ns
   * - Hold, fast corner
     - +0.037 ns
     - +0.037 ns
   * - Recovery, functional and shift, slow corner
     - +3.604 ns, +3.418 ns
     - the same
   * - Standard-cell area
     - 781,224 um2
     - 786,207 um2
   * - Power on the workload
     - 13.200 mW
     - 13.211 mW
   * - core_clk skew, slow corner (clock report)
     - 0.406 ns
     - the same tree

The metal fixes' sign-off ran in the same checkout. Both print SIGNOFF FAIL:
functional setup -2.768 ns (base fix) and -2.854 ns (ECO fix), the three
spacing faults under the routing check and the kit's rules (M1.b, M2.b,
M3.b), and the base's three wires under electrical. Their rows in
``signoff/pending`` were completed only after the runs had started, so the
base fix's routing check and the ECO fix's rule check stood unlisted. Each
was run again with the whole list: the base fix prints SIGNOFF OPEN (26
passed; open: routing, drc, slack, electrical, goals) with the same figures.
The ECO fix prints SIGNOFF OPEN (25 passed; open: routing, drc,
slack, electrical, goals) with the same figures. Every
other check passed, frozen among them with no change from Metal4 up, and
equiv and rtl proved both fixes equal to the patched RTL. Every own check
passed on all four levels.

Views at a top
--------------

``make views-compare`` read each revision's Liberty as one cell with the
tree's mean insertion as the outside registers' latency. At the slow corner
the fill and report groups agree with sign-off within 50 ps, hold differing
by the views' missing derate, but the ring groups do not, in every revision:

.. list-table::
   :header-rows: 1

   * - Group, slow corner
     - Sign-off ns
     - Top ns
     - Difference ps
   * - ``ring_in`` setup
     - +20.282
     - +20.174
     - -108.6
   * - ``ring_in`` hold
     - +0.218
     - +0.484
     - +266.0 (127.2 expected)
   * - ``ring_out`` setup
     - +18.607
     - +18.758
     - +150.2
   * - ``ring_out`` hold
     - +0.595
     - +0.353
     - -241.2 (-127.2 expected)

The ECO revision's ``report_ready`` setup is 50.8 ps off. Sign-off counts
each port group from the mean arrival at that group's own port registers,
and the ring's lie about 0.13 ns after the ring tree's mean of 1.272 ns in
this layout, so one latency for the whole tree is not enough. The views were
not mended, the integration notes were not changed, and the fast corner was
not compared after the slow one failed. The row stands in
``signoff/pending``.
