Eupen-DET integration notes
===========================

The detector slice is a flat hard block on the M1 to M7 stack. A chip
instantiates eighteen of them, nine per 100 MHz carrier, on the chip's
clock spine. This note gives what chip integration needs beyond the port
list, stream formats and registers of ``interface.rst``. Figures marked as
estimates rest on the typical-only views of the SRAM macros.

The block described here is release 2.0, which the layout flow builds
from the tree's RTL (``make gds``). It has the relaxed pair step, the
scaled clamp, the part shift for each row and a clock gate in front of
every macro clock pin (``plan.rst``), and it is signed off (run record
*Release 2.0*).
`Figures of release 2.0`_ collects the figures of the layout in one place,
and the open items are listed in `Open items`_.

Outline and pins
----------------

The die is 282.960 x 176.850 um (1.6 to 1), with the core on the whole die.
Samples and channel estimates enter on the west edge, LLRs leave on the
east edge, and the ring, resets, scan and test pins are on the south edge.
``core_clk`` is on M7 on the north edge, within 5 um of the north-west
corner, where the spine drops in. The chip places slices so that a west
edge faces the stream sources and an east edge the LDPC decoders.

Pins alternate between two layers along each edge, M4 and M6 on the west
and east edges and M5 and M7 on the south edge, at about 0.5 um pitch on
the west edge and 1.0 um elsewhere. The table gives the order along each
edge, from south to north on the west and east edges and from west to east
on the south edge. Positions are the centres of the first and last pin of
a group, in um from the die's lower left corner. ``det_slice.pins.txt``
(`Views`_) lists every pin with its layer and centre.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - count
     - from, to (um)
   * - north
     - ``core_clk``
     - 1
     - x 1.488
   * - west
     - ``s_chan_tready``, ``s_chan_tvalid``, ``s_chan_tlast``,
       ``s_chan_tuser[0:2]``
     - 6
     - y 24.400, 26.940
   * - west
     - ``s_chan_tdata[0:95]``
     - 96
     - y 27.408, 74.940
   * - west
     - ``s_samp_tdata[0:47]``
     - 48
     - y 75.408, 98.940
   * - west
     - ``s_samp_tready``, ``s_samp_tvalid``, ``s_samp_tlast``,
       ``s_samp_tuser[0:2]``
     - 6
     - y 99.408, 101.916
   * - west
     - ``s_chan_tdata[96:191]``
     - 96
     - y 102.416, 149.916
   * - east
     - ``m_llr_tdata[0:47]``
     - 48
     - y 60.924, 107.916
   * - east
     - ``m_llr_tready``, ``m_llr_tvalid``, ``m_llr_tlast``,
       ``m_llr_tuser[0:5]``
     - 9
     - y 108.924, 116.940
   * - south
     - ``core_rst_n``, ``ring_rst_n``, ``ring_in_data[7:0]``,
       ``ring_in_valid``, ``ring_clk``, ``ring_out_valid``,
       ``ring_out_data[7:0]``
     - 21
     - x 153.660, 174.396
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - 36
     - x 175.440, 210.396

The samples sit at mid-height, on the sample buffer's line across the
corridor, between the two halves of the channel bus. ``ring_clk`` is on M7
among the ring pins, beside the ring node.

Clocks
------

``core_clk`` enters at the north-west corner. A BUFx12f beside the pin
drives a spine of repeaters on M6 and M7 to the root of an H near the
centre of the sinks, and the tree reaches every flop and, each through a
clock gate of its own beside it, the 19 macro clock pins (``plan.rst``,
Clock tree). In ``func`` a macro is clocked only in the cycles in which
it is accessed. ``ring_clk`` enters on the south edge and has a small tree
of its own. The chip delivers both clocks to the pins and must allow for
the block's own insertion delay behind them.

The targets are an insertion delay of at most 350 ps and a skew of at most
80 ps over every ``core_clk`` sink, flops and macro clock pins, at SS and
at FF. Integration should plan with the insertion delay to the latest sink
at SS and FF and with the mean arrival at SS, from which the port budgets
count (`Timing budgets`_), as `Figures of release 2.0`_ gives them. The
timing models carry the tree as the clock path of each register, so the
chip's STA sees these figures without further input.
The clock report covers ``core_clk`` only. For ``ring_clk`` only the
reference arrival of its port budgets is recorded.

