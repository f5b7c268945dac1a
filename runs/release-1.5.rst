Release 1.5
===========

Release 1.5 is release 1.4 with the part shift for each row of the pair
inverses (plan, Part shift for each row), built as a third ECO with twelve
new scan flops on release 1.4's final database. Its figures come from
commit ``9d8ba97``. The release runs used a clean clone of that commit in
the project's workspace, so that sign-off's ``lock`` check compared the
locked limits. Its build folder started empty, and the stages up to
``11_rowshift.gds``, the three patched copies and the copy's synthesis
were placed there from the workspace's build folder, where they had been
built from the same files, and reported ``inputs unchanged`` by their
content hashes (``platform``, ``1_synth`` to ``8_final``, ``9_relax``,
``10_clamp``, ``11_rowshift`` and its GDS, ``build/eco``, ``build/clamp``,
``build/rowshift`` with its synthesis). Every other result was made again:

- ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=4``: the full run of
  ``signoff/det_slice_rowshift.toml`` and every own check of release 1.5;
- ``signoff run signoff/det_slice_rowshift.toml --release -j 4`` on the
  same database, after the full run's rows of ``runs/signoff.csv`` were
  committed.

Both end in SIGNOFF PASS: the full run with 29 checks passed (lock,
antenna, rebuilt, levels, faults and record have nothing to judge) and the
release run with 30 (its record check compares the committed figures). Every own check passes, the model check with
its listed misses only.

What changed from release 1.4
-----------------------------

- In the branch of a free ``sh`` below 0, a row of ``P`` whose longest
  product is at most ``n + 6`` bits long rounds at ``n - 1``, and any
  other row keeps the scaled clamp's ``s``. ``eco/row_shift.patch``
  changes the RTL, model, generator and bench and adds the case
  ``singular``; ``make rowshift-copy`` applies it after the first two
  patches to a copy under ``build/rowshift``.
- The ECO stage (``make rowshift``, run record *Part shift for each row:
  ECO*) adds 155 gates and 12 flops, routes 205 nets incrementally and
  swaps one inverter to SLVT.
- ``signoff/det_slice_rowshift.toml`` holds the locked limits, a
  ``[frozen]`` table against release 1.4's final database whose only
  ``except`` entries are the twelve new clock sinks, and goals of at most
  175 cells added and 350 nets rerouted, stated before the run.
- ``make signoff`` builds release 1.2, applies 1.3, 1.4 and 1.5 and signs
  off 1.5 with every own check. ``make signoff-1.4``, ``signoff-1.3`` and
  ``signoff-1.2`` keep the earlier releases. CI runs release 1.5's bench
  and model check.

Runs that failed
----------------

The first sign-off run of the database (``--only lock,frozen,equiv``)
failed in ``frozen`` on the new flops, as expected, and passed
``equiv``::

    FAIL  frozen       5 of 6 items passed, 282 s
            fail clock_tree: 12 changes: u_core.u_recip.len_row_i[0]_reg (added), u_core.u_recip.len_row_i[1]_reg (added), ... and 7 more

The twelve names became the ``except`` entries of the ``[frozen]`` table,
with their reason. The full run then lists ``0 frozen.except names that
match no change``.

Verdicts
--------

