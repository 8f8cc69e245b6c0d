# unzha_rake

unzha_rake is the receive baseband of a WCDMA/HSDPA modem with a GSM/EDGE
fallback, built in sky130hd. It decimates the 4-bit I and Q samples of a
sigma-delta modulator (61.44 MHz in UMTS, 26 MHz in GSM), filters them with a
63-tap root-raised-cosine FIR, despreads 15 SF16 codes on each of three rake
fingers, weights every finger by its own pilot channel estimate, combines the
fingers in SRAM and sends the combined symbols, GSM samples and status
replies to the modem fabric as AXI4-Stream packets. It runs at 84.48 MHz
(22 core cycles per chip) with three asynchronous clock domains, full scan and
clock gating, in about 38,000 cells and six SRAM macros. Its four-finger
derivative, unzha_rake_f4, is built from the same sources for modules that
need more multipath diversity, with seven SRAM macros in an outline of its own.
Its low-power revision, release 1.4, keeps release 1.2's function, pins and
outline and draws about a quarter less power on the UMTS workload, for
modules whose receive power sets their budget.

![Routed layout of release 1.2, run release15](doc/images/layout.png)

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

Releases 1.2, 1.3 and 1.4 were laid out again from the RTL at commit 368ab36,
whose core reset reaches s_axis_tready and the input port's registers on
fab_clk, from the same edge as the configuration FIFO's write side (interface
specification, Resets; record "Core reset on the configuration port" in
`runs/`). Each was built from a clean checkout with an empty build folder, an
empty home folder and 4 threads: run release15 (`make signoff`, release 1.2)
and run release17 (`make lp-signoff`, release 1.4) at commit e6bad84, and run
release18 (release 1.3) at commit 81c0aae, which trims the derivative's
core_clk leaves after run release16 had missed its skew limit. Each layout
keeps its release's top cell, ports, pins, clocks, modes and outline. Sign-off's
release runs stood beside the locked limits; its recorded runs of release15
and release17 did not, so their lock check was N/A (record, Release runs).
The pictures and `runs/signoff.csv` come from these runs.

Release 1.4, the low-power revision of release 1.2, draws **71.77 mW** on the
bench's workload against release 1.2's 92.65 mW, within its goal of 83.0 mW.
Its configuration (`signoff/unzha_rake_lp.toml`) gave **SIGNOFF PASS** in the
recorded run (28 checks) and **SIGNOFF PASS** (30 checks) in the release run.

Release 1.3, the four-finger derivative unzha_rake_f4, gave **SIGNOFF PASS** in
the recorded run of its configuration (`signoff/unzha_rake_f4.toml`, 29
checks, lock included) and **SIGNOFF PASS** (30 checks) in the release run
(run release18). Its core_clk skew at ss is 0.507 ns (limit 0.6) with the
trims of its gated leaves; run release16, at commit e6bad84 without them,
reached 0.630 ns and is superseded.

Release 1.2 is **not signed off**. Its configuration
(`signoff/unzha_rake_eco.toml`) gave **SIGNOFF OPEN** in the recorded run,
27 checks passed and the mutant check open on its pending row, and
**SIGNOFF FAIL** (29 checks passed, the mutant check failed) in the release run, which accepts nothing open. Sign-off's
mutant draw catches 25 of 30 mutants (83.3%, bar 85%) after three attempts on
its bench (Open or weak, below).

The own checks of each layout passed: the bench and the long case on its
RTL, the equivalence of its synthesis with its RTL, four-state reset, reset
paths and reset domains (with no allowed read), scan shift and capture, the
floorplan check, the hold, clock, hand-over and utilization reports, and the
hand-off readback of 15 files; releases 1.2 and 1.4 also passed the status
counter unit bench and its mutants, and release 1.4 its unit benches, mutant
proofs and the equivalence with release 1.2's RTL. The release records of
releases 1.2 and 1.3 pass against their release commits (`make
release-records`).