Timing budgets
--------------

Budgets are the delay outside the block, given as input and output delays against the clock of the port. They
count from the mean clock arrival at the block's registers. The SDC takes
that arrival from a register clock pin near the mean (``-reference_pin`` in
the written constraints), so a chip that launches or captures on a clock
whose latency equals the block's mean arrival has exactly the budget below.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget outside the block, in and out
     - minimum delay
   * - ``s_samp_*``
     - ``func``
     - 450 ps
     - 0 ps
   * - ``s_chan_*``
     - ``func``
     - 500 ps
     - 0 ps
   * - ``m_llr_*``
     - ``func``
     - 400 ps
     - 0 ps
   * - ``ring_*``
     - ``func``
     - 4 ns of the 10 ns ring period
     - 0 ns
   * - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``
     - ``func``
     - 500 ps on ``core_clk``
     - 0 ps
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``func``
     - 500 ps on ``ring_clk``
     - 0 ps
   * - every port but the resets and ``test_mode``
     - ``shift``
     - 4 ns of the 10 ns period
     - 0 ns

The SDC files set 30 ps of setup and 8 ps of hold uncertainty on both
clocks, 5% early and late derates on cells and nets, and 10% on the macros.
Each input is driven by a BUFx2 (the clocks by a BUFx4) and each output
drives 10 fF. The timing models leave the drivers, loads and derates out,
so the chip applies its own (`Timing models`_).

The reset pins have no input delay. Each is bounded by ``set_max_delay
1.0 ns -ignore_clock_latency`` from the pin to its synchronizer, with no
hold check. ``test_mode`` is a static pin with no budget in either mode.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each
passes a two-stage synchronizer on its own clock, and a change of the pin
takes effect at the third rising edge of that clock, both when it falls
and when it rises. The synchronized reset is synchronous inside, so the
clock of a domain must run while its reset is asserted. The testbench holds
a reset low for at least four cycles of its clock, and the chip's reset
controller should do no less. The pins need no timing relation to the
clocks.

Each domain can be reset alone, and the other keeps running.

- A core reset drops whatever the streams delivered in the three edges
  after the pin falls, holds ``s_samp_tready``, ``s_chan_tready`` and
  ``m_llr_tvalid`` low, and accepts the first transfer at the fourth edge
  after the pin rises. The first LLR beat after it carries the restart bit
  (``m_llr_tuser[3]``). Each ingress then waits for a beat with its
  first-beat flag. The streams realign when the first set stored after the
  reset serves a slot 0 to 3 slots after that of the first symbol, which
  covers the leads of steady full-rate traffic. The ring node keeps
  running, and its status registers read as their reset values.
- A ring reset stops ``ring_out_valid`` at the third edge and clears the
  ring node's shadow registers, counters and frame state. The core keeps
  detecting with the configuration that it holds.

The cycle-exact behaviour of each port is in ``interface.rst``, Resets.

Configuration ring
------------------

The slices of a carrier form one ring chain on ``ring_clk``, with
``ring_out_data`` and ``ring_out_valid`` of one slice wired to
``ring_in_data`` and ``ring_in_valid`` of the next, along the south edges.
Each slice forwards every byte one ``ring_clk`` cycle later. The ring
master addresses slice ``n`` of a chain with hop count ``n`` and sees every
frame come back with hop count 63, so a chain can hold up to 63 slices.
After a ring reset the master keeps the ring idle for 4 ``ring_clk`` cycles,
because slices leave reset up to one cycle apart. A configuration is
committed per slice and takes effect at the next channel set whose Gram
work starts after the commit has arrived. After a core reset the core asks
the ring node for the committed word again, and Gram work waits until it
arrives, for at most 100 ``core_clk`` cycles. A set that the core accepts
after the reset is therefore bound to the committed word whenever the ring
node holds a valid one and ``ring_clk`` runs. Frames and registers are in
``interface.rst``, Configuration ring.

