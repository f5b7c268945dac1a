Eupen-DET interface
===================

The detector slice has two clock domains. ``core_clk`` (1.0 GHz) runs the
streams and the detector, and ``ring_clk`` (100 MHz, asynchronous) runs the
configuration ring node. All stream ports are AXI4-Stream: a transfer
completes at a rising edge of ``core_clk`` at which both ``tvalid`` and
``tready`` are high. Every ``tready`` and every output is a register output.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - detector clock, north edge near the north-west corner
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, south edge
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, synchronized inside
   * - ``s_samp_tdata``
     - in
     - 48
     - core
     - two receive ports of one subcarrier, see `Sample stream`_
   * - ``s_samp_tvalid``, ``s_samp_tready``
     - in, out
     - 1
     - core
     - handshake
   * - ``s_samp_tlast``
     - in
     - 1
     - core
     - last beat of an OFDM symbol
   * - ``s_samp_tuser``
     - in
     - 3
     - core
     - ``[1:0]`` slot number modulo 4, constant over a symbol, ``[2]`` first beat of a symbol
   * - ``s_chan_tdata``
     - in
     - 192
     - core
     - one port's channel row for all eight users, see `Channel stream`_
   * - ``s_chan_tvalid``, ``s_chan_tready``
     - in, out
     - 1
     - core
     - handshake
   * - ``s_chan_tlast``
     - in
     - 1
     - core
     - last row of a channel set
   * - ``s_chan_tuser``
     - in
     - 3
     - core
     - ``[1:0]`` slot number modulo 4 that the set serves, constant over a set, ``[2]`` first beat of a set
   * - ``m_llr_tdata``
     - out
     - 48
     - core
     - up to eight 6-bit LLRs of one user and subcarrier, see `LLR stream`_
   * - ``m_llr_tvalid``, ``m_llr_tready``
     - out, in
     - 1
     - core
     - handshake
   * - ``m_llr_tlast``
     - out
     - 1
     - core
     - last beat of an OFDM symbol
   * - ``m_llr_tuser``
     - out
     - 6
     - core
     - ``[2:0]`` user, ``[3]`` restart, ``[5:4]`` slot number
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring
     - ring bytes from the previous slice or the ring master
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring
     - ring bytes to the next slice
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan modes, holds every SRAM's chip and write enables low
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17
     -
     - chains 0 to 15 on ``core_clk``, chain 16 on ``ring_clk``

In the RTL the scan outputs are tied low and the chains are stitched in the
layout. ``scan_en`` and ``test_mode`` must be held at 0 in functional mode.
In shift every flop of a chain inverts. A bit on ``scan_in[i]`` that the
chain's first flop takes at rising edge n appears on ``scan_out[i]`` after
edge n + L - 1, where L is the chain's length, inverted when L is odd. The
layout flow writes each chain's order and length beside the placed database.

Stream formats
--------------

Samples and channel estimates are 12-bit two's complement I and Q. A value
of -2048 is taken as -2047 at ingress.

Channel stream
~~~~~~~~~~~~~~

A channel set holds the estimates of ``NB`` bundles (1 to 16), where a
bundle is two RBs (24 subcarriers). It is sent as ``32 * NB`` beats, bundle
by bundle and within a bundle port 0 to 31. ``tlast`` is high on the last
beat of the set. ``tuser[1:0]`` carries the slot number of the slot that
the set serves and ``tuser[2]`` is high on the first beat of the set.

.. list-table::
   :header-rows: 1

   * - bits of ``s_chan_tdata``
     - content
   * - ``24k+11 : 24k``
     - I of h(p, k) for user k (0 to 7)
   * - ``24k+23 : 24k+12``
     - Q of h(p, k)

``NB`` is taken from the length of the set. A set whose length is not a
multiple of 32 beats is discarded and counted as a channel framing error. A
set that reaches 512 beats without ``tlast`` ends there, is counted as a
channel framing error and is kept. Beats after it up to the next ``tlast``
are discarded. A set starts at the beat after a ``tlast``, and its
first-beat flag is only looked for after a core reset.

Sample stream
~~~~~~~~~~~~~

An OFDM symbol is sent subcarrier by subcarrier (0 to ``24*NB - 1``), each
subcarrier as 16 beats for ports (0, 1), (2, 3) up to (30, 31). ``tlast``
is high on the last beat of the symbol. ``tuser[1:0]`` carries the slot
number and is constant over a symbol, and ``tuser[2]`` is high on the first
beat of the symbol. A slot is the run of symbols with one slot
number, so its length is free.

