# Marchena-PNA

Marchena-PNA is a phase-noise measurement ASIC in IHP SG13G2. It takes complex
baseband samples from a digitizer over two forwarded-clock DDR lanes, recovers
symbol timing at 12.5 MBd, equalizes, tracks the carrier and decides each
QPSK, 16QAM or 64QAM symbol. It rebuilds the ideal waveform from the
decisions, takes the residual phase of the received samples against it, and
averages the phase spectrum over many frames. A host reads the averaged
spectrum and its peak hold over SPI. The core runs at 115 MHz with eight SRAMs
inside a pad ring.

![Routed layout, run 19](doc/images/routed.png)

The picture is the flow's final routing view of run 19, scaled down
(`make picture`): the FFT SRAMs in the north-east with a 200 um channel
between their pairs and the datapath south of them, the window SRAM beside them, the delay SRAM in
the centre and the two bin SRAMs on the south edge, with the lane pads on the
west side and the host pads on the east.

## Status

The design is **not signed off**, and no release is tagged.

Run 19 (`runs/run_19.rst`) is the best routed database and the source of
every layout figure below. It is `make signoff FLOW_THREADS=12 THREADS=12`
from a clean clone of commit 1d863fe with an empty build folder: synthesis
to GDS in 2 h 17 min, every stage at 12 threads, then `signoff run
--record` (12 cores) and the own checks. It ended `SIGNOFF FAIL` with 24
checks passing:

- Setup misses by 0.091 ns on 4 endpoints at the slow corner in `func`
  (run 17: -0.151 ns on 3), and hold by 0.003 ns on one endpoint at the
  fast corner (run 17: +0.030 ns). Setup in shift passes (+0.271 ns,
  `miso`).
- The `clocks` check fails: one register clock pin is 7 ps over the clock
  slew limit at the typical corner (157 ps against 150), on a leaf buffer
  that also serves two registers 316 um away.
- 5 pins on two nets miss their slew limit: the `test_mode` pad's
  core-side output (1.498 ns against 1.2) and one net up to 9 ps over.
  No pin misses its load limit (run 17: 8 slew and 2 load misses).
- Antennas, LVS and DRC pass, IR drop is 1.13%, power 113.6 mW.
- The routing row stays open as a fault of the command (`tool:` row).
- The routed database entered the ECO at -1.266 ns setup on its own
  extraction, against the -0.43 ns target (run 17: -0.917 ns).
- Own checks: clk skew is 0.626 ns at slow against 0.6 ns and fails
  (run 17: 0.748 ns); the lane tables, utilization (52.41%), current
  density, scan shift (4 chains), routed layers, the four-state check and
  the 64QAM reacquisition run (+0.02 dB against 1 dB) pass.
- `make views` built and checked all 9 hand-off views from run 19's
  database, and `scripts/pointer_slack.tcl` passed at both corners.

The table gives run 19's figures unless the row says otherwise.
`runs/signoff.csv` is from run 19's `--record` run, and the lane table,
pinout, pointer-path figures and integration notes in `doc/` come from run
19's database.

What changed after run 19, and what it gained:

- Each miss of run 19 was traced to one local cause (see its record), and
  the flow gets a last ECO stage after the two rounds (`make eco-final`,
  `flow/eco_final.tcl`). It reads hold with the fast corner alone and
  clock slew with the typical corner alone, as the sign-off command does,
  buffers setup stages over 1 ns of slew and slew misses, pad drivers
  included, puts a buffer in front of each hold miss, moves a clock sink
  to the nearest leaf of its gate, and lifts early leaves of the core
  tree. In a first trial on run 19's database (commit 268bee7, the stage
  alone, then the sign-off's slack, clocks and electrical checks) setup
  went from -0.091 to +0.091 ns, the slew and clock slew misses went and
  the skew came to 0.499 ns at slow, but hold fell to -0.050 ns: a lift
  buffer ahead of a leaf had the net above it routed again, and the other
  leaves on that net came 0.23 ns earlier. The stage now lifts behind the
  leaf buffer and brings back any hold that its edits lowered (see
  `runs/run_19.rst`). A second trial with these changes was cut off, with
  the machine that ran it, after its edits and before its routing; its
  sign-off figures were not kept.
- The slack and electrical rows are out of the pending list for the next
  full run, since the first trial met both on run 19's database; a miss
  there now fails the sign-off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core cycles per symbol | at most 8 | 8 | `signoff`, bench, workload run |