Scan
----

Every flop is a scan flop. In ``shift`` mode (``test_mode`` = 1,
``scan_en`` = 1, both clocks at 100 MHz) 16 chains on ``core_clk`` and one
on ``ring_clk`` run from ``scan_in[i]`` to ``scan_out[i]``, so no chain
crosses a domain and there is no lockup latch. In ``func`` both test pins
must be held at 0. ``scan_en`` reaches its farthest scan flop 2.7 ns after
the pin at SS, through a buffer tree of up to 22 stages (run record
*Release 2.0*), so a change of ``scan_en`` settles within one 10 ns
period.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0 to 15
     - ``core_clk``
     - 967 (chains 3, 7, 11 and 15: 968)
     - inverted when the chain's length is odd
   * - 16
     - ``ring_clk``
     - 216
     - not inverted

The core chains are equal shares of the core flops, balanced within 5%.
Every stage inverts, because the kit's scan flop has only an inverted
output. A bit that the first flop of chain ``i`` takes at edge ``n``
appears on ``scan_out[i]`` after edge ``n + L - 1``, for a chain of ``L``
flops. The flow writes each chain's flops in order to
``build/det_slice/chains.txt`` beside the placed database, and the view
set carries that file as ``det_slice.chains.txt``. ``make scan-sim``
shifts all 17 chains of the final netlist.

``test_mode`` holds every SRAM's chip and write enables low, so the SRAMs
keep their contents through shift and are not tested by scan.

Supply and static drop
----------------------

The block has one supply, VDD and VSS, at 0.7 V typical (0.63 V at SS and
0.77 V at FF in the kit). Its grid runs on M1, M2 and M5 to M7, and supply
enters only at feed points on the M7 straps:

- VDD at (15 + 30k, 15 + 30m) um, 54 points,
- VSS at (30k, 30m) um, 45 points,

from the die's lower left corner, each on an M7 strap of its own net. The
points are listed in ``signoff/det_slice.power.toml``, which the grid stage
writes and checks against the committed copy. The chip's supply must reach
every point, and nothing above M7 is available for it inside the block.

The block's own static drop, from the feed points to the cell pins, is
held to 3% of the supply by its limits. The drops add, so this is the
block's share of the chip's budget, and the chip budgets its own path to
the feed points for its total allowance less 3%. The share that release
2.0 uses is given in `Figures of release 2.0`_.

For drop analysis the macros are assumed to draw 3 mW per 256x64, 5 mW per
256x128 and 1.5 mW per register file, 54 mW in all for the 17 macros. These
are the specification's figures, not measured ones, and sign-off adds them
to the power of the macros' own views. The grid stage's estimate before
placement (``flow/pdn.tcl``) takes them with 50 mW of logic and clock at
0.7 V. Sign-off takes them with the workload's activity on the final
netlist at the typical corner.

Typical-only SRAM views
-----------------------

The SRAMs and register files have a typical Liberty view only. Both
corners read it with a 10% derate, so the following are estimates until
corner views exist:

- setup and hold of every path that starts or ends at a macro, including
  the read capture registers and the hold buffers on the macro inputs at
  FF,
- the macros' clock pin loads in the clock tree, and so the insertion delay
  and skew,
- the macros' power, which is the specification's figure on top of the
  typical view's, and with it the static drop around them.

Macro outputs are captured by registers next to the macros, and macro
inputs come from registers, so no port arc of the block's timing models
passes through a macro.

Views
-----

``make views`` writes the hand-off views from the final routed database
into ``build/det_slice/views/``. It runs ``flow/views.tcl`` once per
corner, each time in a new OpenROAD session that loads the Liberty of that
corner alone, and copies the GDS and the chain file.
``scripts/check_views.tcl`` then runs every item below on the set and
fails if a view is missing, empty or wrong:

- the GDS has no shape on M8, M9, V7, V8 or V9 (the check of ``make
  gds-check``),
- the pin order has one row per signal port, each on a die edge and on a
  layer from M1 to M7,
