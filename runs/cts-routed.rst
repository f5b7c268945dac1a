Clock tree after detailed routing, and two tree trials on honest wire estimates
==============================================================================

The tree of ``runs/cts-capacity.rst`` (commit ``7bfb446``) through global
route, detailed route (commit ``db77c03``, 12 threads) and extraction,
judged by ``scripts/clock_report.tcl`` on ``7_route.odb`` with the route
stage's SPEF; and two trials of the tree stage in a scratch copy on the
same placement, judged on the tree stage's global routes. The trials were
not routed.

Routed and extracted
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - tree stage, global routes (SS / FF)
     - routed, extracted (SS / FF)
   * - insertion delay
     - 350 ps
     - 278.8 / 193.6 ps
     - 383.2 / 299.2 ps
   * - skew
     - 80 ps
     - 43.9 / 33.6 ps
     - 84.1 / 74.6 ps
   * - port registers from the mean
     - 50 ps
     - 16.3 / 12.7 ps
     - 33.6 / 29.7 ps
   * - clock-pin slew at TT
     - 60 ps
     - 43.5 ps
     - 49.7 ps, none over

Insertion and skew at SS fail. The routed top is on M6 and M7 at 160 nm as
planned (lengths from the routed wires: the centre net 152 um on M6 and
171 um on M7, the trunk 115 and 96 um, with 19 to 53 um of M4 and M5 near
the pins). The latest path at SS, to ``u_core.u_array.g_lane[7]``::

    clock_trunk_driver/Y   24.8    30.7
    clock_centre/Y        116.8   147.5
    clock_quadrant_3/Y     73.5   220.9
    clock_tap_12/Y         84.6   305.6
    clock_branch_121/Y     39.8   345.3
    u_cg_acc.u_icg/GCLK    28.7   374.1

Cause
-----

The extraction rules of the kit (``rcx_patterns.rules``), which the route
stage and sign-off both use, hold one width per layer (32 nm on M6 and
M7), so a 160 nm wire is extracted with the minimum wire's resistance per
micron. In the route stage's SPEF the centre net has 4,945 ohm over about
330 um (15 ohm/um with its vias), where a 160 nm wire has about 2.4 ohm/um.
The global router's estimate, on which the tree was balanced, scales the
resistance by the rule's width, so the tree stage's figures were about
100 ps optimistic at SS, and the balancing worked on delays that the
extraction does not give: the skew grew from 43.9 to 84.1 ps.

Trials on the tree stage
------------------------

Both trials take the 160 nm rule off the top nets, so that the tree
stage's estimate uses the same resistance as the extraction, and add
repeaters (BUFx16f) along every trunk, H and quadrant connection longer
than 75 um, evenly spaced along its L-shaped path.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - top to taps (latest tap output)
     - insertion and skew at SS, balanced
     - delay buffers
   * - B
     - repeaters (12)
     - 324.2 ps
     - 402.4 ps, 45.0 ps
     - 2,598
   * - C
     - B, and taps of at most 6 branches within 50 um (23 repeaters)
     - 360.0 ps
     - 435.1 ps, 45.6 ps (round 4)
     - not reached (stopped)

Per stage the repeaters cost 25 to 30 ps at SS, near the best a repeated
M6/M7 wire gives (about 44 ps per 100 um with the BUFx16f's own delay),
but the quadrant and tap levels still take 93 to 124 ps each, from their
loads (six to twelve taps on a quadrant net, up to ten branches spread over
a tap's tile). More taps (C) moved the delay to the quadrants. With the
setting of B the tree stage's setup fell to -74.2 ps at SS. Neither trial
is better than the routed 160 nm tree, so the flow keeps the tree of
``runs/cts-capacity.rst``.

Where this leaves the clock
---------------------------

The best figure is the routed tree above: 383.2 ps of insertion and
84.1 ps of skew at SS. A tree that meets 350 ps under the kit's
single-width extraction needs a top whose levels each drive a small,
nearby load (a binary H with repeaters, about 30 ps a stage over the
460 um from the pin to the far corner), and balancing on an estimate that
uses the extraction's resistance. Neither was built.

Release 1.2 built such a tree: a spine and an H of four-load nets on
minimum-width wires with a spacing rule, balanced on an estimate with the
extraction rules' resistance (``runs/cts-estimate.rst``,
``runs/cts-spine-h.rst``).
