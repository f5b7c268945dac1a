Always-contracting pair step: model study
=========================================

When the free shift ``sh = n - 1 - s`` of a pair falls below 0, release 1.3
sets ``s = n - 1`` and ``sh = 0`` (plan, Fixed-point algorithm, Pair
inverses). Each part of ``P`` is then too large by ``2^-sh`` and saturates
on its own, and the pair step can stop contracting (review row RX-1). We
modelled two replacements at ``w = 9/8``, bit for bit, with everything else
as in release 1.3 (plan, Relaxed pair step):

- Form (a), the scaled clamp, keeps ``s = max(len(m) - 11, 0)`` and sets
  ``sh = 0``. No part saturates, and the step is the relaxed step scaled by
  ``2^sh``.
- Form (b) k is form (a) with pass 1 shifted left,
  ``di = sat14((Pii ri + Pij rj) << min(-sh, k))``. We modelled shifters of
  k = 1, 2 and 3 bits. Below ``-k`` the rest of the step is scaled as in (a).
  In the families no pair lies below -3, so there (b) 3 is also the
  unlimited shifter.

For a weak user beside a strong one we also modelled a per-row shift on
top of form (a), and an erasure of pairs whose raw determinant is 0 or
below (section Weak user beside a strong user).

Run
---

The figures come from one command, which ran for 2 min 51 s::

    OMP_NUM_THREADS=4 python3 model/relaxation.py --study contraction

``--release-cases`` defaults to the cases of release 1.3's patched copy
(``build/eco/tests/cases``), which add ``smalldet`` to the ten of release
1.2. The draws are those of the run record *Relaxed pair step: model
study*:

- the selection draw, seed 7001, two sets of 48 channels;
- the partial loads, seed 7002, 27 sets of 32 channels;
- the three families of seed 7003, 400 noise-free channels each.

The weak-user family of seed 7005 is new here and is described in that
section.

SQNR is taken against double-precision ZF, as in that record. For a case
or draw set it is the worst and the mean user over the whole set. For a
family it is taken per channel, over the two users of every pair in the
branch. With release 1.3's clamp the model gives every line of the
``llr.hex`` of all 11 cases. Form (a) gives them too on the 10 cases
that have no pair in the branch.

The study exits with 1 when the case folder is missing, empty or short of a
case. It also exits with 1 when a case cannot be read or release 1.3's
clamp misses its ``llr.hex``, when form (a) leaves a part at the rail or a
pair whose determinant is not clamped at ``max|eig| >= 1``, when the
arithmetic split below misses its identities, or when a figure is not
finite. Pairs of the seed 7005 family that form (a) leaves at 1 or more
are reported as figures and do not fail the study. With a missing folder,
and with 1 taken off ``s`` in the scaled clamp, it ended as follows::

    $ python3 model/relaxation.py --study contraction --release-cases <missing folder>
    FAIL release 1.3 cases: <missing folder> is not a folder
    contraction study FAILED
    $ python3 model/relaxation.py --study contraction --break clamp
    FAIL smalldet: 3 pairs in the branch have a part at the 12-bit rail with the scaled clamp
    FAIL pair (0,1) alone: 110 pairs do not contract with the scaled clamp (largest max|eig| 1.7117)
    FAIL pair (0,1) alone: 112 pairs in the branch have a part at the 12-bit rail with the scaled clamp
    ...
    contraction study FAILED

The default study (``python3 model/relaxation.py``) still prints exactly
what it printed before.

Pairs in the branch
-------------------

No pair of the selection draw or the partial loads takes the branch.
Among the cases only ``smalldet`` does, in three pairs. Free ``sh`` never
exceeds 31 in any case or draw, and its lowest value is -10 (``smalldet``).
Contraction is ``max|eig(I - P G 2^(left-sh-16))|``, with ``G`` the exact
``conj(S)`` block of the pair, over every pair in order. Only the users
that pass 2 can move are taken (``S(k,k) >= 2``), because ``rnd(S(k,k), 2)``
is 0 for ``S(k,k)`` of 0 or 1 and such a user would show an eigenvalue of
1 whatever ``P`` is. The number of pairs at 1 or more is in parentheses
where there are any.

