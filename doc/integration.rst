Integration notes
=================

The chip carries two identical copies of ``zealand_cde``, one for each receive
channel. Each copy is a flat hard block with a die of 292.14 x 146.07 um
around a core of 283.50 x 141.75 um. The sample stream enters on the east
edge. The estimate, the register ring with its clock and reset, the scan ports
and ``test_mode`` are on the north edge, and ``clk`` and ``rst_n`` enter on
the south edge at the south-west corner, where the chip's clock spine ends.
Signal pins are on M4 to M7 and the supply pins on M9. The exact pin positions
are in the LEF abstract.

The measured figures in these notes come from the tenth layout pass
(release 1.1), a clean rebuild of commit 42d82db (``runs/pass10.rst``),
unless a paragraph names another. The views in ``views/`` are release
1.4's; each release's views are at its tag.

Clock
-----

``clk`` is a pin on M7 about 5 um east of the south-west corner, so the
chip's spine reaches it from the south. ``rst_n`` sits 2 um further east on
M5. Both are one track wide and 0.384 um deep, 32 nm on M7 and 24 nm on M5,
the layers' minimum widths: the kit forbids a width of an even number of
minimum widths on these layers, so the wire that meets a pin keeps the pin's
width or takes an odd multiple of it. The block was timed with a ``BUFx2_ASAP7_75t_L`` driving every input,
``clk`` included, so the chip's last spine buffer must give the pin an edge at
least as sharp as that buffer would.

A rising edge at the pin reaches the block's register and SRAM clock pins
after the latencies below. They were measured on the extracted parasitics of
the final database, one corner at a time, without the derates of the
constraints. Insertion is the latest latency and skew the latest minus the
earliest.

=======================  ==================  ==================  ==================
figure                   SS                  TT                  FF
=======================  ==================  ==================  ==================
insertion delay          314.9 ps            246.2 ps            214.1 ps
earliest sink            264.5 ps            209.0 ps            176.8 ps
skew                     50.4 ps             37.2 ps             37.3 ps
=======================  ==================  ==================  ==================

The specification's limits are 350 ps of insertion and 80 ps of skew. To
balance at the spine, the chip's registers that exchange data with the block
(the snapshot buffer on the sample stream and the compensator's controller on
the estimate) should see the clock at the block's pin arrival plus the
block's latency at the same corner. The Liberty view of each corner also
carries the tree's shortest and longest latency on ``clk`` (as
``min_clock_tree_path`` and ``max_clock_tree_path``), and its port arcs are
measured from the pin, so a chip timing run that reads the views needs no
latency entered by hand.

``ring_clk`` enters on the north edge beside the ring ports and has a small
tree of its own. It is asynchronous to ``clk`` and needs no balancing against
it.

Resets
------

Both reset pins are asynchronous and active low. Each domain synchronizes its
own reset, so the chip needs no reset synchronizer and may assert and release
the two resets in any order. Each domain enters and leaves reset on rising
edges of its own clock, counted from the pin:

=================================  ===============================  ===============================
event                              core (``rst_n``, ``clk``)        ring (``ring_rst_n``, ``ring_clk``)
=================================  ===============================  ===============================
enters reset, ports close          2nd edge after the pin falls     2nd edge after the pin falls
leaves reset                       4th edge after the pin rises     4th edge after the pin rises
first frame taken                                                   5th edge after the pin rises
first start accepted                                                7th edge after the pin rises
=================================  ===============================  ===============================

Either edge can come one later when the pin changes inside the setup window
of the first edge. A pulse shorter than a cycle, or one that arrives while the
clock is stopped, is held inside the block until it has passed through, but it
takes effect at the ports only once the clock runs.

At power-up the chip starts both clocks, asserts both resets and releases
them. The controller sends its first frame from the fifth ``ring_clk`` edge
after ``ring_rst_n`` rises. A start that reaches the core while the core is
still in reset waits for it, and ``smp_ready`` then rises within 40 core cycles
of the release of ``rst_n``. A core reset alone ends a running search without
an estimate and the ring reports ``core_reset``. A ring reset alone returns the
ring registers to their reset values and lets the core's search run on. The
Resets section of :doc:`interface` gives both cases at every port.

Port timing
-----------

The block was closed against the outside delays below. They count from the
mean arrival of ``clk`` or ``ring_clk`` at the block's own registers, which
the constraints measure on the built tree. The chip's paths to and from these
ports must fit in the outside delay, and the block's side of each path takes
the rest of the period.

