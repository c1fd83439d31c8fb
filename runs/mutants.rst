Surviving mutants
=================

The sign-off command's mutant check (``signoff run signoff/zealand_cde.toml
--only mutants``) on commit 63283f3 left six survivors of its 30 mutants
(20 in control logic). Two now have a test that kills them, and four change
nothing that can be seen at the ports.

===  =============================================  ==========================================
no.  mutation                                       outcome
===  =============================================  ==========================================
4    ``above_guard[0]`` stuck at 0 in the peak      killed by ``test=ratio``, case
     search's runner-up qualifier                   ``runner_above``
7    ``~halt`` stuck at 1 in ``fft_issuing``        survives, no effect at the ports
10   rescan selector cleared at the end of the      survives, no effect at the ports
     FFT wait instead of the peak wait
27   ``row_last`` resets to 1                       survives, no effect at the ports
95   core link leaves its ended state at once       killed by ``test=control``
100  ``compare_valid`` inverted                     survives, no effect at the ports
===  =============================================  ==========================================

With the two new checks the run on commit 9b3d202 (``-j 4``, 457 s) gives
90% of all mutants (27 of 30) and 95% in control logic (19 of 20).

``runner_above`` (eta_start 10, 16 trials, guard 8) has its peak at trial 2
and its only runner-up at trial 12, above the window in lane 0. Mutant 4
reads ``RUNNER is 8578, expected 10706``. The case generator asserts the
runner-up's place, so the case keeps its purpose when it is generated again.
The start-then-abort step of ``test=control`` now puts a marker on beat 0, so
the framing error is set before the abort. Mutant 95 returns to idle while
the start request is still high and captures it again, which clears the
error: ``STATUS.frame_error is 0, expected 1``.

Why the other four are not seen
-------------------------------

Each was also built into a copy of the RTL, and all 12 bench runs traced
every port at every clock edge. The traces were identical to the unmutated
design's for all four.

* 7: after an abort during the FFT, one more FFT group is issued in the halt
  cycle and written eight cycles later, and the block-scale flags and the
  FFT counter move once more. The next search's ingest rewrites all 4,096
  store words before its own FFT, whose first stage clears the flags, and
  its start clears the counter. The aborted search gives no results. That the
  extra group is issued was not probed inside the design.
* 10: rescan scores pass only in the rescan and result states, and every way
  into the rescan goes through the end of the FFT wait with no rescan score
  between, so both clears leave the selector in its cleared state.
* 27: after every core reset the peak search runs one extra runner-up pass
  with one spare product and a divider start. Every register it touches is
  written again by the next search's own peak search before it is read.
* 100: ``below_ratio`` is loaded in every cycle except the compare cycle, and
  its final value arrives one cycle later (cycle 533 of the peak search
  instead of 532). The sequencer reads it at cycle 543, and the compared
  values do not change after cycle 530.

Tenth pass: a bank gate's test enable
-------------------------------------

The tenth pass's recorded run (commit ad0f259) drew the same mutants over
the changed RTL and caught 26 of 30 (86.7%) and 19 of 20 in control logic.
Mutants 7, 10 and 27 survive as above. In control logic mutant 101, which
inverts the peak search's ``compare_valid``, survives where 100 did before;
it was not traced port by port. The new survivor is 17, which holds the test enable of spectrum
bank 0's clock gate at 1, so that bank 0's macro is clocked at every edge as
in release 1.0. A macro with ``ce_in`` low ignores its edge, so no port of
the locked bench can see it, as the review of the bank gates foresaw (row 33
of ``doc/design_review.rst``). The bank gate unit bench sees it. Built with
a copy of the spectrum store that holds bank 0's ``scan_en`` at 1, it
reports ``edge rule 210203`` errors and ``BENCH FAIL 210254``. The sign-off
command's mutant runs use the locked bench only, so 17 stays a survivor
there.
