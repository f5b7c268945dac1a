# Eupen-DET detector slice

Eupen-DET is one soft-output massive-MIMO uplink detector slice of a 5G
base-station baseband chip. It takes received samples of 32 receive ports
and channel estimates of 8 users, forms the Gram matrix and matched filter,
solves zero-forcing by three sweeps of 2x2 block projection without a
matrix inverse, and sends Gray-coded max-log LLRs (QPSK to 256-QAM, 6 bits)
to the LDPC decoders. It is built flat on ASAP7 at 1.0 GHz on a reduced
metal stack (M1 to M7), with 17 SRAM macros.

![routed layout](runs/det_slice_route.png)

**Release 1.5 is signed off and stays the release; release 1.6 is open
on one goal of its own, and own targets of the algorithm are open.**
Release 1.6 (figures from commit `142a3f0`) is release 1.5 with every
macro clock gated by its access enable and 2,698 delay cells taken out, an
ECO on release 1.5's routed database. Each of the 19 macro clock pins gets
an ICGx8DC in place of its BUFx16f leaf driver, enabled by the macro's own
`macro_ce`, `macro_we` or `macro_re`, and the delay cells whose paths keep
10 ps of hold without them go. Power with the workload at TT falls from
146.5 to 101.5 mW (goal 101.6 mW, the estimate before the build), and the
hold cells from 6,479 to 3,937 (review row DR-10, budget about 5,000).
`signoff run signoff/det_slice_gating.toml --record`, the run of `make
signoff SIGNOFF_FLAGS=--record`, passes 28 checks and fails one, its own
goal `nets_rerouted`: 5,685 against the 4,500 stated before the run, which
left out the 2,698 nets that vanished with the removed cells. The miss is
a row of `signoff/pending`, so the verdict is SIGNOFF OPEN, and release
1.6 is not signed off. Every own check passes, apart from the model
check's listed misses (`runs/release-1.6.rst`); setup +1.1 ps at SS, hold
+1.4 ps at FF, static drop 1.34%. The release run has not run.

Release 1.5 (commit `9d8ba97`, the part shift for each row,
`runs/release-1.5.rst`) ends in SIGNOFF PASS in the full run and the
release run and is the signed-off release. Release 1.6 keeps its function, LLRs and algorithm
figures bit for bit. What release 1.5 loses against release 1.4: two pairs
of the test case `singular`, a weak user with a diagonal of 3 LSB beside a
strong correlated partner, pass the row guard and stop contracting (1.304
and 1.057, against 1.002 and 0.990), and their strong users lose 2.9 and
3.8 dB; the case's worst user loses 0.08 dB. Review row RY-2's
near-singular pairs still fail to contract, as in release 1.4; all six
are listed misses of the model check (row `model_singular_pairs`).

Release 1.4 (commit `5083ac4`, the scaled clamp, `runs/release-1.4.rst`)
also ends in SIGNOFF PASS in both runs, and lost against release 1.3 what
release 1.5 restores (RY-1). Release 1.3 (commit `3c51a4c`) and release
1.2 (commit `035446f`) stay signed off. Each builds and signs off with
`make signoff-1.5`, `signoff-1.4`, `signoff-1.3` and `signoff-1.2`.

## Targets and measured results

Figures come from release 1.6 (commit `142a3f0`, `runs/release-1.6.rst`)
unless the last column names another run (records in `runs/`). Outside the
ECOs' own rows and the hold cells they equal release 1.2's.

