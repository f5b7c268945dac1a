Test plan
=========

The top-level testbench ``det_slice_tb`` (``tb/det_slice_tb.sv``) drives
the slice through its ports only and checks every LLR beat against the
reference model. The model's case generator writes the stimulus and the
expected stream into ``tests/cases/<case>/``, and the bench reads them
with ``$readmemh`` from the project root. It runs in Verilator
(``--binary --timing``) for sign-off, and Icarus (``-g2012``) accepts it
as well. Each run is chosen by ``+test=NAME`` and takes the core
period from ``+period_ns`` (1.0 ns if absent). ``ring_clk`` runs at
10 ns. Sign-off takes at most twelve runs, so a comma-separated list
(``+test=ring,double_drop``) runs several tests one after the other in one
simulation. A test that follows another starts with a core reset and sets
the sources and the sink itself.

Testbench
---------

- Two AXI4-Stream sources play ``chan.hex`` and ``samp.hex`` in order.
  They can insert random gaps in ``tvalid``, hold at a beat, jump back for
  a clean restart, leave out a range of beats, and force ``tlast`` on one
  channel beat. A source that is not restarted keeps its beat across a
  core reset, as an upstream block would.
- The ``m_llr`` sink drives ``tready`` high, low, or high with a given
  probability. The backpressure run changes the pattern over time.
- The checker compares ``tdata``, ``tlast`` and ``tuser`` of every beat
  with the expected list, which is all of ``llr.hex`` or the symbols that
  the slot rules keep after a cut. The restart bit is expected on the
  first beat after each core reset and nowhere else. It also checks that
  ``m_llr`` keeps ``tvalid`` and its beat while stalled, and that no
  handshake output is unknown once reset has acted.
- The set release check records the cycle at which each channel beat is
  first offered and taken and the cycle at which each LLR beat leaves
  ``m_llr`` (section Set release).
- The bench predicts the symbols kept after a cut with its own model of
  the slot rules in *Eupen-DET interface* (section Slots and channel
  sets). From a core reset until the first set is taken, a set that does
  not match drops the symbol, and it is discarded as late only when its
  ``(t - slot) mod 4`` falls below the one last kept.
- The reset monitors check the windows that *Eupen-DET interface*
  (section Resets) gives for each domain, with edges counted from the pin
  change. ``s_samp_tready``, ``s_chan_tready`` and ``m_llr_tvalid`` must
  be low from edge 4 after ``core_rst_n`` falls to edge 3 after it rises,
  and both ``tready`` must be high at edge 4 after it rises.
  ``ring_out_valid`` must be low from edge 4 after ``ring_rst_n`` falls to
  edge 3 after it rises.
- The ring master sends 4-byte frames on ``ring_in`` and collects
  returned frames from ``ring_out``. The slice is slice 0 of a one-slice
  ring, so its own frames return with hop count 63.
- Any mismatch prints an ``ERROR`` line with the beat number, its index
  in ``llr.hex`` and both values. The run stops after 10 errors. A watchdog per run and a
  timeout on every wait turn a hang into an error. The last line is
  ``BENCH PASS`` or ``BENCH FAIL``.

Configuration order
-------------------

A set binds the committed word when its Gram work starts, and the ports
do not show that moment. We therefore keep commits well away from it:

- Before each set it commits the set's word from ``cfg.hex`` and polls
  ``STAT_CORE_MOD`` and ``STAT_CORE_NOISE`` until they show that word.
  Only then does the rest of the set go out.
- A new word is committed at least 600 core cycles after the previous set
  was accepted whole. From the third set on, it also waits until the set
  before the previous one has sent a whole symbol and then 600 cycles
  more. Its Gram work has then finished, so the previous set's Gram work
  has started.
- After a core reset the first channel beat is offered at once, but the
  rest of the set waits for the status registers. The set is then stored
  well after the 100 cycles that the pushed word can take to arrive.
  Only ``reset_bind`` sends a whole set from edge 4, because it tests the
  wait for the pushed word.

