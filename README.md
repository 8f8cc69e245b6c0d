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

Release 1.4 is commit 5d2b8aa, the low-power revision of release 1.2, built
and judged by run release8: one `make lp-signoff` on a clean checkout beside
the locked limits, with an empty build folder, an empty home folder and 8
threads, in 49 minutes (record "Power recovery" in `runs/`). It keeps
release 1.2's function on every case of the locked bench, its top cell,
ports, pins, clocks, modes and outline, and draws **70.88 mW** on the bench's
workload against release 1.2's 92.47 mW, within its goal of 83.0 mW. Its
configuration (`signoff/unzha_rake_lp.toml`) gave **SIGNOFF PASS** in the
recorded run (29 checks) and **SIGNOFF PASS** in the release run
(30), with nothing pending. Every own check of its layout, the
hand-off readback of 15 files and the stage records of releases 1.2 and 1.3
(`make release-records`) passed. Its routed DEF is byte for byte that of run
release7 (commit 5159dab), and sign-off's figures are release7's: the
inputs of sign-off differ only in its bench runs, where delay_change now takes
frame_offset's place among the twelve runs, so that the mutant check catches
15 of 20 control mutants where release7 caught 13 and stayed open (record
"Power recovery", section Sign-off's bench of the revision). Run lpc, the
same target at commit 5e97499 on another machine, had also given release7's
DEF and figures with the mutant item open.

Release 1.3 is commit 364313c, the four-finger derivative unzha_rake_f4,
built and judged by run release5: one `make f4-signoff` on a clean checkout
beside the locked limits, with an empty build folder and 8 threads, in
145 minutes. Its own configuration (`signoff/unzha_rake_f4.toml`, with the
derivative's locked limits) gave **SIGNOFF PASS** in the recorded run (29
checks) and **SIGNOFF PASS** in the release run (30), with nothing pending.
Every own check of its layout passed, the four-finger bench passed, and the
hand-off views were written and read back (record "Four-finger derivative").
`make f4-signoff` ran again from a clean checkout of commit 6e2c268 (run f4c,
74 minutes, exit 0): sign-off's figures of run release5, **SIGNOFF PASS** in
the recorded and the release run, every own check and the hand-off readback
passing, and the stage records of releases 1.2 and 1.3 unchanged.

Release 1.2 is commit b8966f6, built and judged by run release4 with
`make signoff`. Release 1.1's sign-off gave **SIGNOFF PASS** in the recorded
run (29 checks) and the release run (30), and the ECO's configuration
(`signoff/unzha_rake_eco.toml`) **SIGNOFF PASS** in the recorded run (30) and
the release run (31). Its figures are those of the ECO's layout in run
release4. Its clean `make signoff` was not repeated since; its layout and ECO
were rebuilt at commit c8f97fe, with release 1.1's routed DEF equal to run
release2's and every layout check of the ECO passing, and again at commit
f021ded, with release 1.1's routed DEF of the recorded digest, to count its
hold buffers by end pin (record "Power recovery").

| Target (specification) | Limit | Release 1.4, run release8 | Release 1.3 (unzha_rake_f4), run release5 | Release 1.2, run release4 |
|---|---|---|---|---|
| power on the bench's workload, with 5 mW per SRAM | goal of release 1.4: at most 83.0 mW | **70.881 mW** | 101.708 mW | 92.474 mW |
| setup at ss_100C_1v60 with 5% OCV, both modes | slack >= 0 | +0.148 ns | +0.257 ns | +0.336 ns |
| hold at ss, tt and ff, both modes | slack >= 0 | +0.084 ns | +0.127 ns | +0.110 ns |
| hold on cross-domain paths (shift, ss / tt / ff) | slack >= 0 | +0.797 / +0.326 / +0.163 ns | +0.881 / +0.444 / +0.274 ns | +0.926 / +0.500 / +0.275 ns |
| hold on chain joins (ss / tt / ff) | slack >= 0 | +0.816 / +0.364 / +0.200 ns | +0.943 / +0.465 / +0.276 ns | +0.940 / +0.445 / +0.267 ns |
| hold buffers | under 8% of cell area | 418, 0.36% | 9,925, 6.72% | 8,219, 6.00% |
| core_clk insertion / skew at ss | 4.0 / 0.6 ns | 3.581 / 0.329 ns | 3.802 / 0.528 ns | 3.656 / 0.342 ns |
| mod_clk insertion / skew at ss | 3.0 / 0.5 ns | 2.014 / 0.178 ns | 2.015 / 0.212 ns | 2.021 / 0.167 ns |
| fab_clk insertion / skew at ss | 3.5 / 0.6 ns | 2.497 / 0.229 ns | 2.849 / 0.190 ns | 2.695 / 0.141 ns |
| static IR drop, 5 mW per SRAM | 3% per rail | 0.21% (3.81 mV), an estimate | 0.33% (5.85 mV), an estimate | 0.28% (5.0 mV), an estimate |
| outline | 1.6:1; 4,310,000 um2 (4,840,000 for unzha_rake_f4) | release 1.2's | 2,780.70 by 1,738.08 um, 4,833,079 um2 | 2,624.3 by 1,640.2 um, 4,304,272 um2 |
| utilization at the floorplan | 45% | 44.70% (49.56% after routing) | 44.74% (50.63%) | 44.7% (50.6%) |
| throughput | <= 22 core cycles per chip | 21.999 | 21.999 | 21.999 |
| cells at synthesis, sign-off's count | about 38,000 (limit 76,000) | 37,698 | 41,319 | 37,656 |
| slew, capacitance, fanout; clock slew | kit and constraint limits | all items pass | all items pass | all items pass |
| DRC, LVS, antennas | clean | clean | clean | clean |
| bench items (12 runs) | all pass | 18 of 18 | 18 of 18 | 18 of 18 |
| coverage, lines / branches | 90% | 99.1% / 98.7% | 97.8% / 98.0% | 97.2% / 97.2% |
| mutants, all / control | 85% / 70% | 90% / 75% | 100% / 70% | 86.7% / 70% |
| scan shift, capture through every chain | every chain returns its pattern, every capture its next state | 8 chains of 1,326 and 1,327 flops, 4 lockup latches; pass | 8 chains of 1,488 and 1,489; pass | 8 chains of 1,327 to 1,332; pass |
| global route overflow | aim for 0 | 1 track on 1 edge | 1 track on 1 edge | 1 track on 1 edge (release 1.1), 0 in the ECO's route |

Release 1.2's ECO also met its plan: no start cell moved or resized, 210
cells added and 83 removed (at most 220 and 100) and 447 nets rerouted (at
most 450). In release 1.4 sign-off's rtl check left 367 of 32,241 compare
points on random cycles in the recorded run of release8, as in release7 and
lpc; that count is a figure of each run, since the points that the check
decides within its time depend on the machine's load.

Open or weak:

- Release 1.4's sign-off bench leaves out frame_offset, which `make ci` and
  `make lp-signoff` run on its RTL in the simulator; five control mutants of
  its draw survive sign-off's bench, each killed by a unit bench on the
  revision's RTL (`make check-survivors-lp`), proved to change no output of
  its unit while scan_en is low (`make check-mutant-proofs`, the weighting's
  product gate enable, with the multiplier replaced by the concatenation of
  its factors in both designs), or allowed by the interface (a cycle between
  words on m_axis) (record "Power recovery").
- Release 1.4's RTL is proved equal to release 1.2's both ways with the seven
  used SRAM ports' clock pins cut from both designs, so that each gated port
  sees an edge on every cycle that selects it, and on the cycle after, rests
  on the locked bench and the gates' enables in the RTL. The proof's own
  test shows a difference at an output, but on a deeper mutant (the block
  power gate opened on every square) both proofs ended INCONCLUSIVE rather
  than showing the difference. The revision's routed netlist is compared
  with its synthesis and RTL only by sign-off's equiv and rtl checks, as
  release 1.2's is.
- Release 1.4's sign-off power is the UMTS workload's. In GSM the project's
  own estimate on the bench's gsm case, from the simulator's activity on the
  routed netlist, gives 54.0 mW against release 1.2's 76.5 mW (`make
  lp-power-case POWER_CASE=gsm`, 0.45 mW above sign-off on the workload);
  sign-off has not judged it. Its SRAM saving (12.4 mW) rests on the macros'
  typical-only Liberty view, and glitch power is left out by sign-off.
- Release 1.4's setup slack is +0.148 ns against release 1.2's +0.336 ns; the
  worst path, from the sample FIFO into the half-band filter, carries five
  hold buffers for a short path into the same register. core_clk's latest
  sink is now a gated SRAM port whose pad stage the stage budget does not
  have, paid from its branch's weaker H-tree levels (3.581 ns against the
  budget's 4.00 ns). Cells sized down after routing were not tried.
- Release 1.4's global route ends with 1 track of overflow on 1 edge; runs
  lp1 and lp2, with earlier tree settings, reached 0. The router leaves no
  marker.
- In the derivative, every read register of the partial-sum RAMs and of the
  output FIFO RAM's port 1 stands behind repeaters, 500 to 1,160 um from its
  pins, against the specification's rule of about 100 um (section Memories).
  Timing is met on these paths. Three layouts that gave the registers strips
  at the pins put core_clk's latest sink at 4.08 to 4.18 ns at global route,
  over its limit of 4.0 ns (design review, D5).
- The derivative's global route ends with 1 track of overflow on 1 edge, in
  the FIR's dense patch as in release 1.1. No change was tried for it.
- The derivative misses three lines of its clock budget, within every limit:
  core_clk's skew (0.528 against 0.40 ns), mod_clk's skew (0.212 against
  0.20 ns) and fab_clk's latest sink (2.849 against 2.76 ns).
- Sign-off's mutant run on the derivative catches 14 of 20 control mutants,
  exactly its bar. Of the six survivors two are caught by the long cases
  finger_start and delay_change, which sign-off's bench of at most 12 runs
  leaves out, and two by unit benches (`make check-survivors`): the output
  FIFO's observed fab clear after short fab resets, and the channel filter's
  odd entry after a GSM to UMTS change. One, in the product clock gate's
  enable, is proved to change no output of the weighting unit while scan_en
  is low (`make f4-source check-mutant-proofs
  MUTANT_PROOFS_RTL=build/f4/source/rtl`, with the multiplier replaced by
  the concatenation of its factors in both designs, after an induction proof
  with the multiplier timed out), and one, m_axis_tready held at 0 inside the
  output port, leaves a cycle between words on m_axis, which the interface
  allows. The same unit bench showed that a packet formed in the first four
  core cycles after fab_rst_n falls may still be sent, which the interface
  now states.
- The derivative's equivalence step proves its placed netlist (935 of 935
  compare points). One job on its routed netlist ended INCONCLUSIVE (exit 2)
  with 513 registers without a partner, 234 of them the trees' clock gate
  copies, as on release 1.2's routed netlist; sign-off's equiv and rtl checks
  compare the routed netlist.
- Release 1.2's clean `make signoff` was not repeated. Its stage records
  are shown unchanged, and at commit c8f97fe `make layout` rebuilt release
  1.1's routed DEF with run release2's digest, the ECO rebuilt release 1.2's
  layout, and its layout checks passed with the check scripts that now take
  the design's name from a variable (hand-over report in `runs/`, unchanged
  but for the RC rules now named under `$PDK_ROOT`). Release 1.2's sign-off
  runs, bench and hand-off readback were not rerun.
- The project's own equivalence step proves the patched synthesis equal to the
  patched RTL (788 of 788 compare points), but not the ECO's routed netlist:
  the equivalence tool found no relation between the registers of a routed
  netlist, whose clock trees hold copies of the clock gates, and those of the
  RTL or of a synthesis. A second series of jobs proved every link but the
  start states of the 419 gate copies, and ended INCONCLUSIVE too (Tools
  document). The routed netlist is compared with the patched synthesis and
  with the patched RTL by the sign-off command's equiv and rtl checks, which
  pass. In run release3 the rtl check left 367 of 32,258 compare points
  undecided and rested them on random cycles; that count is a figure of one
  run, since the points the check decides within its time depend on the
  machine's load, and it rises when another run shares the machine.
- The ECO's cone comparison proves its cones with ABC's `cec`, an open tool,
  because the equivalence tool could not pair the registers of the two syntheses.
- Release 1.1's global route ends with 1 track of overflow on 1 edge, and the
  ECO keeps those wires. The ECO's own global route covers the changed nets
  alone, with every other wire held, and ends without overflow, so it gives no
  new figure for the whole block. Zero was not reached there.
- The ECO's held-wire route leaves a held wire to the router where the stage's
  own model of a via place (metal 1 pad and spacing) finds a pin shut in. A
  pin that the model passes but the router cannot reach would stop the route
  (no way into the pin). The model has been tried on this change alone.
- Nets rerouted are 447 against the plan's 450, a margin of 3.
- The sign-off command's mutant run still counts `u_cic_clock_gate.enable`
  stuck at 1 as a survivor, since no chip-level case can show it within the
  interface's rules (a GSM change is made with mod_rst_n low). The unit test
  `make check-cic-gate-enable` kills it and its opposite at the front
  decimator's ports.
- That the packet lost at a fab reset in the status counter case was being
  written, rather than waiting, rests on the case's timing, which a probe
  inside the design set; the ports show both the same way.
- Setup and hold slack are those of release 1.1 (+0.336 / +0.110 ns), 24 and
  18 ps below release 1.0's.

## Releases

Release 1.4 is commit 5d2b8aa (run release8, record "Power recovery" in
`runs/`): the low-power revision of release 1.2, with the used SRAM ports'
clocks gated on the cycles that select them and the one after, 34 register
banks behind clock gates, leaf buffers sized by their load, fab_clk's tree
built by the project's script, a pad cell before each gated SRAM port's leaf
and hold repair margins derived from their causes (specification, section
Power). Its RTL is release 1.2's patched RTL with the patch in `lp/`, applied
to a copy by the build, and its layout runs release 1.2's stage scripts with
settings of its own, so that releases 1.2 and 1.3 build as they did. `make
lp-signoff` builds and judges it. It draws 70.88 mW on the workload against
92.47 mW, with 418 hold buffers against 8,219, and is signed off by run
release8.

![Routed layout of release 1.4](doc/images/lp/layout.png)

Release 1.3 is commit 364313c (run release5, record "Four-finger derivative"
in `runs/`): the derivative unzha_rake_f4, release 1.2's function with four
fingers and seven SRAM macros, signed off at release 1.2's targets in its own
outline. Its RTL is release 1.2's, copied by the build with NUM_FINGERS = 4
and the top renamed, its layout runs release 1.2's stage scripts with a
settings file of its own, and its bench runs cases that the model writes with
four fingers. Release 1.2's RTL, scripts, settings and layout are unchanged.
`make f4-signoff` builds and judges it, and `make signoff` still builds
release 1.2.

Release 1.2 is commit b8966f6 (run release4, record "Status counter ECO" in
`runs/`). The two counts of status reply word 4 cover the interval since the
previous reply's read and hold at 0xFFFF, and header bits 27:24 count the
reads, so firmware sees every reply lost after its read (interface
specification, Status counters; integration notes, Status polling). It is an
ECO on release 1.1's routed database: release 1.1's RTL, scripts and layout
are unchanged, `make` rebuilds them exactly, and the patch in `eco/` is
applied to a copy. The ECO adds 210 cells and removes 83, moves no
start cell, keeps the clock trees, pins and outline, and routes 447 nets again
while every other wire is held. The hold report now extracts its parasitics as
the SPEF and the hand-over report do, and reads the same timing sessions. An
earlier build of the same change (commit 8bbfb6b, run release3) let the router
move about 50 neighbouring wires, and missed the ECO plan's 450 rerouted nets
with 458.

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
and reads each back once, `make eco-handoff` does the same from the ECO's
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
| `signoff/` | the sign-off configurations of release 1.1, of the status counter ECO, of the four-finger derivative and of the low-power revision, and the locked limits |
| `f4/` | the derivative's top (a patch of release 1.2's top), its model and bench patches and its design file |
| `lp/` | the low-power revision's patch of release 1.2's patched RTL and its design file |
| `eco/` | the status counter patch (RTL, model, bench and cases), the ECO's design file, its unit bench and the digest of release 1.1's routed DEF |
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
| `make ci` | the test command: the flow through global placement with its constraint, equivalence, early sign-off and floorplan checks, then sign-off's lock, design, bench, coverage and mutant checks, the bench cases that sign-off's twelve runs leave out and the own checks, then the patched bench's cases outside sign-off's, the status counter unit bench and sign-off's bench of the patched RTL, then the four-finger cases and sign-off's bench of the derivative (its 12 runs), then sign-off's lock, design and bench checks on release 1.4's RTL, the cases its twelve runs leave out, and its unit benches and mutant proofs. It took 502 s from a clean checkout of the tree of commit f7f8563 with an empty home folder, 602 s at commit f021ded beside a sign-off run, 1,012 s from a clean checkout of commit 5e97499 with an empty home folder on another machine, where sign-off's mutant check alone took 364 s, and 542 s from a clean checkout of commit 145f3aa with an empty home folder, alone on the machine that ran release8 |
| `make sim CASE=workload`, `make sim-all` | one or every bench case |
| `make layout` | synthesis to the merged GDS through the ECO stage, with timing and clock reports of each stage |
| `make signoff` | release 1.1's layout and its recorded and release sign-off runs, the check that it was rebuilt exactly, then the patched copy, its synthesis, the ECO, the ECO's recorded and release sign-off runs, the own checks of the patched RTL and of the ECO's layout, and the hand-off views of the ECO's database |
| `make eco-source`, `make eco-synth`, `make eco-layout` | the patched copy in `build/eco/source`, its synthesis and the ECO on release 1.1's routed database |
| `make eco-sim-all`, `make eco-sim-long` | every case of the patched bench, and its long saturation case |
| `make eco-checks`, `make eco-bench-checks` | the own checks of the ECO: equivalence of the patched synthesis, four-state reset, the layout checks on the ECO's layout, the patched bench and the status counter unit bench with its mutants |
| `make checks`, `make layout-checks` | the own checks: clock switch, four-state reset, reset paths, scan capture and output FIFO crossing simulations with their reset cases and mutants, the unit benches of two mutants that the chip bench leaves alive (`make check-survivors`); scan shift and capture, hold and hand-over reports, clocks and utilization on the routed layout |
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
