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

The block is **not signed off**. The whole sign-off run release1 (`make
signoff` on a clean checkout of commit 9efce94, 8 threads) gave **SIGNOFF
PASS**: 28 checks passed, and lock, frozen, rebuilt, levels, faults and record
had nothing to judge there (the checkout had no locked copy beside it, the
block has no ECO patch, partition or planted fault, and the run wrote
`runs/signoff.csv`). The project's own clock report on the same layout finds
core_clk and mod_clk over the specification's insertion and skew limits at
ss, which three different attempts missed (run record "Clock trees built by
the project's own script"). That item stands in `signoff/pending`. The release
run that followed also gave SIGNOFF PASS (29 checks, the recorded figures
among them). Every other own check of run release1 passed: the clock switch,
four-state reset and reset-path checks, the output FIFO crossing simulations,
scan shift and scan capture through every chain, the hold and hand-over
reports and the utilization report, and all 15 hand-off files read back.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| setup at ss_100C_1v60 with 5% OCV, both modes | slack >= 0 | +0.360 ns (func), all 45 slack items pass | release1 |
| hold at ss, tt and ff, both modes | slack >= 0 | +0.128 ns worst | release1 |
| hold on cross-domain and chain-join paths | slack >= 0 | crossings +0.505 / +0.212 / +0.104 ns (shift, ss / tt / ff), joins +1.038 / +0.491 / +0.293 ns | hand-over report, release1 |
| hold buffers | under 8% of cell area | 6.95% | hand-over report, release1 |
| core_clk insertion / skew at ss | 4.0 / 0.6 ns | **4.738 / 1.173 ns (open)** | report-clocks, release1 |
| mod_clk insertion / skew at ss | 3.0 / 0.5 ns | **3.016 / 0.849 ns (open)** | report-clocks, release1 |
| fab_clk insertion / skew at ss | 3.5 / 0.6 ns | 2.566 / 0.128 ns | report-clocks, release1 |
| static IR drop, 5 mW per SRAM | 3% per rail | 0.28% (5.0 mV), an estimate | release1 |
| outline | 1.6:1, at most 4,310,000 um2 | 2,624.3 by 1,640.2 um, 4,304,270 um2 | release1 |
| utilization at the floorplan | 45% | 44.7% (51.3% after the ECO stage) | release1 |
| throughput | <= 22 core cycles per chip | 21.999 | release1 (bench workload) |
| cells | about 38,000 (limit 76,000) | 37,861 at synthesis, three fingers | release1 |
| slew, capacitance, fanout; clock slew | kit and constraint limits | all items pass; register clock pins at most 133 ps at tt | release1 |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, antennas pass | release1 |
| bench, coverage, mutants | all runs pass, 90%, 85% / 70% | 17 of 17 runs, lines 97.1%, branches 97.2%, mutants 86.7% / 70% | release1 |
| scan shift, capture through every chain | every chain returns its pattern, every capture its next state | 8 chains of 1,327 or 1,328 flops; every capture of each domain alone and all three together matches |  release1 |

## Release 1.0

Release 1.0 is commit 9efce94, built and judged by run release1 (record
"Whole sign-off of release 1.0" in `runs/`). Its sign-off and release runs gave
SIGNOFF PASS, and `runs/signoff.csv` holds the recorded figures of that run.
The block is not signed off against the whole specification: core_clk reaches
its latest sink at 4.738 ns with 1.173 ns of skew and mod_clk at 3.016 ns with
0.849 ns, against 4.0 / 0.6 ns and 3.0 / 0.5 ns at ss, after three attempts
whose cause is recorded (the farthest core_clk sinks lie about 3,000 um from
the pin and take about ten buffer stages at the slow corner). The release goes
ahead from this layout with that item open.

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
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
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
| `make checks`, `make layout-checks` | the own checks: clock switch, four-state reset, reset paths, scan capture and output FIFO crossing simulations; scan shift and capture, hold and hand-over reports, clocks and utilization on the routed layout |
| `make handoff` | the hand-off views, each read back once |

`build/` holds every result and is never committed; a fresh checkout
rebuilds all of it.