The workload prints ``FIGURE subcarrier_cycles``, the core cycles from
the first LLR beat of the second slot to the last beat divided by the
subcarrier-symbols in that window and rounded up. The window includes the
set swap between slots 1 and 2. ``FIGURE lanes`` is ``LANES``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 14 16

   * - run
     - case
     - what it covers
     - finding or requirement
     - last result
   * - ``workload``
     - workload
     - Three slots of one bundle, sources always valid and sink always
       ready, with a set swap in the measured window. Gives the
       throughput figures and the activity for power. Set 2 waits for
       set 0's bank pair, and the set release check judges when it is
       taken.
     - DR-1, throughput, set release
     - pass, 70 cycles, 8 lanes; set 2 taken 2 cycles after set 0's
       last LLR beat
   * - ``modall``
     - modall
     - All four modulations for all users, one set each, with random
       gaps on both sources and the sink ready 70% of cycles.
     - LLR unit
     - pass
   * - ``backpressure``
     - short
     - ``m_llr_tready`` low for 6,000 cycles from the first valid beat,
       then 50%, bursts of up to 300 low cycles, and 10%. Every beat is
       checked and counted.
     - egress, stall rules
     - pass
   * - ``core_reset``
     - short
     - Core reset alone with samples, the second set and LLRs in
       flight and a ring write and reads across it. Checks the windows,
       transfers on both inputs at edge 4, the restart bit and the whole
       stream again after a clean restart.
     - DR-3
     - pass
   * - ``ring_reset``
     - short
     - Three ring resets while LLRs flow, one with a frame in flight.
       Frames started at edges 1 and 2 after the rise are lost, one at
       edge 3 is taken. Shadows and ``COMMIT`` read reset values, the
       core keeps its word and binds it to the next set.
     - DR-3, DR-4
     - pass
   * - ``cfgchange``
     - cfgchange
     - Noise four times larger and user 3 from 16-QAM to 64-QAM between
       two sets. Two commits in slot 0 while its LLRs still flow, the
       later one for set 1.
     - DR-2, DR-4
     - pass
   * - ``fullscale``
     - fullscale, smalldet, branch, singular
     - Samples and estimates at -2048 and +2047, then the three cases of
       section Arithmetic corner cases, each behind a core reset.
     - DR-5, pair step
     - pass
   * - ``strong_weak``
     - strong, weak
     - One user 12 dB stronger, then one user 20 dB weaker, with a core
       reset and a restart at edge 4 between them.
     - DR-6
     - pass
   * - ``ring``
     - none
     - Reset values, ``SCRATCH``, shadows, commit count and valid bit,
       committed words, unmapped and read-only addresses, hop counts 1,
       5 and 63, a cut frame, and four frames back to back with a read
       right behind a write.
     - ring node
     - pass
   * - ``realign``
     - realign
     - A core reset cuts set 1 and symbol 1 while both sources go on.
       The slice must drop the tail, then the two symbols of slot 1 that
       arrive ahead of set 2. Then a clean restart with set 1 cut to 20
       beats (channel framing error), the samples of slot 2 left out
       (set 2 dropped), a ``tlast`` moved in symbol 1 and the first-beat
       flag of the last symbol moved 200 beats into it (two sample
       framing errors each, while framing keeps to the count).
       ``STAT_DROPPED`` and ``STAT_FRAMING`` are checked.
     - DR-3, slot rules, framing
     - pass
   * - ``wide``
     - wide
     - One set of 16 bundles with all four modulations.
     - full size
     - pass
   * - ``reset_cfg``
     - cfgchange
     - A long core reset with status read meanwhile, then the core must
       pull the committed word by itself. A ring reset and then a core
       reset leave the core on reset values. A ring reset as set 1 is
       stored must not stall it, and a commit after that ring reset must
       reach the core.
     - DR-4
     - pass
   * - ``steady_reset``, after ``realign``
     - steady
     - Ten slots (0 to 9), each with a set of one bundle and three
       symbols, both sources at full rate and the sink always ready. Set n
       is in use, set n+1 stored and set n+2 waits at ``s_chan``. A core
       reset of 5 cycles in the second symbol of slot 1 finds the first two
       beats of set 3 in the input buffer, so set 4 is the first whole set
       and 7 symbols are dropped. A second one in slot 5, with set 7 held
       back until then, leaves set 7 whole and drops 4 symbols. Neither
       source restarts. Every symbol is checked against its own slot's set,
       ``STAT_DROPPED`` after each reset, and every beat must be sent and
       received. A clean restart then sends sets 5 and 7 and the symbols of
       slots 4, 6 and 7, so the symbols pass set 5 before any set is taken
       (6 symbols and 1 set dropped).
     - slot rules after a core reset
     - pass
   * - ``reset_bind``, after ``reset_cfg``
     - bind
     - ``MODULATION`` 0xFFFF and ``NOISE`` 0x0C5B committed, then a core
       reset 20 ring cycles later, held for 60, 101, 124, 147 and 160
       cycles in turn. A set of one bundle and its symbol start at edge 4
       after each, and every LLR beat must carry the committed word.
     - binding after a core reset
     - pass
   * - ``double_drop``, ``double_drop_100`` and ``double_drop_200``,
       after ``ring``, ``strong_weak`` and ``cfgchange``
     - late_sets
     - Set A (slot 1, two bundles) is in use with its symbol sent, set B
       (slot 2, two bundles) stored with its Gram work beside that symbol,
       and sets C (slot 3) and D (slot 0) of one bundle wait. A symbol of
       slot 0 follows A's last sample beat after 0 to 3,000 cycles in steps
       of 100, every third delay in each run. B and C are discarded as late
       (``STAT_DROPPED`` 0x0200), and the symbol must carry D's own LLRs.
     - abandoned Gram work
     - pass
   * - ``older_pair``, after ``ring_reset``
     - steady
     - Two clean restarts with sets 4, 6 and 7 and the symbols of slots 3,
       5, 6 and 7. Sets 4 and 6 are stored before any set is taken. A
       symbol of slot 5 passes set 4, which is discarded, and set 7 is
       stored in its pair while set 6 is still stored, so set 6 must be
       examined first. With only the last symbol of slot 5 sent, set 6 must
       take the symbols of slot 6 (4 symbols and 1 set dropped). With all
       three sent, set 6 must drop the second and third, where set 7 would
       be discarded (6 symbols and 1 set dropped). Every symbol is checked
       against its own slot's set, with ``STAT_DROPPED`` and the positions
       of both sources.
     - older of two stored sets
     - pass
   * - ``small_leads``, after ``modall``
     - steady
     - Set n is offered with the first beat of slot n (lead 0) or of slot
       n - 1 (lead 1), and a core reset of 5 cycles falls in the last
       symbol of a slot while both sources go on. With lead 0 (slots 0 to
       4, reset in slot 1) the symbols of slot 2 wait for set 2 and none is
       dropped. With lead 1 (slots 4 to 9, reset in slot 6) set 8 is the
       first set after the reset and the 3 symbols of slot 7 are dropped.
       Every symbol is checked against its own slot's set, with
       ``STAT_DROPPED``, and every beat must be sent.
     - slot rules after a core reset
     - pass

