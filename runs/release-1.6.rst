Release 1.6
===========

Release 1.6 is release 1.5 with each macro clock gated by its access
enable and 2,698 delay cells taken out (plan, Macro clock gates), built as
a fourth ECO on release 1.5's final database in two stages (run record
*Macro clock gating: ECO*). Its figures come from commit ``142a3f0``. The
runs used the workspace's build folder, where every stage up to
``11_rowshift`` reported ``inputs unchanged`` by its content hash, and the
two ECO stages, the GDS, the patched copy and its synthesis were built
from the committed files:

- ``signoff run signoff/det_slice_gating.toml -j 4 --record --out
  build/signoff-gating-full``, which is the first step of ``make signoff
  SIGNOFF_FLAGS=--record``;
- every own check of ``make signoff`` as its own make target, side by side
  with that run.

The full run passes 28 checks and fails one, its own goal on rerouted
nets. It ends in SIGNOFF FAIL, and with that miss now a row of
``signoff/pending`` it would end in SIGNOFF OPEN, so release 1.6 is not
signed off. Every own check passes, the model check with its listed misses
only. The release run (``--release``) has not run, and a clean clone was
not used, so ``lock`` compared the workspace's copies.

What changed from release 1.5
-----------------------------

- ``eco/macro_gating.patch`` puts a ``det_cg`` in front of each macro
  clock pin of the four memory wrappers, enabled by the macro's own
  enable; ``make gating-copy`` applies it after the first three patches to
  a copy under ``build/gating``.
- ``make gating`` (``12_gating``) replaces the 19 leaf drivers by ICGx8DC,
  takes out 2,698 delay cells, adds 148 in its hold repair and routes
  2,923 nets. ``make gating-hold`` (``13_gating_hold``) gives the eight
  macro inputs that the route left below 5 ps one HB2xp67 each, routes 16
  nets and swaps one buffer to SLVT.
- ``signoff/det_slice_gating.toml`` holds the locked limits, the goals of
  the plan (Macro clock gates) and the frozen table, which
  ``eco/gate_frozen.py`` writes from the stage's lists: the 19 leaf
  drivers, the 19 gates, the 17 macros whose clock driver changes and the
  2,698 removed cells. ``make gating-frozen`` compares it with the stage.
- ``make signoff`` signs off release 1.6, and its own checks gain the
  hold-cell count (``make gating-hold-cells``, at most 5,000), the leakage
  at TT and SS (``make gating-leakage``) and the structure of the macro
  gates (``make gating-gate-check``). ``make signoff-1.5`` keeps release
  1.5. CI runs release 1.6's bench and model check.

Runs that failed
----------------

Before the full run, ``--only frozen`` on ``12_gating.odb`` failed on the
macros, whose clock pins now hang on the gates::

    FAIL  frozen       6 of 7 items passed, 384 s
            fail clock_tree: 17 changes: u_chan_mem.g_bank[0].g_slice[0].u_sram.u_macro (was on clock_macro_18.Y, is on clock_gate_macro_18.GCLK), ... and 12 more

The 17 macros joined the ``except`` list with the reason, and the same run
passed; ``--only equiv,rtl`` on that database passed too.

The full run failed on one goal::

    FAIL  goals        9 of 10 items passed, 0 s
            fail nets_rerouted: 5685 (at most 4500)

The goal of 4,500 counted the nets that the stages route, 2,923 and 16,
and half as many neighbours again. It left out the output nets of the
2,698 removed cells, which no longer exist and which sign-off counts as
rerouted. With them the stages account for 5,637, so the router moved
about 50 other nets. The goal was stated before the run and stays as
stated; the miss is the row ``det_slice_gating:goals:nets_rerouted``.

Verdicts
--------