.. list-table::
   :header-rows: 1

   * - bits of ``s_samp_tdata``
     - content
   * - ``11:0``
     - I of y(2m)
   * - ``23:12``
     - Q of y(2m)
   * - ``35:24``
     - I of y(2m+1)
   * - ``47:36``
     - Q of y(2m+1)

The length of a symbol follows from ``NB`` of the set it is detected with.
A ``tlast`` or a first-beat flag at any other beat, or a missing one, is
counted as a sample framing error. In operation, framing follows the count.
Only beats of symbols that are detected are checked, and a beat with both
faults counts once.

After a core reset each ingress discards beats until one with the
first-beat flag, so streams that were cut by the reset are picked up at
the next whole set and the next whole symbol. A source that restarts
cleanly after the reset loses nothing.

LLR stream
~~~~~~~~~~

Each beat carries the LLRs of one user on one subcarrier. Lane ``i``
(``m_llr_tdata[6i+5:6i]``) holds the LLR of bit ``b(i)`` in the bit order of
3GPP TS 38.211 section 5.1, for ``i`` below the user's bits per symbol (2,
4, 6 or 8). The other lanes are zero. LLRs are two's complement in -31 to
+31, and a positive LLR means that the bit is more likely 0.

Within a group (four subcarriers of one bundle) beats come pair by pair,
then subcarrier by subcarrier, then user: for pair q in 0 to 3, for
subcarrier s in 0 to 3, users 2q and 2q+1. Groups come in subcarrier order,
so a symbol of ``NB`` bundles has ``192 * NB`` beats and ``tlast`` on its
last one.

.. list-table::
   :header-rows: 1

   * - bits of ``m_llr_tuser``
     - content
   * - ``2:0``
     - user
   * - ``3``
     - restart: first beat after a core reset
   * - ``5:4``
     - slot number of the symbol

Slots and channel sets
----------------------

The core holds at most two channel sets, in bank pair A (banks 0 and 1) and
bank pair B (banks 2 and 3). Sets are stored in arrival order into whichever
pair is free. A set's banks are freed only when the LLR unit has finished
that set's last group, so at most two sets are live in the core and each
carries its own configuration. While ``m_llr_tready`` is high, the first
beat of the next set beyond the two-beat input buffer is taken two cycles
after the last LLR beat of the set that held the pair has left ``m_llr``,
if ``s_samp_tvalid`` has stayed high since the first beat of that set's
last symbol and only rules 1 to 3 have applied without a framing error.
Otherwise it is taken at that cycle or later.

At the first beat of each symbol the ingress compares the symbol's slot
number ``t`` with the sets it holds:

#. ``t`` equals the slot of the set in use: the symbol is detected with it.
#. Otherwise the oldest stored set that is not in use is examined. If there
   is none yet, or it is still being loaded, the sample stream waits.
#. Its slot equals ``t``: it becomes the set in use, and the old set is
   freed as stated above.
#. ``(t - slot) mod 4`` is 1 or 2: the set is late, so it is discarded
   unused (counted as a dropped set) and step 2 is repeated.
#. ``(t - slot) mod 4`` is 3: the symbol is early, so it is accepted and
   discarded whole (counted as a dropped symbol). Its beats are discarded up
   to the next beat with the first-beat flag.

In normal operation only rules 1 to 3 apply. Slot numbers count slots
modulo 4. In operation, at the first beat of each symbol, the set in use is
at most three slots older than the symbol, and each set that the rules
examine is at most two slots older or one slot newer.

From a core reset until the first set is taken by rule 3, rule 4 is
replaced. A symbol whose slot differs from the examined set's is dropped
as in rule 5, and its ``(t - slot) mod 4`` is kept, as is that of a set
discarded as late. The set is discarded as late only when a later symbol
gives a smaller ``(t - slot) mod 4`` than the value kept, which means that
the symbols have passed its slot. After a core reset the streams therefore
realign when each set that the rules examine leads the symbols by 0 to 3
slots, or is passed by them in a step of at most three slots, and no two
sets in a row are more than four slots apart. This covers the leads of two
and three sets that the channel stream has in steady full-rate traffic
when each slot has its set. A slot without a set adds one slot to the
lead. A lead of four slots or more pairs every symbol with the set four
slots after its own until the next core reset. A set that is 1
to 3 slots behind the first symbol after a core reset cannot be told from
one that leads by 3 to 1 slots, so it is used for the symbols four slots
after its own, and every later set with it, until the next core reset. A
source that restarts after a core reset must therefore not start the
channel stream behind the sample stream.