Every run passes in Verilator on the RTL of release 2.0, in sign-off's
full and release runs. The twelve runs simulate 654 us together and take
11 to 17 s of processor time in sign-off's build, depending on the load
of the machine (14.3 s and 11.5 s in those two runs). Of this,
``steady_reset`` takes 44 us (about 0.8 s), ``reset_bind`` 19 us (0.3 to
0.5 s), each part of ``double_drop`` 88 to 97 us (1.4 to 2.6 s),
``older_pair`` 26 us (0.3 to 1.1 s) and ``small_leads`` 55 us (1.1 to
1.8 s). In both sign-off runs the bench covers 99.9% of lines (1,393 of
1,395) and 98.9% of branches (637 of 644), and it catches 30 of 30 drawn
mutants and 20 of 20 in control logic.

In Icarus, ``older_pair`` and ``small_leads`` pass on their own, at the
same cycles as in Verilator, in 10 and 22 minutes. The other runs have
not been run in Icarus on this RTL.

Runs on faulty RTL
------------------

``steady_reset``, ``reset_bind`` and ``double_drop`` fail on the RTL of
commit e613e8d, which lacks the mends of the slot rules after a core
reset, the binding wait and the abandoned Gram work (run record *Slot
rules, binding and Gram credit: RTL mends*):

- ``steady_reset``: the third symbol of slot 1 after the first reset is
  detected (with set 5, whose slot number is also 1) where it must be
  dropped, ``STAT_DROPPED`` reads 0x0100 against 0x0007, and the sample
  stream stops at beat 3,458 of 11,520.
- ``reset_bind``: LLR beat 0 is 0x00000000085f against 0x7d20507df85f,
  the set having bound QPSK and noise 0x0100.
- ``double_drop``: D's symbol has 133 of its 192 beats wrong at delays of
  900, 1,300, 1,400 and 1,500 cycles, so each of the three parts fails.