==============================================  ====  ============  =============  =====
ports                                           dir   clock         outside, max   min
==============================================  ====  ============  =============  =====
``smp_valid``, ``smp_last``, ``smp_data``       in    ``clk``       425 ps         0
``smp_ready``                                   out   ``clk``       425 ps         0
``est_valid``, ``est_value``                    out   ``clk``       375 ps         0
``ring_in_valid``, ``ring_in_data``             in    ``ring_clk``  5.0 ns         0
``ring_out_valid``, ``ring_out_data``           out   ``ring_clk``  5.0 ns         0
``scan_in[6:0]``, ``scan_out[6:0]``             both  ``clk``       5.0 ns         0
``scan_in[7]``, ``scan_out[7]``                 both  ``ring_clk``  5.0 ns         0
==============================================  ====  ============  =============  =====

The scan ports are timed only in the shift mode, where both clocks run at
100 MHz. Every input was driven by a ``BUFx2_ASAP7_75t_L`` and every output
loaded with 5 fF. Setup was checked at SS with 30 ps of uncertainty, and hold
at SS and FF with 8 ps, both with 5% OCV. In the release's sign-off run every
budget is met at every corner, and the clock reaches the port registers with
a port skew of 20.0 ps at SS, against 47.2 ps (5% of the period). The reset pins have no outside budget. Inside
the block they reach only their synchronizers, within one core period.

The budgets themselves travel in the SDC views. The Liberty view of each
corner holds the block's own side of each path: a setup and a hold arc from
the clock pin at every input, and a clock-to-output arc at every output, all
measured from the clock pin through the tree on that corner's extracted
parasitics. The views are written with the inputs driven ideally, because the
chip's own driver would otherwise be counted twice, and the timing model
writer sets the constraints' port delays and derates aside. The arcs therefore
carry no OCV, and the chip's timing applies its own derates to them as to any
cell.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, which run
north to south across the core in VDD and VSS pairs. The chip's grid
connects to the block on these M9 pins only. M8 and M9 over the block belong
to its own grid, so the chip's M8 and M9 wiring must stay off the block except
where it lands on the pins. Inside, the grid brings the current down to the
rows as follows:

======  ===============================================  ================  ========  =======
layer   use                                              width             spacing   pitch
======  ===============================================  ================  ========  =======
M9      vertical straps, the supply pins                 1.6 um            0.4 um    21.6 um
M8      horizontal straps                                1.6 um            0.4 um    21.6 um
M7      vertical straps                                  0.544 um          0.192 um  10.8 um
M6      horizontal straps                                0.288 um          0.096 um  5.4 um
M5      vertical straps                                  0.12 um           0.072 um  5.4 um
M5, M6  ring around the core                             0.504, 0.544 um   0.096 um
M5      straps over each SRAM, joining its M4 stripes    0.12 um           0.072 um  2.7 um
M1, M2  rails and followpins on every row                0.018 um                    0.54 um
======  ===============================================  ================  ========  =======

Spacing is the gap between the VDD and VSS strap of a pair. The sign-off
run of the tenth pass (release 1.1) measured a static drop of 0.86% on VSS
and 0.88% on VDD inside the block, against the specification's 2.5% per
rail, with ideal supplies on the thirteen M9 pin shapes of each rail. The
specification takes each SRAM at 3 mW for this analysis, and the sign-off
command adds that to the SRAM's own Liberty power on the workload, so each
macro draws 3.16 to 3.90 mW in it. That is also the macro power of the
workload's power figure, 74.8 mW of 98.3 mW for the twenty macros. Each
SRAM's clock is gated by its bank's access enable, so a macro draws clock
pin power only in the cycles in which it is read or written.

``scripts/ir_macro_power`` repeats the static analysis with every SRAM at a
chosen power, as an analysis beyond the target. It was run on the ninth
pass's database (release 1.0), whose SRAMs drew about 6.04 mW each in the
sign-off analysis, and not repeated on the tenth:

==============================  ===============  ===============
SRAM power                      VDD              VSS
==============================  ===============  ===============
3.0 mW each                     6.36 mV (0.91%)  7.27 mV (1.04%)
6.04 mW each (workload)         7.14 mV (1.02%)  8.17 mV (1.17%)
sign-off run (about 6.04 mW)    7.33 mV (1.05%)  8.33 mV (1.19%)
==============================  ===============  ===============

