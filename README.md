# unzha_rake

unzha_rake is the receive baseband of a WCDMA/HSDPA modem with a GSM/EDGE
fallback, built in sky130hd. It decimates the 4-bit I and Q samples of a
sigma-delta modulator (61.44 MHz in UMTS, 26 MHz in GSM), filters them with a
63-tap root-raised-cosine FIR, despreads 15 SF16 codes on each of three rake
fingers, weights every finger by its own pilot channel estimate, combines the
fingers in SRAM and sends the combined symbols, GSM samples and status
replies to the modem fabric as AXI4-Stream packets. It runs at 84.48 MHz
(22 core cycles per chip) with three asynchronous clock domains, full scan and
clock gating, in about 38,000 cells and six SRAM macros.

![Routed layout](doc/images/layout.png)

The specification estimated seven SRAM macros for four fingers. The block has
three fingers, within the accepted three to five, because the first synthesis
with three came nearest the planned cell count, so it has six macros: a delay
RAM for each finger, the even and odd partial-sum RAMs and the output FIFO
RAM.

The design is described in `doc/`: the block specification (the plan, with its
arithmetic, floorplan and clocking), the interface specification (ports,
packets, resets and every case where requests meet), the design review and
the integration notes. The flow is described in the Implementation flow
document and its tools in the Tools document, beside the scripts in `flow/`
and `tools/`. The runs and their records are in `runs/`.

## Status

Release 1.1 is commit f6c307f, built and judged by run release2: one `make
signoff` on a clean checkout beside the locked limits, with an empty build
folder and 8 threads (83 minutes). Its sign-off run gave **SIGNOFF PASS**
(29 checks; frozen, rebuilt, levels and faults had nothing to judge, and
the run wrote `runs/signoff.csv`) and its release run **SIGNOFF PASS** (30
checks, the recorded figures among them). Every own check of the RTL and of the routed layout passed, the project's clock report
among them, and the hand-off views were written and read back. The block
therefore meets every target of the specification in both modes and at every
corner that the sign-off command and the own checks read, and no item is
pending.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| setup at ss_100C_1v60 with 5% OCV, both modes | slack >= 0 | +0.336 ns (func; release 1.0 +0.360 ns), all 45 slack items pass | release2 |
| hold at ss, tt and ff, both modes | slack >= 0 | +0.110 ns worst (release 1.0 +0.128 ns) | release2 |
| hold on cross-domain and chain-join paths | slack >= 0 | crossings +0.934 / +0.497 / +0.273 ns (shift, ss / tt / ff), joins +0.940 / +0.445 / +0.267 ns | hand-over report, release2 |
| hold buffers | under 8% of cell area | 6.00% (8,219 cells) | release2 |
| core_clk insertion / skew at ss | 4.0 / 0.6 ns | 3.656 / 0.342 ns | report-clocks, release2 |
| mod_clk insertion / skew at ss | 3.0 / 0.5 ns | 2.021 / 0.167 ns | report-clocks, release2 |
| fab_clk insertion / skew at ss | 3.5 / 0.6 ns | 2.694 / 0.141 ns | report-clocks, release2 |
| static IR drop, 5 mW per SRAM | 3% per rail | 0.28% (5.0 mV), an estimate | release2 |
| outline | 1.6:1, at most 4,310,000 um2 | 2,624.3 by 1,640.2 um, 4,304,270 um2 | release2 |
| utilization at the floorplan | 45% | 44.7% (50.6% after the ECO stage) | release2 |
| throughput | <= 22 core cycles per chip | 21.999 | release2 (bench workload) |
| cells | about 38,000 (limit 76,000) | 37,928 at synthesis, three fingers | release2 |
| slew, capacitance, fanout; clock slew | kit and constraint limits | all items pass; register clock pins within 150 ps at tt | release2 |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, antennas pass | release2 |
| bench, coverage, mutants | all runs pass, 90%, 85% / 70% | 17 of 17 runs, lines 97.1%, branches 97.2%, mutants 86.7% / 70% | release2 |
| scan shift, capture through every chain | every chain returns its pattern, every capture its next state | 8 chains of 1,327 or 1,328 flops with 4 lockup latches; every capture of each domain alone and all three together matches | release2 |