.. csv-table:: Pairs by free sh at w = 9/8, and the largest contraction
   :header: "source", "pairs", "-1", "-2", "lower", "release 1.3", "(a)", "(b) 1", "(b) 2", "(b) 3"

   "pair (0,1) alone", "1,600", "75", "32", "5", "1.712 (110)", "0.940", "0.879", "0.759", "0.623"
   "20 dB down, user 2", "1,600", "57", "34", "4", "1.252 (88)", "0.868", "0.737", "0.473", "0.195"
   "30 dB down, user 2", "1,600", "37", "9", "1", "1.125 (35)", "0.860", "0.720", "0.440", "0.133"
   "smalldet", "4", "0", "0", "3", "1.049 (1)", "0.999", "0.998", "0.996", "0.992"
   "other 10 cases", "148", "0", "0", "0", "0.129", "0.129", "0.129", "0.129", "0.129"
   "selection draw", "384", "0", "0", "0", "0.133", "0.133", "0.133", "0.133", "0.133"
   "partial loads", "3,456", "0", "0", "0", "0.150", "0.150", "0.150", "0.150", "0.150"

Release 1.3's clamp puts a part of every pair in the branch at the rail
(112, 95, 47 and 3 pairs). Form (a) and form (b) put none there.
Form (a) makes every pair of these sources contract. Pair (6,7) of
``smalldet``, at a free ``sh`` of -10, comes closest. Its stored block has
``sii sjj - Re(sij sji) = 0``, so its determinant is clamped to 1 and ``P``
is no inverse of it. User 6 has ``S(6,6) = 1`` and is not taken, and user 7
alone gives 0.999 with (a). With both users taken, as in the first run of
this study, the pair gave 1.0005, so a model check that takes every
present user still fails on it.

Choice between (a) and (b)
--------------------------

The rule was fixed in the *Release 1.4 change plan* before any figure.
Its model half builds (b) only if, at ``w = 9/8``, it raises the worst user of a branch
family, of the selection draw or of a case by 3 dB or more over (a), and
lowers none by more than 0.1 dB. The cases and draw sets outside the table
have no pair in the branch, so every form gives them the same figures.

.. csv-table:: SQNR against ZF at w = 9/8 (dB), worst / mean user
   :header: "source", "users", "release 1.3", "(a)", "(b) 1", "(b) 2", "(b) 3"

   "pair (0,1) alone", "224", "-18.2 / -7.6", "1.6 / 10.3", "0.6 / 7.6", "-3.2 / 6.0", "-6.2 / 5.9"
   "20 dB down, user 2", "190", "-17.1 / -0.9", "-4.8 / 4.2", "-3.1 / 5.7", "-2.0 / 4.8", "-4.5 / 4.7"
   "30 dB down, user 2", "94", "-16.1 / 1.9", "-5.1 / 5.2", "-2.8 / 6.7", "-0.9 / 6.2", "-2.6 / 6.2"
   "smalldet", "8", "0.0 / 5.7", "0.0 / 5.4", "0.0 / 5.5", "0.1 / 5.6", "0.1 / 5.7"
   "draw set 0", "8", "27.1 / 31.9", "27.1 / 31.9", "27.1 / 31.9", "27.1 / 31.9", "27.1 / 31.9"
   "draw set 1", "8", "14.8 / 29.8", "14.8 / 29.8", "14.8 / 29.8", "14.8 / 29.8", "14.8 / 29.8"

::

    Rule, model half, (b) 1 against (a): largest raise of a worst user +2.3 dB (pair (0,1) 30 dB down, user 2), largest fall -1.0 dB (pair (0,1) alone): does not hold
    Rule, model half, (b) 2 against (a): largest raise of a worst user +4.2 dB (pair (0,1) 30 dB down, user 2), largest fall -4.8 dB (pair (0,1) alone): does not hold
    Rule, model half, (b) 3 against (a): largest raise of a worst user +2.5 dB (pair (0,1) 30 dB down, user 2), largest fall -7.8 dB (pair (0,1) alone): does not hold
    RULE model half: holds for no form (b), so form (a)

The model half does not hold for any shifter, so form (a) is built
whatever the timing half gives. Only (b) 2 raises a family by 3 dB, and it
costs the pair-alone family 4.8 dB at its worst user and 4.3 dB at its
mean. Against release 1.3's clamp, form (a) raises the worst user of the
three families by 19.8, 12.3 and 11.0 dB.

The timing half was measured on release 1.3's final database with
``eco/pass1_slack.tcl``. The registers that catch pass 1's rounded steps
keep 13.9 ps (``d_word``), 19.7 ps (``e_hold``) and 17.9 ps (``delta``)
of setup slack at SS. One mux level of the library takes 19 to 21 ps on
that path at SS (AOI22, NOR2), so the shifter would not fit there either::

    pass1 slack: d_word, 112 D pins, worst setup 13.9 ps at SS
    pass1 slack: e_hold, 72 D pins, worst setup 19.7 ps at SS
    pass1 slack: delta, 24 D pins, worst setup 17.9 ps at SS