Configuration ring
------------------

Frames
~~~~~~

A frame is four bytes on ``ring_in_data`` in four consecutive cycles with
``ring_in_valid`` high. A frame cut short by ``ring_in_valid`` falling is
forwarded as far as it came and executed by no node. Because its bytes
leave before the cut is seen, such a frame can already carry its changed
hop count and, for a read cut after byte 2, the register's low byte.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - ``[7:6]`` operation (01 write, 10 read, others no operation), ``[5:0]`` hop count
   * - 1
     - register address
   * - 2
     - data ``[7:0]``
   * - 3
     - data ``[15:8]``

Each node forwards every byte one ``ring_clk`` cycle later. A frame whose
hop count is 63 is forwarded unchanged. A frame with a hop count from 1 to
62 is forwarded with the count decremented. A node executes a read or write
frame with hop count 0 and forwards it with hop count 63, and forwards a
no-operation frame with hop count 0 with hop count 63 too. A read returns
the register in bytes 2 and 3, and a write is echoed unchanged. The ring
master addresses slice ``n`` of a chain with hop count ``n`` and sees every
frame return with hop count 63. Writes take effect at the cycle after byte
3. Reads of unmapped addresses return 0, and writes to them or to
read-only registers are ignored.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - 0xDE01
     - block identifier
   * - 0x01
     - ``SCRATCH``
     - RW
     - 0x0000
     - free register for ring tests
   * - 0x02
     - ``MODULATION``
     - RW shadow
     - 0x0000
     - user k's modulation in bits ``2k+1:2k``: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
   * - 0x03
     - ``NOISE``
     - RW shadow
     - 0x0100
     - noise power per receive port in sample units squared (0 is taken as 1)
   * - 0x04
     - ``COMMIT``
     - WO, RO
     - 0x0000
     - a write commits both shadows. Reads give ``[7:0]`` commits since ring reset modulo 256 and ``[15]`` committed word valid, and ``[14:8]`` read 0
   * - 0x05
     - ``COMMITTED_MOD``
     - RO
     -
     - committed modulation word
   * - 0x06
     - ``COMMITTED_NOISE``
     - RO
     -
     - committed noise word
   * - 0x08
     - ``STAT_SYMBOLS``
     - RO
     - 0x0000
     - symbols whose last LLR beat has left, modulo 2^16
   * - 0x09
     - ``STAT_FRAMING``
     - RO
     - 0x0000
     - ``[7:0]`` sample framing errors, ``[15:8]`` channel framing errors, each saturating at 255
   * - 0x0A
     - ``STAT_DROPPED``
     - RO
     - 0x0000
     - ``[7:0]`` dropped symbols, ``[15:8]`` dropped sets, each saturating at 255
   * - 0x0B
     - ``STAT_CORE_MOD``
     - RO
     - 0x0000
     - the configuration word that the core holds for its next channel set, modulation word
   * - 0x0C
     - ``STAT_CORE_NOISE``
     - RO
     - 0x0100
     - the same, noise word

Status registers 0x08 to 0x0C are copies that the ring node refreshes from
the core continuously, at most 12 ``ring_clk`` cycles old. An event is
counted when the ingress takes its beat from the two-beat input buffer,
which can be long after the transfer while the stream is held back. They read as
their reset values while the core is in reset, from at most 12
``ring_clk`` cycles after the core reset takes effect, and after a ring
reset until their first refresh.

``COMMITTED_MOD`` and ``COMMITTED_NOISE`` have no reset. A ring reset
leaves them as they are, and they are undefined until the first commit
after power-up.

Configuration binding
~~~~~~~~~~~~~~~~~~~~~

A write to ``COMMIT`` copies ``MODULATION`` and ``NOISE`` into the
committed word, marks it valid and pushes it to the core. The core keeps the
newest valid word it has received. When a channel set's Gram work starts
(its first diagonal pass), the core binds that word to the set. The set's
LLR scales are computed with it, and its groups are demapped with its
modulations, whatever is committed later. Two commits in one slot are
both taken, and the later one wins at the next set.

