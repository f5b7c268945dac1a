Macro clocks and hold cells of release 1.5: measurements
=========================================================

Release 1.6 is to replace the BUFx16f leaf driver of each of the 19 macro
clock pins (``clock_macro_0`` to ``clock_macro_18``) by an ICGx8DC enabled
by the macro's access enable, and then to take out the hold cells that are
no longer needed (DR-10: 6,479 against a budget of about 5,000). These are
the figures of release 1.5 that the change starts from, measured before
any build. No database was changed.

The database is ``11_rowshift.odb`` of the build folder, whose hash equals
the one that sign-off's full run of release 1.5 records as its input. The
sign-off figures come from that run's folder (what ``make signoff`` wrote
as ``build/signoff-rowshift-full``). Everything below was run with
``make gating-measure`` from ``scripts/measure.mk``, with ``MEASURE_RUN``
set to that folder and ``MEASURE`` and ``LOGS`` outside the build folder.
It ran every part and ended, as expected, on the hold cell count::

    hold cells: 11_rowshift 6479 (limit 5000)
    hold cells: FAIL 6479 hold cells in 11_rowshift, limit 5000
    make gating-measure failed: hold-cells

.. list-table::
   :header-rows: 1

   * - target
     - script
     - what it gives
   * - ``leaf-gate``
     - ``scripts/leaf_gate.tcl``
     - a BUFx16f and an ICGx8DC, held open and held shut, at each macro
       clock pin's load (pin plus extracted wire), delay at TT, SS and FF,
       power at TT
   * - ``gating-power``
     - ``scripts/gating_power.py``
     - sign-off's power parts, access rates, macro clock power and the
       estimated saving
   * - ``hold-cells STAGE=...``
     - ``scripts/hold_cells.tcl``
     - hold cells by name, master, class and stage, shared drivers; fails
       above ``HOLD_CELL_LIMIT`` (5000)
   * - ``hold-slack STAGE=...``
     - ``scripts/hold_slack.tcl``
     - worst hold path of every endpoint at FF, func and shift, and the
       share of its hold cells (flow corners of ``flow/common.tcl``)
   * - ``hold-summary``
     - ``scripts/hold_summary.py``
     - slack without the hold cells, cells needed at a margin, flow
       against sign-off
   * - ``macro-clock STAGE=...``
     - ``scripts/macro_clock.tcl``
     - arrivals at each macro clock pin, its leaf, branch and tap, and its
       launching registers, at SS and FF, one session a corner
   * - ``clock-move``
     - ``scripts/clock_move.py``
     - the macro gate taken one level up
   * - ``leakage STAGE=... CORNER=...``
     - ``scripts/leakage.tcl``
     - leakage by group with the kit's Liberty of one corner

Power
-----

Sign-off's power with the workload at TT (``report.json``):

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - internal
     - 73.014
   * - switching
     - 17.017
   * - leakage
     - 2.433
   * - clock
     - 11.942
   * - sequential
     - 7.443
   * - combinational
     - 19.730
   * - macro
     - 107.348
   * - pad
     - 0
   * - total
     - 146.464

The instances of ``power/instances.tsv`` sum to 92.464 mW. Sign-off adds
the specification's macro figures (12 x 3 + 3 x 5 + 2 x 1.5 = 54.0 mW) to
the macro group, which is therefore 53.348 mW from the macro views
(internal 51.122, switching 0.035, leakage 2.191) plus 54.0 mW. That
figure does not depend on the clock, so the gating leaves it as it is.

Every clock pin of the four views (``power/macro*.lib``) has 1.345 pJ per
rising and per falling edge and no ``when`` condition, so its energy does
not depend on ``ce_in``, ``wen_in`` or ``ren_in``. At 1 GHz that is
2.690 mW a pin, 51.11 mW for the 19 pins, which is all but 0.01 mW of the
macros' internal power. The access rate is the static probability of the
registered enable in ``activity/activity.tcl``; the burst is the mean run
of enabled cycles (probability over half the toggle rate).

