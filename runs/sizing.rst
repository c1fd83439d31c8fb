Sizing at the first synthesis
=============================

The multiplier count ``NUM_MULT`` sets the block's size. We counted cells at
the first synthesis of the full design and kept the even value that comes
nearest 50,000 cells with the phase lengths met exactly.

=============================================  ==========  ===========
synthesis (``make synth``)                     commit      cells
=============================================  ==========  ===========
first full synthesis, Brent-Kung carries       ba1cd06     42,874
Kogge-Stone carries (see ``adder_prefix.rst``)  231497c     49,207
=============================================  ==========  ===========

The counts include the twenty macros, 5,771 scan-ready flip-flops, 19 clock
gates and 4 reset synchronizer flops. At 231497c the SLVT share in the
netlist is 14.6% (7,196 cells), before placement trades flavours.

The engine, which holds the multipliers, the crossbars and the two twiddle
table ports, is about 34,000 of those cells at M = 4. Going to M = 2 removes
two multipliers, two read lanes and one table port, which takes the block
further from 50,000. M = 6 comes closer in cells but can't keep the phase
lengths. Each FFT stage holds 2,048 butterflies, three a cycle, so a stage
needs 683 cycles and the FFT 8,196, and the locked goal
``(fft_cycles - 1) * multipliers <= 49,151`` then reads 49,170. A schedule
that runs groups across stage boundaries would avoid the rounding, but its
reads would need outputs of the same stage that are still in the pipeline.
So M = 4 stays, and the address generators are built for it (a group is four
addresses and two butterflies).

Sizing rule at elaboration
--------------------------

The address generator now stops elaboration for any ``NUM_MULT`` other than
4, with the message "NUM_MULT must be 4: the address generators are built
for four multipliers only". ``tests/run_sizing_check.sh`` elaborates copies
of the RTL with Yosys's ``read_slang`` at M = 4 and M = 2 and passes only if
M = 4 elaborates and M = 2 stops with that message. Run on the RTL before
the guard, it fails: M = 2 then stops on index errors in ``cde_engine.sv``
(element 2 of a two-lane array), which do not name the cause.

.. code-block:: text

   sizing check: NUM_MULT = 4 elaborates
   sizing check: NUM_MULT = 2 stops elaboration:
   .../m2/cde_address_generator.sv:36:5: error: $error encountered: NUM_MULT must be 4: the address generators are built for four multipliers only

The guard is an elaboration-time task in a generate block and adds no logic:
the synthesized netlist of the clean rebuild is compared with the one before
the guard in ``runs/pass8.rst``.