Full run (``--record``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  structure    6 of 6 items passed, 156 s
    PASS  bench        16 of 16 items passed, 259 s
    PASS  design       14 of 14 items passed, 270 s
    PASS  placement    4 of 4 items passed, 345 s
    PASS  crossings    5 of 5 items passed, 447 s
    PASS  coverage     3 of 3 items passed, 574 s
    PASS  grid         7 of 7 items passed, 701 s
    PASS  equiv        6 of 6 items passed, 773 s
    PASS  frozen       7 of 7 items passed, 945 s
    PASS  rtl          6 of 6 items passed, 1075 s
    PASS  lvs          7 of 7 items passed, 1425 s
    PASS  electrical   13 of 13 items passed, 1638 s
    PASS  parasitics   3 of 3 items passed, 1642 s
    PASS  slack        33 of 33 items passed, 1652 s
    PASS  corners      11 of 11 items passed, 1652 s
    PASS  power        4 of 4 items passed, 1767 s
    PASS  macros       19 of 19 items passed, 3096 s
    PASS  exceptions   3 of 3 items passed, 3112 s
    PASS  clocks       16 of 16 items passed, 3113 s
    PASS  sdc          23 of 23 items passed, 3115 s
    PASS  constrained  19 of 19 items passed, 3122 s
    PASS  ir           2 of 2 items passed, 3185 s
    PASS  gatesim      24 of 24 items passed, 3374 s
    PASS  routing      7 of 7 items passed, 4337 s
    PASS  drc          3 of 3 items passed, 5121 s
    PASS  mutants      2 of 2 items passed, 5208 s
    FAIL  goals        9 of 10 items passed, 0 s
    SIGNOFF FAIL det_slice_gating (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

Own checks on release 1.6's database and copy::

    clock report: 13_gating_hold PASS (insertion 333.6 ps, skew 53.4 ps at SS; 240.5 ps, 40.7 ps at FF; slew 46.8 ps at TT at clock_gate_macro_1/CLK; 15,485 register and 19 macro clock pins)
    floorplan check: all items passed (chains: 17 chains over 15684 flops, core 966 to 978 (1.23% apart), ring 216; SLVT 2.1%)
    PASS: no shape on M8, M9, V7, V8 or V9
    hold cells: 13_gating_hold 3937 (limit 5000)
    leakage: TT PASS (2.4282 mW), SS PASS (4.0922 mW)
    macro gate check: 6 of 6 macro clock pins gated as planned
    SCAN PASS: 17 chains shifted 1250 cycles
    XCHECK PASS
    reports: slow func setup 1.1 ps, hold 21.2 ps; shift setup 593.0 ps, hold 22.6 ps
    reports: fast func setup 231.1 ps, hold 1.4 ps; shift setup 758.8 ps, hold 1.4 ps
    views: all checks passed
    make gating-model-check passed (FIGURE contraction 0.9990, listed misses model_weak_user, model_relax_arithmetic and model_singular_pairs)
    make gating-own-mutants passed (18 of 18 killed: 10 by the bench, 8 by the structural check)

The IR pictures in ``runs/`` come from this run's drop files (``make
ir-map``): 8.1 mV (1.15%) on VDD and 9.4 mV (1.34%) on VSS.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - limit or goal
     - release 1.6
     - release 1.5
   * - power with the workload at TT (sign-off)
     - at most 101.6 mW (estimate)
     - 101.49 mW: macros 62.71, internal 28.22, switching 16.83,
       leakage 2.43, clock 11.64
     - 146.46 mW: macros 107.35, internal 73.01, switching 17.02,
       leakage 2.43, clock 11.94
   * - leakage, own script, TT; SS
     -
     - 2.428 mW; 4.092 mW
     - 2.427 mW; 4.088 mW
   * - hold cells (own count)
     - at most 5,000 (DR-10)
     - 3,937 (401.8 um2)
     - 6,479 (661.4 um2)
   * - cells added, removed, resized (sign-off)
     - 200, 2,750, 20
     - 175, 2,717, 1
     - 167, 0, 1
   * - nets rerouted (sign-off)
     - 4,500
     - 5,685 (missed; 2,698 of them the removed cells' nets)
     - 303
   * - setup, SS, func; hold, FF, func; shift hold, FF
     - 0
     - +1.07 ps; +1.39 ps; +5.73 ps
     - +0.215 ps; +7.18 ps; +7.18 ps
   * - clock insertion and skew, SS; FF (own report)
     - 350 ps, 80 ps
     - 333.6, 53.4 ps; 240.5, 40.7 ps
     - 332.2, 51.8 ps; 240.3, 39.9 ps
   * - clock port skew; clock-pin slew at TT (sign-off)
     - 50 ps; 60 ps
     - 20.6 ps; 34.9 ps
     - 20.9 ps; 34.8 ps
   * - static drop
     - 3% per rail
     - 1.34% (9.4 mV)
     - 2.25% (15.8 mV)
   * - cell area; placed cells
     -
     - 15,952 um2; 109,511
     - 16,205 um2; 112,053
   * - bench, coverage, mutants on the patched copy
     - all pass, 90%, 26 of 30 and 14 of 20
     - pass (16 of 16), 99.7% lines, 98.7% branches, 30 of 30 and 20 of 20
     - the same
   * - own mutants of the changed logic
     - all caught
     - 18 of 18, 10 by the bench and 8 by the gates' structure
     - 9 of 9

Bench, own mutants and four-state run of the copy
-------------------------------------------------

The copy's bench and cases are release 1.5's. Since the bench compares
every LLR beat with the model's files, which release 1.6 does not change,
a passing run is bit-exact to release 1.5. A scratch run of both copies
under Verilator, logging every LLR transfer and every change of an output
port with its cycle, gave identical logs on all 12 runs.

``make gating-gate-check`` failed on release 1.5's copy, which has no
gates, and on hand-broken copies. The own mutants (``make
gating-own-mutants``, ``eco/gating_mutants.toml``) run the bench first and
the structural check on each mutant that the bench lets through. Of the
18, the bench caught 10 and the structure 8. Three of the 8 gate on
``ce_q``, ``we_q`` or ``re_q`` in place of the masked enable. The other
five tie the test enable low, leave a macro on the free clock or put one
gate on both ports.

The four-state run passed with release 1.5's figures. A scratch probe on
the 19 gated clocks found them unknown at most at the first four edges
after power-up, before the core reset acts, as the macros' enable pins
were in release 1.5, and never unknown around a core reset in
mid-traffic.

Not run
-------

- The release run, and the runs from a clean clone.
- The power of a workload that uses all four channel banks; the
  workload uses banks 0 and 2, so its saving is that of a half-loaded
  slice (review row RG-8).
