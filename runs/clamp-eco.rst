Scaled clamp: ECO
=================

The ECO puts the scaled clamp (plan, Scaled clamp) into release 1.3's
final database ``9_relax.odb``. ``make clamp`` runs ``eco/stage.tcl``
with ``eco/clamp_cells.tcl``, which adds the cells, routes incrementally,
looks for flavour swaps and writes ``10_clamp.odb``, its DEF and
extraction. ``make clamp-gds`` streams the GDS. Three runs were made, all
with 12 threads. The first was stopped after its cells were placed,
because its estimate already missed setup by 52 ps. The second reached the
final database, whose netlist sign-off could not read, because each new
net had its cell's name. The third, with the nets renamed to end in
``_out``, is release 1.4's database (run record *Release 1.4*). It ran in
a build folder of its own on links to the same inputs, and its outputs
were put in place with the content hash that make gives those inputs.

The change
----------

In the branch of a free ``sh`` below 0, ``s_hold`` takes
``len(m) - 11`` in place of ``n - 1``. ``len(m) - 11`` comes from the six
``len_max`` flops alone: their QN plus 53, in nine gates, with a NAND2 for
the carry out, which only states that the unit never reaches need.

Run 1 selected the new value where ``sh`` is 0, from the five ``sh`` nets
at ``shift_field``'s D pins (an OR5, an OR2 and a NOR2 ahead of an AO22 for
each bit). ``sh`` is formed after ``s``, so the select came late:

::

    10_clamp: setup slack at s_hold's D pins before the change (ps)
      s_hold[0] 58.0 ... s_hold[4] 41.8
    10_clamp: setup slack at s_hold's D pins after the change, new nets unwired (ps)
      s_hold[0] -52.1 ... s_hold[5] -52.1

The select of the branch already exists in the logic of ``s``, where
synthesis folded it without a name. ``eco/branch_net.py`` simulates the
cone of ``s`` in the synthesized netlist from 4,000 random values at its
flops and input nets and finds the one net that is high exactly when
``s >= max(len_max - 11, 0)``, which is the free ``sh`` at 0 or above::

    branch_net: _039683_ (OA21x2 _089538_) is the free sh at 0 or above on 4000 vectors, 2703 of them in the branch

On release 1.4's own synthesis, where the branch keeps ``s``, no vector
lies in the branch, and the script stops (``branch_net: 0 of 4000 vectors
in the branch``, exit 1). Sign-off's equivalence check then proves the
ECO against the patched RTL.

Run 2 hangs a BUFx4 and an INVx3 on that net, so that its old loads keep
their delay, and puts an AO32 ahead of each of ``s_hold``'s bits 0 to 5
(``take_new & c & long | keep_old & s``) and an AND2 ahead of bits 6 and 7,
which hold the sign of ``s`` and are 0 in the branch. The 19 cells are
LVT for ``len(m) - 11`` and SLVT for the select and the muxes. The fill in
a window of 42.8 x 16.0 um around ``s_hold`` and ``len_max`` gives up its
sites (12,677 fill cells), every other cell is locked, and detailed
placement moves only the new cells. The 33 nets that changed (19 new, 6 of
``len_max``, the branch net and 7 of the old ``s``) lose their wires and
get new global routes.

::

    10_clamp: 19 cells and 19 nets added
    10_clamp route: 33 nets to route
    10_clamp route: router DRC markers: 0
    10_clamp: 87 nets take their start wires again
    10_clamp: 0 cells swapped to a faster flavour
    10_clamp summary: 19 cells added (2.29 um2), 0 swaps; worst setup through the new cells 9.3 ps at SS
    10_clamp summary: func setup 0.2 ps, hold 7.2 ps; shift hold 8.1 ps; setup 0 hold 0 slew 0 capacitance 0

Timing
------

The estimate before the route, with the new nets unwired, was +18.2 ps at
``s_hold[4]``. After the route and extraction of run 2 the worst path through the
new cells runs from ``u_diag``'s pair register through the row shifts and
the old logic of ``s`` to ``s_hold[3]``, where the AO32 adds 21.5 ps::

    Startpoint: u_core.u_diag.pair[0]_reg
    Endpoint: u_core.u_recip.s_hold[3]_reg
         12.4    0.1 1201.6 ^ clamp_s_3/B2 (AO32x1_ASAP7_75t_SL)
      1  0.5   15.8   21.5 1223.1 ^ clamp_s_3/Y (AO32x1_ASAP7_75t_SL)
                            1232.4   data required time
                               9.3   slack (MET)

Run 3 gives +8.6 ps on the same path.

The shortest path through them, at FF, is ``len_max[5]`` through
``clamp_c5`` and ``clamp_s_5`` to ``s_hold[5]``, with 49.6 ps of hold
slack. The design's worst setup (+0.2 ps) and hold (+7.2 ps at FF) are
release 1.3's, and no slew or capacitance limit is broken. The router
again wrote 87 unmoved nets back with the same shapes and new text, and
they take their start wires from ``9_relax.odb`` (as in the run record
*Relaxed pair step: ECO*).

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (select from ``sh``)
     - run 2 (select from the branch net)
     - run 3 (nets renamed)
   * - cells added
     - 19
     - 19
     - 19
   * - worst setup at ``s_hold``, estimate before the route
     - -52.1 ps
     - +18.2 ps
     - +18.2 ps
   * - worst setup through the new cells, SS, routed
     - not routed
     - +9.3 ps
     - +8.6 ps
   * - design setup, hold (FF)
     - not routed
     - +0.2 ps, +7.2 ps
     - +0.2 ps, +7.2 ps
   * - router markers
     - not routed
     - 0
     - 0

What was not checked here
-------------------------

- The flavour-swap path of ``eco/swaps.tcl`` did not run, since no path
  failed.
- ``eco/branch_net.py`` finds the net by simulation, not by proof. The
  proof is sign-off's equivalence check on the final netlist.
