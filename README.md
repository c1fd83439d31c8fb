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

**Status: release 1.4 is the last release, signed off: the sign-off
command's release run on its database gives SIGNOFF PASS.** Release 1.4 is
release 1.3's RTL on a new layout, the fifteenth layout pass
(`runs/pass15.rst`). Its `clk` and `rst_n` pins are one track wide (32 nm
on M7, 24 nm on M5), each M3 pad of the power grid's via stacks is covered
to 38 nm, and the router keeps the kit's 25 nm from every M3 wire end
(M3.S.2). Its hold repairs cover the shift mode as sign-off times it
(`flow/shift_hold.tcl`). The sign-off drc can't see gaps at short edges
nor W.3 on long shapes, and reads a sample of the die's windows:
`scripts/short_edges` measures those rules over the whole GDS and stands
in for it there; on release 1.4 it finds no fault in a rule that it judges
(`signoff/pending`, `runs/pass15.rst`).

Release 1.4 is the commit tagged `v1.4`. Release 1.3 is commit
fcc6428, tagged `v1.3`, release 1.2 is commit ffe8248, tagged `v1.2`,
release 1.1 is commit ed4dac6, tagged `v1.1`, and release 1.0 is commit
31a1ef9, tagged `v1.0`. `doc/release.rst` says what each changed and how to
rebuild it. Release 1.3's layout has the pin width faults and the grid via
pads that release 1.4 mends.

Release 1.2 added a field of spare cells for metal-only changes, a scripted
stage that makes such a change, and a routing rule for the SRAM clock
branches. The change stage was rehearsed on a copy of release 1.2's
database with a test patch (a sticky status bit on the ring): it took one
spare flop and eight spare gates, rerouted 20 nets on M2 to M6 with every
other wire held, and the change's own sign-off configuration passed
`frozen`, `equiv`, timing at every corner, DRC and LVS; the same change with
one new cell in place of a spare failed `frozen` (`runs/eco_rehearsal.rst`).
That rehearsal runs at commit 9c78d8d on release 1.2's database, and it was
not repeated on a later release's database.

## Targets and results

