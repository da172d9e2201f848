ECO revision
============

The ECO revision of the pattern search engine is made by a script from the
routed base layout. The RTL, the synthesis and the base layout scripts stay
as they are, so the base database is rebuilt unchanged and the ECO round then
runs on it. The ECO revision needs no RTL or test change. The metal fix of
both revisions changes the RTL and the reference model by the patches in
``metal_fix/``, which ``make metal-fix-sources`` applies to copies of ``rtl/`` and
``tb/`` in ``build/metal-fix/``.

What changes
------------

Two port budgets become longer outside the block:

.. list-table::
   :header-rows: 1

   * - Ports
     - Base revision
     - ECO revision
   * - ``fill_data``, ``fill_valid`` input delay
     - 2.9 ns
     - 4.0 ns
   * - ``report_record``, ``report_valid`` output delay
     - 2.9 ns
     - 3.6 ns

Every other constraint is the base one. ``pse_eco_func.sdc`` reads the base
functional constraints and then sets the two changed delays again, which
replaces their earlier maximum. ``pse_eco_shift.sdc`` reads the base shift
constraints alone, since no shift budget changes.

The 42 report pins (``report_record[0..39]``, ``report_valid``,
``report_ready``) move from the east edge to the north edge, on Metal2, in the
same bit order, lowest bit first from west to east. ``pins.tcl`` finds the
spine from the northmost pair of class table macros and centres the pins on
it, four tracks (1.92 um) apart, so they lie between x 805 and 884 um, in the
west half of the die.

The RTL, the clock network, the macros, the keep-out and every other pin are
frozen. No base cell is resized, moved or removed. The round only adds
buffers and one antenna diode, and at most 1,500 cells.

The round
---------

``eco.tcl`` runs in the router's shell on the base's final database:

#. It reads both corners and the ECO constraints, takes out the fill cells
   and opens an incremental routing session.
#. It moves the report pins and removes the wires of the report nets.
#. Each report wire gets a chain of new buffers (``sg13g2_buf_8``) at most
   360 um apart, from its port buffer near the east edge straight up the
   east strip and into the north band, and the reverse for ``report_ready``.
   The north band has rows only east of the macros, so the last buffer
   stands where they begin (x about 1,709 um) and the wire crosses the band
   alone, about 830 um, to its pin. Repair leaves these band wires as they
   are. The east strip and the north band hold few cells and wires, so these
   routes disturb almost none of the base routing.
#. ``report_ready`` gets a new antenna diode beside the first repeater behind
   its north pin, since the base's diode now stands behind that repeater.
#. Every other cell and net is marked as not to be touched, the clock nets
   among them, so repair can only size and add buffers on the report wires.
   Setup repair runs only if a report path misses 0.3 ns on the estimates.
#. The new cells are legalized with every base cell locked, the nets whose
   pins changed lose their wires, and the changes are routed globally and in
   detail. Fill cells and the supply connections follow.
#. The changed ports are timed on the extracted routes at both corners, into
   ``build/eco/reports/eco_timing.txt``.

Running it
----------

With ``eco/eco.mk`` included by the top ``Makefile`` after the flow, run::

    make eco

It writes the ECO database and the final stage's netlist and parasitics under
``build/eco/results/ihp-sg13g2/pse/eco/``, the DEF for sign-off as
``build/eco/pse_eco.def`` and the merged GDS as ``6_final.gds`` beside the
database. The round runs again whenever the base layout's key or one of its
own scripts or constraints changes. ``ECO_BASE`` names another base database,
which you can use to try a change on a copy.

The revision is signed off with its own configuration, which holds the same
limits, times the changed ports against their new budgets and compares the
layout with the base DEF::

    signoff run signoff/pse-eco.toml
