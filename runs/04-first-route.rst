First route and whole sign-off
==============================

R1 was the first detailed route: 0 router violations, setup -0.990 ns and
TNS -70.2 ns at the slow corner, hold -0.094 ns at the fast corner. The worst
path ran from the bridge's held address in the ring half, through the
configuration read mux, to the held read data, over 5 mm of wire. R3 split
the recurrence fence at the spine, moved the configuration registers into
it, repaired on extracted routes and snapped the keep-out to the
manufacturing grid (two off-grid VSS markers had appeared at its edge). It
reached setup -0.281 ns, TNS -26.1 ns and 55 overflowing edges.

Sign-off of R3
--------------

The whole sign-off (``signoff run signoff/pse.toml``) was run on R3. Lock,
design, size, structure, bench, placement, coverage, antenna, grid, equiv,
rtl, parasitics, corners, clocks, constrained, sdc, exceptions, macros,
power, routing, ir, lvs, drc and goals passed. These failed::

  FAIL  slack  setup/func/slow_1p08V_125C: -0.76592 ns, u_ring_bridge.copied_address[4]$_DFF_P_/Q
               to u_ring_bridge.held_read_data[0]$_DFF_P_/D; 368 of 11238 endpoints miss
  FAIL  slack  hold/func/fast_1p32V_m40C: -0.039789 ns, u_class_lookup.class_bits[28]$_DFF_P_/Q
               to u_config_regs.g_position[18].position_bits[6]$_DFF_PP0_/SCD; 3 endpoints miss
  FAIL  slack  setup/shift/slow_1p08V_125C: -27.532 ns, scan_en to u_class_lookup.qualifier[16]$_DFF_P_/SCE
  FAIL  electrical  port_buffers: scan_in[0] to scan_in[4] meet logic with no buffer
  FAIL  crossings   u_core_reset_sync.second_stage to u_ring_bridge.u_core_ready_sync.first_stage
               unlisted; in shift mode the reset pins reach every flop
  FAIL  gatesim, mutants  test=fill_pass, from a bench change under way at the time

Causes and fixes
----------------

- The read path crossed the die twice in one cycle. The configuration
  registers now register their answer to the bridge, so the read mux and the
  way back each get a cycle (an RTL change, with the address copy added
  before it). Run G, with this change and placement density 0.55, routed at
  setup +0.046 ns, TNS 0 and hold +0.113 ns on the flow's own extraction.
- In shift mode the ring-clock input delay of ``scan_en`` was held to the
  functional crossing bound on its way to the core flops. The shift
  constraints now cut the cross-clock pairings through ``scan_en``, since each
  domain samples it against its own clock.
- The hold misses are on scan data pins, which the flow repaired against the
  functional constraints only.
- The crossing entries named the wrong synchronizer source, and the shift
  mode's reset bypass needed an entry of its own.

The remaining misses are taken up by the next run.
