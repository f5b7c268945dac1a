First full pass: tree, routing, ECO and sign-off
================================================

The frozen RTL went through the flow from a rebuilt synthesis with
``make gds``, first on commit ``865444b`` and, after the scan fix below,
on ``2e4d8ac``. The detailed route then ran from the saved global-route
database on ``8301dc8``, and the final stage, the GDS and ``make signoff``
on ``b08822e``. Figures are at the slow corner (SS) for setup and the fast
corner (FF) for hold, with the SDC's 5% derates and 30 ps of uncertainty,
and the macros on their typical-only views (estimates).

Fixes found on the way
----------------------

- Sign-off's equivalence, structure and gate-level checks on the placed
  design failed, because each scan output was driven by the chain and by
  the tied-off port buffer of synthesis (``runs/scan-port-drivers.rst``).
  The stitching now removes the old driver. The flow ran again from global
  placement.
- ``detailed_route -top_routing_layer`` is refused by this OpenROAD
  (``[ERROR DRT-0510] -top_routing_layer is deprecated``), after an hour of
  global-route repair. Global and detailed routing are now stages of their
  own, and the detailed route takes the top layer from the database.
- ``test_mode`` had no buffer from its port to the SRAM wrappers' gates
  (up to 2.8 ns of slew, 94 slew violations on the tree stage), because
  ``repair_design`` skips an input under case analysis. The final ECO now
  buffers it with the case analysis lifted, which left 3 violations, all
  on clock leaf inputs, in a trial on the tree stage.

Scan
----

The stitching gave 16 core chains of 961 to 962 flops (0.10% apart) and a
ring chain of 216. ``make scan-sim SCAN_STAGE=5_place`` shifted every chain
of the new placement (``SCAN PASS: 17 chains shifted 1234 cycles``), and
``make scan-sim-bad SCAN_STAGE=5_place`` failed chain 5 alone, as it should
(``measured 960 parity 0 FAIL, 128 of 256 bits wrong``). Shift-mode timing
was repaired for hold on the tree stage, but not judged
on routed wires.

Clock tree
----------

The tree stage balanced its branches on the placement estimate (skew 49.7
ps there) and then reported on fresh global routes, which the clock report
reads::

    clock report: 6_cts slow, 15395 register and 19 macro clock pins
      arrival   earliest  431.2  mean  477.9  latest  675.3 ps
      insertion  675.3 ps (limit 350)
      skew       244.1 ps (limit 80)
    clock report: 6_cts fast ...  insertion  565.8 ps, skew 255.8 ps
    cells: 109792, SLVT 3996 (3.6%, limit 28%), hold cells 3819 (389.8 um2)

On global routes the tree is 200 ps slower than the placement estimate
showed, and a few branches (``u_core.u_diag.g_pair[2].ji``, the Gram write
data) arrive 200 ps after the rest. The upper tree nets are laid on
minimum-width M4 and M5 across the Gram macros, and the trunk's wide rule
on M6 and M7 does not apply there (``runs/cts-htree.rst``, which also gives
a designed top that reaches 497 ps).

Global route
------------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - setup TNS
     - hold WNS
   * - tree stage, on global routes
     - -480.2 ps
     - -164.2 ns
     - -175.5 ps
   * - after ``repair_design``
     - -336.0 ps
     - -105.7 ns
     -
   * - after setup repair
     - +0.2 ps
     - 0
     - -178.8 ps
   * - after hold repair and incremental routing
     - -165.5 ps
     - -15.1 ns
     - -48.0 ps

The global route ended with no overflow (29% of the derated resources, M2
43.8%, M3 40.0%, M4 33.7%, M5 21.1%, M6 21.5%, M7 5.3%). Hold repair
stopped at -45.4 ps (``RSZ-0064``) on ``u_core.u_diag.state[1]_reg/SI``,
a shift path between two of the late and early branches. Its buffers cost
setup again. The worst setup path then runs from the array's products to
the projection's ``r_entry`` registers, 62 ps of it clock skew::

    460.3  460.3   clock network delay (propagated)
    183.9  644.2 v u_core.u_array.g_lane[7].u_lane.prod_i[10]_reg/QN (SDFHx1_ASAP7_75t_L)
    205.4  849.6 ^ _081679_/Y (INVx1_ASAP7_75t_L)
    ...
          1530.7   data arrival time
    398.5 1398.5   clock network delay (propagated)
          -165.5   slack (VIOLATED)

Detailed route
--------------

The detailed route started from the repaired global routes and ended
clean after 2 h 51 min on 8 threads (19 GB peak). The router's own
counts::

    Start 0th optimization iteration.
        Completing 100% with 31635 violations.
    Start 1st optimization iteration.
        Completing 100% with 6614 violations.
    Start 2nd optimization iteration.
        Completing 100% with 5041 violations.
    Start 3rd optimization iteration.
        Completing 100% with 249 violations.
        ...
        Completing 100% with 0 violations.
    Total wire length = 969424 um.
    Total number of vias = 1226748.
    router DRC markers: 0
    Design area 29282 um^2 59% utilization.

