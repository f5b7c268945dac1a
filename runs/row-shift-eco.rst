Part shift for each row: ECO
============================

Release 1.5 adds the part shift for each row (plan, Part shift for each
row) to release 1.4's routed database, ``10_clamp.odb``, as ``make
rowshift`` (stage ``11_rowshift``, ``eco/stage.tcl`` with
``eco/row_cells.tcl``). The frozen RTL and the scripts of releases 1.2 to
1.4 are unchanged, and every stage before ``11_rowshift`` reported
``inputs unchanged``.

Method
------

No tool computes a functional patch, and synthesis leaves the values that
the new logic reads (``n``, the length of the finished product, its sum
with ``k``, ``acc == 0``, the DET_CLAMP state) on unnamed nets. The stage
therefore:

- writes the start database's netlist and simulates all of it on 4,096
  random vectors of every flop, macro output and port, with a bias that
  changes every 512 vectors (``eco/netlist_sim.py``), and takes for each
  value the net, or the inverse of a net, that equals its register-level
  definition on every vector (``eco/row_nets.py``, 20 nets);
- maps ``eco/row_shift_logic.sv``, which states the RTL's new next-state
  functions over those nets and the flops' QN, with the flow's libraries
  and ABC script (``eco/row_synth.tcl``), with the found polarities as
  parameters;
- adds the mapped gates, twelve SDFHx1 flops named as the patched RTL's
  registers (``u_core.u_recip.len_row_i[0]_reg`` and so on) on
  ``len_max``'s clock leaf and scan enable, one OR2 and one AND2 behind
  release 1.4's two branch selects, and buffers on the bits of ``n`` that
  feed more than one new gate (``eco/row_plan.py``);
- puts each new flop into the core chain just ahead of the nearest flop
  of the same clock leaf, so that the new shift path needs no hold buffer,
  and writes ``11_rowshift.chains.txt``;
- legalizes only the new cells, routes incrementally (``eco/route.tcl``),
  and swaps cells of failing paths to SLVT of the same footprint
  (``eco/swaps.tcl``, ``eco/finish.tcl``).

Before the stage, the plan was applied to the start netlist in a scratch
simulation and compared with the patched RTL's functions on 4,096 vectors:
``s_hold``'s next state on the 2,848 vectors in the branch and both row
lengths' next states on all of them matched. Sign-off's ``equiv`` and
``rtl`` checks are the proof.

Runs
----

The first cells session stopped on the chain stitch, which had looked for
the next stage on the QN net of the nearest flop::

    Error: row_cells.tcl, 177 11_rowshift: u_core.u_recip.size_done_reg has 0 next stages on its chain

The shift paths carry hold buffers between a QN and the next SI, so the
new flop now goes ahead of a flop of its own leaf and takes that flop's SI
net, and the chain file is traced through buffers as
``scripts/check_floorplan.tcl`` traces it.

The second session, with the form that the review later rejected
(``max(len_row - 11, n - 1)`` for both rows), gave an estimate of -28.9 ps
at ``len_row_i``'s D pins: the 6-bit compare of the late sum
``len(|a| R) + k`` (1,063 ps at its top bit) with the row length fanned out
through an OR5 of 95 ps. The RTL now compares the earlier product length
(916 ps) with ``len_row - k`` from flops, as ``len_max`` does, which
costs 50 more gates and gives +81 ps. ``s_hold[3]`` fell from 8.6 to 1.4 ps
because the new gates loaded the bits of ``n``, which lie on the unit's
worst path; one buffer on each such bit brought it back to 7.6 ps.

Review row RZ-1 then changed the form to the guarded one, which needs no
``len_row - 11`` and keeps release 1.4's gates for ``len(m) - 11``: in the
branch a fitting row takes the old ``s`` (``n - 1`` there) and any other
row the scaled clamp's value, through one OR2 and one AND2 behind the two
select drivers. The stage was then run from ``make rowshift``::

    11_rowshift: setup slack after the change, new nets placed but unwired (ps)
      s_hold[3] 7.6
      len_max[3] 33.5
      u_core.u_recip.len_row_i\[0\]_reg 81.1
      u_core.u_recip.len_row_j\[5\]_reg 96.1
    11_rowshift route: 205 nets to route
    [INFO DRT-0199]   Number of violations = 545.
    [INFO DRT-0199]   Number of violations = 0.
    11_rowshift route: router DRC markers: 0
    11_rowshift route: routed on attempt 1 after 44.8 min
    worst slack max -1.8
    11_rowshift swaps: _079907_ INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
    11_rowshift: 87 nets take their start wires again
    11_rowshift summary: 155 cells added (16.21 um2), 1 swaps; worst setup through the new cells 29.0 ps at SS
    11_rowshift summary: func setup 0.2 ps, hold 7.2 ps; shift hold 8.1 ps; setup 0 hold 0 slew 0 capacitance 0

The route missed setup by 1.8 ps on the unit's old worst path
(``u_diag.pair[0]`` through ``n`` to ``s_hold``), which the new wires on
the bits of ``n`` slowed. Its first inverter was swapped to SLVT, and the
design is back at release 1.4's +0.2 ps, whose worst path lies elsewhere.
The worst path through the new cells runs from the branch select through
``row_keep`` to ``s_hold[0]`` with +29.0 ps at SS, and the worst hold
through them is +49.6 ps at FF.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.4
   * - cells added by the ECO (gates, flops)
     - 167 (155 gates of 16.21 um2, 12 SDFHx1)
     - 19
   * - nets routed by the ECO
     - 205
     - 33
   * - router markers
     - 0
     - 0
   * - cells swapped to SLVT
     - 1
     - 0
   * - setup through the new cells, SS
     - +29.0 ps
     - +8.6 ps
   * - setup, SS, func; hold, FF, func; shift hold
     - +0.2 ps; +7.2 ps; +8.1 ps
     - +0.2 ps; +7.2 ps; +8.1 ps
   * - core chains
     - 15 of 966 flops, chain 5 of 978 (1.2% apart)
     - 16 of 966
   * - ``s_hold[3]`` setup, estimate before routing
     - 7.6 ps
     - 8.6 ps

Not run here
------------

- The stage's slack comes from its own extraction. Sign-off's figures are
  in the run record *Release 1.5*.
- The estimate before routing leaves the new nets without wires, so it is
  optimistic by their load (the route lost 1.8 ps on the old worst path).
