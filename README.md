# Marchena-PNA

Marchena-PNA is a phase-noise measurement ASIC in IHP SG13G2. It takes complex
baseband samples from a digitizer over two forwarded-clock DDR lanes, recovers
symbol timing at 12.5 MBd, equalizes, tracks the carrier and decides each
QPSK, 16QAM or 64QAM symbol. It rebuilds the ideal waveform from the
decisions, takes the residual phase of the received samples against it, and
averages the phase spectrum over many frames. A host reads the averaged
spectrum and its peak hold over SPI. The core runs at 115 MHz with eight SRAMs
inside a pad ring.

![Routed layout, run 21](doc/images/routed.png)

The picture is the flow's final routing view of run 21, scaled down
(`make picture`): the FFT SRAMs in the north-east with a 200 um channel
between their pairs and the datapath south of them, the window SRAM beside them, the delay SRAM in
the centre and the two bin SRAMs on the south edge, with the lane pads on the
west side and the host pads on the east.

## Status

After the release, the flow places the lower FFT SRAM pair 200 um apart
instead of 40 um, as a routing corridor for the nets between the FFT
channel and the datapath south of the block (`flow/macro_place.tcl`, with
the figures of its trial at global route). No full run has been made with
it at the time of that commit, so every figure below is still run 21's at
v1.0's design files.

Release 1.0 (tag `v1.0`). The sign-off command ends `SIGNOFF OPEN` on the
closing run, with every check passing except the routing check, which stays
open as a fault of the command (see Tools). The design is therefore **not
signed off** in the command's sense (only `SIGNOFF PASS` is), and one
project target before the ECO is missed (below).

