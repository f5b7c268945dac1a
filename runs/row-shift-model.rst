Part shift for each row: model study
====================================

Release 1.5 gives each row of ``P`` its own rounding shift in the branch
of a free ``sh`` below 0 (plan, Part shift for each row (release 1.5)).
The form that is built is guarded. A row whose longest product ``|a| R``
with its shift (``len_row``) is at most ``n + 6`` bits long rounds at
release 1.3's ``n - 1``, and any other row keeps the scaled clamp's
``s = max(len(m) - 11, 0)``. ``sh`` is 0 in the branch as in release 1.4,
and pairs outside the branch keep their words. In the branch ``len(m)``
is above ``n + 10``, so the row that holds ``m`` always keeps ``s``.

The first form of the change had no guard, and each row took
``max(len_row - 11, n - 1)``. The design review (row RZ-1) showed that
this gives some near-singular pairs a full step on one row where release
1.4 still contracted. We keep that form in the study as the column "per
row, ungated", next to "per row, guarded", so that the fault and its fix
show in the same tables. The erasure of a branch pair whose raw
determinant ``sii sjj - Re(sij sji)`` is 0 or below (``P = 0``) is
modelled on top of the guarded form and stays off.

The model of the patched copy (``model/det_model.py``) carries the
guarded form in ``pass_shift`` (``ROW_FIT_BITS = 6``) and the erasure
behind ``ERASE_SINGULAR``, which is off. The generator gives the case
``singular`` two more bundles, and the model check lists six of its
pairs as misses.

The rules were stated in that section of the plan before any figure was
taken. The first figures were taken on the ungated form. Review row RZ-1
then changed the form, and the guarded form is measured here against the
same rules, unchanged:

- Rule 1. On the seed 7005 family the strong user's worst and mean SQNR
  against ZF are within 1 dB of release 1.3's, in both halves.
- Rule 2. Every branch pair of the seed 7005 family contracts.
- Rule 3. No committed case, selection draw set or seed 7003 family loses
  more than 0.1 dB against release 1.4, at its worst user or its mean.
- Rule 4. The timing estimate of the new logic on release 1.4's database
  is 0 ps or better.
- Erasure rule 1. It lowers no worst user or mean of a committed case,
  draw set or family by more than 0.1 dB against the shift for each row
  alone.
- Erasure rule 2. For the users of the pairs it erases, the worst SQNR
  against ZF is higher with the erasure than without.

We read "within 1 dB" as a change of at most 1 dB either way.

Run
---

