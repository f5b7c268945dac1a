Relaxed pair step: ECO
======================

The ECO puts the relaxed pair step (plan, Relaxed pair step) into release
1.2's final database ``8_final.odb``. ``make relax`` runs
``eco/relax.tcl``, which adds the gates, routes incrementally, looks for
flavour swaps and writes ``9_relax.odb``, its DEF and extraction. (For
release 1.4 the stage's scripts were split into ``eco/stage.tcl``,
``route.tcl``, ``swaps.tcl`` and ``finish.tcl``, shared by both ECOs, with
``eco/relax_cells.tcl`` for this one's cells. The stage built again with
them printed the same summary lines as below.)
``make relax-gds`` streams the GDS. Two runs were made, both with 12
threads on the database of this pass, and both reached the final database.

The change
----------

During ``DET_LEAD`` the accumulator's next state is the one-hot lead
``2^(L-1)``, so its bit ``i + 3`` is the added term ``2^(L-4)`` of bit
``i``. Each of the accumulator's bits 0 to 30 gets an AO21 ahead of its D
pin, ``acc_next'[i] = acc_next[i] | (acc_next[i+3] & DET_LEAD)``, and
``DET_LEAD`` (state ``4'b0110``, kept binary since synthesis runs without
FSM recoding) is decoded from the state flops' QN by a NOR2 and an AND3.
These 33 cells (3.0 um2, SLVT) are the whole change. The patched RTL writes
the same function (``lead_one | lead_one >> 3`` in ``DET_LEAD``), so that
the netlist and the RTL agree for every value of the length register.

The new cells start on their flops. The fill in a window of 17.2 x 14.6 um
around the accumulator gives up its sites (5,304 fill cells), every other
cell is locked, and detailed placement moves only the new cells. The 71
nets that changed (33 new, 34 of the accumulator's next state and 4 state
bits) lose their wires and get new global routes.

::

    relax: 33 cells and 33 nets added
    relax route: 71 nets to route
    relax route: router DRC markers: 0
    relax: 0 cells swapped to a faster flavour
    relax summary: 33 cells added (3.00 um2), 0 swaps; worst setup through the new cells 4.5 ps at SS
    relax summary: func setup 0.2 ps, hold 7.2 ps; shift hold 8.1 ps; setup 0 hold 0 slew 0 capacitance 0

Timing
------

Before the change the accumulator's D pins had 34.7 ps or more at SS on the
final extraction. The gate's B input takes bit ``i`` from the adder, but
its A1 input takes bit ``i + 3``, whose carry arrives later, so the worst
path through the new gates runs from ``source[0]`` through the prefix
adder's bit 32 into ``relax_acc_29/A1``:

::

    _093517_/Y (AO32x1_ASAP7_75t_L)              1216.8
    relax_acc_29/Y (AO21x1_ASAP7_75t_SL)         1242.5
    u_core.u_recip.acc[29]_reg/D                 1242.6 data arrival time
                                                 1247.1 data required time
                                                    4.5 slack (MET)

The design's worst setup slack stays +0.2 ps at SS, on a path that the
change does not reach, and hold +7.2 ps at FF. No flavour swap was needed.

Run 1: the top clock nets counted as rerouted
---------------------------------------------

Sign-off's ``frozen`` check on the first run gave 33 cells added and 157
nets rerouted, against a goal of 150. A comparison of the two DEF files
showed 88 nets whose shapes had not changed but whose text had: the 87 top
nets of ``core_clk`` and one branch net. The router writes them back
without the ``TAPER`` marks of their segments near the pins and in another
order, so they differ from the start database although no wire moved.

The fix: ``eco/same_wires.py`` lists the nets whose sorted segments are
equal once ``TAPER`` is set aside, and ``relax_finish.tcl`` gives those
nets their wires from the start database, copied as encoded.

Run 2
-----

::

    same_wires: 88 nets keep their shapes with new text, of 113414
    relax: 88 nets take their start wires again
    figures: cells_added=33 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=103

The 103 are the 71 planned nets and 32 neighbours that the router moved.
Ports, pins, pin order, outline, clock tree and placement are unchanged.
The stage takes 25 minutes, 18 of them in the detailed route.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - cells added
     - 33
     - 33
   * - nets rerouted (goal 150)
     - 157
     - 103
   * - router markers
     - 0
     - 0
   * - worst setup through the new cells, SS
     - +4.5 ps
     - +4.5 ps
   * - worst setup, SS; hold, FF
     - +0.2 ps; +7.2 ps
     - +0.2 ps; +7.2 ps

Not checked here: the flavour-swap path of ``relax_swaps.tcl`` has not run,
since no path failed.
