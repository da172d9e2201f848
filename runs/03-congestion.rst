Congestion of the central channel
=================================

The first placement on the planned bands (P0, 16 counters, 47,000 cells)
missed setup by 3.63 ns before repair, and a trial global route overflowed on
13,014 edges, 18% of the die over capacity, with a peak of 223% just below
the pins of ``u_class_table0``. The worst path ran from ``live_state`` back to
``live_state`` with 4.2 ns of wire, because the recurrence was spread over the
whole central channel.

Cause
-----

Two things were read from the congestion map and the picture. The recurrence
had no place of its own, so its cells spread along the channel. And cells
that the placer put into the north band and the capture channel reached the
central channel only across the macro rows, which block every layer from
Metal1 to Metal4 and leave Metal5 alone to cross them: 593 nets crossed the
table row B and 794 the capture rows.

Fixes, in order
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
   * - P1
     - Tracks on the cells' pitches (0.48 and 0.42 um), a fence for the
       recurrence beside the spine, 8 counters
     - 6,190
   * - P2
     - North band 121 to 60 um with a soft blockage, south band 140 to 100 um;
       crossings of the macro rows fell to 9 and 263 nets
     - 1,219
   * - P2 variants
     - Layer adjustments of 0.65, 0.5 and 0.15, and 0.3 on every layer
     - 48,938 and 43,296
   * - P3
     - Soft blockage on the spine beside the macro rows, placement density
       0.60, fence filled to half
     - 68
   * - F
     - South band 80 um, capture channel 110 um, central channel 671 um
     - 56
   * - G
     - F with placement density 0.55
     - 21

The layer adjustments that served other IHP blocks made this one far worse,
because the placer reads them too and spreads the cells out of the central
channel into the bands across the macro rows. The final flow keeps 0.05 on
every layer. Larger fences and a fence for the capture side pushed logic
into the capture channel and overflowed by 600 to 22,500 edges, so they were
dropped.

Open
----

G still has 21 overflowing edges (13 on Metal4, 5 on Metal5, 3 on Metal2,
peak 120%), which the detailed router cleared with no violation. Small
changes move the overflow between 21 and about 2,000, so the central channel
is close to full.
