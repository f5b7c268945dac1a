ECO with new cells on the routed database
=========================================

The final stage now adds cells to the routed database for hold and slew,
and routes the changed nets incrementally. It starts from the first pass's
routed database (``7_route.odb`` and ``7_route.spef``, built from the
synthesis before commit ``0cd96f3``). These runs used 4 threads, and 6 for
the detailed route.

The stage runs in sessions of its own:

- ``flow/eco_cells.tcl`` reads the routed database and the route stage's
  SPEF, buffers ``test_mode`` at its port, runs ``repair_design`` and
  ``repair_timing -hold`` (5 ps margin) in func and in shift with
  ``scan_en`` free, and puts a delay cell in front of any endpoint that
  hold repair leaves. Existing cells are locked while the new ones are
  legalized. Every net on a new or resized cell loses its wires, and the
  global router routes them again.
- ``flow/eco_pin_contacts.py`` removes the old wires that would stop the
  incremental route (below).
- ``flow/eco_route.tcl`` runs ``detailed_route``. If it still stops on
  ``DRT-1231``, the named pins' nets lose their wires too and the route
  runs again, up to three times. The stage fails when any router marker or
  any net without wires remains.
- ``flow/eco_swaps.tcl`` then finds the flavour swaps for setup on the
  routed ECO database, with its own extraction, and ``flow/finish.tcl``
  applies them, fills, writes ``8_final`` and reports as before.

Cause of DRT-1231
-----------------