.. list-table::
   :header-rows: 1

   * - macro clock pins
     - enable
     - access
     - burst, cycles
     - pin today, mW
     - pin gated, mW
     - saved each, mW
   * - channel bank 0 (3 macros)
     - ``ce_in``
     - 0.3003
     - 5.2
     - 2.690
     - 0.808
     - 1.895
   * - channel bank 1 (3)
     - ``ce_in``
     - 0
     - -
     - 2.690
     - 0
     - 2.708
   * - channel bank 2 (3)
     - ``ce_in``
     - 0.1502
     - 5.2
     - 2.690
     - 0.404
     - 2.302
   * - channel bank 3 (3)
     - ``ce_in``
     - 0
     - -
     - 2.690
     - 0
     - 2.708
   * - Gram rows, lo and hi (2)
     - ``ce_in``
     - 0.0797
     - 2.0
     - 2.690
     - 0.214
     - 2.493
   * - pair words
     - ``ce_in``
     - 0.0530
     - 1.2
     - 2.690
     - 0.143
     - 2.565
   * - sample buffer ``wclk``
     - ``wen_in``
     - 0.2106
     - 64.6
     - 2.690
     - 0.567
     - 2.139
   * - sample buffer ``rclk``
     - ``ren_in``
     - 0.4212
     - 4.9
     - 2.690
     - 1.133
     - 1.569
   * - MF buffer ``wclk``
     - ``wen_in``
     - 0.1053
     - 8.0
     - 2.690
     - 0.283
     - 2.424
   * - MF buffer ``rclk``
     - ``ren_in``
     - 0.1053
     - 32.0
     - 2.690
     - 0.283
     - 2.424
   * - all 19
     -
     -
     -
     - 51.109
     - 6.473
     - 44.949

