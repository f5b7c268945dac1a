Release 2.0
===========

Release 2.0 is the function of release 1.6 in the RTL itself (the relaxed
pair step, the scaled clamp, the part shift for each row and a clock gate
in front of every macro clock pin) with the three faults of run record
*Slot rules, binding and Gram credit: RTL mends* mended. It is built by a
new layout run of the base flow from synthesis, not by an ECO, and signed
off with ``signoff/det_slice.toml``. Its figures come from commit
``bc35b41``.

The stages up to the detailed route (``7_route``) ran from an empty build
folder on the RTL, bench and flow of commit ``af0e733`` with the tree and
ECO changes up to commit ``6ca6759`` (run record *Clock tree of release
2.0: top nets at strap crossings*). The ECO stage ran on commit
``58493bc``, and the vias stage (below), the final stage and the GDS on
commit ``bc35b41``, where every earlier stage reported ``inputs
unchanged`` by its content hash. Then, on the same database:

- ``signoff run signoff/det_slice.toml -j 6 --record --out
  build/signoff-full``, which is the first step of ``make signoff
  SIGNOFF_FLAGS=--record``;
- every own check of ``make signoff`` as its own make target, side by side
  with that run;
- ``signoff run signoff/det_slice.toml --release -j 8 --out
  build/signoff-release``, after the full run's rows of
  ``runs/signoff.csv`` were committed (commit ``7eb2dc5``).

The runs used the workspace's build folder, not a clean clone; a clean
clone of the same commit reports ``inputs unchanged`` for no stage and
builds every stage again (about four hours).

What changed from release 1.6
-----------------------------

- The four ECO patches of releases 1.3 to 1.6 are in the RTL, the bench,
  the model and the cases, with the three mends of run record *Slot
  rules, binding and Gram credit: RTL mends*.
- The layout is a new run of the base flow. The tree stage takes each
  macro's own clock gate from the netlist as its leaf and makes it an
  ICGx8DC beside the pin. The tree, global route, ECO and vias stages
  check that every top net of the tree keeps its spacing rule in the
  database (run record *Clock tree of release 2.0: top nets at strap
  crossings*).
- The ECO stage takes out the delay cells that the routed wires no
  longer need and repairs hold at 10 ps, and the new vias stage mends V1
  cuts that lie too close to a cell's own (below).
- ``make signoff`` signs off ``signoff/det_slice.toml`` and runs the own
  checks of release 1.6 on the base flow's final database.

ECO stage
---------

The route (``r2-route-1``) left setup at -25.5 ps at SS, hold at -8.1 ps
at FF and 83 slew misses. On its extraction, endpoints at FF with less
than 20 ps of hold slack, counted from the stage's database with the
route's SPEF:

.. list-table::
   :header-rows: 1

   * - mode
     - below 0
     - 0 to 5 ps
     - 5 to 10 ps
     - 10 to 15 ps
     - 15 to 20 ps
   * - ``func``
     - 2
     - 1
     - 157
     - 2,185
     - 8,584
   * - ``shift``, ``scan_en`` free
     - 1
     - 3
     - 81
     - 1,215
     - 6,329

The global route stage repairs hold to 10 ps on its estimate, and the
detailed route left nearly all of those endpoints between 10 and 15 ps.

The first ECO run on this route (``r2-eco-1``) trimmed and repaired hold
at a margin of 15 ps. It took out 387 of the 3,622 delay cells and then
added 2,851 in its hold repair, since every endpoint under 15 ps took one
more delay cell, for about 6,120 in all against the plan's budget of
5,000 (review row DR-10). It was stopped in its route. The margin of the
trim and of the ECO's hold repair is now 10 ps, that of the tree and
global route stages (commit ``58493bc``). The second run (``r2-eco-2``)::

    eco trim: 630 of 3622 delay cells in 3544 chains go at a hold margin of 10 ps
    [INFO RSZ-0032] Inserted 249 hold buffers.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco: 32 delay cells over 230 ps of slew at SS get a buffer
    eco: 295 cells added (31.07 um2), 10 resized, 630 taken out, 1151 nets to route again
    eco route: router DRC markers: 0
    eco route: routed on attempt 1 after 44.0 min

