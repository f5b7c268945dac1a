# Eupen-DET detector slice

Eupen-DET is one soft-output massive-MIMO uplink detector slice of a 5G
base-station baseband chip. It takes received samples of 32 receive ports
and channel estimates of 8 users, forms the Gram matrix and matched filter,
solves zero-forcing by three sweeps of 2x2 block projection without a
matrix inverse, and sends Gray-coded max-log LLRs (QPSK to 256-QAM, 6 bits)
to the LDPC decoders. It is built flat on ASAP7 at 1.0 GHz on a reduced
metal stack (M1 to M7), with 17 SRAM macros.

![routed layout of release 2.0](runs/det_slice_route.png)

**Release 2.0 is the block to integrate. It is signed off: SIGNOFF PASS
in the full run and the release run of `signoff/det_slice.toml`, and
every own check of `make signoff` passes.**

Its figures come from commit `bc35b41`, built on the RTL of commit
`af0e733`, which later commits leave unchanged. Commit `694c232` adds the
bench's check of when a set's bank pair is freed; the layout built again
from an empty build folder at that commit gives the same figures, and its
release run with that bench gives SIGNOFF PASS. Commit `2035dcf` changes
only documents and a bench comment; the release run on it gives SIGNOFF
PASS with the same figures. The run record
`runs/release-2.0.rst` gives the runs, the fixes that closed the layout
and the report excerpts.

## Targets and measured results

Figures come from the full sign-off run, the own checks of `make signoff`
and the runs named.

