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

**Status: release 1.3 is the last release; the layout after it mends its
pin faults and all but two of the M3 gaps below, and is not signed off.**
Release 1.3's `clk` and `rst_n` pins are two minimum widths wide (64 nm on
M7, 48 nm on M5), which the kit forbids (M7.W.3, M5.W.3). Its power grid's
via stacks leave M3 pads with 34 nm edges, and on a rebuild with only the
pins mended 2,611 signal wires passed 21 nm from them, where the kit wants
25 nm (M3.S.2). The sign-off drc sees neither: the flow's deck that it runs keeps no marker
for a gap at a short edge and checks W.3 only on short shapes, and it reads
a sample of the die's windows. `scripts/short_edges` measures these rules
over the whole GDS and stands in for the drc there (`signoff/pending`,
`runs/own_checks.rst`).

The fourteenth layout pass (`runs/pass14.rst`) has both pins one track wide
and covers each grid via pad to 38 nm ahead of routing. `short_edges` finds
no width fault and 2 M3.S.2 gaps of 24 nm left, against 2,611 on the
thirteenth pass, which mended the pins alone (`runs/pass13.rst`). The
sign-off command's recorded run on the fourteenth pass (`runs/signoff.csv`)
fails `slack` on two shift-mode hold paths from scan inputs (-17.3 ps at
FF), which the ECO rounds, repairing on the functional constraints alone,
do not see; every other check passes. Both misses stand in
`signoff/pending`, so no release has been cut from this layout.

Release 1.3 mends the ring half of the start handshake across resets: `busy`
now holds until the outcome of a search is set, the ring judges the end of a
search only once a core that left reset can no longer capture its request
again, and a ring reset returns the search fields one cycle after it drops
the request (`runs/handshake_resets.rst`). Its database is the twelfth
layout pass (`runs/pass12.rst`), on which the sign-off command's release run
gives SIGNOFF PASS. Release 1.3 is commit fcc6428, tagged `v1.3`. Release
1.2 is commit ffe8248, tagged `v1.2`, release 1.1 is commit ed4dac6, tagged
`v1.1`, and release 1.0 is commit 31a1ef9, tagged `v1.0`.
`doc/release.rst` says how to rebuild each.

Release 1.2 added a field of spare cells for metal-only changes, a scripted
stage that makes such a change, and a routing rule for the SRAM clock
branches. The change stage was rehearsed on a copy of release 1.2's
database with a test patch (a sticky status bit on the ring): it took one
spare flop and eight spare gates, rerouted 20 nets on M2 to M6 with every
other wire held, and the change's own sign-off configuration passed
`frozen`, `equiv`, timing at every corner, DRC and LVS; the same change with
one new cell in place of a spare failed `frozen` (`runs/eco_rehearsal.rst`).
That rehearsal ran at commit 9c78d8d on release 1.2's database, and it was
not repeated on the twelfth pass's.

## Targets and results