The ECO reroutes every net from its global route. Between the route's
extraction and the ECO route's, the hold slack at FF of the endpoints that
lay between 15 and 30 ps moved by a median of 0.0 ps; 1% of them lost
1.6 ps or more (13,731 ``func`` and 10,807 ``shift`` endpoints). Thirty
lost over 5 ps, the largest 29.8 ps; whether each lies behind a trimmed
chain or a new cell was not traced.

After the trim, hold read -28.2 ps at FF and at SS, on 50 ``func``
endpoints below 0 at FF. The hold repair that follows mends them with the
rest (10.0 ps at FF and 23.5 ps at SS before the route), and they are
among its 251 cells. The cause is the trim's rule, not the reading. An
OpenROAD session on ``7_route.odb`` with its SPEF, and a second one that
runs ``flow/eco_cells.tcl`` up to the trim and reports the worst hold
paths, show it on ``s_chan_tdata[142]`` to ``u_chan_skid``'s
``skid_data[142]_reg``. That path holds two delay cells with the input
buffer between them::

    before the trim, FF
      s_chan_tdata[142] (in)                  183.8
      hold19317/Y (HB4xp67_ASAP7_75t_R)       216.9
      input17971/Y (BUFx4_ASAP7_75t_L)        231.9
      hold19318/Y (HB4xp67_ASAP7_75t_R)       269.1
      skid_data[142]_reg/D                    269.2   slack 57.6
    after the trim, FF
      s_chan_tdata[142] (in)                  180.6
      input17971/Y (BUFx4_ASAP7_75t_L)        194.3
      skid_data[142]_reg/D                    194.3   slack -28.2

Each delay cell forms a chain of its own, since a buffer that is not a
delay cell drives the second. The trim passes the removed delay down only
to a chain that a delay cell drives, so both chains were given the path's
57.6 ps less the 10 ps margin, and both cells went (70 ps). The hold
time also rose by 10.9 ps with the sharper edge at ``D``. The rule stays
in the stage as signed off, since changing it rebuilds the ECO stage and
everything after it. It costs cells that the hold repair then adds back.

The final stage also reports shift setup with ``scan_en`` free, which
reads -3,967.4 ps on the final database. A session on ``8_final.odb``
with its SPEF, ``constraints/shift.sdc`` and ``scan_en`` free traces it to
the ``SE`` pins of ``u_ring.u_cross``'s ``stat_copy`` registers, which
are clocked by ``ring_clk``. ``scan_en`` is an input of ``core_clk`` with
4,000 ps of input delay in shift, so its path to a ``ring_clk`` register
falls under the crossing bound of 1,000 ps::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_ring.u_cross.stat_copy[6]_reg
    Path Group: path delay
      4000.0 4292.5 v input external delay
                    4908.5 v u_ring.u_cross.stat_copy[6]_reg/SE (SDFHx1_ASAP7_75t_L)
      1000.0 1000.0   max_delay
                    -3967.4   slack (VIOLATED)

The pin is static in both modes, and sign-off's modes hold it by case
analysis, so the path is not one that the tester exercises. Its wire
delay (608 ps from the port to the farthest ``stat_copy`` pin) is well
inside the shift period. The worst path that ends in ``core_clk`` has
3,160.0 ps of slack, through 22 buffers that repair built on the
``scan_en`` net (2,710 ps from the port to ``u_chan_mem``'s farthest
``SE`` pin at SS).

