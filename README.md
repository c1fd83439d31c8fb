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

**Status: signed off.** The sign-off command gives SIGNOFF PASS on the
seventh layout pass (29 checks passed, 5 not applicable), and the project's
own checks (four-state run, SLVT share, clock tree, outline and pins, scan
shift) pass on the same database.

## Targets and results

Figures are from the seventh layout pass (commit 4d02648, RTL at 9c0e171):
the sign-off command's run on it (`runs/signoff.csv`,
`runs/signoff_pass7.rst`) and the project's own checks on the same database,
unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.06 GHz (943 ps) at SS, 0.63 V, 100 C | setup slack +5.2 ps (SS), hold +5.0 ps (FF) | sign-off |
| uncertainty | setup 30 ps, hold 8 ps, at SS and FF | in both SDCs; the `sdc` check passes | sign-off |
| ring clock | 100 MHz, asynchronous | `crossings` and `constrained` pass | sign-off |
| modes | func and shift at 100 MHz, eight chains | shift setup slack +641 ps, hold +5.0 ps; 7 chains of 777 to 778 flops on `clk`, 1 of 335 on `ring_clk` | sign-off; `scripts/scan_shift` |
| port budgets | 425 ps on `smp_*`, 375 ps on `est_*`, 5.0 ns on the ring | met at every corner; port skew 21.0 ps | sign-off |
| SLVT share | at most 32% of cells | 8.3% (4,771 of 57,317) | `scripts/slvt_share` |
| clock insertion | at most 350 ps | 337.5 ps (SS), 279.6 ps (TT), 249.7 ps (FF) | `scripts/clock_tree` |
| clock skew | within 80 ps | 79.0 ps (SS), 75.9 ps (TT), 76.8 ps (FF) | `scripts/clock_tree` |
| outline | 2:1 at 52% starting utilization | core 283.50 x 141.75 um, die 292.14 x 146.07 um; 52.2% at the freeze, 52.7% with the current RTL | `scripts/outline` |
| edges | `smp_` east; `est_`, ring, scan north; clock south-west | floorplan check passes | `scripts/outline` |
| layers | signals M1 to M7, M8 and M9 power | `routing` passes with top layer M7 | sign-off |
| IR drop | within 2.5% per rail, 3 mW per SRAM | 1.06% | sign-off |
| DRC, LVS | clean | 0 DRC violations beyond the stock blocks' markers; LVS passes | sign-off |
| phase lengths | 1,024 / 12,288 / 2,048 / 1,024 cycles at M = 4 | 1,024 / 12,288 / 2,048 / 1,024 | bench `test=workload` in sign-off |
| bank read | three cycles, issue to lane register | three cycles | `tests/run_store_tb.sh` |
| size | about 50,000 cells | 51,114 synthesized, 57,317 placed | sign-off |
| function | bench, coverage, mutants | 12 runs pass; 99.7% lines, 98.9% branches; mutants 90% (27 of 30) and 95% in control logic | sign-off |
| power | (no target) | 146.9 mW on the workload, 120.8 mW of it the macros | sign-off |

Timing through the SRAMs rests on their typical-only view with a 10% derate,
so those paths' slacks are estimates.

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, the store schedule, the floorplan and the clocking.
- `doc/interface.rst`: ports, ring registers, handshakes and resets.
- `doc/memory_map.rst`: the rebanked memory map with the measured cycle counts.
- `doc/design_review.rst`: the plan review and what covers each finding.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table (`runs.csv`) and a record of each run that decided something.

## Building and testing

The project needs the machine's tools: the `signoff` command (the sign-off of
this project), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5,
Icarus Verilog, KLayout, GNU make and Python 3 with numpy. The ASAP7 platform
is read where it lies in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs:

    bash tests/check.sh

It runs the model's tests and the store schedule check, `signoff run
signoff/zealand_cde.toml --only lock,design,bench,coverage,mutants`, the
store and peak search unit benches, the four-state reset check, the sizing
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
restarting from the previous stage's database in `build/zealand_cde`.

One level only: flat timing across a hierarchy does not apply.

## RTL freeze

The RTL was frozen at commit 231497c. The outline it fixes is a core of
283.50 x 141.75 um inside a die of 292.14 x 146.07 um, both 2:1, sized from
that netlist's 49,187 cells and twenty macros at 52% starting utilization
(52.2% measured at placement). One change has been made since, at commit
9c0e171: each reset synchronizer has two plain flip-flops behind it, so that
the reset reaches the logic and the port gating only on a clock edge
(finding 18 of `doc/design_review.rst`). The outline stayed as it was, and
the starting utilization now reads 52.7%. Later RTL changes need a reason
from a report, a review or a failing test.

## Open items

- The clock skew meets its limit with 1 ps to spare at the slow corner
  (79.0 ps against 80 ps). The tree stage leaves the score banks early,
  because its branch model overstates the long branches to the west banks
  (`runs/pass7.rst`).
- The estimate's error grows to about one symbol at a roll-off of 0.1, and the
  default guard of 8 trials suits a roll-off of 0.15 and above
  (`doc/integration.rst`).
- The address generators are built for four multipliers only
  (`runs/sizing.rst`).
- Four mutants survive the bench with no effect at the ports
  (`runs/mutants.rst`).