- the abstract has a pin on its layer for every port of the pin order and
  no other signal pin, VDD and VSS as supply pins with shapes on M7, an
  obstruction on every layer from M1 to M7 and nothing above M7,
- both netlists have the ports of the pin order, and the one for LVS adds
  VDD and VSS,
- each SPEF belongs to ``det_slice`` and holds nets,
- each SDC has the clocks and case values of its mode,
- each Liberty file is the library of its corner, at that corner's supply,
  with a pin for every port, and every clocked output is faster in the fast
  model,
- the chain file lists every scan flop of the netlist once, in 16 core
  chains and the ring chain, each as long as its header says.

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
   * - scan chains
     - ``det_slice.chains.txt``
     - copy of the chain file of the database (``chains.txt``), each chain
       from its ``scan_in`` with its length and inversion count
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
block, so the chip routes around it. Signal pins sit on the die edges.
VDD and VSS are given as the block's grid, with shapes on M1, M2, M6 and
M7, and the chip connects on M7 at the feed points. Nothing is drawn on
M8, M9 or their vias. The pin order has one line per signal port with its
side, layer and the centre of its pin in um, sorted by side (north, east,
south, west) and then along the edge.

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

Reports
-------

``make reports`` writes the timing and drop reports of the final database
into ``build/det_slice/reports/``. It runs ``scripts/reports.tcl`` once per
corner, each time in a new OpenROAD session with that corner's Liberty and
the final stage's extraction (``8_final.spef``). In each session both modes
are timed, ``func`` and then ``shift``, and the static drop of each rail is
solved from sign-off's feed points.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``summary_slow.txt``, ``summary_fast.txt``
     - per mode the WNS and TNS of setup and hold and the count of setup,
       hold, slew, capacitance and fanout violations, and per rail the worst
       drop and the worst cell
   * - ``paths_MODE_CORNER.rpt``
     - the five worst setup and hold paths of each path group, and the
       worst slew and capacitance violators
   * - ``ir_VDD_CORNER.rpt``, ``ir_VSS_CORNER.rpt``
     - the worst drop, the 20 worst instances and the feed points
   * - ``ir_NET_CORNER.voltage.csv``, ``ir_NET_CORNER.vsrc``
     - the voltage at every supply pin, and the feed points as the drop
       analysis reads them
   * - ``power_CORNER.rpt``
     - the power that the drop analysis draws

A session fails if a file misses a section, a slack is not a number or the
feed points cannot be read. Fanout is not counted, because neither the
kit's Liberty nor the SDC sets a fanout limit. The drop here is the flow's
own estimate at each corner's supply with OpenSTA's default activity and
the macro figures above. Sign-off's figure at the typical corner with the
workload's activity is the one that counts.

The reduced stack
-----------------

The chip uses the same M1 to M7 setup as the block. Integration runs
``make platform`` in a checkout of this repository, with ``FLOW_HOME`` and
``PDK_ROOT`` set as for the flow. It runs ``flow/platform.tcl`` under
``tclsh``, which takes a few seconds, and runs again only when the script
or the kit's files change. The script reads the installed kit from
``$FLOW_HOME/platforms/asap7`` and writes the setup under
``build/platform/``:

- ``asap7_tech_m7.lef``, the kit's technology LEF without the layers M8,
  M9, V7, V8, V9 and Pad and without every via and via rule that draws on
  them,
- ``asap7.lyt`` and ``asap7.lyp`` for KLayout, without those layers and
  their connections, with the technology's LEF path pointing to the new
  file,
- ``make_tracks.tcl`` and ``rc.tcl`` without the tracks and resistances
  of those layers,
- links to the kit's cell LEFs, GDS, SPICE netlists and macro views, and
  plain-text copies of the kit's gzipped Liberty files.

The script stops if one of the six layers is missing from the kit, so a
different kit version cannot pass unnoticed. It changes no rule of a layer
that it keeps, so the kit's DRC and LVS decks apply unchanged. Apart from
the removals and the two paths of the KLayout technology, one line differs
from the kit's: ``rc.tcl`` estimates clock wires on M5 (19 ohm/um) instead
of the kit's 51 ohm/um average. It changes
the flow's wire estimate before extraction, not the technology, so neither
the decks nor the extracted views depend on it.

