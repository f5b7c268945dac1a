# Eupen-DET detector slice

Eupen-DET is one soft-output massive-MIMO uplink detector slice of a 5G
base-station baseband chip. It takes received samples of 32 receive ports
and channel estimates of 8 users, forms the Gram matrix and matched filter,
solves zero-forcing by three sweeps of 2x2 block projection without a
matrix inverse, and sends Gray-coded max-log LLRs (QPSK to 256-QAM, 6 bits)
to the LDPC decoders. It is built flat on ASAP7 at 1.0 GHz on a reduced
metal stack (M1 to M7), with 17 SRAM macros.

![routed layout](runs/det_slice_route.png)

**Release 1.2, signed off by sign-off's run; one own target open.**
Release 1.2 is commit `035446f`. Its figures come from `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of that commit and from `signoff
run signoff/det_slice.toml --release` on the same database
(`runs/release-1.2.rst`, `runs/signoff.csv`). Both end in SIGNOFF PASS
(27 and 28 checks pass; lock, frozen, antenna, rebuilt, levels and faults
have nothing to judge). The project's own checks all pass, the clock
report included (332.2 ps of insertion and 51.8 ps of skew at SS). The
weak-user loss of the algorithm stays open.

## Targets and measured results

Figures come from release 1.2 (commit `035446f`) unless the last column
names another run (records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| throughput, cycles x lanes per subcarrier-symbol | at most 576 | 70 x 8 = 560 | bench `+test=workload` |
| lanes | 6 to 8 | 8 | bench `+test=workload` |
| bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | pass (99.5% lines, 97.7% branches, all mutants killed) | `make signoff` |
| setup at SS and hold at every corner, func and shift, final | 0 ps | setup +0.21 ps, hold +7.2 ps (FF); shift setup +593.0 ps, hold +7.2 ps | `make signoff` |
| setup and hold on global routes, with the real tree | close to 0 | setup -1.6 ps, hold +9.5 ps | `make grt`, `runs/eco-route.rst` |
| detailed route | no violations | 0 router markers; sign-off's routing check passes | `make signoff`, `runs/eco-route.rst` |
| DRC and LVS | no marker beyond a stock block's; every net connected | pass | `make signoff` |
| clock insertion and skew over every core_clk sink | 350 ps, 80 ps | final: 332.2 ps and 51.8 ps at SS, 240.3 ps and 39.9 ps at FF; tree stage on global routes 308.6 and 42.7 ps at SS | `make clock-report`, `runs/cts-spine-h.rst` |
| clock port skew and clock slew | 50 ps, 60 ps | 20.9 ps; 34.8 ps at TT (own report 37.2 ps) | `make signoff` |
| slew | 320 ps at SS | no pin over | `make signoff` |
| hold cells | about 5,000 (review finding DR-10) | 6,479 in the final database (661.4 um2), over the budget | `make final`, `runs/release-1.2.rst` |
| outline | 1.6 to 1, 52% | 282.96 x 176.85 um die | `make final-check` |
| pin edges, clock pin | west, east, south; core_clk within 5 um of NW corner | as planned | `make final-check` |
| scan | 16 core chains within 5%, ring chain stated, every chain shifts | all 17 chains shift (1,238 cycles); chains as planned | `make scan-sim`, `make final-check` |
| global route overflow | none | none | `make grt` |
| static IR drop | 3% per rail | 15.8 mV (2.25%) | `make signoff`, `make ir-map` |
| power with the workload's activity | stated | 146.4 mW | `make signoff` |
| SLVT share | at most 28% of cells | 2.0% | `make final` |
| layers | M1 to M7, nothing on M8, M9 | no shape on M8, M9, V7, V8 or V9 in the GDS | `make gds-check` |
| size | frozen synthesis, about 96,400 cells at 8 lanes | 96,372 cells after synthesis, 111,834 placed | `make signoff` |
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
  39.9 ps at FF on the final database (`runs/release-1.2.rst`).

Open (with its figure in `signoff/pending`):

- Three sweeps of the projection leave 5.6 dB for a user 20 dB weaker
  than the rest (`doc/plan.rst`, Measured loss).

Not met, without a sign-off check: the hold cell count, 6,479 against the
review's budget of about 5,000 (DR-10, `runs/release-1.2.rst`).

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
and the floorplan and scan check.

| target | what it does |
|---|---|
| `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow up to that stage; a stage runs again only when the content of its inputs changes |
| `make signoff` | the whole flow to GDS, the full sign-off run and the project's own checks (hours); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make views` | hand-off views in `build/det_slice/views/` (`doc/integration.rst`) |
| `make reports` | timing of both modes at SS and FF and the static drop of each rail, in `build/det_slice/reports/` (`doc/integration.rst`) |
| `make scan-sim`, `make scan-sim-bad` | scan shift through every chain of the final netlist, and the same on a broken chain |
| `make xcheck`, `make xcheck-bad` | four-state run: no control output unknown after reset |
| `make clock-report` | insertion delay, skew and port-register skew over every `core_clk` sink at SS and FF, and clock-pin slew at TT, after the tree and after routing |
| `make final-check`, `make gds-check`, `make gds-check-bad` | floorplan, scan and SLVT check on the final database; no shape above M7 in the GDS |
| `make ir-map`, `make picture` | pictures of sign-off's static drop per pin and of the routed layout, in `runs/` |
