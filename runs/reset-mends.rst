Slot rules, binding and Gram credit: RTL mends
==============================================

Three faults gave wrong LLRs for legal input in release 1.6's RTL, the
same in release 1.5 and release 1.2. They were mended in the RTL of the
tree (commits ``6ab4001`` and ``65c1592``), and the bench gained a run for
each. The layout is built again from the mended RTL (run record *Release
2.0*).

Faults and mends
----------------

- A core reset in steady full-rate traffic. The channel stream runs two
  sets ahead of the symbol in use (one stored, one at the port), or three
  when the input buffer holds the next set's first beats. After the reset
  the first whole set is therefore two or three slots ahead, which rule 4
  took as late. The set was discarded, every later slot was detected with
  the set of the slot four after it, and the sample stream hung at the end
  of the stream. Before the first take after a core reset, a mismatch now
  drops the symbol, and a set is discarded as late only once the symbols
  have passed its slot (``det_ingress.sv``).
- A clean restart after a core reset. A set accepted from edge 4 started
  its Gram work before the pulled configuration word arrived and was bound
  to the reset values. Gram work now waits after a core reset until a
  push reaches the core or 100 cycles have passed (``det_ring_cross.sv``,
  ``det_seq.sv``). The ports are unchanged.
- Two rule-4 drops into one pair during background Gram work. The 1-bit
  generation of the pair flipped twice, so the abandoned bundle's
  ``bundle_done`` raised the ready count of the set stored after it,
  whose first period read the abandoned set's rows and pair words. A set
  stored in the pair now voids the credit of any result still in flight
  (``ctx_void`` in ``det_seq.sv``).

Bench runs
----------

Each run fails on the RTL before the mends (commit ``e613e8d``) and
passes after them:

.. list-table::
   :header-rows: 1

   * - run
     - before the mends
     - after
   * - ``steady_reset``
     - ``LLR beat 0 (beat 2304 of steady/llr.hex): got data 000000000861
       ... expected data 00000000042b``; ``STAT_DROPPED`` 0x0100 against
       0x0007; the sample stream stopped at beat 3458
     - pass
   * - ``reset_bind``
     - ``LLR beat 0: got data 00000000085f, expected 7d20507df85f`` (QPSK
       with the reset noise)
     - pass
   * - ``double_drop``, ``double_drop_100``, ``double_drop_200``
     - ``LLR beat 384 (beat 960 of late_sets/llr.hex): got data
       0000007df7df, expected 0000008617df``; of the 31 delays, 900, 1300,
       1400 and 1500 cycles fail
     - pass

Review of the mends
-------------------

A review with a testbench of its own (not kept in the repository), which
tracks every set's and symbol's slot beyond 2 bits and compares every
Gram row and pair word that a period reads with the set stored last in
its pair, found that the first form of the slot-rule mend, which only
dropped symbols before the first take, paired for good four slots off
when the first set's slot had no symbols (rows RM-1 to RM-5 of the review
table). Its runs, before and after the second form:

.. list-table::
   :header-rows: 1

   * - runs
     - RTL before the mends
     - first form
     - second form (``65c1592``)
   * - 230 core resets in steady traffic, cycles 6,000 to 20,000
     - 230 mispaired, and all hung
     - 0 mispaired
     - 0 mispaired
   * - 300 random sequences with two core resets, about a third of the
       slots without symbols: runs with a mispaired symbol
     - 139
     - 64
     - 9
   * - the same 300: runs with a stale Gram row or pair word read, and
       with a wrong LLR beat
     - 34 and 33
     - 0 and 0
     - 0 and 0

The nine left are all of one class: the first set after a reset is one
or two slots behind the first symbol, which a 2-bit slot number cannot
tell from a lead of three or two (RM-2, stated in *Eupen-DET interface*).
The same runs showed the binding wait ending on a push 1 to 64 cycles
after the core left reset, and by count at 100 cycles when the ring node
held no valid word. Sign-off's bench, coverage and mutants pass on the
mended RTL (``make mutants``, 6.6 minutes on 4 cores).