Full run (``--record``)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 75 s
    PASS  structure    6 of 6 items passed, 128 s
    PASS  design       14 of 14 items passed, 142 s
    PASS  placement    4 of 4 items passed, 227 s
    PASS  crossings    5 of 5 items passed, 353 s
    PASS  grid         7 of 7 items passed, 362 s
    PASS  coverage     3 of 3 items passed, 402 s
    PASS  equiv        6 of 6 items passed, 596 s
    PASS  frozen       7 of 7 items passed, 723 s
    PASS  bench        16 of 16 items passed, 741 s
    PASS  lvs          7 of 7 items passed, 1082 s
    PASS  rtl          6 of 6 items passed, 1168 s
    PASS  electrical   13 of 13 items passed, 1611 s
    PASS  parasitics   3 of 3 items passed, 1624 s
    PASS  slack        36 of 36 items passed, 1633 s
    PASS  corners      11 of 11 items passed, 1633 s
    PASS  macros       19 of 19 items passed, 1637 s
    PASS  power        4 of 4 items passed, 2100 s
    PASS  exceptions   3 of 3 items passed, 2971 s
    PASS  constrained  19 of 19 items passed, 2972 s
    PASS  clocks       16 of 16 items passed, 2972 s
    PASS  sdc          23 of 23 items passed, 2973 s
    PASS  ir           2 of 2 items passed, 3543 s
    PASS  gatesim      24 of 24 items passed, 4035 s
    PASS  routing      7 of 7 items passed, 4133 s
    PASS  drc          3 of 3 items passed, 5065 s
    PASS  mutants      2 of 2 items passed, 5106 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS det_slice_rowshift: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release run::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 103 s
    PASS  structure    6 of 6 items passed, 143 s
    PASS  bench        16 of 16 items passed, 236 s
    PASS  placement    4 of 4 items passed, 290 s
    PASS  design       14 of 14 items passed, 306 s
    PASS  crossings    5 of 5 items passed, 371 s
    PASS  coverage     3 of 3 items passed, 494 s
    PASS  equiv        6 of 6 items passed, 599 s
    PASS  frozen       7 of 7 items passed, 859 s
    PASS  grid         7 of 7 items passed, 933 s
    PASS  lvs          7 of 7 items passed, 1157 s
    PASS  rtl          6 of 6 items passed, 1185 s
    PASS  power        4 of 4 items passed, 1438 s
    PASS  electrical   13 of 13 items passed, 1808 s
    PASS  parasitics   3 of 3 items passed, 1815 s
    PASS  slack        36 of 36 items passed, 1825 s
    PASS  corners      11 of 11 items passed, 1825 s
    PASS  macros       19 of 19 items passed, 2214 s
    PASS  ir           2 of 2 items passed, 2694 s
    PASS  gatesim      24 of 24 items passed, 2935 s
    PASS  exceptions   3 of 3 items passed, 3185 s
    PASS  constrained  19 of 19 items passed, 3186 s
    PASS  clocks       16 of 16 items passed, 3186 s
    PASS  sdc          23 of 23 items passed, 3188 s
    PASS  routing      7 of 7 items passed, 3698 s
    PASS  drc          3 of 3 items passed, 4196 s
    PASS  mutants      2 of 2 items passed, 4213 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS det_slice_rowshift: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks of ``make signoff`` on release 1.5's database and copy::

    clock report: 11_rowshift PASS (insertion 332.2 ps, skew 51.8 ps at SS; 240.3 ps, 39.9 ps at FF; slew 37.2 ps at TT; 15,485 register clock pins)
    floorplan check: all items passed (chains: 17 chains over 15684 flops, core 966 to 978 (1.23% apart), ring 216; SLVT 2.1%)
    PASS: no shape on M8, M9, V7, V8 or V9
    SCAN PASS: 17 chains shifted 1250 cycles (chain 5: length 978, measured 978)
    XCHECK PASS
    views: all checks passed (PASS scan chains: 17 chains over 15684 scan flops)
    reports: slow func setup 0.2 ps, hold 36.1 ps; shift setup 593.0 ps
    reports: fast func setup 231.3 ps, hold 7.2 ps; shift setup 758.8 ps
    rowshift-own-mutants: 9 of 9 mutants caught
    make rowshift-model-check passed (FIGURE contraction 0.9990, listed misses model_weak_user, model_relax_arithmetic and model_singular_pairs)

The IR pictures in ``runs/`` come from this run's drop files (``make
ir-map``): 15.3 mV (2.18%) on VDD and 15.8 mV (2.25%) on VSS.

Before and after
----------------

