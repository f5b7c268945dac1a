Clock tree of release 1.1: the tree stage's estimate against the extraction
==========================================================================

``scripts/clock_levels.tcl`` at SS on the release 1.1 databases (commit
``f78ce1f``, the build of the clean-checkout run of ``da724a1``): the tree
stage's database with its global-route parasitics (``6_cts``,
``6_cts_slow.spef``), the route stage's database with its extraction
(``7_route``, ``7_route.spef``, OpenRCX with the kit's rules) and the final
database with its extraction (``8_final``). Each figure is the latest late
rising arrival at the outputs of the level's cells, with the SDC's derates,
less that of the level before; the last row is the latest sink.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - tree stage, global routes
     - route stage, extracted
     - extracted less estimated
     - final, extracted
   * - pin driver
     - 1
     - 35.7 ps
     - 30.7 ps
     - -5.0 ps
     - 30.6 ps
   * - trunk and centre
     - 1
     - 52.5 ps
     - 116.8 ps
     - +64.3 ps
     - 108.9 ps
   * - quadrants
     - 4
     - 59.1 ps
     - 80.9 ps
     - +21.8 ps
     - 79.4 ps
   * - taps
     - 33
     - 54.0 ps
     - 77.2 ps
     - +23.2 ps
     - 75.8 ps
   * - branches
     - 262
     - 39.7 ps
     - 39.8 ps
     - +0.1 ps
     - 40.0 ps
   * - leaf drivers
     - 1,582
     - 36.2 ps
     - 35.7 ps
     - -0.5 ps
     - 35.3 ps
   * - leaf wires
     - 15,475 sinks
     - 1.5 ps
     - 2.2 ps
     - +0.7 ps
     - 2.2 ps
   * - latest sink
     -
     - 278.8 ps
     - 383.2 ps
     - +104.4 ps
     - 372.2 ps

The whole error lies in the three levels whose input nets were 160 nm wide
(the trunk, the H and the quadrant nets, which feed the centre, the
quadrants and the taps): +109.3 ps, against -4.7 ps in the four other
levels. The levels below the taps, on minimum-width nets, agree within
1 ps.
The route stage's SPEF gives the centre net 4,945 ohm for about 330 um
(15 ohm/um with its vias) where the tree stage's estimate gave it 1,400
ohm; its capacitance is 44.8 fF extracted against 53.0 fF estimated. On a
minimum-width tap net the two agree: ``clock_tap_12_net`` has 1,535 ohm and
13.8 fF extracted, 1,700 ohm and 11.9 fF estimated.

The estimate divides a layer's resistance by the rule's width; the kit's
extraction rules (``rcx_patterns.rules``) hold one width per layer (32 nm on
M6 and M7) and give every wire that width's resistance, 11.88 ohm/um on M6
and 12.51 ohm/um on M7. The platform's estimate has 11.86 and 12.53 ohm/um,
so on minimum-width wires it agrees with the extraction. Release 1.2's tree
therefore uses minimum-width top nets (``doc/plan.rst``, Clock tree).

Command, from a checkout whose ``build/`` holds the release 1.1 build::

    CLOCK_LEVELS_STAGE=6_cts openroad -no_init -no_splash -exit scripts/clock_levels.tcl
    CLOCK_LEVELS_STAGE=7_route CLOCK_LEVELS_SPEF=build/det_slice/7_route.spef openroad ... scripts/clock_levels.tcl
    CLOCK_LEVELS_STAGE=8_final CLOCK_LEVELS_SPEF=build/det_slice/8_final.spef openroad ... scripts/clock_levels.tcl
