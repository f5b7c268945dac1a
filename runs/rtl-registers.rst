Synthesis that keeps every RTL register
=======================================

Sign-off's ``rtl`` check on the first full pass's final netlist left
3,519 of 15,708 registers and 18 of 1,569 macro inputs unproved against
the RTL (``runs/full-pass.rst``), while ``equiv`` proved the layout equal
to the synthesized netlist. ``rtl/points.txt`` of that run lists 76 RTL
registers and 27 netlist registers with no partner, 75 registers whose
next states differ, and 3,444 whose inputs could not be matched. The
names show three causes in ``flow/synth.tcl``:

- Equal registers were merged (``opt_merge``), for example
  ``u_core.iss_step[2]`` and ``u_core.u_seq.field_pipe[46]``.
- Three state registers were extracted and recoded (``fsm``):
  ``u_core.u_recip.source``, ``u_core.u_recip.addend_mode`` and
  ``u_core.u_diag.state``.
- Register arrays were widened before mapping: ``u_core.u_diag.length``
  (8 words of 5 bits) became two words of 20 bits, so the netlist had
  ``length[0][5]_reg`` to ``length[0][19]_reg`` and the RTL's
  ``length[4][0]`` had no partner.

Runs
----

Each run synthesized the frozen RTL, built the floorplan and ran
``signoff run --only rtl -D stage=2_floorplan`` on the floorplan's
netlist (about 18 minutes on 2 cores).

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - flops
     - area (um2)
     - rtl check
   * - as on the first pass
     - 95,920
     - 15,594
     - 25,629.2
     - 3,519 registers and 18 macro inputs not proved (final netlist)
   * - every flop marked ``keep`` after ``proc`` and ``flatten``,
       ``synth -nofsm``
     - 95,949
     - 15,653
     - 25,616.1
     - 2,611 registers not proved; 24 RTL registers without partner
       (``u_core.u_diag.length[4]``, ``u_core.u_seq.mode`` and others);
       macros pass
   * - as above, with ``memory_collect`` and ``memory_map`` before the
       ``keep``
     - 96,389
     - 15,672
     - 25,651.2
     - pass: 15,767 of 15,767 registers, 15,636 clocks and resets,
       1,569 of 1,569 macro inputs, 67 of 67 outputs

The last setting costs 469 cells and 22 um2 (0.1%). It is in
``flow/synth.tcl`` from commit ``0cd96f3``. It needs a new synthesis, so
the whole back end runs again from it; the first pass's databases and
figures are from the old setting. A clean clone with it passed ``.ci/run``
(the flow through global placement and its checks).

Not run
-------

- The ``rtl`` check on a placed or routed netlist of the new synthesis.
- The bench at gate level and ``equiv`` on it (both run in the next full
  pass through ``make signoff``).
