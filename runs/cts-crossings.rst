Clock tree of release 2.0: top nets at strap crossings
=====================================================

The first tree stage on release 2.0's RTL (the folded function with the
first form of the mends, ``make grt`` from a clean build, run
``r2-cts-1``) built the tree within its budgets
and then failed the stage's check of the top nets' spacing rule, because
the global router had reported dropping it on two nets::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_h1_2_net
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_tap_28_net
    6_cts: a net lost its non-default rule

Its levels on the global routes were within budget apart from the leaf
drivers: H level 1 49.6 ps (budget 50), taps 34.7 (35), leaf drivers 39.3
(37), sinks 253.1 to 296.4 ps at SS, skew 43.3 ps.

Cause
-----

Global routes of the tree's top database (``CTS_TOP_DB``) with a
congestion report every ten rounds showed the overflow left on the two
nets alone, each in the gcell of one load pin, with a usage of 200 against
a capacity of 15::

    violation type: Vertical congestion
        srcs: net:clock_tap_28_net
        comment: capacity:15 usage:200 overflow:185
        bbox = (131.6700, 119.7000) - (132.2400, 120.2700) on Layer -

Both pins (``clock_branch_108/A`` at x 132, y 119.6 and ``clock_h2_9/A``
at x 221.8, y 38.9) lie where an M7 strap (every 3 um in x) crosses an M6
strap (every 3 um in y), so neither clock layer has room for the rule's
three tracks above the pin. The release 1.2 tree had no top-net pin at a
crossing.

A global route of the same database, cut after five rounds, showed that
the router drops the rule from its own route only: the nets keep
``clock_top`` in the database, which the detailed router reads::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_h1_2_net
    ndr after route: clock_h1_2_net clock_top
    ndr after route: clock_tap_28_net clock_top

Trials that failed
------------------

Moving the cells with a top-net pin near a crossing, a site at a time,
removed the overflow, but the top nets then went round the small macros,
where M6 is crowded over the register files:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - cells with a pin within 0.5 um of an M7 strap moved (143), held
       (``r2-cts-2``, on the second form's placement ``r2-place-2``)
     - route converged in 11 rounds; ``clock_h1_1_net`` 241.7 um against
       167.6 planned, the stage's route check failed
   * - cells with a pin within 0.5 um of a crossing moved (53), held
       (``r2-cts-3``)
     - route converged in 10 rounds and passed the route check, but the
       spine ran 40 um round the sample buffer: H level 1 69.7 ps (50),
       taps 44.9 ps (35), sinks 290.3 to 335.1 ps at SS; the legalizer
       then failed on two held cells beside tap cells (``DPL-0033``)
   * - the same within 0.3 and 0.2 um (22 and 11 cells)
     - the router dropped the rule on ``clock_h2_2_net``, whose driver's
       output pin lay 0.19 um in x and 0.32 um in y from a crossing
   * - the same within 0.5 um with the cells left to the legalizer
     - 6 cells back on a crossing after four rounds

Fix
---

The moves are not kept. The Makefile's check after the tree, global
route and ECO stages now reads the stage's database and fails when a top
net of the tree has lost ``clock_top`` (``scripts/check_top_rules.tcl``),
and prints the router's GRT-0273 lines as information. The check was seen
to fail on a database without the tree (``5_place.odb``) and on the
tree's database with the rule cleared on ``clock_h1_2_net``.

The stage then ran again on the second form's placement (``r2-cts-4``).
The router dropped the rule from the routes of ``clock_h2_2_net`` and
``clock_h2_3_net``, every one of the 87 top nets kept it in the database,
and the route check passed with the levels within budget but the taps'::

    clock level: H level 1        budget  50.0 ps, measured  49.2 ps
    clock level: taps             budget  35.0 ps, measured  37.0 ps
    clock level: leaf drivers     budget  37.0 ps, measured  36.5 ps
    clock level: leaf wires       budget   3.0 ps, measured   2.3 ps (sinks  257.9 to  295.3 ps, skew 37.3)
    top rules: 87 top nets carry clock_top

After its repair the stage ended at -16.0 ps of setup at SS and -4.2 ps
of hold at FF on the placement estimate, with 3,364 delay cells.

The global route stage (``r2-grt-1``) dropped the rule from the routes of
``clock_h2_2_net``, ``clock_h2_3_net``, ``clock_h2_6_net`` and
``clock_tap_12_net``, ended without overflow, and left every top net on
its rule in the database. After its repairs, on the global routes::

    global route timing:
    worst slack max 0.2
    worst slack min 9.1
    top rules: 87 top nets carry clock_top

The route stage (``r2-route-1``) kept the rule on every top net and ended
with 0 router markers (34,698 after the first pass, 5,395 after the
second, 0 after the last). On its own extraction it left setup at
-25.5 ps at SS and hold at -8.1 ps at FF, with 83 slew misses, for the
ECO stage to mend.

The ECO stage's first run stopped in its new delay-cell trim on a cell
that only a scan path passes, whose func arrival is infinite::

    Error: eco_cells.tcl, 83 domain error: argument not in valid range

The trim now takes such a cell's delay in the mode that times it and
leaves a cell that neither mode times. Its second run took out 387 of the
3,622 delay cells at the 15 ps margin::

    eco trim: 387 of 3622 delay cells in 3544 chains go at a hold margin of 15 ps

That run was stopped in its route; the ECO stage, the final stage and
sign-off are in run record *Release 2.0*.