The ECO route left five ``func`` endpoints below 0 at FF (worst -3.9 ps,
write data of ``u_gram_hi``'s macro) and setup at -30.5 ps. The final
stage, run first on that route, mended them by flavour swaps that need no
new wire::

    after the hold and slew ECO: setup 1 hold 1 slew 0 capacitance 0
    worst slack max -30.5
    worst slack min -3.9
    eco: 6 cells swapped to a faster flavour
    eco: 5 swaps for slew, 10 for hold
    final design, func: setup 0 hold 0 slew 0 capacitance 0
    worst slack max 0.3
    worst slack min 3.1
    cells: 108928, SLVT 2341 (2.1%, limit 28%), hold cells 3279 (334.7 um2)

V1 corner spacing
-----------------

The first full sign-off run on that database (``make signoff``'s first
step, on commit ``58493bc``) passed every check but one item of ``drc``,
in the 105 windows of 522 that it draws::

    FAIL  drc          3 of 4 items passed, 2258 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (174.05, 59.84) in det_slice; stock blocks have none

At that place the router had set a pin-access VIA12 of
``clock_branch_87_net`` on the M1 of the ``CLK`` pin of the clock gate
``u_core.u_array.g_lane[6].u_lane.u_cg_prod.u_icg_clone957``
(ICGx8DC, R0), 10 nm in x and 18 nm in y (20.6 nm corner to corner) from
the V1 cut that the cell has inside that pin. The router does not know the
rule. A search of the whole database for V1 pairs, one of them routed,
closer than 23 nm corner to corner (249,029 cuts of cells and 330,690
routed cuts) found this pair and no other.

The new stage ``8_vias`` (``flow/eco_vias.tcl``) runs that search on the
ECO stage's database, moves or mirrors the cell of each pair, routes its
nets and the 87 top nets again, and fails if a pair remains. The gate had
no free site within three on either side, so it was mirrored to MY in its
place::

    eco vias: 249029 V1 cuts of cells, 330690 routed, 1 pairs under 23 nm
    eco vias: net clock_branch_87_net and cell u_core.u_array.g_lane\[6\].u_lane.u_cg_prod.u_icg_clone957, 20.6 nm corner to corner at 174.024, 59.850 um
    eco vias: u_core.u_array.g_lane\[6\].u_lane.u_cg_prod.u_icg_clone957 is mirrored from R0 to MY in its place
    eco vias: 91 nets to route again, 87 of them top nets
    [ERROR DRT-1231] Pin u_core.u_proj.d_word\[0\]\[11\]_reg/SE does not have access point
    eco vias: route attempt 1 stopped on pins without access points
    [ERROR DRT-1231] Pin u_core.u_proj.g_rem\[1\].rem_word\[18\]_reg/SE does not have access point
    eco vias: route attempt 2 stopped on pins without access points
    eco vias: router DRC markers: 0
    eco vias: 249029 V1 cuts of cells, 330685 routed, 0 pairs under 23 nm
    eco vias: routed on attempt 3

Two scan-enable nets of ``u_proj`` far from the gate lost their pin
access when the router computed it again, and each cost one attempt; the
third and last attempt routed clean. The final stage then needed 6
swaps for setup, 5 for slew and 13 for hold (hold at FF -5.0 ps before
them, +3.7 ps after).

The search is the stage's own and covers the V1 corner rule alone. Sign-off's
``drc`` draws 105 of the die's 522 windows, so the other rules of the
deck are judged in those windows only. A run of the flow's KLayout deck
(``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``) on the whole GDS was
started twice, once whole and once without its device-layer sections, and
stopped after about 40 and 45 minutes, still in the device and V0 rules; it gave
no result.

Verdicts
--------

Full run (``--record``, commit ``bc35b41``)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 43 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 112 s
    PASS  crossings    5 of 5 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 137 s
    PASS  placement    4 of 4 items passed, 152 s
    PASS  bench        16 of 16 items passed, 153 s
    PASS  coverage     3 of 3 items passed, 193 s
    PASS  grid         7 of 7 items passed, 393 s
    PASS  lvs          7 of 7 items passed, 446 s
    PASS  rtl          6 of 6 items passed, 478 s
    PASS  parasitics   3 of 3 items passed, 740 s
    PASS  electrical   13 of 13 items passed, 740 s
    PASS  slack        33 of 33 items passed, 742 s
    PASS  corners      11 of 11 items passed, 742 s
    PASS  power        4 of 4 items passed, 934 s
    PASS  macros       19 of 19 items passed, 1362 s
    PASS  exceptions   3 of 3 items passed, 1497 s
    PASS  clocks       16 of 16 items passed, 1497 s
    PASS  sdc          23 of 23 items passed, 1497 s
    PASS  constrained  19 of 19 items passed, 1498 s
    PASS  gatesim      24 of 24 items passed, 1839 s
    PASS  ir           2 of 2 items passed, 1961 s
    PASS  routing      7 of 7 items passed, 2105 s
    PASS  mutants      2 of 2 items passed, 2172 s
    PASS  drc          3 of 3 items passed, 2195 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS det_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release run (``--release``, commit ``7eb2dc5``)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    6 of 6 items passed, 35 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 95 s
    PASS  placement    4 of 4 items passed, 98 s
    PASS  bench        16 of 16 items passed, 100 s
    PASS  crossings    5 of 5 items passed, 126 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  coverage     3 of 3 items passed, 163 s
    PASS  grid         7 of 7 items passed, 328 s
    PASS  rtl          6 of 6 items passed, 331 s
    PASS  electrical   13 of 13 items passed, 539 s
    PASS  parasitics   3 of 3 items passed, 541 s
    PASS  slack        33 of 33 items passed, 542 s
    PASS  corners      11 of 11 items passed, 542 s
    PASS  lvs          7 of 7 items passed, 553 s
    PASS  exceptions   3 of 3 items passed, 1041 s
    PASS  clocks       16 of 16 items passed, 1041 s
    PASS  sdc          23 of 23 items passed, 1042 s
    PASS  constrained  19 of 19 items passed, 1042 s
    PASS  power        4 of 4 items passed, 1142 s
    PASS  gatesim      24 of 24 items passed, 1249 s
    PASS  macros       19 of 19 items passed, 1359 s
    PASS  routing      7 of 7 items passed, 1595 s
    PASS  drc          3 of 3 items passed, 1599 s
    PASS  ir           2 of 2 items passed, 1636 s
    PASS  mutants      2 of 2 items passed, 1650 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS det_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run was repeated on commit ``395ddf5``, after the documents,
the model check's listed pattern and ``make own-mutants`` had changed, on
the same database (``--out build/signoff-release-s14``). It gave the
same verdict, ``record`` 18 of 18 and the same figures::

    figures: ... setup_slack_ns=0.000306 hold_slack_ns=0.003737 ... power_mw=101.58 ...
    SIGNOFF PASS det_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Rebuild and release run with the set release check
---------------------------------------------------

Commit ``694c232`` adds the bench's check of when a set's bank pair is
freed (*Test plan*, section Set release) and the own mutants of the set
release. No stage input changed. The layout was built again from an empty
build folder at that commit, every stage from synthesis to the GDS, on 8
threads up to the tree and 12 for the route, ECO and vias stages. Each
stage gave the figures of the first build:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS, ps (worst, total)
     - hold at FF, ps
     - other
   * - ``5_place``
     - -130.8, -4,708.5
     - -19.5
     -
   * - ``6_cts``
     - -16.0, -227.0
     - -4.2
     -
   * - ``7_route``
     - -25.5, -61.1
     - -8.1
     -
   * - ``8_eco_route``
     -
     -
     - routed on attempt 1 (40.8 min)
   * - ``8_vias``
     -
     -
     - attempts 1 and 2 stopped on pins without access points, routed
       on attempt 3
   * - ``8_final``
     - +0.3, 0.0
     - +3.7
     - 108,928 cells, 2.1% SLVT, 3,279 hold cells of 334.7 um2

The release run on that database (``signoff run signoff/det_slice.toml
--release -j 8 --out build/signoff-release-s15``) ran the new bench. It
gave ``bench`` 16 of 16, ``coverage`` and ``mutants`` passed (50 of the
drawn mutants caught, one equivalent, two set aside), ``record`` 18 of 18
and the same figures::

    figures: bench_subcarrier_cycles=70 bench_lanes=8 synth_cells=96344 die_area_um2=50041 core_area_um2=49889 cell_area_um2=15916 wire_length_um=8.894e+05 power_mw=101.58 period_ns=1 setup_slack_ns=0.000306 hold_slack_ns=0.003737 timed_endpoints=66055 exceptions=16 excepted_endpoints=472 max_delays_ns=1 lane_cycles=560
    SIGNOFF PASS det_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On the same database, the own checks of ``make signoff`` ran as their own
make targets. Every one passed with the figures of the first build::

    clock report: 8_final PASS (insertion 331.7 ps, skew 59.5 ps at SS; 241.4 ps, 48.7 ps at FF; slew 40.2 ps at TT)
    floorplan check: all items passed (chains: 17 chains over 15692 flops, core 967 to 968 (0.10% apart), ring 216; SLVT 2.1%)
    PASS: no shape on M8, M9, V7, V8 or V9
    SCAN PASS: 17 chains shifted 1240 cycles
    XCHECK PASS
    views: all checks passed
    reports: fast func setup 232.6 ps, hold 3.7 ps; shift setup 807.4 ps, hold 3.7 ps
    hold cells: 8_final 3279 (limit 5000)
    leakage: TT PASS (2.4295 mW), SS PASS (4.0998 mW)
    macro gate check: 6 of 6 macro clock pins gated as planned
    make model-check passed (listed misses model_weak_user, model_relax_arithmetic and model_singular_pairs)

``make own-mutants`` ran on commit ``694c232`` before the layout: 40 of
40 killed. The full run of ``make signoff`` (without ``--release``) was
not repeated on this database.

Own checks of ``make signoff``, each as its own make target on the same
database, all passed::

    clock report: 8_final PASS (insertion 331.7 ps, skew 59.5 ps at SS; 241.4 ps, 48.7 ps at FF; slew 40.2 ps at TT at u_core.u_array.g_lane[6].u_lane.u_cg_mul.u_icg_clone962/CLK; 15,493 register and 19 macro clock pins)
    floorplan check: all items passed (chains: 17 chains over 15692 flops, core 967 to 968 (0.10% apart), ring 216; SLVT 2.1%)
    PASS: no shape on M8, M9, V7, V8 or V9
    SCAN PASS: 17 chains shifted 1240 cycles
    XCHECK PASS
    views: all checks passed
    reports: slow func setup 0.3 ps, hold 24.9 ps; shift setup 653.6 ps, hold 23.9 ps
    reports: fast func setup 232.6 ps, hold 3.7 ps; shift setup 807.4 ps, hold 3.7 ps
    hold cells: 8_final 3279 (limit 5000)
    leakage: TT PASS (2.4295 mW), SS PASS (4.0998 mW)
    macro gate check: 6 of 6 macro clock pins gated as planned
    make model-check passed (listed misses model_weak_user, model_relax_arithmetic and model_singular_pairs)

The IR pictures in ``runs/`` come from the full run's drop files (``make
ir-map``): 9.0 mV (1.28%) on VDD and 10.6 mV (1.51%) on VSS at TT with
the workload. The layout picture ``runs/det_slice_route.png`` comes from
``make picture`` on the same database.