Figures are from release 1.4, the fifteenth layout pass (flow at commit
33ac02d, RTL at commit edd6b3c): the sign-off command's recorded run on its
database (`signoff run signoff/zealand_cde.toml --record -j 14` from commit
6cc7333, which wrote `runs/signoff.csv`; `runs/pass15.rst`)
and the project's own checks on the same database, unless a row names
another run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.06 GHz (943 ps) at SS, 0.63 V, 100 C | setup slack +6.5 ps (SS); hold slack +5.3 ps (worst, at FF), +7.3 ps at TT, +9.1 ps at SS | sign-off |
| uncertainty | setup 30 ps, hold 8 ps, at SS and FF | in both SDCs; the `sdc` check passes | sign-off |
| ring clock | 100 MHz, asynchronous | `crossings` and `constrained` pass | sign-off |
| modes | func and shift at 100 MHz, eight chains | shift setup slack +658.6 ps, hold +5.3 ps, scan port paths included; 7 chains of 777 to 778 flops on `clk`, 1 of 338 on `ring_clk` | sign-off; `scripts/scan_shift` |
| port budgets | 425 ps on `smp_*`, 375 ps on `est_*`, 5.0 ns on the ring | met at every corner; port skew 20.2 ps at most (`clk`, func, SS) against its limit of 47.2 ps | sign-off |
| SLVT share | at most 32% of cells | 7.7% (4,335 of 56,460) | `scripts/slvt_share` |
| clock insertion | at most 350 ps | 308.0 ps (SS), 250.8 ps (TT), 221.1 ps (FF) | `scripts/clock_tree` |
| clock skew | within 80 ps | 53.5 ps (SS), 51.5 ps (TT), 52.4 ps (FF) | `scripts/clock_tree` |
| clock pin slew | at most 60 ps | 31.9 ps worst at TT | sign-off |
| outline | 2:1 at 52% starting utilization, die fixed at RTL freeze | core 283.50 x 141.75 um, die 292.14 x 146.07 um (42,673 um2, the goal); 52.7% at the start of placement | `scripts/outline`, sign-off `goals` |
| edges | `smp_` east; `est_`, ring, scan north; clock south-west | floorplan check passes; the read-back finds every LEF pin on its edge (`make readback`, 17 checks pass); `clk` and `rst_n` one track wide (32 nm on M7, 24 nm on M5) | `scripts/outline`, `make readback` |
| layers | signals M1 to M7, M8 and M9 power | `routing` passes with top layer M7 | sign-off |
| IR drop | within 2.5% per rail, 3 mW per SRAM | 1.31% (VSS), 1.21% (VDD) | sign-off |
| DRC, LVS | clean | 0 DRC violations beyond the stock blocks' markers (49,255 in stock rules) on 90 of the die's 450 windows; LVS passes | sign-off |
| short edges, whole die | the kit's M1 to M3 S.1 to S.5, M4 to M7 S.3 and W.3 | no fault in a judged rule; in the rules that the sign-off drc counts as stock, M1.S.2 10007, M1.S.4 4607, M1.S.5 1999, M4.S.3 35 | `scripts/short_edges` |
| phase lengths | 1,024 / 12,288 / 2,048 / 1,024 cycles at M = 4 | 1,024 / 12,288 / 2,048 / 1,024 | bench `test=workload` in sign-off |
| bank read | three cycles, issue to lane register | three cycles | `tests/run_store_tb.sh`, `tests/run_bank_gate_tb.sh` |
| size | about 50,000 cells | 51,115 synthesized and 20 macros, 56,460 placed at the end, 514 of them spares; 7,734.3 um2 of cells, 582,062 um of wire | sign-off, `scripts/slvt_share` |
| function | bench, coverage, mutants | 15 tests in 12 runs pass on the RTL and on both netlists; 99.7% lines, 99.0% branches; mutants 86.7% (26 of 30) and 95% in control logic | sign-off |
| power | at most 116 mW on the workload (goal) | 99.2 mW on the workload, 74.8 mW of it the macros | sign-off |
| spare field | metal-only changes | 514 cells in 22 clusters, untouched and tied (the flow's spare check); change rehearsed on release 1.2: `frozen`, `equiv`, timing, DRC and LVS pass | `flow/spare_check.tcl`, `runs/eco_rehearsal.rst` |

Timing through the SRAMs rests on their typical-only view with a 10% derate,
so those paths' slacks are estimates, and so are the power and the IR drop.
The distance from a register to its nearest spare cluster (57.2 um at
most) and the spare field's power (0.049 mW at TT, `scripts/spare_power`)
were measured on release 1.3's placement and not again.

## Documents

- `doc/spec.rst`: the specification, with the arithmetic, the store schedule, the floorplan and the clocking.
- `doc/interface.rst`: ports, ring registers, handshakes and resets.
- `doc/memory_map.rst`: the rebanked memory map with the measured cycle counts.
- `doc/design_review.rst`: the plan review and what covers each finding.
- `doc/integration.rst`: notes for chip integration, with the hand-off views.
- `doc/release.rst`: the release notes of 1.4, 1.3, 1.2, 1.1 and 1.0.
- `runs/`: the run table (`runs.csv`) and a record of each run that decided something; `runs/pass15.rst` for release 1.4's figures, `runs/pass12.rst` for release 1.3's, `runs/pass13.rst` and `runs/pass14.rst` for the layouts between them, `runs/handshake_resets.rst` for the handshake mends and `runs/eco_rehearsal.rst` for the metal-only change.
- `views/`: the hand-off text views of release 1.4 (LEF, late and early Liberty at SS, TT and FF, SDC per mode), written by `make release-views` and compared with a fresh build by the sign-off command's `rebuilt` check.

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

On release 1.4 (`runs/pass15.rst`, `signoff/pending`):

- The sign-off drc can't see gaps at short edges, nor W.3 on long shapes,
  and reads a sample of the die's windows: `scripts/short_edges` stands in,
  and the item is listed as a `tool:` row. The measurement does not judge
  the rules that the sign-off drc counts as stock (M1.S.2, M1.S.4-5, M4 to
  M7 S.3), whose counts it prints, and does not cover M8 and M9, the vias,
  corner-to-corner spacing or M4 to M7's parallel run rules.
- The global route stage's shift-mode hold repair inserted no buffer on the
  scan input paths (RSZ-0064, -10.8 ps left), and its `repair_design` does
  not see the nets from the scan input buffers to the chains' first flops,
  which case analysis holds constant there. The first ECO round repairs
  both. Why the hold repair at global route inserted nothing was not
  analysed.
- The router keeps the kit's short-edge spacing on M3 only; M2 keeps the
  technology LEF's end-of-line rule (18 nm, beside a parallel edge). The
  measurement finds no M2 gap on release 1.4.
- Release 1.4's database was built from the tree database onwards, not from
  an empty build folder (`runs/pass15.rst`).
- On release 1.3's layout three of the 37 clock branches ended more than
  20 ps late against the registers' mean after extraction at SS, all of
  them SRAMs (score bank 0 +25.9 ps, spectrum bank 3 +24.1 ps, spectrum
  bank 15 +22.6 ps; `runs/pass12.rst`). The branches were not measured
  again on release 1.4; its skew is 53.5 ps at SS against the limit of 80.
- On release 1.3's placement the spare field has 22 clusters, none between
  x = 84 and 175 um, and a register there can be 57.2 um from the nearest
  cluster (27.2 um on release 1.2's placement); release 1.4's placement was
  not measured. The metal-only change was rehearsed on release 1.2's
  database only.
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