Arithmetic loss of the relaxed step (model_relax_arithmetic)
------------------------------------------------------------

For the strong and wide cases, with form (a) (which changes neither), the
script can make any step of the arithmetic exact in a float copy of the
projection. With every step inexact the copy equals the bit-exact
projection on every estimate. With every step exact its SQNR against the
double-precision projection is 307.8 dB or more. Each table gives the user's SQNR
against the double-precision projection of the same ``w``. The first two
columns leave only the named step inexact, and the last two make only
that step exact. The "step rails" are ``sat14`` of ``di`` (and ``sat16`` of
``x``) together with ``ei = sat12(rnd(di, 2))``. They are taken together
because with ``di`` off its rail, ``ei`` takes the rail and ``r`` misses
the step, which the design never does. "Inputs" are ``S`` and ``Z`` as
stored.

.. csv-table:: Strong case, user 0 (dB)
   :header: "step", "only it, w = 1", "only it, 9/8", "it exact, w = 1", "it exact, 9/8"

   "none (as built)", "43.0", "39.8", "43.0", "39.8"
   "floor of R", "104.4", "103.7", "43.0", "39.8"
   "P: rnd, sat12", "69.7", "72.3", "43.1", "39.0"
   "ri, rj: sat12(rnd(r, 4))", "46.2", "44.5", "45.4", "40.7"
   "ei alone", "", "", "42.8", "40.0"
   "step rails", "50.6", "42.1", "43.9", "42.3"
   "r: rnd(acc, 8), sat16", "58.6", "59.7", "42.6", "39.6"
   "di: rnd(sum, sh)", "78.6", "78.0", "42.5", "39.8"
   "Gki: sat12(rnd(S, 2))", "48.9", "47.4", "44.7", "41.0"
   "inputs", "58.7", "57.9", "43.7", "39.0"

.. csv-table:: Strong case, user 1 (dB)
   :header: "step", "only it, w = 1", "only it, 9/8", "it exact, w = 1", "it exact, 9/8"

   "none (as built)", "41.5", "39.9", "41.5", "39.9"
   "floor of R", "103.4", "103.5", "41.5", "39.9"
   "P: rnd, sat12", "76.9", "79.6", "42.1", "40.0"
   "ri, rj: sat12(rnd(r, 4))", "45.6", "43.7", "44.9", "41.0"
   "ei alone", "", "", "41.9", "40.2"
   "step rails", "51.4", "42.5", "42.3", "41.3"
   "r: rnd(acc, 8), sat16", "58.0", "58.6", "41.2", "39.8"
   "di: rnd(sum, sh)", "79.2", "78.1", "42.3", "39.8"
   "Gki: sat12(rnd(S, 2))", "45.7", "44.9", "43.8", "39.8"
   "inputs", "59.1", "58.6", "41.8", "38.8"

.. csv-table:: Strong case, user 3 (dB)
   :header: "step", "only it, w = 1", "only it, 9/8", "it exact, w = 1", "it exact, 9/8"

   "none (as built)", "41.2", "38.1", "41.2", "38.1"
   "floor of R", "103.2", "104.5", "41.2", "38.1"
   "P: rnd, sat12", "72.0", "73.0", "40.9", "38.6"
   "ri, rj: sat12(rnd(r, 4))", "43.3", "42.1", "43.2", "41.1"
   "ei alone", "", "", "40.6", "38.3"
   "step rails", "51.0", "45.0", "41.9", "39.6"
   "r: rnd(acc, 8), sat16", "55.1", "55.7", "41.1", "38.7"
   "di: rnd(sum, sh)", "75.7", "75.9", "41.4", "39.4"
   "Gki: sat12(rnd(S, 2))", "44.8", "43.6", "42.8", "39.4"
   "inputs", "54.7", "53.7", "40.4", "37.7"

