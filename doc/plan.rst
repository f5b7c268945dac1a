Eupen-DET detector slice: specification
=======================================

The detector slice takes received samples of 32 receive ports and channel
estimates of 8 uplink users, solves zero-forcing by 2x2 block projection
without a matrix inverse, and sends Gray-coded max-log LLRs to the LDPC
decoders. One slice serves up to 32 RBs (16 bundles of two RBs). It is
built flat on ASAP7 at 1.0 GHz on the reduced metal stack (M1 to M7), with
17 SRAM macros. The ports, stream formats, registers and reset behaviour
are specified in *Eupen-DET interface*.

The method follows *Low-complexity soft-output signal detector for massive
MIMO with higher order QAM constellations* (sections 3 and 4): the
two-dimensional double successive projection solves ZF by pair updates,
and the LLR scale of each user is taken from the Gram diagonal because of
channel hardening.

Terms
-----

- A *bundle* is two RBs, 24 subcarriers, with one channel estimate.
- A *channel set* holds the estimates of ``NB`` bundles (1 to 16) and serves
  one slot.
- A *group* is four subcarriers of one bundle in one symbol. It is the unit
  that the projection interleaves.
- Users are ``k`` (0 to 7), receive ports ``p`` (0 to 31), pairs ``q`` (0 to
  3) with users ``i = 2q`` and ``j = 2q+1``.

Function
--------

For each bundle of a set the slice forms

- the diagonal ``D(k) = sum_p |h(p,k)|^2``,
- the Gram matrix ``G(i,k) = sum_p conj(h(p,i)) h(p,k)``,
- for each pair the inverse of its 2x2 block of ``G``, and
- for each user an LLR scale from ``D(k)``, the noise power and the
  modulation.

For each subcarrier it forms the matched filter
``z(k) = sum_p conj(h(p,k)) y(p)`` and solves ``G x = z`` by three sweeps
of pair steps over pairs 0, 1, 2, 3, starting from ``x = 0`` and ``r = z``:

::

    delta = inverse(G[pair, pair]) r[pair]
    x[pair] = x[pair] + delta
    r = r - G[:, pair] delta

The fixed-point step is relaxed, with ``w delta`` in place of ``delta``
and ``w = 9/8`` (`Relaxed pair step`_). The LLR unit turns ``x`` of each
user into one LLR per bit.

Fixed-point algorithm
---------------------

The reference model (``model/det_model.py``) is bit-exact to the RTL and
follows this section. Where this text and the model differ, both are wrong
and are fixed together.

Conventions
~~~~~~~~~~~

- ``len(v)`` is the bit length of a non-negative integer (``len(0) = 0``).
- ``rnd(v, s)`` is ``(v + 2^(s-1)) >> s`` with an arithmetic shift for
  ``s > 0``, and ``v`` for ``s = 0``. Rounding is half up.
- ``satN(v)`` clamps to ``-(2^(N-1) - 1)`` to ``2^(N-1) - 1``. Saturation is
  symmetric, so a conjugate or negation never overflows.
- Complex operations act on I and Q separately unless a product is named.
- A complex product ``a * b`` is ``(aI bI - aQ bQ, aI bQ + aQ bI)`` and
  ``conj(a) * b`` is ``(aI bI + aQ bQ, aI bQ - aQ bI)``, each exact.

Ingress
~~~~~~~

Every sample ``y(p)`` and estimate ``h(p,k)`` is ``sat12`` of its 12-bit
field, so -2048 becomes -2047.

Diagonal pass and row shifts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each bundle, lane ``k`` forms ``D(k) = sum_p (hI^2 + hQ^2)`` exactly
(below 2^28). With ``Dmax = max_k D(k)`` each user gets a row shift

::

    b(k) = max(0, ceil((len(D(k)) + len(Dmax)) / 2) - 13)

so that ``sqrt(D(k) Dmax) 2^-b(k)`` is below 2^13. ``b(k)`` is 0 to 15. Row
``k`` of ``G``, ``z(k)`` and ``r(k)`` are all scaled by ``2^-b(k)``. The
scaling is undone in the pair inverses, so ``x`` stays in true units. A weak
user keeps about half of its dynamic range in the strong user's terms,
where one shift per bundle would keep none of it.

Gram rows
~~~~~~~~~

Row ``i`` of a bundle is stored as eight entries

::

    S(i,k) = sat16(rnd(G(i,k), b(k)))          for k = 0..7

computed by lane ``k`` as ``sum_p conj(h(p,i)) * h(p,k)`` in a 32-bit
accumulator. Lane ``k`` later needs ``G(k,i) 2^-b(k)``, which is
``conj(S(i,k))``. The stored values lie within plus or minus 2^13.

Pair inverses
~~~~~~~~~~~~~

For pair ``(i, j)`` the reciprocal unit reads ``sii = S(i,i)``,
``sjj = S(j,j)``, ``sij = S(i,j)`` and ``sji = S(j,i)`` (all from the row
writes) and forms, with ``d = b(j) - b(i)``:

::

    if sii = 0: sii = sjj
    if sjj = 0: sjj = sii
    if d >= 0:
        aii = sjj << d          ajj = sii << d
        aij = -(sij << 2d)      aji = -sji
        det = (sii sjj - Re(sij * sji)) << d
    else:
        aii = sjj << -d         ajj = sii << -d
        aij = -sij              aji = -(sji << -2d)
        det = (sii sjj - Re(sij * sji)) << -d
    det = max(det, 1)

A user without channel has ``S(k,k) = 0`` and no coupling to its partner.
Its diagonal is replaced by the partner's, so that the partner is solved
alone with full precision, and its own ``x`` stays 0 because its ``z`` and
its entries of ``G`` are 0. Without the replacement ``det`` is 1 and the
partner's ``Pii`` or ``Pjj`` is 0, so the partner is never detected.

Here ``Re(sij * sji) = sijI sjiI - sijQ sjiQ``. The compensated inverse is
``P = [[aii, aij], [aji, ajj]] / det``. It is normalized to 12-bit entries:

::

    n  = len(det)
    R  = floor(2^(n+15) / det)                     (2^15 <= R <= 2^16)
    m  = max(|aii|, |ajj|, |aijI|, |aijQ|, |ajiI|, |ajiQ|) * R
    s  = max(len(m) - 11, 0)
    sh = n - 1 - s
    if sh < 0:  s = n - 1, sh = 0
    if sh > 31: s = n - 32, sh = 31
    Pxx = sat12(rnd(axx * R, s))                    for each of the six parts

``sh`` is the shift of pass 1 below.

This listing is the plain inverse. The unit forms ``R`` with the weight of
the relaxed step (`Relaxed pair step`_). In the branch ``sh < 0`` it keeps
``s`` (`Scaled clamp`_) and can round each row of ``P`` at a shift of its
own (`Part shift for each row`_).

LLR scales
~~~~~~~~~~

With the set's noise power ``N`` (0 taken as 1) and user ``k``'s
modulation constant ``C`` (table below):

::

    nn = len(N)
    Rn = floor(2^(nn+15) / N)
    u  = D(k) * C * Rn
    t  = len(u)
    M(k) = u >> (t - 15)                            (15 bits, top bit set)
    e(k) = nn + 56 - t
    if e(k) < 0: M(k) = 2^15 - 1, e(k) = 0

so that ``M(k) 2^-e(k)`` is ``C D(k) / (N 2^26)``, which is
``4 Delta D(k) / (4096 N)``, to within the truncation. ``D(k)`` is 0 only for a user with no channel, which then has
``M(k) = 0`` and ``e(k) = 0``.

Matched filter
~~~~~~~~~~~~~~

Lane ``k`` forms ``z(k) = sum_p conj(h(p,k)) * y(p)`` in a 32-bit
accumulator and stores ``Z(k) = sat23(rnd(z(k), b(k)))`` in the MF buffer.

Projection
~~~~~~~~~~

For each subcarrier of a group, with all values of one subcarrier:

::

    r(k) = sat16(Z(k)),  x(k) = 0                   for k = 0..7
    for sweep in 1..3:
      for q in 0..3:  (i, j) = (2q, 2q+1)
        ri = sat12(rnd(r(i), 4)),  rj = sat12(rnd(r(j), 4))
        di = sat14(rnd(Pii*ri + Pij*rj, sh))        (pass 1, complex products)
        dj = sat14(rnd(Pji*ri + Pjj*rj, sh))
        x(i) = sat16(x(i) + di),  x(j) = sat16(x(j) + dj)
        ei = sat12(rnd(di, 2)),  ej = sat12(rnd(dj, 2))
        Gki = sat12(rnd(conj(S(i,k)), 2)),  Gkj = sat12(rnd(conj(S(j,k)), 2))
        acc(k) = Gki*ei + Gkj*ej                    (pass 2, for k = 0..7)
        r(k) = sat16(r(k) - rnd(acc(k), 8))

