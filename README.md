# Marchena-PNA

Marchena-PNA is a phase-noise measurement ASIC in IHP SG13G2. It takes complex
baseband samples from a digitizer over two forwarded-clock DDR lanes, recovers
symbol timing at 12.5 MBd, equalizes, tracks the carrier and decides each
QPSK, 16QAM or 64QAM symbol. It rebuilds the ideal waveform from the
decisions, takes the residual phase of the received samples against it, and
averages the phase spectrum over many frames. A host reads the averaged
spectrum and its peak hold over SPI. The core runs at 115 MHz with eight SRAMs
inside a pad ring.

![Routed layout, runs 27 and 28](doc/images/routed.png)

The picture is the flow's final routing view of run 27, scaled down
(`make picture`; run 28's gives the same file): the FFT SRAMs in the north-east with a 200 um channel
between their pairs, a 200 um corridor between the two lower SRAMs, and the
datapath south of them, the window SRAM beside them, the delay SRAM in the
centre and the two bin SRAMs on the south edge, with the lane pads on the
west side and the host pads on the east.

## Status

The sign-off command ends `SIGNOFF OPEN` on the closing run. Every check
passes except two items that stay open as faults of the command (see Tools):
the routing check's reading of the pads' own TopMetal2, and the crossing
check's demand for a bound on the `sclk`-launched copy of `cs_n` into its
`clk` synchronizer. The design is therefore **not signed off** in the
command's sense (only `SIGNOFF PASS` is). Every target in the table below
is met, except that part 0 of the kit's extra DRC rules has not been run
to the end.

Run 28 (`runs/run_28.rst`) is the closing run and the source of every
layout figure below. It rebuilt release 1.3 from committed files: `make gds
FLOW_THREADS=8 THREADS=8` in the project's checkout at commit bfd903d with
an empty build folder (2 h 10 min, every stage at 8 threads), then `signoff
run -j 8 --record`, the own checks, the views, the bound trial, the
detector path, the antenna decks and the full DRC on that build. Commit
bfd903d holds the design, flow and constraint files of run 27 (flow at
0c78ec5, sign-off at 6ddd1df), the run of release 1.3, and run 28 repeated
run 27's layout: every stage figure, worst path, own-check figure and
recorded sign-off figure compared equals run 27's. Its verdict, in which
every `set_max_delay` is one core period (8.695 ns):

    SIGNOFF OPEN marchena_pna (not signed off): 27 passed; open: routing, constrained; not applicable: frozen, rebuilt, levels, faults, record

- Setup +0.283 ns at the slow corner in `func`, hold +0.034 ns at the fast
  corner, over both modes and all three corners. Setup in shift +0.608 ns
  (`miso`).
- The routed database enters the ECO with setup +0.010 ns at the slow
  corner and hold -0.095 ns at the fast corner on its own extraction
  (`scripts/entry_timing.sh`), against targets of -0.43 ns and -0.1 ns.
  The ECO then lifts three SRAM clock pins, buffers nine SRAM outputs and
  two nets, and adds 99 hold buffers.
- Every `set_max_delay` is one core period, and the `sdc` check reads a
  longest bound of 8.695 ns. The Gray pointer paths take at most 1.520 ns
  at the slow corner and the `cs_n` path 3.444 ns (2 ns of it outside the
  chip), against 8.695 ns (`scripts/pointer_slack.tcl`,
  `scripts/cs_n_bound.tcl`), and both checks fail on trial constraints with
  a bound of two core periods (`make bound-trial`).
- No slew, load or fanout miss; the worst clock pin at the typical corner
  is 61.5 ps against 150.
- Antennas, LVS (27 of 27), DRC (the kit's main deck), IR drop (1.17% on
  `VDD`, 1.00% on `VSS`), power (114.9 mW), gate simulation, equivalence,
  clock-domain crossings, the other constraint checks, mutants and the
  comparison of the limits file with the specification's (`lock`) pass.
- The strict antenna deck (`make antenna-strict`) finds no marker, and
  neither does the same deck with its limits 10% lower (`make
  antenna-margin`).
- The own checks all pass: clk skew 0.432 ns at slow and 0.240 ns at fast
  against 0.6 ns, lane tables (worst mismatch 0.555 ns against 0.8), the
  pointer and `cs_n` bounds at both corners, utilization 52.79%, current
  density, scan shift through 4 chains of 2,108 to 2,110, no routed net
  above Metal5, the four-state check, the 64QAM reacquisition run
  (+0.02 dB against 1 dB) and the five lock detector runs.
- `make views` wrote all nine hand-off views from the final database with
  the delivered constraints, each timing model in a session of its own
  corner.
- Not run to the end: the sign-off `drc` with the kit's extra rules
  (`make drc-full`). On run 28's GDS the main deck, wells, density and
  extra parts 1 to 5 are clean (the back end's 615 Pad.fR markers lie
  inside the kit's pad cells and are not counted; part 4, the latch-up
  rules, took 2 h 48 min flat on one thread), and part 0, flat on one
  thread, had not finished after 3 h 22 min when the run was stopped. The
  item stays in `signoff/pending` as `drc_full`.

The table gives run 28's figures unless the row says otherwise.
`runs/signoff.csv` is run 27's `--record` output, which run 28's equals;
the worst path of each mode and corner is in `runs/run_27_paths.txt`, which
run 28's reports repeat; and the lane table, pinout and picture, written
from run 27's final database, come out byte for byte the same from run
28's. The integration notes in `doc/` give run 27's figures, which run 28
repeats, and run 28's views.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core cycles per symbol | at most 8 | 8 | `signoff`, bench, workload run |
| Cycles to transform and add a frame pair | at most 8,000 | 6,208 | `signoff`, bench, workload run |
| Dropped samples in the workload | 0 | 0 | `signoff`, bench, workload run |
| Bench runs | all pass, under 40 s together | 18 of 18 items | `signoff`, bench |
| Line and branch coverage | 90% | 98.9% and 97.6% (the chip bench alone 98.1% and 96.9%) | `signoff`, coverage, run 28 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, 18 of 20, the chip bench alone too | `signoff`, mutants, run 28 |
| First settled pair after a reset, each modulation | within 1 dB of the floor | model and 64QAM chip run pass (+0.02 dB; run 17's RTL read +3.85 dB) | `make unit`, `make reacquire`, run 28 |
| 64QAM false lock found and left | none stated; aim: every run of both model sets locks | 32 of 32 in each set (model); chip run +0.01 dB against the locked run | `make lock`; `make false-lock`, run 28 |
| No false detection on a locked loop | none stated; aim: none in 200,000 symbols a modulation | 0 in 800,000 per modulation | `make lock` (`tests/lock/lock_soak.py`) |
| Gate simulation, synthesized and final netlists | every run passes | passes (24 of 24) | `signoff`, gatesim, run 28 |
| Equivalence, RTL to netlists | proven | passes | `signoff`, equiv, run 28 |
| Clock-domain crossings | every crossing listed with its scheme | passes | `signoff`, crossings, run 28 |
| Crossing bounds | one core period (8.695 ns) on every crossing | longest `set_max_delay` 8.695 ns; Gray pointer paths 1.520 ns and `cs_n` 3.444 ns at slow | `signoff`, sdc; `scripts/pointer_slack.tcl` and `scripts/cs_n_bound.tcl`, run 28 |
| Die area | at most 8,420,800 um2 | 8,420,800 um2 (3,040 x 2,770 um) | `signoff`, goals, run 28 |
| Utilization (cells and SRAMs over core) | 53% | 52.79%, aspect 1.097 | `scripts/utilization.tcl`, run 28 |
| Setup, func, slow corner | no negative slack | +0.283 ns | `signoff`, slack, run 28 |
| Hold, func and shift, all corners | no negative slack | +0.034 ns at fast | `signoff`, slack, run 28 |
| Setup in shift, slow corner | no negative slack | +0.608 ns (`miso`) | `signoff`, slack, run 28 |
| Routed setup before the ECO, func, slow | no worse than -0.43 ns | +0.010 ns | `scripts/entry_timing.sh` on `5_3_pre_eco.odb`, run 28 |
| Routed hold before the ECO, func, fast | no worse than -0.1 ns | -0.095 ns | `scripts/entry_timing.sh` on `5_3_pre_eco.odb`, run 28 |
| Slew, load, fanout | the Liberty limits | no miss | `signoff`, electrical, run 28 |
| Clock slew | the sign-off command's limits | 61.5 ps worst against 150 at typical | `signoff`, clocks, run 28 |
| clk skew, slow / fast | 0.6 ns | 0.432 ns / 0.240 ns | `scripts/clock_tree.tcl`, run 28 |
| clk insertion, slow | 3.5 ns | 3.076 ns | `scripts/clock_tree.tcl`, run 28 |
| Lane skew and insertion | 0.5 ns, 3.5 ns | passes | `scripts/clock_tree.tcl`, run 28 |
| Lane data-to-clock mismatch | 0.8 ns | 0.555 ns worst, passes at both corners (`doc/lane_table.rst`) | `scripts/lane_table.tcl`, run 28 |
| DC current density | the technology LEF's limits | passes | `scripts/current_density.py`, run 28 |
| LVS | clean | passes (27 of 27 items) | `signoff`, lvs, run 28 |
| Static IR drop | 3% | 1.17% `VDD`, 1.00% `VSS` | `signoff`, ir, run 28 |
| Power on the workload | none stated | 114.9 mW | `signoff`, power, run 28 |
| Antennas | the kit's rules | passes | `signoff`, antenna, run 28 |
| Antennas, strict deck | the kit's limit of 200, no marker | 0 markers | `make antenna-strict`, run 28 |
| Antennas, strict deck 10% under the limits | none stated | 0 markers | `make antenna-margin`, run 28 |
| Density after fill | the kit's density rules | 0 markers | `flow/finish_gds.sh`, run 28 |
| DRC, the kit's main deck | no marker | passes | `signoff`, drc, run 28 |
| DRC, the kit's extra rules | no marker | main deck, wells, density and parts 1 to 5 clean; part 0 not finished after 3 h 22 min | `make drc-full`, run 28 |
| Scan shift through every chain | length in cycles equals flip-flop count | 4 of 4 chains (2,108 to 2,110) | `tests/scan/run.sh`, run 28 |
| Hand-off views | all 9 built and not empty | passes, with the delivered constraints (95 arcs per model, written without the input driver, one corner per session) | `make views`, run 28 |

## Releases

Each release is marked by its commit here and in `runs/runs.rst`.

- **Release 1.0**, commit 193e42b, holds run 21's design: the FFT SRAM
  pairs 40 um apart, setup +0.037 ns and hold +0.040 ns at sign-off, and
  the routed database entering the ECO at -1.266 ns, which missed its
  -0.43 ns target. Its README, pending list, records and hand-off documents
  come from run 21 (commit f73e336, whose design files the release commit
  holds unchanged). Run 22 is `make signoff FLOW_THREADS=12 THREADS=12`
  from a clean clone of 193e42b itself (`runs/run_22.rst`): it ended with
  run 21's verdict, a `runs/signoff.csv` equal to the committed one and a
  final DEF byte for byte run 21's.
- **Release 1.1**, commit 4878258, holds run 25's design files, which
  equal those of commit 324cc29, at which run 25 was made (`make signoff
  FLOW_THREADS=8 THREADS=8`, 8 threads pinned). No run
  was made from a clone of the release commit itself, whose changes against
  324cc29 are documents and records only. Its README, pending list, records,
  `runs/signoff.csv`, worst paths, lane table, pinout, integration notes
  and picture come from run 25.
- **Release 1.2**, commit bdb6e02, holds run 26's design files, which
  equal those of commit 7b920f3, at which run 26 was made (`make signoff
  FLOW_THREADS=8 THREADS=8`, 8 threads pinned, with the sign-off step run
  again after the out-of-memory kill). Against 7b920f3 the release commit
  changes documents, records and the pending list, the shared build of the
  chip benches (`tests/bench_lib.sh`), `scripts/detector_path.tcl` with its
  make target, and `flow/views.tcl`, which now writes the timing models
  without the constraints' input driver.
  `make views` was run with the release commit's `flow/views.tcl` on run
  26's database. No flow run was made from a clone of the release commit
  itself. Its README, pending list, records, `runs/signoff.csv`, worst
  paths, lane table, pinout, integration notes and picture come from run 26.
- **Release 1.3**, commit 02479cc, holds run 27's design files. Its flow
  was made at commit 0c78ec5 (`make gds FLOW_THREADS=8 THREADS=8`, 8
  threads pinned) and its sign-off and own checks at commit 6ddd1df, which
  changes no design or flow file. Against 6ddd1df the release commit
  changes documents, records and the pending list. No flow run was made
  from a clone of the release commit itself. Its README, pending list,
  records, `runs/signoff.csv`, worst paths, lane table, pinout, integration
  notes and picture come from run 27. Run 28 rebuilt the release's layout
  at commit bfd903d, whose design, flow and constraint files are the
  release's, with equal figures, and ran on it the checks that run 27 had
  not run: the lock detector's chip runs among the own checks, `make
  views` with the delivered constraints, `make detector-path`, `make
  bound-trial` and the full DRC, whose part 0 did not finish.

Release notes of 1.3, against 1.2:

- Constraints: every `set_max_delay` is one core period (8.695 ns), as the
  specification's limit requires, and the sign-off reads a longest bound of
  8.695 ns. `cs_n` into its `clk` synchronizer is bounded through the
  `clk`-referenced copy of its arrival, and the `sclk`-referenced copy,
  which counts 30 ns of host timing, is taken out of the `clk` timing by a
  cross-clock false path. The delivered `func.sdc` differs from release
  1.2's in those lines only.
- Checks: `scripts/pointer_slack.tcl` reads each Gray pointer path's own
  bound, fails on a bound above one core period and takes each path's time
  from that bound. `scripts/cs_n_bound.tcl` holds the `cs_n` path to one
  core period. Both run at the slow and the fast corner in `make
  own-checks`, and `make bound-trial` shows both failing on a bound of two
  core periods.
- Sign-off: the command's crossing check asks for a bound on the
  `sclk`-launched `cs_n` path that no bound of one core period can meet,
  and stays open as a fault of the command, with `scripts/cs_n_bound.tcl`
  in its place.
- Layout: unchanged. Run 27 rebuilt run 26's layout, with equal figures at
  every stage compared and equal worst paths at sign-off.
- Documents: the Interface and the Specification now state which registers
  the soft resets clear, the `SOFT_RESET` readback, when a loop setting acts,
  the cancelled lane-pair attempt under a symbol-path reset, the swap
  decision at the end of a pass, and which averager shifts round or
  truncate.
- The chip bench's checks added after release 1.2 are in this release's
  sign-off run.
- Signed off in the command's sense: nothing (`SIGNOFF OPEN`, with the
  routing and crossing items open as faults of the command). Every other
  check of the command and every own check passes.
- Open: part 0 of the kit's extra DRC rules (see Status).

Release notes of 1.2, against 1.1:

- Function: `carrier_loop` measures the power of its own decision error
  over windows of 1,024 decisions and starts acquisition again when a
  window stays at the level of random decisions (specification section
  4.3.7). Restarts in a row start from 0, +4,096 and -4,096 units of
  frequency; after three in a row or eight since the last reset the state
  is `FALSE_LOCK`. No phase sample is taken while the loop is known to be
  off lock, and the averager holds each frame pair until the next verdict.
  The carrier loop's 10-cycle bound is unchanged.
- Ports and registers: no pin changes. `LOCK_STATUS` (0x0009, `STATE` and
  `REACQUISITIONS`), `LOCK_CONTROL` (0x000A, `ENABLE`, reset 1),
  `FALSE_LOCK` in `STATUS` bit 14 and `HOST_UNCONFIRMED` in `AVG_STATUS`
  bit 4 are new (Marchena-PNA Interface, sections 4.7 and 6.1).
  `doc/integration.rst` section 5.3 says how the host reads the lock state
  and what it does with it.
- Lock figures: in the model at the reset gains with 4 taps, all 32 runs of
  the 64QAM design set and all 32 of the check set lock (9 and 6 of them
  stay on a false lock without the detector), each with its first settled
  frame pair within 0.34 dB of the locked run over all bins, and at worst
  12,288 symbols to `LOCKED` (983 us); no false detection in 800,000
  symbols per modulation (`make lock`). On the chip testbench the run from
  design-set run 3, which stays on a false lock with release 1.1's RTL,
  restarts once and reaches a first settled pair 0.01 dB from the locked
  run, and the four other lock runs pass (`make false-lock`; run 26's own
  checks).
- Layout: the same floorplan and outline. 1,364 more placed cells, 52.79%
  utilization (52.32%), setup +0.283 ns and hold +0.034 ns at sign-off, the
  routed database entering the ECO at +0.010 ns setup and -0.095 ns hold.
  The detector's worst paths read +0.966 ns in and +0.813 ns out.
- Antennas: the repair now keeps a margin of 10% under each limit by
  raising the layers' antenna area factors for the repair
  (`flow/antenna_margin.tcl`; `repair_antennas -ratio_margin` did not act).
  The strict antenna deck finds no marker on run 26's GDS (run 25: 10),
  nor does it with its limits 10% lower (run 25: 241).
- Views: the timing models leave the input driver of the constraints out
  (run 25's fast model read 0.17 ns more on `miso`'s clock-to-output and
  on the `clk` insertion with it).
- Signed off in the command's sense: nothing (`SIGNOFF OPEN`, routing open
  as a fault of the command). Every other check of the command and every
  own check passes.
- Open: part 0 of the kit's extra DRC rules on run 26's GDS (see
  Status).

Release notes of 1.1, against 1.0:

- The lower FFT SRAM pair stands 200 um apart, a corridor for the about 240
  nets between the FFT channel and the datapath (run 23). Setup at sign-off
  rose from +0.037 to +0.279 ns, and the routed database now enters the ECO
  at +0.025 ns setup and -0.042 ns hold, inside its targets. The
  specification's floorplan section gives each space between macros its
  contents and blockage; a soft blockage over the corridor sent 244 nets
  across the pair and cost 0.54 ns of setup at global route (run 24), so the
  corridor stays open.
- The core tree is run 23's. Lifting its early end in the tree step reached
  0.472 ns of skew at best, at 0.17 ns of setup at global route, and kept
  setup only at 0.508 ns (run 24). The ECO still takes the skew to 0.470 ns
  and the sign-off reads 0.453 ns.
- Signed off in the command's sense: nothing (`SIGNOFF OPEN`, routing open
  as a fault of the command). Every other check of the command and every
  own check passes.
- Open: the strict antenna deck's 10 markers on `place40036/A` (ratio
  200.04 against 200, the cell's Metal1 pin counted by the deck and not by
  the router; the release's `-ratio_margin 10` did not act), and part 0 of
  the kit's extra DRC rules, which did not finish within 180 minutes. The
  64QAM false lock of section 4.4.5 of the specification is in the design
  unchanged.

Known weaknesses, found by reasoning or by the checks, and not yet answered:

- The clock tree itself leaves 0.545 ns of skew after the tree step with
  placement parasitics in run 26 (runs 23 and 25: 0.578 ns; run 21: 0.504
  ns). The early end is SRAM clock pins high on the trunk and the late end
  the gated FFT datapath tree; lifting the early end in the tree step cost
  setup at global route (run 24), and the ECO lifts three SRAM clock pins
  to reach 0.452 ns on its extraction.
- The corridor between the lower FFT SRAMs holds about 1,000 standard cells
  by design (specification section 6.4).
- The antenna margin works on the router's reading, which leaves out the
  cell's own Metal1 input pin that the kit's deck counts (up to 3.87 on the
  ratio, run 25's record). The 10% margin covers it, and the strict decks on
  the GDS (no marker at the limits or 10% under them in run 26) stay the
  only check of that reading. Each repair pass after
  detailed routing reruns the router (2 passes, 762 s in run 26).
- The routed database enters the ECO with hold 0.095 ns short at the fast
  corner in runs 26 to 28, 5 ps inside the -0.1 ns target (run 25: -0.042 ns).
  The ECO's hold repair mends it, but a small change in placement could take
  the entry past the target.
- The repair at global route works on the worst tenth of its failing
  endpoints (15 of 150 in run 26); the ECO mends the rest.
- The ECO's setup repair stopped with `GRT-0703` in runs 15 and 18, each
  time after it had made no progress for many moves (run 15 from its 100th
  to its 580th, run 18 from its 150th to its 340th). It is held to 250
  moves; in runs 19, 21, 23, 25 and 26 it converged without a stall.
- The ECO rounds read hold with both corners loaded, which reads about
  0.05 ns more optimistic than the sign-off's fast corner; the last ECO
  reads the fast corner alone and buffered the one endpoint left under
  0.02 ns in runs 23, 25 and 26.
- Without the lock detector the carrier loop does not acquire 64QAM in 9
  of 32 model runs at the reset gains (section 4.4.5 of the specification).
  The detector of section 4.3.7 finds such a false lock and acquires again,
  in the model (`make lock`) and in the RTL. Its five chip runs (`make false-lock`, also
  an extra bench of the sign-off configuration) pass: `false_lock` (one
  restart, first settled pair equal to the model's, then a failed window
  whose pair reaches the host with `HOST_UNCONFIRMED`), `no_lock` (three
  restarts, `FALSE_LOCK`, a `MODULATION` change and `ENABLE` in
  `LOCK_CONTROL`, a pair flagged by a symbol-path reset), `lock_resets`
  (every reset alone and together during reacquisition, and the attempt
  on a new stream), `lock_bound` (`FALSE_LOCK` after 8 restarts) and
  `lock_level` (64QAM windows a few units either side of the level). The
  start values of the second and third restart in a row cannot be seen at
  the chip's ports and are checked by the decider unit bench alone, and no
  bench changes `MODULATION` between cycle 2 and cycle 9 of a symbol, so the
  slicer's use of the copy taken in cycle 2 is not covered. A cycle slip
  onto another valid point leaves the decision error low and is not
  detected (specification section 4.3.7).
- Mutants: the chip bench alone catches 26 of 30 and 18 of 20 in control
  in runs 27 and 28 (release 1.2: 14 of 20 in control, at its bar with no margin),
  with the runs added after release 1.2 that check `LOCK_STATUS` after a
  lane reset, the averaging bank held for the verdict before the first
  swap, and a capture armed in the cycle of a pair. Four survivors change
  no output (their reasons stand in the sign-off configuration), and two
  need inputs outside the interface timing and are caught by the unit
  benches `farrow_burst_tb` and `request_overlap_tb` only.
- The sign-off DRC leaves out the kit's extra rules, as a release run does
  over 10,000 cells. Run on their own (`make drc-full`), parts 0 and 4 run
  flat on one thread each. On run 28's GDS part 4 (the latch-up rules LU.c
  and LU.c1) took 2 h 48 min and found no marker (2 h 38 min on run 26's),
  and part 0 had not finished after 3 h 22 min (3 h 20 min on run 26's);
  on run 23's GDS part 0 passed the command's 180-minute time-out.
- With 4 taps, chosen by the plan's size rule, the equalizer leaves a decision
  error of -27 to -30 dB in the model on a channel with an echo of 0.1 half a
  symbol late, against about -30 dB with 6 or 8 taps (specification
  section 10).
- CI stops after placement, so a fault in the flow after placement shows only
  in a full run. `.ci/run` from a clean clone of commit bfd903d with an empty
  home folder passed all 7 steps in 4,183 s (70 minutes), far over the 20
  minutes aimed at, while run 28's sign-off run held 8 cores: the sign-off
  command's bench, coverage and mutant checks took 2,481 s, the flow to
  global placement 1,152 s, the unit tests 303 s and the scan-shift
  simulation 183 s. From a clean clone of b0349d6 with other work sharing the machine
  it passed in 1,904 s, with those steps at 417 s, 983 s, 298 s and 141 s.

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
above Metal5 (0 of 99,791 nets in run 28). The check was tried again with
signoff 1.6d on run 21's database and in runs 23, 25, 26, 27 and 28 and
still counts the pad metal.

The command's crossing check (`constrained`, item `crossings/func`) asks for
a `set_max_delay` on the `sclk`-launched path through `cs_n` into its `clk`
synchronizer. That arrival counts the port's 30 ns `sclk`-referenced host
budget, so no bound within the specification's 8.695 ns limit can be met.
The constraints therefore bound the wire through the `clk`-referenced copy
of the arrival and take the `sclk` copy out with a false path, which the check
reads as no bound (tried again with signoff 1.6d in run 28). The item stays
open in `signoff/pending`, for the early run too, and `scripts/cs_n_bound.tcl`, run by `make own-checks` at both
corners, stands in for it. Because the pending row names the whole item,
another unbounded crossing in `func` would also show as open rather than
failed, and only the command's printed item text would tell the two apart.

## Use

| Command | Does |
|---|---|
| `make bench` | `signoff run` on lock, design, bench, coverage and mutants |
| `make unit` | unit benches and the core stream comparison with the model |
| `make xcheck` | four-state reset check in Icarus |
| `make reacquire` | the 64QAM reacquisition run of the chip testbench |
| `make false-lock` | the lock detector's chip runs: a false lock found and left, a signal that never locks, resets during reacquisition, the bound of 8 restarts, windows at the level |
| `make place` | synthesis, floorplan and placement with their gates |
| `make early` | `signoff run --early` on the placed database (after `make place`) |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make scan` | scan-shift simulation through every chain of the placed database |
| `make cases` | regenerates `tests/cases` from the model |
| `make signoff` | the flow to GDS with the ECO, seal ring and fill, then `signoff run` in full and the own checks |
| `make eco-final` | the last ECO stage alone, on a routed database after the ECO rounds |
| `make own-checks` | clock trees, lane table, utilization, current density, Gray pointer and `cs_n` crossing bounds, scan shift, four-state check, routed layers, reacquisition and lock detector runs |
| `make bound-trial` | the two crossing bound checks on trial constraints with a Gray pointer or `cs_n` at two core periods, which they must fail |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC |
| `make antenna-strict` | the kit's antenna deck with diodes counted only on the layers that reach them, on the chip GDS |
| `make antenna-margin` | the same deck with the Ant.b and Ant.d limits 10% lower |
| `make drc-full` | the sign-off's `drc` with the kit's extra rules (`signoff/marchena_pna_full_drc.toml`) |
| `make detector-path` | worst path into and out of the lock detector's registers on the final database, slow corner, sign-off parasitics |
| `scripts/worst_paths.py --run NAME --out FILE` | worst setup and hold path of each mode and corner from the sign-off command's timing reports |
| `scripts/entry_timing.sh DB OUT` | setup and hold of a routed database before the ECO, on its own extraction, at the slow and fast corner |
| `DESIGN_DB=... OUT_DB=... openroad -exit scripts/grt_probe.tcl` | global route of a clock-tree database with the flow's settings and no repair, for judging a floorplan change |
| `DESIGN_DB=... openroad -python scripts/crossing_nets.py` | nets across the lower FFT SRAM pair, with their pin boxes, guides and routed lengths |
| `scripts/rc_correlation.py EST.spef EXT.spef` | global-route parasitic estimate against an extraction, net by net |
| `.ci/run` | CI: bench, unit, xcheck, place, early, check-floorplan and scan, in that order |

Build products go to `build/`, which may be a link to a cache folder.
