# Marchena-PNA

Marchena-PNA is a phase-noise measurement ASIC in IHP SG13G2. It takes complex
baseband samples from a digitizer over two forwarded-clock DDR lanes, recovers
symbol timing at 12.5 MBd, equalizes, tracks the carrier and decides each
QPSK, 16QAM or 64QAM symbol. It rebuilds the ideal waveform from the
decisions, takes the residual phase of the received samples against it, and
averages the phase spectrum over many frames. A host reads the averaged
spectrum and its peak hold over SPI. The core runs at 115 MHz with eight SRAMs
inside a pad ring.

![Routed layout, run 17](doc/images/routed.png)

The picture is the flow's final routing view of run 17, scaled down
(`make picture`): the FFT SRAMs in the north-east with a 200 um channel
between their pairs and the datapath south of them, the window SRAM beside them, the delay SRAM in
the centre and the two bin SRAMs on the south edge, with the lane pads on the
west side and the host pads on the east.

## Status

The design is **not signed off**, and no release is tagged.

Run 17 (`runs/run_17.rst`) is the best routed database and the source of
every layout figure below. It is `make signoff FLOW_THREADS=12 THREADS=12`
from a clean clone of commit 21548c1 with an empty build folder: synthesis
to GDS in 2 h 19 min, every stage at 12 threads, then `signoff run
--record` (12 cores) and the own checks. It ended `SIGNOFF FAIL` with 24
checks passing:

- Setup misses by 0.151 ns on 3 endpoints at the slow corner in `func`
  (run 16: -0.194 ns on 6). Hold passes in both modes at every corner
  (+0.030 ns).
- 8 slew and 2 load misses remain on two long nets that cross the lower FFT
  SRAM pair.
- Antennas pass (the ECO now alternates antenna repair and routing); the
  check failed only because run 16's pending row was still listed, and that
  row is now removed.
- LVS and DRC pass, parasitics pass, IR drop is 1.09%, power 113.2 mW.
- The routing row stays open as a fault of the command (`tool:` row).
- The routed database entered the ECO at -0.917 ns setup and -0.006 ns hold,
  against the -0.43 ns target.
- Own checks: clk skew is 0.748 ns at slow against 0.6 ns and fails; the
  lane tables, utilization (52.5%), current density, scan shift (4 chains),
  routed layers and the four-state check pass. The 64QAM reacquisition run
  read +3.85 dB against 1 dB.
- `make views` built and checked all 9 hand-off views from run 17's
  database, and the strict antenna deck found no marker in its GDS.

Run 18 (`runs/run_18.rst`) is `make signoff` at 12 threads from a clean
clone of commit a256e78, with the equalizer change below. It stopped in its
first ECO round: the routed database entered the ECO at -3.44 ns, set by one
`xor2_1` that drives 0.52 pF of routed wire, and the setup repair held
-0.672 ns and then stopped with `GRT-0703`. It has no GDS. Its sign-off run
found no final database, and of its checks bench, coverage, mutants, design
and size passed.

The table gives run 17's figures unless the row says otherwise.
`runs/signoff.csv` is from run 17's `--record` run, and the lane table,
pinout and pointer-path figures in `doc/` come from run 17's database.

What changed after run 17, and what it gained:

- The 4-tap equalizer's centre tap keeps two taps behind it (tap 1 in place
  of tap 3). The equalizer had converged along the slowest mode of its
  update, so the 64QAM floor after a symbol-path reset was still falling at
  the 12,288-sample wait. The chip reacquisition run now reads +0.02 dB
  against +3.85 dB, and the sign-off bench, coverage and mutant checks pass
  on the new RTL. Run 18 is the only layout with it, and it has no GDS.
- The ECO makes the early subtrees of the core tree later on extracted
  parasitics, since the FFT datapath tail cannot come earlier. In a third
  ECO round on run 17's database it took the skew from 0.797 to 0.674 ns on
  the ECO's extraction (the sign-off extraction read 0.748 ns before).
- The ECO shortens hold delay cells on paths within 0.3 ns of setup where
  hold keeps 0.15 ns. On run 17's database it shortened all 11, and setup
  went from -0.383 to -0.327 ns on the ECO's extraction, because the next
  paths carry no delay cell.