All three rows are from the ninth pass's database. The worst point lies
among the clock root buffers near (159.3, 100.4) um, and the SRAM power moves
it by about 0.3 mV per mW per macro, so the grid needs no change for the
workload's SRAM power. The SRAM power rests on its typical-only Liberty view,
so these figures are estimates. The chip's grid and bumps add their own drop,
so the chip's budget up to the M9 pins must leave the block its 2.5%.

Idle power
~~~~~~~~~~

Between acquisitions the block sits idle with both clocks running, and the
chip carries two copies. As an analysis beyond the targets,
``scripts/idle_power`` runs the sign-off command's power check alone on a
window of its workload run, 84 to 413 ns (``signoff/zealand_cde_idle.toml``).
The window opens when the ring leaves reset and closes before the ring takes
the start frame, so no search runs. The core sits in its idle state, while
the ring carries the IDENT read and the configuration writes and the sample
source drives ``smp_data`` with ``smp_ready`` low. At 349 core cycles the
window is short, but the idle block repeats the same cycle.

=========================  ==================  ==================
figure, TT                 release 1.0         release 1.1
=========================  ==================  ==================
power                      123.1 mW            65.8 mW
macros                     119.6 mW            62.6 mW
of which the 3 mW adder    60.0 mW             60.0 mW
clock tree                 2.1 mW              1.7 mW
sequential                 1.0 mW              1.0 mW
combinational              0.4 mW              0.6 mW
leakage                    2.8 mW              2.8 mW
=========================  ==================  ==================

Release 1.0's figure is from its database (the ninth pass), release 1.1's
from the tenth pass's. The sign-off command adds the specification's 3 mW to
every SRAM in both, so 60 mW of each total is that adder, whatever the SRAMs
do. In release 1.0 each idle SRAM still drew about 2.85 mW of clock pin
power. With the bank gates closed, an idle SRAM draws only its leakage,
about 0.13 mW, so the two copies together draw about 115 mW less than with
release 1.0. Like every SRAM figure these
rest on the macro's typical-only Liberty view and are estimates.

Register ring
-------------

Configuration and status are reached over a daisy-chained ring of 48-bit
frames on ``ring_clk``. Neither copy needs strap pins, because a request names
its target by the number of nodes it must pass first (``hop``). The chip
connects the controller's output to the first copy's ``ring_in_*``, that
copy's ``ring_out_*`` to the second copy's ``ring_in_*``, and the second
copy's ``ring_out_*`` back to the controller. Each node adds one register
stage, so with no registers of the chip's own between them every response
reaches the controller two ``ring_clk`` cycles after its request left,
whichever copy answers.

For example, a read of ``ESTIMATE`` (0x010) in the second copy is the frame
``0x0410_0000_0000`` (request, read, ``hop`` 1, address 0x010). The first
copy passes it on with ``hop`` 0, and the second answers in the same slot with
``0x8010_`` followed by the 32-bit estimate. ``IDENT`` reads ``0xCDE7_0104``
in both copies. The frame fields, the registers and the handshakes are given
in :doc:`interface`. The ring has no ready, so the controller must not send
frames to a node that is in reset.

Test
----

The block has full scan in eight chains, each from ``scan_in[i]`` to
``scan_out[i]``. The chains were balanced by flop count within each clock:

=====  ============  ===========================================
chain  clock         flops
=====  ============  ===========================================
0-6    ``clk``       777 or 778 each, 5,440 in all
7      ``ring_clk``  335
=====  ============  ===========================================

In functional mode the chip holds ``scan_en``, ``test_mode`` and every
``scan_in`` low, as the functional constraints assume, and every ``scan_out``
stays low because it is gated by ``scan_en`` at the port. To shift, the tester
raises ``scan_en`` and ``test_mode``, holds both reset pins high and runs both
clocks at 100 MHz. With ``scan_en`` high every clock gate passes its clock, so
every register shifts. ``test_mode`` bypasses the reset synchronizers and their
retiming stages, so each reset pin then drives its domain's reset directly.
Only the functional and shift modes are constrained.

The library's scan flops have only an inverting output, so a chain of ``n``
flops inverts the data ``n`` times between its ports. The order of every
chain is written to ``build/zealand_cde/scan_chains.txt`` by ``make stitch``.
The gate-level shift simulation of the release passed with flush and random
patterns through all 5,775 flops, and the shift mode has a setup slack
of +622 ps and a hold slack of +5.0 ps. In shift every SRAM bank gate is
open, so the macros are clocked at every shift edge as before.