The saving is an estimate. It assumes that a macro's clock power is its
pin energy times the edges that reach it, so a gate that passes only the
accessed cycles takes the rest away. It also counts the leaf cell: today's
BUFx16f from ``instances.tsv`` (21.1 to 22.5 uW, of which 12.3 to 12.8 uW
switch the pin's net) against the gate at its access rate, taken as the
shut gate plus the access rate times the difference to the open one, its
output switching scaled the same way, plus the larger clock input (6.32 fF
against 2.53 fF) on the branch net. With ``LEAF_SLEW`` at 25 ps the
standalone BUFx16f draws 9.53 uW internal at TT against sign-off's
9.49 uW for ``clock_macro_0``.

.. list-table::
   :header-rows: 1

   * - leaf cell at about 25.2 fF, 1 GHz, TT
     - internal, uW
     - total, uW
     - leakage, uW
   * - BUFx16f
     - 9.53
     - 22.0
     - 0.051
   * - ICGx8DC open
     - 5.10
     - 17.6
     - 0.080
   * - ICGx8DC shut
     - 1.26
     - 1.35
     - 0.080

The gates' own power comes to 3.2 to 10.1 uW each. The estimate after
gating is 101.5 mW in all, with the macro group at 62.7 mW (from 107.3)
and the clock group at 11.63 mW (from 11.94).

Leakage
-------

``scripts/leakage.tcl`` on ``11_rowshift.odb`` with the kit's Liberty of
one corner and no workload, so state-dependent leakage takes OpenSTA's
default activity (sign-off's 2.433 mW at TT uses the workload's). The
macros have a typical view only, which both corners read, so their
2.191 mW (17 x 128.9 uW) is the same at SS and is an estimate.

.. list-table::
   :header-rows: 1

   * - group, mW
     - TT (0.7 V, 25 C)
     - SS (0.63 V, 100 C)
   * - sequential
     - 0.0447
     - 0.4318
   * - combinational
     - 0.0749
     - 0.7259
   * - clock
     - 0.1164
     - 0.7375
   * - macro
     - 2.1913
     - 2.1913
   * - in no group
     - 0.0002
     - 0.0015
   * - total
     - 2.4274
     - 4.0880

The script was seen to fail on two bad inputs::

    $ LEAKAGE_CORNER=XX openroad -no_init -no_splash -exit scripts/leakage.tcl
    leakage: FAIL expected 15 Liberty files of corner XX in /work/main/build/platform/lib, found 0
    (exit 1)
    $ LEAKAGE_STAGE=12_none openroad -no_init -no_splash -exit scripts/leakage.tcl
    leakage: FAIL no database /work/main/build/det_slice/12_none.odb
    (exit 1)

Its first version failed on the release 1.5 database itself, because the
tap and fill cells have no Liberty cell (606,128 instances). Such cells
have no signal pin, and the check now covers every master with one.

Hold cells
----------

Hold repair names its cells ``hold<N>``. The 6,479 of DR-10 and the README
are every instance whose name begins with ``hold``, as the final stage
counts them; 6,436 of them are HB4xp67:

.. list-table::
   :header-rows: 1

   * - name
     - master
     - cells
     - origin
   * - ``hold<N>``
     - HB4xp67_ASAP7_75t_R
     - 6,436
     - hold repair in the tree, global route and ECO stages
   * - ``hold<N>``
     - BUFx2_ASAP7_75t_R
     - 10
     - added as HB4xp67 by the tree stage, resized by later repair (4 in
       ``7_grt``, 6 in the ECO)
   * - ``hold_drive<N>``
     - BUFx4f_ASAP7_75t_R
     - 33
     - the ECO's drivers of long hold-cell wires
   * - ``hold_eco<N>``
     - HB2xp67
     - 0
     -

By the first stage whose database holds the name, and by what they protect
(the endpoints reached through later hold cells and combinational cells; a
cell that reaches several classes, 311 of them, counts in the first of
macro, D, SI):

.. list-table::
   :header-rows: 1

   * - protects
     - total
     - ``6_cts``
     - ``7_grt``
     - ``8_eco_route``
   * - macro data (``wd_in``, ``wdata_in``)
     - 2,141
     - 1,449
     - 84
     - 608
   * - macro address
     - 235
     - 146
     - 5
     - 84
   * - macro enables (``ce_in``, ``we_in``, ``wen_in``, ``ren_in``)
     - 56
     - 38
     - 1
     - 17
   * - flop D (func)
     - 852
     - 624
     - 12
     - 216
   * - flop SI (scan)
     - 3,195
     - 1,034
     - 100
     - 2,061
   * - all
     - 6,479
     - 3,291
     - 202
     - 2,986

``7_route``, ``8_final`` and the three later ECOs add and remove none. Of
the ECO's 2,986, 2,061 protect scan inputs and 709 macro inputs, so the
ECO's share is mostly scan paths. The macro inputs hold 2,432 cells, 2 or
so per data bit of every macro (64 to 128 a channel macro, 207 to 243 a
128-bit one) and 1 or 2 per address bit.

5,832 endpoints have cells in front: 4,864 a chain of one, 966 of two and
2 of three. 731 drivers feed two chains of their own (1,912 cells), each a
flop output that reaches both its functional load and the next flop's SI:
495 macro data with SI, 151 D with SI, 77 macro address with SI, 8 macro
enable with SI. One shared chain per driver would save at most 731 cells;
whether the loads' places allow it was not judged. After the tree stage
there were only 9 such drivers.

The count fails on release 1.5, as it must until DR-10 is met, and passes
on the tree stage::

    $ make hold-cells STAGE=11_rowshift
    hold cells: 11_rowshift 6479 (limit 5000)
    hold cells: FAIL 6479 hold cells in 11_rowshift, limit 5000
    make: *** [scripts/measure.mk:20: hold-cells] Error 1
    $ make hold-cells STAGE=6_cts
    hold cells: 6_cts 3291 (limit 5000)
    hold cells: PASS
    $ make hold-cells STAGE=11_rowshit
    hold cells: FAIL no stage 11_rowshit among 6_cts 7_grt 7_route 8_eco_route 8_final 9_relax 10_clamp 11_rowshift 12_gating

Hold slack without the hold cells
---------------------------------

``scripts/hold_slack.tcl`` takes the worst hold path of every endpoint at
FF with the flow's corners and ``11_rowshift.spef``, in func and in shift.
The slack without the hold cells is an estimate: the path's slack less the
delay of each hold cell on it and the wire that it drives, with the path's
derates. Every endpoint is judged in func, a scan input by its lower
figure of the two modes. The flow's shift timing holds ``test_mode`` at 1,
which in OpenSTA takes the clock through the memory wrappers' gates away,
so 2,651 of the 15,684 scan inputs (the wrappers' address, data and read
capture flops) are timed in func only; where both modes time a scan input
they differ by -0.71 to +1.52 ps.

.. list-table::
   :header-rows: 1

   * - class, endpoints with cells on the worst path
     - below -40
     - -40 to -20
     - -20 to 0
     - 0 to 10
     - 10 and above
     - worst, median (ps)
   * - macro data (1,243)
     - 214
     - 847
     - 164
     - 12
     - 6
     - -62.5, -25.3
   * - macro address (137)
     - 20
     - 101
     - 10
     - 5
     - 1
     - -64.5, -24.3
   * - macro enables (34)
     - 6
     - 18
     - 10
     - 0
     - 0
     - -50.1, -23.5
   * - flop D (713)
     - 0
     - 110
     - 274
     - 69
     - 260
     - -24.5, -13.0
   * - flop SI (3,441)
     - 0
     - 2
     - 170
     - 1,356
     - 1,913
     - -23.4, +10.8
   * - clock gate enables (38)
     - 0
     - 0
     - 0
     - 0
     - 38
     - +29.2, +66.8

Cells needed to reach a margin, each endpoint with a chain of its own, in
cells of the class's median delay per cell (36.7 to 38.3 ps, 45.5 ps on
scan paths). A cell on the worst paths of several endpoints counts for
each, so the 6,985 on paths exceed the 6,479 cells:

