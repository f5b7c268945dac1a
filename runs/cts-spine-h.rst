Clock tree of release 1.2: spine and H on minimum-width, spaced wires
====================================================================

Trials of the tree stage (``flow/cts.tcl``) on the place stage of release
1.1 (``5_place.odb``, unchanged since commit ``f78ce1f``), each on 4
threads in a scratch copy, stopped after the first global route and level
report (``CTS_TRIAL``), before balancing and repair. Figures are the
stage's ``clock level:`` lines at SS with the SDC's derates: the latest
sink before balancing and the sinks' spread. Two wire models are given:
the platform's estimate for every layer (M6 0.176 and M7 0.147 fF/um),
and the clock wire model of the plan (Clock tree, Budget), which gives M6
and M7 the capacitance that the extraction rules give a wire under the
96 nm spacing rule (0.096 and 0.113 fF/um). Both use the extraction rules'
resistance. The trials ran while the script changed, so each row names
what differed; the settings that the stage keeps are those of trial 16.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - top
     - spacing rule
     - latest sink, platform / clock model
     - skew before balancing
     - result
   * - 1
     - a spine of 3 repeaters; a buffer at every second cut, and a tap for
       each group of at most 5 branch buffers within 45 um at any depth
       (4, 16 and 11 buffers on three H levels); BUFx24 throughout,
       branches too
     - every top net, 10 rounds against overflow
     - 401.2 ps / not reported
     - 66.0 ps
     - GRT-0273 on ``clock_h3_3_net``; seven cells from the pin to a tap
   * - 2
     - as 1, a spine of 2 repeaters
     - as 1
     - 387.0 ps / not reported
     - 66.1 ps
     - GRT-0273 on ``clock_h3_3_net``
   * - 3
     - as 1, BUFx16f branches
     - as 1
     - 399.9 ps / not reported
     - 70.0 ps
     - GRT-0273 on ``clock_h3_3_net``; BUFx16f branches kept
   * - 5
     - spine of 2; buffers at the second and fourth cuts and taps at the
       sixth (4 on H level 1, 16 on H level 2, 64 taps); BUFx24, branches
       BUFx16f as in all later trials
     - every top net, 10 rounds
     - 364.5 ps / not reported
     - 48.1 ps
     - GRT-0273 on ``clock_tap_41_net``
   * - 6
     - as 5
     - none
     - 426.3 ps / not reported
     - 72.3 ps
     - the spine's second net went down to M4 for 109 um
   * - 4
     - as 5
     - spine and H only, 30 rounds
     - 429.6 ps / not reported
     - 97.5 ps
     - the taps' nets left M6 and M7: taps 58.2 ps
   * - 7
     - as 5, all BUFx12f
     - every top net, 30 rounds
     - 368.1 ps / not reported
     - 64.2 ps
     - the route check failed: the spine's first net 182.4 um for 134.0
       planned
   * - 9
     - as 5; BUFx12f at the pin, the first spine repeater and H level 2,
       BUFx24 elsewhere
     - every top net, 30 rounds
     - 367.2 / 314.4 ps
     - 43.1 ps (clock model)
     -
   * - 8
     - as 9, the first spine repeater BUFx24
     - as 9
     - 373.5 / 321.4 ps
     - 43.0 ps (clock model)
     -
   * - 10
     - as 9, a spine of one repeater
     - as 9
     - 373.2 / 312.9 ps
     - 43.5 ps
     - the pin driver drives 268 um; the spine of two kept for its slew
   * - 11
     - as 9, buffers at the first, third and fifth cuts, 32 taps
     - as 9
     - 361.6 / 312.6 ps
     - 55.4 ps
     - 32 rounds against overflow
   * - 12
     - as 9, taps BUFx16f
     - as 9
     - 364.6 / 313.6 ps
     - 45.7 ps
     -
   * - 13
     - as 9, BUFx16f at the root, H level 1 and the taps
     - as 9
     - 354.7 / 304.0 ps
     - 46.0 ps
     -
   * - 14, 15
     - as 13 with BUFx24 taps (14) and BUFx16f at H level 2 too (15)
     - as 9
     - not reported
     - not reported
     - the route check failed on the spine's first net (183.1 and 184.2 um
       for 134.0 planned), which ran diagonally from the west strip
   * - 16
     - as 14, with the spine straight down the west strip and straight
       east, a repeater at the corner
     - every top net, 50 rounds
     - 363.1 / 309.6 ps
     - 42.8 ps (clock model)
     - kept

Levels of trial 16 on the clock model, against the budget: pin driver 25.5
(25) ps, spine 89.3 (100), H level 1 56.4 (50), H level 2 33.1 (35), taps
36.2 (35), branches 29.3 (35), leaf drivers 37.6 (37), leaf wires 2.1 (3);
309.6 ps against 320. The top nets' global routes: the pin driver's 98 um
on M7, the spine's 194 um (166 planned), the H root's 316 um on M6 and M7.

What the trials showed
----------------------

- Without the spacing rule the router lays a top net on M4 and M5 where
  M6 is busy (trials 4 and 6); with it every top net stays on M6 and M7.
- With ten rounds against overflow the router gave up an H net's rule in
  trials 1 to 3 and a tap's in trial 5 (GRT-0273). With 30 or 50 rounds it
  did not in trials 7 to 16, which took 6 to 32 rounds.
- A spine net whose two pins are not in line may run diagonally and past
  its planned length; the stage's route check stopped trials 7, 14 and 15.
  With a repeater at the corner every spine net is one straight wire.
- The BUFx24 is slower than the BUFx12f and BUFx16f at the top's loads of
  20 to 50 fF, whose input capacitance it shares; the mix of trial 13
  gained 10 ps on trial 9.

The stage's checks were seen to fail: the route check on trials 7, 14 and
15 (above), and the Makefile's check of a lost rule on trial 5's log,
whose tree stage would have ended with ``6_cts: a net lost its
non-default rule`` and no database (``make --eval`` with the Makefile's
``keeps_rules`` on that log; on trial 16's log it passes).