The patch is ``eco/row_shift.patch``, which ``make rowshift-copy`` applies
to a copy under ``build/rowshift`` and whose generator writes that copy's
cases. Release 1.4's copy is the one that ``make clamp-copy`` builds::

    make rowshift-copy                                            (cases of release 1.5)
    make rowshift-model-check                                     (the copy's model check, 25 s)
    python3 build/rowshift/model/check_model.py --break rows      (form a in place of the shift for each row)
    python3 build/rowshift/model/check_model.py --break guard     (the ungated shift)
    python3 build/rowshift/model/check_model.py --break clamp     (release 1.3's clamp)
    OMP_NUM_THREADS=4 python3 model/relaxation.py --study rowshift  (3 min 16 s)
    python3 model/relaxation.py --study rowshift --break rows --pairs 20000 --near-draws 500
    python3 model/relaxation.py --study rowshift --rowshift-copy <missing folder>
    python3 model/relaxation.py --study contraction --release-cases <release 1.4 cases>
    python3 model/relaxation.py

``--study rowshift`` takes release 1.3's clamp, form (a), the ungated and
the guarded shift for each row, and the guarded shift with the erasure at
``w = 9/8``, bit for bit. It runs them on the 13 cases of release 1.5, the
selection draw (seed 7001), the seed 7003 families, the seed 7005 family
and a new near-singular draw (seed 7007, below). SQNR and contraction are
taken as in the run record *Always-contracting pair step: model study*.
The default study and ``--study contraction`` print the same lines as
before the change, since their "per row" column is the ungated form.

Bit-exact model
---------------

The study draws 100,000 pairs (seed 7006), mostly Gram blocks near rank 1
with any row shifts and some with arbitrary entries, and compares its own
pair inverse with the copy's ``pair_inverse``, with the erasure off and
on::

    Random pairs, seed 7006: 100000, 63482 in the branch (free sh -48 to 9), 37803 of them with a raw det of 0 or below, 37803 erased, 37663 where the guard changes a part
      per row, guarded: parts, sh and free sh equal release 1.5's pair_inverse on 100000 of 100000
      guarded, erasure: parts, sh and free sh equal release 1.5's pair_inverse on 100000 of 100000

Every pair of every case has the copy's parts and ``sh``. The guarded
shift gives every line of ``llr.hex`` of the 13 cases of release 1.5, and
form (a) every line of the 12 cases of release 1.4. The stimulus files
(``count``, ``chan``, ``samp``, ``cfg`` and ``sym``) of those 12 cases are
unchanged. Only ``branch`` changes its LLRs. ``smalldet`` is back to
release 1.4's words, because its two pairs that the ungated form changed
have no row that fits:

.. csv-table:: LLR beats that differ from release 1.4's
   :header: "case", "beats", "pairs changed, guarded", "pairs changed, ungated", "beats changed, guarded", "users"

   "smalldet", "192", "none", "(2,3), (6,7)", "0", ""
   "branch", "768", "bundle 2: (4,5), (6,7)", "bundle 2: (4,5), (6,7)", "152", "0 to 7 (bundle 2 only)"
   "other 10 cases", "", "none", "none", "0", ""

The guard changes no branch pair of the seed 7005 family against the
ungated form (184 pairs), and no branch pair of the seed 7003 families
against form (a) (254 pairs). We checked both with a short script on the
study's own functions.

The case singular
-----------------

The case has one slot, one symbol and seven bundles in 16-QAM. Bundles
0 to 3 hold the pairs of review rows RY-1 to RY-3 and the drawn
correlated pairs, with the same channels as before. Their symbols are new,
since the case is longer. Bundle 4 holds the first pair of RZ-1 and the
two pairs that the guard still lets through, and bundle 5 the second pair
of RZ-1, which needs its own row shifts (``b(1) = 12``). Bundle 6 holds
the guard's boundary: beside a full-scale pair that sets the row shifts,
a row at exactly ``n + 7`` (keeps ``s``), one at ``n + 6`` (takes
``n - 1``, row ``i``) and one at ``n + 5``, all with ``S(i,j) = 0`` and
contractions of 0.9648, 0.9297 and 0.8594. It was added when the own
mutant that widens the guard to ``n + 7`` survived the bench: no row of
the other cases lies at ``n + 7``. With the guard at ``n + 7`` the pair
word of the first pair changes (``Pjj`` 6 to 188) and 24 LLR beats of the
case differ, at ``n + 5`` the second pair's (``Pii`` 94 to 6). Bundle 6
draws from a generator of its own, so bundles 0 to 5 keep their channels,
samples and LLRs.

Each typed-in pair is rebuilt from integer channel columns whose stored
Gram entries equal the typed-in ones. For the new pairs the weak user, a
few LSB, is drawn first as integers, with its diagonal exact, and the
strong column is built on it and then moved one LSB at a time into the
rounding windows. Rounding a float weak column moved the cross entry by
more than the search could walk back.

.. csv-table:: Pairs of singular, contraction at w = 9/8
   :header: "bundle, pair", "source", "S(i,i) S(j,j) S(i,j)", "b", "free sh", "release 1.3", "(a)", "ungated", "guarded"

   "0, (0,1)", "RY-1 full-scale user beside 1 LSB", "2 8184 0", "5 15", "-5", "0.9375", "1.0000", "0.9648", "0.9648"
   "1, (0,1)", "RY-1 16-QAM user beside D = 160", "10 8176 0", "4 13", "-2", "0.6877", "0.7505", "0.7188", "0.7188"
   "2, (0,1)", "RY-2 correlated", "5962 5090 5276-1577j", "10 10", "-4", "84.1724", "1.0440", "1.0440", "1.0440"
   "2, (2,3)", "RY-2 correlated", "4605 3277 3662-1287j", "10 10", "-3", "64.3385", "0.8924", "0.8924", "0.8924"
   "2, (4,5)", "RY-2 raw det below 0", "5257 4819 4882+1225j", "10 10", "-18", "67.7643", "1.0041", "1.0041", "1.0041"
   "3, (0,1)", "RY-3 correlated", "7971 4673 5928-1438j", "9 9", "-3", "66.8031", "0.8596", "0.8596", "0.8596"
   "3, (2,3)", "correlated", "3781 3774 -2937+2373j", "9 9", "-4", "96.8606", "0.9661", "0.9661", "0.9661"
   "3, (4,5)", "correlated", "5027 5006 -4912-1013j", "9 9", "-5", "57.9462", "0.9649", "0.9649", "0.9649"
   "3, (6,7)", "correlated", "4621 4618 2819+3659j", "9 9", "-6", "117.1393", "1.0278", "1.0278", "1.0278"
   "4, (0,1)", "RZ-1, raw det 1136", "15 6132 19+1j", "5 13", "-8", "1.3861", "0.9971", "1.9053", "0.9971"
   "4, (2,3)", "guard residue, raw det 2364", "5946 3 5158-46j", "13 2", "-7", "1.3030", "1.0022", "1.3038", "1.3038"
   "4, (4,5)", "guard residue, raw det 2051", "5489 3 3604+36j", "13 3", "-7", "1.0389", "0.9905", "1.0567", "1.0567"
   "5, (0,1)", "RZ-1, raw det 45", "9 4380 9+0j", "3 12", "-12", "31.1006", "1.0001", "5.1529", "1.0001"

The typed-in pairs give the same figures as the rebuilt ones. The RY-1
16-QAM pair was typed in with ``b(0) = 3``, which no channel gives beside
``S(1,1) = 8176``. The case has ``b(0) = 4`` with the same S entries, and
0.7188 either way.

Over their own bundle the strong users of the RY-1 pairs reach 50.7 and
53.0 dB against ZF with the guarded shift, as with the ungated one and
release 1.3, against 0.0 and 7.5 dB with form (a). The strong users of
the RZ-1 pairs are at 0.3 and 1.8 dB with the guarded shift (0.4 and
1.8 dB with form a), against -5.1 and -5.4 dB with the ungated shift.

Six pairs stay at 1 or more with the guarded shift. They stay in the case
as listed misses:

- Bundle 2, pairs (0,1) and (4,5), and bundle 3, pair (6,7) (review row
  RY-2). ``P G`` has an eigenvalue at or below 0 (-0.044, -0.004 and
  -0.028), which no positive scaling of the rows of ``P`` can lift. The
  12-bit parts of (0,1) and (6,7) give ``Pii Pjj - Re(Pij Pji)`` of -566
  and -444, and (4,5) has a raw det of -1,066.
- Bundle 4, pairs (2,3) and (4,5) (guard residue, the cause of RZ-1 on a
  row that fits). The raw det uses the coarse ``S(1,0)`` of 3 and 4 LSB,
  where the fine ``S(0,1)`` gives 2.52 and 3.52 in the same LSB. The raw
  det (2,364 and 2,051) is thus about half the determinant of the fine
  entries (4,846 and 3,781). Row ``i``, built from ``S(1,1)`` and the
  fine ``S(0,1)``, fits the guard and takes the full step, which
  overshoots by that ratio
  (eigenvalues 2.30 and 2.06, contraction 1.3038 and 1.0567). Form (a)
  gives 1.0022 and 0.9905.
- Bundle 5, pair (0,1) (RZ-1, raw det 45). The guard keeps form (a)'s
  words, so the pair is at release 1.4's 1.0001. Its weak eigenvalue is
  about ``-0.0096j``, so that direction does not move and
  ``|1 - eig|`` is just above 1.

Model check
-----------

The contraction check prints one FAIL line for each pair at 1 or more.
The six pairs above are listed in the check with their cause, and their
lines end in ``kept out of FIGURE contraction``. ``FIGURE contraction``
is taken over every other pair of every case, and ``FIGURE
contraction_all`` over every pair. A listed pair that contracts fails as
well, so the list cannot go stale::

    FIGURE contraction 0.9990
    FIGURE contraction_all 1.3038
    FAIL (e) singular set 0 bundle 2 pair (0,1): contraction 1.0440 at free sh -4, kept out of FIGURE contraction (RY-2 correlated, free sh -4)
    FAIL (e) singular set 0 bundle 2 pair (4,5): contraction 1.0041 at free sh -18, kept out of FIGURE contraction (RY-2 raw det below 0)
    FAIL (e) singular set 0 bundle 3 pair (6,7): contraction 1.0278 at free sh -6, kept out of FIGURE contraction (RY-2 correlated, free sh -6)
    FAIL (e) singular set 0 bundle 4 pair (2,3): contraction 1.3038 at free sh -7, kept out of FIGURE contraction (guard residue, raw det 2364)
    FAIL (e) singular set 0 bundle 4 pair (4,5): contraction 1.0567 at free sh -7, kept out of FIGURE contraction (guard residue, raw det 2051)
    FAIL (e) singular set 0 bundle 5 pair (0,1): contraction 1.0001 at free sh -12, kept out of FIGURE contraction (RZ-1 near-singular, raw det 45, as in release 1.4)

The figure of 0.9990 comes from pair (6,7) of ``smalldet``, as in release
1.4 (0.9961 with the ungated shift). The other FAIL lines of the check are
release 1.4's listed misses (``model_weak_user`` and
``model_relax_arithmetic``), unchanged.

Each perturbation fails the check:

- Form (a) in place of the shift for each row (``--break rows``): the
  files of ``branch`` and ``singular`` differ, RY-1's pair is at 1.0000
  and not listed, and the guard residue (4,5) is at 0.9905 although
  listed. ``FIGURE contraction`` is 1.0000.
- The ungated shift (``--break guard``): the files of ``smalldet`` and
  ``singular`` differ, and the RZ-1 pair of bundle 4 is at 1.9053 and not
  listed. ``FIGURE contraction`` is 1.9053 and ``contraction_all`` 5.1529.
- Release 1.3's clamp (``--break clamp``): 18 pairs of ``smalldet``,
  ``branch`` and ``singular`` at 1 or more, 12 of them not listed, and
  ``FIGURE contraction`` 96.8606.

The study failed with 12,627 of 20,000 random pairs different when 1 was
taken off its row ``s`` (``--break rows``), and it stops with a FAIL line
when the copy has no case folder.

Near-singular draw
------------------

To count RZ-1 on the model of the project, the study draws pair (0,1)
alone (seed 7007), with one user at an RMS of 300 to 1400 and the other
below it, 10,000 draws in each of four families. A pair is worse when it
is at 1 or more where form (a) is below 1, and it diverges when it is at
1 or more and 0.05 above both form (a) and 1.

.. csv-table:: Near-singular branch pairs, contraction against form (a)
   :header: "family", "branch pairs", "(a) at 1 or more", "ungated worse", "ungated diverging", "guarded worse", "guarded diverging", "largest ratio to (a), ungated / guarded"

   "40 to 70 dB down, rho 0.9 to 0.9999", "9,275", "2,853", "288", "757", "0", "1", "11.23 / 1.06"
   "0 to 3 dB apart, rho 0.97 to 0.9999", "6,527", "611", "30", "2", "0", "0", "1.06 / 1.00"
   "30 to 72 dB down, rho 0.8 to 0.99", "8,963", "968", "21", "40", "0", "0", "5.61 / 1.00"
   "30 to 72 dB down, any rho", "7,451", "1,364", "82", "218", "0", "0", "7.88 / 1.00"
   "all", "32,216", "5,796", "421", "1,017", "0", "1", "11.23 / 1.06"

The guarded pair that diverges is one where form (a) is already at 1 or
more, and the guarded shift is 6% above it. The guard gives up part of
what the ungated form rescued: of the pairs at 1 or more with form (a),
the ungated form brings 4,507 below 1 and the guarded form 2,505.

Figures
-------

.. csv-table:: Largest contraction at w = 9/8 (pairs at 1 or more)
   :header: "source", "pairs", "branch pairs", "release 1.3", "(a)", "ungated", "guarded", "guarded, erasure"

   "10 cases without a branch pair", "148", "0", "0.129", "0.129", "0.129", "0.129", "0.129"
   "smalldet", "4", "3", "1.049 (1)", "0.999", "0.996", "0.999", "0.982 (1 erased)"
   "branch", "16", "7", "1.092 (6)", "0.859", "0.859", "0.859", "0.859"
   "singular", "24", "13", "117.139 (11)", "1.044 (6)", "5.153 (7)", "1.304 (6)", "1.304 (5, 1 erased)"
   "draw sets 0 and 1", "384", "0", "0.133", "0.133", "0.133", "0.133", "0.133"
   "pair (0,1) alone", "1,600", "112", "1.712 (110)", "0.940", "0.940", "0.940", "0.940"
   "20 dB down, user 2", "1,600", "95", "1.252 (88)", "0.868", "0.868", "0.868", "0.868"
   "30 dB down, user 2", "1,600", "47", "1.125 (35)", "0.860", "0.860", "0.860", "0.860"
   "seed 7005, uncorrelated", "400", "87", "0.981", "1.000 (8)", "0.966", "0.966", "0.966"
   "seed 7005, rho 0.3 to 0.9", "400", "97", "1.193 (17)", "1.047 (5)", "0.984", "0.984", "0.984"

No branch pair has a part at the 12-bit rail with form (a) or either
shift for each row. No pair of the draws or families has a raw det of 0 or
below in the branch, so the erasure changes them in nothing.

.. csv-table:: SQNR against ZF at w = 9/8 (dB), worst / mean user
   :header: "source", "users", "release 1.3", "(a)", "ungated", "guarded", "guarded, erasure"

   "seed 7005, uncorrelated", "174", "-3.3 / 27.7", "-12.6 / 4.7", "-1.8 / 28.1", "-1.8 / 28.1", "-1.8 / 28.1"
   "seed 7005, uncorrelated, strong user", "87", "43.3 / 51.9", "0.0 / 9.0", "43.7 / 51.7", "43.7 / 51.7", "43.7 / 51.7"
   "seed 7005, rho 0.3 to 0.9", "194", "-3.2 / 24.1", "-14.0 / 3.1", "-3.8 / 25.2", "-3.8 / 25.2", "-3.8 / 25.2"
   "seed 7005, rho 0.3 to 0.9, strong user", "97", "28.7 / 47.2", "-1.2 / 6.2", "28.7 / 46.8", "28.7 / 46.8", "28.7 / 46.8"
   "pair (0,1) alone", "224", "-18.2 / -7.6", "1.6 / 10.3", "1.6 / 10.3", "1.6 / 10.3", "1.6 / 10.3"
   "20 dB down, user 2", "190", "-17.1 / -0.9", "-4.8 / 4.2", "-4.8 / 4.3", "-4.8 / 4.2", "-4.8 / 4.2"
   "30 dB down, user 2", "94", "-16.1 / 1.9", "-5.1 / 5.2", "-5.1 / 5.5", "-5.1 / 5.2", "-5.1 / 5.2"
   "smalldet", "8", "0.0 / 5.7", "0.0 / 5.4", "0.0 / 5.7", "0.0 / 5.4", "0.0 / 5.4"
   "branch", "8", "-10.8 / -7.5", "-8.4 / -3.7", "-6.3 / -1.3", "-6.3 / -1.3", "-6.3 / -1.3"
   "singular", "8", "-13.7 / -5.6", "-5.6 / -0.6", "-5.8 / -0.8", "-5.7 / -0.6", "-5.9 / -0.6"
   "draw set 0", "8", "27.1 / 31.9", "27.1 / 31.9", "27.1 / 31.9", "27.1 / 31.9", "27.1 / 31.9"
   "draw set 1", "8", "14.8 / 29.8", "14.8 / 29.8", "14.8 / 29.8", "14.8 / 29.8", "14.8 / 29.8"

The other ten cases keep release 1.4's figures in every column (from 11.1
/ 30.9 dB for ``weak`` to 39.9 / 44.9 dB for ``absent``). The families
are taken over the users of their branch pairs, bundle by bundle, and
the cases over all their users. The figures of ``singular`` are those of
its seven bundles. Before bundle 6 was added they were -14.1 / -7.4,
-6.0 / -1.3, -6.2 / -1.6, -6.1 / -1.4 and -6.3 / -1.3 dB.