.. list-table::
   :header-rows: 1

   * - class
     - on paths
     - 0 ps
     - 5 ps
     - 10 ps
     - 15 ps
   * - macro data
     - 2,141
     - 1,514
     - 1,602
     - 1,664
     - 2,072
   * - macro address
     - 235
     - 153
     - 161
     - 163
     - 248
   * - macro enables
     - 56
     - 40
     - 40
     - 41
     - 54
   * - flop D
     - 1,041
     - 384
     - 400
     - 453
     - 699
   * - flop SI
     - 3,474
     - 172
     - 569
     - 1,528
     - 2,954
   * - all
     - 6,985
     - 2,263
     - 2,772
     - 3,849
     - 6,027

At the ECO's 15 ps the estimate gives 6,027, near today's count. Without
their cells the macro inputs miss hold by 25 ps at the median and by 65 ps
at worst, because the views state a flat hold time of 50 ps (55 ps with
the SDC's 10% on the macros) and 8 ps of uncertainty come on top, against
a short path from the request register beside the macro. They keep about
1,700 cells at any margin. Most scan cells serve only the margin: 172 are needed at 0 ps and
1,528 at 10 ps.

The flow's hold slack at FF in func against sign-off's
(``timing/func/FF/sta.tsv``, every endpoint), flow less sign-off:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - mean, ps
     - lowest
     - highest
     - spread (stdev)
   * - macro inputs
     - 1,422
     - 0.00
     - -0.01
     - +0.01
     - 0.00
   * - flop D
     - 15,247
     - 0.00
     - -0.01
     - +2.45
     - 0.04
   * - flop SI
     - 15,667
     - 0.00
     - -0.01
     - +0.01
     - 0.00
   * - any, from input ports
     - 486
     - +2.47 to +2.61
     - +0.67
     - +2.67
     - 0.32 to 0.60
   * - other (gate enables, output ports)
     - 1,536
     - -0.13
     - -2.67
     - +0.01
     - 0.57

Both give 7.18 ps as the worst. Sign-off's FF extraction
(``parasitics/FF.spef``) differs from ``11_rowshift.spef`` only in its
``*DATE`` line (``cmp -l`` finds 4 bytes), so the run with sign-off's file
was not made again. Paths from and to ports differ by up to 2.7 ps,
because their delays count from the mean clock arrival, which each session
works out for itself.

Macro clocks
------------

Late rising arrivals with the SDC's derates, ``scripts/macro_clock.tcl``
on ``11_rowshift.spef``. The earliest and latest ``core_clk`` sinks are
280.4 ps (``u_egress.m_llr_tdata[42]_reg``) and 332.2 ps
(``u_core.u_gram_lo.wdata_q[0]_reg``) at SS, 200.4 ps
(``u_core.u_array.res_ctrl[2]_reg``) and 240.3 ps (the same Gram register)
at FF: 51.8 and 39.9 ps of skew. "Launch" is the mean over the registers
that launch the macro's inputs.

.. list-table::
   :header-rows: 1

   * - leaf
     - macro clock pin
     - SS pin, launch
     - FF pin, launch
     - SS branch net, tap net
     - FF branch net, tap net
   * - 0
     - sample buffer ``wclk``
     - 317.1, 306.0
     - 225.0, 219.8
     - 284.9, 253.9
     - 204.2, 183.1
   * - 1
     - sample buffer ``rclk``
     - 317.2, 306.3
     - 225.1, 220.3
     - 284.9, 253.9
     - 204.2, 183.1
   * - 2
     - pair words
     - 302.5, 298.8
     - 216.8, 213.6
     - 272.2, 244.6
     - 197.4, 178.8
   * - 3
     - MF buffer ``wclk``
     - 328.2, 301.5
     - 236.1, 215.2
     - 297.0, 266.0
     - 216.1, 195.2
   * - 4
     - MF buffer ``rclk``
     - 327.9, 304.8
     - 235.8, 218.9
     - 297.0, 266.0
     - 216.2, 195.2
   * - 5
     - Gram rows lo
     - 328.9, 325.0
     - 238.9, 235.1
     - 299.3, 272.2
     - 219.8, 201.2
   * - 6
     - Gram rows hi
     - 328.6, 303.4
     - 238.6, 217.6
     - 299.3, 272.2
     - 219.9, 201.2
   * - 7
     - bank 3 slice 2
     - 311.7, 307.7
     - 220.7, 218.0
     - 280.6, 250.9
     - 200.9, 181.2
   * - 8
     - bank 3 slice 1
     - 313.1, 310.8
     - 226.4, 223.3
     - 283.7, 257.5
     - 207.4, 189.3
   * - 9
     - bank 3 slice 0
     - 325.1, 309.9
     - 233.3, 222.2
     - 292.0, 256.8
     - 212.3, 188.4
   * - 10
     - bank 2 slice 2
     - 313.4, 309.0
     - 223.2, 219.3
     - 282.6, 253.7
     - 203.4, 184.0
   * - 11
     - bank 2 slice 1
     - 313.0, 311.1
     - 226.0, 223.6
     - 283.6, 257.4
     - 207.1, 189.2
   * - 12
     - bank 2 slice 0
     - 320.2, 312.5
     - 231.2, 224.4
     - 288.7, 257.9
     - 210.7, 189.4
   * - 13
     - bank 1 slice 2
     - 308.5, 306.3
     - 220.1, 217.4
     - 278.9, 252.3
     - 201.1, 182.8
   * - 14
     - bank 1 slice 1
     - 313.3, 311.5
     - 226.6, 224.5
     - 283.8, 257.5
     - 207.7, 189.9
   * - 15
     - bank 1 slice 0
     - 313.0, 313.3
     - 226.0, 225.6
     - 284.0, 258.6
     - 207.5, 190.5
   * - 16
     - bank 0 slice 2
     - 307.8, 306.9
     - 219.5, 218.2
     - 278.9, 252.3
     - 201.1, 182.8
   * - 17
     - bank 0 slice 1
     - 312.7, 311.6
     - 226.1, 224.4
     - 283.8, 257.5
     - 207.7, 189.9
   * - 18
     - bank 0 slice 0
     - 304.3, 312.5
     - 220.4, 225.4
     - 278.1, 258.9
     - 203.5, 190.7

At SS the macro pins come up to 27 ps after the mean of their launching
registers, and only bank 0 slice 0 (8.2 ps) and bank 1 slice 0 (0.3 ps)
before it. A later macro clock costs its inputs that much hold. Leaf 18 hangs
on ``clock_branch_47``, a branch buffer of its own.

If each macro's gate took its clock one level up, from the tap's net where
the branch buffer takes it today, the branch buffer and its wire would
leave the macro's path and the ICGx8DC's delay would replace the
BUFx16f's (28.4 against 27.0 ps at SS, 16.1 against 17.3 ps at FF, at
25 ps of slew; 10 to 40 ps of slew change the difference by under 2 ps).
Registers whose clock passes the macro's branch buffer lose that level's
common-path credit, about 3 ps, which is taken off both slacks. The
estimate per macro pin:

