Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was worked through
the plan later. The relaxed pair step (rows RX), the scaled clamp (rows
RY) and the part shift for each row (rows RZ) were each reviewed the same
way before they were built, from the requirements, the section Fixed-point
algorithm and the change's plan. The macro clock gates (rows RG) were
reviewed from the requirements, the sections Memories, Clocks, resets and
modes, Scan, Test structures and Clock tree, and the change's plan. All
four are part of the RTL. The mends of the slot rules after a core reset,
of the binding after a core reset and of the credit of abandoned Gram work
(rows RM) were reviewed from the requirements, *Eupen-DET interface* and
the change, with a testbench of the reviewer's own that tracks each set's
and symbol's slot beyond 2 bits. Each row below is a failing case that held
for the plan, with its severity, the fix in the specification, and the
bench run, assertion, check or flow run that covers it. Bench runs are
named by their ``+test`` plusarg (see ``testplan.rst``), and ``make
bench`` and ``make mutants`` run those that the bench entry of
``design.json`` lists. ``make own-mutants`` runs the hand-written mutants
of the pair step, the macro clock gates and the set release
(``tests/mutants/``). The
studies ``--study contraction`` and ``--study rowshift`` of
``model/relaxation.py`` named below read the patched copies of commit
``4c30ce6`` and run at that commit. They are not part of the build.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1
     - With 6 or 7 lanes and lane k fixed to user k, the matched filter
       needs two cycles a port and a group takes about 470 cycles, so
       lanes times cycles per subcarrier is 705 against 576.
     - serious
     - ``LANES`` stays at 8, lane k serves user k. A smaller ``LANES``
       would need users rotated over the lanes and its own slot table
       first.
     - ``workload`` (``FIGURE subcarrier_cycles``, locked goal on
       ``lane_cycles``)
   * - DR-2
     - Configuration taken between slots is applied to Gram work of the
       next slot and to groups of the previous one, so a noise change
       from 1 to 4 gives LLRs four times too large.
     - serious
     - The configuration is bound to a channel set when its Gram work
       starts and travels with every group of that set.
     - ``cfgchange``
   * - DR-3
     - With synchronized resets, ports still complete transfers for up to
       three edges after the pin falls, and the first ring bytes after
       release are lost.
     - serious
     - The interface note states each port's window after the pin falls
       and rises, the first LLR beat after a core reset carries a restart
       bit, and the ring master idles 4 cycles after a ring reset.
     - ``core_reset``, ``ring_reset``
   * - DR-4
     - A pushed configuration can be lost or changed under a pending
       request, and after a core reset alone the core would run on
       defaults.
     - serious
     - Shadow registers with a commit. The committed word is pushed on
       every commit and again when the core asks after its own reset.
     - ``cfgchange`` (two commits in one slot), ``reset_cfg``
   * - DR-5
     - An operand of -2048 makes a conjugate product of 2^23, which wraps
       in 24 bits and turns a Gram diagonal negative.
     - moderate
     - Operands are saturated to plus or minus 2047 at ingress and at
       every rounding point.
     - ``fullscale``, model check on the Gram diagonal
   * - DR-6
     - Without a known exponent, a user 12 dB stronger than the rest
       overflows 16-bit Gram storage.
     - moderate
     - A 32-cycle diagonal pass per bundle sets the row shifts before any
       row is stored.
     - ``strong_weak``
   * - DR-7
     - Issuing both pass-1 cycles first makes one subcarrier's recurrence
       15 of 16 cycles, with no room for pipeline stages.
     - serious
     - Fixed issue pattern with pass 1 at cycles 0 and 8 and pass 2 at 4
       to 7 and 12 to 15, r forwarded to the next pass 1.
     - RTL assertion in the projection unit, placed timing of the loop
       registers
   * - DR-8
     - Loading z into r one entry a cycle collides with a pass-2 write of
       the same entry and loses the load.
     - moderate
     - All 32 entries of r are loaded in the first 32 cycles of the group
       period, before the first pass-2 write, so they never meet.
     - RTL assertion in the projection unit, every LLR checked by the
       bench
   * - DR-9
     - A placed trunk plus a separately built tree gives about 380 ps of
       insertion delay against 350 ps.
     - serious
     - One wide trunk route from a strong buffer, the stock tree builder
       below the root, no deliberate macro offset, 280 ps tree budget.
     - own clock script (``make clock-report``) at both corners after the
       tree and after routing, with clock-pin slew at TT and the port
       registers' distance from the mean; sign-off ``clocks``. Release 1.2
       lays out a spine and an H of four-load nets on minimum-width top nets
       with a 96 nm spacing rule, balanced on an estimate with the
       extraction rules' resistance (run records *Clock tree of release
       1.1: the tree stage's estimate against the extraction* and *Clock
       tree of release 1.2*): 308.6 ps and 42.7 ps at SS on the tree
       stage's global routes, 332.2 ps and 51.8 ps at SS and 240.3 ps and
       39.9 ps at FF on the final database, clock slew 37.2 ps at TT;
       sign-off's ``clocks`` check passes (clock slew 34.8 ps, port skew
       20.9 ps)
   * - DR-10
     - About 1,550 macro inputs each need a hold buffer at the fast corner
       and scan shift adds more, so 2,000 hold cells are too few.
     - serious
     - Budget of about 5,000 hold cells, pin channels sized for two HB4
       cells per input, launching registers on the macro's clock leaf.
     - fast-corner hold in sign-off, hold cell count in ``runs/``: release
       1.2 has 3,291 after the tree and 6,479 cells of 661.4 um2 in the
       final database (release 1.1: 3,647 and 6,581), above the budget,
       since the ECO's hold repair with 15 ps of margin after the route adds
       2,986, of which 2,061 are in front of scan inputs and 709 in front of
       macro inputs (run record *Macro clocks and hold cells of release
       1.5: measurements*). Release 1.6 took out 2,698 delay cells whose
       paths kept 10 ps without them and added 156, 3,937 cells of
       401.8 um2 in all, within the budget (run record *Macro clock
       gating: ECO*). The flow's ECO stage takes out every delay cell
       whose paths keep 10 ps without it and repairs hold at 10 ps;
       release 2.0 has 3,279 cells of 334.7 um2 (run record *Release
       2.0*), and ``make hold-cells`` in ``make signoff`` fails above 5,000
   * - DR-11
     - Straps at a 10 um pitch drop 19 to 24 mV against 21 mV, and wider
       straps exceed a quarter of M6 and M7.
     - serious
     - 0.416 um M6 and 0.416 to 0.544 um M7 pairs at a 6 um pitch on the
       30 um feed grid.
     - ``analyze_power_grid`` at the floorplan, sign-off ``ir``: 0.544 um
       M6 and M7 straps and wide M5 over the register files (run record
       *Grid: drop at the MF buffer and the VSS edges*) give 15.8 mV (2.26%) in sign-off's run
       on the final database of this pass
   * - DR-12
     - The ring domain has a few hundred flops, so 17 chains cannot be
       balanced within 5%.
     - moderate
     - The 5% balance applies to the 16 core chains, and the ring chain's
       length is stated.
     - floorplan and scan check in CI
   * - DR-13
     - ``ring_rst_n`` matches the ``ring_*`` port budget.
     - none
     - Reset pins carry no input delay, only ``set_max_delay``, so no
       budget applies.
     - sign-off ``sdc`` and ``constrained`` in both modes
   * - R2-1
     - A ring reset alone during a set's configuration pull stops Gram
       work, and a pull after the reset loads reset values that were never
       committed.
     - serious
     - The core waits for the ring node only after a core reset, for at
       most 100 cycles. Gram work then starts at the first pushed word or
       100 cycles after the core leaves reset, whichever comes first, so a
       ring reset alone never stalls it. A ring reset clears the committed
       word's valid mark, and the core keeps its newest valid word.
     - ``ring_reset``, ``reset_cfg``, ``reset_bind`` (core resets of 101
       to 160 cycles, set accepted from edge 4 bound to the committed
       word)
   * - R2-2
     - After a core reset alone, nothing in the channel stream names its
       slot, so every later slot is paired with the wrong set.
     - serious
     - Both input streams carry the slot number and a first-beat flag in
       ``tuser``. The ingress realigns by the matching rules of the
       interface note. Until the first set is taken after a core reset, no
       set is discarded as late, so the leads of two and three sets of
       steady traffic realign.
     - ``realign``, ``steady_reset`` (core resets in steady full-rate
       traffic with leads of three and two sets), ``double_drop`` (two
       late sets discarded in a row)
   * - R2-3
     - At a slot boundary three sets are live, but the configuration and
       storage tell only two apart.
     - serious
     - A bank pair is freed only when the LLR unit has finished the last
       group of its set, so at most two sets are ever live.
     - ``cfgchange``, ``workload``, ``double_drop`` (a pair stored twice
       while the Gram work of a discarded set still runs)
   * - R2-4
     - One Gram exponent per bundle leaves a user 20 dB weaker than the
       rest about 20 dB of signal to interference, too little for 256-QAM.
     - moderate
     - Each user gets its own row shift from the diagonal pass, applied
       to its Gram row entries, z and r, and undone in the pair inverse.
     - model check (weak user at 30 dB or better), ``strong_weak``