Release run with the conditional set release note
-------------------------------------------------

Commit ``2035dcf`` changes *Eupen-DET interface* (section Slots and
channel sets), the test plan's section Set release and the comment on the
bench's set release check. The held set's beat is taken two cycles after
the old set's last LLR beat only while ``s_samp_tvalid`` stays high and
rules 1 to 3 apply without a framing error, and at that cycle or later
otherwise. No stage input and no line of bench code changed, so the
database of the rebuild above stands. ``make bench`` at that commit gave
``bench`` 16 of 16. The release run on that commit and database
(``signoff run signoff/det_slice.toml --release -j 8 --out
build/signoff-release-s16``) gave the figures of the rebuild above::

    PASS  bench        16 of 16 items passed, 165 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS det_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks were not repeated for this commit: it changes no code
that they run, only a comment of the bench.

Figures
-------

Figures of the full run and the own checks above, at the corners named.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or target
     - release 2.0
   * - setup WNS, ``func``, SS
     - 0 ps
     - +0.3 ps
   * - hold WNS, ``func``, FF (SS)
     - 0 ps
     - +3.7 ps (+24.9 ps)
   * - setup and hold WNS, ``shift``, SS and FF
     - 0 ps
     - +653.6 and +8.6 ps
   * - ``core_clk`` insertion and skew, SS; FF
     - 350 ps, 80 ps
     - 331.7 ps, 59.5 ps; 241.4 ps, 48.7 ps
   * - ``core_clk`` port skew, SS
     - 50 ps
     - 23.3 ps
   * - clock-pin slew, TT
     - 60 ps
     - 28.8 ps (sign-off), 40.2 ps (clock report, all 17,200 clock pins)
   * - static drop, TT, workload, VDD and VSS
     - 3%
     - 1.28% and 1.51%
   * - power, TT, workload
     - none
     - 101.6 mW, of it 62.7 mW in the macros' views
   * - leakage, TT and SS
     - none
     - 2.43 mW and 4.10 mW
   * - hold cells
     - about 5,000 (review row DR-10)
     - 3,279 cells of 334.7 um2
   * - cells after synthesis (sign-off's count); in the final database
     - 100,000
     - 96,344; 108,928 with 2.1% SLVT
   * - standard-cell area, die
     - none
     - 15,916 um2 of 50,041.5 um2
   * - wire length
     - none
     - 889,401 um
   * - router markers, V1 pairs under 23 nm
     - 0
     - 0 and 0

Report excerpts
---------------

``make reports`` on the final database, one session a corner, from
``build/det_slice/reports/summary_slow.txt`` and ``summary_fast.txt``.
Both test pins are free in ``shift``, and the drops use OpenSTA's default
activity and the specification's 54 mW of macros::

    det_slice, 8_final, slow corner (SS, 0.63 V), parasitics 8_final.spef
    mode       setup_ps setup_tns_ps      hold_ps  hold_tns_ps  setup   hold   slew    cap fanout
    func            0.3          0.0         24.9          0.0      0      0      0      0      -
    shift         653.6          0.0         23.9          0.0      0      0      0      0      -
    shift: scan_en and test_mode free, so that the flops behind clock gates are timed
    fanout: no limit in the Liberty or the SDC
    rail     drop_mV  drop_pct    feeds  worst cell, drop_mV
    VDD         5.92      0.94       54  u_chan_mem.g_bank[3].g_slice[1].u_sram.u_macro 5.92
    VSS         7.71      1.22       45  u_chan_mem.g_bank[3].g_slice[0].u_sram.u_macro 7.71
    power for the drop: 28.7 mW at OpenSTA's default activity, and 54.0 mW of macros on top

    det_slice, 8_final, fast corner (FF, 0.77 V), parasitics 8_final.spef
    mode       setup_ps setup_tns_ps      hold_ps  hold_tns_ps  setup   hold   slew    cap fanout
    func          232.6          0.0          3.7          0.0      0      0      0      0      -
    shift         807.4          0.0          3.7          0.0      0      0      0      0      -
    shift: scan_en and test_mode free, so that the flops behind clock gates are timed
    fanout: no limit in the Liberty or the SDC
    rail     drop_mV  drop_pct    feeds  worst cell, drop_mV
    VDD         5.51      0.72       54  _158427_ 5.51
    VSS         7.94      1.03       45  _147437_ 7.94
    power for the drop: 41.6 mW at OpenSTA's default activity, and 54.0 mW of macros on top
