Ring handshake across resets
============================

Three sequences that the interface allows went wrong in the ring half of the
start handshake and in the ring reset of the search fields. Each now has a
bench test that fails on the RTL of commit 6fa6da3 (release 1.2) and passes
on the RTL of commit edd6b3c. The three tests run in the sign-off bench's
``resets`` run, whose plusargs are now ``+test=resets,core_reset_status,
capture_reset,ring_reset_fields``, because the sign-off command allows twelve
bench runs and the bench already had twelve. The bench runs a list of tests
in turn, each from both resets, and each test also runs alone by its name.

Core reset at the end of a search
---------------------------------

Busy was the request, the synchronized acknowledge or the abort level, so it
fell with the acknowledge, while ``core_reset`` was set one ring edge later.
For that cycle STATUS read 0, and a start written then was accepted and
cleared the outcome before ``core_reset`` was set. The ring now keeps an
``acked`` flag from the acknowledge until the end of the search is settled,
and busy includes it, so busy falls on the edge that sets the outcome. An
abort in that last cycle is refused. Without that, an abort accepted there
set the abort level after the acknowledge had fallen, and busy stayed set for
good.

``test=core_reset_status`` resets the core in mid-search at six clock phases,
reads STATUS in every ring cycle, and repeats each step writing a start in
every ring cycle. On 6fa6da3 (12 errors)::

    ERROR: core reset in mid-search, step 0, from the read in which busy fell: STATUS 00000000 at ring edge 76, expected 00000010
    ERROR: start accepted at ring edge 4 after a core reset, before STATUS showed core_reset at edge 5

One start reported as core_reset and done
-----------------------------------------

A core reset just after the core captured a start dropped the acknowledge
while the ring's request was still high. The ring took the short acknowledge
for the end of the search, and the core, once out of reset, captured the
still-high request again. The ring now judges the end of a search only after
its request has been low for two ``ring_clk`` edges. The core can capture a
request up to three core cycles after it drops, and the acknowledge of that
capture shows at the ring two edges later, so an acknowledge that falls and
rises again in that time no longer ends the search.

``test=capture_reset`` places a core reset 0 to 26 core cycles after the
capture in 54 steps, with the ring phase moving 0.37 ns a step. Even steps
read STATUS in every ring cycle, and odd steps write a start in every ring
cycle. In the sign-off bench on edd6b3c, 20 starts were ended (busy, then
``core_reset``) and 34 were captured again and ended as ``done``. On 6fa6da3 (7 errors)::

    ERROR: placement 4, start captured again, from the read in which busy fell: STATUS 00000000 at ring edge 13194, expected 00000002
    ERROR: trials1: STATUS is 18 (0x12), expected 2 (0x2)
    ERROR: placement 5: start accepted at ring edge 16484 while the core ran the start it captured again
    ERROR: STATUS still busy after 6000 reads in a row

Search fields cleared under the core's capture
----------------------------------------------

A ring reset returned the search fields at the edge that dropped the
request, while a core just out of reset could still load them two core cycles
after its synchronizer sampled the request. The fields now take their reset
values one ``ring_clk`` cycle later, and a field write in the first cycle
after the reset is applied to the reset values. The reason given for the
fields crossing in ``signoff/zealand_cde.toml`` says so.

``test=ring_reset_fields`` writes the fields (ETA_START 204, TRIAL_COUNT 3,
BLOCK_COUNT 2, MAX_BLOCKS 2, RATIO 487, GUARD 1), holds the core in reset,
takes a start, resets the ring, and releases ``rst_n`` 2.0 to 12.0 ns ahead of
the ring's clearing edge in 0.1 ns steps. A search that runs must request its
second block exactly ``12,288 + 2,048 + 3 x 1,024 + 83`` cycles after block 0,
which holds only for the written trial and block counts. In the sign-off
bench on edd6b3c 74 releases ran with the written fields and 27 lost the
start. On 6fa6da3 the
releases at 4.5 ns and from 4.7 to 6.5 ns ahead ran on the reset values (20
errors)::

    ERROR: rst_n 4.5 ns ahead of the clearing edge: no request for a second block within 19491 cycles

Results
-------

Bench on the RTL of 6fa6da3 with the new tests (Verilator, this checkout's
bench against that commit's RTL), and the sign-off command's bench on edd6b3c
(``signoff run signoff/zealand_cde.toml --only lock,design,bench -j 4``):

=====================  ====================  ==================
test                   6fa6da3               edd6b3c
=====================  ====================  ==================
``resets``             pass                  pass
``core_reset_status``  fail, 12 errors       pass
``capture_reset``      fail, 7 errors        pass
``ring_reset_fields``  fail, 20 errors       pass
sign-off bench         not run               16 of 16 items
=====================  ====================  ==================

Figures that the new tests print on edd6b3c, worst over each run, against the
bounds of the interface's timing table, which the bench checks:

=====================================================  =====================  =======
event                                                  measured               bound
=====================================================  =====================  =======
``busy`` low after the core enters reset, mid-search   5 ``ring_clk`` cycles  8
``busy`` low after the core enters reset, at capture   5 ``ring_clk`` cycles  8
``busy`` low after ``est_valid`` rises                 5 ``ring_clk`` cycles  8
``busy`` low after the edge that takes an abort        4 ``ring_clk`` cycles  8
``smp_ready`` high after the edge that takes a start   4 core cycles          8
=====================================================  =====================  =======

The bench's runs take 26.5 s together, 14.6 s of it the ``resets`` run.

Not covered
-----------

``ring_reset_fields`` checks ETA_START, RATIO and GUARD only in its first
search, which runs without resets, and judges the trial and block counts of
every other release by the time of its second block request. A test of an
abort followed by a ring reset before the acknowledge falls was not written:
with the clocks at their functional periods the core ends an aborted search
about five core cycles after the ring edge that takes the abort, before a
ring reset can take effect, so the ring sees that end or none. The three
tests run at the functional clock periods only.