We ran ``make platform`` again on the build of the first pass's final
database and compared its output with the kit:

- the technology LEF loses 130 lines, the blocks of LAYER V7, M8, V8, M9,
  V9 and Pad, VIA VIA78, VIA89 and VIA9Pad and VIARULE M8_M7, M9_M8 and
  Pad_M9, and gains only blank lines,
- ``asap7.lyt`` loses the map entries, connections and symbols of those
  layers and gets the two paths, and ``asap7.lyp`` loses 323 lines of
  layer properties,
- ``make_tracks.tcl`` loses the tracks of M8, M9 and Pad, and ``rc.tcl``
  the via resistance of V7 and V8 and gets the clock wire line above.

Every other line is the kit's own.

Figures of release 2.0
----------------------

Figures of the final database of release 2.0 (commit ``bc35b41``), from
sign-off's full run and the block's own checks (run record *Release
2.0*). Timing figures of paths through the macros rest on their
typical-only views.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 2.0
     - run
   * - ``core_clk`` insertion delay and skew, SS
     - 350 ps, 80 ps
     - 331.7 ps, 59.5 ps (sinks 272.3 to 331.7 ps, mean 296.0 ps)
     - ``make clock-report``
   * - ``core_clk`` insertion delay and skew, FF
     - 350 ps, 80 ps
     - 241.4 ps, 48.7 ps (sinks 192.8 to 241.4 ps, mean 210.2 ps)
     - ``make clock-report``
   * - ``core_clk`` port skew, SS
     - 50 ps
     - 23.3 ps over 601 port registers
     - ``make signoff`` (``clocks``)
   * - clock-pin slew at TT
     - 60 ps
     - 28.8 ps (sign-off), 40.2 ps (clock report, every clock pin)
     - ``make signoff``, ``make clock-report``
   * - setup and hold WNS, ``func``, SS and FF
     - 0 ps
     - setup +0.3 ps at SS, hold +3.7 ps at FF (+24.9 ps at SS)
     - ``make signoff``, ``make reports``
   * - setup and hold WNS, ``shift``
     - 0 ps
     - setup +653.6 ps at SS, hold +8.6 ps at FF
     - ``make signoff``
   * - static drop, TT, workload, VDD and VSS
     - 21 mV (3%)
     - 9.0 mV (1.28%) and 10.6 mV (1.51%)
     - ``make signoff`` (``ir``)
   * - static drop VDD and VSS, SS and FF, default activity
     - 18.9 and 23.1 mV (3%)
     - SS 5.9 and 7.7 mV; FF 5.5 and 7.9 mV
     - ``make reports``
   * - power, TT, workload
     - none
     - 101.6 mW, of it 62.7 mW in the macros' views
     - ``make signoff`` (``power``)
   * - hold cells
     - about 5,000 (review row DR-10)
     - 3,279 of 334.7 um2
     - ``make hold-cells``
   * - SLVT share, final database
     - at most 28% of cells
     - 2.1% (2,341 of 108,928)
     - ``make final-check``

The power figure rests on the bench's workload, which uses channel banks
0 and 2 only, so the gates of banks 1 and 3 never open. A slice that uses
all four banks draws more. If banks 1 and 3 are used like banks 0 and 2,
that adds about 3.6 mW, an estimate from the macro views' 1.345 pJ per
clock edge.

Open items
----------

The open items stand in ``signoff/pending`` with their figures. None of
them changes the interface:

- the loss of three projection sweeps for a weak user, 11.1 dB against ZF
  where the model check asks for 30 dB,
- four users of the strong and wide cases 38.1 to 39.9 dB from the
  relaxed projection, against the model check's 40 dB,
- six pairs of the test case ``singular`` that keep a contraction of 1 or
  more, three near-singular pairs of review row RY-2, one pair of RZ-1 and
  two weak users beside a correlated partner that the row guard lets
  through.

With one to three users scheduled, each alone in its pair, the relaxed
step detects worse than the plain step (review finding RX-2).
