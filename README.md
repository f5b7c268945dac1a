# Eupen-DET detector slice

Eupen-DET is one soft-output massive-MIMO uplink detector slice of a 5G
base-station baseband chip. It takes received samples of 32 receive ports
and channel estimates of 8 users, forms the Gram matrix and matched filter,
solves zero-forcing by three sweeps of 2x2 block projection without a
matrix inverse, and sends Gray-coded max-log LLRs (QPSK to 256-QAM, 6 bits)
to the LDPC decoders. It is built flat on ASAP7 at 1.0 GHz on a reduced
metal stack (M1 to M7), with 17 SRAM macros.

![placed layout of release 2.0](runs/det_slice_place.png)

**Release 2.0 is open: its RTL and bench are closed, and its layout run
has not finished, so it is not signed off. No signed-off release is free
of the three faults that release 2.0 mends.**

Release 2.0 is the tree as it stands: the function of release 1.6 (the
relaxed pair step, the scaled clamp, the part shift for each row and a
clock gate in front of every macro clock pin) in the RTL itself, with
three faults mended (`runs/reset-mends.rst`):

- after a core reset in steady full-rate traffic, sets two or three slots
  ahead were discarded as late and every later slot took the wrong set;
- a set accepted in the first cycles after a core reset was bound to the
  reset configuration;
- two drops into one bank pair during background Gram work credited the
  abandoned work to the next set.