Run 21 (`runs/run_21.rst`) is the closing run and the source of every layout
figure below. It is `make signoff FLOW_THREADS=12 THREADS=12` from a clean
clone of commit f73e336 with an empty build folder: synthesis to GDS in 3 h
19 min, every stage at 12 threads, then `signoff run --record` (12 cores)
and the own checks, 4 h 07 min in all. Its verdict:

    SIGNOFF OPEN marchena_pna (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

- Setup +0.037 ns at the slow corner in `func`, hold +0.040 ns at the fast
  corner, over both modes and all three corners (run 19: -0.091 and
  -0.003 ns). Setup in shift +0.278 ns (`miso`).
- No slew, load or fanout miss; the worst clock pin at the typical corner
  is 53 ps against 150.
- Antennas, LVS (27 of 27), DRC (the kit's main deck), IR drop (1.13% on
  `VDD`, 0.96% on `VSS`), power (113.6 mW), gate simulation, equivalence,
  crossings, constraints and mutants pass.
- The own checks all pass: clk skew 0.479 ns at slow and 0.373 ns at fast
  against 0.6 ns, lane tables (worst mismatch 0.523 ns against 0.8),
  utilization 52.41%, current density, scan shift through 4 chains of
  2,076, no routed net above Metal5, the four-state check and the 64QAM
  reacquisition run (+0.02 dB against 1 dB). The strict antenna deck
  (`make antenna-strict`) finds no marker in the chip GDS.
- The lock check reads not applicable in a clone outside the project's
  folder tree; `signoff lock` in the project folder reads `LOCK PASS`.
- Missed: the routed database enters the ECO at -1.266 ns setup on its own
  extraction, against the -0.43 ns (5% of the period) target; best -0.917
  ns in runs 16 and 17. It stays in `signoff/pending` as `eco_entry_setup`.

The table gives run 21's figures unless the row says otherwise.
`runs/signoff.csv` is run 21's `--record` output, the worst path of each
mode and corner is in `runs/run_21_paths.txt`, and the lane table, pinout,
pointer-path figures and integration notes in `doc/` come from run 21's
final database.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core cycles per symbol | at most 8 | 8 | `signoff`, bench, workload run |
| Cycles to transform and add a frame pair | at most 8,000 | 6,208 | `signoff`, bench, workload run |
| Dropped samples in the workload | 0 | 0 | `signoff`, bench, workload run |
| Bench runs | all pass, under 40 s together | 18 of 18 items | `signoff`, bench |
| Line and branch coverage | 90% | passes | `signoff`, coverage |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, 18 of 20 (16 by the chip bench alone) | `signoff`, mutants |
| First settled pair after a reset, each modulation | within 1 dB of the floor | model and 64QAM chip run pass (+0.02 dB; run 17's RTL read +3.85 dB) | `make unit`, `make reacquire`, run 21 |
| Gate simulation, synthesized and final netlists | every run passes | passes (24 of 24) | `signoff`, gatesim, run 21 |
| Equivalence, RTL to netlists | proven | passes | `signoff`, equiv, run 21 |
| Clock-domain crossings | every crossing listed with its scheme | passes | `signoff`, crossings, run 21 |
| Die area | at most 8,420,800 um2 | 8,420,800 um2 (3,040 x 2,770 um) | `signoff`, goals, run 21 |
| Utilization (cells and SRAMs over core) | 53% | 52.41%, aspect 1.097 | `scripts/utilization.tcl`, run 21 |
| Setup, func, slow corner | no negative slack | +0.037 ns (run 19: -0.091) | `signoff`, slack, run 21 |
| Hold, func and shift, all corners | no negative slack | +0.040 ns at fast (run 19: -0.003) | `signoff`, slack, run 21 |
| Setup in shift, slow corner | no negative slack | +0.278 ns (`miso`) | `signoff`, slack, run 21 |
| Routed setup before the ECO, func, slow | no worse than -0.43 ns | -1.266 ns (best -0.917 in runs 16 and 17); missed | own extraction of `5_3_pre_eco.odb`, run 21 |
| Slew, load, fanout | the Liberty limits | no miss | `signoff`, electrical, run 21 |
| Clock slew | the sign-off command's limits | 53 ps worst against 150 at typical | `signoff`, clocks, run 21 |
| clk skew, slow / fast | 0.6 ns | 0.479 ns / 0.373 ns (run 19: 0.626 / 0.421) | `scripts/clock_tree.tcl`, run 21 |
| clk insertion, slow | 3.5 ns | 3.346 ns | `scripts/clock_tree.tcl`, run 21 |
| Lane skew and insertion | 0.5 ns, 3.5 ns | passes | `scripts/clock_tree.tcl`, run 21 |
| Lane data-to-clock mismatch | 0.8 ns | 0.523 ns worst, passes at both corners (`doc/lane_table.rst`) | `scripts/lane_table.tcl`, run 21 |
| DC current density | the technology LEF's limits | passes | `scripts/current_density.py`, run 21 |
| LVS | clean | passes (27 of 27 items) | `signoff`, lvs, run 21 |
| Static IR drop | 3% | 1.13% `VDD`, 0.96% `VSS` | `signoff`, ir, run 21 |
| Power on the workload | none stated | 113.6 mW | `signoff`, power, run 21 |
| Antennas | the kit's rules | passes | `signoff`, antenna, run 21 |
| Antennas, strict deck | 220 may stand | 0 markers (1,878 s at 2 threads) | `make antenna-strict`, run 21 |
| Density after fill | the kit's density rules | 0 markers | `flow/finish_gds.sh`, run 21 |
| DRC, the kit's main deck | no marker | passes; extra rules not run | `signoff`, drc, run 21 |
| Scan shift through every chain | length in cycles equals flip-flop count | 4 of 4 chains (2,076 each) | `tests/scan/run.sh`, run 21 |
| Hand-off views | all 9 built and not empty | passes (95 arcs per model) | `make views`, run 21 |

## Release 1.0

What is signed off, what is open, and where each figure comes from.

- The flow and the sign-off ran at commit f73e336 (run 21). The release
  commit differs from it in records, documents and the pending list only
  (`runs/`, `doc/`, `README.md`, `signoff/pending`) and in one report
  script (`scripts/worst_paths.py`); the RTL, constraints, flow, sign-off
  configuration and checking scripts are the same. The tag is set only
  after `signoff run --record` from a clean clone of the release commit,
  on run 21's database, gives the same verdict and figures; that run is
  recorded in `runs/run_21.rst` on the commit after the tag. No full
  `make signoff` was run at the release commit itself.
- Every check of the sign-off command passes on run 21 except `routing`,
  which is open as a fault of the command (`tool:` row in
  `signoff/pending`, own check `scripts/route_layers.py` passing), so the
  verdict is `SIGNOFF OPEN`, not `SIGNOFF PASS`.
- Every own check passes on run 21, clk skew included.
- Open, with its figure and cause: the routed setup before the ECO
  (-1.266 ns against -0.43 ns, run 21), the target of the closure work
  that sets how much the ECO mends; the design closes after the ECO. The
  repair at global route works on the worst tenth of its failing endpoints
  on global-route estimates, and long FFT nets that those estimates hold
  within limits are mended only on extracted parasitics in the ECO.
- Known weaknesses of function and flow are listed below; none is a miss of
  a sign-off check.

Known weaknesses, found by reasoning or by the checks, and not yet answered:

- The routed database enters the ECO at -1.266 ns against the -0.43 ns
  target (runs 19 and 21; run 17: -0.917 ns; run 18: -3.44 ns), on nets
  that the repair at global route judged within their limits on their
  global routes: in runs 19 and 21 two placement buffers drove 0.41 and
  0.58 pF. The repair at global route works on the worst tenth of its
  failing endpoints only, and the ECO's first round still buffers 28 nets
  for slew or load and repairs setup from -0.867 ns.
- The closing run's clock tree meets 0.6 ns of skew only after the ECO
  lifts early subtrees and leaves (0.504 ns at the clock tree with
  placement parasitics in run 19, whose stages up to the ECO run 21
  repeats, 0.669 ns on the ECO's extraction before the last
  ECO's two leaf lifts, 0.479 ns at sign-off). The leaf step after the
  clock tree groups registers by the tree net that they were left on, not
  by place; the last ECO moved one register 316 um from its leaf.
- The ECO's setup repair stopped with `GRT-0703` in runs 15 and 18, each
  time after it had made no progress for many moves (run 15 from its 100th
  to its 580th, run 18 from its 150th to its 340th). It is held to 250
  moves; in runs 19 and 21 it converged without a stall.
- The ECO rounds read hold with both corners loaded, which reads about
  0.05 ns more optimistic than the sign-off's fast corner; the last ECO
  reads the fast corner alone and buffered the two endpoints left under
  0.02 ns in run 21.
- At the reset gains the carrier loop does not acquire 64QAM in 9 of 32
  model runs (section 4.4.5 of the specification). It then stays on a false
  lock, with the floor about 15 dB higher, until the next reset.
- Mutants: the chip bench alone catches 26 of 30 and 16 of 20 in control,
  which binds at a release. The extra chip-level bench in `tests/unit/chip`
  adds two control catches. Four survivors change no output (their reasons
  stand in the sign-off configuration), and two need inputs outside the
  interface timing and are caught by the unit benches `farrow_burst_tb` and
  `request_overlap_tb` only.
- The timing models count the constraints' input driver into each arc (about
  0.36 ns on `miso`'s clock-to-output), as `doc/integration.rst` says.
- The sign-off DRC leaves out the kit's extra rules, as a release run does
  over 10,000 cells; they took over an hour on this die in run 8.
- With 4 taps, chosen by the plan's size rule, the equalizer leaves a decision
  error of -27 to -30 dB in the model on a channel with an echo of 0.1 half a
  symbol late, against about -30 dB with 6 or 8 taps (specification
  section 10).
- CI stops after placement, so a fault in the flow after placement shows only
  in a full run. `.ci/run` from a clean clone of commit f73e336 with an
  empty home folder passed all 7 steps in 1,760 s (29 minutes), while run 21
  shared the machine, over the 20 minutes aimed at: the flow to global
  placement took 1,029 s, the sign-off command's bench, coverage and mutant
  checks 295 s, the unit tests 240 s and the scan-shift simulation 133 s
  (at commit bd09584 on a quiet machine: 1,446 s, the flow 819 s).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `marchena_pna.sv` is the chip top with its pads |
| `model/` | bit-exact Python model of the sample path, the stimulus generator and the case writer |
| `tb/` | chip testbench, self-checking, from the specification |
| `tests/` | unit benches, the core stream comparison, the four-state reset check, cases |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's own SDC |
| `flow/` | OpenROAD flow settings and hooks: pad ring, SRAM rows, grid, scan |
| `scripts/` | floorplan and scan check, unit timing estimate, layout picture |
| `signoff/` | sign-off configuration, the specification's limits, the pending list |
| `doc/` | specification, interface, design review, integration notes, pinout and lane table |
| `runs/` | runs table and records |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3
with NumPy, ImageMagick for the layout picture, and the IHP SG13G2 kit in
`$PDK_ROOT`.

The sign-off command's routing check counts the signal metal of the bond pads
and pad cells, which lies on TopMetal2 by the kit's design, as wires above
the top signal layer (34 pad nets). That item stays open in
`signoff/pending` as a fault of the command, and `scripts/route_layers.py`,
run by `make own-checks`, stands in for it: no routed signal wire or via lies
above Metal5 (0 of 98,445 nets in run 21). The check was tried again in run
21 with signoff 1.6d and still counts the pad metal.

## Use

| Command | Does |
|---|---|
| `make bench` | `signoff run` on lock, design, bench, coverage and mutants |
| `make unit` | unit benches and the core stream comparison with the model |
| `make xcheck` | four-state reset check in Icarus |
| `make reacquire` | the 64QAM reacquisition run of the chip testbench |
| `make place` | synthesis, floorplan and placement with their gates |
| `make early` | `signoff run --early` on the placed database (after `make place`) |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make scan` | scan-shift simulation through every chain of the placed database |
| `make cases` | regenerates `tests/cases` from the model |
| `make signoff` | the flow to GDS with the ECO, seal ring and fill, then `signoff run` in full and the own checks |
| `make eco-final` | the last ECO stage alone, on a routed database after the ECO rounds |
| `make own-checks` | clock trees, lane table, utilization, current density, scan shift, four-state check, routed layers, reacquisition run |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC |
| `scripts/worst_paths.py --run NAME --out FILE` | worst setup and hold path of each mode and corner from the sign-off command's timing reports |
| `.ci/run` | CI: bench, unit, xcheck, place, early, check-floorplan and scan, in that order |

Build products go to `build/`, which may be a link to a cache folder.