| target | limit | release 2.0 | run |
|---|---|---|---|
| throughput, cycles x lanes per subcarrier-symbol | at most 576 | 70 x 8 = 560 | bench `+test=workload` |
| lanes | 6 to 8 | 8 | bench `+test=workload` |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | all 12 runs pass; 99.9% lines, 98.9% branches; all drawn mutants killed, and 40 of 40 own mutants of the pair step, macro gates and set release | `make mutants`, `make signoff`, `make own-mutants` |
| core reset in traffic | a directed run each for the slot rules, the binding and the Gram credit, failing on RTL without those rules | `steady_reset`, `reset_bind` and `double_drop` pass, and each fails on the RTL of commit `e613e8d` | `make bench`, `runs/reset-mends.rst` |
| detection, worst user against ZF | gain of at least 1 dB on every channel case | smallest gain 1.6 dB | `make model-check`, `doc/plan.rst` (Measured loss) |
| contraction of every pair of every case | below 1, listed pairs apart | 0.9990; six pairs of `singular` listed (largest 1.304) | `make model-check` |
| size | about 96,400 cells at 8 lanes, within the locked 100,000 | 96,361 cells after synthesis (sign-off counts 96,344); 108,928 in the final database | `make synth`, `make signoff` |
| outline, pins, scan | 1.6 to 1, 52%; pins on their edges; 16 core chains within 5% | 282.96 x 176.85 um; pins as planned; chains of 967 and 968 flops, ring chain 216 | `make final-check` |
| setup and hold at 1.0 GHz | 0 ps, every mode and corner | setup +0.3 ps at SS, hold +3.7 ps at FF (`func`); `shift` +653.6 and +8.6 ps | `make signoff` (`slack`) |
| clock tree | insertion 350 ps, skew 80 ps, port skew 50 ps, clock-pin slew 60 ps | 331.7 ps and 59.5 ps at SS, 241.4 ps and 48.7 ps at FF; port skew 23.3 ps; slew 28.8 ps at TT | `make clock-report`, `make signoff` (`clocks`) |
| routing and DRC | no router marker, no DRC marker | 0 router markers; sign-off's `drc`, `routing` and `lvs` pass; no V1 pair under 23 nm in the whole die | `make signoff`, `make vias` |
| static drop, TT, workload | 3% | 1.28% VDD, 1.51% VSS | `make signoff` (`ir`), `make ir-map` |
| power, TT, workload | none | 101.6 mW (62.7 mW in the macros' views, estimates); leakage 2.43 mW at TT, 4.10 mW at SS | `make signoff` (`power`), `make leakage` |
| hold cells | about 5,000 (review row DR-10) | 3,279 cells of 334.7 um2 | `make hold-cells` |
| sign-off | SIGNOFF PASS in the full run and the release run | SIGNOFF PASS in both (28 and 29 checks passed); every own check passes | `make signoff`, `signoff run signoff/det_slice.toml --release` |

## What is closed and what is open

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`), test plan (`doc/testplan.rst`) and integration notes
  (`doc/integration.rst`).
- Bit-exact reference model (`model/`), the RTL (`rtl/`) and its
  self-checking testbench (`tb/`).
- The flow from synthesis to GDS as scripts driven by make (`flow/`,
  `Makefile`), with a clock tree laid out by script (a spine and an H on
  minimum-width, spaced top nets, each macro's own clock gate as a leaf
  beside its pin), an ECO stage on the routed database that first takes
  out the delay cells that the routed wires no longer need and then adds
  cells where they are still needed, a stage that mends V1 cuts too close
  to a cell's own, flavour swaps for the last setup, slew and hold misses,
  and hand-off views and reports.
- Release 2.0's layout and its sign-off (`runs/release-2.0.rst`).

Open:

- Sign-off's `drc` judges 105 of the die's 522 windows. The vias stage's
  own search covers the V1 corner rule over the whole die; the deck's
  other rules were not run on the other windows.
- The vias stage needs all three of its route attempts on release 2.0's
  database, since two scan-enable nets lose their pin access when the
  router computes it again. One more such net in a rebuild would stop
  the stage.
- The ECO stage's trim passes the delay it removes down only to a chain of
  delay cells that another delay cell drives. Where a buffer separates two
  chains on one path, each is given the whole path's slack, and on release
  2.0's route 50 endpoints fell below 0 after the trim (worst -28.2 ps).
  The hold repair that follows adds cells there again
  (`runs/release-2.0.rst`).
- After a core reset, a channel stream that starts one to three slots
  behind the sample stream cannot be told from one that leads by three to
  one slots with a 2-bit slot number, and one that leads by four slots or
  more (three sets ahead with a slot that has no set) cannot be told from
  one that does not lead. Both are paired four slots off until the next
  core reset (review row RM-2, stated in `doc/interface.rst`).
- Three relaxed sweeps of the projection leave 11.1 dB against ZF for a
  user 20 dB weaker than the rest, against 30 dB (row `model_weak_user`).
- Four users of the strong and wide cases lie 38.1 to 39.9 dB from the
  double-precision relaxed projection, against 40 dB (row
  `model_relax_arithmetic`).
- Six pairs of the case `singular` keep a contraction of 1 or more (row
  `model_singular_pairs`).
- The macros have typical-only views, so their timing at SS and FF, their
  power and the drop they cause are estimates.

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
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make vias`, `make final`, `make gds` | the flow up to that stage; a stage runs again only when the content of its inputs changes |
| `make signoff` | the whole flow to GDS, the full sign-off run of `signoff/det_slice.toml` and the project's own checks (hours); `SIGNOFF_FLAGS=--record` renews the rows of `runs/signoff.csv` |
| `make bench`, `make mutants` | sign-off's bench, and the bench with mutants and coverage |
| `make model-check` | the bit-exact model's check; a miss that `signoff/pending` lists is reported as a listed miss |
| `make gate-check` | the structure of the macro clock gates in the RTL |
| `make own-mutants` | hand-written mutants of the pair step, the macro clock gates and the set release, on the bench and the gate check |
| `make clock-report` | insertion delay, skew and port-register skew over every `core_clk` sink at SS and FF, and clock-pin slew at TT, after the tree and after routing |
| `make final-check`, `make gds-check`, `make gds-check-bad` | floorplan, scan and SLVT check on the final database; no shape above M7 in the GDS |
| `make scan-sim`, `make scan-sim-bad` | scan shift through every chain of the final netlist, and the same on a broken chain |
| `make xcheck`, `make xcheck-bad` | four-state run: no control output unknown after reset |
| `make hold-cells`, `make leakage` | delay cells of the final database by class, failing above 5,000 (review row DR-10); leakage at TT and SS |
| `make views`, `make reports` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, chain file) and timing and drop reports (`doc/integration.rst`) |
| `make ir-map`, `make picture` | pictures of sign-off's static drop per pin and of the routed layout, in `runs/` |

The run records in `runs/` hold the decisions and the failed runs, with
one table of all runs (`runs/runs.csv`) and the sign-off figures of each
release (`runs/signoff.csv`). The ECO scripts, patches and sign-off
configurations of releases 1.3 to 1.6 (`eco/`, `scripts/measure.mk` and
the other configurations in `signoff/`) are not part of the build or CI.
They run at commit `4c30ce6` (`make signoff-1.5`, and `make signoff` for
release 1.6).
