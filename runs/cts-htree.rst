Clock tree: a designed top on global routes
===========================================

These runs replaced the builder's upper levels of the ``core_clk`` tree
with a trunk and an H laid out by script. Every run started from the same
earlier placement of the 96,163-cell netlist, and none of the new trees was
balanced or repaired. Figures are global-route parasitics at the slow
corner unless marked, with the SDC's derates and the macros on their
typical-only views. The global routes ran 10 rounds of overflow repair, not
50, to keep a run near 20 minutes.

Cause
-----

On global routes the first tree reached its registers from 184 to 620 ps.
The excess sat in the upper nets. Each was one BUFx12f driving 9 to 17
BUFx12f over 40 x 80 um, and the router laid them on minimum-width M4 and
M5, over and around the Gram macros::

    256.9 clknet_3_7_0_core_clk   fo  12 BUFx12f_ASAP7_75t_SL  bbox 35.4 x 82.6
          guides M4 157.9 M5 209.8 M6 41.6 M7 31.4 um
    clock_trunk18334  guides M4 131.1 M5 80.9 um

The trunk carried its 160 nm rule for M6 and M7, but the router put it on
M4 and M5, where the rule does not apply. The router keeps only clock nets
that feed no register within the clock layers (M4 to M7), and it fills
them from the bottom.

At about 0.45 ps/um on minimum-width M5 (19 ohm/um, 0.17 fF/um, a
BUFx24 every 75 to 100 um), the 460 um from the pin to the south-east
corner cost about 200 ps before any leaf level, clock gate or balancing.
That leaves too little of the 350 ps for the levels below, so the top must
run on wide M6 and M7.

Top of the tree
---------------

- A BUFx24 beside the pin drives the trunk to the centre of the core,
  (141.5, 88.3) um, moved to the nearest free point outside the sample
  buffer's halo.
- The centre BUFx24 drives four quadrant BUFx24 at the quarter points.
  Each drives four BUFx16f taps, one for each 71 x 44 um tile, so there
  are 16 taps.
- Every buffer goes to the nearest free point on a 0.5 um grid outside
  the macros, their 2 um halos and 1 um of clearance. Two taps fell on
  channel macros (one in each row) and moved 19 um into a pin channel.
- Every ``core_clk`` sink (flop clock pins and clock gates) moves to its
  nearest tap. The taps got 7 to 158 sinks.
- ``clock_tree_synthesis -clk_nets`` then builds the trees below the
  taps and behind every clock gate. The balancing step and the macro pins
  are as before.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - earliest (ps)
     - latest (ps)
     - setup WNS (ps)
     - hold WNS (ps)
   * - first tree
     - builder's upper levels, balanced and repaired
     - 183.9
     - 620.3
     - -616.9
     - -228.2
   * - H 1
     - 16 taps, clock layers M6 to M7, trunk rule on
     - no route
     -
     -
     -
   * - H 2
     - as H 1 without the trunk rule
     - no route
     -
     -
     -
   * - H 3
     - 16 taps, clock layers M4 to M7
     - 285.4
     - 669.6
     - -497.8
     - -227.0
   * - H 4
     - H 3 with trunk repeaters, gates driving their flops
     - 298.2
     - 727.3
     - -495.5
     - -259.3
   * - H 5
     - H 3 with only the top on M6 and M7
     - 189.1
     - 500.1
     - -498.9
     - -140.6

The arrivals are ``report_clock_latency`` over the register clock pins at
SS. Runs H 1 to H 5 are before balancing and timing repair, so their spread
is the raw tree's. The clock report on the two measured trees, macro pins
included::

    H 4  clock report: 6_cts slow, 15395 register and 19 macro clock pins
           arrival   earliest  340.6  mean  429.0  latest  724.0 ps
    H 5  clock report: 6_cts slow, 15395 register and 19 macro clock pins
           arrival   earliest  215.4  mean  318.2  latest  496.9 ps
    H 5  clock report: 6_cts fast, 15395 register and 19 macro clock pins
           arrival   earliest  146.5  mean  212.1  latest  356.9 ps

.. list-table::
   :header-rows: 1

   * - figure
     - H 3, top on M4 and M5
     - H 5, top on M6 and M7
     - target
   * - pin to centre buffer output
     - 164 ps
     - 90 ps
     -
   * - pin to tap outputs
     - up to 262 ps at a quadrant
     - 171 to 176 ps
     -
   * - insertion at SS (latest sink)
     - 670 ps
     - 497 ps
     - 350 ps
   * - insertion at FF
     - 527 ps
     - 357 ps
     - 350 ps
   * - raw spread at SS
     - 384 ps
     - 282 ps
     - 80 ps after balancing
   * - hold WNS at FF, no repair
     - -227.0 ps
     - -140.6 ps
     -

What failed
-----------