The clean restart at the end of ``steady_reset`` fails on the RTL of
commit 6ab4001, which never discards a set before the first take, so the
LLR stream stops at beat 0 of 576. On the RTL of release 2.0, the position
checks of ``steady_reset`` fail when set 3 is held back as well, and the
drop count of ``double_drop`` fails when set C is left out of the channel
stream (0x0100 against 0x0200). In ``double_drop``, B's Gram work is still
running when B is discarded for delays up to 1,300 cycles. From 1,400
cycles it has finished, and from 1,600 cycles the Gram work of C is under
way when D is stored.

``older_pair`` fails on a copy of the RTL in which the register that names
the older pair is set only when a set is stored while the other pair
holds no stored set, as in commits e613e8d and 6ab4001. Set 7 is then
stored in pair A beside set 6 in pair B, and the register still names
pair A:

- With one symbol of slot 5, set 7 is examined first and drops the
  symbols of slot 6. LLR beat 0 carries slot 3 where slot 2 is expected
  (user 0x38 against 0x28) and the run stops at 10 errors.
- With three symbols of slot 5 (run on its own), set 7 is discarded as
  passed at the second. The LLR stream stops at beat 576 of 1,152, the
  sample stream waits at beat 8,066 of 9,216, at slot 7, and
  ``STAT_DROPPED`` reads 0x0206 against 0x0106.

It also fails on the RTL of both commits, on e613e8d as above and on
6ab4001 with the LLR stream stopped at beat 0 of 1,152.

``small_leads`` passes on the RTL of both commits, since leads of 0 and 1
never meet the faults mended there. Its checks fail on two broken copies
of the ingress. One drops a symbol when no set is stored, which fails
at LLR beat 0 of the clean start. The other discards a set whose
``(t - slot) mod 4`` is 3 before the first take, so set 8 is discarded
after the second reset and the sample stream stops at the first symbol of
slot 7. Its position checks fail when the reset is moved half a symbol
later, into the next slot, and each set is offered a slot earlier.

Every check of the bench fails on a bad input. A fault layer at the ports,
outside the repository, breaks one thing at a time, and each of these
gives ``BENCH FAIL`` with the expected message: a changed LLR bit, a lost
beat, a missing or stray restart bit, ``tready`` high in reset or late
after it, data moving or ``tvalid`` falling while stalled,
``ring_out_valid`` in reset, a wrong register byte, a stream that stops,
an extra beat and a silent ring. So do a missing or short case file, a
changed line of ``llr.hex`` and a changed configuration word in
``cfg.hex``.

Set release
-----------

*Eupen-DET interface* (section Slots and channel sets) frees a set's bank
pair only when the LLR unit has finished the set's last group. While
``m_llr_tready`` is high, the next set's first beat beyond the two-beat
input buffer is then taken two cycles after the last LLR beat of the set
that held the pair, if ``s_samp_tvalid`` has stayed high since the first
beat of that set's last symbol and only rules 1 to 3 have applied without
a framing error. Otherwise it is taken at that cycle or later.

The bench checks the two-cycle case in every run that streams its sets
with each set's own configuration word (``stream_sets``): when the sink
takes every beat, each set from the third on whose third beat was offered
before the last LLR beat of the set two before it must be taken exactly
two cycles after that beat. A set offered later is reported as not held
back, and a run that holds back no set fails, since the check would judge
nothing. A run with a sink that holds beats back reports that it is not
judged. The runs that reach the check with the sink always ready have a
sample source without gaps, and ``stream_sets`` then requires a framing
count and a dropped count of zero, so they meet the condition; the check
itself does not test it (section Open points).

Of the bench entry's runs, only ``workload`` meets these conditions, with
one set held back: channel beat 66 of set 2 is taken at cycle 11,987, two
cycles after LLR beat 1,151, the last of set 0. The other cases that
stream their sets hold one or two sets, and ``modall`` runs the sink at
70%.

The LLRs do not show when a set is freed. On a copy of the RTL in which
the sequencer counts the groups taken on the cycles without
``grp_ready`` (``rtl/det_seq.sv``, ``if (!(grp_ready))`` for ``if
(grp_ready)`` in the count ``taken``), the pair is freed up to seven
groups early or late, and every run passed before this check. With it,
``workload`` fails: ``channel beat 66 (set 2) taken at cycle 12267, 282
cycles after the last LLR beat of set 0 (beat 1151 at cycle 11985),
expected 2``.