| Cycles to transform and add a frame pair | at most 8,000 | 6,208 | `signoff`, bench, workload run |
| Dropped samples in the workload | 0 | 0 | `signoff`, bench, workload run |
| Bench runs | all pass, under 40 s together | 18 of 18 items | `signoff`, bench |
| Line and branch coverage | 90% | passes | `signoff`, coverage |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, 18 of 20 (16 by the chip bench alone) | `signoff`, mutants |
| First settled pair after a reset, each modulation | within 1 dB of the floor | model and 64QAM chip run pass (+0.02 dB; run 17's RTL read +3.85 dB) | `make unit`, `make reacquire`, run 19 |
| Gate simulation, synthesized and final netlists | every run passes | passes | `signoff`, gatesim, run 19 |
| Equivalence, RTL to netlists | proven | passes | `signoff`, equiv, run 19 |
| Clock-domain crossings | every crossing listed with its scheme | passes | `signoff`, crossings, run 19 |
| Die area | at most 8,420,800 um2 | 8,420,800 um2 (3,040 x 2,770 um) | `signoff`, goals, run 19 |
| Utilization (cells and SRAMs over core) | 53% | 52.41%, aspect 1.097 | `scripts/utilization.tcl`, run 19 |
| Setup, func, slow corner | no negative slack | -0.091 ns, 4 endpoints (run 17: -0.151; run 13: +0.113) | `signoff`, slack, run 19 |
| Hold, func and shift, all corners | no negative slack | -0.003 ns, 1 endpoint at fast (run 17: +0.030) | `signoff`, slack, run 19 |
| Setup in shift, slow corner | no negative slack | +0.271 ns (`miso`) | `signoff`, slack, run 19 |
| Slew, load, fanout | the Liberty limits | 5 slew misses on 2 nets, no load miss (run 17: 8 and 2) | `signoff`, electrical, run 19 |
| Clock slew | the sign-off command's limits | 157 ps against 150 at typical on 1 of 8,308 pins | `signoff`, clocks, run 19 |
| clk skew, slow / fast | 0.6 ns | 0.626 ns / 0.421 ns (run 17: 0.748 / 0.458) | `scripts/clock_tree.tcl`, run 19 |
| clk insertion, slow | 3.5 ns | 3.348 ns | `scripts/clock_tree.tcl`, run 19 |
| Lane skew and insertion | 0.5 ns, 3.5 ns | passes | `scripts/clock_tree.tcl`, run 19 |
| Lane data-to-clock mismatch | 0.8 ns | 0.510 ns worst, passes at both corners (`doc/lane_table.rst`) | `scripts/lane_table.tcl`, run 19 |
| DC current density | the technology LEF's limits | passes | `scripts/current_density.py`, run 19 |
| LVS | clean | passes (27 of 27 items) | `signoff`, lvs, run 19 |
| Static IR drop | 3% | 1.13% `VDD`, 0.96% `VSS` | `signoff`, ir, run 19 |
| Power on the workload | none stated | 113.6 mW | `signoff`, power, run 19 |
| Antennas | the kit's rules | passes | `signoff`, antenna, run 19 |
| Antennas, strict deck | 220 may stand | 0 markers (not run on run 19) | `make antenna-strict`, run 17 |
| Density after fill | the kit's density rules | 0 markers | `flow/finish_gds.sh`, run 19 |
| DRC, the kit's main deck | no marker | passes; extra rules not run | `signoff`, drc, run 19 |
| Scan shift through every chain | length in cycles equals flip-flop count | 4 of 4 chains (2,076 each) | `tests/scan/run.sh`, run 19 |

Known weaknesses, found by reasoning or by the checks, and not yet answered:

- Run 19 leaves setup at -0.091 ns on 4 endpoints, hold at -0.003 ns on
  one, 5 slew misses on two nets and one clock pin 7 ps over the clock slew
  limit. The setup path crosses the lower FFT SRAM pair on one `xor2_1`
  (165 fF, 2.1 ns of slew); the ECO rounds judge the nets that they change
  on placement estimates, and read hold with both corners loaded (+0.050 ns
  where the fast corner alone reads -0.014 ns). The leaf step after the
  clock tree groups registers by the tree net that they were left on, not
  by place, and the ECO's slew buffering skipped nets driven by a pad.
- The routed database enters the ECO at -1.266 ns against the -0.43 ns
  target (run 17: -0.917 ns; run 18: -3.44 ns), on nets that the repair at
  global route judged within their limits on their global routes: in run 19
  two placement buffers drove 0.41 and 0.58 pF. The repair at global route
  works on the worst tenth of its failing endpoints only, and the ECO still
  strengthens 291 SRAM input drivers (run 19).
- The ECO's setup repair stopped with `GRT-0703` in runs 15 and 18, each
  time after it had made no progress for many moves (run 15 from its 100th
  to its 580th, run 18 from its 150th to its 340th). It is now held to 250
  moves; in run 19 it converged without a stall.
- The core tree's skew misses 0.6 ns at the slow corner: 0.626 ns in run 19
  (0.504 ns at the clock tree with placement parasitics), run 17 0.748,
  run 15 0.912, run 13 0.620. The latest sinks are FFT write-back registers
  (3.348 ns); the ECO's lift of early subtrees of 16 sinks or more took the
  earliest from 2.515 ns (run 17) to 2.722 ns, where four registers on one
  leaf of four remain. In run 14 an own branch for the channel, leaves moved
  up a level and twin buffers in the channel were tried; in run 17 late
  leaf buffers hung higher in the tree and given new parents one level up,
  which made setup at global route -0.337 ns against -0.153, since the late
  FFT datapath registers need their late clock.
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
  in a full run. `.ci/run` from a clean clone of commit bd09584 with an empty
  home folder passed all 7 steps in 1,446 s (24 minutes) on this machine,
  over the 20 minutes aimed at: the flow to global placement took 819 s, the
  sign-off command's bench, coverage and mutant checks 263 s, the unit tests
  192 s and the scan-shift simulation 120 s.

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
above Metal5 (0 of 98,438 nets in run 19). The check was tried again in run
19 with signoff 1.6d and still counts the pad metal.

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
| `.ci/run` | CI: bench, unit, xcheck, place, early, check-floorplan and scan, in that order |

Build products go to `build/`, which may be a link to a cache folder.
