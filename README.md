# Marchena-PNA

Marchena-PNA is a phase-noise measurement ASIC in IHP SG13G2. It takes complex
baseband samples from a digitizer over two forwarded-clock DDR lanes, recovers
symbol timing at 12.5 MBd, equalizes, tracks the carrier and decides each
QPSK, 16QAM or 64QAM symbol. It rebuilds the ideal waveform from the
decisions, takes the residual phase of the received samples against it, and
averages the phase spectrum over many frames. A host reads the averaged
spectrum and its peak hold over SPI. The core runs at 115 MHz with eight SRAMs
inside a pad ring.

![Routed layout, run 16](doc/images/routed.png)

The picture is the flow's final routing view of run 16, scaled down
(`make picture`): the FFT SRAMs in the north-east with a 200 um channel
between their pairs and the datapath south of them, the window SRAM beside them, the delay SRAM in
the centre and the two bin SRAMs on the south edge, with the lane pads on the
west side and the host pads on the east.

## Status

The design is **not signed off**, and no release is tagged.

Run 16 (`runs/run_16.rst`) tried three places for the FFT datapath at the
clock tree and global route, and keeps it where global placement puts it,
south of its SRAM block, with the plan's 200 um channel (commit cad4c65).
Its full pass went on from that trial's clock tree database at cad4c65 with
12 threads; placement and the clock tree ran at 4 threads in the trial's
work tree, so it is not a closing run from a clean checkout. Its sign-off
run (`signoff run --record`) ended `SIGNOFF FAIL` with 21 checks passing:

- Setup is -0.194 ns on 6 endpoints, against run 15's -3.765 ns. Hold is
  -0.030 ns on one SRAM input. There are 8 slew and 3 load misses and one
  antenna ratio of 222 against 200. All four are for a second ECO round that
  was not run.
- Parasitics pass: the ECO's open net of run 15 is mended.
- The first GDS was streamed with a layer technology file copied from
  another build folder, so lvs and drc read a GDS with misplaced cells. On
  the GDS streamed again, lvs and drc are clean (`signoff run --only
  lvs,drc,routing`), and density after fill has 0 markers.
- The routed database entered the ECO at -0.917 ns setup and -0.006 ns hold
  (run 15: -3.509 and +0.005; run 13: -4.70 and -0.60), against the -0.43 ns
  target.
- clk skew is 0.749 ns at slow (run 15: 0.912).

The table gives run 16's figures unless the row says otherwise.
`runs/signoff.csv` is from run 16's `--record` run.

What changed in the round before, and what it gained:

- The specification's limits now bound `cs_n` into its core synchronizer at
  30 ns plus one core period from its `sclk`-referenced arrival; the
  constrained check passes.
- The settling wait of `phase_cordic` is 12,288 phase samples, derived from
  the carrier loop's 4,096 acquisition symbols and its settling (review entry
  18). The model test holds QPSK, 16QAM and 64QAM within 1 dB; the 64QAM chip
  run still reads +3.85 dB (below).
- The SPI unit now sits at the east pads and the `sclk` test clock is moved up
  the core tree in the clock tree stage, so `miso` meets the shift budget
  (+0.366 ns in shift) without a clock edit in the ECO.
- Slew, load, setup and hold are repaired after global routing (11 minutes).
  Hold before the ECO is +0.005 ns against -0.60 ns in run 13.
- The FFT datapath was moved into a 300 um face-to-face channel. That
  stretched its multipliers along 1,670 um, and the routed database entered
  the ECO at -3.509 ns (run 13: -4.70 ns) and left it at -2.462 ns. Run 16
  keeps the datapath's own arrangement south of the block instead.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core cycles per symbol | at most 8 | 8 | `signoff`, bench, workload run |
