# Zealand-CDE

Zealand-CDE is the blind chromatic-dispersion estimator of a coherent optical
DSP. It takes blocks of 4,096 dual-polarization samples at two samples per
symbol, transforms them in place with a radix-2 FFT in block floating point,
forms the clock-tone products of bins one symbol rate apart, and searches the
pulse broadening for the strongest clock tone, as in "Maximum
Likelihood-Based Blind Dispersion Estimation for Coherent Optical
Communication", Section III. The result is a 32-bit estimate with a valid for
the compensator's controller. The block is one flat level, `zealand_cde`, in
ASAP7 at 1.06 GHz: about 50,000 cells and twenty `fakeram_256x64` macros
(sixteen spectrum banks, four score banks).

![Layout](runs/final.png)

**Status: signed off, release 1.1.** Release 1.1 adds a clock gate in front
of each SRAM bank, which takes the workload's power from 145.3 to
98.3 mW against the goal of 116 mW. Its database is the tenth
layout pass, one clean rebuild of commit 42d82db (a fresh clone, an empty
build folder, `make signoff THREADS=8 RUN=pass10`). The sign-off command's
release run on it, `signoff run signoff/zealand_cde.toml --release` from
commit 7226656, gives SIGNOFF PASS with nothing pending (31 checks pass), and `make readback` passes on the
same database. Release 1.1 is commit ed4dac6, tagged `v1.1`. Release
1.0 is commit 31a1ef9, tagged `v1.0`, with its database built from commit
2dbe19a (`doc/release.rst` says how to rebuild either).

**Open: release 1.2.** The flow now places a field of spare cells for
metal-only changes after placement (`flow/spares.tcl`, checked by
`make check-spares-bad`) and routes the SRAM clock branches on M6 and M7
with double spacing. The eleventh layout pass, which is to carry both into
release 1.2, has not yet been built from one commit: its first two clean
builds stopped in the tree stage and in global route, and a development
continuation from the tree database with the fix (commit 8619c2a) routed
clean with every SRAM branch within 15 ps of the registers' mean
(`runs/pass11_first_build.rst`). The metal-only change stage
(`make metal-eco`, `signoff/zealand_cde_eco.toml`) ran a test change on a
copy of that continuation's finished database: `frozen`, `equiv`, `routing`
and timing at every corner passed, and `frozen` failed as it must with one
new cell in place of a spare (`runs/eco_rehearsal.rst`). DRC and LVS of a
changed database, the rehearsal on a pass database and the release are
still to come. The table below is still release 1.1's.

## Targets and results

Figures are from the tenth layout pass (flow and RTL at commit 42d82db): the
sign-off command's recorded run on its database (`runs/signoff.csv`,
recorded from commit ad0f259, and `runs/pass10.rst`) and the project's own
checks on the same database, unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.06 GHz (943 ps) at SS, 0.63 V, 100 C | setup slack +6.3 ps (SS), hold +5.0 ps (FF) | sign-off |
| uncertainty | setup 30 ps, hold 8 ps, at SS and FF | in both SDCs; the `sdc` check passes | sign-off |
| ring clock | 100 MHz, asynchronous | `crossings` and `constrained` pass | sign-off |
| modes | func and shift at 100 MHz, eight chains | shift setup slack +622 ps, hold +5.0 ps; 7 chains of 777 to 778 flops on `clk`, 1 of 335 on `ring_clk` | sign-off; `scripts/scan_shift` |
| port budgets | 425 ps on `smp_*`, 375 ps on `est_*`, 5.0 ns on the ring | met at every corner; port skew 22.0 ps (limit 47.2 ps) | sign-off |
| SLVT share | at most 32% of cells | 8.6% (4,749 of 55,216) | `scripts/slvt_share` |
| clock insertion | at most 350 ps | 314.9 ps (SS), 246.2 ps (TT), 214.1 ps (FF) | `scripts/clock_tree` |
| clock skew | within 80 ps | 50.4 ps (SS), 37.2 ps (TT), 37.3 ps (FF) | `scripts/clock_tree` |
| clock pin slew | at most 60 ps | 31.2 ps worst at TT | sign-off |
| outline | 2:1 at 52% starting utilization, die fixed at RTL freeze | core 283.50 x 141.75 um, die 292.14 x 146.07 um (42,673 um2, the goal); 52.3% at the start of placement | `scripts/outline`, sign-off `goals` |
| edges | `smp_` east; `est_`, ring, scan north; clock south-west | floorplan check passes; the read-back finds every LEF pin on its edge | `scripts/outline`, `make readback` |
| layers | signals M1 to M7, M8 and M9 power | `routing` passes with top layer M7 | sign-off |
| IR drop | within 2.5% per rail, 3 mW per SRAM | 0.86% (VSS), 0.88% (VDD) | sign-off |
| DRC, LVS | clean | 0 DRC violations beyond the stock blocks' markers; LVS passes | sign-off |
| phase lengths | 1,024 / 12,288 / 2,048 / 1,024 cycles at M = 4 | 1,024 / 12,288 / 2,048 / 1,024 | bench `test=workload` in sign-off |
| bank read | three cycles, issue to lane register | three cycles | `tests/run_store_tb.sh`, `tests/run_bank_gate_tb.sh` |
| size | about 50,000 cells | 49,774 synthesized and 20 macros, 55,216 placed at the end | sign-off, `scripts/slvt_share` |
| function | bench, coverage, mutants | 12 runs pass on the RTL and on both netlists; 99.7% lines, 98.9% branches; mutants 86.7 (26 of 30)% and 95% in control logic | sign-off |
| power | at most 116 mW on the workload (goal) | 98.3 mW on the workload, 74.8 mW of it the macros (release 1.0: 145.3 and 120.8 mW) | sign-off |

