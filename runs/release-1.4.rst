Release 1.4
===========

Release 1.4 is release 1.3 with the scaled clamp of the pair inverses
(plan, Scaled clamp), built as a second ECO on release 1.3's final
database. Its figures come from commit ``5083ac4``. The whole flow ran first from an
empty build folder in the workspace: release 1.2's stages, release 1.3's
ECO (rebuilt with the split stage scripts, same summary lines) and release
1.4's ECO.

The release runs then used a clean clone of ``5083ac4`` in the project's
workspace, so that sign-off's ``lock`` check compared the locked limits.
Its build folder started empty, and the stages up to ``10_clamp.gds``,
both patched copies and the copy's synthesis were placed there from the
workspace's build folder and reported ``inputs unchanged`` by their
content hashes (``platform``, ``1_synth`` to ``8_final``, ``9_relax``,
``10_clamp`` and its GDS, ``build/eco``, ``build/clamp`` with its
synthesis). Every other result was made again:

- ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=6``: the full run of
  ``signoff/det_slice_clamp.toml`` and every own check of release 1.4;
- ``signoff run signoff/det_slice_clamp.toml --record -j 6`` once more,
  after the first full run was stopped by the machine (below);
- ``signoff run signoff/det_slice_clamp.toml --release -j 4``, after the
  full run's rows of ``runs/signoff.csv`` were committed on top of
  ``5083ac4`` in the clone.

Both end in SIGNOFF PASS: the full run with 29 checks passed (lock,
antenna, rebuilt, levels, faults and record have nothing to judge) and the
release run with 30 (its record check compares the 18 committed figures). Every own check passes.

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

Runs that failed
----------------

The first full run was killed by the kernel when the machine ran out of
memory, with its release run and the next ECO's route beside it::

    Out of memory: Killed process 22253 (python3) total-vm:14443656kB, anon-rss:10149976kB

It had passed 11 checks. The own checks of ``make signoff`` went on and
passed. The full run was then run again alone.

The first release run ended in SIGNOFF FAIL on its record check alone,
with 29 checks passed, because the full run's figures were not yet in
``runs/signoff.csv``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for det_slice_clamp: run once with --record, and commit it

Verdicts
--------