``Pii`` and ``Pjj`` are real (Q part 0). The step ``di`` is saturated to
14 bits so that ``ei`` carries the step that ``x`` takes. A step that
saturates only in ``ei`` is missing from ``r`` and stays in ``x`` to the
end of the group. ``x`` is in Q3.12: 4096 is one
unit of the transmit constellation, normalized to unit average energy.
``rnd`` of a complex value rounds both parts.

Relaxed pair step
~~~~~~~~~~~~~~~~~

The pair step is block over-relaxation, ``x += w P r`` with ``w = 9/8``.
The sweeps, the pair order, the loop and the schedule are those of the
plain step in `Projection`_. Only ``R`` of the pair inverses differs, so
``P`` is formed already scaled by ``w``. With
``det0 = max(sii sjj - Re(sij * sji), 1)``,
the determinant before the row-shift difference ``d`` is applied, and
``L = len(det0)``:

::

    lead = 2^(L-1) + floor(2^(L-4))                 (= floor(9 * 2^(L-1) / 8))
    R    = floor(lead * 2^16 / det0)                (9 * 2^12 < R <= 9 * 2^13)

For ``L`` of 4 and more this is ``floor(9 * 2^(n+12) / det)``. For
``det0`` of 1 to 7 the added term drops and ``R`` is that of the plain
step. ``m``, ``s``, ``sh``, the limits of ``sh`` and the six parts follow
from ``R`` exactly as above, and ``len(m)`` can be one larger, so ``s``
rises and ``sh`` falls by one for some pairs. The LLR scales do not change.

In the reciprocal unit the divider's first partial remainder, loaded in
``DET_LEAD``, gets the bit ``2^(L-4)`` beside ``2^(L-1)``. It stays below
``2 det0``, so the non-restoring division still gives the quotient above in
its 17 bits. The unit multiplies each entry of ``A`` before its row shift
by ``R`` and carries the shift apart, and that product stays below
``2^31``.

``w`` is chosen on channels drawn apart from the test cases (run record
*Relaxed pair step: model study*). A larger ``w`` gives the weak user a
little more and costs the other users more. The gain and its costs are
given in `Measured loss`_.

Scaled clamp
~~~~~~~~~~~~

In the branch of a free ``sh`` below 0, the plain clamp of `Pair
inverses`_ sets ``s = n - 1``, so each part of ``P`` would be too large by
``2^-sh`` and saturate on its own. ``P G`` would then no longer be a
multiple of the identity, and the pair step could stop contracting. The
scaled clamp keeps ``s`` and clamps only ``sh``:

::

    s  = max(len(m) - 11, 0)
    sh = n - 1 - s
    if sh < 0:  sh = 0                             (s is kept)
    if sh > 31: s = n - 32, sh = 31
    Pxx = sat12(rnd(axx * R, s))                    for each of the six parts

The parts keep their ratios, and the whole pair step is scaled by
``2^sh`` of the free ``sh``, 1/2 at -1 and 1/4 at -2. A part can still
reach 2048 by its rounding and is then held at 2047. Pairs outside the
branch get the same words as with the plain clamp. The limit ``sh > 31``
cannot be reached, because ``Re(sij * sji)`` is never negative, so
``det0 <= sii sjj`` and ``sh`` is at most 8. Its logic is kept as built.

The scaled clamp does not make every pair contract. A pair whose raw
determinant is 0 or below, or whose correlation is near 1 at a free ``sh``
of -4 or lower, can keep parts that miss its weak direction, and a strong
user beside a partner 40 dB or more down can have its parts rounded to
0, because one ``s`` serves both rows (review rows RY-1 and RY-2). The
part shift for each row below mends the strong user's case, and the
near-singular pairs stay as they are.

In the reciprocal unit ``s_hold`` takes ``len(m) - 11`` in place of
``n - 1`` where the free ``sh`` is 0 or below and ``len(m)`` is 11 or more.
For a free ``sh`` of exactly 0 both are the same, so the select needs only
``sh = 0``. The pair word, the projection unit and the schedule are the
same as for the plain clamp.

Part shift for each row
~~~~~~~~~~~~~~~~~~~~~~~

In the branch of the scaled clamp, each row of ``P`` can take a rounding
shift of its own. Row ``i`` of ``P`` holds ``Pii``, ``PijI`` and ``PijQ``,
row ``j`` holds ``Pjj``, ``PjiI`` and ``PjiQ``. ``len_i`` is the length of
the row's longest product ``|a| R``, with its shift ``k``, and ``len_j``
the same for row ``j``, so that ``len(m) = max(len_i, len_j)``. In the
branch:

::

    s  = max(len(m) - 11, 0)
    sh = n - 1 - s                                  (free sh)
    if sh < 0:
        sh  = 0
        s_i = n - 1   if len_i <= n + 6,   else s
        s_j = n - 1   if len_j <= n + 6,   else s
    Pii, PijI, PijQ = sat12(rnd(a R, s_i))          (s outside the branch)
    Pjj, PjiI, PjiQ = sat12(rnd(a R, s_j))

In the branch ``len(m) > n + 10``, so the row that holds ``m`` keeps the
scaled clamp's ``s``. A row whose products are at most ``n + 6`` bits long
rounds at the plain clamp's ``n - 1``, where its parts stay below ``2^7`` and
cannot saturate. That is the strong user's row beside a partner 40 dB or
more down: its diagonal part is the weak user's ``S(i,i) R`` and would
round to a few LSB or to 0 at the pair's ``s``. A near-singular pair
mostly has both rows within a few bits of ``len(m)``, so it keeps the
scaled step. A weak user of a few LSB beside a strong correlated partner
can still pass the limit and overshoot, because its raw determinant, with
the coarse ``S(j,i)``, is about half the one that pass 2 sees (two listed
pairs of the case ``singular``). The limit is needed because without it
the row shift gives some near-singular pairs a full step on one row, and
``P G`` then has an eigenvalue far above 1 (review row RZ-1). ``n - 1`` is
the largest of ``len_i - 11`` and ``n - 1`` for such a row, so the form is
the per-row shift ``max(len_r - 11, n - 1)`` restricted to the rows that
fit.

The per-row step is not a multiple of the pair's inverse, and the
rounding of its parts can move an eigenvalue of ``P G`` above ``w``. The
model check measures the contraction ``max|eig(I - P G)|`` of every
pair over the users with ``S(k,k)`` of 2 or more and lists the pairs of
the case ``singular`` that stay at 1 or more, with their cause.

The form and its limit were chosen against rules fixed before any figure
was taken, on the seed 7005 family (a weak user 40 to 70 dB below a
full-scale partner), the committed cases, the selection draw and the
seed 7003 families. The rules and the figures are in run record *Part
shift for each row: model study*. A branch pair whose raw determinant is
0 or below is not erased (``P = 0``), because the erasure lowers the worst
user of a case by more than 0.1 dB.

In the reciprocal unit two 6-bit registers, ``len_row_i`` and
``len_row_j``, take the update of ``len_max`` from the products of their
own row during SIZE_MUL and are cleared in DET_CLAMP. The finished product
is seen by ``size_done`` when ``part`` already names the next product, so
the row of the finished product is decoded from the next part (0, 2 and 5
for row ``j``). In PART_MUL the row of the current part selects the length
(parts 1, 4 and 5 for row ``j``), and ``s_hold`` takes ``n - 1`` for a row
that fits. Each part is held for four cycles, and the rounding shift is
registered in the product's last cycle, when ``s_hold`` holds that row's
value. The pair word, the projection unit and the schedule are the same
as for the scaled clamp.

LLR unit
~~~~~~~~

For user ``k`` with modulation constant ``Delta`` (spacing of the PAM
levels is ``2 Delta``) the per-dimension terms of ``v = xI`` or ``v = xQ``
are, with ``c1``, ``c2`` and ``c3`` from the table,

::

    La = v
    Lb = cB - |v|             cB = c1 (16-QAM), c2 (64-QAM), c3 (256-QAM)
    Lc = cC - ||v| - cB|      cC = c1 (64-QAM), c2 (256-QAM)
    Ld = c1 - |||v| - c3| - c2|                       (256-QAM)

