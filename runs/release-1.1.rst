Release 1.1
===========

Release 1.1 is commit ``f78ce1f``. Its figures come from two runs on one
database, made in a clean clone of that commit whose ``build/`` held the
stages of this pass (every stage up to ``8_final`` reported ``inputs
unchanged``; the GDS was streamed again in the run):

- ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8``: sign-off's full
  run (``build/signoff-full``), which renewed ``runs/signoff.csv``, and the
  project's own checks;
- ``signoff run signoff/det_slice.toml --release -j 6 --out
  build/signoff-release``, beside it once the GDS was written.

The clone lay outside the project's workspace, so sign-off's ``lock``
check had nothing to compare there (N/A); ``signoff run --only lock`` in
the workspace on the same commit passed 2 of 2.

What changed from release 1.0
-----------------------------

Only the final stage (``runs/eco-route.rst``, runs 6 and 7):

- the ECO routes every net again from its global route, so the 160 nm top
  nets of ``core_clk`` are laid under their rule, as in the route stage;
  release 1.0's incremental route had read them at the LEF's width and put
  one net inside the trunk;
- delay cells over 230 ps of output slew at SS get a buffer ahead of a
  second round of hold repair;
- after the route, flavour swaps (no new wire) mend slew within 20 ps of
  the limit (7 drivers) and hold under 3 ps (one flop to RVT);
- the ECO is a make stage of its own (``make eco``).

Verdicts
--------

::

    make signoff:   SIGNOFF PASS det_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
                    levels, faults, record
    --release:      SIGNOFF PASS det_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
                    levels, faults

Sign-off's run signs the block off. Two of the project's own targets stay
open (below), and ``make signoff`` reports the clock report's failure.

Figures
-------

From ``runs/signoff.csv`` and ``build/signoff-full/report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.1
     - release 1.0
   * - setup slack, SS, func
     - 0
     - +0.31 ps
     - +0.06 ps
   * - hold slack, worst corner
     - 0
     - +5.3 ps (FF)
     - +12.0 ps (FF)
   * - shift setup at SS, hold at FF
     - 0
     - +600.3 ps, +5.3 ps
     - +589.6 ps, +12.0 ps
   * - clock-pin slew at TT (sign-off)
     - 60 ps
     - 32.9 ps
     - 34.5 ps
   * - port registers from the mean arrival (sign-off)
     - 50 ps
     - 29.3 ps
     - 30.4 ps
   * - router violations, DRC markers beyond a stock block's, LVS
     - 0
     - 0, 0, pass
     - 4, 0, 1 short
   * - pins over the slew limit at SS
     - 0
     - 0
     - 8
   * - static drop
     - 3%
     - 15.8 mV (2.26%)
     - 15.8 mV (2.26%)
   * - power, workload at TT
     -
     - 146.2 mW (macros 107.3 mW, leakage 2.4 mW)
     - 146.2 mW
   * - placed cells, utilisation
     -
     - 112,049 cells, 59.0%
     - 112,016 cells, 59.0%
   * - hold cells
     - about 5,000
     - 6,581 (671.8 um2)
     - 6,548 (667.9 um2)
   * - wire length
     -
     - 888,858 um
     - 888,557 um

Own checks (``make signoff``)
-----------------------------

- ``clock-report``: the tree stage passes (278.8 ps and 43.9 ps at SS,
  193.6 ps and 33.6 ps at FF, clock slew 43.5 ps at TT); the final database
  fails at SS with 372.2 ps of insertion and 81.6 ps of skew against 350 and
  80 ps, and passes at FF (288.9 ps, 72.1 ps) and at TT (clock slew
  49.4 ps). The full route moved them from release 1.0's 384.5 ps and
  84.2 ps. Sign-off's own clock figures differ in what they count (its
  mean arrival at SS is 305.6 ps and its skew figure 75.1 ps).
- ``final-check``: passed (floorplan check: all items passed).
- ``gds-check``: passed, no shape on M8, M9, V7, V8 or V9.
- ``scan-sim``: ``SCAN PASS: 17 chains shifted 1238 cycles``.
- ``xcheck``: ``XCHECK PASS``.
- ``views``: built, and ``scripts/check_views.tcl`` passed all checks.

``make signoff`` therefore ended with ``make signoff failed: clock-report``
(exit 2), the one own target that stays open.

What was not run or checked
---------------------------

- The insertion delay and skew at SS are open (``runs/cts-routed.rst``);
  no new tree was tried in this pass.
- DRC ran on sign-off's windows only (105 of 522), as in every run of this
  project.
- The macros have typical views only, so their paths and power are
  estimates, as sign-off notes.