Verdicts
--------

.. csv-table:: Rules at w = 9/8, guarded form
   :header: "rule", "figure", "verdict"

   "1, strong user of seed 7005 against release 1.3", "worst / mean +0.4 / -0.2 dB uncorrelated, +0.0 / -0.3 dB correlated", "holds"
   "2, branch pairs of seed 7005 below 1", "0 of 184 at 1 or more, largest 0.966 and 0.984", "holds"
   "3, loss against release 1.4", "singular worst user -0.08 dB (mean -0.03 dB) with seven bundles, -0.14 dB (mean -0.09 dB) with six; every other source of 18 +0.00 dB or better", "holds on the case as committed, missed by 0.04 dB before bundle 6"
   "4, timing of the new logic", "7.6 ps estimated before routing, +29.0 ps after it (run record *Part shift for each row: ECO*)", "holds"
   "erasure 1, loss against the shift for each row", "singular worst user -0.13 dB on the ungated form (first run), -0.20 dB on the guarded form", "does not hold"
   "erasure 2, users of erased pairs", "worst -3.2 dB without, 0.0 dB with on the ungated form, -3.4 and 0.0 dB on the guarded form (4 users)", "holds"
   "RZ-1, near-singular draw", "diverging pairs 1,017 of 32,216 ungated, 1 guarded", ""