The stage extracted the routed wires with the kit's OpenRCX rules::

    routed timing, extracted:
    worst slack max -196.0
    tns max -13044.0
    worst slack min -26.5
    tns min -130.3

The worst setup path now runs from the diagonal pass's ``d`` registers to
the reciprocal unit's ``window`` (``u_core.u_diag.d[2][25]_reg`` to
``u_core.u_recip.window[2]_reg``), and the worst hold path within the
projection (``r_entry`` to ``rem_word``). The clock report on the routed
tree::

    clock report: 7_route slow, 15395 register and 19 macro clock pins
      arrival   earliest  388.0  mean  434.8  latest  615.9 ps
      insertion  615.9 ps (limit 350)
      skew       227.9 ps (limit 80)

.. list-table::
   :header-rows: 1

   * - figure
     - global routes
     - routed, extracted
   * - setup WNS, SS
     - -165.5 ps
     - -196.0 ps
   * - setup TNS, SS
     - -15.1 ns
     - -13.0 ns
   * - hold WNS, FF
     - -48.0 ps
     - -26.5 ps
   * - insertion and skew, SS
     - 675.3 ps, 244.1 ps
     - 615.9 ps, 227.9 ps
   * - router violations
     -
     - 0

Final stage
-----------

The final stage (``make final``, ``flow/finish.tcl``) starts from the
routed database and the route stage's SPEF. It took four runs on
``ca82c4b`` to ``b08822e``:

.. list-table::
   :header-rows: 1

   * - run
     - what it did
     - result
   * - 1
     - extraction in the session, then an ECO with new cells (test_mode
       buffered, ``repair_design``, setup and hold repair, 83 hold
       buffers), 609 nets' wires destroyed, incremental detailed route
     - stopped by hand: 1,661,600 router violations 30% into the first
       iteration, against 9,214 for the first route of the whole design;
       the extraction had rewritten the wires
   * - 2
     - as 1, with the route stage's SPEF read instead of a new extraction
     - 3,939 violations at 30%, then ``[ERROR DRT-1231] Pin
       u_core.u_gram_hi.wdata_q[8]_reg/SE does not have access point``
       (and two more) 22 minutes into the first iteration, on nets that
       the ECO had not touched
   * - 3
     - setup repair by flavour swaps only (``repair_timing -sequence
       vt_swap``), no new cell and no reroute; fill of every flavour
     - 329 nets open: each swap under the global router's incremental
       mode, which ``repair_timing`` needs to run at all, dropped the
       wires of the cell's nets. Sign-off's ``lvs`` and ``parasitics``
       checks found them; the stage's own timing had read them as
       wireless (setup +1.1 ps, hold -48.5 ps)
   * - 4
     - the swaps are found in a session of their own
       (``flow/eco_swaps.tcl``), written as a list and applied to the
       routed database with odb alone; the stage fails if any net loses
       its wires
     - 133 cells swapped, 0 nets open, this final database

Figures of run 4, from the stage's own extraction (OpenRCX, the kit's
rules)::

    routed design: setup 1 hold 1 slew 370 capacitance 0
    worst slack max -196.0
    worst slack min -26.5
    eco: hold24312 takes BUFx2_ASAP7_75t_SL, not BUFx3_ASAP7_75t_SL
    eco: 133 cells swapped to a faster flavour
    final design, func: setup 1 hold 1 slew 368 capacitance 0
    worst slack max -9.5
    tns max -11.7
    worst slack min -29.8
    tns min -161.2
    cells: 112222, SLVT 4755 (4.2%, limit 28%), hold cells 5629 (572.0 um2)
    build/det_slice/8_final.gds: 163 cells, top det_slice

The swaps took setup from -196.0 to -9.5 ps. Hold (-29.8 ps at FF) and
the slew of ``test_mode`` (368 pins) need new cells, so they wait for an
ECO that can route incrementally. The move picked one larger cell
(``hold24312``, BUFx2 to BUFx3), which would need new wires; it takes its
own size in SLVT instead. The four SRAM views have no layout, so the GDS
holds them as empty cells.

The routed layout (``make picture``; cells and macros as boxes, signal
wires on M4 to M7):

.. image:: det_slice_route.png

Logic on the global-route netlist
---------------------------------

Sign-off's logic and function checks ran on the global-route database
(``-D stage=7_grt``), with the netlist that it writes itself:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equiv (layout against synthesized netlist)
     - pass, 15,594 registers and 1,569 macro inputs
   * - gatesim (12 bench runs, 2 seeds and ones)
     - pass, 24 of 24 items
   * - structure, crossings, placement, macros, grid, size
     - pass
   * - rtl (layout against the RTL)
     - 3,519 of 15,708 registers not proved

