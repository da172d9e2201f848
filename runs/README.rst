Runs
====

Each row is a run that decided something. Slack is at the slow corner
(setup) and the fast corner (hold), from the flow's own timing unless the
stage is sign-off. "Sign-off timing" is the reading of ``make
timing-check``: sign-off's extraction and scales on the final DEF, timed by
the router, which matched sign-off's own report on run j to 1 ps. Overflow is the global router's count of overflowing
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
   * - k1, slew limit, routed repair on scaled rules
     - sign-off timing
     - -0.168
     - -2.71
     - +0.041
     - 86
     - 0
     -
     - Closure
   * - k2, k1 with the fence at 0.6
     - sign-off timing
     - -0.151
     - -2.00
     - +0.046
     - 517
     - 0
     -
     - Closure
   * - k3, k1 with the timing ECO stage
     - detailed route
     - -0.239 (router)
     - -6.9
     - +0.107
     - 86
     - 0
     -
     - Closure
   * - k4, estimates at 1.27 behind the tree
     - sign-off timing
     - -0.077
     - -0.43
     - +0.102
     - 58
     - 0
     -
     - Closure
   * - k5, k4 with a 0.5 ns margin behind the tree
     - sign-off slack
     - +0.009
     - 0
     - +0.105
     - 101
     - 0
     -
     - Closure
   * - k6, k5 with faster synthesis
     - sign-off timing
     - -0.014
     - -0.01
     - +0.104
     - 213
     - 0
     -
     - Closure
   * - k7, k5 with a 0.7 ns margin behind the tree
     - sign-off timing
     - +0.081
     - 0
     - +0.103
     - 70
     - 0
     -
     - Closure
   * - k8, k5 with a 0.9 ns margin behind the tree
     - detailed route
     - -0.204 (router)
     - -1.66
     - +0.092
     - 236
     - 0
     -
     - Closure
   * - m, k7 settings on eight threads
     - sign-off
     - +0.088
     - 0
     - +0.108
     - 70
     - 0
     - 832,895
     - Closure
   * - n1, chain ends mended, margin 0.7 ns
     - sign-off timing
     - +0.014
     - 0
     - +0.099
     - 111
     - 0
     -
     - Closure
   * - n, margin 0.6 ns, release 1.0
     - sign-off
     - +0.063
     - 0
     - +0.111
     - 14
     - 0
     - 832,742
     - Closure
   * - n2, margin 0.8 ns
     - global route
     - -0.236 (tree)
     - -15.8
     -
     - 1,742
     -
     -
     - Closure
   * - p1, margin where it is needed, slew limit 2.0 ns
     - sign-off timing
     - -0.507
     - -10.2
     - +0.102
     - 77
     - 0
     - 770,641 (global route)
     - Area recovery
   * - p1s, p1 with the 0.5 ns slew limit
     - global route
     -
     -
     -
     - 5,042
     -
     -
     - Area recovery
   * - p2, slew limit 1.0 ns, high effort behind the tree
     - sign-off timing
     - +0.041
     - 0
     - +0.027
     - 39
     - 0
     - 772,103 (routed repair)
     - Area recovery
   * - p4, repairs at the ECO revision's port budgets
     - sign-off
     - +0.084
     - 0
     - +0.109
     - 88
     - 0
     - 782,177
     - Area recovery
   * - p7, recovery behind the tree
     - sign-off
     - +0.187
     - 0
     - +0.113
     -
     - 0
     - 766,965
     - Area recovery
   * - p9, fill input registers at their pins
     - sign-off timing
     - +0.153
     - 0
     - +0.107
     -
     - 0
     - 769,659
     - Area recovery
   * - p11, clock tree at load ratio 0.8, release 1.1
     - sign-off
     - +0.116
     - 0
     - +0.040
     - 26
     - 0
     - 771,407
     - Area recovery
   * - r1, reset trees after global placement
     - sign-off timing
     - +0.093
     - 0
     - +0.052
     - 55
     - 0
     - 768,072
     - Release 1.2
   * - r2, spares with a flop in every cluster
     - sign-off timing
     - -0.089
     - -0.346
     - +0.107
     - 47
     - 0
     - 785,425
     - Release 1.2
   * - r3, r2 closing every end within reach
     - sign-off timing
     - +0.126
     - 0
     - +0.126
     - 96
     - 0
     - 801,533
     - Release 1.2
   * - r4a, a spare flop in every third cluster, release 1.2
     - sign-off timing
     - +0.144
     - 0
     - +0.037
     - 43
     - 0
     - 781,224
     - Release 1.2
   * - r4b, r3 at the default price of area
     - route
     - -0.067
     - -0.073
     - +0.082
     - 80
     - 0
     - 781,765
     - Release 1.2
   * - b1, every release 1.3 change, write data trees up to buf_8
     - sign-off timing
     - -0.032
     - -0.102
     - +0.091
     - 91
     - 0
     - 792,203
     - Release 1.3
   * - b2, write data trees buf_1 to buf_4
     - sign-off timing
     - +0.021
     - 0
     - +0.116
     - 58
     - 0
     - 778,383
     - Release 1.3
   * - b3, b2 with clock time lent to late ends
     - sign-off
     - +0.101
     - 0
     - +0.099
     - 58
     - 0
     - 778,456
     - Release 1.3
   * - b4, b2 lending up to 0.07 ns over the margin
     - sign-off timing
     - +0.092
     - 0
     - +0.117
     - 58
     - 0
     - 778,711
     - Release 1.3
   * - b5, b2 lending up to 0.12 ns over the margin
     - sign-off timing
     - +0.095
     - 0
     - +0.117
     - 58
     - 0
     - 778,911
     - Release 1.3
   * - b6, b5 with the spare plan's registers lent 0.25 ns
     - sign-off timing
     - +0.141
     - 0
     - +0.118
     - 58
     - 0
     - 778,940
     - Release 1.3
   * - b7, the spare plan's registers lent 0.47 ns, release 1.3
     - sign-off
     - +0.141
     - 0
     - +0.119
     - 58
     - 0
     - 779,020
     - Release 1.3
   * - c1, designed clock structure, leaves aimed at the constraints' 0.3 ns
     - tree stage
     -
     -
     -
     -
     -
     -
     - Release 1.4
   * - c2, leaves aimed at 0.10 ns
     - tree stage
     - -0.724
     -
     - +0.040
     -
     -
     -
     - Release 1.4
   * - c3, c2 with the clock network kept from the repairs
     - tree stage
     - -0.627
     -
     - +0.042
     -
     -
     -
     - Release 1.4
   * - c4, c3 with leaves of buffers alone
     - sign-off (slack only)
     - -0.177
     -
     - -0.049
     - 39
     - 0
     - 818,186
     - Release 1.4
   * - c6, own leaves, routed trim, distinct net names
     - sign-off (slack only)
     - +0.142
     - 0
     - +0.096
     -
     - 0
     - 782,651
     - Release 1.4
   * - c7, 44 clones, sizes for the slew limits
     - sign-off (slack only)
     - +0.049
     - 0
     - +0.100
     -
     - 0
     -
     - Release 1.4
   * - c8, gates of up to 64 registers not cloned
     - sign-off (slack only)
     - +0.010
     - 0
     - +0.099
     -
     - 0
     - 785,167
     - Release 1.4
   * - c9, leaf clusters of 300 um, stronger leaves
     - sign-off (slack only)
     - -0.115
     -
     - +0.064
     -
     - 0
     - 795,039
     - Release 1.4
   * - c10, leaf driver beside its root, release 1.4
     - sign-off
     - +0.063
     - 0
     - +0.114
     -
     - 0
     - 786,606
     - Release 1.4
   * - c11, a third trim round
     - sign-off (slack only)
     - -0.046
     -
     - +0.115
     -
     - 0
     - 786,417
     - Release 1.4
   * - c13, lending by delay cells, the fix's spliced gates mapped first
     - sign-off (slack, electrical, clocks, power)
     - +0.108
     -
     - +0.099
     -
     -
     - 787,337
     - Release 1.4
   * - c13, base metal fix
     - sign-off (same checks)
     - -0.002
     -
     -
     -
     -
     - 787,337
     - Release 1.4
   * - c14, address registers at size 2, the fix timed on sign-off's extraction, release 1.4
     - sign-off
     - +0.094
     - 0
     - +0.100
     -
     - 0
     - 787,346
     - Release 1.4
   * - c14, base and ECO metal fixes
     - sign-off
     - +0.060, +0.062
     - 0
     - +0.100
     -
     - 0
     - 787,346, 792,281
     - Release 1.4
   * - d10, clock window, second repair round (core skew 0.153 ns)
     - sign-off timing
     - +0.058
     - 0
     - +0.119
     -
     -
     - 787,303
     - Release 1.4
   * - d13, clock window, committed settings (core skew 0.151 ns)
     - sign-off timing
     - +0.038
     - 0
     - +0.105
     -
     -
     - 787,390
     - Release 1.4
   * - s14, clock schedule before the metal fix's holds (core skew 0.206 ns; base metal fix +0.033 ns)
     - sign-off timing
     - +0.134
     - 0
     - +0.111
     -
     -
     - 787,814
     - Release 1.4
   * - s21, clock schedule, both directions (core skew 0.216 ns)
     - sign-off timing
     - +0.123
     - 0
     - +0.102
     -
     -
     - 787,326
     - Release 1.4
   * - m1, the ring reset mended, release 1.5
     - sign-off
     - +0.137
     - 0
     - +0.104
     -
     - 0
     - 770,772
     - Release 1.5
   * - m1, base and ECO metal fixes (read data lent to 0.72 ns)
     - sign-off
     - -0.080, -0.080
     - -0.087, -0.087
     - +0.104
     -
     - 0
     - 770,772, 775,683
     - Release 1.5
   * - x3, read data lent to 0.95 ns, base and both metal fixes
     - sign-off's slack check
     - +0.137
     - 0
     - +0.104
     -
     -
     - 770,939
     - Release 1.5
   * - v1, read data lent to 0.95 ns, release 1.6
     - sign-off
     - +0.137
     - 0
     - +0.104
     -
     - 0
     - 770,939
     - Release 1.6
   * - v1, base and ECO metal fixes
     - sign-off
     - +0.137, +0.137
     - 0, 0
     - +0.104, +0.105
     -
     - 0
     - 770,939, 775,850
     - Release 1.6
   * - w1, clock repeaters on the long leaf-top nets, release 1.7
     - sign-off
     - +0.141
     - 0
     - +0.104
     -
     - 0
     - 770,978
     - Release 1.7
   * - w1, base and ECO metal fixes
     - sign-off
     - +0.138, +0.138
     - 0, 0
     - +0.104, +0.105
     -
     - 0
     - 770,978, 775,890
     - Release 1.7
   * - t1, twin clock repeaters evened on the routed wires, trial
     - final
     - +0.077
     - 0
     - +0.104
     -
     -
     - 771,149
     - Release 1.8
   * - t3, the same with a clock slew target of 0.25 ns, not kept
     - final
     -
     -
     -
     -
     -
     -
     - Release 1.8
   * - t4, twin clock repeaters, release 1.8
     - sign-off
     - +0.132
     - 0
     - +0.104
     -
     - 0
     - 771,149
     - Release 1.8
   * - t4, base and ECO metal fixes
     - sign-off
     - +0.132, +0.132
     - 0, 0
     - +0.104, +0.105
     -
     - 0
     - 771,149, 776,061
     - Release 1.8
   * - t5, release 1.7 rebuilt beside t4
     - final
     -
     -
     -
     -
     -
     -
     - Release 1.8