and the bits in order ``b0 .. b7`` are ``La(xI), La(xQ), Lb(xI), Lb(xQ),
Lc(xI), Lc(xQ), Ld(xI), Ld(xQ)``, the first 2, 4, 6 or 8 of them. Each
LLR is ``sat6(rnd(L * M(k), e(k)))``.

.. list-table::
   :header-rows: 1

   * - modulation
     - code
     - bits
     - C = round(4 Delta 2^14)
     - c1 = round(2 Delta 4096)
     - c2 = round(4 Delta 4096)
     - c3 = round(8 Delta 4096)
   * - QPSK (Delta = 1/sqrt 2)
     - 0
     - 2
     - 46341
     -
     -
     -
   * - 16-QAM (1/sqrt 10)
     - 1
     - 4
     - 20724
     - 2591
     -
     -
   * - 64-QAM (1/sqrt 42)
     - 2
     - 6
     - 10112
     - 1264
     - 2528
     -
   * - 256-QAM (1/sqrt 170)
     - 3
     - 8
     - 5026
     - 628
     - 1257
     - 2513

The terms are the simplified max-log LLRs of Gray-coded square QAM in the
cited paper (section 4). The true max-log LLR of a bit is
``4 Delta^2 / sigma^2`` times the term in units of ``Delta``. With the
channel-hardening estimate ``sigma^2 = N / D(k)`` of the post-ZF noise,
that is ``4 Delta D(k) / N`` times the term in units of ``x``, which is what
``M(k) 2^-e(k)`` and the Q3.12 format give.

Word formats in memory
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory word
     - bits
     - content
   * - channel row (3 x 64 bits)
     - 191:0
     - the stream's 192-bit row, already saturated
   * - sample beat (64 bits)
     - 47:0
     - the stream's 48-bit beat, already saturated (bits 63:48 are 0)
   * - Gram row (2 x 128 bits)
     - ``32k+15:32k``, ``32k+31:32k+16``
     - I and Q of ``S(i,k)``, 16-bit
   * - pair word (128 bits)
     - 11:0, 23:12
     - ``Pii``, ``Pjj``
   * -
     - 35:24, 47:36
     - ``PijI``, ``PijQ``
   * -
     - 59:48, 71:60
     - ``PjiI``, ``PjiQ``
   * -
     - 76:72
     - ``sh``
   * -
     - 91:77, 97:92
     - ``M(i)``, ``e(i)``
   * -
     - 112:98, 118:113
     - ``M(j)``, ``e(j)``
   * -
     - 122:119, 126:123
     - ``b(i)``, ``b(j)``
   * - MF entry (46 bits)
     - 22:0, 45:23
     - I and Q of ``Z(k)``

Schedule
--------

With ``LANES`` = 8, lane ``k`` serves user ``k`` in every kind of work. A
group has a period of 280 cycles (70 per subcarrier-symbol, against the
72 that the throughput target allows):

.. list-table::
   :header-rows: 1

   * - cycles of the period
     - projection of group g
     - array
   * - 0 to 31
     - loads ``r`` from the MF buffer, one entry a cycle, and clears ``x``
     - matched filter of group g+1, subcarrier 0
   * - 32 to 223
     - 12 pair steps of 16 cycles
     - fixed issue pattern below
   * - 224 to 247
     - LLR unit finishes the last pair
     - rest of the matched filter of group g+1
   * - 248 to 279
     -
     - one Gram chunk: a diagonal pass or one Gram row (32 ports) of the next set, or idle

The issue pattern inside each pair step is fixed:

.. list-table::
   :header-rows: 1

   * - cycle of the step
     - array use
   * - 0
     - pass 1 for subcarriers 0 and 1, lanes 0 to 3 and 4 to 7 (``Pii ri``, ``Pij rj``, ``Pji ri``, ``Pjj rj``)
   * - 1 to 3
     - matched filter
   * - 4 to 7
     - pass 2 for subcarrier 0 (``Gki ei`` then ``Gkj ej``), then subcarrier 1
   * - 8
     - pass 1 for subcarriers 2 and 3
   * - 9 to 11
     - matched filter
   * - 12 to 15
     - pass 2 for subcarriers 2 and 3

Each pass 1 of a subcarrier must read the ``r`` written by that
subcarrier's pass 2 of the previous step. The recurrence is 12 of the 16
cycles, so four cycles are spare for pipeline stages. The matched filter
keeps its accumulators across the interleaved slots, and the projection
sums its products outside them. The LLR unit takes ``x`` of pair ``q`` as
soon as the sweep-3 step of that pair has written it.

A period starts only when the next group's samples are complete in the
sample buffer, the bundle of group g+1 has its pair words, and the LLR unit
has read the estimates of the group before g. When no group waits in the
sample buffer, a period runs the projection of group g alone. Otherwise the
array runs pending Gram chunks back to back and the period waits. The LLR
unit starts the eight beats of a pair only while the egress FIFO has 16
free entries (``egress_room``), so a stalled LLR stream holds the LLR unit
and then the next period. A set's Gram work needs 9 chunks
per bundle (one diagonal pass and 8 rows) and starts when the whole set is
stored. The reciprocal unit computes the pair word of pair q once rows 2q
and 2q+1 are stored, in the background. The next bundle's diagonal pass
waits until all four pair words are written, because it replaces D(k) and
b(k).

The ingress learns that a set has seen its last group only at the first
beat of a symbol that switches sets. It therefore marks the first group of
the new set (``grp_set_last``), and the core frees the set of the group
before it (``set_done``) once that group has left the LLR unit. The first
group after a core reset is not marked.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - address
   * - channel banks
     - 12 x ``fakeram_256x64``, banks 0 to 3 of three macros (row bits 63:0, 127:64, 191:128)
     - bank ``2 * pair + bundle / 8``, address ``(bundle mod 8) * 32 + p``
   * - Gram rows
     - 2 x ``fakeram_256x128`` side by side (entries 0 to 3, 4 to 7)
     - ``set * 128 + bundle * 8 + i``
   * - pair words
     - 1 x ``fakeram_256x128``
     - ``set * 128 + bundle * 4 + q``
   * - sample buffer
     - 1 x ``fakeregfile_128x64``
     - ``half * 64 + s * 16 + beat``
   * - MF buffer
     - 1 x ``fakeregfile_32x46``
     - ``s * 8 + k``

``set`` is the bank pair (0 for A, 1 for B) that holds the channel set.
Every macro output is captured in a register beside the macro before it is
used. All macros read in one cycle, and a single-port read during a write
returns the old word. ``test_mode`` holds every chip enable and write
enable low.

Macro clock gates
~~~~~~~~~~~~~~~~~

Every macro clock pin has a clock gate of its own, behind its wrapper,
enabled in the cycle before the edge at which the macro is accessed, so
that a macro is clocked only when it is used.

.. list-table::
   :header-rows: 1

   * - macros
     - pin
     - gate
     - enable
   * - channel banks, Gram rows, pair words (15 single-port)
     - ``clk``
     - ``u_cg_macro``
     - ``macro_ce``
   * - sample buffer, MF buffer (two 1R1W)
     - ``wclk``
     - ``u_cg_wclk``
     - ``macro_we``
   * -
     - ``rclk``
     - ``u_cg_rclk``
     - ``macro_re``

Each gate is a ``det_cg`` on ``core_clk`` with ``test_mode`` on its test
enable, like the other gates of the memory wrappers, and its enable is the
same net as the enable pin that it clocks. ``macro_ce`` (``ce_q &
~test_mode``), ``macro_we`` and ``macro_re`` come from registers and are
stable for the whole cycle before the access. The gate's latch takes the
enable while ``core_clk`` is low, so the gate passes exactly the rising
edges at which the macro finds its enable high. Between accesses the macro
sees no edge and holds its read output, and the read capture registers
beside it load only in the cycle after a read. A single-port macro still
returns the old word when it reads during a write, since both happen at
its one edge. The two ports of a register file have gates of their own.

The request registers (``ce_q``, ``we_q``, ``re_q``) have no reset. A
gate therefore passes an edge during a core reset only to complete a
request made before the reset took effect. In the testbench runs such
edges fall only on the first two edges at which the reset acts. From then
on every gate stays closed until the first request after the reset, so no
gate passes an edge in the first cycle after a core reset. At power-up the
request registers, and with them the gates' latches, are unknown until
the first core reset has acted. In the four-state simulation a gated
macro clock is unknown at most at edges 1 to 4 (the reset acts from edge
3), as the macros' enable pins are, and no port output is unknown.

