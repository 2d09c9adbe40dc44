# Marchena-PNA

Marchena-PNA is a phase-noise measurement ASIC in IHP SG13G2. It takes complex
baseband samples from a digitizer over two forwarded-clock DDR lanes, recovers
symbol timing at 12.5 MBd, equalizes, tracks the carrier and decides each
QPSK, 16QAM or 64QAM symbol. It rebuilds the ideal waveform from the
decisions, takes the residual phase of the received samples against it, and
averages the phase spectrum over many frames. A host reads the averaged
spectrum and its peak hold over SPI. The core runs at 115 MHz with eight SRAMs
inside a pad ring.

![Routed layout, run 13](doc/images/routed.png)

The picture is the flow's final routing view of run 13, scaled down
(`make picture`): the FFT SRAMs in the north-east, the window SRAM beside
them, the delay SRAM in the centre and the two bin SRAMs on the south edge,
with the lane pads on the west side and the host pads on the east.

## Status

The design is **not signed off**. Run 13 is `make signoff` from a clean
clone with three ECO rounds (synthesis to placement at commit 4bdeffb, the
clock tree stage onward at commit 095f27c, which mends a fault that stopped
the first start; `runs/run_13.rst` says why), followed by a second whole
sign-off run on the same build with `--record`. The sign-off command passed
26 checks and left two open (`SIGNOFF OPEN`): routing, a fault of the
command, and the `cs_n` crossing bound. The own checks miss the core tree's
skew at the slow corner by 0.02 ns. The RTL is frozen, with the outline of
the specification, section 6.2. The figures below come from run 13 unless
the row says otherwise; `runs/runs.rst` holds the runs table and the record
of each run, `runs/signoff.csv` the figures that the sign-off command
recorded from run 13 (written by `signoff run --record`, not by hand), and
`signoff/pending` lists every miss with its figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core cycles per symbol | at most 8 | 8 | `signoff`, bench, workload run |
| Cycles to transform and add a frame pair | at most 8,000 | 6,208 | `signoff`, bench, workload run |
| Dropped samples in the workload | 0 | 0 | `signoff`, bench, workload run |
| Bench runs | all pass, under 40 s together | 18 of 18 items | `signoff`, bench |
| Line and branch coverage | 90% | passes | `signoff`, coverage |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, 16 of 20 | `signoff`, mutants |
| Gate simulation, synthesized and final netlists | every run passes | passes | `signoff`, gatesim, run 13 |
| Equivalence, RTL to netlists | proven | passes | `signoff`, equiv, run 13 |
| Clock-domain crossings | every crossing listed with its scheme | passes | `signoff`, crossings, run 13 |
| Utilization (cells and SRAMs over core) | 53% | 52.71% | `scripts/utilization.tcl`, run 13 |
| Die aspect | within 1:1.2 | 1.10 (3,040 x 2,770 um) | run 13 |
| Setup, func, slow corner | no negative slack | +0.113 ns | `signoff`, slack, run 13 |
| Hold, func and shift, all corners | no negative slack | +0.010 ns (fast) | `signoff`, slack, run 13 |
| miso in shift, slow corner | no negative slack | +0.14 ns | `signoff`, slack, run 13 |
| Clock pins, port registers | the kit's limits | passes | `signoff`, clocks, run 13 |
| Slew, load, fanout | the Liberty limits | passes | `signoff`, electrical, run 13 |
| clk skew and insertion, slow / fast | 0.6 ns, 3.5 ns | 0.620 ns, 3.16 ns / 0.395 ns | `scripts/clock_tree.tcl`, run 13 |
| Lane skew and insertion | 0.5 ns, 3.5 ns | passes | `scripts/clock_tree.tcl`, run 13 |
| Lane data-to-clock mismatch | 0.8 ns | passes at both corners | `scripts/lane_table.tcl`, run 13 |
| DC current density | the technology LEF's limits | passes | `scripts/current_density.py`, run 13 |
| LVS | clean | passes | `signoff`, lvs, run 13 |
| Static IR drop per rail | 3% | 1.22% (VDD), 1.01% (VSS) | `signoff`, ir, run 13 |
| Power on the workload | none stated | 114.1 mW | `signoff`, power, run 13 |
| Antennas | the kit's rules | passes | `signoff`, antenna, run 13 |
| Antennas, strict deck | 220 may stand | one gate at 202.2 (12 markers) | `make antenna-strict`, run 13 |
| Density after fill | the kit's density rules | 0 markers | `make gds`, run 13 |
| DRC, the kit's main deck | no marker | passes; extra rules not run | `signoff`, drc, run 13 |
| Four chains, about equal | 4 | 2,075 each | `make own-checks`, run 13 |
| Scan shift through every chain | length in cycles equals flip-flop count | 4 of 4 chains | `tests/scan/run.sh`, run 13 |