- Clock layers M6 to M7 with the trunk rule stopped the global router::

      [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (383, 225) usage=65344 limit=3400

  The usage is a negative count wrapped to 16 bits. Without the rule
  (H 2) the router had not finished after 30 minutes. The clock layer
  range then applied to every tree net between buffers, about 800 of
  them.
- A BUFx24 every 75 um along the trunk (H 4) changed nothing: the centre
  buffer's output came at 164 ps with and without them. On M4 and M5 the
  repeaters' own delay took what they saved on the wire.
- Gates that drive their flops straight (ICGx4 SLVT, clones of 32 flops
  at most) made the tail worse. The clone rule splits by count only, and
  ``u_core.u_diag.d_gclk`` (28 flops across the die) took 223 ps of wire.
  Clones of 32 also added 240 gates.
- The builder's double-spacing rule on its root nets was given up by the
  router under congestion, which then ran all its rounds again::

      [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_egress.u_fifo.g_entry\[19\].entry_clk

  The tree is now built with ``-apply_ndr none``.

Fix
---

After the tree, every clock net whose loads are all buffers is marked as a
signal net (790 of them in H 5). That leaves only the trunk, the H and the
tap nets as clock nets for the router, and the clock layers become M6 and
M7. The router then keeps 22 nets there, the 6 of the trunk and the H with
the 160 nm rule, and gave up the rule on one of them under congestion::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_quadrant_3_net
    diag: guides clock_centre_net M7 213.1 M6 173.9 um
    diag: guides clock_trunk_driver_net M7 87.2 M6 139.3 um

The taps that we measured (6 of 16, one or more in each quadrant) fire at
171 to 176 ps, and every sink arrives about 100 ps earlier than in H 3. The target is still
missed by 147 ps at SS, and the tail has moved below the taps. The path to
the latest sinks (``u_core.u_proj.pw``, early analysis, 1 ns added) shows
where::

    clock_tap_9/Y (BUFx16f)                      25.4  1153.1
    clkbuf_3_7__f_clock_tap_9_net/Y (BUFx12f)     21.1  1214.6   three levels below the tap
    u_core.u_proj.u_cg_pw.u_icg/GCLK (ICGx1)     84.2  1298.8   11.9 fF, 150 ps slew
    clkbuf_2_1__f_u_core.u_proj.pw_gclk/Y        20.0  1353.1
    u_core.u_proj.pw[44]_reg/CLK                 78.7  1431.8   261 ps slew

The gate is an ICGx1 that drives the builder's root buffer across a long
wire, and the leaf nets below the gates take 40 to 100 ps of wire through
the pin channels of the Gram macros and the projection. The next steps are
a stronger gate with the builder's tree kept behind it, that tree's root
buffer placed beside the gate, and the three levels below the larger taps
cut to two.

Not checked
-----------

- Balancing and timing repair were not run on the new top, so the skew
  and the final insertion delay are not known. Balancing only delays early
  branches, so the latest sink before balancing is a lower bound.
- The route stage loads the database with ``-clock M4-M7``, which undoes
  the layer choice. The clock layers in the flow's settings must become
  M6 to M7 for the top to keep its routes.
- No detailed route or extraction was made, so the 160 nm rule's effect is
  the global-route estimate only (resistance divided by the width ratio,
  capacitance unchanged).
- The fast corner was measured by the clock report for H 4 and H 5 only.
- ``cts.tcl`` itself was not run end to end. It is H 5 with the committed
  balancing, timing repair and reports, and it marks the signal nets after
  balancing, where H 5 did so right after the tree was built.

The designed top in the flow
----------------------------

``cts.tcl`` of this study then ran end to end in a second pass on a copy
of the flow, from a new synthesis (``runs/rtl-registers.rst``) through
placement, with one more change: every ICGx1 became an ICGx3 in SLVT
before the tree. Placement ended at -64.4 ps (TNS -2.8 ns). On the
placement estimate the tree looked good::

    clock: round 3, sinks from 402.2 to 452.1 ps, skew 50.0 ps
    hold repair: 435 + 16 hold buffers (3,819 on the first pass)

The stage's own global route for its report ran for over two hours on one
thread and gave up the 160 nm rule on three of the top nets::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_quadrant_2_net
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_driver_net
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_centre_net

On those routes the tree is worse than the first pass's::

    core_clk latency, SS: 252.6 ps (u_core.u_proj.g_sub[2].g_user[2].x_entry[12])
                          to 774.9 ps (u_core.u_diag.d[3][6]), skew 522.3 ps
    worst slack max -780.8, tns max -431833.2, worst slack min -470.6

The global route stage was stopped, and the change was not taken into
the flow. The causes to work on: the top's rule is dropped under
congestion, after which the router ran every round again; and the latest
sinks are again the diagonal unit's ``d`` registers behind one gate
whose flops span the die.