Full run (``--record``)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 106 s
    PASS  structure    6 of 6 items passed, 157 s
    PASS  bench        16 of 16 items passed, 271 s
    PASS  design       14 of 14 items passed, 341 s
    PASS  placement    4 of 4 items passed, 371 s
    PASS  crossings    5 of 5 items passed, 505 s
    PASS  coverage     3 of 3 items passed, 568 s
    PASS  grid         7 of 7 items passed, 603 s
    PASS  equiv        6 of 6 items passed, 663 s
    PASS  frozen       6 of 6 items passed, 1098 s
    PASS  rtl          6 of 6 items passed, 1445 s
    PASS  lvs          7 of 7 items passed, 1454 s
    PASS  electrical   13 of 13 items passed, 1724 s
    PASS  parasitics   3 of 3 items passed, 1731 s
    PASS  slack        36 of 36 items passed, 1739 s
    PASS  corners      11 of 11 items passed, 1739 s
    PASS  power        4 of 4 items passed, 1807 s
    PASS  macros       19 of 19 items passed, 1824 s
    PASS  gatesim      24 of 24 items passed, 2491 s
    PASS  exceptions   3 of 3 items passed, 2673 s
    PASS  clocks       16 of 16 items passed, 2674 s
    PASS  constrained  19 of 19 items passed, 2674 s
    PASS  sdc          23 of 23 items passed, 2675 s
    PASS  ir           2 of 2 items passed, 2722 s
    PASS  drc          3 of 3 items passed, 3541 s
    PASS  mutants      2 of 2 items passed, 3585 s
    PASS  routing      7 of 7 items passed, 3708 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS det_slice_clamp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release run::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 87 s
    PASS  structure    6 of 6 items passed, 153 s
    PASS  placement    4 of 4 items passed, 256 s
    PASS  design       14 of 14 items passed, 305 s
    PASS  crossings    5 of 5 items passed, 411 s
    PASS  grid         7 of 7 items passed, 506 s
    PASS  coverage     3 of 3 items passed, 518 s
    PASS  frozen       6 of 6 items passed, 936 s
    PASS  bench        16 of 16 items passed, 1101 s
    PASS  lvs          7 of 7 items passed, 1253 s
    PASS  equiv        6 of 6 items passed, 1322 s
    PASS  rtl          6 of 6 items passed, 1559 s
    PASS  macros       19 of 19 items passed, 1949 s
    PASS  electrical   13 of 13 items passed, 1956 s
    PASS  parasitics   3 of 3 items passed, 1963 s
    PASS  slack        36 of 36 items passed, 1970 s
    PASS  corners      11 of 11 items passed, 1970 s
    PASS  power        4 of 4 items passed, 2166 s
    PASS  exceptions   3 of 3 items passed, 2986 s
    PASS  constrained  19 of 19 items passed, 2989 s
    PASS  clocks       16 of 16 items passed, 2989 s
    PASS  sdc          23 of 23 items passed, 2990 s
    PASS  ir           2 of 2 items passed, 2991 s
    PASS  gatesim      24 of 24 items passed, 3548 s
    PASS  routing      7 of 7 items passed, 3995 s
    PASS  drc          3 of 3 items passed, 4697 s
    PASS  mutants      2 of 2 items passed, 4879 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS det_slice_clamp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks of ``make signoff`` on release 1.4's database and copy::

    clock report: 10_clamp PASS (insertion 332.2 ps, skew 51.8 ps at SS; 240.3 ps, 39.9 ps at FF; slew 37.2 ps at TT)
    floorplan check: all items passed (chains: 17 chains over 15672 flops, core 966 to 966, ring 216)
    PASS: no shape on M8, M9, V7, V8 or V9
    SCAN PASS: 17 chains shifted 1238 cycles
    XCHECK PASS
    views: all checks passed
    reports: slow func setup 0.2 ps, hold 36.1 ps; shift setup 593.0 ps
    reports: fast func setup 231.7 ps, hold 7.2 ps; shift setup 758.8 ps
    clamp-own-mutants: 8 of 8 mutants caught
    make clamp-model-check passed (FIGURE contraction 0.9990, listed misses model_weak_user and model_relax_arithmetic)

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
   * - cells added (sign-off ``goals``)
     - 24
     - 19 (2.29 um2)
     - 33
   * - nets routed again (sign-off ``goals``)
     - 80
     - 35 (33 planned)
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
     - 2.25% (15.8 mV), 146.4 mW, pass
     - 2.25%, 146.4 mW, pass
   * - bench, coverage, mutants on the patched copy
     - all pass, 90%, 26 of 30 and 14 of 20
     - pass (16 of 16), coverage passes; 99.7% lines, 98.6% branches,
       30 of 30 and 20 of 20 in ``make clamp-mutants``
     - pass, 99.5%, 98.4%, 30 of 30 and 20 of 20
   * - mutants of the changed logic
     - all caught
     - 8 of 8 (``make clamp-own-mutants`` in the release's ``make signoff``)
     -

Bench, own mutants and model check of the copy
----------------------------------------------

The copy's ``fullscale`` run (``make clamp-bench``) played ``smalldet`` and
then the new case ``branch`` behind another core reset. Three pairs of
``smalldet`` take the branch (free ``sh`` of -5, -6 and -10), so its
expected LLRs changed in 23 of its 192 beats. The other cases kept
release 1.3's files bit for bit. None of sign-off's drawn mutants fell on
the changed lines.

The own mutants (``make clamp-own-mutants``, ``eco/clamp_mutants.toml``)
are release 1.3's ``s = n - 1`` back, the branch inverted or moved to -2,
``sh`` not cleared, ``s`` one too large, a bit of ``s_free`` stuck low or
high, and ``sh_free`` one too large. Each builds the copy with one mutant
and runs ``fullscale``, which must fail, and all 8 were caught. The
target stops when a mutant's text does not occur exactly once, when
Verilator is missing or when the unmutated run fails, and it fails when a
mutant survives. Each of these was seen on a bad input.

``make clamp-model-check`` gained ``FIGURE contraction``. With release
1.3's clamp (``MODEL_CHECK_FLAGS=--break=clamp``) it failed at 1.0923 on
eight pairs of ``smalldet`` and ``branch``.

What was not run or checked
---------------------------

- DRC ran on sign-off's windows only, as in every run of this project.
- The macros have typical views only, so their paths and power are
  estimates, as sign-off notes.
- The review's findings RY-1 and RY-2 stay open with their figures
  (``signoff/pending``, row ``study_contraction``).
- The hold-cell count (DR-10) was not part of this change.