Detection is the bit-exact model's SQNR against ZF at ``w = 9/8``, worst /
mean user, from ``python3 model/relaxation.py --study rowshift`` (run
record *Part shift for each row: model study*). Cases are taken over all
their users, the families over the users of their branch pairs.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or goal
     - release 1.5
     - release 1.4
     - release 1.3
   * - the ten channel cases (workload, short, modall, cfgchange,
       fullscale, strong, weak, wide, realign, absent)
     - no loss against release 1.4
     - unchanged, from 11.1 / 30.9 dB (weak) to 39.9 / 44.9 dB (absent)
     - the same
     - the same
   * - ``smalldet``; ``branch``; ``singular``
     - no loss over 0.1 dB against release 1.4
     - 0.0 / 5.4; -6.3 / -1.3; -5.7 / -0.6 dB
     - 0.0 / 5.4; -8.4 / -3.7; -5.6 / -0.6 dB
     - 0.0 / 5.7; -10.8 / -7.5; -13.7 / -5.6 dB
   * - selection draw, sets 0 and 1
     - no loss over 0.1 dB
     - 27.1 / 31.9; 14.8 / 29.8 dB
     - the same
     - the same
   * - seed 7003: pair alone; 20 dB down; 30 dB down
     - no loss over 0.1 dB
     - 1.6 / 10.3; -4.8 / 4.2; -5.1 / 5.2 dB
     - the same
     - -18.2 / -7.6; -17.1 / -0.9; -16.1 / 1.9 dB
   * - seed 7005 (weak user 40 to 70 dB down), strong user, uncorrelated;
       correlated
     - within 1 dB of release 1.3
     - 43.7 / 51.7; 28.7 / 46.8 dB
     - 0.0 / 9.0; -1.2 / 6.2 dB
     - 43.3 / 51.9; 28.7 / 47.2 dB
   * - largest contraction over every case pair, listed pairs of
       ``singular`` left out (``FIGURE contraction``)
     - below 1
     - 0.9990 (``smalldet``)
     - 0.9990
     - 1.0923 (``branch``)
   * - pairs of ``singular`` at 1 or more, largest
     - listed with their cause
     - 6, 1.3038 (two guard residue pairs at 1.3038 and 1.0567)
     - 6, 1.0440
     - 11, 117.14
   * - seed 7005 branch pairs at 1 or more, largest
     - none
     - 0 of 184, 0.984
     - 13, 1.047
     - 17, 1.193
   * - near-singular draw (seed 7007), pairs worse than release 1.4
     -
     - 0 of 32,216 (1 diverging where release 1.4 is at 1 or more)
     -
     -
   * - cells added (stage count; sign-off ``goals``)
     - 175
     - 167: 155 gates (16.21 um2) and 12 SDFHx1; sign-off 167, 1 resized, 0 removed or moved
     - 19
     - 33
   * - nets routed again (stage count; sign-off ``goals``)
     - 350
     - 303 (205 routed by the stage)
     - 33
     - 103
   * - core chains
     - within 5%
     - 15 of 966 flops, chain 5 of 978 (1.23% apart); ring 216
     - 16 of 966; ring 216
     - the same as 1.4
   * - ports, pins, pin order, outline, clock tree, placement
     - unchanged apart from the new sinks
     - unchanged (sign-off ``frozen``, the 12 new sinks as ``except``)
     - unchanged
     - unchanged
   * - setup slack, SS, func
     - 0
     - +0.215 ps (+29.0 ps through the new cells, stage's extraction)
     - +0.2 ps
     - +0.21 ps
   * - hold slack, FF, func; shift hold
     - 0
     - +7.18 ps; +7.18 ps (sign-off), +8.1 ps (stage)
     - +7.2 ps; +8.1 ps
     - +7.2 ps; +8.1 ps
   * - clock insertion and skew, SS; FF; clock-pin slew at TT (own clock
       report)
     - 350 ps, 80 ps; 60 ps
     - 332.2 ps, 51.8 ps; 240.3 ps, 39.9 ps; 37.2 ps (15,485 register
       clock pins, 12 more)
     - the same (15,473 register clock pins)
     - the same
   * - static drop; power with the workload
     - 3% per rail
     - 2.25% (15.8 mV, VSS), 146.5 mW
     - 2.25%, 146.4 mW
     - 2.25%, 146.4 mW
   * - bench, coverage, mutants on the patched copy
     - all pass, 90%, 26 of 30 and 14 of 20
     - pass (16 of 16), 99.7% lines, 98.7% branches, 30 of 30 and 20 of 20
     - pass, 99.7%, 98.6%, 30 of 30, 20 of 20
     - pass, 99.5%, 98.4%, 30 of 30, 20 of 20
   * - mutants of the changed logic
     - all caught
     - 9 of 9 (``make rowshift-own-mutants``), after bundle 6 of
       ``singular`` was added
     - 8 of 8
     -

What release 1.5 loses against release 1.4
------------------------------------------

- Two pairs of ``singular``, a weak user with ``S(k,k) = 3`` beside a
  strong correlated partner at a free ``sh`` of -7, pass the row guard and
  reach a contraction of 1.3038 and 1.0567, where release 1.4 had 1.0022
  and 0.9905. Their strong users lose 2.9 and 3.8 dB in their own bundle,
  and the case's worst user loses 0.08 dB (0.14 dB before its bundle 6 was
  added).
- Against the ungated form of the change plan, the guard gives up 0.33 dB
  of mean in ``smalldet`` and 0.10 and 0.26 dB in the 20 and 30 dB seed
  7003 families. Against release 1.4 these are unchanged.

Bench, own mutants and model check of the copy
----------------------------------------------

The copy's ``fullscale`` run (``make rowshift-bench``) played ``smalldet``,
``branch`` and then the new case ``singular`` behind another core reset.
``branch`` changed 152 of its 768 LLR beats (bundle 2, the users 30 dB
down), and every other case kept release 1.4's files.

The own mutants (``make rowshift-own-mutants``, ``eco/row_mutants.toml``)
are the row of a finished product taken from the current part, the two
rows swapped, ``len_max`` for both rows, the guard at ``n + 7`` or its
result inverted, ``n`` in place of ``n - 1`` for a row that fits, the
lengths not cleared, row ``j`` taking every product, and the scaled
clamp's ``s`` back in the branch. All 9 were caught once bundle 6 of
``singular`` was added for the guard at ``n + 7`` (run record *Part shift
for each row: model study*).

``make rowshift-model-check`` leaves the six listed pairs of ``singular``
out of ``FIGURE contraction`` and prints ``FIGURE contraction_all`` over
every pair. ``--break=rows``, ``--break=guard`` and ``--break=clamp`` each
made it fail.

What was not run or checked
---------------------------

- DRC ran on sign-off's windows only, as in every run of this project.
- The macros have typical views only, so their paths and power are
  estimates, as sign-off notes.
- Review row RY-2's pairs and the guard's residue stay as listed misses
  (``signoff/pending``, row ``model_singular_pairs``).
- The hold-cell count (DR-10) was not part of this change.
