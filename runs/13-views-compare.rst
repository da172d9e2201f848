Liberty views against sign-off at the ports
===========================================

``make views-compare`` timed the release 1.1 views of both revisions in a
small top, against the port groups of the same revisions' release sign-off
runs (Integration notes, Timing views at the top). Each session took under a
second on two threads.

The first top gave the clock's ideal latency to the block's clock pin as
well, with the pin's own latency set to 0. An ideal latency counts to the
registers, inside the view too, so the block's registers were clocked at 0
and the outside registers at the mean insertion delay. Every group was then
1.2 to 2.4 ns off. With the pin's latency removed, the pin stood early by the
view's clock tree delay less the mean, and setup still read up to 245 ps
optimistic at the inputs:

::

    fill_in setup sign-off 2.7517 ns (65 endpoints), top 2.9959 ns at fill_data[50], difference +244.1 ps
    ring_out setup sign-off 16.0794 ns (18 endpoints), top 16.2547 ns at ring_out_data[6], difference +175.3 ps

The pin now gets the view's own minimum and maximum clock tree delay as its
latency (1.828 and 2.181 ns for ``core_clk`` at the slow corner), so that it
stands at the clock's edge, as a top tree balanced to the views' latency
gives it. Setup then agrees within 34 ps everywhere. Hold keeps a difference
of the derate spread times the mean insertion delay, which the causes file
documents. At the slow corner of the base revision:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup before ps
     - Setup after ps
     - Hold before ps
     - Hold after ps
   * - Fill in
     - +244
     - +28
     - +317
     - +181
   * - Fill ready out
     - +103
     - -33
     - +50
     - -167
   * - Report out
     - +105
     - -31
     - +53
     - -163
   * - Report ready in
     - +230
     - +13
     - +316
     - +180
   * - Ring in
     - +90
     - -4
     - +322
     - +126
   * - Ring out
     - +175
     - -20
     - -20
     - -114

The ECO revision's differences are within 10 ps of the base's on every
group. Its ``report_ready`` hold has no figure in sign-off's table.
Not compared: the shift mode, which the views do not cover, and the
metal-fix revisions, which have no views yet.
