Macro clock gating: ECO
=======================

Release 1.6 gates each macro clock pin by its access enable (plan, Macro
clock gates) and takes out the delay cells that no longer serve, on
release 1.5's routed database ``11_rowshift.odb``. It is built by two
stages of ``eco/stage.tcl``: ``make gating`` (``12_gating``, with
``eco/gate_cells.tcl``) and ``make gating-hold`` (``13_gating_hold``,
with ``eco/gate_hold.tcl``), which gives the inputs that the first route
left short of hold a delay cell each. Every stage before them reported
``inputs unchanged``.

Gates
-----

For each of the 19 macro clock pins, ``eco/gate_cells.tcl`` takes the
BUFx16f leaf driver (``clock_macro_0`` to ``clock_macro_18``), puts an
ICGx8DC named ``clock_gate_macro_N`` at its place with CLK on the same
branch net, GCLK on the pin's net, ENA on the net of the macro's own
enable pin (``ce_in``, ``wen_in`` or ``ren_in``) and SE on the test enable
net of the wrapper's other gates. The gate is 2.59 um wide against
1.19 um. Beside the register files the rows had no such gap within a few
microns of the buffer, and the first legalization failed on three gates
(``DPL-0036``). The fill window round each gate was then widened from 4 to
12 um, and every gate found a site, the farthest 13.8 um away.

The estimate before the route, with the start's extraction on the old
nets, gave the enables at least 505 ps of setup at SS and 95 ps of hold at
FF::

    Endpoint: clock_gate_macro_3
    ...
          505.2   slack (MET)
    Endpoint: clock_gate_macro_10
    ...
           95.1   slack (MET)

Delay cells
-----------

A chain is a run of delay cells each of whose outputs feeds only the next.
All its cells carry the same paths, so the stage takes the worst hold
slack through the chain at FF, in func and in shift with ``scan_en``
free, after the gates are in, less the delay already taken out of the
chains above it, and removes cells from the chain's end while the rest
keeps the 10 ps margin. The margin is derived in the plan (section
Routing). The stage then repairs hold in both modes at the same margin::

    12_gating: 2698 of 6436 delay cells in 5799 chains are taken out at a hold margin of 10.0 ps
    [INFO RSZ-0046] Found 411 endpoints with hold violations.
    12_gating: hold repair added 148 cells
    12_gating: 355 nets to route
    12_gating route: 2923 nets to route

The 411 endpoints below 10 ps include release 1.5's own, which sign-off
passed at 7.2 ps, and paths that cross two chains through other logic,
whose budgets the chain rule counts once each.

Route and hold
--------------

The route ended with 0 markers after 45.2 minutes. With the stage's
extraction setup was +0.3 ps, but two inputs of the sample buffer missed
hold::

    12_gating route: routed on attempt 1 after 45.2 min
    12_gating summary: func setup 0.3 ps, hold -4.2 ps; shift hold 5.7 ps; setup 0 hold 1 slew 0 capacitance 0
    Endpoint: u_samp_buf.u_macro (raddr_in[3])   -4.2   slack (VIOLATED)
    Endpoint: u_samp_buf.u_macro (wdata_in[44])  -0.5   slack (VIOLATED)

The sample buffer's gates were the ones moved farthest from their
buffers' places, so its clock pins arrive later than the cell stage
estimated, when the moved gates' nets had no wire yet, and the removals
that it made there were too many by up to 14 ps. The second stage gives
every endpoint below 5 ps at FF, in either mode, a delay cell beside its
pin.

The second stage found eight endpoints below 5 ps, all in func and all
macro inputs, and none in shift::

    13_gating_hold: u_samp_buf.u_macro/raddr_in[3] in func at -4.2 ps of hold and 699.2 ps of setup gets gate_hold125434
    13_gating_hold: u_samp_buf.u_macro/wdata_in[44] in func at -0.5 ps of hold and 738.3 ps of setup gets gate_hold225435
    ...
    13_gating_hold: u_core.u_gram_hi.u_macro/wd_in[63] in func at 4.7 ps of hold and 631.6 ps of setup gets gate_hold825441

Its first version tried three rounds. Once a delay cell splits a net, the
two new nets have no wire until the route, and the estimate read the
split input as up to 19 ps faster than before, so the second round put
four more cells on pins that already had one (``wdata_in[1]`` at
-15.3 ps after its first cell). The stage was stopped and now inserts one
HB2xp67 for each endpoint, whose own delay covers the largest miss with
the target to spare. ``insert_buffer`` appends a number to the given
name, so the cell is found as the new driver of the pin.

The route of its 16 nets ended with 0 markers after 39.6 minutes. Setup
came out at -0.1 ps on a lane's operand path, which one swap to SLVT
mended::

    13_gating_hold swaps: place15634 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL
    13_gating_hold summary: 8 cells added (0.58 um2), 1 swaps; worst setup through the new cells 553.1 ps at SS
    13_gating_hold summary: func setup 1.1 ps, hold 1.4 ps; shift hold 5.7 ps; setup 0 hold 0 slew 0 capacitance 0

Before and after
----------------

The figures are the stages' own, with their extraction. Sign-off's are in
the run record *Release 1.6*.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.5
   * - macro clock pins gated
     - 19 (ICGx8DC)
     - 0 (BUFx16f)
   * - delay cells removed, added
     - 2,698, 156 (148 HB4xp67 and 8 HB2xp67)
     - 0, 0
   * - nets routed by the ECO
     - 2,923 and 16
     - 205
   * - router markers
     - 0
     - 0
   * - cells swapped to SLVT
     - 1
     - 1
   * - setup at SS, func; hold at FF, func; shift hold
     - +1.1 ps; +1.4 ps; +5.7 ps
     - +0.2 ps; +7.2 ps; +8.1 ps
   * - gate enables, estimate before the route
     - setup at least +505 ps at SS, hold at least +95 ps at FF
     -

Not run here
------------

- The cell stage's removals rest on the start's extraction with the
  moved gates' and merged nets' wires missing; the route showed where
  that was short (the sample buffer's inputs).
- Gates clocked one level up (review rows RG-5 and RG-6) were measured
  (run record *Macro clocks and hold cells of release 1.5:
  measurements*) but not built.
- Sharing one delay chain among the loads of one driver (731 drivers
  feed two chains each) was not tried, since the removals alone meet the
  hold-cell goal.
