Release 1.3
===========

Release 1.3 is release 1.2 with the relaxed pair step (plan, Relaxed pair
step), built as an ECO on release 1.2's final database. Its figures come
from a clean clone of the release commit whose ``build/`` was made empty at
the start of this pass and then built by ``make gds`` in the workspace:

- ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8``: every stage up to
  release 1.2's GDS, the ECO stage and its GDS, the patched copy and its
  synthesis reported ``inputs unchanged``, so the clone reused them by
  their content hashes. Then sign-off's full run of
  ``signoff/det_slice_eco.toml``, which wrote release 1.3's rows of
  ``runs/signoff.csv``, and the project's own checks on the ECO's database;
- ``signoff run signoff/det_slice_eco.toml --release -j 6 --out
  build/signoff-eco-release`` on the same database.

The clone lay outside the project's workspace, so sign-off's ``lock``
check had nothing to compare there (N/A).

What changed from release 1.2
-----------------------------

- The pair inverses are formed scaled by ``w = 9/8``, so each pair step
  over-relaxes. The RTL, model, generator and bench changes are
  ``eco/relaxed_step.patch``, which ``make eco-copy`` applies to a copy
  under ``build/eco``; release 1.2's sources are unchanged, and
  ``make signoff-1.2`` still signs off release 1.2.
- The copy's bench (``make eco-bench``) reads the cases that the patched
  generator writes again, and its ``fullscale`` run also plays the new
  case ``smalldet`` after a core reset (review rows RX-4 and RX-5).
- The ECO stage (``make relax``, run record *Relaxed pair step: ECO*) adds
  33 gates in free sites, routes 71 nets incrementally and needs no
  repair: the worst path through the new gates has +4.5 ps at SS.
- The ECO has its own sign-off configuration with the locked limits, a
  ``[frozen]`` table against release 1.2's final database (ports, pins, pin
  order, outline, clock tree and placement) and goals of at most 40 cells
  added and 150 nets rerouted, stated before the run.
- ``make signoff`` now also runs the model check. Its misses listed in
  ``signoff/pending`` are reported as listed misses.

Verdicts
--------

::

    make signoff:   SIGNOFF PASS det_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels,
                    faults, record
    --release:      SIGNOFF PASS det_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels,
                    faults

In ``make signoff`` the clock report (332.2 ps and 51.8 ps at SS, 240.3 ps
and 39.9 ps at FF, 37.2 ps of clock slew at TT), final-check, gds-check,
scan-sim (17 chains, 1,238 cycles), xcheck on the patched RTL and the model
check with its two listed rows passed. ``relax-views`` failed: its link to
the constraints was relative, and since ``build/`` is a link it pointed
outside the project (``couldn't open .../eco-views/constraints/func.sdc``).
With the link made absolute in the next commit, ``make relax-views``
passed on the same database (``views: all checks passed``, 11 views).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - limit or goal
     - release 1.3
     - release 1.2
   * - worst user against ZF, workload (model check)
     - gain of 1 dB or more on every channel case
     - 23.3 dB (43 symbol errors, ZF 37)
     - 21.6 dB (75 symbol errors)
   * - worst user against ZF, other channel cases
     -
     - short 29.0, modall 27.7, cfgchange 28.5, strong 22.8, wide 23.5,
       realign 28.2, absent 39.9 dB
     - 23.1, 23.2, 21.1, 19.6, 19.7, 23.1, 21.6 dB
   * - weak user (user 5 of the weak case) against ZF
     - 30 dB (listed miss)
     - 11.1 dB
     - 5.6 dB
   * - cells added, nets rerouted (sign-off ``frozen``)
     - 40, 150
     - 33, 103
     -
   * - ports, pins, pin order, outline, clock tree, placement
     - unchanged
     - unchanged
     -
   * - setup slack, SS, func
     - 0
     - +0.21 ps (+4.5 ps through the new gates)
     - +0.21 ps
   * - hold slack, worst corner
     - 0
     - +7.2 ps (FF)
     - +7.2 ps (FF)
   * - shift setup at SS, hold at FF
     - 0
     - +593.0 ps, +7.2 ps
     - +593.0 ps, +7.2 ps
   * - clock insertion and skew, SS; FF (own clock report)
     - 350 ps, 80 ps
     - 332.2 ps, 51.8 ps; 240.3 ps, 39.9 ps
     - the same
   * - clock-pin slew at TT (own report; sign-off), port skew
     - 60 ps, 50 ps
     - 37.2 ps; 34.8 ps, 20.9 ps
     - the same
   * - router violations, DRC markers beyond a stock block's, LVS
     - 0
     - 0, 0, pass
     - 0, 0, pass
   * - static drop VDD, VSS
     - 3%
     - 15.3 mV (2.18%), 15.8 mV (2.25%)
     - 15.8 mV (2.25%) worst rail
   * - power, workload at TT
     -
     - 146.4 mW
     - 146.4 mW
   * - cell area, wire length
     -
     - 16,181.7 um2, 882,809 um
     - 16,178.7 um2, 882,534 um
   * - bench, coverage, mutants (on the patched copy)
     - all pass, 90%, 26 of 30 and 14 of 20
     - pass, 99.5% lines and 98.4% branches, 30 of 30 and 20 of 20
     - pass, 99.5% and 97.7%, all caught

The model check fails on two listed rows, as ``signoff/pending`` says:
user 5 of the weak case (``model_weak_user``) and four users of the strong
and wide cases that come out 38.1 to 39.9 dB from the relaxed projection
against the check's 40 dB (``model_relax_arithmetic``). The smallest gain
over the channel cases is 1.6 dB (``FIGURE detection_gain_db``), against
the goal of 1 dB.

What was not run or checked
---------------------------

- DRC ran on sign-off's windows only, as in every run of this project.
- The macros have typical views only, so their paths and power are
  estimates, as sign-off notes.
- ``make reports`` reads release 1.2's final database and was not run on
  the ECO's. The views of release 1.3 come from ``make relax-views``.
- The review's findings RX-1 and RX-2 stay open with their figures (run
  record *Relaxed pair step: model study*).