In ``shift`` mode ``test_mode`` opens every macro gate through its test
enable and holds ``macro_ce``, ``macro_we`` and ``macro_re`` low, so the
macros are clocked at the shift clock but never accessed. The gates hold
no flop and join no chain.

The clock tree stage takes each of these gates from the netlist as the
leaf driver of its macro pin, places it beside the pin and makes it an
ICGx8DC (`Clock tree`_). No gate takes its clock higher in the tree, so a
macro pin has the same levels of cells and wires as a flop.

The final database must hold at most about 5,000 hold cells (review row
DR-10), and ``make hold-cells`` fails above 5,000. The ECO stage keeps the
count down by taking out the delay cells that the routed wires no longer
need before it repairs hold (`Routing`_).

Clocks, resets and modes
------------------------

``core_clk`` (1.0 GHz) runs everything but the ring node. ``ring_clk``
(100 MHz) runs the ring node, its shadow and committed registers, and is
asynchronous to ``core_clk``. The two domains exchange only a pushed
configuration word and a status word, each a held word qualified by a
toggle that passes a two-stage synchronizer. The crossings are listed in
`Clock-domain crossings`_.

Each reset pin passes a two-stage synchronizer on its own clock, and the
logic behind it uses synchronous resets, because the kit's scan flops have
no asynchronous reset. Only control registers are reset. Datapath
registers that a valid bit qualifies are not. A reset of one domain leaves
the other running, as the interface note states for each port.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 1.0 ns, ``ring_clk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns

Clock-domain crossings
----------------------

Only the crossing block of the ring node (``det_ring_cross``, instance
``u_ring/u_cross``) has registers on both clocks, and exactly six signals
pass between them. Four
are toggles that go through ``det_sync2``, and two are held words that are
taken only when a synchronized toggle says they are stable. The reset pins
have their own synchronizers in the top level and are not part of this
section.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - scheme
     - launching register
     - capturing register
   * - push
     - ring to core
     - two-stage synchronizer
     - ``push_toggle``
     - ``push_sync`` (``meta``, ``q``)
   * - committed word
     - ring to core
     - held word, qualified by the push
     - ``held_cfg``, ``held_cfg_valid``
     - ``core_cfg``
   * - pull
     - core to ring
     - two-stage synchronizer
     - ``pull_toggle``
     - ``pull_sync`` (``meta``, ``q``)
   * - status request
     - ring to core
     - two-stage synchronizer
     - ``stat_req``
     - ``req_sync`` (``meta``, ``q``)
   * - status acknowledge
     - core to ring
     - two-stage synchronizer
     - ``stat_ack``
     - ``ack_sync`` (``meta``, ``q``)
   * - status word
     - core to ring
     - held word, qualified by the acknowledge
     - ``held_stat``
     - ``stat_copy``

All names are under ``u_ring/u_cross``.

Configuration push
~~~~~~~~~~~~~~~~~~

A write to ``COMMIT`` copies the shadow registers into ``held_cfg``, sets
``held_cfg_valid`` and flips ``push_toggle``, all at the ``ring_clk`` edge
that takes byte 3. On the core side ``push_seen`` follows the synchronized
toggle, and a difference between the two is a push. A push loads
``core_cfg`` from ``held_cfg`` when ``held_cfg_valid`` is set and is
ignored otherwise, so the core keeps the newest valid word. The new word
is on ``cfg_mod`` and ``cfg_noise`` three to five ``core_clk`` cycles after
the commit edge.

The word is stable whenever a push is taken:

- ``held_cfg`` and ``held_cfg_valid`` change only at ``ring_clk`` edges,
  at a commit or a ring reset.
- The core takes a push at the third ``core_clk`` edge after the toggle
  reaches the first synchronizer stage, about 4 ns after the ring edge and
  well inside the 10 ns ring period.
- Commits are four-byte frames, so they are at least four ring cycles
  apart.

``push_seen`` has no reset and follows the synchronizer during a core reset
as well. The first cycle after a core reset therefore never sees a stale
difference and never takes the word unqualified. A push that arrives
during a core reset is lost, and the pull below brings it back.

Pull after a core reset
~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears ``pull_toggle`` and a 5-bit counter, and the toggle is
set 32 cycles after the core leaves reset. The ring node synchronizes it
into ``pull_sync`` and ``pull_seen`` detects either edge. When
``held_cfg_valid`` is set, an edge flips ``push_toggle``, which pushes the
committed word again. A commit and a pull in the same cycle flip the toggle
once.

The wait is there because a toggle that changes twice within about one
ring period can be missed by the slow side. A reset takes the toggle from
1 to 0, and without the wait a short core reset would set it again before
the ring node had seen the 0. With the wait the toggle stays low for at
least 33 ``core_clk`` cycles, more than three ring periods, so every pull
is seen whatever the pattern of core resets. The cost is latency. The
committed word reaches the core at most about 80 ``core_clk`` cycles after
it leaves reset (32 cycles, 1 ns of path, four ring edges with one lost to
metastability, and four core cycles), which *Eupen-DET interface*
(Configuration binding) rounds to 100. The bound rests on the ratio of the
two clocks.

Gram work binds the word when it starts, so after a core reset it waits
for ``core_cfg_settled``. A 7-bit counter beside the pull counter sets it
at the first push that reaches the core after the reset, or 100 cycles after the core
leaves reset. A set that the ingress accepts from edge 4 is then bound to
the pulled word and not to the reset values.

A ring reset clears ``held_cfg_valid`` and ``push_toggle``. If the toggle
was set, the core sees a push with the valid mark low and keeps its word.
A pull that meets a low valid mark is not answered, so the core runs on
the reset values until the next commit. The core waits for an answer
only up to the 100-cycle bound.

Status refresh
~~~~~~~~~~~~~~

The ring node and the core run a two-phase handshake without pause.
``stat_req`` flips whenever the synchronized acknowledge equals it. The
core's ``stat_ack`` follows the synchronized request, and in the cycle in
which they differ the core loads ``held_stat`` with ``stat_symbols``,
``stat_framing``, ``stat_dropped`` and ``core_cfg``. When the acknowledge
comes back, the ring node loads ``stat_copy`` from ``held_stat`` and flips
the request again at the same edge.

- A round takes three ring cycles, so a copy is at most about six ring
  cycles old when it is read, against the 12 that *Eupen-DET interface*
  (Registers) allows.
- ``held_stat`` changes only in the core cycle in which ``stat_ack``
  changes. The ring node takes it two ring edges after the acknowledge
  reaches the first stage of ``ack_sync``, when it has been stable for at
  least 10 ns, and it does not change again before the request flips.
- During a core reset the handshake keeps running and ``held_stat`` takes
  the reset values at each request. A direct reset of ``held_stat`` would
  change it at any moment, possibly while the ring node is taking it.
  ``stat_ack`` has no reset, so a core reset never makes a false
  acknowledge.
- A ring reset clears ``stat_req`` and the copies. After it,
  ``stat_started`` holds back the first load, because ``held_stat`` may
  still hold a word from before the ring reset. The first fresh copy
  follows within five ring cycles.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - cleared by
     - value
   * - ``held_cfg``
     - nothing
     - last committed word
   * - ``held_cfg_valid``, ``push_toggle``, ``stat_req``, ``stat_started``
     - ring reset
     - 0
   * - ``stat_copy``
     - ring reset
     - reset values of the status registers
   * - ``core_cfg``
     - core reset
     - modulation 0x0000, noise 0x0100
   * - ``pull_toggle``, pull counter, ``settle_wait``,
       ``core_cfg_settled``
     - core reset
     - 0
   * - ``held_stat``
     - core reset, at the next request
     - reset values of the status registers
   * - ``push_seen``, ``pull_seen``, ``stat_ack``, synchronizers
     - nothing
     - follow their inputs

Timing constraints
~~~~~~~~~~~~~~~~~~

Each path from a launching register in the first table to its capturing
register carries ``set_max_delay -ignore_clock_latency 1.0`` and
``set_false_path -hold``. One nanosecond is enough for the held words,
because each is taken at least two clock edges after its toggle has been
sampled, and the toggle path has the same bound. No other path joins the
two domains, so the crossing check must find exactly these six.