Relaxed pair step
-----------------

The change of release 1.3 (plan, Relaxed pair step) was reviewed before it
was built, with only the requirements, the section Fixed-point algorithm
and the change's plan. The review worked through rail values of ``P``,
determinants of 1 to 7, absent users, the limits of ``sh``, overshoot at
high coupling, 256-QAM at the rails, the full-scale case and the divider's
bounds (all 65,535 determinants below 2^16 and 200,000 random ones gave the
quotient that the plan states). The rows below are what it found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - RX-1
     - A pair at ``sh = 0`` can move into the branch ``sh < 0``, where
       each part of ``P`` saturates alone, so ``P G`` is no longer
       ``w I``. Pair (0,1) alone with ``S00 = 5252``, ``S11 = 5341``,
       ``S01 = 5278 - 60j`` has a contraction of 1.83 against 0.019.
     - moderate
     - Closed in release 1.4 by the scaled clamp (plan, Scaled clamp),
       which keeps ``s`` and scales the whole step by ``2^sh``. In the
       model study no pair of the seed 7003 families stays at 1 or more
       (release 1.3: 233 of 254), and their worst users rise from -18.2,
       -17.1 and -16.1 dB to 1.6, -4.8 and -5.1 dB against ZF. The pairs
       that still fail are rows RY-1 and RY-2.
     - ``branch`` case (seven pairs at a free ``sh`` of -1 to -3),
       ``FIGURE contraction`` of ``make model-check``, ``make
       own-mutants`` (pair step), ``python3 model/relaxation.py --study
       contraction`` (run record *Always-contracting pair step: model
       study*)
   * - RX-2
     - With one to three users scheduled, each alone in its pair,
       ``w = 9/8`` is worse than ``w = 1``. Two users, one 30 dB down:
       26.7 dB against 19.0 dB.
     - moderate
     - Decided for release 1.4: not built. Keeping ``w = 1`` for a pair
       with an absent user leaves the worst user over the partial loads
       at -1.2 dB either way (8 users, user 1 30 dB down), raises 12 load
       sets by up to 8.9 dB and lowers 6 by up to 2.6 dB, and lowers the
       committed case absent from 39.9 to 33.2 dB. The rule was to build
       it only if it raised the worst user over the partial loads and
       lowered no full-load case.
     - ``python3 model/relaxation.py`` (table of partial loads) and
       ``--study contraction`` (option with the scaled clamp)
   * - RX-3
     - The added gate sits on the path from the reciprocal unit's adder
       to its accumulator.
     - minor
     - The gate is SLVT and takes the adder's bit on its fastest input.
       The worst path through the new gates had +4.5 ps at SS in release
       1.3 (run record *Relaxed pair step: ECO*).
     - sign-off ``slack`` (``make signoff``), ``make reports``
   * - RX-4
     - A step at the 14-bit rail of ``di`` gives ``ei = 2047``, so ``r``
       loses 3/4096 of a unit. The relaxed step reaches the rail more
       often.
     - minor
     - None. The error is below the arithmetic's rounding.
     - ``smalldet`` case (575 of 1,152 steps at the rail in release 1.3,
       201 in release 1.4), ``fullscale`` run
   * - RX-5
     - Written as ``floor(9 * 2^(n+12) / det)``, ``R`` differs from the
       RTL for ``det0`` below 8, for example 73,728 against 65,536 for a
       clamped determinant.
     - minor
     - The plan and the model state ``R`` from ``det0`` and ``L``.
     - ``smalldet`` case (``det0 = 4`` and a clamped determinant),
       ``fullscale`` run
   * - RX-6
     - Every pair with ``det0`` of 8 or more gets a new pair word, so the
       release's expected outputs no longer hold.
     - minor
     - The RTL, the model and the generator carry the change together,
       and the cases in ``tests/cases`` are generated again by
       ``model/gen_cases.py``.
     - ``make bench``, sign-off ``bench``, ``equiv`` and ``rtl`` of
       ``signoff/det_slice.toml``, ``make model-check`` (committed cases
       against the generator)
   * - RY-1
     - One ``s`` for both rows of ``P``: beside a partner 40 dB or more
       down, the strong user's parts round to a few LSB or to 0. A
       full-scale user beside a 1 LSB estimate (``S00 = 2``,
       ``S11 = 8184``, free ``sh = -5``) gets ``Pjj = 0`` and never moves.
       Over the seed 7005 family (weak user 40 to 70 dB down) the strong
       user falls from 51.9 to 9.0 dB mean against ZF, and 13 of 184
       branch pairs reach 1.000 to 1.047.
     - high
     - Closed in release 1.5 by the part shift for each row (plan, Part
       shift for each row). Over the seed 7005 family the strong user
       is at 43.7 / 51.7 dB worst / mean against ZF uncorrelated and
       28.7 / 46.8 dB correlated (release 1.3: 43.3 / 51.9 and
       28.7 / 47.2), and every branch pair contracts (largest 0.984).
     - ``singular`` case (RY-1's typed-in pairs), ``python3
       model/relaxation.py --study rowshift`` (run record *Part shift for
       each row: model study*)
   * - RY-2
     - Form (a) does not make every pair contract. Pairs with a
       correlation near 1 at a free ``sh`` of -4 or lower, and pairs whose
       raw determinant is 0 or below, keep 12-bit parts that cannot
       represent the weak direction: ``S00 = 5962``, ``S11 = 5090``,
       ``S01 = 5276 - 1577j`` at free ``sh = -4`` gives 1.044.
     - high
     - Decided in release 1.5: no handling is built. No scaling of ``P``
       turns the sign of the weak eigenvalue of ``P G``, and the erasure
       of a branch pair whose raw determinant is 0 or below failed its
       rule (RZ-2). The typed-in pairs stay in the case ``singular`` as
       listed misses (1.044 and 1.004), with a drawn pair at a free ``sh``
       of -6 (1.028), among its six listed pairs.
     - ``singular`` case, listed misses of ``make model-check``
       (``signoff/pending`` row ``model_singular_pairs``)
   * - RY-3
     - A contracting branch pair stops short of ZF after three sweeps,
       since its step is scaled by ``2^sh``: 36.5% of the step is reached
       at a free ``sh`` of -3 (16-QAM decided as the inner level).
     - moderate
     - None in the scaled clamp. A left shift in pass 1 (form b) keeps
       more of the step, but lowers the pair-alone family by 4.8 dB and
       sits on the projection loop. The shrink is stated in the plan.
     - ``branch`` case, run record *Always-contracting pair step: model
       study* (rule and forms b)
   * - RY-4
     - A contraction check over every user fails at exactly 1 for a user
       whose ``S(k,k)`` is 0 or 1, which pass 2 never moves, whatever
       ``P`` is.
     - moderate
     - The figure is taken over the users with ``S(k,k)`` of 2 or more.
     - ``make model-check`` (``absent``, ``smalldet``)
   * - RY-5
     - The plan's bound ``|a| R < 2^32`` holds for the product that the
       unit forms, not for ``|a| R`` with the row shift, which reaches 43
       bits. With the scaled clamp the rounding shift can exceed the
       34-bit accumulator.
     - moderate
     - The unit multiplies the unshifted entry (below 2^14) by ``R``
       (below 2^17) and carries the shift as ``k``, so its product stays
       below 2^31. A rounding shift above 32 is held at 32 and gives 0,
       which is ``rnd`` of the product. The plan states the bound for the
       unshifted product.
     - ``branch`` and ``smalldet`` cases (parts with a free ``sh`` down to
       -10), ``fullscale`` run
   * - RY-6
     - ``m < 2^(s+11)`` does not keep every part off the rail, since
       ``rnd`` can give 2048 (``S = (1, 3)``, ``b = 0``: ``Pii = 2047``).
     - low
     - The plan says that a part can still reach 2048 by its rounding.
       The error is one LSB.
     - ``make model-check``
   * - RY-7
     - With row shifts, a user 30 dB below its partner does not enter the
       branch. The branch starts near 43 dB down.
     - low
     - The ``branch`` case uses correlated pairs for its 30 dB pairs, and
       the seed 7005 family covers 40 to 70 dB.
     - ``branch`` case, ``--study contraction``
   * - RY-8
     - ``sh > 31`` cannot be reached. ``Re(sij * sji)`` is never negative,
       so ``det0 <= sii sjj`` and ``sh`` is at most 8 (10 by a looser
       bound).
     - low
     - The limit stays as built. The plan states the bound.
     - ``make model-check`` (largest free ``sh`` of the cases is 7)
   * - RY-9
     - At the rail ``di = 8191`` gives ``ei = 2047``, so ``x`` moves by
       8191 while ``r`` loses 8188. This predates the change (RX-4).
     - low
     - None. The error is below the arithmetic's rounding.
     - ``fullscale`` run

Part shift for each row
-----------------------

The change of release 1.5 (plan, Part shift for each row) was reviewed
before it was built, with only the requirements, the section Fixed-point
algorithm with the scaled clamp and the change's plan. The review worked
through weak users 40, 55 and 70 dB down, a 1 LSB estimate beside full
scale, correlated pairs at a free ``sh`` of -1 to -6, raw determinants of 0
and below, 256-QAM at the rails and the clearing of the new registers at a
new start, on a fixed-point model written from the plan. The rows below
are what it found. Each failing case was then run through the project's
bit-exact model.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - RZ-1
     - A full step on one row of a near-singular pair diverges where the
       scaled clamp still contracted. ``S00 = 15``, ``S11 = 6132``,
       ``S01 = 19 + 1j``, ``S10 = 4773 - 157j``, ``b = (5, 13)``, free
       ``sh = -8``: 0.997 with the scaled clamp, 1.905 with the per-row
       shift of the change plan. Of 32,216 drawn near-singular branch
       pairs, 1,017 diverge.
     - high
     - Fixed in the plan before the build: only a row of at most
       ``n + 6`` bits takes ``n - 1``, any other row keeps the scaled
       clamp's ``s``. Both typed-in pairs then keep 0.997 and 1.000. Of
       the drawn pairs one diverges, where the scaled clamp is already at
       1 or more. Two weak users with ``S(k,k) = 3`` beside a correlated
       partner still pass the guard and reach 1.304 and 1.057 (release
       1.4: 1.002 and 0.990); they stay in ``singular`` as listed misses.
     - ``singular`` case, ``FIGURE contraction`` of ``make model-check``,
       ``python3 model/relaxation.py --study rowshift`` (run record *Part
       shift for each row: model study*)
   * - RZ-2
     - The erasure of a branch pair with a raw determinant of 0 or below
       also erases a full-scale user whose weak partner is collinear with
       it (1 LSB beside ``1024 + 1024j`` on every port), which alone would
       reach 64.7 dB.
     - moderate
     - The erasure is not built: it failed its own rule (the ``singular``
       case's worst user loses 0.20 dB). Solving the stronger user alone
       after ``det_clamped`` needs a second pass that the schedule does
       not have. The loss is listed with the pair of RY-2.
     - run record *Part shift for each row: model study* (erasure rule)
   * - RZ-3
     - The change plan did not say at which ``part`` a finished product is
       filed. Filed one part late, RY-1's pair (``S00 = 2``,
       ``S11 = 8184``) gets ``Pii = 2047`` and ``Pjj = 0``.
     - moderate
     - The RTL decodes the row of the finished product from the next part
       (0, 2 and 5 for row ``j``), as the plan now states.
     - ``singular`` case (bit-exact words of RY-1's pair), mutant
       ``row_filed_by_current_part`` of ``make own-mutants``
   * - RZ-4
     - A user about 61 to 72 dB down has ``S(i,i) = 1``, which pass 2
       rounds to 0, so that pair's contraction is exactly 1 whatever
       ``P`` is.
     - moderate
     - None needed in the change. The figure is taken over the users with
       ``S(k,k)`` of 2 or more (RY-4), which leaves such a user out.
     - ``make model-check``
   * - RZ-5
     - The change plan claimed that the row step is never larger than the
       relaxed step and keeps every eigenvalue of ``P G`` below ``w``.
       ``S00 = 65``, ``S11 = 8033``, ``S01 = 70 + 1j``,
       ``S10 = 4449 - 35j``, free ``sh = -1`` reaches 1.188.
     - low
     - The plan states the contraction that the model measures, not a
       bound on the eigenvalues.
     - ``make model-check``
   * - RZ-6
     - The plan's scaled clamp text said that a part shift for each row
       needs storage that an ECO cannot add.
     - minor
     - Corrected in the plan.
     - none needed
   * - RG-1
     - The two clock pins of a register file are gated apart. If one gate
       took its clock a tree level up, the write clock would reach the
       pin 24 to 34 ps before the read clock, and a read and a write of
       one address in one cycle could return the new word or a mix,
       which no timing arc of the views checks.
     - moderate
     - No gate moves up. Each gate of a register file is an ICGx8DC at the
       leaf level beside its pin, balanced like every other leaf driver,
       and the schedule never reads and writes one address of a register
       file in one cycle (``interface.rst``, Shared resources).
     - ``make clock-report`` (earliest and latest macro clock pin at SS
       and FF)
   * - RG-2
     - With ``test_mode`` on the gates' test enable, shift mode holds the
       test enable at 1, and OpenSTA passes no edge through such a gate,
       so the flow's own shift timing leaves the 19 macro clock pins and
       their inputs untimed.
     - moderate
     - The specification gives the memory wrappers' gates ``test_mode``,
       and the macro gates follow it. Sign-off times a gate held open, so
       its shift timing covers the macro pins. The flow's shift repair
       does not see them, as for the wrappers' other gates since release
       1.0; the macro inputs are repaired in func, where the same paths
       and arrivals hold.
     - sign-off's ``slack`` in ``shift`` at SS and FF (``make signoff``)
   * - RG-3
     - In both test modes the gate enable is 0 and the test enable 1, so
       a gate that never opens in function is not seen by any scan
       pattern.
     - low
     - None in the design: ``test_mode`` masks every chip and write
       enable, so the macro side is outside scan. A gate that never opens
       stops its macro and fails the bench bit-exactly; an extra edge on
       an idle cycle is harmless to the data, since the macro's pins are
       low.
     - ``make bench``, ``make gate-check`` (gate structure), ``make
       own-mutants`` (macro gates)
   * - RG-4
     - The plan's fallback of forming the enable elsewhere could gate an
       access edge away, and the enable's setup leaves hundreds of
       picoseconds.
     - low
     - The gate's enable is the net on the macro's own ``ce_in``,
       ``wen_in`` or ``ren_in`` pin in the wrapper. In release 1.6 the
       estimate before the route gave at least 505 ps of setup at SS and
       95 ps of hold at FF at the enables (run record *Macro clock
       gating: ECO*).
     - ``make gate-check`` (each gate on its pin's enable net), sign-off's
       ``equiv`` and ``slack``
   * - RG-5
     - Clocking a gate one level up gains 23 to 25 ps of hold at the
       macro inputs at FF but costs 32 to 35 ps of setup there and 23 to
       25 ps of hold at the capture registers.
     - moderate
     - No gate moves up. The ECO stage takes out the delay cells that the
       routed arrivals make unneeded, which keeps the hold cells within
       the budget of DR-10.
     - ``make signoff`` (``slack``), ``make hold-cells``
   * - RG-6
     - A gate on a tap net would add a stub of up to 50 um to a net
       planned at 60 um and slow every sink under that tap.
     - moderate
     - No gate moves up, and the tree's nets above the branches keep
       their loads.
     - ``make clock-report``
   * - RG-7
     - The plan's figures did not show how 1,479 cells could go, since
       the gates alone keep the arrivals and the margin cannot fall
       below the difference between the flow and sign-off.
     - moderate
     - The measurement found chains with far more slack than their
       delay (a channel bank's address bit at 49.9 ps at FF behind two
       HB4xp67 of 36 ps each). The flow's ECO stage takes out a cell only
       where the worst path through it keeps the stage's 10 ps margin in
       func and shift, and repairs hold again at the same margin.
     - ``make hold-cells``, sign-off's ``slack`` at FF
   * - RG-8
     - The plan's power figures do not add up, 2.7 mW a pin counts both
       clock edges, the specification's 54 mW for the macros does not
       fall with gating, and the workload reaches only channel banks 0
       and 2, so its saving is that of a half-loaded slice.
     - low
     - The run record gives each macro's access rate, view power and
       saving, and the estimate for a slice that uses all four banks.
     - run record *Macro clocks and hold cells of release 1.5:
       measurements*, sign-off's ``power``
   * - RG-9
     - The budget table of the clock tree pairs each level's cell with the
       wire ahead of it and gives measured figures for the last three
       levels, so its rows sum to 308 ps while its total, 316 ps, is the
       script's with the budgets. The wire from the pin to the farthest
       tap along the tree is 464 um, against about 430 um of distance.
     - minor
     - The total row says which sum it is.
     - none needed
   * - RM-1
     - After a core reset the first set stored is for a slot that has no
       symbols. With rule 4 off until the first take, every symbol is
       dropped until the slot number wraps, and from then on each symbol
       is detected with the set of the slot four before its own.
     - serious
     - Before the first take a set is discarded as late once the symbols
       have passed its slot, which shows as a fall of ``(t - slot) mod
       4`` from one symbol to the next. The age of a passed set is kept,
       so that the next set, when younger by less, is passed too.
     - ``steady_reset`` (its clean restart)
   * - RM-2
     - A channel stream that starts one to three slots behind the sample
       stream after a core reset, or a clean start whose first slot has
       no symbols, is paired four slots off for good. The previous rules
       dropped such a set.
     - serious
     - None in the design: with a 2-bit slot number a set 1 to 3 slots
       behind reads exactly as one 3 to 1 slots ahead, and the interface
       must realign leads of two and three sets. *Eupen-DET interface*
       states the case and that a source must not restart the channel
       stream behind the sample stream. It also states that a lead of
       four slots or more, which a slot without a set adds to steady
       full-rate traffic, pairs every symbol with the set four slots
       after its own.
     - none possible
   * - RM-3
     - The register that names the older of two stored sets changed only
       when a set was stored while the other pair held no stored set. A
       set dropped from the older pair and a new one stored there made
       the newer set the candidate, which the passed-set rule can reach.
     - moderate
     - The older pair is set at every store: the other pair when it holds
       a stored set, else the new one.
     - ``older_pair``
   * - RM-4
     - Three slots in a row without symbols make rule 1 match the set four
       slots old, before and after the mends.
     - low
     - *Eupen-DET interface* gives the window of slot distances that the
       rules serve in operation.
     - none needed
   * - RM-5
     - The wait after a core reset also ends on a push that carries no
       valid word, while the text said that a pushed word was taken.
     - minor
     - The text says that the wait ends when a push reaches the core. No
       port behaviour differs, since the node then holds no valid word.
     - ``reset_bind``, ``reset_cfg``
