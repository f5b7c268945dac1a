Release 1.2
===========

Release 1.2 is commit ``035446f``. Its figures come from two runs on one
database, made in a clean clone of that commit whose ``build/`` held the
stages of this pass (every stage up to the GDS reported ``inputs
unchanged``):

- ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8``: sign-off's full
  run, which renewed ``runs/signoff.csv``, and the project's own checks;
- ``signoff run signoff/det_slice.toml --release -j 6 --out
  build/signoff-release``, beside it;
- ``make reports`` on the same database (``runs/reports-excerpt.rst``).

The clone lay outside the project's workspace, so sign-off's ``lock``
check had nothing to compare there (N/A).

What changed from release 1.1
-----------------------------

- The clock tree (``runs/cts-estimate.rst``, ``runs/cts-spine-h.rst``,
  ``doc/plan.rst``, Clock tree): a spine of repeaters from the pin and an H
  of four-load nets over the branch buffers, on minimum-width top nets
  kept 96 nm from every other wire, balanced on an estimate with the
  extraction rules' resistance and the spacing rule's capacitance. The
  tree, global route and ECO stages fail when a top net loses its rule
  (GRT-0273), and the tree stage when a top net runs past its planned
  length.
- The ECO (``runs/eco-route.rst``, runs 8 to 10) repairs slew with 10% of
  margin with the HB cells barred, and gives a leaf driver whose clock pin
  exceeds 55 ps of slew at SS after the route a branch buffer of its own.
- The floorplan states the frozen outline as numbers; its database is
  byte-identical.

Verdicts
--------

::

    make signoff:   SIGNOFF PASS det_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
                    levels, faults, record
    --release:      SIGNOFF PASS det_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
                    levels, faults

``make signoff`` ended without a failure: the clock report, final-check,
gds-check, scan-sim, xcheck and views all passed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.2
     - release 1.1
   * - clock insertion, SS (own clock report, final)
     - 350 ps
     - 332.2 ps
     - 372.2 ps
   * - clock skew, SS
     - 80 ps
     - 51.8 ps
     - 81.6 ps
   * - clock insertion and skew, FF
     - 350 ps, 80 ps
     - 240.3 ps, 39.9 ps
     - 288.9 ps, 72.1 ps
   * - clock-pin slew at TT (own report; sign-off)
     - 60 ps
     - 37.2 ps; 34.8 ps
     - 49.4 ps; 32.9 ps
   * - tree stage on global routes, SS
     - 320 ps, 50 ps (plan)
     - 308.6 ps, 42.7 ps
     - 278.8 ps, 43.9 ps (estimate 104 ps optimistic)
   * - port registers from the mean arrival (sign-off)
     - 50 ps
     - 20.9 ps
     - 29.3 ps
   * - ``core_clk`` mean arrival (sign-off), SS
     -
     - 282.3 ps
     - 305.6 ps
   * - setup slack, SS, func
     - 0
     - +0.21 ps
     - +0.31 ps
   * - hold slack, worst corner
     - 0
     - +7.2 ps (FF)
     - +5.3 ps (FF)
   * - shift setup at SS, hold at FF
     - 0
     - +593.0 ps, +7.2 ps
     - +600.3 ps, +5.3 ps
   * - router violations, DRC markers beyond a stock block's, LVS
     - 0
     - 0, 0, pass
     - 0, 0, pass
   * - pins over the slew limit at SS
     - 0
     - 0
     - 0
   * - static drop
     - 3%
     - 15.8 mV (2.25%)
     - 15.8 mV (2.26%)
   * - power, workload at TT
     -
     - 146.4 mW (clock 11.9 mW)
     - 146.2 mW
   * - placed cells, utilisation
     -
     - 111,834 cells, 59.0%
     - 112,049 cells, 59.0%
   * - hold cells (DR-10: about 5,000)
     -
     - 6,479 (661.4 um2); 3,291 after the tree
     - 6,581 (671.8 um2); 3,647 after the tree
   * - wire length
     -
     - 882,534 um
     - 888,858 um

The tree with less skew needed 356 fewer hold cells after the tree stage,
but only 102 fewer in the end. Most of the rest come from the ECO, which
adds about 2,950 HB4 cells with 15 ps of margin at FF after the route,
mostly in front of the macros' 1,550 inputs, whose hold at FF does not
depend on the skew between flops (DR-10). The count stays above the
budget of about 5,000.

The route moved the latest sink from 309.6 ps on the tree stage's
estimate to 334.4 ps on the route stage's extraction, within the 30 ps
left for routing; the spine's nets carried more capacitance than the rule
allows for (26.7 fF extracted against 19.3 fF estimated on the first spine
net), from wires crossing above and below.

Detection loss of the plain step
--------------------------------

Release 1.2 runs the plain pair step (``w = 1``). The model check on its
model gave these figures for the worst user of each case, with the symbol
errors over all users. Users 1, 4 and 5 of the case absent have no channel
and are left out, and the full-scale case is not a channel.

.. list-table::
   :header-rows: 1

   * - case
     - SQNR against ZF (dB)
     - SQNR against projection (dB)
     - symbol errors, fixed-point and ZF
   * - workload
     - 21.6
     - 48.1
     - 75 and 37
   * - short
     - 23.1
     - 46.8
     - 11 and 6
   * - modall
     - 23.2
     - 48.7
     - 50 and 18
   * - cfgchange
     - 21.1
     - 47.4
     - 58 and 57
   * - strong
     - 19.6
     - 41.2
     - 30 and 5
   * - weak
     - 5.6 (user 5)
     - 28.5 (user 5)
     - 46 and 1
   * - wide
     - 19.7
     - 43.2
     - 106 and 58
   * - realign
     - 23.1
     - 47.2
     - 27 and 24
   * - absent
     - 21.6
     - 45.3
     - 6 and 1
   * - fullscale
     - 17.7
     - 35.1
     -

The model check of later commits still prints the first column for the
channel cases, in its lines at ``w = 1``. The other two columns were measured on this release's
model only.

- The number formats cost little. Outside the weak case every user kept an
  SQNR against the projection at least 19 dB above its post-ZF SNR, so the
  fixed-point loss was below 0.1 dB.
- The three sweeps cost most of the loss. For every user but user 5 of the
  weak case the projection in double precision was itself only 19.5 to
  36.1 dB from ZF, and the fixed-point result followed it to within
  0.4 dB. For 64-QAM and 256-QAM this about doubled the symbol errors
  (users 4 to 7 of the workload made 75 errors where ZF made 37).
- User 5 of the weak case reached only 5.6 dB against ZF, and the
  projection in double precision gave 5.3 dB. Its SQNR against the
  projection, 28.5 dB, was a loss of 2.5 dB at its post-ZF SNR of 26.4 dB.

What was not run or checked
---------------------------

- DRC ran on sign-off's windows only, as in every run of this project.
- The macros have typical views only, so their paths and power are
  estimates, as sign-off notes.
- The weak-user loss of the algorithm stays open (``signoff/pending``).