Timing through the SRAMs rests on their typical-only view with a 10% derate,
so those paths' slacks are estimates.

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, the store schedule, the floorplan and the clocking.
- `doc/interface.rst`: ports, ring registers, handshakes and resets.
- `doc/memory_map.rst`: the rebanked memory map with the measured cycle counts.
- `doc/design_review.rst`: the plan review and what covers each finding.
- `doc/integration.rst`: notes for chip integration, with the hand-off views.
- `doc/release.rst`: the release notes of 1.1 and 1.0.
- `runs/`: the run table (`runs.csv`) and a record of each run that decided something; `runs/pass10.rst` for the current figures.
- `views/`: the hand-off text views of the tenth pass (LEF, late and early Liberty at SS, TT and FF, SDC per mode), written by `make release-views` and compared with a fresh build by the sign-off command's `rebuilt` check.

## Building and testing

The project needs the machine's tools: the `signoff` command (the sign-off of
this project), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog, KLayout, GNU make and Python 3 with numpy. The ASAP7 platform
is read where it lies in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs:

    bash tests/check.sh

It runs the model's tests and the store schedule check, `signoff run
signoff/zealand_cde.toml --only lock,design,bench,coverage,mutants`, the
store, peak search and bank gate unit benches (the last also on a copy
with the gate enable tied high, which must fail), the four-state reset
check, the sizing
check (the RTL elaborates at `NUM_MULT` = 4 and stops at 2), the flow through
placement, `signoff run --early` on the placed database and the floorplan
check (and the same check on a bad input, which must fail).

The full build and sign-off, which takes hours:

    make signoff THREADS=8

It runs synthesis, floorplan, scan replacement, power grid, placement, scan
stitching, clock tree, routing, a two-round timing ECO on the routed
database, finishing and the hand-off views (GDS, LEF,
Liberty per corner, netlist, SPEF, SDC per mode), then the sign-off command
and the project's own checks (`scripts/run_own_checks`). Stages are single
make targets (`make synth`, `place`, `cts`, `route`, `eco`, `finish`, `views`), each
restarting from the previous stage's database in `build/zealand_cde`. A stage
runs again when the content of its inputs changes, not their dates, and the
same inputs at the same thread count give the same database.

After the build, `make release-views` copies the small text views into
`views/`, and `make readback` reads the block back as chip integration will:
a small top instantiates it from its LEF and Liberty with the SDC's budgets,
OpenSTA times the ports at SS, TT and FF against the flat run, with the early
Liberty views for hold, and every LEF pin is checked against its edge and
layer (`make readback-bad` shows it failing on a Liberty with a port
missing, a LEF pin moved to the wrong edge and an early view with the late
arcs). `scripts/ir_macro_power` repeats the static IR analysis with the
SRAMs at a chosen power, `scripts/idle_power` runs the sign-off power check
on the idle window of the workload (`signoff/zealand_cde_idle.toml`),
`scripts/bank_paths` reports the worst bank read and bank gate enable paths
of a stage's database, and `tools/clock_drift` times each SRAM clock branch
piece by piece. `make check-bank-gates-bad` shows the tree stage's bank gate
check failing on the placed database.

One level only: flat timing across a hierarchy does not apply.

## RTL freeze

The RTL was frozen at commit 231497c. The outline it fixes is a core of
283.50 x 141.75 um inside a die of 292.14 x 146.07 um, both 2:1, sized from
that netlist's 49,187 cells and twenty macros at 52% starting utilization
(52.2% measured at placement). One change has been made since, at commit
9c0e171: each reset synchronizer has two plain flip-flops behind it, so that
the reset reaches the logic and the port gating only on a clock edge
(finding 18 of `doc/design_review.rst`). The outline stayed as it was, and
the starting utilization now reads 52.7%. Since commit 006c912 elaboration
stops for a `NUM_MULT` other than 4. That adds no logic: the synthesized
netlist is byte-identical to the one before it (`runs/pass8.rst`). For
release 1.1, commit b43a348 puts a clock gate in front of each SRAM bank,
with its reason from release 1.0's power report and its plan reviewed first
(rows 23 to 35 of `doc/design_review.rst`); the outline stayed, and the
starting utilization reads 52.3%. Later RTL changes need a reason from a
report, a review or a failing test.

## Open items

These are known and stay as they are in release 1.1 (`doc/release.rst`).

- Three of the 37 clock branches end more than 20 ps late against the
  registers' mean after extraction at SS, spectrum banks 2 (+27.9 ps) and 3
  (+22.6 ps) and the store's read gate (+20.1 ps), where about 20 ps was the
  aim; the skew keeps 29.6 ps of margin. The cause (the long SRAM branch
  wires' coupling and the hanging target) is analysed in `runs/pass10.rst`
  with `tools/clock_drift`; the routing rule that would remove most of it
  was modelled, not built.
- The estimate's error grows as the roll-off falls: at 0.1 it reaches 0.98
  symbol with the transmit filter alone and 1.9 symbols with a matched receive
  filter, and the default guard of 8 trials suits a roll-off of 0.15 and above
  (`runs/accuracy.rst`, `doc/integration.rst`).
- The address generators are built for four multipliers only, and
  elaboration stops for any other `NUM_MULT` (`runs/sizing.rst`).
- Five mutants survive the locked bench with no effect at the ports; one of
  them holds a bank gate's test enable at 1, which the bank gate unit bench
  catches (`runs/mutants.rst`).
- The SRAM has a typical-only timing and power view, so every slack through
  it, its power and the IR drop are estimates.
- The final netlist (6.9 MB) is built by `make views` and not committed.
