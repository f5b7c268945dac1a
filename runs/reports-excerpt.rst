Reports of release 1.2
======================

``make reports`` (``scripts/reports.tcl``), run on the final database of
release 1.2 (commit ``035446f``, the database of ``runs/release-1.2.rst``)
with the final stage's extraction (``8_final.spef``), one openroad session
a corner. The excerpts are from ``build/det_slice/reports/summary_slow.txt``,
``summary_fast.txt`` and ``ir_*.rpt``.

In ``shift`` both test pins are left free, because a clock gate with its
test enable held at 1 passes no clock in OpenSTA. The drops use OpenSTA's
default activity and the specification's 54 mW of macros, not the
workload; sign-off's drop with the workload is 15.8 mV (2.25%) at TT.

::

    det_slice, 8_final, slow corner (SS, 0.63 V), parasitics 8_final.spef
    mode       setup_ps setup_tns_ps      hold_ps  hold_tns_ps  setup   hold   slew    cap fanout
    func            0.2          0.0         36.1          0.0      0      0      0      0      -
    shift         593.0          0.0         36.1          0.0      0      0      0      0      -
    rail     drop_mV  drop_pct    feeds  worst cell, drop_mV
    VDD         6.26      0.99       54  u_chan_mem.g_bank[3].g_slice[1].u_sram.u_macro 6.26
    VSS         8.10      1.29       45  u_chan_mem.g_bank[3].g_slice[0].u_sram.u_macro 8.10

    reports: fast func setup 231.8 ps, hold 7.2 ps, violations setup 0 hold 0 slew 0 capacitance 0
    reports: fast shift setup 758.8 ps, hold 7.2 ps, violations setup 0 hold 0 slew 0 capacitance 0

No pin misses its slew limit at SS or FF.

::

    det_slice, 8_final, fast corner (FF, 0.77 V), parasitics 8_final.spef
    rail     drop_mV  drop_pct    feeds  worst cell, drop_mV
    VDD         5.53      0.72       54  _144293_ 5.53
    VSS         9.87      1.28       45  _140654_ 9.87