Known weaknesses, found by reasoning or by the checks, and not yet answered:

- Nets that join logic on both sides of the FFT SRAM block route around it,
  far longer than placement estimates. The ECO buffers their drivers
  (`flow/eco_drive.tcl`) and runs three rounds on extracted parasitics;
  run 13's first round started from -4.70 ns of setup. A placement that
  keeps the FFT datapath in the channel between the SRAM rows is not tried.
- The core tree's skew at the slow corner is 0.620 ns against 0.6 ns: 75 of
  7,778 sinks, FFT datapath and `fft_write_data` registers beside the FFT
  SRAM block, arrive after 3.2 ns before the ECO, and the earliest sink is
  `u_bin_ram0`'s clock pin (2.542 ns after the ECO).
- The strict antenna deck finds one gate inside `u_fft_ram3` at a
  cumulative ratio of 202.2 against 200, no diode, within the 220 that may
  stand (run 13).
- The placer put the SPI unit left of the core's middle, not at the east pads
  as the plan says, so `sclk` and `miso` cross about 1.9 mm of the core.
- The `cs_n` path into its `clk` synchronizer has a bound only from a
  `clk`-referenced arrival; the crossing check asks for one from `sclk`,
  whose 30 ns host timing the one-period bound cannot hold. CI's early
  sign-off lists it under an `early/` pending row.
- `miso` meets the shift mode's 10 ns output budget by 0.14 ns only because
  the ECO moves the `sclk` test clock up the core tree; the pad alone takes
  about 5 ns into the tester's 10 pF.
- The sign-off DRC leaves out the kit's extra rules, as a release run does
  over 10,000 cells; they took over an hour on this die in run 8.
- With 4 taps, chosen by the plan's size rule, the equalizer leaves a decision
  error of -21 to -25 dB in the model on a channel with an echo of 0.1 half a
  symbol late, which is too little for 64QAM there (specification section 10).
- 64QAM pairs read about 5 dB high for four pairs after a symbol-path reset,
  because the carrier loop keeps its acquisition detector for 4,096 symbols,
  beyond the 2,048-sample wait.
- The chip testbench catches 26 of 30 mutants over all modules, exactly the
  bar, and 16 of 20 in control logic (bar 14). The survivors change bits that
  no output reads (an equalizer sum bit, a product's lowest bit), need input
  gaps or a full queue ahead of the equalizer that the lanes cannot cause, are
  the delay line's lost read-enable reset, change `CAPTURE_INDEX` only when a
  capture is armed in the cycle of a pair, need two host requests at once, or
  hold `phase_cordic`'s start flag at 1. No chip-level run sets a carrier
  phase offset, so the 180 degree case is covered at unit level only.
- The hand-off views (`make views`) of run 11 had a fast-corner Liberty
  model without a single timing arc: the file pattern of the fast corner
  missed the pad cells' files, whose names carry the pad supply too. The
  pattern is mended and `flow/views.tcl` now fails on a model without arcs;
  on run 13 at commit da2776b each corner's model has 95 arcs.
- CI stops after placement, so a fault in the flow after placement shows
  only in a full run: from commit 694a8ae the clock tree stage stopped on a
  variable that `flow/clock_leaves.tcl` set inside the flow's procedure
  (run 13's first start; mended in commit 095f27c).
- CI took 26 minutes, 13 of them in the flow to placement (local run of
  commit 4bdeffb from a clean clone with an empty home folder, on 7 cores:
  7 of 7 steps passed).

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
| `doc/` | specification, interface, design review |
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
above Metal5 (0 of 99,254 nets in run 13). The check was tried again in run
13 with signoff 1.6d and still counts the pad metal.

## Use

| Command | Does |
|---|---|
| `make bench` | `signoff run` on lock, design, bench, coverage and mutants |
| `make unit` | unit benches and the core stream comparison with the model |
| `make xcheck` | four-state reset check in Icarus |
| `make place` | synthesis, floorplan and placement with their gates |
| `make early` | `signoff run --early` on the placed database (after `make place`) |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make scan` | scan-shift simulation through every chain of the placed database |
| `make cases` | regenerates `tests/cases` from the model |
| `make signoff` | the flow to GDS with the ECO, seal ring and fill, then `signoff run` in full and the own checks |
| `make own-checks` | clock trees, lane table, utilization, current density, scan shift, four-state check, routed layers |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC |
| `.ci/run` | CI: bench, unit, xcheck, place, early, check-floorplan and scan, in that order |

Build products go to `build/`, which may be a link to a cache folder.