Figures are from the twelfth layout pass (flow at commit 9bd25b4, RTL at
commit edd6b3c): the sign-off command's recorded run on its database
(`runs/signoff.csv`, recorded from commit 0c29c6f, and `runs/pass12.rst`) and
the project's own checks on the same database, unless a row names another
run. The release run on the same database gave SIGNOFF PASS
(`doc/release.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.06 GHz (943 ps) at SS, 0.63 V, 100 C | setup slack +9.8 ps (SS); hold slack +2.4 ps (worst, at FF), +22.7 ps at SS | sign-off |
| uncertainty | setup 30 ps, hold 8 ps, at SS and FF | in both SDCs; the `sdc` check passes | sign-off |
| ring clock | 100 MHz, asynchronous | `crossings` and `constrained` pass | sign-off |
| modes | func and shift at 100 MHz, eight chains | shift setup slack +659 ps, hold +2.4 ps; 7 chains of 777 to 778 flops on `clk`, 1 of 338 on `ring_clk` | sign-off; `scripts/scan_shift` |
| port budgets | 425 ps on `smp_*`, 375 ps on `est_*`, 5.0 ns on the ring | met at every corner; port skew 22.5 ps at most (`clk`, func, FF) against its limit of 47.2 ps | sign-off |
| SLVT share | at most 32% of cells | 7.6% (4,325 of 56,827) | `scripts/slvt_share` |
| clock insertion | at most 350 ps | 305.7 ps (SS), 247.0 ps (TT), 216.6 ps (FF) | `scripts/clock_tree` |
| clock skew | within 80 ps | 51.4 ps (SS), 47.8 ps (TT), 48.2 ps (FF) | `scripts/clock_tree` |
| clock pin slew | at most 60 ps | 32.2 ps worst at TT | sign-off |
| outline | 2:1 at 52% starting utilization, die fixed at RTL freeze | core 283.50 x 141.75 um, die 292.14 x 146.07 um (42,673 um2, the goal); 52.7% at the start of placement | `scripts/outline`, sign-off `goals` |
| edges | `smp_` east; `est_`, ring, scan north; clock south-west | floorplan check passes; the read-back finds every LEF pin on its edge | `scripts/outline`, `make readback` |
| layers | signals M1 to M7, M8 and M9 power | `routing` passes with top layer M7 | sign-off |
| IR drop | within 2.5% per rail, 3 mW per SRAM | 1.31% (VSS), 1.19% (VDD) | sign-off |
| DRC, LVS | clean | 0 DRC violations beyond the stock blocks' markers on the sampled windows; LVS passes. The `clk` and `rst_n` pins break M7.W.3 and M5.W.3, which that run did not show (see Status) | sign-off |
| phase lengths | 1,024 / 12,288 / 2,048 / 1,024 cycles at M = 4 | 1,024 / 12,288 / 2,048 / 1,024 | bench `test=workload` in sign-off |
| bank read | three cycles, issue to lane register | three cycles | `tests/run_store_tb.sh`, `tests/run_bank_gate_tb.sh` |
| size | about 50,000 cells | 51,115 synthesized and 20 macros, 56,827 placed at the end, 514 of them spares | sign-off, `scripts/slvt_share` |
| function | bench, coverage, mutants | 15 tests in 12 runs pass on the RTL and on both netlists; 99.7% lines, 99.0% branches; mutants 86.7% (26 of 30) and 95% in control logic | sign-off |
| power | at most 116 mW on the workload (goal) | 99.2 mW on the workload, 74.8 mW of it the macros, 0.049 mW the spare field (release 1.2: 98.4 mW) | sign-off; `scripts/spare_power` |
| spare field | metal-only changes | 514 cells in 22 clusters (57.8 um2), registers within 57.2 um of a cluster; change rehearsed on release 1.2: `frozen`, `equiv`, timing, DRC and LVS pass | `flow/spares.tcl`, `runs/eco_rehearsal.rst` |

Timing through the SRAMs rests on their typical-only view with a 10% derate,
so those paths' slacks are estimates.

### The layout after release 1.3

The fourteenth layout pass, at commit c7ac7f1's flow, has the same RTL,
outline, placement and tree as the thirteenth and its own routing
(`runs/pass14.rst`). Its figures are from the sign-off command's recorded
run on it (`runs/signoff.csv`, recorded from the commit that adds
`runs/pass14.rst`) and the project's own checks on the same database.

| figure | fourteenth pass | run |
|---|---|---|
| setup slack, SS | +5.7 ps | sign-off |
| hold slack, func | +9.5 ps (SS), +7.6 ps (TT), +5.4 ps (FF) | sign-off |
| shift mode | setup +658.5 ps; hold -5.2 ps (SS), -14.1 ps (TT), -17.3 ps (FF), on `scan_in[5]` and `scan_in[6]` only: a miss | sign-off `slack` fails |
| port skew, clock pin slew | 20.9 ps, 32.1 ps | sign-off |
| clock insertion / skew | 306.9 / 52.3 ps (SS), 250.4 / 51.7 (TT), 220.8 / 52.6 (FF) | `scripts/clock_tree` |
| IR drop, power | 1.31%, 99.2 mW | sign-off |
| size | 56,458 cells placed (7.7% SLVT), 7,734.1 um2 of cells, 582,143 um of wire | sign-off, `scripts/slvt_share` |
| DRC | 0 beyond the stock blocks' markers (49,231 in stock rules), on 90 of 450 windows | sign-off `drc` |
| short edges, whole die | no width fault; 2 gaps of 24 nm against 25 (M3.S.2): a miss; in rules the sign-off drc counts as stock, M1.S.2 10,086, M1.S.4 4,631, M1.S.5 2,007, M4.S.3 33 | `scripts/short_edges` |
| LVS, function | LVS passes; bench, coverage, mutants and gate-level runs as for release 1.3 | sign-off |

The verdict of that run is SIGNOFF FAIL on `slack` alone (29 checks pass).

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, the store schedule, the floorplan and the clocking.
- `doc/interface.rst`: ports, ring registers, handshakes and resets.
- `doc/memory_map.rst`: the rebanked memory map with the measured cycle counts.
- `doc/design_review.rst`: the plan review and what covers each finding.
- `doc/integration.rst`: notes for chip integration, with the hand-off views.
- `doc/release.rst`: the release notes of 1.2, 1.1 and 1.0.
- `runs/`: the run table (`runs.csv`) and a record of each run that decided something; `runs/pass12.rst` for release 1.3's figures, `runs/pass13.rst` and `runs/pass14.rst` for the layout after it, `runs/handshake_resets.rst` for the handshake mends and `runs/eco_rehearsal.rst` for the metal-only change.
- `views/`: the hand-off text views of the fourteenth pass, which no release carries yet (release 1.3's are at its tag) (LEF, late and early Liberty at SS, TT and FF, SDC per mode), written by `make release-views` and compared with a fresh build by the sign-off command's `rebuilt` check.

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
check (the RTL elaborates at `NUM_MULT` = 4 and stops at 2), the
short-edge measurement on a generated clean layout and on one with faulty
short edges (which must fail), the flow through
placement, `signoff run --early` on the placed database and the floorplan
check (and the same check on a bad input, which must fail), and the spare
stage with its check (and the same check on a database without spares,
which must fail).

The full build and sign-off, which takes hours:

    make signoff THREADS=8

It runs synthesis, floorplan, scan replacement, power grid, placement, the
spare field, scan stitching, clock tree, routing, a two-round timing ECO on the routed
database, finishing and the hand-off views (GDS, LEF,
Liberty per corner, netlist, SPEF, SDC per mode), then the sign-off command
and the project's own checks (`scripts/run_own_checks`, which includes
`scripts/short_edges` on the GDS). Stages are single
make targets (`make synth`, `place`, `spares`, `cts`, `route`, `eco`, `finish`, `views`), each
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
check failing on the placed database, and `make check-spares-bad` the spare
check failing on a database without spares. `scripts/spare_power` reports
the spare field's power at TT.

A metal-only change is a patch to the RTL, made on a copy of a released
database with the spare field alone:

    make metal-eco eco-rehearsal-bench metal-eco-signoff ECO_PATCH=tests/cases/eco_rehearsal.patch ECO_BASE=FOLDER

`ECO_BASE` holds the release's `final.odb`, `final.def`, `final.gds`,
`final.v`, `synth.v` and `spares.csv`. The stage resynthesizes the patched
RTL, maps the changed logic onto free spares, routes only the changed nets
and signs the result off with `signoff/zealand_cde_eco.toml` (`frozen`
against the release database among its checks). `make
metal-eco-new-cell-bad`, `metal-eco-patch-bad` and
`metal-eco-route-compare-bad` show its checks failing on bad inputs. The
bench `eco-rehearsal-bench` belongs to the test patch under `tests/cases/`,
which goes into no release.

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
starting utilization reads 52.3%. Release 1.2 changes no RTL: its spare
cells are added by the flow after placement. For release 1.3, commits
49298d8 and edd6b3c mend the ring half of the start handshake and the ring
reset of the search fields, on the failing tests of
`runs/handshake_resets.rst`. They add three flip-flops in the ring domain,
the outline stayed, and the starting utilization reads 52.7%. Later RTL changes need a
reason from a report, a review or a failing test.

## Open items

On the layout after release 1.3 (`runs/pass14.rst`, `signoff/pending`):

- Shift-mode hold from `scan_in[5]` to `sequencer.est_value[14]_reg/SI` is
  -17.3 ps at FF (-14.1 TT, -5.2 SS), and from `scan_in[6]` to
  `ingest.ingest_cycles[20]_reg/SI` -15.3 ps at FF. The ECO rounds repair
  hold on `constraints/func.sdc` alone, which does not time these port
  paths; on release 1.3 every shift-mode hold path met by +2.4 ps or more.
- Two M3 gaps of 24 nm against the kit's 25 nm (M3.S.2), where a signal
  wire's via pad ends under a covered grid via pad.
- The sign-off drc can't see gaps at short edges, nor W.3 on long shapes,
  and reads a sample of the die's windows: `scripts/short_edges` stands in,
  and the item is listed as a `tool:` row. It does not judge the rules that
  the sign-off drc counts as stock (M1.S.2, M1.S.4-5, M4 to M7 S.3), whose
  counts it prints.

These are known and stay as they are in release 1.3 (`doc/release.rst`),
whose layout also has the two pin width faults and the same grid via pads;
its M3 gaps were not measured, as its database is not on this machine.

- Three of the 37 clock branches end more than 20 ps late against the
  registers' mean after extraction at SS, all of them SRAMs: score bank 0
  (+25.9 ps), spectrum bank 3 (+24.1 ps) and spectrum bank 15 (+22.6 ps).
  Every clock gate branch ends within 17.3 ps. The skew keeps 28.6 ps of
  margin (`runs/pass12.rst`).
- Hold at FF is +2.4 ps, under the flow's repair margin of 5 ps, which the
  last ECO round could not restore (`runs/pass12.rst`).
- On the twelfth pass's placement the spare field has 22 clusters, none
  between x = 84 and 175 um, and a register there can be 57.2 um from the
  nearest cluster (27.2 um on release 1.2's placement). The metal-only
  change was rehearsed on release 1.2's database only.
- Synthesis of the mended RTL gives 51,115 cells, 2.7% more than release
  1.2's 49,774 for three more flip-flops, and the cell area is 2.2% larger.
  The cause was not analysed.
- The spare flops are on no scan chain, so a change that uses one loses
  that flop's test coverage unless it also stitches it. The metal-only
  change stage adds no hold buffer by itself (`runs/eco_rehearsal.rst`).
- The estimate's error grows as the roll-off falls: at 0.1 it reaches 0.98
  symbol with the transmit filter alone and 1.9 symbols with a matched receive
  filter, and the default guard of 8 trials suits a roll-off of 0.15 and above
  (`runs/accuracy.rst`, `doc/integration.rst`).
- The address generators are built for four multipliers only, and
  elaboration stops for any other `NUM_MULT` (`runs/sizing.rst`).
- Five mutants survive the bench with no effect at the ports; one of
  them holds a bank gate's test enable at 1, which the bank gate unit bench
  catches (`runs/mutants.rst`).
- The SRAM has a typical-only timing and power view, so every slack through
  it, its power and the IR drop are estimates.
- The final netlist (6.9 MB) is built by `make views` and not committed.