After a core reset the core uses the reset values of ``MODULATION`` and
``NOISE`` and asks the ring node for the committed word. The node pushes it
again if it is valid. A ring reset clears the valid mark, so a core that
asks after a ring reset keeps the word it has. The core never waits for the
ring node for longer than the wait below, so a ring reset alone never
stalls detection. After a core reset, Gram work starts only once a push
from the ring node has reached the core, or 100 ``core_clk`` cycles after the core leaves
reset, whichever comes first. A valid committed word reaches the core
within those 100 cycles, so a set is bound to the committed word whenever
the ring node holds a valid one. ``ring_clk`` may stop while the core
runs. A core reset while it is stopped is not followed by a pull, so the
core binds the reset values after the wait until the next commit.

Resets
------

Each reset pin passes a two-stage synchronizer on its own clock. Edges
below are rising edges of that domain's clock, counted from the pin's
change (the first edge after the change is edge 1).

.. list-table::
   :header-rows: 1

   * - event
     - what is seen
   * - ``core_rst_n`` falls
     - transfers on ``s_samp``, ``s_chan`` and ``m_llr`` can still complete at edges 1, 2 and 3. The core is reset at edge 3, so whatever edges 1 to 3 delivered is dropped with the partial symbol and set. ``s_samp_tready``, ``s_chan_tready`` and ``m_llr_tvalid`` are low after edge 3
   * - ``core_rst_n`` low
     - all three stay low. The ring node keeps running, and reads of status registers give reset values
   * - ``core_rst_n`` rises
     - the core leaves reset at edge 3. ``s_samp_tready`` and ``s_chan_tready`` rise after edge 3, so the first transfer can complete at edge 4. The first LLR beat afterwards has the restart bit set
   * - ``ring_rst_n`` falls
     - bytes that the node takes at edges 1 and 2 are still forwarded, the last at edge 3. The node is reset at edge 3, and ``ring_out_valid`` is low after it. The core keeps running on its configuration
   * - ``ring_rst_n`` rises
     - the node leaves reset at edge 3 and accepts a byte at edge 3 at the earliest. The ring master keeps the ring idle for 4 ``ring_clk`` cycles after a ring reset because slices leave reset up to one cycle apart

A reset clears the shadow registers, the counters and the frame state of
its own domain only.

From the edge at which a domain's reset takes effect, none of its control
outputs is unknown in a four-state simulation. These are ``s_samp_tready``,
``s_chan_tready``, ``m_llr_tvalid``, ``m_llr_tlast`` and ``m_llr_tuser``
for the core, ``ring_out_valid`` for the ring node, and ``scan_out``.
``m_llr_tdata`` and ``ring_out_data`` are known whenever their valid is
high.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - channel bank pair
     - ingress writes of a new set, Gram reads of that set, MF reads of the set in use
     - a set's Gram work starts only after its last row is stored, and ingress writes only into a free pair, so no bank is read and written in one cycle. A set discarded by rule 4 frees its pair at once, while Gram work on it may still run. Should a write and a read then meet on one bank, the write is kept and the read returns that bank's previous row, and the core starts Gram work for the pair afresh at the next ``set_stored``. No result of the abandoned work counts towards a later set in the pair, however many sets are stored there meanwhile. Its writes end before the new Gram work starts, and that work writes every row and pair word of a bundle before the bundle is used
   * - sample buffer (1R1W)
     - ingress writes of group g+2, MF reads of group g+1
     - the halves are swapped at a group boundary only, so the same address is never read and written in one cycle. Each port is clocked by a gate of its own
   * - MF buffer (1R1W)
     - MF writes of group g+1, projection loads of group g
     - loads of group g finish in the first 32 cycles of its period, before the first write of group g+1. Each port is clocked by a gate of its own
   * - Gram banks
     - Gram writes of the next set, projection reads of the set in use
     - sets live in different halves, so the order is free. A row is written within 16 cycles after its chunk, and a period, which starts at the end of a chunk, reads rows only from its cycle 30 on, so a write and a read never fall in one cycle
   * - pair-inverse bank (single port)
     - reciprocal writes of the next set, projection reads of the set in use
     - the projection read has priority and the reciprocal unit waits a cycle
   * - CMAC array
     - projection, matched filter, Gram work
     - the fixed slot table of the specification decides, see ``plan.rst``
   * - configuration word
     - a commit and the core's capture
     - commits are at least 4 ``ring_clk`` cycles apart, so the word is stable while the core captures it
