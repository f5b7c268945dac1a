Eupen-DET integration notes
===========================

The detector slice is a flat hard block on the M1 to M7 stack. A chip
instantiates eighteen of them, nine per 100 MHz carrier, on the chip's
clock spine. This note gives what chip integration needs beyond the port
list in ``interface.rst``. Figures marked as estimates rest on the
typical-only views of the SRAM macros.

Views
-----

``make views`` writes the hand-off views from the final routed database
into ``build/det_slice/views/``. It runs ``flow/views.tcl`` once per
corner, each time in a new OpenROAD session, and copies the GDS. Then
``scripts/check_views.tcl`` fails if a view is missing or empty, if the
abstract has a layer above M7 or lacks a port of the pin order, or if the
two timing models do not differ by corner as described below. On the
final database of the first full pass the check passed: 369 pins in the
abstract, and every one of the 84 outputs faster in the fast model (worst
``scan_out[6]``, 749.8 ps slow and 562.6 ps fast). That database still
misses setup by 9.5 ps and hold by 29.8 ps inside the block
(``runs/full-pass.rst``), so its models are not yet for sign-off at the
top.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - layout
     - ``det_slice.gds``
     - copy of the final GDS
   * - abstract
     - ``det_slice.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - pin order
     - ``det_slice.pins.txt``
     - the pins of the database
   * - timing
     - ``det_slice_slow.lib``, ``det_slice_fast.lib``
     - ``write_timing_model``, one session per corner
   * - netlist
     - ``det_slice.v``
     - ``write_verilog`` without tap and fill cells
   * - netlist for LVS
     - ``det_slice_phys.v``
     - ``write_verilog -include_pwr_gnd`` with every cell
   * - parasitics
     - ``det_slice_slow.spef``, ``det_slice_fast.spef``
     - OpenRCX on the routed database
   * - constraints
     - ``det_slice_func.sdc``, ``det_slice_shift.sdc``
     - ``write_sdc``, one per mode

The abstract obstructs M1 to M7 and the implant layers over the whole
block, so the chip routes around it. Signal pins sit on the die edges and
VDD and VSS are given as the M7 straps. Nothing is drawn on M8, M9 or their
vias. The pin order has one line per signal port with its side, layer and
the centre of its pin in um, sorted by side (north, east, south, west) and
then along the edge.

``det_slice.v`` is the logical netlist, with the scan flops and chains.
``det_slice_phys.v`` adds the tap and fill cells and the supply
connections, for LVS against the GDS.

The kit has a single RC rule set for OpenRCX, so both SPEF files come from
one extraction and are the same. They are named per corner so that each
corner of the chip's STA reads its own file.

Both SDC files are ``write_sdc`` output rather than copies of
``constraints/``. The port budgets in ``constraints/`` are set against the
mean clock arrival through a procedure of the sign-off tool, and the written
files name the register clock pin that it chose, so they need nothing
outside themselves.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that has loaded the Liberty of its own
corner only (SS or FF of the kit). With both corners loaded, the
clock-to-output delays of the fast model came out as late as those of the
slow one, which hides hold violations at the top. The check therefore
requires every clocked output of the fast model to be faster than in the
slow model, at the lightest load of its table.

The models are made from ``func.sdc`` without its ``set_driving_cell``
lines (``build/det_slice/views_model_slow.sdc`` and
``views_model_fast.sdc``). ``write_timing_model`` keeps the port drivers in
its arcs. The clock driver adds to every arc and each input driver to the
setup and hold of its input, so the chip's own drivers must take their
place at the top. It also sets aside the port delays, ``set_load`` and the
derates, so the models carry no OCV and the chip applies its own derates.
Clocks are propagated, so the insertion delay of ``core_clk`` and
``ring_clk`` is in the models as the clock tree path of each clock pin, and
setup, hold and clock-to-output count from the clock pins. Only the
functional mode is modelled.

The SRAM macros have a typical Liberty view only, which both corners read,
and their 10% derate in ``func.sdc`` is set aside with the others. Every
figure of a model that rests on a macro arc is therefore an estimate.

Outline and pins
----------------

The die is 282.960 x 176.850 um (1.6 to 1). Samples and channel estimates
enter on the west edge, LLRs leave on the east edge, and the ring, resets,
scan and test pins are on the south edge. ``core_clk`` is on M7 on the
north edge, 1.5 um from the north-west corner, where the spine drops in.
The chip places slices so that a west edge faces the stream sources and an
east edge the LDPC decoders.

Clocks and timing budgets
-------------------------

Port budgets count from the mean arrival of each clock at the block's
registers, so the chip's spine delivers ``core_clk`` to the pin and the
block's own tree adds its insertion delay (at most 350 ps by target).

.. list-table::
   :header-rows: 1

   * - ports
     - outside budget, in and out
   * - ``s_samp_*``
     - 450 ps
   * - ``s_chan_*``
     - 500 ps
   * - ``m_llr_*``
     - 400 ps
   * - ``ring_*``
     - 4 ns of the 10 ns ring period
   * - ``scan_*``, ``test_mode``
     - 500 ps in ``func``, 4 ns in ``shift``

``core_rst_n`` and ``ring_rst_n`` are asynchronous. Each passes a two-stage
synchronizer, and a change reaches the logic at the third rising edge of
its clock. Drive them from the chip's reset controller with no timing
relation to the clocks.

Configuration ring
------------------

Slices of a chain forward every ring byte one ``ring_clk`` cycle later.
The ring master addresses slice ``n`` with hop count ``n`` and sees every
frame come back with hop count 63. After a ring reset the master keeps the
ring idle for 4 ``ring_clk`` cycles, because slices leave reset up to one
cycle apart. A configuration is committed per slice and takes effect at the
next channel set whose Gram work starts after the commit has arrived.

Power
-----

Supply enters at feed points on the M7 straps: VDD at (15 + 30k, 15 + 30m)
um and VSS at (30k, 30m) um from the die's lower left corner, 54 VDD and
45 VSS points. The chip's grid must reach each of them. The block's own
static drop is held to 3% of the supply by its limits, and the chip's
share of the drop adds to it, so the chip must budget its own grid for
what remains. The estimate at the floorplan was 9.3 mV on VDD and 14.3 mV
on VSS (0.7 V typical, 54 mW of macros and 50 mW of logic).

Test
----

In ``shift`` mode (``test_mode`` = 1, ``scan_en`` = 1, both clocks at
100 MHz) 16 chains on ``core_clk`` and one on ``ring_clk`` run from
``scan_in[i]`` to ``scan_out[i]``. Every stage inverts, and the chain
lengths and parities are written beside the placed database. ``test_mode``
holds every SRAM's enables low, so the SRAMs keep their contents through
shift and are not tested by scan.