.. csv-table:: Wide case, user 0 (dB)
   :header: "step", "only it, w = 1", "only it, 9/8", "it exact, w = 1", "it exact, 9/8"

   "none (as built)", "43.2", "39.4", "43.2", "39.4"
   "floor of R", "103.5", "102.7", "43.1", "39.4"
   "P: rnd, sat12", "74.8", "74.0", "42.8", "39.6"
   "ri, rj: sat12(rnd(r, 4))", "48.3", "47.4", "44.5", "40.3"
   "ei alone", "", "", "42.7", "39.2"
   "step rails", "46.0", "40.9", "45.9", "45.1"
   "r: rnd(acc, 8), sat16", "62.2", "62.2", "43.1", "39.4"
   "di: rnd(sum, sh)", "77.6", "77.3", "42.8", "39.4"
   "Gki: sat12(rnd(S, 2))", "50.9", "49.9", "43.8", "39.7"
   "inputs", "62.1", "61.3", "42.9", "39.4"

The cause is the 14-bit rail of the step ``di``. On its own it costs these
four users 50.6, 51.4, 51.0 and 46.0 dB at ``w = 1``, and 42.1, 42.5, 45.0
and 40.9 dB at 9/8, which is 5.1 to 8.9 dB more. No other step loses
more than 1.9 dB between the two weights. The relaxed step is 9/8 larger,
so more parts of ``di`` reach 8191 (2.0 in Q3.12). In the wide case user 0
has 24 such parts of 2,304 at 9/8 against 13 at ``w = 1``, and in the strong
case user 2 has 11 of 288 against 6. A railed step is taken in ``x`` and
``r`` alike, so the part it cuts off is left to later steps, and three
sweeps do not make it up. With the rails made exact, strong users 0 and 1
and wide user 0 reach 42.3, 41.3 and 45.1 dB. Strong user 3 stays at
39.6 dB, because the rails of ``ri`` and ``rj`` (42.1 dB alone) and the
12-bit ``G`` of pass 2 (43.6 dB alone) are its largest losses at both
weights. Making the floor of ``R``, the parts of ``P``, ``ei`` or the
rounding of ``r`` exact moves these users by 0.8 dB or less.

Absent-pair option (RX-2)
-------------------------

The option keeps ``w = 1`` on a pair with an absent user (``S(i,i) = 0`` or
``S(j,j) = 0``) and gives every other pair 9/8. Both columns use form (a).
For the partial loads the worst and mean user of each set are shown, with
user 1 at full power or 20 dB or 30 dB down.

.. csv-table:: Partial loads, seed 7002, SQNR against ZF (dB), worst / mean user
   :header: "load", "user 1", "w = 9/8", "option", "change of worst"

   "1 user", "full", "52.7 / 52.7", "58.1 / 58.1", "+5.5"
   "1 user", "-20 dB", "52.5 / 52.5", "57.8 / 57.8", "+5.3"
   "1 user", "-30 dB", "49.3 / 49.3", "52.3 / 52.3", "+3.0"
   "2 users, own pairs", "full", "46.0 / 49.7", "54.9 / 55.8", "+8.9"
   "2 users, own pairs", "-20 dB", "26.9 / 40.5", "34.9 / 46.1", "+7.9"
   "2 users, own pairs", "-30 dB", "19.0 / 36.4", "26.7 / 41.9", "+7.7"
   "2 users, one pair", "full", "52.2 / 52.2", "52.2 / 52.2", "0.0"
   "2 users, one pair", "-20 dB", "34.8 / 43.5", "34.8 / 43.5", "0.0"
   "2 users, one pair", "-30 dB", "25.8 / 39.0", "25.8 / 39.0", "0.0"
   "3 users, own pairs", "full", "42.3 / 46.5", "42.1 / 46.9", "-0.2"
   "3 users, own pairs", "-20 dB", "21.3 / 39.4", "22.0 / 39.5", "+0.7"
   "3 users, own pairs", "-30 dB", "10.2 / 36.0", "13.5 / 39.1", "+3.3"
   "3 users, two pairs", "full", "47.3 / 49.2", "52.1 / 53.4", "+4.9"
   "3 users, two pairs", "-20 dB", "27.7 / 42.6", "30.8 / 44.9", "+3.1"
   "3 users, two pairs", "-30 dB", "19.8 / 39.8", "23.1 / 43.3", "+3.3"
   "4 users, own pairs", "full", "38.5 / 43.7", "38.0 / 41.2", "-0.5"
   "4 users, own pairs", "-20 dB", "17.0 / 38.1", "14.4 / 33.1", "-2.6"
   "4 users, own pairs", "-30 dB", "6.8 / 36.1", "8.1 / 35.7", "+1.4"
   "4 users, two pairs", "full", "45.7 / 49.1", "45.7 / 49.1", "0.0"
   "4 users, two pairs", "-20 dB", "26.7 / 44.3", "26.7 / 44.3", "0.0"
   "4 users, two pairs", "-30 dB", "16.3 / 41.6", "16.3 / 41.6", "0.0"
   "7 users", "full", "31.2 / 36.0", "29.7 / 34.1", "-1.6"
   "7 users", "-20 dB", "12.5 / 32.9", "11.8 / 30.5", "-0.7"
   "7 users", "-30 dB", "0.6 / 30.3", "0.0 / 28.5", "-0.5"
   "8 users", "full", "28.6 / 34.2", "28.6 / 34.2", "0.0"
   "8 users", "-20 dB", "8.8 / 31.3", "8.8 / 31.3", "0.0"
   "8 users", "-30 dB", "-1.2 / 29.1", "-1.2 / 29.1", "0.0"