Scan
~~~~

The ring domain of ``det_ring`` holds 214 flip-flops, and the ring reset
synchronizer in the top level adds two, which together make chain 16. The
core side of the crossing block holds 132 flip-flops in the core chains.
No chain may end on ``push_sync/meta`` or ``req_sync/meta`` (``core_clk``) or
on ``pull_sync/meta`` or ``ack_sync/meta`` (``ring_clk``).

Test structures
---------------

Every flop is a scan flop. Synthesis maps flops to ``DFFHQNx1``, and the
layout swaps them for ``SDFHx1`` and stitches 16 chains on ``core_clk``
(``scan_in[15:0]`` to ``scan_out[15:0]``) and one on ``ring_clk``
(``scan_in[16]`` to ``scan_out[16]``), so no chain crosses a domain and no
lockup latch is needed. Core chains are stitched by placement and by
clock-gate group and are balanced within 5%. The ring chain holds the ring
domain's flops (`Scan`_). ``SDFHx1`` has only an inverted output, so the
data inverts at each stage of a chain, and the scan shift simulation
accounts for it.

Clock gates are the kit's ``ICGx1`` cells behind the ``det_cg`` wrapper,
with ``scan_en`` on their test enable (``test_mode`` in the SRAM and
register-file wrappers), so every flop shifts in ``shift`` mode. Scan
shift never writes a macro (`Macro clock gates`_). The clock tree stage
copies a gate whose flops spread (`Clock tree`_), sizes every copy for its
load, and keeps each copy on the same clock, enable and test enable.

Floorplan
---------

The slice is one flat block on the M1 to M7 stack. Its floorplan follows the
data flow. Channel rows enter on the west edge and are stored in two rows of
channel macros along the north and south edges. The corridor between the
rows carries them east to the array, which sits under the Gram macros in the
north-east. The projection, the LLR unit and the egress fill the east strip
beside the LLR pins, and the ring node and the test logic sit at the south
edge east of the south macro row.

Outline
~~~~~~~

The outline is a rectangle 1.6 times as wide as high. The core holds the
synthesized cells and the macros at 52% utilization. We take the cell area
from the synthesized netlist with the cells' LEF sizes, before scan flops,
repair buffers and taps are added, and the macro area from the macros' LEF
sizes.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells (95,920 cells, 15,594 flops)
     - 12,888.2 um2
   * - macros (12 x 702.2, 3 x 1,404.5, 280.9, 102.1 um2)
     - 13,023.4 um2
   * - target core area, (12,888.2 + 13,023.4) / 0.52
     - 49,830 um2
   * - core height at 1.6 to 1, sqrt(49,830 / 1.6)
     - 176.47 um, 653.6 rows of 0.27 um
   * - rows
     - 653
   * - core
     - 282.960 x 176.310 um, 51.94%
   * - die, 655 rows high and 1.6 times as wide
     - 282.960 x 176.850 um

The die is a whole number of rows high plus one row of margin at the north
and south edges, which keeps the outermost rails and their vias inside the
die. Its width is then a whole number of 0.054 um sites as well, because
1.6 x 0.27 um is eight sites. Of the row counts near the target, the one whose
core comes closest to 52% is taken.

The architecture's estimate of about 6,500 um2 of cells, with a core of
about 245 x 153 um, is half of what synthesis of the whole RTL gives, so
every figure below is derived from the outline above.

The outline is fixed at RTL freeze (commit ``f05eb0c``) from the
synthesis in the table above, and ``flow/floorplan.tcl`` states it as
numbers. The floorplan stage reports the utilization that the present
netlist gives on it (51.98% for the register-keeping synthesis of the RTL
at freeze). An RTL change after freeze needs a reason from a report, a
review or a failing test, and is named with that reason in the commit that
makes it. Synthesis that keeps every RTL register (run record *Synthesis
that keeps every RTL register*) gives 96,389 cells, 15,672 flops and
22 um2 more, which the outline keeps.

The size is settled at 8 lanes. The lowest setting of ``LANES``, 6, would
still leave about 86,000 cells (run record *Sizing at the first
synthesis*) and cut the throughput by a quarter. The planned size is
therefore the frozen synthesis with the register-keeping setting, about
96,400 cells, in place of the estimate of about 50,000. The die area,
50,041.5 um2, is a goal of the sign-off limits.

The scan swap adds 0.073 um2 per flop (SDFHx1 against DFFHQNx1), about
1,140 um2 for 15,594 flops, and timing repair in global placement adds 3 to
12% of the cell area, depending on the netlist. The 52% binds the
synthesized netlist only. The placed design stands at 56%
(`Placement and scan`_).

Macros
~~~~~~

Macros are found by master and by the indices in their hierarchical names.
A channel macro's name holds its bank (0 to 3) and then its 64-bit slice of
the row (0 to 2). The pair-word macro has "pair" in its name, and the lower
Gram half "lo" or index 0.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation, pins
   * - banks 0 and 1 (set A)
     - north row, flush with the core's north edge, from x = 15.3 um
     - bank 0 MY (pins east), bank 1 R0 (pins west)
   * - banks 2 and 3 (set B)
     - south row, flush with the core's south edge, from x = 15.3 um
     - bank 2 MY, bank 3 R0
   * - Gram halves
     - north-east group, flush with the north edge, x = 153.7 to 197.1 um
     - lower half MY, upper half R0, facing each other
   * - pair words
     - back to back with the upper Gram half, x = 199.1 to 215.8 um
     - MY (pins east)
   * - sample buffer
     - corridor's east end, x = 141.3 to 149.6 um, centred on the die's height
     - MY (pins east)
   * - MF buffer
     - under the pair-word macro, flush with its east edge, 4 um below it
     - R0 (pins west)

Each row holds three pairs, and pair p holds slice p of both banks of the
row, so a slice's read data from both banks meets in one pin channel. In a
pair the two macros face each other across a 10 um pin channel, and pairs
stand back to back 2 um apart, so a row spans 134.3 um.

- Macro pins are on M4, so a macro's lower edge lies on a multiple of the
  0.048 um M4 pitch. A row flush with a core edge lies within 0.048 um of it.
- Every macro has a 2 um halo, and the rows are cut around it, so no cell is
  placed there. A pin channel keeps 6 um of rows between the halos.
- The M5 straps alternate VDD and VSS every 3 um. Every pin channel is
  centred half way between two straps, so its rows reach a strap of each net
  1.5 um inside the channel. The west strip gives way by up to 1.5 um for
  this (15.3 um here), and the gap in front of the north-east group is 2 to
  5 um for the same reason (4.1 um here).
- The sample buffer and the MF buffer draw 1.5 mW each from a small area, so
  each macro gets its own M5 straps at 1.2 um pitch.

The channel mouths get no soft blockages. A global route of the
placement, stopped before it resolves overflow, puts nearly all of its
overflow over the north-east group and the sample buffer, where only M6
runs east to west, and none at a channel mouth (run record *Global
placement: routability mode*). The full global route ends without
overflow.

Pins
~~~~

Pins are placed in a fixed order by the floorplan script. They keep clear of
the M5, M6 and M7 straps. A slot within 0.4 um of a strap centre goes to M4
or, on the south edge, to the next free position.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layers and pitch
   * - west
     - ``s_chan_tdata[191:96]``, the ``s_samp`` stream (user, last, valid,
       ready, data), ``s_chan_tdata[95:0]``, then the channel handshake
       (user, last, valid, ready), 252 pins with the samples centred on the
       die's height
     - M4 and M6 alternating, 0.5 um
   * - east
     - ``m_llr`` (user, last, valid, ready, data), 57 pins centred
     - M4 and M6, 1 um
   * - south
     - ``core_rst_n``, ``ring_rst_n``, ``ring_in``, ``ring_clk``,
       ``ring_out``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``,
       57 pins from 4 um east of the south macro row
     - M5 and M7, 1 um
   * - north
     - ``core_clk`` at x = 1.5 um, within 5 um of the north-west corner
     - M7

The samples sit at mid-height, on the sample buffer's line across the
corridor. ``ring_clk`` sits among the ring pins, so that its small tree stays
beside the ring node.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - share of tracks
   * - M1, M2
     - rails on every row, M2 following M1, 18 nm
     -
   * - M5
     - vertical, 0.12 um, VDD at 3 + 6n um, VSS at 6n um, 1.2 um pitch over
       macros, and 0.408 um at 1.2 um pitch over the register files
     -
   * - M6
     - horizontal, 0.544 um, VDD at y = 3 + 6n um, VSS at y = 6n um
     - 23.4%
   * - M7
     - vertical, 0.544 um, VDD at 3 + 6n um, VSS at 6n um
     - 23.6%