.. list-table::
   :header-rows: 1

   * - figure (19 pins)
     - range
     - worst pin
   * - pin earlier at SS, late arrival
     - 18.0 to 34.1 ps
     -
   * - pin earlier at FF
     - 14.2 to 25.3 ps
     -
   * - hold gain at the macro inputs, FF
     - 14.2 to 25.3 ps
     - Gram rows hi, 7.2 to 24.2 ps
   * - setup loss at the macro inputs, SS
     - 15.7 to 29.9 ps
     - Gram rows hi, 461.7 to 435.7 ps
   * - hold from the macro outputs, FF
     - loses 12.5 to 22.5 ps
     - 148.7 ps left at least
   * - skew over every ``core_clk`` sink
     - SS 51.8 to 56.1 ps, FF 39.9 to 43.6 ps
     - limit 80 ps; insertion stays 332.2 ps

With each pin's gain the macro inputs would need about 1,345 cells at
0 ps of margin (1,709 today), 1,376 at 5 ps (1,803), 1,416 at 10 ps
(1,872) and 1,517 at 15 ps (2,364), still about one cell each.

What was not measured
---------------------

- The gate's enable timing (``ce_q`` and the other enables to ``ENA``,
  setup at SS and hold at FF) needs the patched netlist and was not
  estimated.
- The move one level up adds each gate's 6.3 fF clock input and its wire
  to the tap's net, which delays the tap's other branches a little; this
  was not modelled.
- The macro power and every macro path rest on typical-only macro views
  and are estimates. The gate's power at its access rate is interpolated
  between the open and the shut gate, not simulated with the workload.
- Whether the 731 pairs of chains can share one chain was not judged
  against the places of their loads.
- Sign-off itself was not run; its run folder was read.