Where no pair holds both a present and an absent user, the option changes
nothing. The worst user over all partial-load sets is -1.2 dB either way
(8 users, user 1 30 dB down). Set by set, the option raises 12 sets by up
to 8.9 dB and lowers 6 by up to 2.6 dB.

.. csv-table:: Full loads, SQNR against ZF (dB), worst / mean user
   :header: "case or draw", "w = 9/8", "option"

   "absent", "39.9 / 44.9", "33.2 / 43.3"
   "cfgchange", "28.5 / 34.4", "28.5 / 34.4"
   "fullscale", "22.9 / 28.3", "22.9 / 28.3"
   "modall", "27.7 / 35.5", "27.7 / 35.5"
   "realign", "28.2 / 34.8", "28.2 / 34.8"
   "short", "29.0 / 34.9", "29.0 / 34.9"
   "smalldet", "0.0 / 5.4", "0.0 / 5.4"
   "strong", "22.8 / 29.2", "22.8 / 29.2"
   "weak", "11.1 / 30.9", "11.1 / 30.9"
   "wide", "23.5 / 30.9", "23.5 / 30.9"
   "workload", "23.3 / 32.1", "23.3 / 32.1"
   "draw set 0", "27.1 / 31.9", "27.1 / 31.9"
   "draw set 1", "14.8 / 29.8", "14.8 / 29.8"

The option changes only the ``absent`` case, in which three users have no
channel, and it lowers that case's worst user by 6.7 dB. The build rule
for the option does not hold. It does not raise the worst user over the
partial-load sets, and it lowers a committed case.

Weak user beside a strong user (RY-1, RY-2)
-------------------------------------------

Form (a) takes one ``s`` for both rows of ``P`` from the largest part of the
pair. Beside a very weak partner the largest part is the weak user's, and
the strong user's own parts round to a few LSB or to 0 (review finding
RY-1). Correlated pairs deep in the branch, and pairs with a clamped
determinant, can also stay at 1 or more (RY-2). We modelled two changes on
top of form (a), bit for bit at ``w = 9/8``:

- The per-row shift keeps ``sh = 0`` in the branch and gives row ``i`` of
  ``P`` its own ``s_i = max(len(m_i) - 11, n - 1)``, with
  ``m_i = max(|aii|, |aijI|, |aijQ|) R``, and row ``j`` the same with
  ``ajj`` and ``aji``. Pairs outside the branch are unchanged.
- The erasure adds to it that a branch pair whose raw determinant
  ``sii sjj - Re(sij sji)`` is 0 or below gets ``P = 0``. Both users then
  keep ``x = 0``, which counts as 0 dB against ZF. The zeroed LLR scales
  and an event counter were not modelled.

The family of seed 7005 has 200 draws of pair (0,1) with the other users
absent. One user, drawn at random, has a complex RMS of 1200 (near full
scale), and its partner lies 40 to 70 dB below it. Even draws are
uncorrelated, and odd draws have a correlation of 0.3 to 0.9. Each draw is
one bundle of noise-free 256-QAM. As for the other families, SQNR is
taken over the users of the pairs in the branch, and for the strong user
alone as well.