The M7 straps are the block's supply pins. The macros' M4 supply stripes
connect to the M5 straps above them. The register files draw several times a
channel macro's power density, and sign-off adds their clock power to the
plan's figure (7.0 mW each), so their M5 straps are wide and run out to the
halo's edge. The M6 and M7 straps are 0.544 um wide for the same reason.
With 0.416 um straps and the macro grid's narrow M5 over the register
files, the MF buffer's pins drop 3.04% in sign-off (run record *Grid: drop
at the MF buffer and the VSS edges*). The V6 cuts between M6 and M7 are
spaced at 78 nm, because the default array puts them 34 nm apart and the
deck wants 45 nm. A track counts as taken where a minimum-width wire on it
would break the 72 nm spacing to a wide strap, and the pdn stage stops if
either layer passes 25%.

Supply enters at feed points on the M7 straps, VDD at (15 + 30k, 15 + 30m) um
and VSS at (30k, 30m) um inside the die, 54 VDD and 45 VSS points. The
sign-off configuration lists them, from a file that the pdn stage writes and
checks against the committed copy.

The pdn stage estimates the static drop before placement with the plan's
figures at 0.7 V: 3 mW per 256x64, 5 mW per 256x128, 1.5 mW per register
file and 50 mW of logic and clock spread evenly over the rows.

.. list-table::
   :header-rows: 1

   * - net
     - worst drop
     - average drop
     - where
   * - VDD
     - 7.9 mV (1.13%)
     - 3.4 mV
     - north-east corner
   * - VSS
     - 12.2 mV (1.74%)
     - 4.3 mV
     - west edge, where no VSS feed lies west of x = 30 um

Both stay under the 21 mV limit. The estimate leaves out the macros' own
clock power (2.7 mW per clock pin at 1 GHz in their timing views), which
sign-off counts on top of the plan's figures. Sign-off's drop on the routed
design is given in *Eupen-DET integration notes* (Figures of release 2.0).
Every drop figure rests on typical-only macro views and is an estimate.

Placement and scan
~~~~~~~~~~~~~~~~~~

Global placement is timing-driven at a target density of the cells' share of
the free rows plus 0.10 (0.53). The routability mode is off, because it
adds about seven minutes and gives the same global route (run record
*Global placement: routability mode*). The global placement stage ends
legalized and with every supply pin connected, because the CI flow stops
there and judges macros and supplies. The place stage then repairs slew and
load (``repair_design``) and places in detail. Placed timing is taken at the
slow corner with ideal clocks, the SDC's 5% derates and 30 ps of setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - placed design (place stage of release 2.0)
     - value
   * - cells and macros
     - 27,875 um2, 56% of the core
   * - worst setup slack
     - -130.8 ps
   * - total negative slack
     - -4.7 ns
   * - worst hold slack at the fast corner, before the tree
     - -19.5 ps
   * - worst setup and hold slack after the tree and the repair on global
       routes
     - +0.2 ps and +9.1 ps, no overflow

The figures are the runs table's rows ``r2-place-2`` and ``r2-grt-1``
(run record *Clock tree of release 2.0: top nets at strap crossings*).
Timing repair is not part of the place stage. Setup is repaired after the
tree on the global routes (`Balancing and routing`_).

The lanes, the projection and the diagonal pass share 200 to 470 nets
between each pair and together hold about 10,600 um2 of cells, so at the
placement density they span about 220 um of the corridor. In the
placement that run record *Global placement: routability mode* measures,
the lanes spread over most of the corridor rather than under the Gram
macros, the pair word's broadcast from ``u_core.u_proj.pw`` to the
projection sums spans about 170 um, and the global route's wires add about
180 ps to that path. No placement regions are used. Regions that hold the lanes between the
channel rows and the projection east of them do not shorten the
broadcast, and the fenced global placement diverges (GPL-0307) at 21%
more wire length (run record *Placement: lane and projection regions*).

The place stage gives every data port a buffer at its pin (279 inputs and
84 outputs). ``test_mode`` reaches 104 pins of the synthesized netlist, 70
of them clock-gate test enables. It gets a buffer at its pin and a tree
from ``repair_design`` with its case analysis lifted, as ``scan_en`` does
ahead of the clock tree.

Scan flops (SDFHx1) replace every DFFHQNx1 before placement. After global
placement the flops are ordered per clock domain, clock-gate group by
clock-gate group in the order of the groups' centres
along a Hilbert curve, and each group's flops along the curve. The gate
group (290 of them) stands in for the clock leaf until the tree is built.
The 16 ``core_clk`` chains are equal shares of that order, and the ring
domain's flops form chain 16. A flop whose data comes from the other clock
domain or from a reset pin is a synchronizer's first stage (six in the
netlist) and never ends a chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 15
     - ``core_clk``
     - 967 or 968 (within 0.1%)
   * - 16
     - ``ring_clk``
     - 216

The order, length and parity of each chain are written beside the placed
database for the scan shift simulation.

Clock tree
~~~~~~~~~~

``core_clk`` enters on M7 at the north-west corner, and every sink is at
most 460 um of Manhattan distance away from it. The tree is laid out by
script, so that every sink sees the same number of cells and wires of
about the same length:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - drives
     - wire
   * - pin driver
     - one BUFx12f beside the pin
     - the spine's first repeater, about 100 um down the west strip
     - M6 and M7, minimum width, 96 nm spacing
   * - spine
     - a BUFx12f at the corner and a BUFx16f at the root of the H
     - the root, about 166 um east; the root drives the H's four level-1
       buffers through arms of about 70 and 44 um
     - as above
   * - H level 1
     - four BUFx16f
     - four level-2 buffers each, arms of about 35 and 22 um
     - as above
   * - H level 2
     - 16 BUFx12f
     - four taps each, arms of about 18 and 11 um
     - as above
   * - taps
     - 64 BUFx24, one for each group of about four branch buffers
     - about four branch buffers within a 35 x 22 um tile
     - as above
   * - branches
     - BUFx16f
     - at most 8 leaf drivers within 50 um
     - M2 to M7
   * - leaf drivers
     - the clock gates (ICGx5 up to 12 fF, ICGx8DC above and at every
       macro clock pin), a BUFx16f for every group of ungated flops
     - at most 24 flops within 28 um, or one macro pin
     - M2 to M7
   * - leaf wires
     -
     - flop and macro clock pins
     - M2 to M7

The H is built from the bottom up over the branch buffers: they are cut at
their median along the longer side of their box six times, or fewer for a
group of at most five within 45 um (width plus height), and each group gets
a tap at its centre. Each cut's point lies midway between the points of its
two halves, so that its two arms are equally long. The points of the
second and fourth cuts get a buffer, and the other cuts' points are branch
points of their buffer's net, so every net of the H has four loads at the
ends of equal arms. The spine joins the pin to the root of the H: straight
down the west strip, which holds no macro, to the root's row, and straight
east to the root, with a repeater at the corner and at most 180 um between
repeaters, so that every spine net is one straight wire between two pins.
Every buffer of the top goes to the nearest free point outside the macros
and their halos. All clock cells are SLVT.

The top nets are minimum width. The kit's extraction rules hold one width
per layer, so a wider wire has the minimum wire's resistance there and only
adds capacitance. They keep 96 nm from every other wire, which the rules do
see as less coupling: with a neighbour on each side at that distance a wire
has 0.096 fF/um on M6 and 0.113 fF/um on M7, where at the minimum spacing it
has 0.217 and 0.246, and at 160 nm 0.075 and 0.089. The 96 nm rule takes
three tracks of 64 nm, and 160 nm would take five for another fifth less
capacitance. Two parallel minimum-width wires of one net would halve the
resistance, but each carries a wire's capacitance and the router lays a
net as one wire, so the tree does not use them. They have not been tried.

A clock gate drives its own flops, with no buffer behind it. A gate whose
flops spread over more than 24 flops or 28 um (width plus height of their
bounding box) is copied, its flops are cut in halves along the longer side
until every group fits, and each copy sits at its group's centre on the
same clock, enable and test enable. The gate is sized for the group's load,
pin capacitance plus a Steiner estimate of the wire at 0.2 fF/um, so that
its delay at SS stays near 35 ps and its slew at TT below 50 ps. A BUFx16f
has about the same delay as an ICGx8DC at these loads, so ungated flops and
gated ones reach their pins at about the same time.