| Cycles to transform and add a frame pair | at most 8,000 | 6,208 | `signoff`, bench, workload run |
| Dropped samples in the workload | 0 | 0 | `signoff`, bench, workload run |
| Bench runs | all pass, under 40 s together | 18 of 18 items | `signoff`, bench |
| Line and branch coverage | 90% | passes | `signoff`, coverage |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, 18 of 20 (16 by the chip bench alone) | `signoff`, mutants |
| First settled pair after a reset, each modulation | within 1 dB of the floor | model passes; 64QAM chip run +3.85 dB | `make unit`, `make reacquire` |
| Gate simulation, synthesized and final netlists | every run passes | passes | `signoff`, gatesim, run 16 |
| Equivalence, RTL to netlists | proven | passes | `signoff`, equiv, run 16 |
| Clock-domain crossings | every crossing listed with its scheme | passes | `signoff`, crossings, run 16 |
| Die area | at most 8,420,800 um2 | 8,420,800 um2 (3,040 x 2,770 um) | `signoff`, goals, run 16 |
| Utilization (cells and SRAMs over core) | 53% | 52.52%, aspect 1.097 | `scripts/utilization.tcl`, run 16 |
| Setup, func, slow corner | no negative slack | -0.194 ns, 6 endpoints (run 15: -3.765; run 13: +0.113) | `signoff`, slack, run 16 |
| Hold, func and shift, all corners | no negative slack | -0.030 ns (fast), one SRAM input | `signoff`, slack, run 16 |
| Setup in shift, slow corner | no negative slack | passes | `signoff`, slack, run 16 |
| Slew, load, fanout | the Liberty limits | 8 slew and 3 load misses (run 15: 29 and 4) | `signoff`, electrical, run 16 |
| clk skew, slow / fast | 0.6 ns | 0.749 ns / 0.458 ns (run 15: 0.912 / 0.545) | `scripts/clock_tree.tcl`, run 16 |
| clk insertion, slow | 3.5 ns | 3.263 ns | `scripts/clock_tree.tcl`, run 16 |
| Lane skew and insertion | 0.5 ns, 3.5 ns | passes | `scripts/clock_tree.tcl`, run 16 |
| Lane data-to-clock mismatch | 0.8 ns | passes at both corners (run 15 in `doc/lane_table.rst`) | `scripts/lane_table.tcl`, run 16 |
| DC current density | the technology LEF's limits | passes | `scripts/current_density.py`, run 16 |
| LVS | clean | passes on the second GDS (27 of 28 items; the 28th asked for its pending row to go) | `signoff`, lvs, run 16 |
| Static IR drop | 3% | 1.09% | `signoff`, ir, run 16 |
| Power on the workload | none stated | 113.1 mW | `signoff`, power, run 16 |
| Antennas | the kit's rules | one net at ratio 222 against 200 (run 15: passes) | `signoff`, antenna, run 16 |
| Antennas, strict deck | 220 may stand | 10 markers, ratios not read | `make antenna-strict`, run 15 |
| Density after fill | the kit's density rules | 0 markers (Metal5 50.5%) | `flow/finish_gds.sh`, run 16 |
| DRC, the kit's main deck | no marker | passes on the second GDS; extra rules not run | `signoff`, drc, run 16 |
| Scan shift through every chain | length in cycles equals flip-flop count | 4 of 4 chains (2,075 to 2,076) | `tests/scan/run.sh`, run 16 |

Known weaknesses, found by reasoning or by the checks, and not yet answered:

- Run 16 leaves setup (-0.194 ns, 6 endpoints), hold (-0.030 ns, one
  window SRAM input), 8 slew and 3 load misses and one antenna ratio of 222.
  It ran one ECO round. The flow now runs two, which has not yet been tried
  on this placement. The slew misses are on a net that crosses the lower FFT
  SRAM pair from a gate that global placement left in the channel.
- The routed database enters the ECO at -0.917 ns against the -0.43 ns
  target. The repair at global route works on the worst tenth of its failing
  endpoints only, and the ECO still strengthens 249 SRAM input drivers.
- The core tree's skew misses 0.6 ns at the slow corner: 0.749 ns in run 16
  (0.527 ns at the clock tree with placement parasitics), run 15 0.912,
  run 13 0.620. The earliest sink is the window SRAM's clock pin (2.514 ns)
  and the latest are FFT write-back registers (3.263 ns). In run 14 an own
  branch for the channel, leaves moved up a level and twin buffers in the
  channel were tried, and none met the limit.
- Run 16 is not a closing run. Placement and the clock tree ran at 4 threads
  in a trial work tree from run 15's synthesis, and the rest ran at 12
  threads at commit cad4c65 (`runs/run_16.rst`).
- The 64QAM chip reacquisition run reads +3.85 dB. At the reset gains the
  64QAM floor keeps falling for about 30,000 samples after the wait, and the
  carrier loop failed to lock in 20 of 32 model runs. The run stands outside
  the sign-off bench (`make reacquire`, part of the own checks), where a
  failing run would leave coverage and mutants unmeasured.
- Mutants: the chip bench alone catches 26 of 30 and 16 of 20 in control,
  which binds at a release. The extra chip-level bench in `tests/unit/chip`
  adds two control catches. Four survivors change no output (their reasons
  stand in the sign-off configuration), and two need inputs outside the
  interface timing and are caught by the unit benches `farrow_burst_tb` and
  `request_overlap_tb` only.
- The hand-off views were not built on run 16 (`make views`), and the strict
  antenna deck was not run on it (run 15: 10 markers, not read).
- The timing models count the constraints' input driver into each arc (about
  0.36 ns on `miso`'s clock-to-output), as `doc/integration.rst` says.
- The sign-off DRC leaves out the kit's extra rules, as a release run does
  over 10,000 cells; they took over an hour on this die in run 8.
- With 4 taps, chosen by the plan's size rule, the equalizer leaves a decision
  error of -21 to -25 dB in the model on a channel with an echo of 0.1 half a
  symbol late, which is too little for 64QAM there (specification section 10).
- CI stops after placement, so a fault in the flow after placement shows only
  in a full run. The CI service's run after commit dbe623f passed in 1,524 s
  (25 minutes), over the 20 minutes aimed at; most of it is synthesis and
  placement of the chip (about 20 minutes when last timed locally).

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
| `make reacquire` | the 64QAM reacquisition run of the chip testbench (open, fails) |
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
