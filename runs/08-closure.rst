Closure of functional setup
===========================

Sign-off of run j missed functional setup at the slow corner by 0.167 ns on
15 of 11,472 endpoints (TNS -1.43 ns). Every failing path runs through the
state update's recurrence, from ``g_counter[0].u_counter.to_minimum[0]`` or
``live_state`` to ``g_counter[*].u_counter.in_range[3]``. Runs k1 to k6 tried
the causes one at a time. The flow is deterministic at a given thread count,
and a run from synthesis to the final DEF takes about eight minutes.

The worst path
--------------

The worst path of run j, from sign-off's report, has 41 gates and 6 buffers.
The router's breakdown of it (``report_failing_paths`` on sign-off's
parasitics) gives 4.30 ns of logic, 0.58 ns of buffers and 1.57 ns of wire,
where the shortest wires would take 0.04 ns. Its start and end registers are
255 um apart, but the path runs 1,612 um, 6.3 times as far, since the
position logic of the four lane steps is spread over the whole fence.
Three weak cells on long nets take 1.43 ns of it:

.. list-table::
   :header-rows: 1

   * - Cell
     - Load fF
     - Net um (half-perimeter)
     - Slew ns
     - Delay ns
   * - ``sg13g2_a22oi_1``
     - 44.2
     - 125
     - 0.61
     - 0.52
   * - ``sg13g2_nand2_1``
     - 27.7
     - 118
     - 0.37
     - 0.53
   * - ``sg13g2_nand3b_1``
     - 13.1
     - 53
     - 0.23
     - 0.38

The path is the same one that the repairs behind the tree had seen met: the
tree's repair ended at +0.271 ns on its estimates, and the routed design
read 0.5 ns later. Paths that start at the ``in_range`` registers had 0.06 ns
to spare and those into ``to_minimum`` 0.004 ns, so useful skew on these
registers had nothing to give and was not tried.

The fence holds 1,079 state update registers and their logic. Measured on
the placement by ``scripts/cluster_spread.tcl``, the registers span x 329 to
1,364 um and y 629 to 1,185 um, with a root-mean-square distance of 363 um
from their centre. With the fence filled to 0.6 in place of 0.5 (run k2)
that distance fell to 323 um.

Correlation
-----------

Sign-off extracts the layout with the kit's rules and writes each corner's
SPEF with the capacitance unit scaled: 1.12 pF at the slow corner, 0.88 pF at
the fast one, 1 pF at typical. The router's extraction of run j's final
database was compared net by net with sign-off's of the same layout
(36,806 nets over 2 fF):

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off over router
   * - Total capacitance
     - 0.9875
   * - Median ratio of a net
     - 0.973 (5% to 95%: 0.891 to 1.017)
   * - Nets over 20 fF
     - 0.994
   * - Median resistance ratio
     - 1.005

So the routed repair, which had read the kit's rules at 1.0, saw 1.106 times
less capacitance than sign-off at the slow corner, not the 12% that was
assumed before. ``scripts/scale_rules.tcl`` now writes the kit's rules with
every capacitance at 1.106 into the build folder, and the routed repair
extracts with them. On run j the scaled extraction reads 0.9998 of sign-off's
total capacitance, and the worst slack 0.06 ns worse than sign-off (-0.229
against -0.168 ns), so the repair is now on the safe side.

The placement estimates behind the tree were compared in the same way, on
run k1: sign-off's routed reading of the same nets is 1.27 times the
estimate's capacitance in total (median 1.26). ``flow/late_estimates.tcl``
scales the slow corner's estimates by 1.27 from the clock tree on. Placement
keeps the platform's values, since scaling there moved the timing-driven
placement in run f and made it worse.

Runs
----