The guarded form holds rules 1 and 2 with the same figures as the ungated
form. Every branch pair of the seed 7005 family gets the same words from
both. It removes RZ-1 from the typed-in pairs and from all but one of the
drawn pairs.

Rule 3 was first measured on ``singular`` with six bundles, and missed
by 0.04 dB: its worst user (user 2) fell from -5.96 to -6.11 dB. The fall
comes from the guard residue pair (2,3) of bundle 4, whose strong user
falls from 0.3 to -2.6 dB in its own bundle. Every other case, both draw
sets and the seed 7003 families lose nothing. The ungated form fails
rule 3 on the same case as well. Bundle 6 was then added for the own
mutant of the guard (above), not for this rule, and with it the case's
worst user falls by 0.08 dB, which holds the rule (``RULE per row,
guarded, model rules 1 to 3: hold`` in ``--study rowshift``). Since the
case grew after the first figure, we report both and count the loss
against release 1.4 as the larger: the two residue pairs reach 1.3038 and
1.0567 where release 1.4 had 1.0022 and 0.9905, and their strong users
lose up to 2.9 dB in their bundle. Rule 4 is measured in the run record
*Part shift for each row: ECO*: 7.6 ps before routing and +29.0 ps
through the new cells after it.

Against the ungated form the guarded form gives up the gains that did
not come from the strong user of a weak pair: 0.33 dB of mean in
``smalldet`` and 0.10 and 0.26 dB of mean in the 20 and 30 dB families.
It keeps the 2.4 dB of mean in ``branch``.

The erasure still fails its first rule and is not built, so
``ERASE_SINGULAR`` stays off.

Not run
-------

- The RTL, bench, mutants and timing of the guarded form are in the run
  records *Part shift for each row: ECO* and *Release 1.5*, not here.
- A guard that also catches the two residue pairs. No other guard was
  measured in this run.
- SQNR of the near-singular draw. It counts contraction only.
- The partial loads (seed 7002) and the arithmetic split. Neither has a
  pair in the branch, where alone the shift for each row changes a word.
- LLRs and bit errors of the forms apart from the comparison with the
  cases' ``llr.hex``. With the erasure, ``x = 0`` still gives non-zero
  LLRs for 16-QAM and above, and the LLR scales of an erased pair were not
  zeroed in the model.
- A handling that lifts a negative eigenvalue of ``P G`` for the RY-2
  pairs other than the erasure.
- A listed miss is kept out of ``FIGURE contraction`` whatever its figure.
  With the ungated shift the RZ-1 pair of bundle 5 reaches 5.1529 and
  shows only in ``contraction_all``.