It is built by a new layout run of the flow, not by an ECO. Its bench,
coverage, mutants and model check pass, and the layout run has passed the
tree and global route stages: 96,361 cells from synthesis, clock sinks
from 257.9 to 295.3 ps at SS on the global routes (skew 37.3 ps), setup
+0.2 ps and hold +9.1 ps on the global routes, no overflow. The detailed
route ended with 0 router markers, and every top net of the tree kept its
spacing rule; it leaves -25.5 ps of setup and -8.1 ps of hold for the ECO
stage, which has started. The ECO stage's end, the final stage and
sign-off have not run. The figures come from the RTL and bench of commit
`af0e733` and the flow of commit `36d53ed` (the ECO stage's trim from
this README's commit).

Release 1.5 (commit `9d8ba97`) is the last release signed off (SIGNOFF
PASS in the full run and the release run, `runs/release-1.5.rst`), and
releases 1.2 to 1.4 before it. All of them have the three faults. Release
1.6 (commit `142a3f0`) passed every sign-off check but one goal of its
own and was never signed off (`runs/release-1.6.rst`). The ECO scripts,
patches and sign-off configurations of releases 1.3 to 1.6 stay in `eco/`,
`scripts/measure.mk` and `signoff/`, outside the build and CI. They run at
commit `4c30ce6` (`make signoff-1.5`, `make signoff` for release 1.6).

For chip integration, release 1.5 is the signed-off block, with the three
faults. Release 2.0 takes its place once it is signed off.

## Targets and measured results

Figures come from release 2.0 (`runs/reset-mends.rst` and the runs named)
where it has them. Layout figures of release 2.0 after the global route are
not measured yet; release 1.6's are in `runs/release-1.6.rst`.

| target | limit | release 2.0 | run |
|---|---|---|---|
| throughput, cycles x lanes per subcarrier-symbol | at most 576 | 70 x 8 = 560 | bench `+test=workload` |
| lanes | 6 to 8 | 8 | bench `+test=workload` |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | all 12 runs pass; 99.9% lines, 98.9% branches; all mutants killed | `make mutants` |
| the three faults | a run for each that fails before the mends and passes after | `steady_reset`, `reset_bind`, `double_drop` (three runs) | `make bench`, `runs/reset-mends.rst` |
| detection, worst user against ZF | gain of at least 1 dB on every channel case | smallest gain 1.6 dB | `make model-check`, `doc/plan.rst` (Measured loss) |
| contraction of every pair of every case | below 1, listed pairs apart | 0.9990; six pairs of `singular` listed (largest 1.304) | `make model-check` |
| size | about 96,400 cells at 8 lanes, within the locked 100,000 | 96,361 cells after synthesis | `make synth` |
| outline, pins, scan | 1.6 to 1, 52%; pins on their edges; 16 core chains within 5% | 282.96 x 176.85 um; pins as planned; chains of 967 and 968 flops, ring chain 216 | `make place`, `make check` |
| clock tree and global route | insertion 350 ps, skew 80 ps; no overflow; every top net on its spacing rule | 295.3 ps and 37.3 ps at SS on global routes; no overflow; 87 of 87 top nets on the rule | `make grt`, `runs/cts-crossings.rst` |
| setup and hold on global routes | close to 0 | setup +0.2 ps at SS, hold +9.1 ps at FF | `make grt` |
| detailed route | no violations | 0 router markers; setup -25.5 ps and hold -8.1 ps before the ECO stage | `make route` |
| final layout: timing, clocks, routing, DRC, LVS, IR drop, power, hold cells | the locked limits and the plan's targets | not measured: the ECO and final stages had not ended | `make signoff` |

## What is closed and what is open

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`, with rows RM-1 to RM-5 for the mends),
  test plan (`doc/testplan.rst`) and integration notes
  (`doc/integration.rst`).
- Bit-exact reference model (`model/`), the RTL (`rtl/`) and its
  self-checking testbench (`tb/`), with a directed run for each mended
  fault.
- The flow from synthesis to GDS as scripts driven by make (`flow/`,
  `Makefile`), with a clock tree laid out by script (a spine and an H on
  minimum-width, spaced top nets, each macro's own clock gate as a leaf
  beside its pin), an ECO stage on the routed database that first takes
  out the delay cells that the routed wires no longer need and then adds
  cells where they are still needed, flavour swaps for the last setup,
  slew and hold misses, and hand-off views and reports.

Open:

- Release 2.0's layout after the global route, and its sign-off. The
  tree stage on its placement first failed because the global router
  drops the top nets' spacing rule from its own route where a load pin
  lies under a crossing of an M6 and an M7 strap. The rule stays on the
  net, the stages now check the database, and the detailed route kept it
  with 0 markers (`runs/cts-crossings.rst`).
- A channel stream that starts one to three slots behind the sample
  stream after a core reset cannot be told from one that leads by three
  to one slots with a 2-bit slot number, and is then paired four slots
  off (review row RM-2, stated in `doc/interface.rst`).
- Three relaxed sweeps of the projection leave 11.1 dB against ZF for a
  user 20 dB weaker than the rest, against 30 dB (row `model_weak_user`).
- Four users of the strong and wide cases lie 38.1 to 39.9 dB from the
  double-precision relaxed projection, against 40 dB (row
  `model_relax_arithmetic`).
- Six pairs of the case `singular` keep a contraction of 1 or more (row
  `model_singular_pairs`).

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
the floorplan and scan check, and the model check.

| target | what it does |
|---|---|
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow up to that stage; a stage runs again only when the content of its inputs changes |
| `make signoff` | the whole flow to GDS, the full sign-off run of `signoff/det_slice.toml` and the project's own checks (hours); `SIGNOFF_FLAGS=--record` renews the rows of `runs/signoff.csv` |
| `make bench`, `make mutants` | sign-off's bench, and the bench with mutants and coverage |
| `make model-check` | the bit-exact model's check; a miss that `signoff/pending` lists is reported as a listed miss |
| `make gate-check` | the structure of the macro clock gates in the RTL |
| `make clock-report` | insertion delay, skew and port-register skew over every `core_clk` sink at SS and FF, and clock-pin slew at TT, after the tree and after routing |
| `make final-check`, `make gds-check`, `make gds-check-bad` | floorplan, scan and SLVT check on the final database; no shape above M7 in the GDS |
| `make scan-sim`, `make scan-sim-bad` | scan shift through every chain of the final netlist, and the same on a broken chain |
| `make xcheck`, `make xcheck-bad` | four-state run: no control output unknown after reset |
| `make hold-cells`, `make leakage` | delay cells of the final database by class, failing above 5,000 (review row DR-10); leakage at TT and SS |
| `make views`, `make reports` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, chain file) and timing and drop reports (`doc/integration.rst`) |
| `make ir-map`, `make picture` | pictures of sign-off's static drop per pin and of the routed layout, in `runs/` |

The run records in `runs/` hold the decisions and the failed runs, with
one table of all runs (`runs/runs.csv`) and the sign-off figures of each
release (`runs/signoff.csv`).