Sign-off figures of runs k1 to k6 come from the same timing as sign-off's
(its extractor on the final DEF, its scales, the router's timer), which
matched sign-off's own report on run j to 1 ps. Run k5 was also timed by
``signoff run --only slack,electrical,clocks,sdc,constrained,exceptions``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Tree repair ns
     - Routed repair ns
     - Sign-off setup / hold ns
   * - j
     - the base before closure
     - 36
     - +0.271
     - -0.022 (rules at 1.0)
     - -0.167 / +0.100
   * - k1
     - slew limit 0.5 ns, routed repair on rules at 1.106, margin 0.05
     - 86
     - +0.271
     - -0.239
     - -0.168 / +0.041
   * - k2
     - k1 with the fence filled to 0.6
     - 517
     - +0.328
     - -0.217
     - -0.151 / +0.046
   * - k3
     - k1 with the timing ECO stage
     - 86
     - +0.271
     - -0.239
     - ECO: no setup gain
   * - k4
     - k3 with the estimates behind the tree at 1.27
     - 58
     - -0.066
     - -0.139
     - -0.077 / +0.102
   * - k5
     - k4 with a setup margin of 0.5 ns behind the tree
     - 101
     - +0.023
     - -0.056
     - +0.009 / +0.105 (sign-off)
   * - k6
     - k5 with synthesis at high effort, aiming at 93% of the period
     - 213
     - +0.022
     - -0.055
     - -0.014 / +0.104
   * - k7
     - k5 with a setup margin of 0.7 ns behind the tree
     - 70
     - +0.061
     - +0.042
     - +0.081 / +0.103
   * - k8
     - k5 with a setup margin of 0.9 ns behind the tree
     - 236
     - -0.130
     - -0.204
     - not timed

The slew limit and the correlated routed repair alone (k1) changed nothing
at sign-off. The weak cells were buffered, but the routed repair had no
move left that gained on the recurrence: at every round it ended worse than
it began and took its changes back. The same held for repair at high effort
on k2's routed design, and for the timing ECO stage, which repairs on
sign-off's parasitics at both corners with cells kept in place. The ECO stage
did mend hold, which the single extraction model had read 0.04 ns too well
at the fast corner (k1: +0.041 ns at sign-off).

The gain came from the repair behind the tree, where cells can still move
and logic can be rebuilt. Once it saw the slow corner as sign-off will (k4),
it worked on the recurrence until the end of its margin, and with a margin
of 0.5 ns (k5) it met the period at sign-off. A denser fence (k2) overflowed
at global route. Synthesis aimed at a shorter period (k6) gave 0.4 ns more
on its own estimate of the recurrence, but 1.3% more area and 213
overflowing edges, and the routed design was 0.02 ns worse than k5. Its
settings were not kept.

Run k3 first tried the router's effort setting as a variable of the flow.
The router did not read it, and k3 is k1 with the timing ECO stage added.

The margin behind the tree also steers placement, since the flow reads it
at every stage. At 0.7 ns (k7) the tree's repair met its estimates with
0.061 ns to spare and sign-off's timing read +0.081 ns. At 0.9 ns (k8) the
repair had too many endpoints under its margin and ended 0.13 ns short
behind the tree, so the margin stays at 0.7 ns.

A stage of the flow's make had been keyed by the settings file of the
routing stages only from the clock tree on, so a change of this margin did
not place the design again. Both settings files now key the floorplan and
every stage after it. Runs k1 to k8 ran on six threads. Run m, the k7
settings on the flow's own eight threads, gave k7's final DEF byte for byte,
as k5 had on eight threads, so the thread count does not change the layout.

The whole sign-off of run m passed every check but the comparison with the
recorded figures of run j: setup +0.088 ns, hold +0.108 ns, DRC and LVS
clean. CI then failed on run m's placement: the floorplan check found scan
chain 1 ending on ``u_ring_bridge.copied_address[11]``, which takes its data
from the ring domain. The stitcher now moves the nearest group that ends on
a flop of the chain's own domain to the end of the chain. That changed the
placement from stitching on, and the margin was judged again on it:

.. list-table::
   :header-rows: 1

   * - Run
     - Margin behind the tree ns
     - Overflow
     - Tree repair ns
     - Routed repair ns
     - Sign-off timing setup / hold ns
   * - n1
     - 0.7
     - 111
     - +0.024
     - +0.035
     - +0.014 / +0.099
   * - n
     - 0.6
     - 14
     - +0.170
     - +0.063
     - +0.057 / +0.110
   * - n2
     - 0.8
     - 1,742
     - -0.236
     - global routing stopped on congestion
     - not routed

The outcome moves by several hundredths of a nanosecond with small changes
of the placement, so the margin was set to the best of these, 0.6 ns. Run n
is the base revision of release 1.0, built by ``make signoff`` from a clean
checkout.
