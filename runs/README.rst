Runs
====

Each row is a run that decided something. Slack is at the slow corner
(setup) and the fast corner (hold), from the flow's own timing unless the
stage is sign-off. Overflow is the global router's count of overflowing
edges. Area is standard-cell area without fill. The records beside this
table give the failing paths, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS ns
     - TNS ns
     - Hold ns
     - Overflow
     - DRC
     - Area um2
     - Record
   * - Synthesis, 16 counters
     - synthesis
     -
     -
     -
     -
     -
     - 658,047
     - First synthesis
   * - Synthesis, 8 counters
     - synthesis
     -
     -
     -
     -
     -
     - 517,004
     - First synthesis
   * - Trial, state update, 16 counters
     - clock tree
     - -0.503
     - -72.2
     -
     -
     -
     - 292,783
     - Recurrence trial
   * - Trial, state update, 8 counters
     - clock tree
     - +0.001
     - 0
     -
     -
     -
     - 193,887
     - Recurrence trial
   * - P0, planned bands, 16 counters
     - placement
     - -3.63
     - -967
     - -0.36
     - 13,014
     -
     -
     - Congestion
   * - P1, planned bands, recurrence fence
     - global route
     -
     -
     -
     - 6,190
     -
     -
     - Congestion
   * - P2, north band 60 um, south band 100 um
     - global route
     -
     -
     -
     - 1,219
     -
     -
     - Congestion
   * - P3, spine blockage, density 0.60
     - global route
     -
     -
     -
     - 68
     -
     -
     - Congestion
   * - R1, first route
     - detailed route
     - -0.990
     - -70.2
     - -0.094
     - 102
     - 0
     -
     - First route and sign-off
   * - R3, fence split, extracted repair
     - detailed route
     - -0.281
     - -26.1
     -
     - 55
     - 0
     -
     - First route and sign-off
   * - R3, sign-off
     - sign-off
     - -0.766 (func), -27.5 (shift)
     - -131
     - -0.040
     -
     - 0
     - 740,900
     - First route and sign-off
   * - F, central channel 671 um
     - detailed route
     - -0.697
     - -45
     -
     - 56
     - 0
     -
     - Congestion
   * - G, answer registered, density 0.55
     - detailed route
     - +0.046
     - 0
     - +0.113
     - 21
     - 0
     - 731,526
     - First route and sign-off
   * - e, rebuilt from synthesis
     - detailed route
     - -0.043
     - -0.22
     - +0.126
     - 36
     - 0
     - 752,546
     - Final setup
   * - j, routed repair in both modes
     - sign-off
     - -0.167
     - -1.43
     - +0.100
     - 36
     - 0
     - 755,034
     - Final setup
   * - ECO round on j
     - sign-off
     - -0.167 (base)
     - -1.43
     - +0.100
     -
     - 0
     - 760,250
     - ECO revision