Each of the 19 macro clock pins is driven by its own gate from the RTL
(`Macro clock gates`_). The tree stage moves that gate beside its pin and
makes it an ICGx8DC, because the pin alone is 25 fF, and the gate hangs on
a branch like the other leaf drivers, so that the pin is on the leaf
level. The stage stops on a macro clock pin without a gate of its own and
on a macro gate that drives any other pin.

Budget
^^^^^^

``scripts/clock_budget.py`` derives the budget from the kit's SLVT SS
Liberty and its extraction rules, and its figures follow. Every wire has
the extraction rules' resistance, 11.88 ohm/um on M6 and 12.51 ohm/um on M7,
and 83 ohm for the via stack from M1 to M7 at each pin. A cell's delay is
the Liberty table's at the load of its wire and pins, a wire's the Elmore
delay along the path to its farthest load, and the SDC's 5% late derate
applies to both.

A repeated wire, with the best spacing of repeaters (ps per 100 um at SS):

.. list-table::
   :header-rows: 1

   * - spacing to neighbours
     - BUFx12f
     - BUFx16f
     - BUFx24
   * - 32 nm, a neighbour on each side (0.231 fF/um)
     - 50.9 (100 um apart)
     - 52.1 (110 um)
     - 55.3 (110 um)
   * - 96 nm (0.104 fF/um)
     - 32.5 (150 um)
     - 33.7 (150 um)
     - 36.4 (170 um)

The BUFx24 has the same 2.3 fF input as the BUFx16f and BUFx12f but more
delay of its own, so it pays only on loads above about 60 fF. The path from
the pin to the farthest tap is about 430 um, which at 32.5 ps per 100 um
needs three repeaters and about 140 ps; the H's three levels of four loads
each add their own cells. With 96 nm spacing the levels come to:

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - its net
     - cell + wire at SS
     - budget
   * - pin driver
     - BUFx12f
     - 98 um to the corner
     - 22.7 + 10.7 ps
     - 25 ps
   * - spine
     - BUFx12f at the corner, BUFx16f at the root
     - 166 um to the root; the H, 316 um to four loads
     - 25.6 + 25.3 + 38.2 ps
     - 100 ps
   * - H level 1
     - BUFx16f
     - the H's arms, 70 and 44 um; own H, 158 um, four loads
     - 18.1 + 32.4 ps
     - 50 ps
   * - H level 2
     - BUFx12f
     - 80 um, four loads
     - 7.4 + 25.1 ps
     - 35 ps
   * - taps
     - BUFx24
     - 60 um, four branch buffers
     - 3.7 + 27.8 ps
     - 35 ps
   * - branches
     - BUFx16f
     - 8 leaf drivers within 50 um
     - 3.5 + about 30 ps
     - 35 ps
   * - leaf drivers
     - ICGx5, ICGx8DC, BUFx16f
     - 24 flops and their wire, 20 fF
     - 36.5 ps measured
     - 37 ps
   * - leaf wires
     -
     - flop pins, 0.5 fF each
     - 2.3 ps measured
     - 3 ps
   * - total on the tree stage
     -
     -
     - 316 ps with the budgets of the last three levels (latest sink
       295.3 ps as measured)
     - 320 ps
   * - detailed routing
     -
     -
     -
     - 30 ps
   * - total
     -
     -
     -
     - 350 ps

A level's figure runs from its input net to its output, as the tree stage
measures it: the latest output arrival of the level's cells less that of
the level before. The measured figures are the tree stage's on global
routes (run record *Clock tree of release 2.0: top nets at strap
crossings*). A tap serves about four branch buffers, so a branch net
stays short and the branch cell alone is given 35 ps.

The cells are chosen on trials of the tree stage on global routes (run
record *Clock tree of release 1.2: spine and H on minimum-width, spaced
wires*). A BUFx12f at the pin and at H level 2, with a BUFx16f at the
root and at H level 1, gives the latest sink 10 ps earlier than BUFx24
throughout, and the taps are 2 ps faster as BUFx24 than as BUFx16f.

The skew budget of 80 ps is split into 45 ps for the balanced tree on
global routes and 35 ps for what detailed routing adds; the tree stage's
balancing aims at 45 ps and must leave at most 50.

The tree stage estimates the top nets' wires with the extraction rules'
resistance and, for M6 and M7, the capacitance that the rules give under
the spacing rule, 0.096 and 0.113 fF/um, in place of the platform's 0.176
and 0.147 for wires at any spacing. Its level report and balancing use
that estimate; its timing repair uses the platform's, which M6 and M7
signal wires at the minimum spacing also face. It prints each level's
latest output arrival beside this budget (``clock level:`` lines), the
length of every top net on each layer (``clock route:`` lines), and fails
when a top net runs more than 20% and 10 um past its planned length (the
sum of its arms) or a top net has lost its rule in the database. The
global router can drop the rule from its own route of a net (GRT-0273),
which it must do where a load pin lies under a crossing of an M6 and an M7
strap, but the rule stays on the net, and the detailed router keeps it.

Balancing and routing
^^^^^^^^^^^^^^^^^^^^^

The global router keeps a clock net that feeds no register within the
clock layers and fills them from the bottom. Only the top's nets (spine, H
and taps) are left as clock nets, and the clock layers are M6 and M7 in
the tree stage and in global routing, so the top runs there. Every other
net of the tree is routed as a signal.

The tree is balanced on the global routes of the stage itself. Every sink
belongs to the leaf driver whose net it is on. Each round puts BUFx4f
buffers in front of the leaf drivers whose sinks start more than 45 ps
ahead of the latest sink, as many as the branch's own latest sink allows,
and routes them incrementally. The latest sink sets the insertion delay,
because balancing can only delay.

``ring_clk`` runs at 10 ns in both modes, so its tree only has to meet
slew. A BUFx16f beside its pin drives a branch level of BUFx16f, each
with at most eight of the ring's clock gates and leaf buffers within
50 um, which are grouped and sized as on ``core_clk``. A single driver for
all of them leaves 121 ps of clock slew at TT on the ring's gates (run
record *Clock tree on the 0.544 um grid: top nets and M6/M7 capacity*).
Insertion delay and skew are taken over every ``core_clk`` sink, flops and macro clock
pins, at SS and FF, with the SDC's derates, by ``scripts/clock_report.tcl``.

After the tree the SDC is read again with propagated clocks, so that the
port budgets count from the mean clock arrival. Setup is repaired at SS on
the global routes, and hold at FF with 10 ps of margin, in ``func`` and then
in ``shift``, on the placement estimate, because on global routes the
resizer reroutes the design after every hold buffer. In ``shift`` the flow leaves ``scan_en`` free, because a
clock gate whose test enable is held at 1 passes no clock edge in OpenSTA
and its flops would go untimed. The kit's HB delay cells are freed for hold
repair.

The place stage leaves ``scan_en`` on one net from its port to about
16,000 pins. ``buffer_ports`` and ``repair_design`` skip an input under
case analysis, so the tree stage puts a BUFx4 at the port and lets
``repair_design`` build the net's tree with the case analysis lifted.

Routing
~~~~~~~

Signals route on M2 to M7, and the top of the clock tree on M6 and M7.
Global routing takes the kit's 25% off M2 to M5 and nothing off M6 and M7,
where the top's spacing rule takes three tracks beside the 0.544 um
straps. The global route uses 18% of M6 and 2% of M7. Global routing must
end without overflow and with every top net carrying its rule
in the database, or the stage stops before detailed routing; the tree and
ECO stages check the rule too. Slew, load, setup and hold are repaired once
more on the global routes, and the repaired database is kept (``7_grt``)
so that detailed routing can start again from it. ASAP7's technology LEF
has no antenna rules, so ``check_antennas`` must find nothing. The router's
DRC markers are counted and reported, and sign-off's routing and DRC checks
judge what the final stage leaves.

