# unzha_rake

unzha_rake is the receive baseband of a WCDMA/HSDPA modem with a GSM/EDGE
fallback, built in sky130hd. It decimates the 4-bit I and Q samples of a
sigma-delta modulator (61.44 MHz in UMTS, 26 MHz in GSM), filters them with a
63-tap root-raised-cosine FIR, despreads 15 SF16 codes on each of three rake
fingers, weights every finger by its own pilot channel estimate, combines the
fingers in SRAM and sends the combined symbols, GSM samples and status
replies to the modem fabric as AXI4-Stream packets. It runs at 84.48 MHz
(22 core cycles per chip) with three asynchronous clock domains, full scan and
clock gating, in about 38,500 cells and six SRAM macros.

![Routed layout](doc/images/layout.png)

The design is described in `doc/`: the block specification (the plan, with
its arithmetic, floorplan and clocking), the interface specification (ports,
packets, resets and every case where requests meet) and the design review.
The flow and its tools are described in `flow/README.rst` and
`tools/README.rst`.

## Status

The block is **not signed off**. The routed layout built from commit 30ff2b5 (RTL as at 5c40f37) was
judged by the whole sign-off run full4 (`signoff run signoff/unzha_rake.toml`)
in both modes at ss, tt and ff: 27 checks passed, electrical failed on two pins (0.772 ns of slew against 0.75 ns at ss, behind the scan_in[2] port buffer), and crossings failed on the names of three chain-end flops, which the configuration now names by unit and which passed when run again on the same layout. The project's own checks on the same layout
pass except the clock report, which finds core_clk and mod_clk insertion
delay over the specification's limits at the slow corner. What is open stands
in `signoff/pending`, and the runs are recorded in `runs/`. The RTL is frozen
from commit 5c40f37.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| setup at ss_100C_1v60 with 5% OCV, both modes | slack >= 0 | +0.762 ns (func), +11.70 ns (shift) | full4 |
| hold at ss, tt and ff, both modes | slack >= 0 | +0.088 ns worst (shift, ff) | full4 |
| hold on cross-domain and chain-join paths | slack >= 0 | ss +0.247, tt +0.095, ff +0.064 ns (cross, shift); joins +0.853, +0.414, +0.249 ns | report-hold |
| hold buffers | under 8% of cell area | 4.49% | report-hold |
| core_clk insertion / skew at ss | 4.0 / 0.6 ns | **5.13 / 0.34 ns (open)** | report-clocks |
| mod_clk insertion / skew at ss | 3.0 / 0.5 ns | **3.57 / 0.08 ns (open)** | report-clocks |
| fab_clk insertion / skew at ss | 3.5 / 0.6 ns | 2.46 / 0.13 ns | report-clocks |
| static IR drop, 5 mW per SRAM | 3% per rail | 0.30% (5.5 mV) | full4 |
| utilization at the floorplan | 45% | 44.70% (49.2% after routing) | report-utilization |
| throughput | <= 22 core cycles per chip | 21.999 | full4 (bench workload) |
| cells | about 38,000 (limit 76,000) | 37,861 at synthesis, three fingers | full4 |
| slew, capacitance, fanout | kit and SDC limits | **2 pins at 0.772 ns against 0.75 ns (open)** | full4 |
| DRC, LVS | clean | 0 DRC markers, LVS clean | full4 |
| bench, coverage, mutants | all runs pass, 90%, 85% / 70% | 17 of 17 runs, lines 97.1, branches 97.2, mutants 86.7% / 70% | full4 |
| scan shift through every chain | every chain returns its pattern | 8 chains of 1,326 or 1,327 flops | check-scan-shift |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `unzha_rake.v` is the top level |
| `tb/`, `tests/cases/` | the self-checking testbench and its cases (scripts, stimulus, expected packets) |
| `model/` | the bit-true reference model, which writes the cases (`python3 model/generate_cases.py`) |
| `tests/clock_switch/`, `tests/reset_x/` | the clock switch and four-state reset simulations |
| `constraints/` | `func.sdc` and `shift.sdc`, by clock and interface |
| `flow/` | the layout stages (OpenROAD Tcl) and their settings |
| `scripts/` | the project's own checks: floorplan and scan, reset paths, cell counts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tools/` | everything that names the team's synthesis, layout, equivalence and simulation tools |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `doc/` | specification, interface, design review |

## Tools

The project needs the installed sign-off command `signoff` (only its verdict
SIGNOFF PASS signs the block off), the team's synthesis, layout, equivalence
and simulation tools listed in `tools/README.rst`, OpenROAD, KLayout,
Verilator, Python 3 with NumPy, and the sky130A kit with its SRAM macros
under `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, every bench case, the own checks, and the flow through global placement with its constraint, equivalence, early sign-off and floorplan checks |
| `make sim CASE=workload`, `make sim-all` | one or every bench case |
| `make layout` | synthesis to the merged GDS, with timing and clock reports of each stage |
| `make signoff` | the whole sign-off run on the routed layout |
| `make checks` | the clock switch, four-state reset and reset-path checks |

`build/` holds every result and is never committed; a fresh checkout
rebuilds all of it.