| Target (specification) | Limit | Release 1.4, run release17 | Release 1.3 (unzha_rake_f4), run release18 | Release 1.2, run release15 |
|---|---|---|---|---|
| power on the bench's workload, with 5 mW per SRAM | goal of release 1.4: at most 83.0 mW | **71.770 mW** | 102.474 mW | 92.645 mW |
| setup at ss_100C_1v60 with 5% OCV, both modes | slack >= 0 | +0.390 ns | +0.412 ns | +0.300 ns |
| hold at ss, tt and ff, both modes | slack >= 0 | +0.116 ns | +0.113 ns | +0.127 ns |
| hold on cross-domain paths (shift, ss / tt / ff) | slack >= 0 | +0.992 / +0.412 / +0.206 ns | +0.908 / +0.407 / +0.255 ns | +0.929 / +0.466 / +0.270 ns |
| hold on chain joins (ss / tt / ff) | slack >= 0 | +0.811 / +0.362 / +0.200 ns | +0.949 / +0.462 / +0.266 ns | +0.983 / +0.472 / +0.272 ns |
| hold buffers | under 8% of cell area | 345, 0.30% | 10,186, 6.87% | 8,092, 5.93% |
| core_clk insertion / skew at ss | 4.0 / 0.6 ns | 3.586 / 0.309 ns | 3.847 / 0.507 ns | 3.565 / 0.422 ns |
| mod_clk insertion / skew at ss | 3.0 / 0.5 ns | 1.992 / 0.154 ns | 2.007 / 0.197 ns | 2.018 / 0.147 ns |
| fab_clk insertion / skew at ss | 3.5 / 0.6 ns | 2.460 / 0.283 ns | 2.788 / 0.105 ns | 2.736 / 0.153 ns |
| static IR drop, 5 mW per SRAM | 3% per rail | 0.21% (3.82 mV), an estimate | 0.32% (5.71 mV), an estimate | 0.29% (5.16 mV), an estimate |
| outline | 1.6:1; 4,310,000 um2 (4,840,000 for unzha_rake_f4) | release 1.2's | release 1.3's, 2,780.70 by 1,738.08 um, 4,833,079 um2 | release 1.2's, 2,624.3 by 1,640.2 um, 4,304,272 um2 |
| utilization at the floorplan | 45% | 44.62% (49.68% after routing) | 44.66% (50.78%) | 44.61% (50.54%) |
| throughput | <= 22 core cycles per chip | 21.999 | 21.999 | 21.999 |
| cells at synthesis, sign-off's count | about 38,000 (limit 76,000) | 37,313 | 41,041 | 37,242 |
| slew, capacitance, fanout; clock slew | kit and constraint limits | all items pass | all items pass | all items pass |
| DRC, LVS, antennas | clean | clean | clean | clean |
| bench items (12 runs) | all pass | 18 of 18 | 18 of 18 | 18 of 18 |
| coverage, lines / branches | 90% | 99.5% / 99.1% | 97.7% / 98.0% | 99.5% / 99.0% |
| mutants, all / control | 85% / 70% | 86.7% / 70% | 93.3% / 70% | **83.3%** / 70%, pending |
| scan shift, capture through every chain | every chain returns its pattern, every capture its next state | 8 chains of 1,328 and 1,329 flops, 4 lockup latches; pass | 8 chains of 1,490 flops, 3 lockup latches; pass | 8 chains of 1,326 and 1,327, 4 lockup latches; pass |
| global route overflow | aim for 0 | 4 tracks on 4 edges | 1 track on 1 edge | 11 tracks on 10 edges |

Sign-off's rtl check leaves some compare points of each release on random
cycles (its report in each run); that count is a figure of each run, since the
points that the check decides within its time depend on the machine's load.

Open or weak:

- Release 1.2 is not signed off: its recorded sign-off run gave **SIGNOFF
  OPEN** and its release run **SIGNOFF FAIL**, on one item, sign-off's mutant
  check, which catches 25 of 30 mutants (83.3%, bar 85%) of the draw on the
  reset-mended RTL (pending row `unzha_rake_eco:mutants:all`, the same on
  release 1.1's RTL in CI as `unzha_rake:mutants:all`). Three attempts on the
  runs of sign-off's bench, the last with a new case (gsm_gain), left five
  survivors: finger 1's next index one symbol late, which only delays a
  readout, the output FIFO's reset bypass stuck in the functional mode, the
  configuration FIFO's write_gray without a reset (a 2-state simulation of
  that RTL mutant fails the resets and status_counters cases, while sign-off's
  mutant passes them), the power meter's bit 26, beyond what the 4-bit
  modulator can give, and the CIC gate enable held at 1, which `make
  check-cic-gate-enable` kills at the front decimator's ports (record "Reset
  crossings").
- core_rst_n must be held low for at least four fab_clk cycles with fab_clk
  running, and each clock that a pin reaches must run while the pin is low
  (interface, Resets); the locked bench's resets are far longer. Words that
  the fabric hands over at the first three fab_clk edges after core_rst_n
  falls are dropped with their packet, uncounted.