.. csv-table:: Seed 7005 and the branch sources, pairs by free sh and the largest contraction at w = 9/8
   :header: "source", "pairs", "-1", "-2", "lower", "release 1.3", "(a)", "per row", "with erasure"

   "weak, uncorrelated", "400", "22", "18", "47", "0.981", "1.000 (8)", "0.966", "0.966"
   "weak, rho 0.3 to 0.9", "400", "13", "18", "66", "1.193 (17)", "1.047 (5)", "0.984", "0.984"
   "pair (0,1) alone", "1,600", "75", "32", "5", "1.712 (110)", "0.940", "0.940", "0.940"
   "20 dB down, user 2", "1,600", "57", "34", "4", "1.252 (88)", "0.868", "0.868", "0.868"
   "30 dB down, user 2", "1,600", "37", "9", "1", "1.125 (35)", "0.860", "0.860", "0.860"
   "smalldet", "4", "0", "0", "3", "1.049 (1)", "0.999", "0.996", "0.969 (1 erased)"

.. csv-table:: SQNR against ZF at w = 9/8 (dB), worst / mean user
   :header: "source", "users", "release 1.3", "(a)", "per row", "with erasure"

   "weak, uncorrelated", "174", "-3.3 / 27.7", "-12.6 / 4.7", "-1.8 / 28.1", "-1.8 / 28.1"
   "weak, uncorrelated, strong user", "87", "43.3 / 51.9", "0.0 / 9.0", "43.7 / 51.7", "43.7 / 51.7"
   "weak, rho 0.3 to 0.9", "194", "-3.2 / 24.1", "-14.0 / 3.1", "-3.8 / 25.2", "-3.8 / 25.2"
   "weak, rho 0.3 to 0.9, strong user", "97", "28.7 / 47.2", "-1.2 / 6.2", "28.7 / 46.8", "28.7 / 46.8"
   "pair (0,1) alone", "224", "-18.2 / -7.6", "1.6 / 10.3", "1.6 / 10.3", "1.6 / 10.3"
   "20 dB down, user 2", "190", "-17.1 / -0.9", "-4.8 / 4.2", "-4.8 / 4.3", "-4.8 / 4.3"
   "30 dB down, user 2", "94", "-16.1 / 1.9", "-5.1 / 5.2", "-5.1 / 5.5", "-5.1 / 5.5"
   "smalldet", "8", "0.0 / 5.7", "0.0 / 5.4", "0.0 / 5.7", "0.0 / 5.7"

The lowest free ``sh`` of the family is -5 uncorrelated and -6 correlated.
Form (a) costs the strong user 43 and 41 dB at its mean and leaves 13
pairs at 1 or more. In each of them the weak user's ``S(k,k)`` is 1 or 2
and the strong user's diagonal part rounds to 0, so the strong user never
moves. Forms (b) do not mend this. Their strong user stays at 0.0 dB or
below at its worst, and 8 and 5 pairs stay at 1 or more (up to 1.376 with
(b) 3).

With the per-row shift the strong user's diagonal part equals release
1.3's in all 184 branch pairs of the family. The strong user is back
within 0.5 dB of release 1.3, and every pair contracts. On the seed 7003
families the per-row shift keeps the largest contraction and the worst
user of each family and raises the means by up to 0.3 dB. Outside the
branch it gives the same words as (a), so the cases and draw sets without
a branch pair keep the figures of the tables above.

Only pair (6,7) of ``smalldet`` has a raw determinant of 0 or below in the
branch, and the erasure takes it out. No pair of the families has one, so
there the erasure changes nothing. The second trigger of RY-2, on the
ratio of the diagonals to the determinant, was not modelled.

Release 1.4 builds form (a). The per-row shift is modelled and not built.
It needs two 6-bit row lengths kept from ``SIZE_MUL`` to ``PART_MUL`` (about
12 new flops, or 12 bits of the idle operand register), a length encoder
for each product, and about 130 gates. That is beyond a gate-level ECO on
the routed database. The erasure was modelled only.

Not run
-------

- RTL, bench and synthesis of form (b). Form (a)'s are in the run records
  *Scaled clamp: ECO* and *Release 1.4*.
- LLRs and bit errors of the forms, apart from the comparison with
  release 1.3's ``llr.hex``, and double-precision figures of the forms.
- The generated case ``branch`` (pairs at a free ``sh`` of -1 to -3) is
  run by the model check of the patched copy, not by this study.
- A fix for pair (6,7) of ``smalldet`` other than the erasure. Why (b)
  lowers the pair-alone family was not examined.
- RTL, bench and timing of the per-row shift and the erasure, and LLRs
  with the erasure.
- The model half of the rule with the seed 7005 family. It cannot change
  the choice, because every form (b) already lowers the pair-alone family
  by more than 0.1 dB.
- The arithmetic split of other cases and of release 1.3's clamp. It was run
  only where ``model_relax_arithmetic`` fails, and no pair there takes the
  branch.