``make own-mutants`` runs the table ``set_release.toml`` on ``workload``
and then ``modall``:

.. list-table::
   :header-rows: 1

   * - mutants
     - result
   * - the count of groups taken on cycles without ``grp_ready`` or in
       steps of two, the count of groups finished on cycles without
       ``llr_group_done``, the target one group late or early,
       ``set_done`` without waiting for the target, ``set_done`` naming
       the new set's pair, and ``set_done`` held high after its first
       pulse
     - 8 of 8 killed by the bench: six by the set release check of
       ``workload`` (282 or 1,122 cycles late, 248 or 253 cycles early),
       the new set's pair by an LLR beat of ``workload``, and the held
       pulse by an LLR beat of ``modall``

Arithmetic corner cases
-----------------------

The ``fullscale`` run plays the case ``fullscale`` and then ``smalldet``,
``branch`` and ``singular``, each behind a core reset. The bench checks
every LLR beat bit for bit, so the pair words of these cases are checked
through their LLRs.

- ``smalldet`` (review rows RX-4 and RX-5) has a pair with ``det0 = 4``,
  one whose ``Pjj`` reaches the 12-bit rail only through the relaxation
  (1820 at ``w = 1``, 2047 at 9/8), one with a clamped determinant on a
  channel of full rank, and steps at the 14-bit rail of ``di``. Three of
  its pairs lie in the branch of a free ``sh`` below 0 (-5, -6 and -10).
- ``branch`` (RY-3, RY-5 and RY-7) has seven pairs in that branch: a pair
  alone with a correlation of 0.999, correlated pairs at full level (0.99
  to 0.999), a user 30 dB below a partner at correlations of 0.3 to 0.95,
  a pair 20 dB down, and an absent partner. Their free ``sh`` runs from -1
  to -3, with both signs of ``d``.
- ``singular`` (RY-1, RY-2, RZ-1 and RZ-3) holds the review's typed-in
  pairs, each rebuilt from integer channels whose Gram gives its entries:
  RY-1's full-scale user beside a 1 LSB estimate and 16-QAM user beside
  ``D = 160``, RY-2's correlated pairs at a free ``sh`` of -4 and -3 and
  its pair with a raw determinant below 0, RY-3's pair, drawn correlated
  pairs at -4, -5 and -6, RZ-1's two near-singular pairs and the two pairs
  that the row guard lets through. Bundle 6 holds the guard's boundary,
  with rows at exactly ``n + 7``, ``n + 6`` and ``n + 5`` beside a
  full-scale pair. RY-1's pair
  word (``Pjj = 9``, where one ``s`` for both rows gives 0) and the row of
  each finished product (RZ-3) are checked through its LLRs.

``make model-check`` prints ``FIGURE contraction``, the largest
``max|eig(I - P G 2^-(sh+16))|`` of the pairs of every case, taken over
the users whose ``S(k,k)`` is 2 or more (RY-4). It fails on any pair at 1
or more and when the figure is not below 1. Six pairs of ``singular`` are
listed with their cause (``signoff/pending``, row
``model_singular_pairs``) and left out of the figure, and ``FIGURE
contraction_all`` covers every pair. The check passes with ``FIGURE
contraction 0.9990``, from the pair of ``smalldet`` whose determinant is
clamped, and ``FIGURE contraction_all 1.3038``. It fails with each
perturbation of the pair step (``MODEL_CHECK_FLAGS=--break=STAGE``):

.. list-table::
   :header-rows: 1

   * - ``--break``
     - perturbation
     - failure
   * - ``clamp``
     - both rows of a pair in the branch round at ``n - 1``
     - ``FIGURE contraction`` 96.8606, seven pairs of ``smalldet`` and
       ``branch`` at 1.0003 to 1.0923, three case files differ
   * - ``rows``
     - the scaled clamp's ``s`` for both rows
     - ``FIGURE contraction`` 1.0000, the files of ``branch`` and
       ``singular`` differ
   * - ``guard``
     - the part shift for each row without its guard
     - ``FIGURE contraction`` 1.9053, the files of ``smalldet`` and
       ``singular`` differ

A failing line of ``singular`` is a listed miss only when it names the
figure that the pair is kept out of. A listed pair that contracts (``below
1 although listed as a miss``) and a pair of ``singular`` that is not
listed fail the target as unlisted lines. With ``--break=rows`` both
occur (bundle 4's pair (4,5) at 0.9905, bundle 0's pair (0,1) at 1.0000).

