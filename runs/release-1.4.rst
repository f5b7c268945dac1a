Release 1.4
===========

Release 1.4 is release 1.3 with the scaled clamp of the pair inverses
(plan, Scaled clamp), built as a second ECO on release 1.3's final
database. The whole flow of this pass ran from an empty build folder in
the workspace: release 1.2's stages, release 1.3's ECO (rebuilt with the
split stage scripts, same summary lines) and release 1.4's ECO. The
release runs then used a clean clone of the figures commit whose
``build/`` is the workspace's build folder, so every stage up to
``10_clamp.gds`` and both patched copies reported ``inputs unchanged`` and
were reused by their content hashes:

- ``signoff run signoff/det_slice_clamp.toml -j 7 --record --out
  build/signoff-clamp-full`` (the sign-off part of ``make signoff``);
- ``signoff run signoff/det_slice_clamp.toml --release -j 5 --out
  build/signoff-clamp-release``, side by side with it;
- the own checks of ``make signoff`` one after another (``clamp-clock-report``,
  ``clamp-final-check``, ``clamp-gds-check``, ``clamp-scan-sim``,
  ``clamp-xcheck``, ``clamp-views``, ``clamp-reports``,
  ``clamp-own-mutants``, ``clamp-model-check``).

The release run was stopped after 10 checks had passed (none failed), to
give the full run the machine, and the full run had not ended when this
pass stopped.

The clone lay outside the project's workspace, so sign-off's ``lock``
check had nothing to compare there (N/A). ``signoff run --only lock`` in
the workspace passes.

What changed from release 1.3
-----------------------------

- In the branch of a free ``sh`` below 0 the pair inverses keep
  ``s = max(len(m) - 11, 0)`` and clamp only ``sh``, so the parts keep
  their ratios and the pair step contracts. ``eco/scaled_clamp.patch``
  changes the RTL, model, generator and bench and adds the case
  ``branch``; ``make clamp-copy`` applies it after
  ``eco/relaxed_step.patch`` to a copy under ``build/clamp``.
- The ECO stage (``make clamp``, run record *Scaled clamp: ECO*) adds 19
  cells in free sites, routes 33 nets incrementally and needs no repair.
- ``signoff/det_slice_clamp.toml`` holds the locked limits, a ``[frozen]``
  table against release 1.3's final database and goals of at most 24
  cells added and 80 nets rerouted, stated before the run. The contraction
  goal (below 1 on every pair of every case) is in ``make
  clamp-model-check``.
- ``make signoff`` builds release 1.2, applies 1.3 and 1.4 and signs off
  1.4 with the project's own checks, now with ``make clamp-reports`` and
  the own mutants of the change. ``make signoff-1.3`` and ``make
  signoff-1.2`` keep the earlier releases.

Failed attempt
--------------