| target | limit | measured | run |
|---|---|---|---|
| throughput, cycles x lanes per subcarrier-symbol | at most 576 | 70 x 8 = 560 | bench `+test=workload` |
| lanes | 6 to 8 | 8 | bench `+test=workload` |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | pass on release 1.6's patched copy (99.7% lines, 98.7% branches, all mutants killed); 18 of 18 own mutants of the gates, 10 by the bench and 8 by the structural check | `make signoff` |
| detection, worst user against ZF (release 1.3 goal) | gain of at least 1 dB on every channel case | gains of 1.6 to 18.2 dB; workload 21.6 to 23.3 dB, symbol errors 75 to 43 (ZF 37) | `make eco-model-check`, `doc/plan.rst` (Measured loss) |
| detection, strong user beside a partner 40 to 70 dB down (release 1.5 goal, seed 7005 family) | within 1 dB of release 1.3 (43.3 / 51.9 dB worst / mean), every pair contracting | 43.7 / 51.7 dB; 0 of 184 pairs at 1 or more (largest 0.984) | `python3 model/relaxation.py --study rowshift` |
| contraction of every pair of every case | below 1, listed pairs apart | 0.9990; six pairs of `singular` listed (largest 1.304) | `make gating-model-check` |
| ECO size (release 1.6 goals) | at most 200 cells added, 2,750 removed, 20 resized, 4,500 nets rerouted; ports, pins, outline, clock tree (apart from the 19 gates) and placement (apart from the removed cells) kept | 175 added, 2,717 removed, 1 resized; 5,685 nets rerouted, over the goal (pending row); all kept | `make signoff` (`frozen`, `goals`), `runs/gating-eco.rst` |
| setup at SS and hold at every corner, func and shift, final | 0 ps | setup +1.1 ps, hold +1.4 ps (FF); shift setup +593.0 ps, hold +5.7 ps; gate enables at least +505 ps of setup (estimate) | `make signoff` |
| setup and hold on global routes, with the real tree | close to 0 | setup -1.6 ps, hold +9.5 ps | `make grt`, `runs/eco-route.rst` |
| detailed route | no violations | 0 router markers; sign-off's routing check passes | `make signoff`, `runs/eco-route.rst` |
| DRC and LVS | no marker beyond a stock block's; every net connected | pass | `make signoff` |
| clock insertion and skew over every core_clk sink | 350 ps, 80 ps | final: 333.6 ps and 53.4 ps at SS, 240.5 ps and 40.7 ps at FF (15,485 register and 19 macro clock pins); tree stage on global routes 308.6 and 42.7 ps at SS | `make gating-clock-report`, `runs/cts-spine-h.rst` |
| clock port skew and clock slew | 50 ps, 60 ps | 20.6 ps; 34.9 ps at TT (own report 46.8 ps, at a macro gate's clock pin) | `make signoff` |
| slew | 320 ps at SS | no pin over | `make signoff` |
| hold cells | about 5,000 (review finding DR-10) | 3,937 (401.8 um2), against 6,479 in release 1.5 | `make gating-hold-cells`, `runs/gating-eco.rst` |
| outline | 1.6 to 1, 52% | 282.96 x 176.85 um die | `make final-check` |
| pin edges, clock pin | west, east, south; core_clk within 5 um of NW corner | as planned | `make final-check` |
| scan | 16 core chains within 5%, ring chain stated, every chain shifts | all 17 chains shift (1,250 cycles); 15 core chains of 966 flops and chain 5 of 978 (1.23% apart), ring 216 | `make gating-scan-sim`, `make gating-final-check` |
| global route overflow | none | none | `make grt` |
| static IR drop | 3% per rail | 9.4 mV (1.34%) | `make signoff`, `make ir-map` |
| power with the workload's activity | at most 101.6 mW (release 1.6 goal, the estimate) | 101.5 mW (release 1.5: 146.5 mW); leakage 2.43 mW at TT and 4.09 mW at SS | `make signoff`, `make gating-leakage` |
| SLVT share | at most 28% of cells | 2.1% | `make gating-final-check` |
| layers | M1 to M7, nothing on M8, M9 | no shape on M8, M9, V7, V8 or V9 in the GDS | `make gds-check` |
| size | frozen synthesis, about 96,400 cells at 8 lanes | 96,372 cells after release 1.2's synthesis, 109,511 placed after the four ECOs | `make signoff` |
| die area | 50,041.5 um2 (282.960 x 176.850 um) | 50,041.5 um2 | `make signoff` |
| equivalence, RTL comparison, gate-level runs | pass | pass | `make signoff` |

## What is closed and what is open

The RTL is frozen at the state of commit `f05eb0c`, with the outline
that it gives (282.960 x 176.850 um, `doc/plan.rst`, Outline). The size is
settled at 8 lanes, about 96,400 cells: six lanes would still leave about
86,000 cells and cut the throughput by a quarter (`runs/sizing.rst`).

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`), test plan (`doc/testplan.rst`) and
  integration notes (`doc/integration.rst`).
- Bit-exact reference model (`model/`), the RTL (`rtl/`) and its
  self-checking testbench (`tb/`).
- The flow from synthesis to GDS as scripts driven by make (`flow/`,
  `Makefile`), with a clock tree laid out by script (a spine and an H on
  minimum-width, spaced top nets), an ECO stage that adds
  cells on the routed database and routes it again, flavour swaps for the
  last setup, slew and hold misses, and hand-off views and reports.
- Sign-off: SIGNOFF PASS in the full run and in the release run of release
  1.2, with setup and hold met in both modes at every corner, routing,
  DRC, LVS, electrical, clocks (slew, port skew), IR drop (2.25%), the RTL
  comparison, equivalence and the gate-level bench.
- Clock insertion delay and skew: 332.2 ps and 51.8 ps at SS, 240.3 ps and
  39.9 ps at FF on the final database (`runs/release-1.2.rst`,
  `runs/release-1.3.rst`).
- Release 1.3's relaxed pair step: the model study that chose 9/8 on
  channels drawn apart from the test cases (`runs/relaxation-model.rst`),
  a review of the change (`doc/design_review.rst`, RX-1 to RX-6), the
  change stated bit-exactly (`doc/plan.rst`, Relaxed pair step), the patch
  in `eco/` with its bench, mutants and coverage on the patched copy, and
  the ECO stage on release 1.2's database (`eco/stage.tcl`,
  `eco/relax_cells.tcl`, `runs/relax-eco.rst`).
- Release 1.4's scaled clamp: the model study of two forms with the rule
  that chose between them (`runs/contraction-model.rst`), a review of the
  change (RY-1 to RY-9), the change stated bit-exactly (`doc/plan.rst`,
  Scaled clamp), the second patch with the case `branch`, the contraction
  figure of the model check and mutants of the changed logic, and the ECO
  stage on release 1.3's database (`eco/clamp_cells.tcl`,
  `runs/clamp-eco.rst`). RX-1 is closed and RX-2 decided (not built).
- Release 1.5's part shift for each row: the rules stated before the
  figures and the model study against them (`runs/row-shift-model.rst`),
  a review of the change (RZ-1 to RZ-6, of which RZ-1 changed the form to
  a guarded one before the build), the third patch with the case
  `singular` and mutants of the changed logic, and the ECO stage that finds
  the nets its logic reads by simulating the database's netlist, maps that
  logic and adds 12 scan flops into a chain (`eco/row_cells.tcl`,
  `runs/row-shift-eco.rst`). RY-1 is closed and RY-2 decided (no handling
  built).

- Release 1.6's macro clock gating: the measurements of release 1.5 that
  set its rules and goals (`runs/gating-measure.rst`), a review of the
  change (RG-1 to RG-9), the fourth patch with its bench, mutants and a
  check of the gates' structure, and two ECO stages on release 1.5's
  database: the gates and the removal of delay cells
  (`eco/gate_cells.tcl`), and one delay cell for each of the eight inputs
  that the route left short of hold (`eco/gate_hold.tcl`,
  `runs/gating-eco.rst`). The hold cells are within DR-10's budget; the
  goal on rerouted nets is missed (Open).

Open (with its figure in `signoff/pending`):

- Release 1.6 reroutes 5,685 nets against its goal of at most 4,500. The
  goal left out the 2,698 output nets of the removed delay cells, which
  sign-off counts as rerouted; the stages route 2,939 nets and the router
  moved about 50 more.
- Three relaxed sweeps of the projection leave 11.1 dB against ZF for a
  user 20 dB weaker than the rest (5.6 dB in release 1.2), against 30 dB.
  The pair orders that we modelled reach at most 25.9 dB in double
  precision; the three sweeps and the 12-bit array operands are fixed
  (`doc/plan.rst`, Measured loss).
- With the relaxed step, four users of the strong and wide cases lie 38.1
  to 39.9 dB from the double-precision relaxed projection, against the
  model check's 40 dB. The cause is the 14-bit rail of the pass-1 step,
  which the relaxed step reaches more often, in the projection unit.
- Six pairs of the case `singular` keep a contraction of 1 or more in
  release 1.5: three near-singular pairs of review row RY-2 (1.044, 1.028
  and 1.004), whose 12-bit parts give `P G` an eigenvalue at or below 0,
  two weak users that pass the row guard (1.304 and 1.057, where release
  1.4 had 1.002 and 0.990), and one pair of RZ-1 at release 1.4's 1.0001
  (row `model_singular_pairs`). The erasure of a pair with a raw
  determinant of 0 or below was modelled and failed its rule.

With one to three users scheduled, each alone in its pair, the relaxed
step detects worse than release 1.2's (RX-2). Keeping ``w = 1`` for such
pairs was modelled and not built, since it lowers the case absent.

Release 1.6 misses its own goal of at most 4,500 nets rerouted (5,685,
row `det_slice_gating:goals:nets_rerouted`), and its release run
(`signoff run signoff/det_slice_gating.toml --release`) has not run.

## Using the repository

Tools: the `signoff` command (the project's sign-off), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy, as installed on the ASAP7 machine. The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7`, and the reduced stack is derived under
`build/` at build time.

The test command, which CI runs:

    make test

It runs the bench with mutants and coverage, the flow through global
placement with its checks, the early sign-off run on the placed database,
the floorplan and scan check, the bench of release 1.6's patched copy and
its model check. The benches and model checks of releases 1.3 to 1.5 run
in `make signoff-1.3`, `make signoff-1.4` and `make signoff-1.5`.

| target | what it does |
|---|---|
| `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow up to that stage; a stage runs again only when the content of its inputs changes |
| `make relax`, `make relax-gds` | release 1.3: the ECO stage on release 1.2's final database (`build/det_slice/9_relax.odb`) and its GDS |
| `make clamp`, `make clamp-gds` | release 1.4: the ECO stage on release 1.3's database (`build/det_slice/10_clamp.odb`) and its GDS |
| `make rowshift`, `make rowshift-gds` | release 1.5: the ECO stage on release 1.4's database (`build/det_slice/11_rowshift.odb`, with its chain file `11_rowshift.chains.txt`) and its GDS |
| `make gating`, `make gating-hold`, `make gating-gds` | release 1.6: the gates and the removal of delay cells on release 1.5's database (`12_gating.odb`, with the lists of replaced and removed cells), the hold stage on its routed result (`13_gating_hold.odb`) and its GDS; `make gating-frozen` compares the lists with the committed frozen table |
| `make signoff` | release 1.6: the whole flow to the fourth ECO's GDS, the full sign-off run of `signoff/det_slice_gating.toml` and the project's own checks on its database and patched copy, reports included (hours); `SIGNOFF_FLAGS=--record` renews its rows of `runs/signoff.csv` |
| `make signoff-1.5`, `make signoff-1.4`, `make signoff-1.3`, `make signoff-1.2` | the same for release 1.5 (`signoff/det_slice_rowshift.toml`), release 1.4 (`signoff/det_slice_clamp.toml`), release 1.3 (`signoff/det_slice_eco.toml`) and release 1.2 (`signoff/det_slice.toml`) |
| `make eco-copy`, `make eco-synth`, `make eco-bench`, `make eco-mutants` | release 1.3's patched copy of the RTL, model, bench and cases in `build/eco/`, its synthesis (the reference for equivalence), and its bench with mutants and coverage |
| `make clamp-copy`, `make clamp-synth`, `make clamp-bench`, `make clamp-mutants`, `make clamp-own-mutants` | the same for release 1.4 in `build/clamp/`, and the hand-written mutants of the changed logic |
| `make rowshift-copy`, `make rowshift-synth`, `make rowshift-bench`, `make rowshift-mutants`, `make rowshift-own-mutants` | the same for release 1.5 in `build/rowshift/` |
| `make gating-copy`, `make gating-synth`, `make gating-bench`, `make gating-mutants`, `make gating-own-mutants`, `make gating-gate-check` | the same for release 1.6 in `build/gating/`; the own mutants that the bench lets through go to the check of the gates' structure |
| `make model-check`, `make eco-model-check`, `make clamp-model-check`, `make rowshift-model-check`, `make gating-model-check` | the model check of releases 1.2 to 1.6; a miss that `signoff/pending` lists is reported as a listed miss |
| `make gating-views`, `make rowshift-views`, `make clamp-views`, `make relax-views`, `make views` | hand-off views of release 1.6 in `build/gating-views/build/det_slice/views/`, of 1.5 in `build/rowshift-views/build/det_slice/views/`, of 1.4 in `build/clamp-views/...`, of 1.3 in `build/eco-views/...`, and of 1.2 in `build/det_slice/views/`, each with its chain file (`doc/integration.rst`) |
| `make gating-reports`, `make rowshift-reports`, `make clamp-reports`, `make reports` | timing of both modes at SS and FF and the static drop of each rail, of release 1.6 in `build/det_slice/reports-13_gating_hold/`, of 1.5 in `build/det_slice/reports-11_rowshift/`, of 1.4 in `build/det_slice/reports-10_clamp/` and of 1.2 in `build/det_slice/reports/` (`doc/integration.rst`) |
| `make scan-sim`, `make scan-sim-bad` | scan shift through every chain of the final netlist, and the same on a broken chain |
| `make xcheck`, `make xcheck-bad` | four-state run: no control output unknown after reset |
| `make clock-report` | insertion delay, skew and port-register skew over every `core_clk` sink at SS and FF, and clock-pin slew at TT, after the tree and after routing |
| `make final-check`, `make gds-check`, `make gds-check-bad` | floorplan, scan and SLVT check on the final database; no shape above M7 in the GDS |
| `make gating-clock-report`, `make gating-final-check`, `make gating-gds-check`, `make gating-scan-sim`, `make gating-xcheck` (and the same with `rowshift-`, `clamp-` and `relax-`) | the own checks above on release 1.6's (1.5's, 1.4's, 1.3's) database, GDS and patched RTL |
| `make hold-cells STAGE=...`, `make leakage STAGE=... CORNER=...`, `make gating-hold-cells`, `make gating-leakage` | hold cells of a stage by class and stage that added them, failing above 5,000 (DR-10); leakage by group at one corner (TT and SS for release 1.6) |
| `make gating-measure` | the measurements of release 1.5 that set release 1.6's goals (`runs/gating-measure.rst`) |
| `make ir-map`, `make gating-picture`, `make rowshift-picture`, `make clamp-picture`, `make relax-picture`, `make picture` | pictures of sign-off's static drop per pin and of the routed layout of release 1.6, 1.5, 1.4, 1.3 or 1.2, in `runs/` |