Using the estimate
------------------

``est_value`` is valid while ``est_valid`` is high. ``est_value[15:0]`` is the
pulse broadening eta in eighth-symbol units, two's complement, for a channel
``H(f) = exp(-j pi eta (f T)^2)``. This sign is the opposite of the one in
"Maximum Likelihood-Based Blind Dispersion Estimation for Coherent Optical
Communication", for the reason given in the Trials section of :doc:`spec`.
``est_value[31:16]`` is the ratio of the coarse peak to the runner-up,
unsigned 8.8. It reads 0xFFFF when no trial lay beyond the guard, and 0 when
the peak itself was 0. For example, ``0x0300_FEFE`` is eta = -258 / 8 = -32.25
symbols with a peak three times the runner-up. The rescan looks one symbol
either side of the coarse peak, so the estimate lies between ``ETA_START - 1``
and ``ETA_START + TRIAL_COUNT`` symbols.

The model holds the estimate within one eighth of a symbol for eta from
-320.43 to 250.2 symbols, at a roll-off of 0.3 without noise and at 0.5 with
a matched receive filter and noise (the model's accuracy tests). The noise is
white, 10 dB below the signal power per polarization over the band sampled at
two samples per symbol, and is added before the matched receive filter. The error
grows as the roll-off falls (``runs/accuracy.rst``, 64 searches a case at the
register defaults). At a roll-off of 0.1 the largest error is 0.98 symbol with
the transmit filter alone and 1.3 to 1.9 symbols with a matched receive
filter, where up to 16 of the 64 searches miss by more than one symbol. With a
matched filter it is already about one symbol at 0.15 and 0.7 symbol at 0.2.
Searches of more than one block (``BLOCK_COUNT`` above 1) were not measured.

The runner-up of the ratio test is the best trial more than ``GUARD`` trials
from the peak. With the default ``RATIO`` of 1.5, the default
``GUARD`` of 8 keeps the peak's main lobe out of the test at a roll-off of
0.15 and above, with or without a matched receive filter (the model's guard
test). At a
roll-off of 0.1 the model's score-profile table (``python3 -m model.profile``)
needs a guard of 9 with a matched receive filter, so the controller should
write ``GUARD`` 9 or more for such links. A guard that is too small does not
corrupt the estimate. The runner-up then comes from the main lobe, the ratio
test fails more often, and the search takes more blocks: 1.27 on average at
0.1 with a matched filter and ``GUARD`` 8, with 2 of 64 searches reaching
``MAX_BLOCKS`` without a pass (``runs/accuracy.rst``).

Hand-off views
--------------

Each view is built by a make target in the block's repository into
``build/zealand_cde``:

===============  ==================================================  =================
view             file                                                target
===============  ==================================================  =================
routed database  ``final.odb``                                       ``make finish``
GDS              ``final.gds``                                       ``make finish``
LEF abstract     ``views/zealand_cde.lef``                           ``make views``
Liberty, SS      ``views/zealand_cde_slow.lib``                      ``make views``
Liberty, TT      ``views/zealand_cde_typical.lib``                   ``make views``
Liberty, FF      ``views/zealand_cde_fast.lib``                      ``make views``
early Liberty    ``views/zealand_cde_slow_early.lib`` (also TT, FF)  ``make views``
final netlist    ``views/zealand_cde.v``                             ``make views``
SPEF, SS         ``views/zealand_cde_slow.spef``                     ``make views``
SPEF, TT         ``views/zealand_cde_typical.spef``                  ``make views``
SPEF, FF         ``views/zealand_cde_fast.spef``                     ``make views``
SDC, functional  ``views/zealand_cde_func.sdc``                      ``make views``
SDC, shift       ``views/zealand_cde_shift.sdc``                     ``make views``
===============  ==================================================  =================

The twenty SRAMs are empty cells in the GDS, because the kit has no layout
for them. The netlist leaves out the filler, decap and tap cells. The SRAMs
have a typical-only timing view, so every figure that rests on their timing
is an estimate.

Each Liberty view comes in two files. ``write_timing_model`` keeps the latest
path of every clock-to-output arc, so ``zealand_cde_CORNER.lib`` is the late
view. ``zealand_cde_CORNER_early.lib`` is the same library with each
clock-to-output delay table moved earlier, so that at 5.76 fF (the load index
nearest the SDC's 5 fF) it gives the earliest arrival at that port, timed in
the same session without derates. On the tenth pass the tables moved by 19.5
to 97.4 ps at SS and 10.1 to 47.5 ps at FF, so a chip that times output hold
on the late view alone is optimistic by that much. Read the early
file for min analysis: in OpenSTA ``read_liberty -min`` after the late file,
and as the early library set in other timers.

``make release-views`` copies the small text views (the LEF, the six
Liberty views and the two SDCs) into the folder ``views/`` of the
repository, where they are committed with the release. The sign-off
command's ``rebuilt`` check compares that copy with a fresh build and passes
only if they are equal, with Liberty figures allowed to differ by 1% or
0.5 ps.

``make readback`` checks the views as the chip will use them. It instantiates
the block from its LEF and Liberty in a small top with the SDC budgets around
it, has OpenSTA report the port timing at each corner with the late view for
max and the early view for min, compares it with the flat run, and checks
that every LEF pin is on its edge and layer. Setup at every port, hold at the
inputs and hold at the outputs must agree with the flat run within 9.43 ps
(1% of the core period). The comparison is made without the constraints'
derates on either side, because the Liberty views carry no on-chip variation
and the chip applies its own. ``make readback-bad`` shows the read-back
rejecting three damaged copies: a Liberty view without a port, a LEF pin on
the wrong edge, and an early view that carries the late arcs.

Metal-only changes
------------------

A late functional fix can be made in the block's metal alone. A field of
spare cells stands among the control registers, placed and powered with the
rest, with inputs tied low and outputs open. A change reconnects some of them
with new signal wiring on M2 to M7 and leaves every cell where it was, so the
block's base layers, and with them the chip's base masks over the block, stay
as they are. The spare stage joined the flow after release 1.1. Releases 1.0
and 1.1 hold no spares, so a change to either of them needs a new base.

Asking for a change
~~~~~~~~~~~~~~~~~~~

Chip integration hands over three things:

* The functional change, as a patch to the RTL made against the commit of a
  named release.
* The behaviour it wants seen at the ports or in the registers, in the terms
  of :doc:`interface`, so that the testbench can check it.
* The release whose database the change goes into.

For example, a sticky bit in ``STATUS`` that records a refused start or
field write and is cleared only by the ring reset is a patch of a few lines
to ``rtl/cde_ring_registers.sv``, with the bit's set, clear and read-back
stated as for any other register.

What comes back is a re-signed database of that release with the same
outline, pins and base layers. The GDS, the final netlist, the SPEF of each
corner and the Liberty views (late and early) change, so the chip's timing
and gate-level runs must read the new ones. The LEF abstract and the pin
placement do not change, and neither do the port budgets of "Port timing",
because the change is signed off against the same limits. The chip's
floorplan and its wiring up to the block's pins can therefore stay as they
are.

What the field can absorb
~~~~~~~~~~~~~~~~~~~~~~~~~

The field is sized for the changes that a block like this most often needs
after tape-out. Each takes the cells below:

============================================  ==========================================  ====================================
change                                        cells it takes                              example
============================================  ==========================================  ====================================
a condition gained, dropped or inverted       1 or 2 gates                                a start refused in one more state
a register field's reset value                1 gate for each bit that changes            ``ratio`` reset from 0x180 to 0x200,
                                                                                          3 gates
a status bit set by a ring event              1 ``ring_clk`` flop, 2 gates to set and     a sticky refusal bit in ``STATUS``
                                              clear it, 2 into the read mux
a status bit set by a core event              1 ``clk`` flop, 2 ``ring_clk`` flops as     a sticky overrun bit from the
                                              its synchronizer, 4 gates                   sequencer
a state machine arc                           the decode (up to 7 gates), the             ``COARSE`` left early for
                                              next-state bits and the timer loads         ``SCORE_TAIL``, about 18 gates
============================================  ==========================================  ====================================

The spares come in clusters of 23 cells in the design's own sizes: 2
``SDFHx1`` on ``clk``, 2 ``INVx1``, 3 ``BUFx2``, 2 each of ``NAND2x1``,
``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AO21x1`` and ``OA21x2``, one ``XOR2x2``,
one ``AO22x1``, one tie-low and one tie-high cell. The two clusters nearest
the ring registers also hold 4 ``SDFHx1`` on ``ring_clk``. The clusters
follow the registers outside the multipliers, about one for each 250 of
them, because no change would close in the multipliers. On the twelfth
pass's placement this gives 22 clusters, four of them in the north-east
around the ring node, configuration and sequencer, so the field has 44 spare
flops on ``clk`` and 8 on ``ring_clk``. None stands in the middle of the band
between the macro rows (x from 84 to 175 um), and a register there can be
57.2 um from the nearest cluster. The spare stage of each
base writes its own field to ``build/zealand_cde/spares.txt``.

The eight ``ring_clk`` flops limit the field to four status bits from core
events. A state machine arc uses most of the AND, OR, AO and OA cells of two
north-east clusters and leaves room there for one small change more. A
change that is larger than the clusters near its loads can give, such as a
saturation in the multipliers (20 to 30 gates a word), needs a new base, and
so does a change on a path without room.

Timing of a change
~~~~~~~~~~~~~~~~~~

Joined to an existing path, a change adds about 35 ps a gate level and about
1 ps for each um of detour at SS. Two levels through a cluster 35 um away and
back add about 140 ps. The change closes at 943 ps where the endpoint has
more slack than that in the released database, and the change stage judges
each change by that slack. On the tenth pass the ring domain (4 ns of slack
and more), the configuration, the sequencer's decisions and the bank reads
(+392 ps) have room. These paths do not:

* The multipliers and the lane data into them, with under 70 ps.
* The ``smp_valid`` and ``smp_last`` cone through ingest to the beat counter
  and the beat gate, with 33 to 111 ps, where 425 ps of the period is
  outside the block.
* The endpoints of the score store, the ratio divider and the peak search,
  with 23 to 40 ps.

A change there needs a new base. A new flop fed by a short path, from a port
or a neighbouring register, can miss hold at FF. Such a change needs spare
``BUFx2`` on that path, up to three for a flop fed from an ``smp_*`` port,
which today are added by hand in the change's edits (see "Scan" below).

Scan
~~~~

The spare flops hang on the register tree as ordinary sinks, but they are
not on the scan chains. A change that uses one leaves that bit out of scan,
which the full-scan target does not allow, unless the change also stitches
it into the nearest chain of its clock with two more nets (its ``SI`` from
the chain and its ``QN`` to the next flop's ``SI``). The chain then holds one
flop more and its inversion between ``scan_in`` and ``scan_out`` flips, so
the tester's patterns for that chain must be regenerated. The change stage
does not stitch yet, and it adds no hold buffers, so both are made by hand
in the change's edits where they are needed. A change lists every spare flop
it uses and whether it was stitched.

Making and signing off the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The released RTL and scripts stay as they are, so that make still rebuilds
the released database. The patch is kept in ``eco/`` and the stage is run
as::

    make metal-eco ECO_PATCH=eco/NAME.patch ECO_BASE=FOLDER
    make metal-eco-signoff ECO_PATCH=eco/NAME.patch ECO_BASE=FOLDER

``ECO_BASE`` is a folder with the release's ``final.odb``, ``final.def``,
``final.gds``, ``final.v``, ``synth.v`` and ``spares.csv``; without it the
stage takes this build's own, which make first brings up to date.

The stage applies the patch to a copy of the RTL and works on the released
database. It resynthesizes the patched RTL, finds the changed cones by
simulation against the released netlist, maps them onto free spares near
their loads, and routes only the changed nets with every other wire held.

The changed database has its own sign-off configuration,
``signoff/zealand_cde_eco.toml``, with the same limits as the release. Its
``[frozen]`` table keeps ``base_layers``, ``pins`` and ``outline`` against the
released database, so the ``frozen`` check fails on any moved cell, fill
included, on a moved pin or on a changed outline. Equivalence is proved
against the resynthesized netlist of the patched RTL. Setup and hold are
timed in both modes at every corner on the changed parasitics, and DRC and
LVS run on the new GDS. A change that adds a crossing, such as a status bit
from a core event, names it in that configuration with its scheme. The
stage's rehearsal on a copy of release 1.2's database is recorded in
``runs/eco_rehearsal.rst``: a sticky status bit on the ring took one spare
flop and eight spare gates, rerouted 20 nets on M2 to M6, and passed
``frozen``, ``equiv``, timing at every corner, DRC and LVS, while the same
change with one new cell in place of a spare failed ``frozen``. Releases
1.0 and 1.1 hold no spares.