The first sign-off run of release 1.4's database stopped in ``rtl``,
``structure``, ``crossings``, ``equiv``, ``frozen`` and the final
netlist's gate-level build, all on one line of the netlist that sign-off
writes::

    ERROR equiv        0 of 1 items passed, 48 s
            error run: yosys exited with 1: .../layout/final.v:390187: ERROR: Cannot add cell `\clamp_c1'
            because a signal with the same name was already created at .../layout/final.v:113101.7-113101.15!

``eco/clamp_cells.tcl`` had given each new cell's output net the cell's
own name. The nets now end in ``_out``, and the stage was built again
(same cells, places and timing). The checks that ran to the end on the
first database passed: ``size``, ``bench``, ``design``, ``coverage``,
``placement``, ``grid`` and ``lvs``.

Verdicts
--------

::

    PASS  size         2 of 2 items passed, 77 s
    PASS  structure    6 of 6 items passed, 120 s
    PASS  bench        16 of 16 items passed, 173 s
    PASS  design       14 of 14 items passed, 295 s
    PASS  crossings    5 of 5 items passed, 331 s
    PASS  coverage     3 of 3 items passed, 436 s
    PASS  equiv        6 of 6 items passed, 475 s
    PASS  placement    4 of 4 items passed, 818 s
    PASS  frozen       6 of 6 items passed, 944 s
    PASS  grid         7 of 7 items passed, 1223 s
    PASS  rtl          6 of 6 items passed, 1267 s
    PASS  lvs          7 of 7 items passed, 1284 s
    PASS  power        4 of 4 items passed, 1637 s
    PASS  gatesim      24 of 24 items passed, 1805 s
    PASS  electrical   13 of 13 items passed, 2148 s
    PASS  parasitics   3 of 3 items passed, 2156 s
    PASS  slack        36 of 36 items passed, 2164 s
    PASS  corners      11 of 11 items passed, 2164 s
    PASS  macros       19 of 19 items passed, 2324 s

Own checks that ended before the stop::

    clamp-clock-report done: 0
    clamp-final-check done: 0
    clamp-gds-check done: 0
    clamp-scan-sim done: 0
    clamp-xcheck done: 0

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - limit or goal
     - release 1.4
     - release 1.3
   * - worst user against ZF per channel case (model check)
     - no loss against release 1.3
     - workload 23.3, short 29.0, modall 27.7, cfgchange 28.5, strong 22.8,
       wide 23.5, realign 28.2, absent 39.9 dB (bit for bit release 1.3's)
     - the same
   * - weak user (user 5 of the weak case) against ZF
     - 30 dB (listed miss)
     - 11.1 dB
     - 11.1 dB
   * - largest contraction over every pair of every case
     - below 1
     - 0.9990 (``smalldet``, clamped determinant)
     - 1.0923 (``branch``), 1.0488 (``smalldet``)
   * - branch families, worst / mean user against ZF (model study):
       pair alone, 20 dB down, 30 dB down
     -
     - 1.6 / 10.3, -4.8 / 4.2, -5.1 / 5.2 dB; no pair at 1 or more
     - -18.2 / -7.6, -17.1 / -0.9, -16.1 / 1.9 dB; 233 of 254 pairs at 1
       or more
   * - weak user 40 to 70 dB down (seed 7005), strong user mean / worst
     -
     - 9.0 / 0.0 dB; 13 of 184 pairs at 1.000 to 1.047 (RY-1)
     - 51.9 / 43.3 dB; 17 pairs at 1 or more
   * - cells added (stage count; sign-off ``goals``)
     - 24
     - 19 (2.29 um2); sign-off's figure not reached
     - 33
   * - nets routed again (stage count; sign-off ``goals``)
     - 80
     - 33 planned; sign-off's figure not reached
     - 103
   * - ports, pins, pin order, outline, clock tree, placement
     - unchanged
     - unchanged (sign-off ``frozen`` passes)
     - unchanged
   * - setup slack, SS, func (stage's extraction)
     - 0
     - +0.2 ps (+8.6 ps through the new cells)
     - +0.21 ps (+4.5 ps through its new gates)
   * - hold slack, FF, func; shift hold (stage's extraction)
     - 0
     - +7.2 ps; +8.1 ps
     - +7.2 ps; +8.1 ps
   * - router markers
     - 0
     - 0
     - 0
   * - clock insertion and skew, SS; FF; clock-pin slew at TT (own clock
       report)
     - 350 ps, 80 ps; 60 ps
     - 332.2 ps, 51.8 ps; 240.3 ps, 39.9 ps; 37.2 ps
     - the same
   * - static drop, power, DRC
     - 3%
     - sign-off's checks not reached when the pass stopped
     - 2.25%, 146.4 mW, pass
   * - bench, coverage, mutants on the patched copy
     - all pass, 90%, 26 of 30 and 14 of 20
     - pass (16 of 16), coverage passes; 99.7% lines, 98.6% branches,
       30 of 30 and 20 of 20 in ``make clamp-mutants``
     - pass, 99.5%, 98.4%, 30 of 30 and 20 of 20
   * - mutants of the changed logic
     - all caught
     - 8 of 8 (``make clamp-own-mutants`` before the release runs)
     -

What was not run or checked
---------------------------

- DRC ran on sign-off's windows only, as in every run of this project.
- The macros have typical views only, so their paths and power are
  estimates, as sign-off notes.
- The review's findings RY-1 and RY-2 stay open with their figures
  (``signoff/pending``, row ``study_contraction``).
- The hold-cell count (DR-10) was not part of this change.