The ECO stage (``flow/eco_cells.tcl``) works on the routed database with
the route stage's extraction. The tree and global route stages repair hold
with 10 ps of margin on estimated wires, and with the routed wires many of
their delay cells are no longer needed. The stage therefore first takes
out every delay cell whose worst hold path, in ``func`` and in ``shift``
with ``scan_en`` free, keeps 10 ps of hold without it. The paths through a
chain of delay cells, each of whose outputs feeds only the next, are the
same at every cell, so the chain's worst slack is shared out from its last
cell upwards. Where a cell went, or the database still misses hold in
either mode or has slew or load misses, the stage runs ``repair_design``,
hold repair with the same 10 ps of margin in both modes, and a delay cell
at any endpoint that hold repair leaves, with the existing cells locked.
The margin is that of the tree and global route stages, whose repair
leaves most endpoints between 10 and 15 ps after the route, and a wider
one gives each of them one more delay cell (run record *Release 2.0*). It
covers the wires of the changed nets, which the stage can only estimate.
With 5 ps the worst endpoint comes out at -3.6 ps at FF after the route
(run record *ECO with new cells on the routed database*). Every signal
net then loses its wires and is routed again from its global route
(``flow/eco_route.tcl``), so that the top nets are laid under their rule
again. A route that stops on a pin without an access point (DRT-1231)
takes that net's wires off as well and runs again, up to three times, and the stage fails on any router
marker or open net. Where nothing misses, the routed database goes on
unchanged.

The router does not know the kit's corner-to-corner rule for V1 cuts
(V1.S.2, 23 nm), and some cells, the ICGx8DC clock gates among them, have
V1 cuts of their own inside their pins. The vias stage (``8_vias``,
``flow/eco_vias.tcl``) searches the ECO's routed database for pairs of V1
cuts, one of them routed, closer than 23 nm corner to corner. It moves
the cell of each pair by the fewest free sites, up to three, or mirrors it
in its place, takes the wires off the cell's nets and the top nets of the
tree, and routes them again, with the same handling of pins without
access points. It fails on a pair of two routed cuts, on a router marker
and on any pair left after the route.

The final stage reads the extraction of the vias stage's database (OpenRCX,
the kit's rules) and repairs setup by flavour swaps alone: a cell's LVT,
RVT and SLVT flavours share footprint and pins, so no cell moves and no
wire changes. ``flow/eco_swaps.tcl`` finds the swaps in a session of its
own, because swaps made under the global router's incremental mode drop
the cells' wires, and the stage applies the list with odb and fails if any
net loses its wires. It then fills every row with FILLER cells of all
three flavours, and writes the database and the DEF before it extracts
again for the reports.

KLayout streams the GDS with the reduced stack's layer map, every cell an
instance, pins on datatype 251 and their labels on datatype 2. The fake
macros have no layout in the kit and stay empty cells. A script fails on any
shape on M8, M9, V7, V8 or V9 and on a GDS that it cannot read.

Checks
~~~~~~

A check in CI holds the globally placed database and the flow's settings to
this plan and fails on any miss or on anything it cannot read: utilization
(52 +- 0.5% from the netlist, aspect 1.6), keep-outs (2 um halos with no
row and no cell inside), pin sides (``core_clk`` within 5 um of
the north-west corner), macro orientation and the 10 um pin channels, the
17 chains traced in the database against the written order (core chains
within 5%), and routing layers (nothing above M7, M7 as the top routing
layer in the database and the flow). The check fails on each of the six
items when a fault is put into that item of a loaded copy (run record
*Floorplan and scan check on a faulty copy*).

Measured loss
-------------

We measure the loss with ``make model-check``, which runs
``model/check_model.py``. It runs the model on every test case and
compares the fixed-point estimate ``x`` (in units of 4096) with two results
in double precision from the same saturated inputs: exact ZF, and the
three-sweep projection of the section Function with the same ``w``. The
first comparison gives the whole loss and the second the loss of the
number formats alone. SQNR is the power of the ZF estimate over the power
of the difference, per user over all subcarrier-symbols of a case. The
channel cases draw a Rayleigh channel for 32 ports and 8 users, and their
noise is set for a post-ZF SNR that suits the users' modulations.

``make model-check`` prints these figures for every user of every case.
The table gives the worst user of each channel case and the symbol errors
over all its users. Users 1, 4 and 5 of the case absent have no channel
and are left out of its figures. No pair of the channel cases enters the
branch of the scaled clamp. The cases fullscale, smalldet, branch and
singular are not channels. They force rails into ``H`` and ``y``, give
users a channel of a few LSBs or put pairs into that branch, so only their
bits and their pair steps are checked.

.. list-table::
   :header-rows: 1

   * - case
     - subcarrier-symbols
     - post-ZF SNR (dB)
     - SQNR against ZF (dB)
     - SQNR against projection (dB)
     - symbol errors, fixed-point and ZF
   * - workload
     - 432
     - 20.3 to 27.0
     - 23.3
     - 46.1
     - 43 and 37
   * - short
     - 192
     - 14.8 to 18.3
     - 29.0
     - 46.2
     - 6 and 6
   * - modall
     - 96
     - 9.5 to 14.3
     - 27.7
     - 47.9
     - 25 and 18
   * - cfgchange
     - 96
     - 12.3 to 17.6
     - 28.5
     - 46.9
     - 56 and 57
   * - strong
     - 48
     - 20.5 to 32.9
     - 22.8
     - 38.1
     - 13 and 5
   * - weak
     - 48
     - 26.4 to 47.7
     - 11.1 (user 5)
     - 27.8 (user 5)
     - 45 and 1
   * - wide
     - 384
     - 18.7 to 26.4
     - 23.5
     - 39.4
     - 74 and 58
   * - realign
     - 192
     - 6.4 to 10.0
     - 28.2
     - 45.9
     - 25 and 24
   * - absent
     - 48
     - 21.3 to 26.3
     - 39.9
     - 44.7
     - 1 and 1
   * - steady
     - 720
     - 9.1 to 10.6
     - 27.7
     - 48.2
     - 24 and 25
   * - bind
     - 24
     - 26.0 to 28.5
     - 30.2
     - 49.4
     - 11 and 6
   * - late_sets
     - 144
     - 25.0 to 28.2
     - 26.9
     - 48.2
     - 37 and 16

What the figures show:

- The number formats cost little. Outside the weak case every user keeps
  an SQNR against the projection at least 16.9 dB above its post-ZF SNR,
  so the fixed-point loss is below 0.1 dB.
- The three sweeps cost most of the loss. For every user but user 5 of
  the weak case the projection in double precision is itself only 22.3 to
  58.1 dB from ZF, and where it is below 40 dB the fixed-point result
  follows it to within 0.8 dB. Users 4 to 7 of the workload (64-QAM and
  256-QAM) make 43 symbol errors where ZF makes 37.
- User 5 of the weak case, 20 dB below the others in 256-QAM, reaches only
  11.1 dB against ZF, and the projection in double precision gives
  10.8 dB. Its first estimate carries the strong users' interference,
  scaled up by the 20 dB, and three sweeps do not remove it. The Q3.12
  rounding of the strong users reaches it the same way, which limits its
  SQNR against the projection to 27.8 dB, a loss of 2.4 dB at its post-ZF
  SNR of 26.4 dB. The pair orders that we modelled reach at most 25.9 dB
  in double precision after three sweeps (run record *Relaxed pair step:
  model study*).
- Users 0, 1 and 3 of the strong case and user 0 of the wide case come
  out 38.1 to 39.9 dB from the projection, just under the check's 40 dB.
  The cause is the 14-bit rail of the pass-1 step ``di``, which the relaxed
  step reaches more often than the plain step.

The relaxed step gains on every channel case. ``make model-check`` also
runs each channel case with the plain step (``w = 1``) and prints the
worst user at both weights. The worst user gains 1.6 to 18.2 dB against
ZF, and user 5 of the weak case 5.5 dB. The check prints the smallest
gain as ``FIGURE detection_gain_db`` and fails below its goal of 1 dB.
With one to three users scheduled, each in a pair of its own, the relaxed
step is worse than the plain step, because a user alone in its pair is
solved exactly by the plain step (review finding RX-2).

The check fails when the double-precision ZF differs from numpy's solver
by more than 1e-9 of the largest estimate, when any user of a channel
case has an SQNR against the projection below 40 dB, when a user
without channel has an estimate other than 0, when user 5 of the weak case
has an SQNR against ZF below 30 dB, when a Gram diagonal of operands at
-2048 is not positive, when a pair has a contraction of 1 or more, or when
a committed case file differs from the generator's output. ``make
model-check`` reports a failure that a row of ``signoff/pending`` names as
a listed miss. The listed misses are user 5 of the weak case on both of
its limits, the four users of the strong and wide cases above, and six
pairs of the case ``singular`` (`Part shift for each row`_).