Macro clock gates
-----------------

Each of the 19 macro clock pins has its own ``det_cg`` in its memory
wrapper, enabled by the macro's ``macro_ce``, ``macro_we`` or
``macro_re``, with ``test_mode`` on its test enable. A gate that never
opens stops its macro and fails the bench. The bench cannot see a gate
enabled by ``ce_q``, ``we_q`` or ``re_q`` in place of the masked enable,
which gives the same clock in every mode because ``test_mode`` is on the
test enable. Nor can it see a test enable tied low, a macro on the free
clock or one gate on both ports of a register file, which change the
clock only in cycles where the macro's enables are low.

``make gate-check`` (``scripts/check_macro_gates.py``) therefore
elaborates each memory wrapper and checks that every macro clock pin is
driven by exactly one ``det_cg`` whose enable is the macro's own enable
net, whose test enable is ``test_mode`` and whose output drives only that
pin. It runs in ``make signoff`` and passes on the RTL (``macro gate
check: 6 of 6 macro clock pins gated as planned``, over the four
wrappers). It fails on copies of the RTL with one fault each, and names
the faulty pin alone (5 of 6):

.. list-table::
   :header-rows: 1

   * - fault
     - message
   * - the 256x64 macro on the wrapper's clock
     - ``driven by the wrapper port clk, not by a det_cg``
   * - the 256x128 macro's gate enabled by ``ce_q``
     - ``en is ce_q, not macro_ce``
   * - the read clock gate of the 32x46 register file with its test enable
       tied low
     - ``scan_en is 1'b0, not test_mode``

None of the mutants that sign-off drew in release 2.0's full and release
runs (the same 53 in both) lies on the pair step's clamp and row shift or
on the macro gates. Two are in ``det_recip.sv``, on the pair decode and
the noise length, and three on the wrappers' request registers that feed
the gate enables (``ce_q`` of ``u_gram_hi`` inverted, ``re_q`` and
``we_q`` of the sample buffer stuck at 0). That logic has hand-written
mutants of its own (``make own-mutants``, ``tests/mutants/``), each built
into a copy of the RTL and run on ``fullscale``. A macro gate mutant that
the bench passes changes the clock only where the macro is idle, and is
then judged by the gate check. The target fails on a survivor, on a copy
that does not build, on a mutant text that does not occur exactly once,
and when the unmutated run fails.

.. list-table::
   :header-rows: 1

   * - table
     - mutants
     - result
   * - ``pair_step.toml``
     - the branch inverted or moved to -2, a bit of ``s_free`` stuck low
       or high, ``sh_free`` one too large, the row of a finished product
       taken from the current part, the two rows swapped, ``len_max`` for
       both rows, the guard at ``n + 7`` or inverted, ``n`` in place of
       ``n - 1`` for a row that fits, the lengths not cleared, row ``j``
       taking every product, the scaled clamp's ``s`` in the branch
     - 14 of 14 killed by the bench
   * - ``macro_gates.toml``
     - a macro's gate enabled by the unmasked or the registered request,
       by the write enable or by either port's enable, a macro on the
       free clock or on the address registers' gated clock, one gate for
       both ports of a register file, the two ports' enables swapped, and
       a test enable tied low
     - 18 of 18 killed, 10 by the bench and 8 by the gate check

A mutant that keeps the function (``(sh_free) < 0`` for ``sh_free < 0``)
survives, and the run then fails.

Scan shift and four-state runs
------------------------------

Two scripts of our own cover what the bench and sign-off leave out.

- ``make scan-sim`` writes a netlist of the final database with OpenROAD
  (``SCAN_STAGE=5_place`` takes the placed one) and checks that the chain
  file lists every scan flop of that database exactly once. Verilator then
  simulates the netlist with cell models that Yosys derives from the kit's
  Liberty, hand-written models of the clock gates (``ICGx1``, ``ICGx5``
  and ``ICGx8DC``) and the macro models. With ``test_mode`` and
  ``scan_en`` high and both clocks at 10 ns, each chain gets a 0011 flush
  pattern with a 16-bit marker that holds the chain's number. A chain passes when 256 bits leave its ``scan_out`` exactly its
  length later, inverted when its parity is 1.