- The sample FIFO's write side is still cleared at once by core_rst_n, a
  reset of another domain, so that it empties with mod_clk stopped; the reset
  domains check finds no mod_clk register outside it that reads it.
- Sign-off's recorded runs of releases 1.2 and 1.4 (release15, release17) ran
  in checkouts without the locked limits beside them, so their lock check was
  N/A; their release runs, beside the limits, passed it. The target runs
  ended with exit 2, since their release runs were stopped and made again
  (record "Core reset on the configuration port").
- The integration notes' tables of clock trees, scan_clk in shift, static
  drop and scan chains still give runs release9 to release11; the layouts of
  runs release15, release17 and release18 keep their pins, outlines and
  supply grids, and their clock, hold and drop figures are in the targets
  table above and in record "Core reset on the configuration port".
- The derivative's settings file keeps a comment that names the commit and
  figures of run release16; it is left as it is, since a change to it would
  change the inputs of every stage of release 1.3's build.
- The ECO recipe that built release 1.2 on release 1.1's routed database
  (`tools/eco_layout.mk`, `scripts/eco_cone.py`, `flow/eco_counters.tcl`, the
  digest in `eco/`, `make release-identity`) stays in the tree outside the
  build and CI; it runs at commit 11f8ab9. Release 1.2's ECO plan (cells
  added, removed, moved and resized, nets rerouted) applied to that ECO and
  does not describe the whole layout.
- Release 1.2's global route ends with 11 tracks of overflow on 10 edges,
  release 1.4's with 4 on 4 and release 1.3's with 1 track on 1 edge, where release
  1.1's ended with 1 and lp1 and lp2 reached 0; detailed routing left no
  marker in any. No change was tried for them.
- Release 1.4's RTL is proved equal to release 1.2's both ways with the seven
  used SRAM ports' clock pins cut from both designs, so that each gated port
  sees an edge on every cycle that selects it, and on the cycle after, rests
  on the locked bench and the gates' enables in the RTL. On a deeper mutant
  (the block power gate opened on every square) both proofs ended
  INCONCLUSIVE rather than showing the difference. Routed netlists are
  compared with their synthesis and RTL only by sign-off's equiv and rtl
  checks, since the equivalence tool finds no partner for the trees' copies
  of the clock gates (Tools document).
- Release 1.4's sign-off power is the UMTS workload's. Its GSM estimate of
  54.0 mW (`make lp-power-case POWER_CASE=gsm`) was made on the layout before
  the reset mends and was not repeated. Its SRAM saving rests on the macros'
  typical-only Liberty view, and glitch power is left out by sign-off.
- The derivative misses one line of its clock budget, within every limit:
  core_clk's skew at ss is 0.507 ns against the budget's 0.40 ns (limit
  0.6), after the trims of its gated leaves that the last stage adds (record
  "Core reset on the configuration port").
- In the derivative, every read register of the partial-sum RAMs and of the
  output FIFO RAM's port 1 stands behind repeaters, 500 to 1,160 um from its
  pins, against the specification's rule of about 100 um (section Memories).
  Timing is met on these paths (design review, D5).