The ``rtl`` misses follow from names, not logic. Synthesis merged 76 RTL
registers into equal ones (``u_core.u_diag.length``, ``u_core.iss_step``
and others), and 27 netlist registers have no RTL partner, so the cones
behind them are not matched. The same netlist is equivalent to the
synthesized one.

Sign-off on the final design
----------------------------

``make signoff SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` ran on ``b08822e``
after the final stage and GDS, in both modes, and then the project's own
checks; it ended with ``make signoff failed: signoff clock-report``. Sign-off took 62 minutes on 6 cores and wrote
``runs/signoff.csv``::

    SIGNOFF FAIL det_slice (not signed off): 14 passed; failed: routing, antenna,
      power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, record;
      open: rtl, ir, slack, clocks, electrical; not applicable: frozen, rebuilt,
      levels, faults

The eleven checks under "failed" failed only on stale rows of
``signoff/pending`` ("nothing fails under the pending row: remove the
row"); every other item of theirs passed, and the rows are gone. What is
open:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - func setup -9.5 ps at SS (4 endpoints,
       ``u_core.u_diag.d[2][25]`` to ``u_core.u_recip.window[2]``); hold
       -29.8 ps at FF (23 endpoints in func, 21 in shift,
       ``u_core.u_array.g_lane[5].u_lane.prod_i[3]`` to
       ``u_core.u_proj.g_rem[5].rem_word[3]``), -3.7 ps at SS; shift setup
       at 100 MHz met
   * - clocks
     - core_clk port skew 137.7 ps against 50 (4 of 603 port registers,
       ``u_core.u_diag.state[2]``); clock slew 283.2 ps at TT against 60 on
       251 of 15,594 clock pins
   * - electrical
     - 368 pins over 320 ps of slew at SS: 74 on ``test_mode``'s net (up to
       2.304 ns), 294 on long nets and clock leaf inputs (up to 711 ps);
       10 ports reach logic with no buffer
   * - ir
     - 21.3 mV (3.04%) on VDD and 21.2 mV (3.03%) on VSS, at the power pins
       of ``u_core.u_mf_buf.u_macro``, against 3%
   * - rtl
     - 3,519 of 15,708 registers and 18 of 1,569 macro inputs not proved;
       the cause and the fix in synthesis are in ``runs/rtl-registers.rst``

Passed: lock, design, bench (12 runs), coverage (99.5% of lines, 97.7% of
branches), mutants (30 of 30 and 20 of 20), gatesim (the 12 runs on the
synthesized and the final netlist, from three random states and all
ones), equiv, structure, crossings, placement, macros, grid, size,
routing, antenna (the kit has no antenna rules), power (144.8 mW on the
workload at TT, every pin annotated), drc (the deck on 105 of the die's
522 windows; 58,170 markers in 17 rules that stock blocks break too are
not judged), lvs (metal and vias traced to every pin; the kit has no
device extraction and the SRAMs are black boxes), corners, parasitics,
sdc, constrained, exceptions and goals.

The project's own checks, in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-report``
     - fails: 615.9 ps of insertion and 227.9 ps of skew at SS, 514.2 ps
       and 242.1 ps at FF, on the final database (limits 350 and 80)
   * - ``make final-check``
     - passes: outline, keep-outs, pin sides, macro orientation, chains
       (961 to 962 and 216 flops), SLVT 4.2% of 112,222 cells, routing
       layers
   * - ``make gds-check``
     - passes: no shape on M8, M9, V7, V8 or V9 in the 163 cells of the GDS
   * - ``make scan-sim``
     - passes on the final netlist: ``SCAN PASS: 17 chains shifted 1234
       cycles`` (16 core chains of 961 or 962 flops, the ring chain of 216); ``make scan-sim-bad`` on a copy of the final netlist with one flop
       of chain 5 bypassed failed that chain alone (measured 960, 128 of 256
       bits wrong)
   * - ``make xcheck``
     - passes: no control output unknown after reset (``XCHECK PASS``)
   * - ``make views``
     - passes on views from the final database: 11 files, the abstract's
       369 pins in the pin order, and every one of 84 outputs faster at the
       fast corner (worst ``scan_out[6]``, 749.8 ps slow and 562.6 ps fast)

Static drop per pin (``make ir-map``, from sign-off's ``ir`` step; white
is no drop, black the worst pin), VDD and VSS:

.. image:: det_slice_ir_vdd.png

.. image:: det_slice_ir_vss.png

The worst drop on both rails sits at the power pins of one SRAM
(``u_core.u_mf_buf.u_macro``). Apart from that macro, the worst cell pin
drops 14.6 mV (2.09%) on VDD and 19.5 mV (2.79%) on VSS, and 28 and 2,001
of 723,769 pins drop more than 2%.

What was not run
----------------

- An ECO with new cells (hold buffers, the ``test_mode`` buffer, slew
  repair) on the routed database: its incremental detailed route stopped
  on DRT-1231, so hold, slew and the unbuffered ports stay open.
- The tree was not balanced on routed wires.
- The macros' timing views are typical only, so paths that touch them
  are estimates.