The first pass's ECO stopped 22 minutes into its route::

    [ERROR DRT-1231] Pin u_core.u_proj.g_sub\[0\].g_user\[1\].r_entry\[29\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_core.u_proj.g_sub\[1\].g_user\[2\].x_entry\[15\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_core.u_gram_hi.wdata_q\[8\]_reg/SE does not have access point

Our first run of the new stage locked every existing cell that kept its
master (only the 45 resized cells could move) and made no setup repair, and
it stopped on exactly the same three pins, 33 minutes into its first
iteration. Their nets (``net16835``, ``net16980``, ``net16957``, scan enable
leaves of 65 to 72 pins) were not touched by either ECO, and no new cell
lay within 2 um of the three flops. Fill, the new cells' positions and the
order of the steps are therefore not the cause:

- The routed database holds no fill (``remove_fillers`` finds none).
- Pin access on the unchanged routed database repeats the route stage's
  exactly (a check run: the same access point index and the same preferred
  access point on all 386,274 pins).

The SE pin of ``SDFHx1`` is two M1 shapes 1 um apart joined by an M2 bar
across the cell, and its access points sit on the M1 shapes. The first
route cut its wires at its workers' edges, which lie on the 570 nm gcell
lines, and on these three flops such a cut ends on the pin's M2 bar::

    eco contacts: net16957 ends on u_core.u_gram_hi.wdata_q\[8\]_reg/SE at (227430, 140085) on M2

The wire end lies on the line at 399 gcells, and the pin's access point at
x = 227421 on M1. In the incremental route the nets that keep their wires are read back as
they are. The worker whose box starts on that line finds the pin through
the wire end, but the access point lies 9 nm outside its box, so it stops.
In the first route no wire existed when the workers started, so the case
did not arise.

Fix
---

``flow/eco_pin_contacts.py`` finds every net whose old wire ends on a pin
shape above M1 exactly on a gcell line, and removes that net's wires before
the route, so that it is routed again from its global route. On the route
stage's database it finds 124 such nets, the three nets above among them,
on the SI, SE and D pins of ``SDFHx1``. The retry in ``flow/eco_route.tcl``
stays as the fallback. It now looks the pins up under their escaped names,
which is how odb keeps them, and in the first run it found all three.

Runs
----

.. list-table::
   :header-rows: 1

   * - figure
     - route stage
     - first pass, final
     - this ECO, before routing
   * - setup WNS at SS, func
     - -196.0 ps
     - -9.5 ps
     - -196.0 ps (no swaps yet)
   * - hold WNS at FF, func
     - -26.5 ps
     - -29.8 ps
     - +5.0 ps
   * - hold WNS at SS, func
     - -3.7 ps
     - -3.7 ps
     - +10.0 ps
   * - hold WNS at FF, shift
     - not run
     - -29.8 ps
     - +5.0 ps
   * - hold WNS at SS, shift
     - not run
     - not run
     - +12.1 ps
   * - pins over the slew limit
     - 370
     - 368
     - 167
   * - cells added
     -
     - 0
     - 119 (10.6 um2), and 45 resized
   * - nets routed again
     -
     -
     - 310, and 123 whose old wires end on gcell lines

The ECO figures before routing come from the route stage's SPEF for the
old nets and from no wire at all for the new ones, so they are estimates.

Route
-----

The second run routed the same ECO database after
``flow/eco_pin_contacts.py`` (433 nets without wires). Pin access took
11.5 minutes, and the first iteration went through the whole die in 30
minutes with no ``DRT-1231``. The first run had stopped there on the three
pins above. The router's own count after that iteration::

    [INFO DRT-0199]   Number of violations = 8449.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing     3971   2168      0     44      0     15      0      8      0     17      0      0
    Short                0    191     10    232      6    108     11    120      2    223      1      8
    Recheck              0    194      0    174      0     80      0     32      0      7      0      2

After the second iteration (35 minutes) every class but one had almost
gone, while the M1 spacing count had not changed at all::

    [INFO DRT-0199]   Number of violations = 6263.
    Metal Spacing     3971   2135     10      0      0      0      2      0      2      0

M1 carries no routing, and in iterations 0 to 2 the router keeps every old
wire fixed, so these markers lie between fixed shapes (cell pins and the
old wires' access vias). They may have been in the routed database already,
or appear only when it is read back; the route stage counted 0 on its own
design before writing it. Only the later iterations may rip up old nets to
clear them. The run was stopped at the start of its third iteration, after
1 h 18 min, so the stage has not yet ended with 0 markers.

What was not run or checked
---------------------------

- The stage has not run to its end: no ``8_final.odb`` was written, and
  the timing, slew and cell figures after routing and extraction, the
  setup swaps on the ECO database and the open-net check on the result were
  not reached. ``flow/eco_swaps.tcl`` and the new parts of
  ``flow/finish.tcl`` after the route have not run.
- The source of the 3,971 M1 spacing markers was not found. M1 carries no
  routing, so they lie between pin shapes and access vias, and whether the
  later iterations clear them is open.
- The retry in ``flow/eco_route.tcl`` ran once (it named the three nets,
  removed their wires, wrote the database and handed back), but the route
  after it was started by hand.
- The delay cells for endpoints that hold repair leaves were not needed
  (none was left), so that step has not inserted a cell yet.
- All figures come from the database of the first pass's synthesis, not
  from the current one.

Runs on the register-keeping database
-------------------------------------

The same stage on the routed database of this pass (commits ``7bfb446``
to ``db77c03``, 96,389 cells after synthesis): the route stage left 0
router markers, setup -19.8 ps at SS, hold -31.4 ps at FF and -9.2 ps at
SS (func), -26.5 ps at FF (shift), and 101 pins over the slew limit, so the
ECO ran. The final stage ran on 8 threads; runs 2 to 4 each ran in a copy
of the build.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells added
     - incremental route
     - final: setup SS, hold FF (func), slew misses
   * - 1
     - as committed in ``0fe9e63`` (5 ps hold margin)
     - 135 (13.7 um2), 271 nets and 123 with wires on gcell lines
     - 0 markers, first attempt, 21.8 min
     - +0.7 ps, -3.6 ps (1 endpoint, a Gram memory's write data), 92
   * - 2
     - 15 ps hold margin; ``test_mode`` and ``scan_en`` freed from case
       analysis for ``repair_design``
     - 2,762 (282.0 um2), 5,032 nets
     - 0 markers, first attempt, 25.8 min
     - +0.06 ps, +12.0 ps, 8 (four nets driven by hold cells)
   * - 3
     - as 2 with a 10 ps margin
     - 332 (34.0 um2), 660 nets
     - 0 markers, first attempt, 23.4 min
     - stopped after the route (run 2 served)
   * - 4
     - as 2, and a second ``repair_design`` (slew margin 20 ps) after
       hold repair
     - 2,845 (288.9 um2), 5,228 nets
     - 0 markers, first attempt, 25.0 min
     - -15.4 ps after 101 swaps, +5.1 ps, 40 slew and 3 load misses

Sign-off's run on the database of run 1 read the same figures (hold
-3.605 ps at FF in both modes; 86 pins over the slew limit at SS, all on
``test_mode``'s and the hold cells' nets). The 81 test enable pins had
lost their repair because the clock gates' copies of the tree stage take
the original gate's enables, after the place stage had built
``test_mode``'s tree, and ``repair_design`` leaves a net under case
analysis alone.

The M1 spacing markers of the first pass's ECO (above) did not appear in
any of these runs; the cause there was not found.

Run 5 kept run 2's settings and added a BUFx4f behind each hold cell
whose output slew exceeded 280 ps before the route (five on this database;
nine on run 2's final database in a scratch session): 2,767 cells
(282.6 um2), 0 markers on the first attempt after 22.4 min, and then
setup +0.1 ps at SS, hold -2.7 ps at FF (one endpoint) and still 8 pins
over the slew limit, so the buffers missed the nets that the route made
slow.

The flow keeps run 2's script (``flow/eco_cells.tcl`` as in run 2), and
the final database of this pass is run 2's: setup +0.06 ps at SS, hold
+12.0 ps at FF in func and +14.3 ps in shift, 8 pins over the slew limit on
four nets that the tree stage's hold cells drive in front of the Gram
memories' write data (up to 390 ps at SS against 320 ps).

Full route after the ECO, and swaps for slew and hold
-----------------------------------------------------

Release 1.0 (run 2's database) failed sign-off's routing and LVS checks on
one M6 short and three M6 spacing markers, each between a net that the
ECO's incremental route laid and a 160 nm top net of ``core_clk``, while
the router counted 0 markers (``runs/release-1.0.rst``). The router read
the top nets' old wires at the LEF's width. The route stage, which lays
those nets under their non-default rule itself, had passed both checks.

Run 6 (``flow/eco_route.tcl``): every signal net loses its wires after the
ECO and is routed again from its global route, the changed nets from their
new ones and the rest from the route stage's. ``flow/eco_pin_contacts.py``
is no longer needed, since no old wire is left to end on a gcell line, and
was removed. The ECO also gives every delay cell whose output slew at SS
exceeds 230 ps a ``BUFx4f`` beside it, ahead of a second round of hold
repair, since the tree stage's hold repair left delay cells 40 um from
their loads (the four nets of release 1.0 among them). Run on 12 threads:

- 2,795 cells added (285.8 um2), 33 of them buffers behind delay cells;
  104,704 nets routed again; 0 router markers after 32.0 min, first
  attempt;
- sign-off's ``routing`` check on this database (``signoff run --only
  routing``): all 8 items pass, and sign-off asked for the pending row to
  be removed;
- final: setup +0.30 ps at SS, hold -1.7 ps at FF (func) on
  ``u_core.u_gram_hi.u_macro/wd_in[73]``, four pins over the slew limit
  (two delay cells' nets, 326 and 350 ps). The route moved that endpoint
  by 16.7 ps from the ECO's estimate of +15.0 ps, more than the 7 ps that
  a full route moved slack elsewhere.

Run 7 (``flow/eco_hold_swaps.tcl``, in ``flow/finish.tcl`` after the setup
swaps): what the route leaves is mended by flavour swaps, which need no
new wire. The driver of every pin within 20 ps of its slew limit takes a
faster flavour, up to two steps, and cells on a path under 3 ps of hold
slack take a slower one, from the start of the path, where their setup
slack in func stays above 30 ps. On run 6's final database a trial session
swapped five drivers for slew (the worst pin had been 319.3 ps, 0.7 ps
under the limit, after a first version that mended only violations) and
the flop of ``wd_in[73]`` to RVT for hold, which gave +5.3 ps of hold at
FF. The ECO became a make stage of its own (``make eco``, ``flow/eco.tcl``,
output ``8_eco_route.odb``), so that a change to the swaps reruns only the
final stage.

ECO on release 1.2's tree
-------------------------

Release 1.2's tree (``runs/cts-spine-h.rst``) through the global route
and route stages of commit ``67678e3`` (12 threads): 0 router markers,
setup -8.0 ps at SS and hold -3.6 ps at FF on the route stage's
extraction, and every ``core_clk`` figure within its limit at SS and FF
(334.4 ps of insertion, 55.0 ps of skew at SS). The ECO stage then ran
three times, each on that route:

- Run 8 (commit ``67678e3``, the ECO of release 1.1): 2,990 cells added
  (305.8 um2), 0 markers after the full route (30.6 min). Final: setup
  +4.5 ps at SS, hold +6.4 ps at FF, but one pin over the slew limit, a
  test-enable pin of the scan-enable tree at 320.11 ps against 320 ps (the
  route stage's extraction had it at 300.4 ps, and its driver was already
  SLVT), and one clock gate's clock pin at 62.9 ps of slew at TT against
  60 ps (68.0 ps at SS), at the far end of its branch's 40 um net, whose
  route ran through 27 resistors; the next clock pin had 45.5 ps at SS.
  A BUFx24 in place of the branch's BUFx16f gave that pin 61.4 ps in a
  trial session, since the wire dominates.
- Run 9 (commit ``c33d9bc``): ``repair_design`` with 10% of slew margin,
  and a leaf driver whose clock pin exceeds 55 ps at SS on the routed
  database gets a branch buffer of its own on its branch's input net (one
  clock gate). The clock report then passed on the final database
  (331.7 ps and 51.3 ps at SS, 239.9 ps and 39.7 ps at FF, 37.2 ps of
  clock slew at TT), and setup was +0.5 ps at SS and hold +5.5 ps at FF,
  but two pins were over the slew limit: ``repair_design`` had taken the
  HB1xp67 delay cell, which hold repair frees, as a wire buffer, and one
  drove 364.4 ps after the route.
- Run 10 (commit ``035446f``): the HB cells are barred while
  ``repair_design`` runs. 2,995 cells added (306.8 um2), 0 markers after
  the full route (31.9 min, first attempt); final: setup +0.21 ps at SS,
  hold +7.2 ps at FF (func) and +8.1 ps (shift), no pin over its slew or
  load limit after two setup swaps and three slew swaps; 6,479 hold cells
  (661.4 um2). This is release 1.2 (``runs/release-1.2.rst``).