The equivalence check of the sign-off command passes, but not as a whole
proof: 369 of its 32,246 compare points (products of the finger weighting)
rest on 20,000 random cycles rather than a proof. The project's own
equivalence step proves every one of its 788 compare points on the placed netlist, those products included.
Global routing ends with 1 track of overflow on 1 edge against the derated
capacity (release 1.0: 193 tracks on 183 edges), and the router leaves no
marker; zero was not reached on the released layout.

## Releases

Release 1.1 is commit f6c307f (run release2, record "Clock trees by stage
budget" in `runs/`), with SIGNOFF PASS and every own check passing. Its clock
trees are built from a stage budget: the switch's clock inverter drives a trunk
of clock inverters to an H-tree whose branch points follow from the geometry
of the sinks' box, and every sink passes one clock gate or matched driver and
one leaf buffer after its tap. The clock switch's output stage (a NOR gate and
a clock inverter) and the CIC decimator's comb gate changed in the RTL for it,
each with its test and proof. The function and the outline are those of
release 1.0, the hold buffers fell from 6.95% to 6.00% of the cell area, and
setup and hold slack at sign-off are 24 and 18 ps lower than release 1.0's,
still positive.

Release 1.0 is commit 9efce94, judged by run release1 (record "Whole sign-off
of release 1.0"). Its sign-off and release runs gave SIGNOFF PASS, but
core_clk reached its latest sink at 4.738 ns with 1.173 ns of skew and mod_clk
at 3.016 ns with 0.849 ns, against 4.0 / 0.6 ns and 3.0 / 0.5 ns at ss, and
that item stood open. It remains buildable from its commit.

## Hand-off

`make handoff` writes the views that a top level needs into `build/handoff/`
and reads each back once: the merged GDS, a LEF abstract, Liberty timing views
and SPEF at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the netlist with
scan and its chain list, the constraints of both modes with every value
resolved, the routed database and DEF, and the hold report. `MANIFEST.txt`
there gives the size and readback verdict of each file. What chip integration
needs (pins, clock entry and insertion, resets, scan protocol, IR budget) is in
the integration notes, and the hold on every crossing and chain join in the
hand-over report in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `unzha_rake.v` is the top level |
| `tb/`, `tests/cases/` | the self-checking testbench and its cases (scripts, stimulus, expected packets) |
| `model/` | the bit-true reference model, which writes the cases (`python3 model/generate_cases.py`) |
| `tests/` | the clock switch, four-state reset, scan shift, scan capture and output FIFO crossing simulations |
| `constraints/` | `func.sdc` and `shift.sdc`, by clock and interface |
| `flow/` | the layout stages (OpenROAD Tcl), their settings and the pictures |
| `scripts/` | the project's own checks and reports: floorplan and scan, reset paths, clocks, hold, hand-off readback |
| `signoff/` | the sign-off configuration and the locked limits |
| `tools/` | everything that names the team's synthesis, layout, equivalence and simulation tools |
| `runs/` | the table of layout runs, a record of each run that decided something, the hand-over report and `signoff.csv` |
| `doc/` | specification, interface, design review, integration notes, pictures |

## Tools

The project needs the installed sign-off command `signoff` (only its verdict
SIGNOFF PASS signs the block off), the team's synthesis, layout, equivalence
and simulation tools listed in the Tools document, OpenROAD, OpenSTA,
KLayout, Verilator, Python 3 with NumPy, and the sky130A kit with its SRAM
macros under `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the flow through global placement with its constraint, equivalence, early sign-off and floorplan checks, then sign-off's lock, design, bench, coverage and mutant checks, every bench case and the own checks |
| `make sim CASE=workload`, `make sim-all` | one or every bench case |
| `make layout` | synthesis to the merged GDS through the ECO stage, with timing and clock reports of each stage |
| `make signoff` | the layout, the recorded sign-off run, the release run, the own checks of the routed layout and the hand-off views |
| `make checks`, `make layout-checks` | the own checks: clock switch, four-state reset, reset paths, scan capture and output FIFO crossing simulations with their reset cases and mutants; scan shift and capture, hold and hand-over reports, clocks and utilization on the routed layout |
| `make handoff` | the hand-off views, each read back once |

`build/` holds every result and is never committed; a fresh checkout
rebuilds all of it.