- The ECO buffers nets over their slew or load limit on extracted
  parasitics, now ahead of its timing repair (run 18's -3.44 ns net).
- The FFT twiddle index, the table registers and their decode are held
  together south of the lower FFT SRAM pair at placement. In a trial from
  run 18's floorplan, setup at global routing read -1.262 ns before its
  repair and -0.128 ns after it (run 18: -3.080 and -0.205), with hold met,
  but the hold repair there took 58 minutes and 136 buffers. Like the two
  ECO steps above, it has not been through a full run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core cycles per symbol | at most 8 | 8 | `signoff`, bench, workload run |
| Cycles to transform and add a frame pair | at most 8,000 | 6,208 | `signoff`, bench, workload run |
| Dropped samples in the workload | 0 | 0 | `signoff`, bench, workload run |
| Bench runs | all pass, under 40 s together | 18 of 18 items | `signoff`, bench |
| Line and branch coverage | 90% | passes | `signoff`, coverage |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, 18 of 20 (16 by the chip bench alone) | `signoff`, mutants |
| First settled pair after a reset, each modulation | within 1 dB of the floor | model and 64QAM chip run pass (+0.02 dB) on the RTL of commit 55fbb44; run 17's RTL read +3.85 dB | `make unit`, `make reacquire` |
| Gate simulation, synthesized and final netlists | every run passes | passes | `signoff`, gatesim, run 17 |
| Equivalence, RTL to netlists | proven | passes | `signoff`, equiv, run 17 |
| Clock-domain crossings | every crossing listed with its scheme | passes | `signoff`, crossings, run 17 |
| Die area | at most 8,420,800 um2 | 8,420,800 um2 (3,040 x 2,770 um) | `signoff`, goals, run 17 |
| Utilization (cells and SRAMs over core) | 53% | 52.53%, aspect 1.097 | `scripts/utilization.tcl`, run 17 |
| Setup, func, slow corner | no negative slack | -0.151 ns, 3 endpoints (run 16: -0.194; run 13: +0.113) | `signoff`, slack, run 17 |
| Hold, func and shift, all corners | no negative slack | +0.030 ns (run 16: -0.030) | `signoff`, slack, run 17 |
| Setup in shift, slow corner | no negative slack | +0.252 ns (`miso`) | `signoff`, slack, run 17 |
| Slew, load, fanout | the Liberty limits | 8 slew and 2 load misses (run 16: 8 and 3) | `signoff`, electrical, run 17 |
| clk skew, slow / fast | 0.6 ns | 0.748 ns / 0.458 ns (run 16: 0.749 / 0.458) | `scripts/clock_tree.tcl`, run 17 |
| clk insertion, slow | 3.5 ns | 3.263 ns | `scripts/clock_tree.tcl`, run 17 |
| Lane skew and insertion | 0.5 ns, 3.5 ns | passes | `scripts/clock_tree.tcl`, run 17 |
| Lane data-to-clock mismatch | 0.8 ns | 0.541 ns worst, passes at both corners (`doc/lane_table.rst`) | `scripts/lane_table.tcl`, run 17 |
| DC current density | the technology LEF's limits | passes | `scripts/current_density.py`, run 17 |
| LVS | clean | passes (27 of 27 items) | `signoff`, lvs, run 17 |
| Static IR drop | 3% | 1.09% `VDD`, 0.94% `VSS` | `signoff`, ir, run 17 |
| Power on the workload | none stated | 113.2 mW | `signoff`, power, run 17 |
| Antennas | the kit's rules | passes; the check fails only on run 16's pending row, which run 17 no longer needs | `signoff`, antenna, run 17 |
| Antennas, strict deck | 220 may stand | 0 markers | `make antenna-strict`, run 17 |
| Density after fill | the kit's density rules | 0 markers | `flow/finish_gds.sh`, run 17 |
| DRC, the kit's main deck | no marker | passes; extra rules not run | `signoff`, drc, run 17 |
| Scan shift through every chain | length in cycles equals flip-flop count | 4 of 4 chains (2,075 to 2,076) | `tests/scan/run.sh`, run 17 |

Known weaknesses, found by reasoning or by the checks, and not yet answered:

- Run 17 leaves setup at -0.151 ns on 3 endpoints and 8 slew and 2 load
  misses. The failing setup path carries three hold delay cells (2.15 ns)
  put in front of registers whose clock leaf is late; the slew misses are on
  two nets routed across the lower FFT SRAM pair.
- The routed database enters the ECO at -0.917 ns against the -0.43 ns
  target (run 18: -3.44 ns, on one net of 0.52 pF from an `xor2_1`). The
  repair at global route works on the worst tenth of its failing endpoints
  only and judges nets on their global routes, and the ECO still
  strengthens 249 SRAM input drivers.
- The ECO's setup repair stopped with `GRT-0703` in runs 15 and 18, each
  time after it had made no progress for many moves (run 15 from its 100th
  to its 580th, run 18 from its 270th to its 340th), and the round ends
  there.
- The core tree's skew misses 0.6 ns at the slow corner: 0.748 ns in run 17
  (0.527 ns at the clock tree with placement parasitics), run 15 0.912,
  run 13 0.620. The earliest sink is the window SRAM's clock pin (2.515 ns)
  and the latest are FFT write-back registers (3.263 ns), behind leaf
  buffers grouped across the lower FFT SRAM pair. In run 14 an own branch
  for the channel, leaves moved up a level and twin buffers in the channel
  were tried. In run 17 one trial hung the late leaf buffers higher in the
  tree (0.527 to 0.509 ns at the clock tree), and another gave them new
  parents one level up (0.455 ns at the clock tree), which made setup at
  global route -0.337 ns against -0.153: the late FFT datapath registers
  need their late clock until their input paths are shorter. The ECO now
  makes the early subtrees later instead (0.797 to 0.674 ns on run 17's
  database on the ECO's extraction). It has not yet been through a full
  run, and it lowered hold at the fast corner from +0.022 to +0.008 ns in
  that trial.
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
above Metal5 (0 of 101,131 nets in run 15). The check was tried again in run
15 with signoff 1.6d and still counts the pad metal.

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
| `make own-checks` | clock trees, lane table, utilization, current density, scan shift, four-state check, routed layers, reacquisition run |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC |
| `.ci/run` | CI: bench, unit, xcheck, place, early, check-floorplan and scan, in that order |

Build products go to `build/`, which may be a link to a cache folder.