- ``make xcheck`` runs the RTL in Icarus with a short stimulus of its own:
  one bundle and two symbols of the fullscale case on the reset
  configuration, the sink ready three cycles in four, three ring frames,
  then a core reset with LLRs in flight and a ring reset. It holds the
  outputs to the rule on unknown values in *Eupen-DET interface* (section
  Resets) in the middle of every cycle, and it fails unless 64 LLR beats
  and 12 ring bytes come out. The stimulus is short because Icarus runs
  the bench far slower than Verilator.

Three more checks judge the layout. ``make final-check`` runs the
floorplan and scan check of CI on the final database, with an item for the
SLVT share (at most 28% of the standard cells). ``make gds-check`` fails
on any shape on M8, M9, V7, V8 or V9 in the GDS, and on a GDS that it
cannot read. ``scripts/check_views.tcl``, the last step of ``make views``,
fails on a missing or empty view, on a layer above M7 in the abstract and
on a fast timing model that is not faster than the slow one.

Two checks inside the flow stop a stage. ``scripts/check_top_rules.tcl``,
after the tree, global route, ECO and vias stages, fails when a top net of
the clock tree has lost its spacing rule in the stage's database. The vias
stage (``flow/eco_vias_pairs.tcl``) fails when a pair of V1 cuts, one of
them routed, lies closer than 23 nm corner to corner after its route.

Each has a negative target or run that passes only when the check fails
where it should.

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - expected failure
     - last result
   * - ``scan-sim-bad``
     - flop 480 of chain 5 (counted from 0) bypassed in a copy of the
       netlist
     - chain 5 alone, 966 stages measured against 967, without inversion
     - as expected
   * - ``xcheck-bad``
     - core reset pin never asserted
     - ``s_samp_tready`` unknown
     - as expected
   * - ``xcheck-bad``
     - ``s_samp_tvalid`` unknown for one cycle
     - ``s_samp_tready`` unknown
     - as expected
   * - ``gds-check-bad``
     - a GDS with one shape on M8, and a truncated file
     - both fail, while a GDS with shapes up to M7 passes
     - as expected
   * - ``FLOORPLAN_CHECK_PERTURB=1``
     - one fault per item, 30% of the cells swapped to SLVT among them
     - every item fails
     - as expected (run record *Floorplan and scan check on a faulty copy*)
   * - view check
     - a fast model written with both corners loaded, a missing SPEF
     - both fail
     - as expected (run record *Hand-off view check on bad views*)
   * - top rules
     - the placed database (no tree) and the tree's database with the rule
       taken off ``clock_h1_2_net``
     - both fail
     - as expected (run record *Clock tree of release 2.0: top nets at
       strap crossings*)
   * - V1 pairs
     - release 2.0's ECO route, where sign-off's ``drc`` found a V1.S.2
       marker
     - the search finds that pair, and the stage moves its cell
     - as expected (run record *Release 2.0*)

``make scan-sim`` passes on the final database of release 2.0 (run record
*Release 2.0*) and on the globally placed database (run record *Scan
shift simulation on the global placement*). ``make xcheck`` passes
(``XCHECK PASS`` at 1,891.5 ns).

Open points
-----------

- The four-state run inherits the optimism of RTL simulation. An ``if``
  on an unknown condition takes its ``else`` branch, so an unknown can be
  lost on the way to a port. With the core reset pin never asserted,
  ``m_llr_tvalid`` comes out known although the egress has never been
  reset.
- Not checked: LLRs of a set bound to the reset values because the ring
  node holds no valid word (``reset_cfg`` reads only the status
  registers), a set of 512 beats without ``tlast``, saturation of the
  status counters, wrap of ``STAT_SYMBOLS`` and of the commit count, and
  ``LANES`` below 8.
- The bench's own reading of the slot rules decides which symbols it
  expects after a cut. ``steady_reset`` covers leads of two and three
  sets after a core reset, and ``small_leads`` leads of 0 and 1 with the
  channel stream paced by the samples. A channel stream that starts
  behind the sample stream is not run, nor a lead of four slots or more
  after a core reset.
- The set release check judges one set in the bench entry's runs, set 2
  of ``workload``, with the sink always ready. When the sink holds beats
  back, the moment a set is freed is not checked.
- The set release check requires the two-cycle lag without testing the
  condition on ``s_samp_tvalid`` and the slot rules. A run with the sink
  always ready and gaps on the sample source would need it to accept a
  later take.