- Sign-off's mutant runs leave survivors that the unit benches kill (`make
  check-survivors`, `make check-survivors-lp`), that are proved to change no
  output while scan_en is low (`make check-mutant-proofs`, the weighting's
  product gate enable), or that the interface allows (m_axis_tready held at 0
  inside the output port, a cycle between words). The CIC gate enable held at
  1 is killed by `make check-cic-gate-enable`.
- That the packet lost at a fab reset in the status counter case was being
  written, rather than waiting, rests on the case's timing, which a probe
  inside the design set; the ports show both the same way.

## Releases

Releases 1.2 and 1.4 are commit 368ab36 (runs release15 and release17, built
at e6bad84, whose later commit changes only the release records' commits),
and release 1.3 is commit 81c0aae (run release18), laid out again from the RTL
in `rtl/` whose core reset reaches s_axis_tready on fab_clk (record "Core
reset on the configuration port" in `runs/`); this also changes what release
1.1's RTL does at core_rst_n. Their builds from the first reset mend are
commit 324299f (runs release9 to release14, record "Reset crossings"), and
those before it commits 5d2b8aa (release 1.4, run release8), 364313c (release
1.3, run release5) and b8966f6 (release 1.2, run release4); they remain
buildable from those commits.

Release 1.4 is the low-power revision of release 1.2, with the used SRAM
ports' clocks gated on the cycles that select them and the one after, 34
register banks behind clock gates, leaf buffers sized by their load, fab_clk's
tree built by the project's script, a pad cell before each gated SRAM port's
leaf and hold repair margins derived from their causes (specification,
section Power; record "Power recovery"). Its RTL is release 1.2's patched RTL
with the patch in `lp/`, applied to a copy by the build, and its layout runs
release 1.2's stage scripts with settings of its own. `make lp-signoff` builds
and judges it.

![Routed layout of release 1.4, run release17](doc/images/lp/layout.png)

Release 1.3 is the derivative unzha_rake_f4, release 1.2's function with four
fingers and seven SRAM macros in its own outline (record "Four-finger
derivative"). Its RTL is release 1.2's, copied by the build with
NUM_FINGERS = 4 and the top renamed, its layout runs release 1.2's stage
scripts with a settings file of its own that keeps release 1.3's outline and
pins, and its bench runs cases that the model writes with four fingers. `make
f4-signoff` builds and judges it.

Release 1.2 adds the status counters: the two counts of status reply word 4
cover the interval since the previous reply's read and hold at 0xFFFF, and
header bits 27:24 count the reads, so firmware sees every reply lost after
its read (interface specification, Status counters; integration notes, Status
polling; record "Status counter ECO"). The patch in `eco/` is applied to a
copy of release 1.1's RTL, model and bench, and the copy is laid out whole
with release 1.1's outline and pins. `make signoff` builds and judges it. The
ECO on release 1.1's routed database that built it before (record "Status
counter ECO") stays in the tree outside the build and runs at commit 11f8ab9.

Release 1.1 is commit f6c307f (run release2, record "Clock trees by stage
budget"), with SIGNOFF PASS and every own check passing. Its clock trees are
built from a stage budget, with the trunk and H-tree of clock inverters, one
clock gate or matched driver and one leaf buffer before each sink.

Release 1.0 is commit 9efce94, judged by run release1 (record "Whole sign-off
of release 1.0"). Its sign-off and release runs gave SIGNOFF PASS, but
core_clk reached its latest sink at 4.738 ns with 1.173 ns of skew and mod_clk
at 3.016 ns with 0.849 ns, against 4.0 / 0.6 ns and 3.0 / 0.5 ns at ss, and
that item stood open. It remains buildable from its commit.

## Hand-off

`make handoff` writes the views that a top level needs into `build/handoff/`
and reads each back once, `make eco-handoff` does the same from release 1.2's
database, which is the hand-off of release 1.2, and `make f4-handoff` from the
derivative's database into `build/f4/handoff/`, with unzha_rake_f4 as the top
cell of every view, and `make lp-handoff` from release 1.4's database into
`build/lp/handoff/`, with unzha_rake as the top cell: the merged GDS, a LEF abstract, Liberty timing views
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
| `tests/` | the clock switch, four-state reset, scan shift, scan capture and output FIFO crossing simulations, the unit benches of the output FIFO's fab clear, the channel filter's mode change and a finger's delay change, and the power report's sample |
| `constraints/` | `func.sdc` and `shift.sdc`, by clock and interface |
| `flow/` | the layout stages (OpenROAD Tcl), their settings and the pictures |
| `scripts/` | the project's own checks and reports: floorplan and scan, reset paths, clocks, hold, hand-off readback |
| `signoff/` | the sign-off configurations of release 1.1's RTL, of release 1.2, of the four-finger derivative and of the low-power revision, and the locked limits |
| `f4/` | the derivative's top (a patch of release 1.2's top), its model and bench patches and its design file |
| `lp/` | the low-power revision's patch of release 1.2's patched RTL and its design file |
| `eco/` | release 1.2's status counter patch (RTL, model, bench and cases), its design file and unit bench, and the digest of release 1.1's routed DEF that the ECO recipe started from |
| `tools/` | everything that names the team's synthesis, layout, equivalence and simulation tools |
| `runs/` | the table of layout runs, a record of each run that decided something, the hand-over reports, the power reports in `runs/power/` and `signoff.csv` |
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
| `make ci` | the test command: the flow through global placement with its constraint, equivalence, early sign-off and floorplan checks, then sign-off's lock, design, bench, coverage and mutant checks, the bench cases that sign-off's twelve runs leave out and the own checks with the reset domains check and its self-test, then the patched bench's cases outside sign-off's, the status counter unit bench and sign-off's bench of the patched RTL, then the four-finger cases and sign-off's bench of the derivative (its 12 runs), then sign-off's lock, design and bench checks on release 1.4's RTL, the cases its twelve runs leave out, and its unit benches and mutant proofs. It took 1,491 s from a clean checkout of commit 81c0aae with an empty home folder, beside two sign-off runs of run release18, and 1,169 s from one of commit 813abe9 alone on the machine |
| `make sim CASE=workload`, `make sim-all` | one or every bench case |
| `make layout` | synthesis of `rtl/` to the merged GDS through the flow's ECO stage, with timing and clock reports of each stage |
| `make signoff` | release 1.2: the patched copy, its synthesis, layout and pictures, its recorded and release sign-off runs, its own checks and bench, and the hand-off views of its database |
| `make eco-source`, `make eco-synth`, `make eco-layout` | the patched copy in `build/eco/source`, its synthesis and its layout in `build/eco/flow`, with release 1.1's outline and pins |
| `make eco-sim-all`, `make eco-sim-long` | every case of the patched bench, and its long saturation case |
| `make eco-checks`, `make eco-bench-checks` | the own checks of release 1.2: equivalence of the patched synthesis, four-state reset, reset domains, the layout checks on its layout, the patched bench and the status counter unit bench with its mutants |
| `make checks`, `make layout-checks` | the own checks: clock switch, four-state reset, reset paths, reset domains with its self-test, scan capture and output FIFO crossing simulations with their reset cases and mutants, the unit benches of two mutants that the chip bench leaves alive (`make check-survivors`); scan shift and capture, hold and hand-over reports, clocks and utilization on the routed layout |
| `make handoff` | the hand-off views, each read back once |
| `make f4-signoff` | the four-finger derivative's release: its layout and pictures, its cases, its recorded and release sign-off runs, its own checks and bench, its hand-off views and the comparison of release 1.2's stage records |
| `make f4-layout`, `make f4-checks`, `make f4-sim-all`, `make f4-handoff` | the derivative's layout in `build/f4/flow`, its own checks, its bench and its hand-off views |
| `make lp-signoff` | release 1.4, the low-power revision: its layout and pictures, the locked bench on its RTL, its recorded and release sign-off runs, its own checks with the equivalence against release 1.2's RTL, its hand-off views in `build/lp/handoff` and the comparison of the stage records of releases 1.2 and 1.3 |
| `make lp-layout`, `make lp-checks`, `make lp-sim-all`, `make lp-handoff`, `make lp-ci` | the revision's layout in `build/lp/flow`, its own checks, every case of the locked bench on its RTL, its hand-off views, and sign-off's bench of its RTL with the cases its runs leave out (`make lp-sim-outside`), the unit benches and mutant proofs on it |
| `make lp-equivalence-release`, `make lp-equivalence-release-mutant`, `make lp-equivalence-release-deep-mutant` | the revision's RTL against release 1.2's patched RTL both ways, and that proof's tests: an output that differs, which both proofs must show, and the block power gate opened on every square, on which the step must fail (both proofs end INCONCLUSIVE) |
| `make check-survivors-lp` | the unit benches of the output FIFO's fab clear, the channel filter's mode change and a finger's delay change, deferred start and start on the last result's accept, with their mutants, on the revision's RTL |
| `make check-mutant-proofs`, `make check-mutant-proofs-self-test` | the proof that the product gate survivor changes no output of the revision's weighting unit, and its test on a product gate that does |
| `make power-report`, `make power-compare`, `make check-power-report` | sign-off's instance power table summed by unit and class, two such reports compared, and the report's own test |
| `make lp-power-case`, `make eco-power-case` (`POWER_CASE=gsm`) | the power of release 1.4's or release 1.2's routed layout on one case of the locked bench, from the simulator's activity on the routed netlist, as the project's estimate for the GSM case that sign-off's power check does not run |
| `make hold-loads`, `make check-hold-loads` | the hold buffers of a netlist counted by the pin that each chain ends on, and its own test |
| `make release-records`, `make check-release-records` | the stage records of releases 1.2 and 1.3 against their release commits, without a rebuild, and the check's own test on a clone with an added unit bench and with a changed input of each release |

`build/` holds every result and is never committed; a fresh checkout
rebuilds all of it.
