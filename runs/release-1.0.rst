Release 1.0
===========

Release 1.0 is commit ``51a011a``. Its figures come from two runs on one
database, made in a clean clone of that commit whose ``build/`` held the
stages of this pass (every stage reported ``inputs unchanged``, so the
database is the one that the committed scripts make):

- ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8``: sign-off's full
  run (``build/signoff-full``), which renewed ``runs/signoff.csv``, and the
  project's own checks;
- ``signoff run signoff/det_slice.toml --release -j 6 --out
  build/signoff-release``, beside it.

The clone lay outside the project's workspace, so sign-off's ``lock``
check had nothing to compare there (N/A); in the run on the same database
from the workspace (``signoff1`` below) it passed 2 of 2.

Verdicts
--------

::

    make signoff:   SIGNOFF FAIL det_slice (not signed off): 24 passed; failed: routing, lvs; open: electrical;
                    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    --release:      SIGNOFF FAIL det_slice (not signed off): 25 passed; failed: routing, lvs, electrical;
                    not applicable: lock, frozen, antenna, rebuilt, levels, faults
    make signoff failed: signoff clock-report scan-sim

The block is not signed off.

Sign-off checks
---------------

Passed: size, structure, bench, placement, crossings, design, coverage,
equiv, rtl, grid, parasitics, corners, slack, power, gatesim, macros, ir,
exceptions, constrained, clocks, sdc, drc, mutants, goals (and record in
the release run).

Failed or open:

- ``routing``: three M6 spacing markers and one M6 short, each between a
  net that the final ECO routed and a 160 nm top net of ``core_clk``::

      fail rules/Metal_Spacing/M6: 3: _019111_ and clock_quadrant_2_net at 233.430 27.824 um,
           clock_centre_net and u_core.gram_rdata[153] at 166.548 88.880 um,
           clock_trunk_driver_net and net22996 at 108.588 175.920 um
      fail rules/Short/M6: 1: clock_trunk_driver_net and net22646 at 93.780 173.264 um
      note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

  In the final DEF, ``net22646`` runs on M6 at y = 173.264 um from
  x = 84.9 to 124.9 um, and the trunk has a 160 nm M6 segment centred at
  y = 173.328 um from x = 91.6 to 96.0 um, so the two overlap by 32 nm. The
  ECO's incremental route reported 0 markers. The route stage's own
  database and the first ECO run (135 cells, 271 nets routed again) passed
  sign-off's routing and LVS checks; this ECO routed 5,032 nets again.
- ``lvs``: the same short.
- ``electrical``: 8 pins over the 320 ps slew limit at SS, on four nets that
  hold cells drive in front of the Gram memories' write data (worst
  ``_080970_/A``, 390.3 ps).

Figures
-------

From ``runs/signoff.csv`` and ``build/signoff-full/report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.0
   * - setup slack, SS, func
     - 0
     - +0.06 ps
   * - hold slack, worst corner
     - 0
     - +12.0 ps (FF)
   * - shift setup and hold at SS and FF
     - 0
     - met (setup +589.6 ps at SS, hold +12.0 ps at FF)
   * - clock-pin slew at TT
     - 60 ps
     - 34.5 ps
   * - port registers from the mean arrival
     - 50 ps
     - 30.4 ps
   * - static drop
     - 3%
     - 15.8 mV (2.26%)
   * - power, workload at TT
     -
     - 146.2 mW (macros 107.3 mW, leakage 2.4 mW)
   * - placed cells, utilisation
     -
     - 112,016 cells, 59.0%
   * - wire length
     -
     - 888,557 um

Own checks (``make signoff``)
-----------------------------

- ``clock-report``: the tree stage passes (278.8 ps and 43.9 ps at SS,
  193.6 ps and 33.6 ps at FF, clock slew 43.5 ps at TT); the final database
  fails at SS with 384.5 ps of insertion and 84.2 ps of skew against 350 and
  80 ps (300.3 ps and 74.7 ps at FF, which pass; clock slew 49.7 ps at TT;
  port registers 29.7 ps from the mean at FF).
- ``final-check``: passed (utilization, keep-outs, pins, macros, chains,
  SLVT share, routing layers).
- ``gds-check``: passed, no shape on M8, M9, V7, V8 or V9.
- ``scan-sim``: failed to build. The final netlist has the tree stage's
  ICGx5 and ICGx8DC clock gates, and the simulation had a hand-written model
  of ICGx1 only (``%Error-MODMISSING ... ICGx5_ASAP7_75t_SL``). Models of both
  were added after the release commit (``tb/cells/``); see below.
- ``xcheck``: passed.
- ``views``: built, and ``scripts/check_views.tcl`` passed all checks.

Four-state and Icarus runs of the bench
---------------------------------------

Two faults that only four-state simulation showed were mended before the
release commit:

- ``make xcheck`` first failed because ``m_llr_tuser`` was unknown from
  the core reset to the first LLR beat (core cycles 3 to 1210). The egress
  loaded its output register at reset from a FIFO entry that had never
  been written. The reset load was made to clear the user bits (commit
  ``f05eb0c``), and ``xcheck`` passed.
- In Icarus 13, ``ring``, ``ring_reset``, ``cfgchange``, ``fullscale``,
  ``strong_weak`` and ``reset_cfg`` passed, ``backpressure`` and
  ``modall`` failed while they passed in Verilator, and ``workload``,
  ``core_reset``, ``realign`` and ``wide`` had not finished after 15
  minutes, with no error up to then. Icarus read a bare genvar in a port
  connection of the ingress as an implicit net that is always ``z``, so
  both descriptor clock-gate enables went unknown and both halves took
  each new descriptor. With the enable formed in an ``assign``, in the
  same commit, all twelve runs of the bench of that time passed in
  Icarus, which then took about four minutes to elaborate the RTL.

After the release commit
------------------------

``make scan-sim`` ran again with the two new clock gate models on the same
database: ``SCAN PASS: 17 chains shifted 1238 cycles``.

What was not run or checked
---------------------------

- The routing and LVS faults of the final ECO were found, not mended. A
  mend needs the incremental route to see the 160 nm wires (or a top
  without the wide rule, which the kit's extraction does not reward,
  ``runs/cts-routed.rst``), and a new final stage.
- The insertion delay and skew at SS are open (``runs/cts-routed.rst``).
- DRC ran on sign-off's windows only, as in every run of this project.
